# Checks of the late-bin ECO

LATE_BIN_RESULTS ?= $(BUILD)/late_bin
LATE_BIN_QUADRANT_DEF ?= $(LATE_BIN_RESULTS)/quadrant/final.def
LATE_BIN_TDCA_DEF ?= $(LATE_BIN_RESULTS)/tdca/final.def
LATE_BIN_QUADRANT_LEF ?= $(LATE_BIN_RESULTS)/quadrant/tdca_quadrant.lef
LATE_BIN_BASE_QUADRANT_DEF ?= $(BUILD)/eco/quadrant/final.def
LATE_BIN_BASE_TDCA_DEF ?= $(BUILD)/eco/tdca/final.def
LATE_BIN_CASES := $(BUILD)/checks/late_bin_cases
SPARE_PREFIX := spare_
PYTHON ?= python3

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
