# Checks of release 1.3's bench

METAL_ECO_CHECKS = $(METAL_ECO)/checks
METAL_ECO_BENCH_SIM = $(call SIMULATE,{top},{files},)
PYTHON ?= python3

.PHONY: metal-eco-bench-old-rtl metal-eco-mutants-changed metal-eco-mutants-case metal-eco-cases-check metal-eco-early-enable \
  metal-eco-early-enable-case \
  metal-eco-bench-checks

metal-eco-bench-checks: metal-eco-bench-old-rtl metal-eco-mutants-changed metal-eco-mutants-case metal-eco-cases-check \
  metal-eco-early-enable metal-eco-early-enable-case

# Release 1.3's bench on release 1.2's RTL: the dead-time and status runs must fail
metal-eco-bench-old-rtl: metal-eco-sources late-bin-sources
	$(PYTHON) scripts/metal_eco_bench.py old-rtl --work $(METAL_ECO_CHECKS)/old_rtl --simulator '$(METAL_ECO_BENCH_SIM)'

# Each one-bit mutant of DEAD_TIME_RESET and REVISION, caught by its own check
metal-eco-mutants-changed: metal-eco-sources
	$(PYTHON) scripts/metal_eco_bench.py mutants --work $(METAL_ECO_CHECKS)/mutants --simulator '$(METAL_ECO_BENCH_SIM)'

# A converter whose gate enable opens with the select, a cycle before the
# requirements allow: release 1.3's bench must fail on it; release 1.2's
# frozen bench is run on release 1.2's RTL with the same change and reported
metal-eco-early-enable: metal-eco-sources late-bin-sources
	$(PYTHON) scripts/metal_eco_bench.py early-enable --work $(METAL_ECO_CHECKS)/early_enable --simulator '$(METAL_ECO_BENCH_SIM)'

# Show the early-enable check failing with a bench whose converter model
# allows a re-arm a cycle early, as release 1.2's did
metal-eco-early-enable-case: metal-eco-sources late-bin-sources
	rm -rf $(METAL_ECO_CHECKS)/loose_gap
	$(PYTHON) tests/cases/loose_rearm_gap.py --bench $(METAL_ECO_SRC)/tb --out $(METAL_ECO_CHECKS)/loose_gap/tb
	@log=$(METAL_ECO_CHECKS)/loose_gap/early_enable.log; \
	$(PYTHON) scripts/metal_eco_bench.py early-enable --work $(METAL_ECO_CHECKS)/loose_gap/work \
	  --bench $(METAL_ECO_CHECKS)/loose_gap/tb --simulator '$(METAL_ECO_BENCH_SIM)' > $$log 2>&1; status=$$?; \
	grep -E '^metal_eco_bench: (early gate enable|FAIL)' $$log; \
	if [ $$status -eq 1 ] && grep -q '^metal_eco_bench: FAIL .*release 1.3 bench' $$log; then \
	  echo "metal eco early enable: the loose bench was refused, as it must be"; \
	else echo "metal eco early enable: the loose bench was not refused (exit $$status)"; exit 1; fi

# Show the mutant table failing with a bench that asks only for at least DEAD_TIME + 1
# That bench lets a reset value of 7 through.
metal-eco-mutants-case: metal-eco-sources
	rm -rf $(METAL_ECO_CHECKS)/at_least
	$(PYTHON) tests/cases/at_least_dead_time.py --bench $(METAL_ECO_SRC)/tb --out $(METAL_ECO_CHECKS)/at_least/tb
	@log=$(METAL_ECO_CHECKS)/at_least/mutants.log; \
	$(PYTHON) scripts/metal_eco_bench.py mutants --work $(METAL_ECO_CHECKS)/at_least/mutants \
	  --bench $(METAL_ECO_CHECKS)/at_least/tb --simulator '$(METAL_ECO_BENCH_SIM)' > $$log 2>&1; status=$$?; \
	grep -E '^  (dead_time_bit|mutant )' $$log; \
	if [ $$status -eq 1 ] && grep -q 'FAIL dead_time_bit0 (7) not caught by the dead_time check' $$log; then \
	  echo "metal eco mutants: reset value 7 missed by the at-least bench, as it must be"; \
	else echo "metal eco mutants: the at-least bench was not refused (exit $$status)"; exit 1; fi

# The patched model still writes the committed window and cuts cases
metal-eco-cases-check: metal-eco-sources
	rm -rf $(METAL_ECO_CHECKS)/cases && mkdir -p $(METAL_ECO_CHECKS)/cases
	$(PYTHON) $(METAL_ECO_SRC)/model/make_cases.py --out $(METAL_ECO_CHECKS)/cases
	$(PYTHON) scripts/compare_cases.py --committed tests/cases --generated $(METAL_ECO_CHECKS)/cases \
	  --owned 'window_*.hex' --owned 'cuts_*.hex' --owned 'late_bin_window_*.hex'
