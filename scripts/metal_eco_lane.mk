# Release 1.2's checks on the metal-ECO layouts

METAL_ECO_RESULTS ?= $(BUILD)/metal_eco
METAL_ECO_QUADRANT_DEF ?= $(METAL_ECO_RESULTS)/quadrant/final.def
METAL_ECO_TDCA_DEF ?= $(METAL_ECO_RESULTS)/tdca/final.def
METAL_ECO_QUADRANT_LEF ?= $(METAL_ECO_RESULTS)/quadrant/tdca_quadrant.lef
METAL_ECO_SIGNOFF_RESULTS ?= $(SIGNOFF_RESULTS)/metal_eco
PYTHON ?= python3

# The checks take the metal-ECO layouts, sign-off's netlists and parasitics, and folders of their own
METAL_ECO_CHECK_VARS = QUADRANT_FINAL_DEF=$(METAL_ECO_QUADRANT_DEF) TOP_FINAL_DEF=$(METAL_ECO_TDCA_DEF) \
  CHECK_QUADRANT_LEF=$(METAL_ECO_QUADRANT_LEF) \
  SIGNOFF_RESULTS=$(METAL_ECO_SIGNOFF_RESULTS) CHECK_RESULTS=$(BUILD)/timing_checks_metal_eco \
  SCAN_QUADRANT_DEF=$(METAL_ECO_QUADRANT_DEF) SCAN_TOP_DEF=$(METAL_ECO_TDCA_DEF) \
  SCAN_QUADRANT_LEF=$(METAL_ECO_QUADRANT_LEF) SCAN_WORK=$(BUILD)/checks/scan_metal_eco \
  SCAN_SPARE_PREFIX=$(SPARE_PREFIX) SCAN_ON_CHAIN=u_config.late_bin \
  RESET_X_NETLISTS="$(METAL_ECO_SIGNOFF_RESULTS)/tdca/layout/final.v $(METAL_ECO_SIGNOFF_RESULTS)/quadrant/layout/final.v" \
  RESET_X_WORK=$(BUILD)/checks/reset_x_metal_eco EDGE_BUDGET=update \
  ECO_QUADRANT_DEF=$(METAL_ECO_QUADRANT_DEF) ECO_TDCA_DEF=$(METAL_ECO_TDCA_DEF) \
  ECO_QUADRANT_NETLIST=$(METAL_ECO_SIGNOFF_RESULTS)/quadrant/layout/final.v \
  ECO_TDCA_NETLIST=$(METAL_ECO_SIGNOFF_RESULTS)/tdca/layout/final.v \
  GATE_BENCH_NETLIST=$(METAL_ECO_SIGNOFF_RESULTS)/tdca/layout/final.v GATE_BENCH_WORK=$(BUILD)/checks/gate_bench_metal_eco \
  GATE_BENCH_DESIGNS="--design designs/tdca_metal_eco.json --quadrant-design designs/quadrant_metal_eco.json"
METAL_ECO_MAKE = $(MAKE) --no-print-directory

METAL_ECO_REUSED_CHECKS := flat-timing edge-paths-quadrant edge-paths-top hold-buffers-quadrant hold-buffers-tdca \
  current-density-quadrant current-density-tdca scan-shift reset-x-netlist floorplan-final-quadrant \
  channels-final-top banned-cells-quadrant banned-cells-tdca gate-bench-tdca
.PHONY: $(addprefix metal-eco-,$(METAL_ECO_REUSED_CHECKS)) metal-eco-spares-quadrant metal-eco-spares-tdca

$(addprefix metal-eco-,$(METAL_ECO_REUSED_CHECKS)): metal-eco-%:
	$(METAL_ECO_MAKE) $* $(METAL_ECO_CHECK_VARS)

# The quadrants of the top's gate bench are the patched RTL
metal-eco-gate-bench-tdca: metal-eco-sources

# Spare groups as release 1.2 placed them, and the reach of the spares left free
metal-eco-spares-quadrant:
	$(PYTHON) scripts/check_spares.py --def $(METAL_ECO_QUADRANT_DEF) --prefix $(SPARE_PREFIX) --level quadrant --free-reach

metal-eco-spares-tdca:
	$(PYTHON) scripts/check_spares.py --def $(METAL_ECO_TDCA_DEF) --lef $(METAL_ECO_QUADRANT_LEF) \
	  --prefix $(SPARE_PREFIX) --level tdca --free-reach

# Scan: release 1.2's chains first, then the same chains, flops and order in the metal-ECO layouts
.PHONY: metal-eco-scan-chains metal-eco-scan-case
METAL_ECO_SCAN := $(BUILD)/checks/scan_metal_eco
metal-eco-scan-chains:
	mkdir -p $(METAL_ECO_SCAN)/base $(METAL_ECO_SCAN)/new
	$(METAL_ECO_MAKE) scan-shift $(LATE_BIN_CHECK_VARS) SCAN_WORK=$(METAL_ECO_SCAN)/base SCAN_CHAINS_OUT=$(METAL_ECO_SCAN)/base
	$(METAL_ECO_MAKE) scan-shift $(METAL_ECO_CHECK_VARS) SCAN_WORK=$(METAL_ECO_SCAN)/new SCAN_CHAINS_OUT=$(METAL_ECO_SCAN)/new \
	  SCAN_SAME_CHAINS=$(METAL_ECO_SCAN)/base

# Show the comparison failing on release 1.2's quadrant chains with two flops swapped
metal-eco-scan-case:
	@test -s $(METAL_ECO_SCAN)/base/quadrant_chains.txt || { echo "scan case: run metal-eco-scan-chains first"; exit 1; }
	@mkdir -p $(METAL_ECO_SCAN)/case
	$(PYTHON) tests/cases/swapped_chain_flops.py --chains $(METAL_ECO_SCAN)/base/quadrant_chains.txt \
	  --out $(METAL_ECO_SCAN)/case/quadrant_chains.txt
	@status=0; $(METAL_ECO_MAKE) scan-shift-quadrant $(METAL_ECO_CHECK_VARS) SCAN_WORK=$(METAL_ECO_SCAN)/case/work \
	  SCAN_SAME_CHAINS=$(METAL_ECO_SCAN)/case > $(METAL_ECO_SCAN)/case/run.log 2>&1 || status=$$?; \
	grep -E 'chains differ|scan shift: (passed|FAILED)' $(METAL_ECO_SCAN)/case/run.log; \
	if [ $$status -ne 0 ] && grep -q 'fault: chains differ from' $(METAL_ECO_SCAN)/case/run.log; then \
	  echo "scan case: swapped flops caught"; else echo "scan case: swapped flops missed (exit $$status)"; exit 1; fi
