# Checks of the kit update's ECO

ECO_RESULTS := $(BUILD)/eco
ECO_CASES := $(ECO_RESULTS)/cases
KIT_RCX_RULES ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
KIT_SET_RC ?= $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
PYTHON ?= python3

ECO_QUADRANT_DEF ?= $(ECO_RESULTS)/quadrant/final.def
ECO_TDCA_DEF ?= $(ECO_RESULTS)/tdca/final.def
ECO_QUADRANT_NETLIST ?= $(ECO_RESULTS)/signoff/quadrant/layout/final.v
ECO_TDCA_NETLIST ?= $(ECO_RESULTS)/signoff/tdca/layout/final.v
FROZEN_QUADRANT_DEF ?= $(BUILD)/quadrant/final.def
FROZEN_TDCA_DEF ?= $(BUILD)/tdca/final.def

.PHONY: eco-parasitics eco-parasitics-case banned-cells-quadrant banned-cells-tdca banned-cells-case \
  eco-changes-quadrant eco-changes-tdca eco-changes-case eco-cases

eco-cases: eco-parasitics-case banned-cells-case eco-changes-case

# Extraction rules and layer RC with the kit update's Metal2 to Metal5 capacitance
eco-parasitics:
	$(PYTHON) scripts/scale_parasitics.py --rules $(KIT_RCX_RULES) --set-rc $(KIT_SET_RC) \
	  --out $(ECO_RESULTS)/parasitics

# Show the scaling failing on rules without Metal4, then compare a few values of the update with the kit
eco-parasitics-case: eco-parasitics
	$(PYTHON) tests/cases/rules_without_metal4.py --rules $(KIT_RCX_RULES) \
	  --out $(ECO_CASES)/no_metal4/IHP_rcx_patterns.rules
	@log=$(ECO_CASES)/no_metal4/run.log; \
	$(PYTHON) scripts/scale_parasitics.py --rules $(ECO_CASES)/no_metal4/IHP_rcx_patterns.rules \
	  --set-rc $(KIT_SET_RC) --out $(ECO_CASES)/no_metal4/out > $$log 2>&1; status=$$?; \
	grep 'FAIL' $$log; \
	if [ $$status -eq 1 ] && grep -q '^scale_parasitics: FAIL, .*Metal4' $$log; then \
	  echo "scale_parasitics: rules without Metal4 refused, as they must be"; \
	else echo "scale_parasitics: rules without Metal4 were not refused (exit $$status)"; exit 1; fi
	$(PYTHON) tests/cases/scaled_rules_spot.py --kit-rules $(KIT_RCX_RULES) \
	  --rules $(ECO_RESULTS)/parasitics/IHP_rcx_patterns.rules \
	  --kit-set-rc $(KIT_SET_RC) --set-rc $(ECO_RESULTS)/parasitics/setRC.tcl

# Banned cells left in each level's DEF and netlist
banned-cells-quadrant:
	$(PYTHON) scripts/check_banned.py --def $(ECO_QUADRANT_DEF) --netlist $(ECO_QUADRANT_NETLIST) --level quadrant

banned-cells-tdca:
	$(PYTHON) scripts/check_banned.py --def $(ECO_TDCA_DEF) --netlist $(ECO_TDCA_NETLIST) --level tdca

# Show the check failing on one banned delay cell
banned-cells-case:
	@mkdir -p $(ECO_CASES)
	@log=$(ECO_CASES)/banned_cell.log; \
	$(PYTHON) scripts/check_banned.py --def tests/cases/banned_cell.def --netlist tests/cases/banned_cell.v \
	  --level case > $$log 2>&1; status=$$?; \
	grep -E 'dlygate4sd3|FAIL' $$log; \
	if [ $$status -eq 1 ] && grep -q -E '^sg13g2_dlygate4sd3_1 +1 +1$$' $$log; then \
	  echo "check_banned: banned delay cell caught in the DEF and the netlist"; \
	else echo "check_banned: banned delay cell missed (exit $$status)"; exit 1; fi

# Cells added, removed, resized or moved by the ECO, and macros out of place
eco-changes-quadrant:
	$(PYTHON) scripts/check_eco_changes.py --frozen $(FROZEN_QUADRANT_DEF) --eco $(ECO_QUADRANT_DEF) \
	  --settings flow/quadrant/settings.tcl --level quadrant

eco-changes-tdca:
	$(PYTHON) scripts/check_eco_changes.py --frozen $(FROZEN_TDCA_DEF) --eco $(ECO_TDCA_DEF) \
	  --settings flow/top/settings.tcl --level tdca

# Show the check failing on six resized cells of 100 and on a moved macro, and passing at exactly 5%
eco-changes-case:
	$(PYTHON) tests/cases/eco_change_defs.py --out $(ECO_CASES)/changes
	@cases=$(ECO_CASES)/changes; \
	run() { $(PYTHON) scripts/check_eco_changes.py --frozen $$cases/frozen.def --eco $$cases/$$1.def \
	  --settings flow/quadrant/settings.tcl --level $$1 > $$cases/$$1.log 2>&1; }; \
	run resized; status=$$?; grep 'check_eco_changes: FAIL' $$cases/resized.log; \
	if [ $$status -ne 1 ] || ! grep -q 'FAIL, resized: changes 6 of 100 .*over 5%' $$cases/resized.log; then \
	  echo "check_eco_changes: six resized cells missed (exit $$status)"; exit 1; fi; \
	run macro_moved; status=$$?; grep 'check_eco_changes: FAIL' $$cases/macro_moved.log; \
	if [ $$status -ne 1 ] || ! grep -q '^  macro u_sram was .*(100.00, 20.00) N, is .*(110.00, 20.00) N$$' \
	  $$cases/macro_moved.log; then echo "check_eco_changes: moved macro missed (exit $$status)"; exit 1; fi; \
	run at_limit; status=$$?; grep 'check_eco_changes: PASS' $$cases/at_limit.log; \
	if [ $$status -ne 0 ]; then echo "check_eco_changes: refused a change of exactly 5%"; exit 1; fi; \
	echo "check_eco_changes: six resized cells and a moved macro refused, 5% passed"
