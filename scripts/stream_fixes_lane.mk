# Checks of release 1.4: release 1.3's quadrant and the new top

STREAM_FIXES_RESULTS ?= $(BUILD)/stream_fixes
STREAM_FIXES_QUADRANT_DEF ?= $(BUILD)/metal_eco/quadrant/final.def
STREAM_FIXES_TDCA_DEF ?= $(STREAM_FIXES_RESULTS)/tdca/final.def
STREAM_FIXES_QUADRANT_LEF ?= $(BUILD)/metal_eco/quadrant/tdca_quadrant.lef
STREAM_FIXES_SIGNOFF_RESULTS ?= $(SIGNOFF_RESULTS)/stream_fixes
PYTHON ?= python3

# The checks take the layouts, sign-off's netlists and parasitics, and folders of their own
STREAM_FIXES_CHECK_VARS = QUADRANT_FINAL_DEF=$(STREAM_FIXES_QUADRANT_DEF) TOP_FINAL_DEF=$(STREAM_FIXES_TDCA_DEF) \
  CHECK_QUADRANT_LEF=$(STREAM_FIXES_QUADRANT_LEF) \
  SIGNOFF_RESULTS=$(STREAM_FIXES_SIGNOFF_RESULTS) CHECK_RESULTS=$(BUILD)/timing_checks_stream_fixes \
  SCAN_QUADRANT_DEF=$(STREAM_FIXES_QUADRANT_DEF) SCAN_TOP_DEF=$(STREAM_FIXES_TDCA_DEF) \
  SCAN_QUADRANT_LEF=$(STREAM_FIXES_QUADRANT_LEF) SCAN_WORK=$(BUILD)/checks/scan_stream_fixes \
  SCAN_SPARE_PREFIX=$(SPARE_PREFIX) SCAN_ON_CHAIN=u_config.late_bin \
  RESET_X_NETLISTS="$(STREAM_FIXES_SIGNOFF_RESULTS)/tdca/layout/final.v $(STREAM_FIXES_SIGNOFF_RESULTS)/quadrant/layout/final.v" \
  RESET_X_WORK=$(BUILD)/checks/reset_x_stream_fixes EDGE_BUDGET=update \
  ECO_QUADRANT_DEF=$(STREAM_FIXES_QUADRANT_DEF) ECO_TDCA_DEF=$(STREAM_FIXES_TDCA_DEF) \
  ECO_QUADRANT_NETLIST=$(STREAM_FIXES_SIGNOFF_RESULTS)/quadrant/layout/final.v \
  ECO_TDCA_NETLIST=$(STREAM_FIXES_SIGNOFF_RESULTS)/tdca/layout/final.v \
  GATE_BENCH_NETLIST=$(STREAM_FIXES_SIGNOFF_RESULTS)/tdca/layout/final.v GATE_BENCH_WORK=$(BUILD)/checks/gate_bench_stream_fixes \
  GATE_BENCH_DESIGNS="--design designs/tdca_stream_fixes.json --quadrant-design designs/quadrant_stream_fixes.json"
STREAM_FIXES_MAKE = $(MAKE) --no-print-directory

STREAM_FIXES_REUSED_CHECKS := flat-timing edge-paths-quadrant edge-paths-top hold-buffers-quadrant hold-buffers-tdca \
  current-density-quadrant current-density-tdca scan-shift reset-x-netlist floorplan-final-quadrant \
  channels-final-top banned-cells-quadrant banned-cells-tdca gate-bench-tdca
.PHONY: $(addprefix stream-fixes-,$(STREAM_FIXES_REUSED_CHECKS)) stream-fixes-spares-quadrant stream-fixes-spares-tdca

$(addprefix stream-fixes-,$(STREAM_FIXES_REUSED_CHECKS)): stream-fixes-%:
	$(STREAM_FIXES_MAKE) $* $(STREAM_FIXES_CHECK_VARS)

# The quadrants of the top's gate bench are the patched RTL
stream-fixes-gate-bench-tdca: stream-fixes-sources

# Release 1.3's quadrant spares, and the new top's spare groups
stream-fixes-spares-quadrant:
	$(PYTHON) scripts/check_spares.py --def $(STREAM_FIXES_QUADRANT_DEF) --prefix $(SPARE_PREFIX) --level quadrant --free-reach

stream-fixes-spares-tdca:
	$(PYTHON) scripts/check_spares.py --def $(STREAM_FIXES_TDCA_DEF) --lef $(STREAM_FIXES_QUADRANT_LEF) \
	  --prefix $(SPARE_PREFIX) --level tdca

# Release 1.4's new tests on release 1.3's RTL: each must fail with its fault's message
STREAM_FIXES_CHECKS = $(STREAM_FIXES_RESULTS)/checks
STREAM_FIXES_BENCH_SIM = $(call SIMULATE,{top},{files},)
.PHONY: stream-fixes-bench-old-rtl stream-fixes-bench-old-rtl-case

stream-fixes-bench-old-rtl: stream-fixes-sources metal-eco-sources
	$(PYTHON) scripts/stream_fixes_bench.py --work $(STREAM_FIXES_CHECKS)/old_rtl --simulator '$(STREAM_FIXES_BENCH_SIM)'

# Show the check failing when the RTL under test is release 1.4's own, on which the runs pass
stream-fixes-bench-old-rtl-case: stream-fixes-sources
	@log=$(STREAM_FIXES_CHECKS)/old_rtl_case.log; mkdir -p $(STREAM_FIXES_CHECKS); \
	$(PYTHON) scripts/stream_fixes_bench.py --work $(STREAM_FIXES_CHECKS)/old_rtl_case \
	  --rtl-design designs/tdca_stream_fixes.json --simulator '$(STREAM_FIXES_BENCH_SIM)' > $$log 2>&1; status=$$?; \
	grep -E '^stream_fixes_bench: (PASS|FAIL)' $$log; \
	if [ $$status -eq 1 ] && grep -q '^stream_fixes_bench: FAIL, .*+test=fmt_reset passed at [0-9.]* ns, so its test of the status frame cut' $$log; then \
	  echo "stream fixes bench: the mended RTL was refused as old RTL, as it must be"; \
	else echo "stream fixes bench: the mended RTL was not refused (exit $$status)"; exit 1; fi

# A READOUT that waits for the end of a clk_fmt flush meets a START later than
# the order table gives: the fmt_reset run must fail on that RTL
FLUSH_CASE_SOURCES ?= stream-fixes-sources
FLUSH_CASE_SRC ?= $(STREAM_FIXES_SRC)
FLUSH_CASE_DESIGN ?= designs/tdca_stream_fixes.json
FLUSH_CASE_PERIOD ?= 10
STREAM_FIXES_FLUSH_CASE ?= $(STREAM_FIXES_CHECKS)/flush_race_case
.PHONY: stream-fixes-flush-race-case
stream-fixes-flush-race-case: $(FLUSH_CASE_SOURCES)
	rm -rf $(STREAM_FIXES_FLUSH_CASE) && mkdir -p $(STREAM_FIXES_FLUSH_CASE)
	cp -r $(FLUSH_CASE_SRC)/rtl $(STREAM_FIXES_FLUSH_CASE)/
	patch -d $(STREAM_FIXES_FLUSH_CASE) -p1 --forward --no-backup-if-mismatch --reject-file=- \
	  < tests/cases/readout_waits_for_flush.patch
	printf '%s\n' $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	  $(subst $(FLUSH_CASE_SRC)/rtl,$(STREAM_FIXES_FLUSH_CASE)/rtl,$(call read_json,$(FLUSH_CASE_DESIGN),["files"])) \
	  $(call read_json,$(FLUSH_CASE_DESIGN),["bench"]["files"]) > $(STREAM_FIXES_FLUSH_CASE)/files.f
	@log=$(STREAM_FIXES_FLUSH_CASE)/fmt_reset.log; \
	$(call SIMULATE,tdca_tb,$(STREAM_FIXES_FLUSH_CASE)/files.f,+test=fmt_reset +period_ns=$(FLUSH_CASE_PERIOD)) > $$log 2>&1; status=$$?; \
	grep -m 1 -E 'flush_race, .*expected the readout to run' $$log; \
	if [ $$status -ne 0 ] && grep -q 'flush_race, .*the START was taken and the READOUT refused, expected the readout to run' $$log; then \
	  echo "stream fixes flush race: the late READOUT was caught"; \
	else echo "stream fixes flush race: the late READOUT was missed (exit $$status)"; exit 1; fi
