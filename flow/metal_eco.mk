# Metal-only ECO, release 1.3
# Release 1.2's routed layouts take two small function changes through spare
# cells and wiring alone. The RTL, bench and model patches apply after the
# late-bin patches, to a copy, so that rtl/, tb/ and model/ stay frozen.

METAL_ECO := build/metal_eco
METAL_ECO_SRC := $(METAL_ECO)/src
METAL_ECO_PATCHES := $(LATE_BIN_PATCHES) $(wildcard eco/metal_eco/rtl.patch eco/metal_eco/bench.patch)
METAL_ECO_QUADRANT_RTL = $(call read_json,designs/quadrant_metal_eco.json,["files"])
METAL_ECO_TOP_RTL = $(call read_json,designs/tdca_metal_eco.json,["files"])

.PHONY: metal-eco-sources metal-eco-synth

# Copy the frozen sources and apply both ECOs' patches
$(METAL_ECO_SRC)/patched.stamp: FORCE
	$(call update_stamp,$(shell find rtl tb model -type f | sort) $(METAL_ECO_PATCHES))

$(METAL_ECO_SRC)/applied: $(METAL_ECO_SRC)/patched.stamp
	rm -rf $(METAL_ECO_SRC)/rtl $(METAL_ECO_SRC)/tb $(METAL_ECO_SRC)/model $@
	cp -r rtl tb model $(METAL_ECO_SRC)/
	for patch in $(METAL_ECO_PATCHES); do \
	  echo "metal eco: applying $$patch"; \
	  patch -d $(METAL_ECO_SRC) -p1 --forward --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
	done
	touch $@

metal-eco-sources: $(METAL_ECO_SRC)/applied

# Synthesize the patched RTL, the reference of sign-off's equivalence
$(METAL_ECO)/%/synth.stamp: $(METAL_ECO_SRC)/applied $(SDC_DIR)/%/func.sdc FORCE
	$(call update_stamp,$(METAL_ECO_SRC)/applied $(if $(filter quadrant,$*),$(METAL_ECO_QUADRANT_RTL),$(METAL_ECO_TOP_RTL)) \
	  $(SDC_DIR)/$*/func.sdc tools/synth.tcl tools/tools.mk flow/late_bin/dont_use.txt)

$(METAL_ECO)/%/synth.v: $(METAL_ECO)/%/synth.stamp
	rm -rf $(@D)/stages
	SYNTH_DONT_USE='$(LATE_BIN_DONT_USE)' SYNTH_SDC=$(SDC_DIR)/$*/func.sdc \
	  $(call SYNTHESIZE,$*,$(@D),$(if $(filter quadrant,$*),$(METAL_ECO_QUADRANT_RTL),$(METAL_ECO_TOP_RTL))) 2>&1 | tee $(@D)/synth.log

metal-eco-synth: $(METAL_ECO)/quadrant/synth.v $(METAL_ECO)/tdca/synth.v

.SECONDARY: $(METAL_ECO)/quadrant/synth.stamp $(METAL_ECO)/tdca/synth.stamp

# Layout stages, each with its log, run time and database
METAL_ECO_QUADRANT := $(METAL_ECO)/quadrant
METAL_ECO_TOP := $(METAL_ECO)/tdca
METAL_ECO_FLOW := flow/metal_eco
METAL_ECO_SETUP := $(ECO_SETUP) $(METAL_ECO_FLOW)/common.tcl
METAL_ECO_MODES := func shift bist

define metal_eco_stage
	@mkdir -p $(2)/logs
	@echo "metal eco $(1): $(3) started"
	@start=$$(date +%s); \
	LEVEL=$(1) RESULTS=$(2) ECO_RULES=$(ECO_RULES) ECO_SETRC=$(ECO_SETRC) \
	  QUADRANT_SDC=$(SDC_DIR)/quadrant/func.sdc TOP_SDC=$(SDC_DIR)/tdca/func.sdc \
	  QUADRANT_LEF=$(METAL_ECO_QUADRANT)/tdca_quadrant.lef THREADS=4 $(4) \
	  $(ROUTER) $(5) > $(2)/logs/$(3).log 2>&1 \
	  || { tail -n 20 $(2)/logs/$(3).log; echo "metal eco $(1): $(3) failed"; exit 1; }; \
	grep -a -E '^(metal eco|eco|antenna):|(slow|fast): setup WNS|slew, capacitance' $(2)/logs/$(3).log | sed 's/^/metal eco $(1): /'; \
	echo "metal eco $(1): $(3) done in $$(( $$(date +%s) - start )) s" | tee -a $(2)/logs/times.log
endef

# Quadrant: rewire a spare inverter and the stored bit's loads, route the changed nets
$(METAL_ECO_QUADRANT)/me_1_edit.odb: $(LATE_BIN_QUADRANT)/final.odb $(call stamps,$(METAL_ECO_FLOW)/common.tcl $(METAL_ECO_FLOW)/quadrant_edit.tcl)
	$(call metal_eco_stage,quadrant,$(METAL_ECO_QUADRANT),edit,BASE_DB=$<,$(METAL_ECO_FLOW)/quadrant_edit.tcl)

$(METAL_ECO_QUADRANT)/me_2_route.odb: $(METAL_ECO_QUADRANT)/me_1_edit.odb $(call stamps,$(METAL_ECO_SETUP) $(METAL_ECO_FLOW)/route.tcl)
	$(call metal_eco_stage,quadrant,$(METAL_ECO_QUADRANT),route,STAGE_IN=me_1_edit STAGE=me_2_route,$(METAL_ECO_FLOW)/route.tcl)

# Time every mode; a call for repair stops the flow, since no cell may change
$(METAL_ECO_QUADRANT)/me_3_%.timed: $(METAL_ECO_QUADRANT)/me_2_route.odb $(call stamps,$(METAL_ECO_FLOW)/timing.tcl $(SDC_DIR)/quadrant/%.sdc) $(ECO_PARASITICS_FILES)
	$(call metal_eco_stage,quadrant,$(METAL_ECO_QUADRANT),timing_$*,STAGE_IN=me_2_route STAGE=me_3_$* ECO_SDC=$(SDC_DIR)/quadrant/$*.sdc,$(METAL_ECO_FLOW)/timing.tcl)
	touch $@

$(METAL_ECO_QUADRANT)/final.def: $(METAL_ECO_QUADRANT)/final.odb
$(METAL_ECO_QUADRANT)/final.odb: $(METAL_ECO_QUADRANT)/me_2_route.odb $(foreach mode,$(METAL_ECO_MODES),$(METAL_ECO_QUADRANT)/me_3_$(mode).timed) \
  $(call stamps,$(METAL_ECO_FLOW)/finish.tcl $(ANTENNA_SETUP))
	$(call metal_eco_stage,quadrant,$(METAL_ECO_QUADRANT),finish,STAGE_IN=me_2_route QUADRANT_LEF= ANTENNA_CHECKER="$(OPENROAD) -exit -no_splash -threads 4",$(METAL_ECO_FLOW)/finish.tcl)

$(METAL_ECO_QUADRANT)/final.gds: $(METAL_ECO_QUADRANT)/final.def $(call stamps,$(QUADRANT_FLOW)/gds.py)
	$(KLAYOUT) -zz -rd def_file=$< -rd gds_file=$@.new -rd map=$(QUADRANT_PLATFORM)/sg13g2.map \
	  -rd lefs="$(QUADRANT_PLATFORM)/lef/sg13g2_tech.lef $(QUADRANT_PLATFORM)/lef/sg13g2_stdcell.lef $(QUADRANT_SRAM_DIR)/lef/$(QUADRANT_SRAM).lef" \
	  -rd cells="$(QUADRANT_PLATFORM)/gds/sg13g2_stdcell.gds $(QUADRANT_SRAM_DIR)/gds/$(QUADRANT_SRAM).gds" \
	  -r $(QUADRANT_FLOW)/gds.py > $(METAL_ECO_QUADRANT)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(METAL_ECO_QUADRANT)/logs/gds.log; echo "metal eco quadrant: gds failed"; exit 1; }
	mv $@.new $@

# Stop unless every unchanged net keeps release 1.2's wiring
$(METAL_ECO)/%/wiring.passed: $(METAL_ECO)/%/final.def $(LATE_BIN)/%/final.def $(call stamps,scripts/compare_wiring.py)
	$(MAKE) --no-print-directory metal-eco-wiring-$* > $(@D)/logs/wiring.log 2>&1 || { tail -n 20 $(@D)/logs/wiring.log; exit 1; }
	tail -n 2 $(@D)/logs/wiring.log
	touch $@

# Quadrant views for the top, each timing view in a session of its own
$(METAL_ECO_QUADRANT)/tdca_quadrant.lef: $(METAL_ECO_QUADRANT)/final.odb $(METAL_ECO_QUADRANT)/wiring.passed $(call stamps,$(ECO_FLOW)/views.tcl)
	$(call metal_eco_stage,quadrant,$(METAL_ECO_QUADRANT),views_lef,VIEW=lef VIEW_DB=$< VIEW_OUT=$@,$(ECO_FLOW)/views.tcl)

$(METAL_ECO_QUADRANT)/tdca_quadrant_%.lib: $(METAL_ECO_QUADRANT)/final.odb $(METAL_ECO_QUADRANT)/wiring.passed \
  $(call stamps,$(ECO_FLOW)/views.tcl $(QUADRANT_SDC))
	$(call metal_eco_stage,quadrant,$(METAL_ECO_QUADRANT),views_$*,VIEW=lib CORNER=$* VIEW_DB=$< VIEW_OUT=$@ VIEW_SDC=$(QUADRANT_SDC) VIEW_NAME=tdca_quadrant,$(ECO_FLOW)/views.tcl)

METAL_ECO_QUADRANT_VIEWS := $(METAL_ECO_QUADRANT)/tdca_quadrant.lef \
  $(foreach corner,$(QUADRANT_CORNERS),$(METAL_ECO_QUADRANT)/tdca_quadrant_$(corner).lib)

# Compare the views' clock latency with release 1.2's before the top is timed
$(METAL_ECO_QUADRANT)/clock_latency.passed: $(METAL_ECO_QUADRANT_VIEWS) $(call stamps,scripts/compare_clock_latency.py)
	$(MAKE) --no-print-directory metal-eco-clock-latency > $(@D)/logs/clock_latency.log 2>&1 \
	  || { tail -n 20 $(@D)/logs/clock_latency.log; exit 1; }
	tail -n 1 $(@D)/logs/clock_latency.log
	touch $@

$(METAL_ECO_QUADRANT)/final.png: $(METAL_ECO_QUADRANT)/final.def $(call stamps,scripts/picture.tcl)
	DEF=$< PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_splash -threads 4 scripts/picture.tcl > $(METAL_ECO_QUADRANT)/logs/final_picture.log 2>&1

.PHONY: metal-eco metal-eco-quadrant metal-eco-tdca
metal-eco-quadrant: $(METAL_ECO_QUADRANT)/final.odb $(METAL_ECO_QUADRANT)/final.gds $(METAL_ECO_QUADRANT_VIEWS) $(METAL_ECO_QUADRANT)/final.png

# Top: the quadrant keeps its pins and abstract, so the top is edited and
# routed on release 1.2's database, and timed with the new quadrant's views
$(METAL_ECO_TOP)/me_1_edit.odb: $(LATE_BIN_TOP)/final.odb $(call stamps,$(METAL_ECO_FLOW)/common.tcl $(METAL_ECO_FLOW)/top_edit.tcl)
	$(call metal_eco_stage,tdca,$(METAL_ECO_TOP),edit,BASE_DB=$<,$(METAL_ECO_FLOW)/top_edit.tcl)

$(METAL_ECO_TOP)/me_2_route.odb: $(METAL_ECO_TOP)/me_1_edit.odb $(METAL_ECO_QUADRANT_VIEWS) $(call stamps,$(METAL_ECO_SETUP) $(TOP_ROUTE_SETUP) $(METAL_ECO_FLOW)/route.tcl)
	$(call metal_eco_stage,tdca,$(METAL_ECO_TOP),route,STAGE_IN=me_1_edit STAGE=me_2_route,$(METAL_ECO_FLOW)/route.tcl)

$(METAL_ECO_TOP)/me_3_%.timed: $(METAL_ECO_TOP)/me_2_route.odb $(METAL_ECO_QUADRANT_VIEWS) $(METAL_ECO_QUADRANT)/clock_latency.passed \
  $(call stamps,$(METAL_ECO_FLOW)/timing.tcl $(SDC_DIR)/tdca/%.sdc) $(ECO_PARASITICS_FILES)
	$(call metal_eco_stage,tdca,$(METAL_ECO_TOP),timing_$*,STAGE_IN=me_2_route STAGE=me_3_$* ECO_SDC=$(SDC_DIR)/tdca/$*.sdc,$(METAL_ECO_FLOW)/timing.tcl)
	touch $@

$(METAL_ECO_TOP)/final.def: $(METAL_ECO_TOP)/final.odb
$(METAL_ECO_TOP)/final.odb: $(METAL_ECO_TOP)/me_2_route.odb $(foreach mode,$(METAL_ECO_MODES),$(METAL_ECO_TOP)/me_3_$(mode).timed) \
  $(call stamps,$(METAL_ECO_FLOW)/finish.tcl $(ANTENNA_SETUP))
	$(call metal_eco_stage,tdca,$(METAL_ECO_TOP),finish,STAGE_IN=me_2_route ANTENNA_CHECKER="$(OPENROAD) -exit -no_splash -threads 4",$(METAL_ECO_FLOW)/finish.tcl)

$(METAL_ECO_TOP)/final.gds: $(METAL_ECO_TOP)/final.def $(METAL_ECO_QUADRANT)/final.gds $(METAL_ECO_QUADRANT)/tdca_quadrant.lef \
  $(call stamps,$(TOP_FLOW)/merge_gds.py)
	$(PYTHON) $(TOP_FLOW)/merge_gds.py --def $< --tech $(TOP_PLATFORM_DIR)/sg13g2.lyt \
	  --lef $(TOP_PLATFORM_DIR)/lef/sg13g2_tech.lef --lef $(TOP_PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  --lef $(KIT_DIR)/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef --lef $(METAL_ECO_QUADRANT)/tdca_quadrant.lef \
	  --cells $(KIT_DIR)/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	  --cells $(KIT_DIR)/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds \
	  --cells $(KIT_DIR)/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_1024x32_c2_bm_bist.gds \
	  --block $(METAL_ECO_QUADRANT)/final.gds --out $@ > $(METAL_ECO_TOP)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(METAL_ECO_TOP)/logs/gds.log; rm -f $@; echo "metal eco tdca: gds failed"; exit 1; }

# Top views for the chip, each timing view in a session of its own
$(METAL_ECO_TOP)/tdca.lef: $(METAL_ECO_TOP)/final.odb $(METAL_ECO_TOP)/wiring.passed $(call stamps,$(ECO_FLOW)/views.tcl)
	$(call metal_eco_stage,tdca,$(METAL_ECO_TOP),views_lef,VIEW=lef VIEW_DB=$< VIEW_OUT=$@,$(ECO_FLOW)/views.tcl)

$(METAL_ECO_TOP)/tdca_%.lib: $(METAL_ECO_TOP)/final.odb $(METAL_ECO_TOP)/wiring.passed $(METAL_ECO_QUADRANT_VIEWS) \
  $(call stamps,$(ECO_FLOW)/views.tcl $(TOP_SDC))
	$(call metal_eco_stage,tdca,$(METAL_ECO_TOP),views_$*,VIEW=lib CORNER=$* VIEW_DB=$< VIEW_OUT=$@ VIEW_SDC=$(TOP_SDC) VIEW_NAME=tdca,$(ECO_FLOW)/views.tcl)

METAL_ECO_TOP_VIEWS := $(METAL_ECO_TOP)/tdca.lef $(foreach corner,$(QUADRANT_CORNERS),$(METAL_ECO_TOP)/tdca_$(corner).lib)

metal-eco-tdca: $(METAL_ECO_TOP)/final.odb $(METAL_ECO_TOP)/wiring.passed $(METAL_ECO_TOP)/final.gds $(METAL_ECO_TOP_VIEWS)
metal-eco: metal-eco-quadrant metal-eco-tdca

.SECONDARY: $(foreach level,$(METAL_ECO_QUADRANT) $(METAL_ECO_TOP),$(foreach mode,$(METAL_ECO_MODES),$(level)/me_3_$(mode).timed))
