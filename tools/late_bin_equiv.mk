# Late-bin quadrant against the late-bin RTL

.PHONY: late-bin-equiv late-bin-equiv-routed late-bin-equiv-base late-bin-equiv-case late-bin-equiv-routed-case

LATE_BIN_EQUIV := $(BUILD)/checks/late_bin_equiv
LATE_BIN_EQUIV_NETLIST ?= $(BUILD)/late_bin/quadrant/final.odb
LATE_BIN_EQUIV_STAGES ?= $(BUILD)/late_bin/quadrant/stages
LATE_BIN_BASE_NETLIST ?= $(BUILD)/eco/quadrant/final.odb
LATE_BIN_BASE_STAGES ?= $(BUILD)/quadrant/stages
LATE_BIN_EQUIV_LIBERTY = $(STDCELL_SLOW_LIB), $(call MEMORY_SLOW_LIBS,$(QUADRANT_MEMORIES))

# Netlist, reference and job in a folder: folder, database or netlist, stages, job template, netlist edit
# A database is written out by the router, as the check of the routed quadrant does.
define late_bin_equiv_steps
	@test -f $(2) || { echo "late-bin equiv: no netlist or database $(2)"; exit 1; }
	@test -d $(3) || { echo "late-bin equiv: no synthesis stages $(3)"; exit 1; }
	rm -rf $(1) && mkdir -p $(1)/in
	$(if $(filter %.odb,$(2)),STAGE_DB=$(2) NETLIST=$(1)/final_full.v $(ROUTER) flow/write_netlist.tcl > $(1)/netlist.log 2>&1,cp $(2) $(1)/final_full.v)
	python3 scripts/drop_ports.py $(1)/final_full.v $(1)/in/final.v --port scan_out
	$(5)
	cp -r $(3) $(1)/in/stages
	$(call WRITE_REFERENCE_WITHOUT,tdca_quadrant,$(QUADRANT_MEMORIES),$(1)/in/ref.v,scan_out,$(LATE_BIN_QUADRANT_RTL)) \
	  > $(1)/reference.log 2>&1 || { tail -n 20 $(1)/reference.log; exit 1; }
	sed -e 's|@TOP@|tdca_quadrant|g' -e 's|@CLOCKS@|clk_core|g' -e 's|@THREADS@|$(THREADS)|g' \
	  -e 's|@LIBERTY@|$(LATE_BIN_EQUIV_LIBERTY)|' $(4) > $(1)/job.yaml
endef

# Run a job that must find a difference, and judge where: folder
define late_bin_points
	@status=0; $(call CHECK_EQUIVALENCE,$(1),job.yaml) > $(1)/equiv.log 2>&1 || status=$$?; \
	grep -a -E 'Verdict|diagnosis: (points|registers)' $(1)/equiv.log | cut -c1-240; \
	if [ $$status -ne 1 ]; then echo "late-bin equiv: exit $$status, where 1 was wanted"; exit 1; fi; \
	python3 tools/late_bin_points.py --report $(1)/report.json --reference $(1)/in/ref.v
endef

late-bin-equiv: late-bin-equiv-routed late-bin-equiv-base

# Routed late-bin quadrant against the late-bin RTL, scan held off
late-bin-equiv-routed: late-bin-sources
	$(call late_bin_equiv_steps,$(LATE_BIN_EQUIV)/routed,$(LATE_BIN_EQUIV_NETLIST),$(LATE_BIN_EQUIV_STAGES),tools/equiv_final.yaml,)
	@echo "late-bin equiv: $(LATE_BIN_EQUIV_NETLIST) against the late-bin RTL, scan_en and scan_mode at 0, scan_out off both sides"
	@start=$$SECONDS; \
	$(call CHECK_EQUIVALENCE,$(LATE_BIN_EQUIV)/routed,job.yaml) > $(LATE_BIN_EQUIV)/routed/equiv.log 2>&1 \
	  || { tail -n 20 $(LATE_BIN_EQUIV)/routed/equiv.log; echo "late-bin equiv: FAIL, routed quadrant"; exit 1; }; \
	tail -n 1 $(LATE_BIN_EQUIV)/routed/equiv.log | cut -c1-400; \
	echo "late-bin equiv: PASS, routed quadrant equal to the late-bin RTL in $$((SECONDS - start)) s"

# Base quadrant against the late-bin RTL, with registers paired, which must differ at the late-bin logic alone
late-bin-equiv-base: late-bin-sources
	$(call late_bin_equiv_steps,$(LATE_BIN_EQUIV)/base,$(LATE_BIN_BASE_NETLIST),$(LATE_BIN_BASE_STAGES),tools/equiv_late_bin_base.yaml,)
	$(call late_bin_points,$(LATE_BIN_EQUIV)/base)

# Show the judge failing on a base whose ctl_dropped bits are crossed
# The placed quadrant of release 1.0 stands in for the base, so that the case runs
# wherever the flow has reached placement.
late-bin-equiv-case: $(BUILD)/quadrant/4_place.odb late-bin-sources
	@rm -rf $(LATE_BIN_EQUIV)/case && mkdir -p $(LATE_BIN_EQUIV)/case
	$(call late_bin_equiv_steps,$(LATE_BIN_EQUIV)/case/plain,$(BUILD)/quadrant/4_place.odb,$(BUILD)/quadrant/stages,tools/equiv_late_bin_base.yaml,)
	$(call late_bin_points,$(LATE_BIN_EQUIV)/case/plain)
	$(call late_bin_equiv_steps,$(LATE_BIN_EQUIV)/case/crossed,$(BUILD)/quadrant/4_place.odb,$(BUILD)/quadrant/stages,tools/equiv_late_bin_base.yaml,python3 tests/cases/crossed_dropped_bits.py $(LATE_BIN_EQUIV)/case/crossed/in/final.v)
	@$(call CHECK_EQUIVALENCE,$(LATE_BIN_EQUIV)/case/crossed,job.yaml) > $(LATE_BIN_EQUIV)/case/crossed/equiv.log 2>&1; \
	status=0; python3 tools/late_bin_points.py --report $(LATE_BIN_EQUIV)/case/crossed/report.json \
	  --reference $(LATE_BIN_EQUIV)/case/crossed/in/ref.v > $(LATE_BIN_EQUIV)/case/crossed/points.log 2>&1 || status=$$?; \
	grep -E 'ELSEWHERE|late_bin_points: (PASS|FAIL)' $(LATE_BIN_EQUIV)/case/crossed/points.log | head -n 4; \
	if [ $$status -eq 1 ] && grep -q '^late_bin_points: FAIL, .* outside the late-bin logic, first ctl_dropped' \
	  $(LATE_BIN_EQUIV)/case/crossed/points.log; then \
	  echo "late-bin equiv: crossed ctl_dropped bits found outside the late-bin logic"; \
	else echo "late-bin equiv: crossed ctl_dropped bits missed (exit $$status)"; exit 1; fi

# Show the routed check failing on release 1.0's placed quadrant, which has no late bin
late-bin-equiv-routed-case: $(BUILD)/quadrant/4_place.odb late-bin-sources
	@rm -rf $(LATE_BIN_EQUIV)/routed_case && mkdir -p $(LATE_BIN_EQUIV)/routed_case
	@status=0; $(MAKE) --no-print-directory late-bin-equiv-routed LATE_BIN_EQUIV=$(LATE_BIN_EQUIV)/routed_case \
	  LATE_BIN_EQUIV_NETLIST=$(BUILD)/quadrant/4_place.odb LATE_BIN_EQUIV_STAGES=$(BUILD)/quadrant/stages \
	  > $(LATE_BIN_EQUIV)/routed_case/run.log 2>&1 || status=$$?; \
	grep -a -E 'Found difference|Verdict|late-bin equiv: (PASS|FAIL)' $(LATE_BIN_EQUIV)/routed_case/run.log | cut -c1-200; \
	if [ $$status -ne 0 ] && grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(LATE_BIN_EQUIV)/routed_case/routed/equiv.log; then \
	  echo "late-bin equiv: release 1.0's quadrant refused against the late-bin RTL"; \
	else echo "late-bin equiv: release 1.0's quadrant was not refused (exit $$status)"; exit 1; fi
