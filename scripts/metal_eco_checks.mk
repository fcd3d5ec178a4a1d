# Checks of the metal-only ECO, release 1.3
# Release 1.2's layouts are the base. To try a check before the ECO's layouts
# exist, give it the base as the new input too, which must pass.

METAL_ECO_BASE ?= $(BUILD)/late_bin
METAL_ECO_RESULTS ?= $(BUILD)/metal_eco
METAL_ECO_BASE_QUADRANT_DEF ?= $(METAL_ECO_BASE)/quadrant/final.def
METAL_ECO_NEW_QUADRANT_DEF ?= $(METAL_ECO_RESULTS)/quadrant/final.def
METAL_ECO_BASE_TDCA_DEF ?= $(METAL_ECO_BASE)/tdca/final.def
METAL_ECO_NEW_TDCA_DEF ?= $(METAL_ECO_RESULTS)/tdca/final.def
METAL_ECO_BASE_QUADRANT_GDS ?= $(METAL_ECO_BASE)/quadrant/final.gds
METAL_ECO_NEW_QUADRANT_GDS ?= $(METAL_ECO_RESULTS)/quadrant/final.gds
METAL_ECO_BASE_TDCA_GDS ?= $(METAL_ECO_BASE)/tdca/final.gds
METAL_ECO_NEW_TDCA_GDS ?= $(METAL_ECO_RESULTS)/tdca/final.gds
METAL_ECO_QUADRANT_WIRING ?= $(METAL_ECO_RESULTS)/quadrant/wiring.txt
METAL_ECO_TDCA_WIRING ?= $(METAL_ECO_RESULTS)/tdca/wiring.txt
METAL_ECO_QUADRANT_MASKS ?= $(METAL_ECO_RESULTS)/quadrant/mask_layers.txt
METAL_ECO_TDCA_MASKS ?= $(METAL_ECO_RESULTS)/tdca/mask_layers.txt
METAL_ECO_QUADRANT_CELL ?= tdca_quadrant
METAL_ECO_TDCA_CELL ?= tdca
METAL_ECO_QUADRANT_FROZEN ?= TopVia1 TopMetal1
METAL_ECO_TDCA_FROZEN ?= TopVia2 TopMetal2
METAL_ECO_LAYER_PROPS ?= $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp
METAL_ECO_CORNERS ?= slow typ fast
METAL_ECO_BASE_VIEWS ?= $(METAL_ECO_BASE)/quadrant
METAL_ECO_NEW_VIEWS ?= $(METAL_ECO_RESULTS)/quadrant
METAL_ECO_LATENCY ?= $(METAL_ECO_RESULTS)/quadrant/clock_latency.txt
METAL_ECO_LATENCY_PS ?= 5
METAL_ECO_CASES ?= $(BUILD)/checks/metal_eco_cases
METAL_ECO_STOPS_DB ?= $(METAL_ECO_RESULTS)/quadrant/final.odb
METAL_ECO_CASE_CORNER ?= slow
PYTHON ?= python3
# The mask comparison needs KLayout's Python module
METAL_ECO_LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
METAL_ECO_MAKE = $(MAKE) --no-print-directory
metal_eco_level = $(if $(filter tdca,$(1)),TDCA,QUADRANT)

.PHONY: metal-eco-checks metal-eco-cases metal-eco-wiring-quadrant metal-eco-wiring-tdca \
  metal-eco-masks-quadrant metal-eco-masks-tdca metal-eco-clock-latency \
  metal-eco-wiring-case metal-eco-masks-case metal-eco-latency-case metal-eco-stops-case

metal-eco-checks: metal-eco-wiring-quadrant metal-eco-wiring-tdca metal-eco-masks-quadrant metal-eco-masks-tdca \
  metal-eco-clock-latency

metal-eco-cases: metal-eco-wiring-case metal-eco-masks-case metal-eco-latency-case metal-eco-stops-case

# Wiring of every net whose pins are unchanged, and the power grid
metal-eco-wiring-quadrant metal-eco-wiring-tdca: metal-eco-wiring-%:
	@mkdir -p $(dir $(METAL_ECO_$(call metal_eco_level,$*)_WIRING))
	$(PYTHON) scripts/compare_wiring.py --base $(METAL_ECO_BASE_$(call metal_eco_level,$*)_DEF) \
	  --new $(METAL_ECO_NEW_$(call metal_eco_level,$*)_DEF) --report $(METAL_ECO_$(call metal_eco_level,$*)_WIRING)

# Mask layers that differ; base layers and the level's grid layers must not
metal-eco-masks-quadrant metal-eco-masks-tdca: metal-eco-masks-%:
	@mkdir -p $(dir $(METAL_ECO_$(call metal_eco_level,$*)_MASKS))
	$(METAL_ECO_LAYOUT_PYTHON) scripts/mask_layers.py --base $(METAL_ECO_BASE_$(call metal_eco_level,$*)_GDS) \
	  --new $(METAL_ECO_NEW_$(call metal_eco_level,$*)_GDS) --top $(METAL_ECO_$(call metal_eco_level,$*)_CELL) \
	  --frozen $(METAL_ECO_$(call metal_eco_level,$*)_FROZEN) --layer-props $(METAL_ECO_LAYER_PROPS) \
	  --threads $(THREADS) --out $(METAL_ECO_$(call metal_eco_level,$*)_MASKS)

# Quadrant clock latency of each corner
metal-eco-clock-latency:
	@mkdir -p $(dir $(METAL_ECO_LATENCY))
	$(PYTHON) scripts/compare_clock_latency.py --max-ps $(METAL_ECO_LATENCY_PS) --report $(METAL_ECO_LATENCY) \
	  $(foreach corner,$(METAL_ECO_CORNERS),--base-lib $(METAL_ECO_BASE_VIEWS)/tdca_quadrant_$(corner).lib \
	  --new-lib $(METAL_ECO_NEW_VIEWS)/tdca_quadrant_$(corner).lib)

# Show the wiring check failing on a clock net with one wire moved by a track
metal-eco-wiring-case:
	@rm -rf $(METAL_ECO_CASES)/wiring && mkdir -p $(METAL_ECO_CASES)/wiring
	@cases=$(METAL_ECO_CASES)/wiring; \
	$(PYTHON) tests/cases/moved_clock_wire.py --def $(METAL_ECO_BASE_QUADRANT_DEF) --out $$cases/moved_clock_wire.def \
	  | tee $$cases/case.log || exit 1; \
	net=$$(sed -n 's/^moved_clock_wire: net //p' $$cases/case.log); \
	$(METAL_ECO_MAKE) metal-eco-wiring-quadrant METAL_ECO_NEW_QUADRANT_DEF=$$cases/moved_clock_wire.def \
	  METAL_ECO_QUADRANT_WIRING=$$cases/wiring.txt > $$cases/check.log 2>&1; status=$$?; \
	grep -E '^compare_wiring: (PASS|FAIL)|^  (base|new) only' $$cases/check.log; \
	if [ $$status -ne 0 ] && grep '^compare_wiring: FAIL' $$cases/check.log | grep -qF "unchanged nets rewired (1): $$net"; then \
	  echo "compare_wiring: moved wire of clock net $$net caught"; \
	else echo "compare_wiring: moved wire of clock net $$net missed (exit $$status)"; exit 1; fi

# Show the mask comparison failing on a standard cell moved by one site
metal-eco-masks-case:
	@rm -rf $(METAL_ECO_CASES)/masks && mkdir -p $(METAL_ECO_CASES)/masks
	@cases=$(METAL_ECO_CASES)/masks; \
	$(METAL_ECO_LAYOUT_PYTHON) tests/cases/moved_cell_gds.py --gds $(METAL_ECO_BASE_QUADRANT_GDS) \
	  --top $(METAL_ECO_QUADRANT_CELL) --out $$cases/moved_cell.gds || exit 1; \
	$(METAL_ECO_MAKE) metal-eco-masks-quadrant METAL_ECO_NEW_QUADRANT_GDS=$$cases/moved_cell.gds \
	  METAL_ECO_QUADRANT_MASKS=$$cases/mask_layers.txt > $$cases/check.log 2>&1; status=$$?; \
	grep -E '^mask_layers: .*(DIFFERS|PASS|FAIL|comparison)' $$cases/check.log; \
	if [ $$status -ne 0 ] && grep -qE '^mask_layers: FAIL, layers below Metal1 differ: .*(Activ|GatPoly)' $$cases/check.log; then \
	  echo "mask_layers: moved standard cell caught on its base layers"; \
	else echo "mask_layers: moved standard cell missed (exit $$status)"; exit 1; fi

# Show the latency check failing on a table raised by 6 ps and on a table left out
metal-eco-latency-case:
	@rm -rf $(METAL_ECO_CASES)/latency && mkdir -p $(METAL_ECO_CASES)/latency
	@cases=$(METAL_ECO_CASES)/latency; failed=0; \
	run() { name=$$1; want=$$2; shift 2; mkdir -p $$cases/$$name; \
	  for corner in $(METAL_ECO_CORNERS); do \
	    ln -s $(abspath $(METAL_ECO_BASE_VIEWS))/tdca_quadrant_$$corner.lib $$cases/$$name/; done; \
	  rm $$cases/$$name/tdca_quadrant_$(METAL_ECO_CASE_CORNER).lib; \
	  $(PYTHON) tests/cases/shifted_clock_latency.py --lib $(METAL_ECO_BASE_VIEWS)/tdca_quadrant_$(METAL_ECO_CASE_CORNER).lib \
	    --out $$cases/$$name/tdca_quadrant_$(METAL_ECO_CASE_CORNER).lib "$$@" || { failed=1; return; }; \
	  $(METAL_ECO_MAKE) metal-eco-clock-latency METAL_ECO_NEW_VIEWS=$$cases/$$name \
	    METAL_ECO_LATENCY=$$cases/$$name/clock_latency.txt > $$cases/$$name.log 2>&1; status=$$?; \
	  grep -E '^clock_latency: (PASS|FAIL)|OVER|missing' $$cases/$$name.log; \
	  if [ $$status -ne 0 ] && grep '^clock_latency: FAIL' $$cases/$$name.log | grep -qF "$$want"; then return; fi; \
	  echo "clock_latency: $$name gave exit $$status, not $$want"; failed=1; }; \
	run raised 'clk_core max_clock_tree_path cell_rise changed by +6.00 ps'; \
	run removed 'clk_core max_clock_tree_path cell_rise missing in' --remove; \
	if [ $$failed -ne 0 ]; then echo "clock_latency: a case was missed"; exit 1; fi; \
	echo "clock_latency: a table raised by 6 ps and a table left out caught"

# Show the ECO stages' stops failing: a moved and a resized cell, a used spare
# input on a tie cell and one left open, each made in memory on the routed quadrant
metal-eco-stops-case:
	@rm -rf $(METAL_ECO_CASES)/stops && mkdir -p $(METAL_ECO_CASES)/stops
	@log=$(METAL_ECO_CASES)/stops/case.log; \
	CASE_DB=$(METAL_ECO_STOPS_DB) $(ROUTER) tests/cases/metal_eco_stops.tcl > $$log 2>&1; status=$$?; \
	grep '^metal_eco_stops:' $$log; \
	if [ $$status -eq 0 ] && tail -n 1 $$log | grep -q '^metal_eco_stops: PASS'; then \
	  echo "metal eco stops: every bad input stopped its check"; \
	else tail -n 20 $$log; echo "metal eco stops: a bad input was not stopped (exit $$status)"; exit 1; fi
