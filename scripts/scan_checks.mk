# Scan shift and reset checks beyond sign-off


# Scan shift through every chain, on the placed quadrant and then the placed top
SCAN_WORK ?= $(BUILD)/checks/scan
SCAN_QUADRANT_DEF ?= $(BUILD)/quadrant/4_place.def
SCAN_TOP_DEF ?= $(BUILD)/tdca/3_place.def
SCAN_QUADRANT_LEF ?= $(BUILD)/quadrant/tdca_quadrant.lef
RESET_X_NETLISTS ?= $(BUILD)/tdca/synth.v $(BUILD)/quadrant/synth.v
RESET_X_WORK ?= $(BUILD)/checks/reset_x/netlist

# Spare flops are on no chain, so a layout with spares names their prefix here
# and both the shift and the floorplan check leave them out. Any other flop
# that is on no chain still fails.
SCAN_SPARE_PREFIX ?=
SCAN_SPARE_OPTION = $(if $(SCAN_SPARE_PREFIX),--spare-prefix $(SCAN_SPARE_PREFIX))

# Registers that must be on a chain, in the quadrant and in each quadrant of the top
SCAN_ON_CHAIN ?=
.PHONY: scan-shift scan-shift-quadrant scan-shift-tdca reset-x reset-x-rtl reset-x-netlist check-cases

scan-shift: scan-shift-quadrant scan-shift-tdca

# Write each level's chains, or compare them with an earlier layout's, when a folder is given
scan_chain_options = $(if $(SCAN_CHAINS_OUT),--chains-out $(SCAN_CHAINS_OUT)/$(1)_chains.txt) \
  $(if $(SCAN_SAME_CHAINS),--same-chains $(SCAN_SAME_CHAINS)/$(1)_chains.txt)

scan-shift-quadrant:
	python3 scripts/scan_shift.py --def $(SCAN_QUADRANT_DEF) --top tdca_quadrant \
	  --segment-order own --work $(SCAN_WORK)/quadrant $(SCAN_SPARE_OPTION) \
	  $(addprefix --on-chain ,$(SCAN_ON_CHAIN)) $(call scan_chain_options,quadrant)

scan-shift-tdca: scan-shift-quadrant
	python3 scripts/scan_shift.py --def $(SCAN_TOP_DEF) --lef $(SCAN_QUADRANT_LEF) \
	  --netlist $(SCAN_WORK)/quadrant/tdca_quadrant_scan.v --top tdca --late clk_fmt=5 \
	  --segment-order u_quadrant0,u_quadrant1,u_quadrant2,u_quadrant3,own --work $(SCAN_WORK)/tdca $(SCAN_SPARE_OPTION) \
	  $(addprefix --on-chain ,$(SCAN_ON_CHAIN)) $(call scan_chain_options,tdca)

# Control outputs known after reset, on the RTL and on the synthesis netlists
reset-x: reset-x-rtl reset-x-netlist

reset-x-rtl:
	python3 scripts/reset_x_check.py --level rtl --work $(BUILD)/checks/reset_x/rtl

reset-x-netlist: $(RESET_X_NETLISTS)
	python3 scripts/reset_x_check.py --level netlist $(addprefix --netlist ,$(RESET_X_NETLISTS)) \
	  --work $(RESET_X_WORK)

# Each check must fail on its bad input, and for the reason planted
check-cases: scan-shift-quadrant
	python3 tests/cases/cut_scan_chain.py $(SCAN_WORK)/quadrant/tdca_quadrant_scan.v $(SCAN_WORK)/cut/tdca_quadrant_cut.v
	if python3 scripts/scan_shift.py --netlist $(SCAN_WORK)/cut/tdca_quadrant_cut.v --top tdca_quadrant \
	  --work $(SCAN_WORK)/cut > $(SCAN_WORK)/cut/run.log 2>&1; then exit 1; fi
	grep 'fault: chain .*chain broken after' $(SCAN_WORK)/cut/run.log
	python3 tests/cases/drop_reset.py $(BUILD)/checks/reset_x/drop_reset/rtl
	if python3 scripts/reset_x_check.py --level rtl --rtl-root $(BUILD)/checks/reset_x/drop_reset/rtl \
	  --work $(BUILD)/checks/reset_x/drop_reset/work > $(BUILD)/checks/reset_x/drop_reset/run.log 2>&1; then exit 1; fi
	grep 'unknown readout_valid' $(BUILD)/checks/reset_x/drop_reset/run.log
