# Edge path trace between the frozen and the ECO'd layouts

TRACE_RESULTS ?= $(BUILD)/edge_trace
TRACE_FROZEN_SIGNOFF ?= $(SIGNOFF_RESULTS)
TRACE_ECO_SIGNOFF ?= $(SIGNOFF_RESULTS)/eco
TRACE_KIT_RULES ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
TRACE_KIT_SET_RC ?= $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
TRACE_UPDATE_RULES := $(TRACE_RESULTS)/parasitics/IHP_rcx_patterns.rules
TRACE_TIMER ?= sta -no_splash -exit
TRACE_EXTRACTOR ?= openroad -no_splash -exit -threads 4
TRACE_SPEF := parasitics/slow_1p08V_125C.spef
TRACE_NETLIST := layout/final.v
TRACE_LAYOUT := layout/final.def

.PHONY: edge-trace edge-trace-quadrant edge-trace-top
edge-trace: edge-trace-quadrant edge-trace-top

# Rules of the kit update
$(TRACE_UPDATE_RULES):
	$(PYTHON) scripts/scale_parasitics.py --rules $(TRACE_KIT_RULES) --set-rc $(TRACE_KIT_SET_RC) \
	  --out $(TRACE_RESULTS)/parasitics

# Cross extractions: the frozen layouts on the updated rules, the ECO'd layouts on the kit's
# Sign-off's own slow SPEFs serve the two other cases.
$(TRACE_RESULTS)/%_frozen_update.spef: $(TRACE_UPDATE_RULES)
	$(PYTHON) scripts/edge_trace.py extract --db $(TRACE_FROZEN_SIGNOFF)/$*/layout/final.odb \
	  --rules $(TRACE_UPDATE_RULES) --out $@ --tool "$(TRACE_EXTRACTOR)"

$(TRACE_RESULTS)/%_eco_kit.spef:
	$(PYTHON) scripts/edge_trace.py extract --db $(TRACE_ECO_SIGNOFF)/$*/layout/final.odb \
	  --rules $(TRACE_KIT_RULES) --out $@ --tool "$(TRACE_EXTRACTOR)"

# Points of every edge path in each of the four cases
TRACE_QUADRANT_CASES := \
  frozen:$(TRACE_FROZEN_SIGNOFF)/quadrant/$(TRACE_NETLIST):$(TRACE_FROZEN_SIGNOFF)/quadrant/$(TRACE_SPEF) \
  eco:$(TRACE_ECO_SIGNOFF)/quadrant/$(TRACE_NETLIST):$(TRACE_ECO_SIGNOFF)/quadrant/$(TRACE_SPEF) \
  frozen_update:$(TRACE_FROZEN_SIGNOFF)/quadrant/$(TRACE_NETLIST):$(TRACE_RESULTS)/quadrant_frozen_update.spef \
  eco_kit:$(TRACE_ECO_SIGNOFF)/quadrant/$(TRACE_NETLIST):$(TRACE_RESULTS)/quadrant_eco_kit.spef

edge-trace-quadrant: $(TRACE_RESULTS)/quadrant_frozen_update.spef $(TRACE_RESULTS)/quadrant_eco_kit.spef
	@for case in $(TRACE_QUADRANT_CASES); do \
	  IFS=: read name netlist spef <<< "$$case"; \
	  $(PYTHON) scripts/edge_trace.py points --level quadrant --quadrant-netlist $$netlist --spef $$spef \
	    --out $(TRACE_RESULTS)/quadrant_$$name.txt --tool "$(TRACE_TIMER)" || exit 1; \
	done
	$(PYTHON) scripts/edge_trace.py report --level quadrant \
	  --frozen $(TRACE_RESULTS)/quadrant_frozen.txt --eco $(TRACE_RESULTS)/quadrant_eco.txt \
	  --frozen-update $(TRACE_RESULTS)/quadrant_frozen_update.txt --eco-kit $(TRACE_RESULTS)/quadrant_eco_kit.txt \
	  --frozen-def $(TRACE_FROZEN_SIGNOFF)/quadrant/$(TRACE_LAYOUT) --frozen-spef $(TRACE_FROZEN_SIGNOFF)/quadrant/$(TRACE_SPEF) \
	  --eco-def $(TRACE_ECO_SIGNOFF)/quadrant/$(TRACE_LAYOUT) --eco-spef $(TRACE_ECO_SIGNOFF)/quadrant/$(TRACE_SPEF) \
	  --out $(TRACE_RESULTS)/edge_trace_quadrant.txt

# The top with four quadrants, each case reading both levels' parasitics of that case
TRACE_TOP_CASES := \
  frozen:$(TRACE_FROZEN_SIGNOFF):$(TRACE_FROZEN_SIGNOFF)/quadrant/$(TRACE_SPEF):$(TRACE_FROZEN_SIGNOFF)/tdca/$(TRACE_SPEF) \
  eco:$(TRACE_ECO_SIGNOFF):$(TRACE_ECO_SIGNOFF)/quadrant/$(TRACE_SPEF):$(TRACE_ECO_SIGNOFF)/tdca/$(TRACE_SPEF) \
  frozen_update:$(TRACE_FROZEN_SIGNOFF):$(TRACE_RESULTS)/quadrant_frozen_update.spef:$(TRACE_RESULTS)/tdca_frozen_update.spef \
  eco_kit:$(TRACE_ECO_SIGNOFF):$(TRACE_RESULTS)/quadrant_eco_kit.spef:$(TRACE_RESULTS)/tdca_eco_kit.spef

edge-trace-top: $(foreach level,quadrant tdca,$(TRACE_RESULTS)/$(level)_frozen_update.spef $(TRACE_RESULTS)/$(level)_eco_kit.spef)
	@for case in $(TRACE_TOP_CASES); do \
	  IFS=: read name signoff quadrant_spef top_spef <<< "$$case"; \
	  $(PYTHON) scripts/edge_trace.py points --level top \
	    --quadrant-netlist $$signoff/quadrant/$(TRACE_NETLIST) --top-netlist $$signoff/tdca/$(TRACE_NETLIST) \
	    --spef $$quadrant_spef --top-spef $$top_spef \
	    --out $(TRACE_RESULTS)/top_$$name.txt --tool "$(TRACE_TIMER)" || exit 1; \
	done
	$(PYTHON) scripts/edge_trace.py report --level top \
	  --frozen $(TRACE_RESULTS)/top_frozen.txt --eco $(TRACE_RESULTS)/top_eco.txt \
	  --frozen-update $(TRACE_RESULTS)/top_frozen_update.txt --eco-kit $(TRACE_RESULTS)/top_eco_kit.txt \
	  --frozen-def $(TRACE_FROZEN_SIGNOFF)/quadrant/$(TRACE_LAYOUT) --frozen-spef $(TRACE_FROZEN_SIGNOFF)/quadrant/$(TRACE_SPEF) \
	  --eco-def $(TRACE_ECO_SIGNOFF)/quadrant/$(TRACE_LAYOUT) --eco-spef $(TRACE_ECO_SIGNOFF)/quadrant/$(TRACE_SPEF) \
	  --frozen-top-def $(TRACE_FROZEN_SIGNOFF)/tdca/$(TRACE_LAYOUT) --frozen-top-spef $(TRACE_FROZEN_SIGNOFF)/tdca/$(TRACE_SPEF) \
	  --eco-top-def $(TRACE_ECO_SIGNOFF)/tdca/$(TRACE_LAYOUT) --eco-top-spef $(TRACE_ECO_SIGNOFF)/tdca/$(TRACE_SPEF) \
	  --out $(TRACE_RESULTS)/edge_trace_top.txt
