# Top layout flow

TOP_RESULTS ?= $(BUILD)/tdca
TOP_NETLIST ?= $(TOP_RESULTS)/synth.v
TOP_SDC ?= $(SDC_DIR)/tdca/func.sdc
TOP_FLOW := flow/top
TOP_THREADS := 4
QUADRANT_LEF ?= $(QUADRANT_RESULTS)/tdca_quadrant.lef
QUADRANT_LIB ?= $(QUADRANT_RESULTS)/tdca_quadrant_slow.lib
TOP_PICTURE ?= $(TOP_RESULTS)/3_place.png
TOP_STAMPS := $(TOP_RESULTS)/stamps

# Stamp an input by its content, after make has brought it up to date
top_stamps = $(addprefix $(TOP_STAMPS)/,$(addsuffix .sha256,$(1)))

$(TOP_STAMPS)/%.sha256: % FORCE
	@mkdir -p $(@D)
	@sha256sum $* > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "top: $* changed"; fi

TOP_SETUP := flow/common.tcl $(TOP_FLOW)/settings.tcl $(TOP_GRADE_SETUP)

# Run one stage of the router at four threads, with its log and run time
define top_stage
	@mkdir -p $(TOP_RESULTS)/logs
	@echo "top: $(1) started"
	@start=$$(date +%s); \
	RESULTS=$(TOP_RESULTS) TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_SDC) THREADS=$(TOP_THREADS) \
	  QUADRANT_LEF=$(QUADRANT_LEF) QUADRANT_LIB=$(QUADRANT_LIB) $(TOP_GRADE_ENV) $(2) \
	  $(ROUTER) $(TOP_FLOW)/$(1).tcl > $(TOP_RESULTS)/logs/$(1).log 2>&1 \
	  || { tail -n 20 $(TOP_RESULTS)/logs/$(1).log; echo "top: $(1) failed"; exit 1; }; \
	echo "top: $(1) done in $$(( $$(date +%s) - start )) s" | tee -a $(TOP_RESULTS)/logs/times.log
endef

# Stages
$(TOP_RESULTS)/1_floorplan.odb: \
  $(call top_stamps,$(TOP_SETUP) $(TOP_FLOW)/floorplan.tcl $(TOP_NETLIST) $(QUADRANT_LEF))
	$(call top_stage,floorplan)

$(TOP_RESULTS)/2_pdn.odb: $(TOP_RESULTS)/1_floorplan.odb \
  $(call top_stamps,$(TOP_SETUP) $(TOP_FLOW)/pdn.tcl)
	$(call top_stage,pdn)

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_pdn.odb \
  $(call top_stamps,$(TOP_SETUP) $(TOP_FLOW)/place.tcl $(TOP_FLOW)/scan_top.tcl $(TOP_SDC) $(QUADRANT_LIB))
	$(call top_stage,place)

# Checks, early sign-off and picture of the placed top
$(TOP_RESULTS)/3_place.check: $(TOP_RESULTS)/3_place.odb \
  $(call top_stamps,scripts/check_channels.py)
	$(PYTHON) scripts/check_channels.py --def $(TOP_RESULTS)/3_place.def --lef $(QUADRANT_LEF)
	@touch $@

# Show the channel check failing on a top with one wide channel
top-check-case:
	@$(PYTHON) scripts/check_channels.py --def tests/cases/wide_channel.def \
	  --lef tests/cases/quadrant_outline.lef; status=$$?; \
	if [ $$status -eq 1 ]; then echo "top: wide channel caught"; else echo "top: wide channel missed"; exit 1; fi

$(TOP_RESULTS)/early/passed: $(TOP_RESULTS)/3_place.odb
	signoff run signoff/tdca.toml --early $(TOP_RESULTS)/3_place.def --out $(TOP_RESULTS)/early
	@touch $@

$(TOP_PICTURE): $(TOP_RESULTS)/3_place.odb $(call top_stamps,$(TOP_FLOW)/picture.tcl)
	DEF=$(TOP_RESULTS)/3_place.def PNG=$@ QUADRANT_LEF=$(QUADRANT_LEF) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_splash -threads $(TOP_THREADS) $(TOP_FLOW)/picture.tcl \
	  > $(TOP_RESULTS)/logs/picture.log 2>&1

.PHONY: top-floorplan top-pdn top-place top-check top-check-case top-early top-picture
top-floorplan: $(TOP_RESULTS)/1_floorplan.odb
top-pdn: $(TOP_RESULTS)/2_pdn.odb
top-place: $(TOP_RESULTS)/3_place.odb
top-check: $(TOP_RESULTS)/3_place.check
top-early: $(TOP_RESULTS)/early/passed
top-picture: $(TOP_PICTURE)
