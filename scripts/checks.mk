# Timing and area checks beyond sign-off

OPENROAD ?= openroad
STA ?= sta
PYTHON ?= python3

QUADRANT_RESULTS ?= $(BUILD)/quadrant
TOP_RESULTS ?= $(BUILD)/tdca
SIGNOFF_RESULTS ?= $(BUILD)/signoff
CHECK_RESULTS ?= $(BUILD)/timing_checks

QUADRANT_PLACED_DEF ?= $(QUADRANT_RESULTS)/4_place.def
TOP_PLACED_DEF ?= $(TOP_RESULTS)/3_place.def
QUADRANT_FINAL_DEF ?= $(QUADRANT_RESULTS)/final.def
CHECK_QUADRANT_LEF ?= $(QUADRANT_RESULTS)/tdca_quadrant.lef
TOP_FINAL_DEF ?= $(TOP_RESULTS)/final.def

# Sign-off outputs of each level, written straight into its --out folder
QUADRANT_SIGNOFF := $(SIGNOFF_RESULTS)/quadrant
TOP_SIGNOFF := $(SIGNOFF_RESULTS)/tdca
QUADRANT_FINAL_NETLIST ?= $(QUADRANT_SIGNOFF)/layout/final.v
TOP_FINAL_NETLIST ?= $(TOP_SIGNOFF)/layout/final.v

CHECK_CORNERS := slow typ fast
EDGE_BUDGET ?= freeze
CHECK_MODES := func shift bist

# Sign-off names its parasitics by the kit's corner (slow_1p08V_125C.spef),
# so the checks read them through links named by the flow's corner.
SIGNOFF_SPEF_NAMES := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
QUADRANT_CHECK_SPEF := $(CHECK_RESULTS)/spef/quadrant
TOP_CHECK_SPEF := $(CHECK_RESULTS)/spef/tdca

.PHONY: signoff-spef-quadrant signoff-spef-tdca
signoff-spef-quadrant signoff-spef-tdca: signoff-spef-%:
	@mkdir -p $(CHECK_RESULTS)/spef/$*
	@for pair in $(SIGNOFF_SPEF_NAMES); do \
	  source=$(SIGNOFF_RESULTS)/$*/parasitics/$${pair#*:}.spef; \
	  test -s $$source || { echo "timing checks: FAIL, no $$source"; exit 1; }; \
	  ln -sfn $$(realpath $$source) $(CHECK_RESULTS)/spef/$*/$${pair%%:*}.spef; \
	done

# A netlist with parasitics needs no LEF, so these runs take the plain timer
OPENROAD_SESSION := $(OPENROAD) -no_splash -exit -threads 4
FLAT_TIMER ?= $(STA) -no_splash -exit

.PHONY: timing-checks edge-paths-placed edge-paths-quadrant edge-paths-top flat-timing \
  hold-buffers-placed hold-buffers-quadrant hold-buffers-tdca

timing-checks: edge-paths-quadrant edge-paths-top flat-timing hold-buffers-quadrant hold-buffers-tdca

# Edge switch on the placed quadrant, with placement estimates
edge-paths-placed: $(call level_sdc,quadrant)
	$(PYTHON) scripts/edge_paths.py --level quadrant --def $(QUADRANT_PLACED_DEF) --sdc $(SDC_DIR)/quadrant/func.sdc \
	  --tool "$(OPENROAD_SESSION)" --log-dir $(CHECK_RESULTS)/placed

# Edge switch on the routed quadrant and flat at the top
edge-paths-quadrant: signoff-spef-quadrant $(call level_sdc,quadrant)
	$(PYTHON) scripts/edge_paths.py --level quadrant --budget $(EDGE_BUDGET) --quadrant-netlist $(QUADRANT_FINAL_NETLIST) \
	  --sdc $(SDC_DIR)/quadrant/func.sdc \
	  --spef '$(QUADRANT_CHECK_SPEF)/{corner}.spef' \
	  --tool "$(FLAT_TIMER)" --log-dir $(CHECK_RESULTS)/quadrant

edge-paths-top: signoff-spef-quadrant signoff-spef-tdca $(call level_sdc,tdca)
	$(PYTHON) scripts/edge_paths.py --level top --budget $(EDGE_BUDGET) --sdc $(SDC_DIR)/tdca/func.sdc \
	  --quadrant-netlist $(QUADRANT_FINAL_NETLIST) --top-netlist $(TOP_FINAL_NETLIST) \
	  --spef '$(QUADRANT_CHECK_SPEF)/{corner}.spef' --top-spef '$(TOP_CHECK_SPEF)/{corner}.spef' \
	  --tool "$(FLAT_TIMER)" --log-dir $(CHECK_RESULTS)/top

# Flat timing, one session for each mode and corner
# Every session runs before the verdict, so that one report shows all misses.
flat-timing: signoff-spef-quadrant signoff-spef-tdca $(call level_sdc,tdca)
	@mkdir -p $(CHECK_RESULTS)/flat
	@failed=""; \
	for corner in $(CHECK_CORNERS); do \
	  for mode in $(CHECK_MODES); do \
	    log=$(CHECK_RESULTS)/flat/$$mode.$$corner.log; \
	    echo "flat_timing: $$mode at $$corner, log $$log"; \
	    CORNER=$$corner MODE=$$mode FLAT_SDC_DIR=$(SDC_DIR)/tdca \
	    QUADRANT_NETLIST=$(QUADRANT_FINAL_NETLIST) TOP_NETLIST=$(TOP_FINAL_NETLIST) \
	    QUADRANT_SPEF=$(QUADRANT_CHECK_SPEF)/$$corner.spef TOP_SPEF=$(TOP_CHECK_SPEF)/$$corner.spef \
	      $(FLAT_TIMER) scripts/flat_timing.tcl > $$log 2>&1 || failed="$$failed $$mode/$$corner"; \
	    grep '^flat_timing:' $$log | sed 's/^/  /' || failed="$$failed $$mode/$$corner"; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "flat_timing: FAIL at$$failed"; exit 1; fi; \
	echo "flat_timing: PASS"

# Hold buffer share at each level
hold-buffers-placed:
	$(PYTHON) scripts/hold_buffers.py $(QUADRANT_PLACED_DEF)
	$(PYTHON) scripts/hold_buffers.py $(TOP_PLACED_DEF) --lef $(QUADRANT_RESULTS)/tdca_quadrant.lef

hold-buffers-quadrant: $(call level_sdc,quadrant)
	$(PYTHON) scripts/hold_buffers.py $(QUADRANT_FINAL_DEF) --clock-arrivals --sdc $(SDC_DIR)/quadrant/func.sdc \
	  --spef $(QUADRANT_SIGNOFF)/parasitics/slow_1p08V_125C.spef

hold-buffers-tdca:
	$(PYTHON) scripts/hold_buffers.py $(TOP_FINAL_DEF) --lef $(CHECK_QUADRANT_LEF)

# Floorplan and channel checks, run every time
# The placed layouts hold the scan padding that the fill later covers; an
# ECO'd layout has no placement stage of its own, so its final DEF is checked.
.PHONY: floorplan-placed-quadrant channels-placed-top floorplan-final-quadrant channels-final-top
floorplan-placed-quadrant:
	$(PYTHON) scripts/check_floorplan.py --def $(QUADRANT_PLACED_DEF) --settings flow/quadrant/settings.tcl

channels-placed-top:
	$(PYTHON) scripts/check_channels.py --def $(TOP_PLACED_DEF) --lef $(QUADRANT_RESULTS)/tdca_quadrant.lef

floorplan-final-quadrant:
	$(PYTHON) scripts/check_floorplan.py --def $(QUADRANT_FINAL_DEF) --settings flow/quadrant/settings.tcl $(SCAN_SPARE_OPTION)

channels-final-top:
	$(PYTHON) scripts/check_channels.py --def $(TOP_FINAL_DEF) --lef $(CHECK_QUADRANT_LEF)

# The top's testbench on its final netlist in four states, quadrants as RTL
GATE_BENCH_NETLIST ?= $(TOP_FINAL_NETLIST)
GATE_BENCH_WORK ?= $(BUILD)/checks/gate_bench
GATE_BENCH_DESIGNS ?=
.PHONY: gate-bench-tdca gate-bench-case
gate-bench-tdca:
	$(PYTHON) scripts/gate_bench.py --netlist $(GATE_BENCH_NETLIST) --work $(GATE_BENCH_WORK) $(GATE_BENCH_DESIGNS)

# Show the bench failing on a top whose frame mark has lost its driver
gate-bench-case: $(BUILD)/tdca/synth.v
	@mkdir -p $(BUILD)/checks/gate_bench_case
	$(PYTHON) tests/cases/cut_output.py $< $(BUILD)/checks/gate_bench_case/cut.v --port readout_first
	@$(PYTHON) scripts/gate_bench.py --netlist $(BUILD)/checks/gate_bench_case/cut.v --run "+test=readout" \
	  --work $(BUILD)/checks/gate_bench_case > $(BUILD)/checks/gate_bench_case/run.log 2>&1; status=$$?; \
	tail -n 2 $(BUILD)/checks/gate_bench_case/run.log; \
	if [ $$status -eq 1 ] && grep -q '^gate_bench: FAIL 1 of 1 runs' $(BUILD)/checks/gate_bench_case/run.log; then \
	  echo "gate_bench: undriven frame mark caught"; else echo "gate_bench: undriven frame mark missed"; exit 1; fi
