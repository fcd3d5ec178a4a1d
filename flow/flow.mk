# Layout flow

-include tools/tools.mk

ROUTER ?= openroad -exit -no_splash -threads 4
OPENROAD ?= openroad
PYTHON ?= python3

QUADRANT_RESULTS ?= $(BUILD)/quadrant
QUADRANT_NETLIST ?= $(QUADRANT_RESULTS)/synth.v
QUADRANT_SDC ?= $(SDC_DIR)/quadrant/func.sdc
QUADRANT_FLOW := flow/quadrant
QUADRANT_PICTURE ?= $(QUADRANT_RESULTS)/4_place.png
QUADRANT_CORNERS := slow typ fast

STAMPS := $(QUADRANT_RESULTS)/stamps

# Stamp an input by its content, so that a touched but unchanged file reruns nothing
stamps = $(addprefix $(STAMPS)/,$(addsuffix .sha256,$(1)))

$(STAMPS)/%.sha256: % FORCE
	@mkdir -p $(@D)
	@test -f $* || { echo "flow: missing input $*"; exit 1; }
	@sha256sum $* > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

QUADRANT_SETUP := flow/common.tcl $(QUADRANT_FLOW)/settings.tcl $(QUADRANT_GRADE_SETUP)

# Run one stage of the router with its log and run time
define quadrant_stage
	@mkdir -p $(QUADRANT_RESULTS)/logs
	@echo "quadrant: $(1) started"
	@start=$$(date +%s); \
	RESULTS=$(QUADRANT_RESULTS) QUADRANT_NETLIST=$(QUADRANT_NETLIST) QUADRANT_SDC=$(QUADRANT_SDC) $(QUADRANT_GRADE_ENV) $(2) \
	  $(ROUTER) $(QUADRANT_FLOW)/$(1).tcl > $(QUADRANT_RESULTS)/logs/$(1)$(3).log 2>&1 \
	  || { tail -n 20 $(QUADRANT_RESULTS)/logs/$(1)$(3).log; echo "quadrant: $(1)$(3) failed"; exit 1; }; \
	echo "quadrant: $(1)$(3) done in $$(( $$(date +%s) - start )) s" | tee -a $(QUADRANT_RESULTS)/logs/times.log
endef

# Stages
$(QUADRANT_RESULTS)/1_floorplan.odb: $(call stamps,$(QUADRANT_SETUP) $(QUADRANT_FLOW)/floorplan.tcl $(QUADRANT_NETLIST))
	$(call quadrant_stage,floorplan)

$(QUADRANT_RESULTS)/2_scan_swap.odb: $(QUADRANT_RESULTS)/1_floorplan.odb \
  $(call stamps,$(QUADRANT_SETUP) $(QUADRANT_FLOW)/scan_swap.tcl)
	$(call quadrant_stage,scan_swap)

$(QUADRANT_RESULTS)/3_pdn.odb: $(QUADRANT_RESULTS)/2_scan_swap.odb \
  $(call stamps,$(QUADRANT_SETUP) $(QUADRANT_FLOW)/pdn.tcl)
	$(call quadrant_stage,pdn)

$(QUADRANT_RESULTS)/4_place.odb: $(QUADRANT_RESULTS)/3_pdn.odb \
  $(call stamps,$(QUADRANT_SETUP) $(QUADRANT_FLOW)/place.tcl $(QUADRANT_FLOW)/scan_stitch.tcl $(QUADRANT_SDC))
	$(call quadrant_stage,place)

# Views of the placed quadrant, for early work on the top, each timing view in a session of its own
$(QUADRANT_RESULTS)/tdca_quadrant_placed.lef: $(QUADRANT_RESULTS)/4_place.odb \
  $(call stamps,flow/common.tcl $(QUADRANT_FLOW)/abstract.tcl)
	$(call quadrant_stage,abstract,VIEW=lef,_lef)

$(QUADRANT_RESULTS)/tdca_quadrant_placed_%.lib: $(QUADRANT_RESULTS)/4_place.odb \
  $(call stamps,flow/common.tcl $(QUADRANT_FLOW)/abstract.tcl $(QUADRANT_SDC))
	$(call quadrant_stage,abstract,VIEW=lib CORNER=$*,_$*)

# Checks and picture
$(QUADRANT_RESULTS)/4_place.check: $(QUADRANT_RESULTS)/4_place.odb \
  $(call stamps,scripts/check_floorplan.py)
	$(PYTHON) scripts/check_floorplan.py --def $(QUADRANT_RESULTS)/4_place.def \
	  --settings $(QUADRANT_FLOW)/settings.tcl
	@touch $@

$(QUADRANT_PICTURE): $(QUADRANT_RESULTS)/4_place.odb $(call stamps,scripts/picture.tcl)
	DEF=$(QUADRANT_RESULTS)/4_place.def PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_splash -threads 4 scripts/picture.tcl > $(QUADRANT_RESULTS)/logs/picture.log 2>&1

.PHONY: quadrant-floorplan quadrant-pdn quadrant-place quadrant-abstract quadrant-check quadrant-picture
quadrant-floorplan: $(QUADRANT_RESULTS)/1_floorplan.odb
quadrant-pdn: $(QUADRANT_RESULTS)/3_pdn.odb
quadrant-place: $(QUADRANT_RESULTS)/4_place.odb
quadrant-abstract: $(QUADRANT_RESULTS)/tdca_quadrant_placed.lef \
  $(foreach corner,$(QUADRANT_CORNERS),$(QUADRANT_RESULTS)/tdca_quadrant_placed_$(corner).lib)
quadrant-check: $(QUADRANT_RESULTS)/4_place.check
quadrant-picture: $(QUADRANT_PICTURE)

-include flow/top.mk
