# Checks of the late-bin ECO

LATE_BIN_RESULTS ?= $(BUILD)/late_bin
LATE_BIN_QUADRANT_DEF ?= $(LATE_BIN_RESULTS)/quadrant/final.def
LATE_BIN_TDCA_DEF ?= $(LATE_BIN_RESULTS)/tdca/final.def
LATE_BIN_QUADRANT_LEF ?= $(LATE_BIN_RESULTS)/quadrant/tdca_quadrant.lef
LATE_BIN_BASE_QUADRANT_DEF ?= $(BUILD)/eco/quadrant/final.def
LATE_BIN_BASE_TDCA_DEF ?= $(BUILD)/eco/tdca/final.def
LATE_BIN_CASES := $(BUILD)/checks/late_bin_cases
LATE_BIN_SIGNOFF_RESULTS ?= $(SIGNOFF_RESULTS)/late_bin
SPARE_PREFIX := spare_
PYTHON ?= python3

# Release 1.0's ECO checks on the late-bin layouts, sign-off's netlists and parasitics
# The new register must sit on a chain, and the spare flops on none.
LATE_BIN_CHECK_VARS = QUADRANT_FINAL_DEF=$(LATE_BIN_QUADRANT_DEF) TOP_FINAL_DEF=$(LATE_BIN_TDCA_DEF) \
  CHECK_QUADRANT_LEF=$(LATE_BIN_QUADRANT_LEF) \
  SIGNOFF_RESULTS=$(LATE_BIN_SIGNOFF_RESULTS) CHECK_RESULTS=$(BUILD)/timing_checks_late_bin \
  SCAN_QUADRANT_DEF=$(LATE_BIN_QUADRANT_DEF) SCAN_TOP_DEF=$(LATE_BIN_TDCA_DEF) \
  SCAN_QUADRANT_LEF=$(LATE_BIN_QUADRANT_LEF) SCAN_WORK=$(BUILD)/checks/scan_late_bin \
  SCAN_SPARE_PREFIX=$(SPARE_PREFIX) SCAN_ON_CHAIN=u_config.late_bin \
  RESET_X_NETLISTS="$(LATE_BIN_SIGNOFF_RESULTS)/tdca/layout/final.v $(LATE_BIN_SIGNOFF_RESULTS)/quadrant/layout/final.v" \
  RESET_X_WORK=$(BUILD)/checks/reset_x_late_bin EDGE_BUDGET=update \
  ECO_QUADRANT_DEF=$(LATE_BIN_QUADRANT_DEF) ECO_TDCA_DEF=$(LATE_BIN_TDCA_DEF) \
  ECO_QUADRANT_NETLIST=$(LATE_BIN_SIGNOFF_RESULTS)/quadrant/layout/final.v \
  ECO_TDCA_NETLIST=$(LATE_BIN_SIGNOFF_RESULTS)/tdca/layout/final.v \
  GATE_BENCH_NETLIST=$(LATE_BIN_SIGNOFF_RESULTS)/tdca/layout/final.v GATE_BENCH_WORK=$(BUILD)/checks/gate_bench_late_bin \
  GATE_BENCH_DESIGNS="--design designs/tdca_late_bin.json --quadrant-design designs/quadrant_late_bin.json"
LATE_BIN_MAKE = $(MAKE) --no-print-directory

# One target for each check of release 1.0's ECO
LATE_BIN_ECO_CHECKS := flat-timing edge-paths-quadrant edge-paths-top hold-buffers-quadrant hold-buffers-tdca \
  current-density-quadrant current-density-tdca scan-shift reset-x-netlist floorplan-final-quadrant \
  channels-final-top banned-cells-quadrant banned-cells-tdca gate-bench-tdca
.PHONY: $(addprefix late-bin-,$(LATE_BIN_ECO_CHECKS)) eco-gate-bench-tdca late-bin-checks late-bin-cases

$(addprefix late-bin-,$(LATE_BIN_ECO_CHECKS)): late-bin-%:
	$(LATE_BIN_MAKE) $* $(LATE_BIN_CHECK_VARS)

# The quadrants of the late-bin top's bench are the patched RTL
late-bin-gate-bench-tdca: late-bin-sources

# Release 1.0's ECO'd top on its own bench
eco-gate-bench-tdca:
	$(LATE_BIN_MAKE) gate-bench-tdca GATE_BENCH_NETLIST=$(ECO_SIGNOFF_RESULTS)/tdca/layout/final.v \
	  GATE_BENCH_WORK=$(BUILD)/checks/gate_bench_eco

late-bin-checks: $(addprefix late-bin-,$(LATE_BIN_ECO_CHECKS)) late-bin-changes-quadrant late-bin-changes-tdca \
  late-bin-spares-quadrant late-bin-spares-tdca late-bin-equiv eco-gate-bench-tdca

# Flat timing and edge paths must refuse the late-bin quadrant's parasitics
# without the edge switch's nets, while spare outputs that drive no load pass
.PHONY: late-bin-flat-timing-case
late-bin-flat-timing-case:
	@mkdir -p $(BUILD)/checks/flat_timing_case
	$(PYTHON) tests/cases/stripped_spef.py --quadrant-netlist $(LATE_BIN_SIGNOFF_RESULTS)/quadrant/layout/final.v \
	  --top-netlist $(LATE_BIN_SIGNOFF_RESULTS)/tdca/layout/final.v \
	  --quadrant-spef $(LATE_BIN_SIGNOFF_RESULTS)/quadrant/parasitics/slow_1p08V_125C.spef \
	  --top-spef $(LATE_BIN_SIGNOFF_RESULTS)/tdca/parasitics/slow_1p08V_125C.spef --sdc-dir $(SDC_DIR) \
	  --out $(BUILD)/checks/flat_timing_case/quadrant_slow.spef --timer "$(FLAT_TIMER)"

late-bin-cases: late-bin-flat-timing-case spares-case spare-flops-case late-bin-changes-case late-bin-equiv-case late-bin-equiv-routed-case

.PHONY: late-bin-spares-quadrant late-bin-spares-tdca spares-case

# Spare groups of each level
late-bin-spares-quadrant:
	$(PYTHON) scripts/check_spares.py --def $(LATE_BIN_QUADRANT_DEF) --prefix $(SPARE_PREFIX) --level quadrant

late-bin-spares-tdca:
	$(PYTHON) scripts/check_spares.py --def $(LATE_BIN_TDCA_DEF) --lef $(LATE_BIN_QUADRANT_LEF) \
	  --prefix $(SPARE_PREFIX) --level tdca

# Show the spare check failing on a missing group, a banned flop, another prefix and too much area
# The placed quadrant with a checkerboard of groups 260 um apart passes, and each
# copy below changes one thing.
spares-case: $(BUILD)/quadrant/4_place.odb
	@rm -rf $(LATE_BIN_CASES)/spares && mkdir -p $(LATE_BIN_CASES)/spares
	@cases=$(LATE_BIN_CASES)/spares; failed=0; \
	run() { name=$$1; want=$$2; shift 2; \
	  $(PYTHON) tests/cases/add_spares.py --def $(BUILD)/quadrant/4_place.def --out $$cases/$$name.def \
	    --pitch 260 "$$@" > $$cases/$$name.log 2>&1 || { cat $$cases/$$name.log; failed=1; return; }; \
	  $(PYTHON) scripts/check_spares.py --def $$cases/$$name.def --level $$name >> $$cases/$$name.log 2>&1; \
	  status=$$?; grep '^check_spares: \(PASS\|FAIL\)' $$cases/$$name.log; \
	  if [ "$$want" = pass ] && [ $$status -eq 0 ]; then return; fi; \
	  if [ "$$want" != pass ] && [ $$status -eq 1 ] && grep -q "^check_spares: FAIL, $$name: .*$$want" $$cases/$$name.log; then \
	    return; fi; \
	  echo "check_spares: $$name gave exit $$status, not $$want"; failed=1; }; \
	run good pass; \
	run no_group 'sites farther than 200 um' --drop-near 825 616; \
	run banned '1 spares of banned masters' --banned-group 3; \
	run other_prefix '1 cells look like spares' --other-prefix SPARE_eco_inv; \
	run area 'spare area .* over 2%' --copies 2; \
	if [ $$failed -ne 0 ]; then echo "check_spares: a case was missed"; exit 1; fi; \
	echo "check_spares: missing group, banned flop, second prefix and spare area caught, the full set passed"

# Show the scan and floorplan checks leaving the spare flops out, and failing on a flop on no chain
# The unchained flop has a name of its own and no connection, as a new register
# that the ECO forgot to stitch would look to both checks. The placed quadrant
# has no late_bin register, which the shift check must report.
.PHONY: spare-flops-case
spare-flops-case: $(BUILD)/quadrant/4_place.odb
	@rm -rf $(LATE_BIN_CASES)/spare_flops && mkdir -p $(LATE_BIN_CASES)/spare_flops
	@cases=$(LATE_BIN_CASES)/spare_flops; failed=0; \
	for name in spares unchained; do \
	  $(PYTHON) tests/cases/add_spares.py --def $(BUILD)/quadrant/4_place.def --out $$cases/$$name.def --pitch 260 \
	    $$([ $$name = unchained ] && echo --unchained-flop u_unchained_flop) || exit 1; \
	  $(PYTHON) scripts/check_floorplan.py --def $$cases/$$name.def --settings flow/quadrant/settings.tcl \
	    --spare-prefix $(SPARE_PREFIX) > $$cases/floorplan_$$name.log 2>&1; floorplan=$$?; \
	  register=$$([ $$name = unchained ] && echo late_bin || echo clear_on_read); \
	  $(PYTHON) scripts/scan_shift.py --def $$cases/$$name.def --top tdca_quadrant --segment-order own \
	    --spare-prefix $(SPARE_PREFIX) --on-chain u_config.$$register --work $$cases/scan_$$name \
	    > $$cases/scan_$$name.log 2>&1; scan=$$?; \
	  grep -h -E 'spare scan flops|every scan flop chained|floorplan check|on no chain|u_config.*of .* on chain|scan shift: (passed|FAILED)' \
	    $$cases/floorplan_$$name.log $$cases/scan_$$name.log; \
	  if [ $$name = spares ]; then \
	    [ $$floorplan -eq 0 ] && [ $$scan -eq 0 ] || { echo "spare flops: the spares alone were refused"; failed=1; }; \
	  else \
	    grep -q 'every scan flop chained: FAIL (.*first unchained u_unchained_flop)' $$cases/floorplan_$$name.log \
	      && [ $$floorplan -eq 1 ] || { echo "spare flops: floorplan check missed the unchained flop"; failed=1; }; \
	    grep -q 'fault: 1 scan flops on no chain, e.g. u_unchained_flop' $$cases/scan_$$name.log \
	      && [ $$scan -eq 1 ] || { echo "spare flops: scan shift missed the unchained flop"; failed=1; }; \
	    grep -q 'fault: u_config.late_bin is on no chain' $$cases/scan_$$name.log \
	      || { echo "spare flops: scan shift missed the absent late_bin register"; failed=1; }; \
	  fi; \
	done; \
	if [ $$failed -ne 0 ]; then exit 1; fi; \
	echo "spare flops: spares left out by name, the unchained flop refused by both checks, the absent late_bin register reported"

# Cells added, removed, resized or moved against the base, spares and fill apart
# At the top only spares may change, unless the ECO's logs report a repair.
LATE_BIN_REPAIR_LOGS ?= $(LATE_BIN_RESULTS)/tdca/logs
LATE_BIN_REPAIR_PATTERN ?= repair changed [1-9][0-9]* cells
.PHONY: late-bin-changes-quadrant late-bin-changes-tdca late-bin-changes-case
late-bin-changes-quadrant:
	$(PYTHON) scripts/check_eco_changes.py --late-bin --frozen $(LATE_BIN_BASE_QUADRANT_DEF) --eco $(LATE_BIN_QUADRANT_DEF) \
	  --spare-prefix $(SPARE_PREFIX) --level quadrant

late-bin-changes-tdca:
	$(PYTHON) scripts/check_eco_changes.py --late-bin --frozen $(LATE_BIN_BASE_TDCA_DEF) --eco $(LATE_BIN_TDCA_DEF) \
	  --spare-prefix $(SPARE_PREFIX) --level tdca --spares-only --repair-logs $(LATE_BIN_REPAIR_LOGS) \
	  --repair-pattern '$(LATE_BIN_REPAIR_PATTERN)'

# Show the count failing over 1%, on a moved cell and on a top cell without a repair
late-bin-changes-case:
	@rm -rf $(LATE_BIN_CASES)/changes
	$(PYTHON) tests/cases/late_bin_change_defs.py --out $(LATE_BIN_CASES)/changes
	@cases=$(LATE_BIN_CASES)/changes; failed=0; \
	run() { name=$$1; want=$$2; shift 2; \
	  $(PYTHON) scripts/check_eco_changes.py --late-bin --frozen $$cases/base.def --level $$name "$$@" \
	    > $$cases/$$name.log 2>&1; status=$$?; grep '^check_eco_changes: \(PASS\|FAIL\)' $$cases/$$name.log; \
	  if [ "$$want" = pass ] && [ $$status -eq 0 ]; then return; fi; \
	  if [ "$$want" != pass ] && [ $$status -eq 1 ] && grep -q "^check_eco_changes: FAIL, $$name: .*$$want" $$cases/$$name.log; then \
	    return; fi; \
	  echo "check_eco_changes: $$name gave exit $$status, not $$want"; failed=1; }; \
	run at_limit pass --eco $$cases/at_limit.def; \
	run over 'changes 4 of 300 standard cells (1.33%) over 1%' --eco $$cases/over.def; \
	run moved '1 base cells moved' --eco $$cases/moved.def; \
	run top_plain 'changes beside the spares and no repair' --eco $$cases/top_cell.def --spares-only \
	  --repair-logs $$cases/logs_plain; \
	run top_repair pass --eco $$cases/top_cell.def --spares-only --repair-logs $$cases/logs_repair; \
	if [ $$failed -ne 0 ]; then echo "check_eco_changes: a late-bin case was missed"; exit 1; fi; \
	echo "check_eco_changes: 1.33% and a moved cell refused, a top cell refused without a repair, 1% passed"
