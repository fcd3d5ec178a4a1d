# Timing and area checks beyond sign-off

OPENROAD ?= openroad
STA ?= sta
PYTHON ?= python3

QUADRANT_RESULTS ?= build/quadrant
TOP_RESULTS ?= build/tdca
SIGNOFF_RESULTS ?= build/signoff
CHECK_RESULTS ?= build/timing_checks

QUADRANT_PLACED_DEF ?= $(QUADRANT_RESULTS)/4_place.def
TOP_PLACED_DEF ?= $(TOP_RESULTS)/4_place.def
QUADRANT_FINAL_DEF ?= $(QUADRANT_RESULTS)/final.def
TOP_FINAL_DEF ?= $(TOP_RESULTS)/final.def

# Sign-off outputs of each level
QUADRANT_SIGNOFF := $(SIGNOFF_RESULTS)/quadrant/OUT
TOP_SIGNOFF := $(SIGNOFF_RESULTS)/tdca/OUT
QUADRANT_FINAL_NETLIST ?= $(QUADRANT_SIGNOFF)/layout/final.v
TOP_FINAL_NETLIST ?= $(TOP_SIGNOFF)/layout/final.v

CHECK_CORNERS := slow typ fast
CHECK_MODES := func shift bist

# A netlist with parasitics needs no LEF, so these runs take the plain timer
OPENROAD_SESSION := $(OPENROAD) -no_splash -exit -threads 4
FLAT_TIMER ?= $(STA) -no_splash -exit

.PHONY: timing-checks edge-paths-placed edge-paths-quadrant edge-paths-top flat-timing \
  hold-buffers-placed hold-buffers-quadrant hold-buffers-tdca

timing-checks: edge-paths-quadrant edge-paths-top flat-timing hold-buffers-quadrant hold-buffers-tdca

# Edge switch on the placed quadrant, with placement estimates
edge-paths-placed:
	$(PYTHON) scripts/edge_paths.py --level quadrant --def $(QUADRANT_PLACED_DEF) \
	  --tool "$(OPENROAD_SESSION)" --log-dir $(CHECK_RESULTS)/placed

# Edge switch on the routed quadrant and flat at the top
edge-paths-quadrant:
	$(PYTHON) scripts/edge_paths.py --level quadrant --quadrant-netlist $(QUADRANT_FINAL_NETLIST) \
	  --spef '$(QUADRANT_SIGNOFF)/parasitics/{corner}.spef' \
	  --tool "$(FLAT_TIMER)" --log-dir $(CHECK_RESULTS)/quadrant

edge-paths-top:
	$(PYTHON) scripts/edge_paths.py --level top \
	  --quadrant-netlist $(QUADRANT_FINAL_NETLIST) --top-netlist $(TOP_FINAL_NETLIST) \
	  --spef '$(QUADRANT_SIGNOFF)/parasitics/{corner}.spef' --top-spef '$(TOP_SIGNOFF)/parasitics/{corner}.spef' \
	  --tool "$(FLAT_TIMER)" --log-dir $(CHECK_RESULTS)/top

# Flat timing, one session for each mode and corner
# Every session runs before the verdict, so that one report shows all misses.
flat-timing:
	@mkdir -p $(CHECK_RESULTS)/flat
	@failed=""; \
	for corner in $(CHECK_CORNERS); do \
	  for mode in $(CHECK_MODES); do \
	    log=$(CHECK_RESULTS)/flat/$$mode.$$corner.log; \
	    echo "flat_timing: $$mode at $$corner, log $$log"; \
	    CORNER=$$corner MODE=$$mode \
	    QUADRANT_NETLIST=$(QUADRANT_FINAL_NETLIST) TOP_NETLIST=$(TOP_FINAL_NETLIST) \
	    QUADRANT_SPEF=$(QUADRANT_SIGNOFF)/parasitics/$$corner.spef TOP_SPEF=$(TOP_SIGNOFF)/parasitics/$$corner.spef \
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

hold-buffers-quadrant:
	$(PYTHON) scripts/hold_buffers.py $(QUADRANT_FINAL_DEF)

hold-buffers-tdca:
	$(PYTHON) scripts/hold_buffers.py $(TOP_FINAL_DEF) --lef $(QUADRANT_RESULTS)/tdca_quadrant.lef
