# Release 1.2's layouts against release 1.3's RTL

.PHONY: metal-eco-equiv-base metal-eco-equiv-base-quadrant metal-eco-equiv-base-tdca metal-eco-equiv-case

METAL_ECO_EQUIV := $(BUILD)/checks/metal_eco_equiv
METAL_ECO_BASE_QUADRANT ?= $(BUILD)/late_bin/quadrant/final.odb
METAL_ECO_BASE_TOP ?= $(BUILD)/late_bin/tdca/final.odb
METAL_ECO_QUADRANT_STAGES ?= $(BUILD)/metal_eco/quadrant/stages
METAL_ECO_TOP_STAGES ?= $(BUILD)/metal_eco/tdca/stages

# Each level's top, memories, clocks and sources
metal_eco_top_quadrant := tdca_quadrant
metal_eco_top_tdca := tdca
metal_eco_memories_quadrant = $(QUADRANT_MEMORIES)
metal_eco_memories_tdca = $(TOP_MEMORIES)
metal_eco_clocks_quadrant := clk_core
metal_eco_clocks_tdca := clk_core, clk_fmt
metal_eco_rtl_quadrant = $(METAL_ECO_QUADRANT_RTL)
metal_eco_rtl_tdca = $(METAL_ECO_TOP_RTL)

# Liberty list of the job: level
metal_eco_comma := ,
metal_eco_space := $(subst x, ,x)
metal_eco_liberty = $(subst $(metal_eco_space),$(metal_eco_comma)$(metal_eco_space),$(strip \
  $(STDCELL_SLOW_LIB) $(call MEMORY_SLOW_LIBS,$(metal_eco_memories_$(1)))))

# Reference of release 1.3's RTL: level, output file
# The netlist names the bits of unpacked arrays by their place in the whole
# array (u_pixel_state.dead_count[417]), so the reference is written with the
# same names, or the diagnosis pairs the dead counters by behaviour. The top
# keeps the quadrant as a box, as sign-off takes it for a macro.
METAL_ECO_REFERENCE = gatesyn ref --top $(metal_eco_top_$(1)) --names flat $(if $(filter tdca,$(1)),--blackbox tdca_quadrant) \
  --threads $(THREADS) --lib $(STDCELL_SLOW_LIB) $(addprefix --lib ,$(call MEMORY_SLOW_LIBS,$(metal_eco_memories_$(1)))) \
  --remove-port scan_out -o $(2) --findings $(2).findings $(metal_eco_rtl_$(1))

# Netlist, reference and job in a folder: folder, level, database or netlist, stages, netlist edit
# The spare flops, which nothing reads, are taken off the netlist. While they
# stay, the registers do not pair one to one and the diagnosis leaves most
# points undecided (13,593 of the quadrant's).
define metal_eco_equiv_steps
	@test -f $(3) || { echo "metal-eco equiv: no netlist or database $(3)"; exit 1; }
	@test -d $(4) || { echo "metal-eco equiv: no synthesis stages $(4) (make metal-eco-synth)"; exit 1; }
	rm -rf $(1) && mkdir -p $(1)/in
	$(if $(filter %.odb,$(3)),STAGE_DB=$(3) NETLIST=$(1)/final_full.v $(ROUTER) flow/write_netlist.tcl > $(1)/netlist.log 2>&1,cp $(3) $(1)/final_full.v)
	python3 scripts/drop_ports.py $(1)/final_full.v $(1)/in/final.v --port scan_out
	python3 scripts/drop_spare_flops.py $(1)/in/final.v
	$(5)
	cp -r $(4) $(1)/in/stages
	$(call METAL_ECO_REFERENCE,$(2),$(1)/in/ref.v) > $(1)/reference.log 2>&1 || { tail -n 20 $(1)/reference.log; exit 1; }
	sed -e 's|@TOP@|$(metal_eco_top_$(2))|g' -e 's|@CLOCKS@|$(metal_eco_clocks_$(2))|g' -e 's|@THREADS@|$(THREADS)|g' \
	  -e 's|@LIBERTY@|$(call metal_eco_liberty,$(2))|' \
	  tools/equiv_metal_eco_base.yaml > $(1)/job.yaml
endef

# Run a job that must find a difference, and judge where: folder, level
define metal_eco_points
	@echo "metal-eco equiv: $(2) of release 1.2 against release 1.3's RTL, scan_en and scan_mode at 0, scan_out off both sides"
	@start=$$SECONDS; status=0; $(call CHECK_EQUIVALENCE,$(1),job.yaml) > $(1)/equiv.log 2>&1 || status=$$?; \
	grep -a -E 'Found difference|Verdict|diagnosis: (points|registers|[0-9]+ points)' $(1)/equiv.log | cut -c1-240; \
	echo "metal-eco equiv: checker exit $$status in $$((SECONDS - start)) s"; \
	if [ $$status -ne 1 ]; then echo "metal-eco equiv: exit $$status, where 1 was wanted"; exit 1; fi; \
	python3 tools/metal_eco_points.py --level $(2) --report $(1)/report.json --reference $(1)/in/ref.v
endef

metal-eco-equiv-base: metal-eco-equiv-base-quadrant metal-eco-equiv-base-tdca

# Release 1.2's quadrant, which must differ at the DEAD_TIME change alone
metal-eco-equiv-base-quadrant: metal-eco-sources
	$(call metal_eco_equiv_steps,$(METAL_ECO_EQUIV)/quadrant,quadrant,$(METAL_ECO_BASE_QUADRANT),$(METAL_ECO_QUADRANT_STAGES),)
	$(call metal_eco_points,$(METAL_ECO_EQUIV)/quadrant,quadrant)

# Release 1.2's top, quadrants and memories compared at their pins, which must differ at the REVISION field alone
metal-eco-equiv-base-tdca: metal-eco-sources
	$(call metal_eco_equiv_steps,$(METAL_ECO_EQUIV)/tdca,tdca,$(METAL_ECO_BASE_TOP),$(METAL_ECO_TOP_STAGES),)
	$(call metal_eco_points,$(METAL_ECO_EQUIV)/tdca,tdca)

# Show the judge failing on release 1.2's quadrant with its ctl_dropped bits crossed
metal-eco-equiv-case: metal-eco-sources
	$(call metal_eco_equiv_steps,$(METAL_ECO_EQUIV)/case,quadrant,$(METAL_ECO_BASE_QUADRANT),$(METAL_ECO_QUADRANT_STAGES),python3 tests/cases/crossed_dropped_bits.py $(METAL_ECO_EQUIV)/case/in/final.v)
	@status=0; $(call CHECK_EQUIVALENCE,$(METAL_ECO_EQUIV)/case,job.yaml) > $(METAL_ECO_EQUIV)/case/equiv.log 2>&1 || status=$$?; \
	echo "metal-eco equiv: checker exit $$status on the crossed quadrant"; \
	status=0; python3 tools/metal_eco_points.py --level quadrant --report $(METAL_ECO_EQUIV)/case/report.json \
	  --reference $(METAL_ECO_EQUIV)/case/in/ref.v > $(METAL_ECO_EQUIV)/case/points.log 2>&1 || status=$$?; \
	grep -E 'OUTSIDE|metal_eco_points: (PASS|FAIL)' $(METAL_ECO_EQUIV)/case/points.log | head -n 6; \
	if [ $$status -eq 1 ] && grep -q '^metal_eco_points: FAIL, .* outside the DEAD_TIME change, first ctl_dropped' \
	  $(METAL_ECO_EQUIV)/case/points.log; then \
	  echo "metal-eco equiv: crossed ctl_dropped bits found outside the DEAD_TIME change"; \
	else echo "metal-eco equiv: crossed ctl_dropped bits missed (judge exit $$status)"; exit 1; fi
