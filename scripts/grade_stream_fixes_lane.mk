# Checks of the 110 MHz grade's stream fixes: the grade's quadrant and the new top

GRADE_FIXES_BUILD := build/grade_110
GRADE_FIXES_DIR := $(GRADE_FIXES_BUILD)/stream_fixes
GRADE_FIXES_TDCA_DEF := $(GRADE_FIXES_DIR)/tdca/final.def
GRADE_FIXES_SIGNOFF ?= build/signoff/grade_stream_fixes
GRADE_FIXES_CHECKS := $(GRADE_FIXES_DIR)/checks
PYTHON ?= python3

# The checks run in the grade's build, on the new top, sign-off's netlists and
# parasitics, and folders of their own
GRADE_FIXES_CHECK_MAKE = $(MAKE) --no-print-directory GRADE=110 BUILD=$(GRADE_FIXES_BUILD) \
  TOP_RESULTS=$(GRADE_FIXES_DIR)/tdca SIGNOFF_RESULTS=$(GRADE_FIXES_SIGNOFF) \
  CHECK_RESULTS=$(GRADE_FIXES_BUILD)/timing_checks_stream_fixes \
  SCAN_QUADRANT_DEF=$(GRADE_FIXES_BUILD)/quadrant/final.def SCAN_TOP_DEF=$(GRADE_FIXES_TDCA_DEF) \
  SCAN_WORK=$(GRADE_FIXES_CHECKS)/scan \
  RESET_X_NETLISTS="$(GRADE_FIXES_SIGNOFF)/tdca/layout/final.v $(GRADE_FIXES_SIGNOFF)/quadrant/layout/final.v" \
  RESET_X_WORK=$(GRADE_FIXES_CHECKS)/reset_x \
  ECO_QUADRANT_DEF=$(GRADE_FIXES_BUILD)/quadrant/final.def ECO_TDCA_DEF=$(GRADE_FIXES_TDCA_DEF) \
  ECO_QUADRANT_NETLIST=$(GRADE_FIXES_SIGNOFF)/quadrant/layout/final.v \
  ECO_TDCA_NETLIST=$(GRADE_FIXES_SIGNOFF)/tdca/layout/final.v \
  GATE_BENCH_WORK=$(GRADE_FIXES_CHECKS)/gate_bench GATE_BENCH_DESIGNS="--design designs/tdca_110_stream_fixes.json"

GRADE_FIXES_REUSED_CHECKS := flat-timing edge-paths-quadrant edge-paths-top hold-buffers-quadrant hold-buffers-tdca \
  current-density-quadrant current-density-tdca scan-shift reset-x-netlist floorplan-placed-quadrant \
  channels-placed-top banned-cells-quadrant banned-cells-tdca gate-bench-tdca
.PHONY: $(addprefix grade-stream-fixes-,$(GRADE_FIXES_REUSED_CHECKS))

$(addprefix grade-stream-fixes-,$(GRADE_FIXES_REUSED_CHECKS)): grade-stream-fixes-%:
	$(GRADE_FIXES_CHECK_MAKE) $*

# The quadrants of the top's gate bench are the frozen RTL, the bench the patched one
grade-stream-fixes-gate-bench-tdca: grade-stream-fixes-sources

# The new tests on the grade's RTL before the mends, at the grade's period and at 100 MHz:
# each must fail with its fault's message
GRADE_FIXES_BENCH_OPTIONS = --design designs/tdca_110_stream_fixes.json --bench $(GRADE_FIXES_DIR)/src/tb \
  --no-revision --period 9.09 --period 10 --simulator '$(STREAM_FIXES_BENCH_SIM)'
.PHONY: grade-stream-fixes-bench-old-rtl grade-stream-fixes-bench-old-rtl-case grade-stream-fixes-flush-race-case

grade-stream-fixes-bench-old-rtl: grade-stream-fixes-sources
	$(PYTHON) scripts/stream_fixes_bench.py --work $(GRADE_FIXES_CHECKS)/old_rtl --rtl-design design.json \
	  $(GRADE_FIXES_BENCH_OPTIONS)

# Show the check failing when the RTL under test is the mended one
grade-stream-fixes-bench-old-rtl-case: grade-stream-fixes-sources
	@log=$(GRADE_FIXES_CHECKS)/old_rtl_case.log; mkdir -p $(GRADE_FIXES_CHECKS); \
	$(PYTHON) scripts/stream_fixes_bench.py --work $(GRADE_FIXES_CHECKS)/old_rtl_case \
	  --rtl-design designs/tdca_110_stream_fixes.json $(GRADE_FIXES_BENCH_OPTIONS) > $$log 2>&1; status=$$?; \
	grep -E '^stream_fixes_bench: (PASS|FAIL)' $$log; \
	if [ $$status -eq 1 ] && grep -q '^stream_fixes_bench: FAIL, .*+test=fmt_reset passed at 9.09 ns, so its test of the status frame cut' $$log; then \
	  echo "grade stream fixes bench: the mended RTL was refused as old RTL, as it must be"; \
	else echo "grade stream fixes bench: the mended RTL was not refused (exit $$status)"; exit 1; fi

# The grade's fmt_reset run on its RTL with a READOUT that waits for the end of a flush
grade-stream-fixes-flush-race-case:
	$(MAKE) --no-print-directory stream-fixes-flush-race-case FLUSH_CASE_SOURCES=grade-stream-fixes-sources \
	  FLUSH_CASE_SRC=$(GRADE_FIXES_DIR)/src FLUSH_CASE_DESIGN=designs/tdca_110_stream_fixes.json FLUSH_CASE_PERIOD=9.09 \
	  STREAM_FIXES_FLUSH_CASE=$(GRADE_FIXES_CHECKS)/flush_race_case
