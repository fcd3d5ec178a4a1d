# Late-hit bin, release 1.2
# A functional ECO on release 1.0's ECO'd layouts. The patched RTL, bench and
# model are built in a copy, so that rtl/, tb/ and model/ stay frozen.

LATE_BIN := build/late_bin
LATE_BIN_SRC := $(LATE_BIN)/src
LATE_BIN_PATCHES := eco/late_bin/rtl.patch eco/late_bin/bench.patch
LATE_BIN_QUADRANT_RTL = $(call read_json,designs/quadrant_late_bin.json,["files"])
LATE_BIN_TOP_RTL = $(call read_json,designs/tdca_late_bin.json,["files"])
# The kit's eight banned cells, barred from synthesis
LATE_BIN_DONT_USE := $(shell cat flow/late_bin/dont_use.txt)

.PHONY: late-bin-sources late-bin-synth

# Copy the frozen sources and apply the patches
$(LATE_BIN_SRC)/patched.stamp: FORCE
	$(call update_stamp,$(shell find rtl tb model -type f | sort) $(LATE_BIN_PATCHES))

$(LATE_BIN_SRC)/applied: $(LATE_BIN_SRC)/patched.stamp
	rm -rf $(LATE_BIN_SRC)/rtl $(LATE_BIN_SRC)/tb $(LATE_BIN_SRC)/model $@
	cp -r rtl tb model $(LATE_BIN_SRC)/
	for patch in $(LATE_BIN_PATCHES); do \
	  echo "late bin: applying $$patch"; \
	  patch -d $(LATE_BIN_SRC) -p1 --forward --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
	done
	touch $@

late-bin-sources: $(LATE_BIN_SRC)/applied

# Synthesize the patched RTL on the updated kit's cell list
$(LATE_BIN)/%/synth.stamp: $(LATE_BIN_SRC)/applied $(SDC_DIR)/%/func.sdc FORCE
	$(call update_stamp,$(LATE_BIN_SRC)/applied $(if $(filter quadrant,$*),$(LATE_BIN_QUADRANT_RTL),$(LATE_BIN_TOP_RTL)) \
	  $(SDC_DIR)/$*/func.sdc tools/synth.tcl tools/tools.mk flow/late_bin/dont_use.txt)

$(LATE_BIN)/%/synth.v: $(LATE_BIN)/%/synth.stamp
	rm -rf $(@D)/stages
	SYNTH_DONT_USE='$(LATE_BIN_DONT_USE)' SYNTH_SDC=$(SDC_DIR)/$*/func.sdc \
	  $(call SYNTHESIZE,$*,$(@D),$(if $(filter quadrant,$*),$(LATE_BIN_QUADRANT_RTL),$(LATE_BIN_TOP_RTL))) 2>&1 | tee $(@D)/synth.log

late-bin-synth: $(LATE_BIN)/quadrant/synth.v $(LATE_BIN)/tdca/synth.v

.SECONDARY: $(LATE_BIN)/quadrant/synth.stamp $(LATE_BIN)/tdca/synth.stamp $(LATE_BIN)/quadrant/spare_reach.txt $(LATE_BIN)/tdca/spare_reach.txt

# Layout stages, each with its log, run time and database
LATE_BIN_QUADRANT := $(LATE_BIN)/quadrant
LATE_BIN_TOP := $(LATE_BIN)/tdca
LATE_BIN_FLOW := flow/late_bin
LATE_BIN_SETUP := $(ECO_SETUP) $(LATE_BIN_FLOW)/common.tcl
LATE_BIN_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib

define late_bin_stage
	@mkdir -p $(2)/logs
	@echo "late bin $(1): $(3) started"
	@start=$$(date +%s); \
	LEVEL=$(1) RESULTS=$(2) ECO_RULES=$(ECO_RULES) ECO_SETRC=$(ECO_SETRC) \
	  QUADRANT_SDC=$(SDC_DIR)/quadrant/func.sdc TOP_SDC=$(SDC_DIR)/tdca/func.sdc \
	  QUADRANT_LEF=$(LATE_BIN_QUADRANT)/tdca_quadrant.lef THREADS=4 $(4) \
	  $(ROUTER) $(5) > $(2)/logs/$(3).log 2>&1 \
	  || { tail -n 20 $(2)/logs/$(3).log; echo "late bin $(1): $(3) failed"; exit 1; }; \
	grep -a -E '^(late bin|eco|antenna):|(slow|fast): setup WNS|slew, capacitance' $(2)/logs/$(3).log | sed 's/^/late bin $(1): /'; \
	echo "late bin $(1): $(3) done in $$(( $$(date +%s) - start )) s" | tee -a $(2)/logs/times.log
endef

# Quadrant: find the lanes' sign nets in the base netlist by their function
$(LATE_BIN_QUADRANT)/base.v: $(ECO_QUADRANT)/final.odb $(call stamps,flow/write_netlist.tcl)
	@mkdir -p $(@D)/logs
	STAGE_DB=$< NETLIST=$@ $(ROUTER) flow/write_netlist.tcl > $(@D)/logs/base_netlist.log 2>&1 \
	  || { tail -n 20 $(@D)/logs/base_netlist.log; exit 1; }

$(LATE_BIN_QUADRANT)/found_nets.tcl: $(LATE_BIN_QUADRANT)/base.v $(call stamps,scripts/find_nets.py)
	$(PYTHON) scripts/find_nets.py --netlist $< --liberty $(LATE_BIN_LIBERTY) --tcl $@.new | tee $(@D)/logs/find_nets.log
	mv $@.new $@

# Quadrant: hand patch, spares, repair as far as the reports call for it, antennas, fill
$(LATE_BIN_QUADRANT)/lb_1_patch.odb: $(ECO_QUADRANT)/final.odb $(LATE_BIN_QUADRANT)/found_nets.tcl \
  $(call stamps,$(LATE_BIN_SETUP) $(LATE_BIN_FLOW)/settings.tcl $(LATE_BIN_FLOW)/patch.tcl) $(ECO_PARASITICS_FILES)
	$(call late_bin_stage,quadrant,$(LATE_BIN_QUADRANT),patch,BASE_DB=$< FOUND_NETS=$(LATE_BIN_QUADRANT)/found_nets.tcl,$(LATE_BIN_FLOW)/patch.tcl)

# Spare places, within a design reach below the 200 um target, which leaves
# room for legalization: the quadrant's rows are fuller than the top's
LATE_BIN_QUADRANT_REACH := 175
LATE_BIN_TOP_REACH := 180

# Keep each level's reach in a file, rewritten only when it changes
$(LATE_BIN)/%/spare_reach.txt: FORCE
	@mkdir -p $(@D)
	@echo $(if $(filter quadrant,$*),$(LATE_BIN_QUADRANT_REACH),$(LATE_BIN_TOP_REACH)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LATE_BIN_QUADRANT)/spare_places.tcl: $(ECO_QUADRANT)/final.def $(LATE_BIN_QUADRANT)/spare_reach.txt $(call stamps,scripts/spare_places.py)
	@mkdir -p $(@D)/logs
	$(PYTHON) scripts/spare_places.py --def $< --reach-um $$(cat $(@D)/spare_reach.txt) --tcl $@.new | tee $(@D)/logs/spare_places.log
	mv $@.new $@

$(LATE_BIN_QUADRANT)/lb_2_spares.odb: $(LATE_BIN_QUADRANT)/lb_1_patch.odb $(LATE_BIN_QUADRANT)/spare_places.tcl \
  $(call stamps,$(LATE_BIN_FLOW)/spares.tcl $(LATE_BIN_FLOW)/settings.tcl)
	$(call late_bin_stage,quadrant,$(LATE_BIN_QUADRANT),spares,STAGE_DB=$< STAGE=lb_2_spares SPARE_PLACES=$(LATE_BIN_QUADRANT)/spare_places.tcl,$(LATE_BIN_FLOW)/spares.tcl)

$(LATE_BIN_QUADRANT)/lb_3_func.odb: $(LATE_BIN_QUADRANT)/lb_2_spares.odb $(call stamps,$(LATE_BIN_FLOW)/repair.tcl $(SDC_DIR)/quadrant/func.sdc)
	$(call late_bin_stage,quadrant,$(LATE_BIN_QUADRANT),func,STAGE_IN=lb_2_spares STAGE=lb_3_func ECO_SDC=$(SDC_DIR)/quadrant/func.sdc,$(LATE_BIN_FLOW)/repair.tcl)

$(LATE_BIN_QUADRANT)/lb_4_shift.odb: $(LATE_BIN_QUADRANT)/lb_3_func.odb $(call stamps,$(SDC_DIR)/quadrant/shift.sdc)
	$(call late_bin_stage,quadrant,$(LATE_BIN_QUADRANT),shift,STAGE_IN=lb_3_func STAGE=lb_4_shift ECO_SDC=$(SDC_DIR)/quadrant/shift.sdc,$(LATE_BIN_FLOW)/repair.tcl)

$(LATE_BIN_QUADRANT)/lb_5_bist.odb: $(LATE_BIN_QUADRANT)/lb_4_shift.odb $(call stamps,$(SDC_DIR)/quadrant/bist.sdc)
	$(call late_bin_stage,quadrant,$(LATE_BIN_QUADRANT),bist,STAGE_IN=lb_4_shift STAGE=lb_5_bist ECO_SDC=$(SDC_DIR)/quadrant/bist.sdc,$(LATE_BIN_FLOW)/repair.tcl)

$(LATE_BIN_QUADRANT)/lb_6_antenna.odb: $(LATE_BIN_QUADRANT)/lb_5_bist.odb $(call stamps,$(ANTENNA_SETUP))
	$(call late_bin_stage,quadrant,$(LATE_BIN_QUADRANT),antenna,STAGE_IN=lb_5_bist STAGE=lb_6_antenna QUADRANT_LEF= ANTENNA_CHECKER="$(OPENROAD) -exit -no_splash -threads 4",flow/antenna.tcl)

$(LATE_BIN_QUADRANT)/final.def: $(LATE_BIN_QUADRANT)/final.odb
$(LATE_BIN_QUADRANT)/final.odb: $(LATE_BIN_QUADRANT)/lb_6_antenna.odb $(call stamps,$(ECO_FLOW)/finish.tcl)
	$(call late_bin_stage,quadrant,$(LATE_BIN_QUADRANT),finish,STAGE_IN=lb_6_antenna,$(ECO_FLOW)/finish.tcl)

$(LATE_BIN_QUADRANT)/final.gds: $(LATE_BIN_QUADRANT)/final.def $(call stamps,$(QUADRANT_FLOW)/gds.py)
	$(KLAYOUT) -zz -rd def_file=$< -rd gds_file=$@.new -rd map=$(QUADRANT_PLATFORM)/sg13g2.map \
	  -rd lefs="$(QUADRANT_PLATFORM)/lef/sg13g2_tech.lef $(QUADRANT_PLATFORM)/lef/sg13g2_stdcell.lef $(QUADRANT_SRAM_DIR)/lef/$(QUADRANT_SRAM).lef" \
	  -rd cells="$(QUADRANT_PLATFORM)/gds/sg13g2_stdcell.gds $(QUADRANT_SRAM_DIR)/gds/$(QUADRANT_SRAM).gds" \
	  -r $(QUADRANT_FLOW)/gds.py > $(LATE_BIN_QUADRANT)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(LATE_BIN_QUADRANT)/logs/gds.log; echo "late bin quadrant: gds failed"; exit 1; }
	mv $@.new $@

# Quadrant views for the top, each timing view in a session of its own
$(LATE_BIN_QUADRANT)/tdca_quadrant.lef: $(LATE_BIN_QUADRANT)/final.odb $(call stamps,$(ECO_FLOW)/views.tcl)
	$(call late_bin_stage,quadrant,$(LATE_BIN_QUADRANT),views_lef,VIEW=lef VIEW_DB=$< VIEW_OUT=$@,$(ECO_FLOW)/views.tcl)

$(LATE_BIN_QUADRANT)/tdca_quadrant_%.lib: $(LATE_BIN_QUADRANT)/final.odb $(call stamps,$(ECO_FLOW)/views.tcl $(QUADRANT_SDC))
	$(call late_bin_stage,quadrant,$(LATE_BIN_QUADRANT),views_$*,VIEW=lib CORNER=$* VIEW_DB=$< VIEW_OUT=$@ VIEW_SDC=$(QUADRANT_SDC) VIEW_NAME=tdca_quadrant,$(ECO_FLOW)/views.tcl)

LATE_BIN_QUADRANT_VIEWS := $(LATE_BIN_QUADRANT)/tdca_quadrant.lef \
  $(foreach corner,$(QUADRANT_CORNERS),$(LATE_BIN_QUADRANT)/tdca_quadrant_$(corner).lib)

$(LATE_BIN_QUADRANT)/final.png: $(LATE_BIN_QUADRANT)/final.def $(call stamps,scripts/picture.tcl)
	DEF=$< PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_splash -threads 4 scripts/picture.tcl > $(LATE_BIN_QUADRANT)/logs/final_picture.log 2>&1

.PHONY: late-bin late-bin-quadrant late-bin-tdca
late-bin-quadrant: $(LATE_BIN_QUADRANT)/final.odb $(LATE_BIN_QUADRANT)/final.gds $(LATE_BIN_QUADRANT_VIEWS) $(LATE_BIN_QUADRANT)/final.png

# Top: spares, repair as far as the reports call for it, antennas, fill, all
# timed with the late-bin quadrant's views
$(LATE_BIN_TOP)/spare_places.tcl: $(ECO_TOP)/final.def $(LATE_BIN_TOP)/spare_reach.txt $(call stamps,scripts/spare_places.py)
	@mkdir -p $(@D)/logs
	$(PYTHON) scripts/spare_places.py --def $< --reach-um $$(cat $(@D)/spare_reach.txt) --tcl $@.new | tee $(@D)/logs/spare_places.log
	mv $@.new $@

$(LATE_BIN_TOP)/lb_1_spares.odb: $(ECO_TOP)/final.odb $(LATE_BIN_QUADRANT_VIEWS) $(LATE_BIN_TOP)/spare_places.tcl \
  $(call stamps,$(LATE_BIN_SETUP) $(TOP_ROUTE_SETUP) $(LATE_BIN_FLOW)/spares.tcl $(LATE_BIN_FLOW)/settings.tcl) $(ECO_PARASITICS_FILES)
	$(call late_bin_stage,tdca,$(LATE_BIN_TOP),spares,STAGE_DB=$< STAGE=lb_1_spares SPARE_PLACES=$(LATE_BIN_TOP)/spare_places.tcl,$(LATE_BIN_FLOW)/spares.tcl)

$(LATE_BIN_TOP)/lb_2_func.odb: $(LATE_BIN_TOP)/lb_1_spares.odb $(call stamps,$(LATE_BIN_FLOW)/repair.tcl $(SDC_DIR)/tdca/func.sdc)
	$(call late_bin_stage,tdca,$(LATE_BIN_TOP),func,STAGE_IN=lb_1_spares STAGE=lb_2_func ECO_SDC=$(SDC_DIR)/tdca/func.sdc,$(LATE_BIN_FLOW)/repair.tcl)

$(LATE_BIN_TOP)/lb_3_shift.odb: $(LATE_BIN_TOP)/lb_2_func.odb $(call stamps,$(SDC_DIR)/tdca/shift.sdc)
	$(call late_bin_stage,tdca,$(LATE_BIN_TOP),shift,STAGE_IN=lb_2_func STAGE=lb_3_shift ECO_SDC=$(SDC_DIR)/tdca/shift.sdc,$(LATE_BIN_FLOW)/repair.tcl)

$(LATE_BIN_TOP)/lb_4_bist.odb: $(LATE_BIN_TOP)/lb_3_shift.odb $(call stamps,$(SDC_DIR)/tdca/bist.sdc)
	$(call late_bin_stage,tdca,$(LATE_BIN_TOP),bist,STAGE_IN=lb_3_shift STAGE=lb_4_bist ECO_SDC=$(SDC_DIR)/tdca/bist.sdc,$(LATE_BIN_FLOW)/repair.tcl)

$(LATE_BIN_TOP)/lb_5_antenna.odb: $(LATE_BIN_TOP)/lb_4_bist.odb $(call stamps,$(ANTENNA_SETUP))
	$(call late_bin_stage,tdca,$(LATE_BIN_TOP),antenna,STAGE_IN=lb_4_bist STAGE=lb_5_antenna ANTENNA_CHECKER="$(OPENROAD) -exit -no_splash -threads 4",flow/antenna.tcl)

$(LATE_BIN_TOP)/final.def: $(LATE_BIN_TOP)/final.odb
$(LATE_BIN_TOP)/final.odb: $(LATE_BIN_TOP)/lb_5_antenna.odb $(call stamps,$(ECO_FLOW)/finish.tcl)
	$(call late_bin_stage,tdca,$(LATE_BIN_TOP),finish,STAGE_IN=lb_5_antenna,$(ECO_FLOW)/finish.tcl)

$(LATE_BIN_TOP)/final.gds: $(LATE_BIN_TOP)/final.def $(LATE_BIN_QUADRANT)/final.gds $(LATE_BIN_QUADRANT)/tdca_quadrant.lef \
  $(call stamps,$(TOP_FLOW)/merge_gds.py)
	$(PYTHON) $(TOP_FLOW)/merge_gds.py --def $< --tech $(TOP_PLATFORM_DIR)/sg13g2.lyt \
	  --lef $(TOP_PLATFORM_DIR)/lef/sg13g2_tech.lef --lef $(TOP_PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  --lef $(KIT_DIR)/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef --lef $(LATE_BIN_QUADRANT)/tdca_quadrant.lef \
	  --cells $(KIT_DIR)/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	  --cells $(KIT_DIR)/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds \
	  --cells $(KIT_DIR)/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_1024x32_c2_bm_bist.gds \
	  --block $(LATE_BIN_QUADRANT)/final.gds --out $@ > $(LATE_BIN_TOP)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(LATE_BIN_TOP)/logs/gds.log; rm -f $@; echo "late bin tdca: gds failed"; exit 1; }

# Top views for the chip, each timing view in a session of its own
$(LATE_BIN_TOP)/tdca.lef: $(LATE_BIN_TOP)/final.odb $(call stamps,$(ECO_FLOW)/views.tcl)
	$(call late_bin_stage,tdca,$(LATE_BIN_TOP),views_lef,VIEW=lef VIEW_DB=$< VIEW_OUT=$@,$(ECO_FLOW)/views.tcl)

$(LATE_BIN_TOP)/tdca_%.lib: $(LATE_BIN_TOP)/final.odb $(LATE_BIN_QUADRANT_VIEWS) $(call stamps,$(ECO_FLOW)/views.tcl $(TOP_SDC))
	$(call late_bin_stage,tdca,$(LATE_BIN_TOP),views_$*,VIEW=lib CORNER=$* VIEW_DB=$< VIEW_OUT=$@ VIEW_SDC=$(TOP_SDC) VIEW_NAME=tdca,$(ECO_FLOW)/views.tcl)

LATE_BIN_TOP_VIEWS := $(LATE_BIN_TOP)/tdca.lef $(foreach corner,$(QUADRANT_CORNERS),$(LATE_BIN_TOP)/tdca_$(corner).lib)

late-bin-tdca: $(LATE_BIN_TOP)/final.odb $(LATE_BIN_TOP)/final.gds $(LATE_BIN_TOP_VIEWS)
late-bin: late-bin-quadrant late-bin-tdca

# Show the net search failing where lane 0's cone is cut off its register
.PHONY: find-nets-case
find-nets-case: $(LATE_BIN_QUADRANT)/base.v
	@mkdir -p $(LATE_BIN)/cases
	$(PYTHON) tests/cases/cut_lane_cone.py --netlist $< --out $(LATE_BIN)/cases/cut_lane_cone.v
	@log=$(LATE_BIN)/cases/find_nets.log; \
	$(PYTHON) scripts/find_nets.py --netlist $(LATE_BIN)/cases/cut_lane_cone.v --liberty $(LATE_BIN_LIBERTY) \
	  --tcl $(LATE_BIN)/cases/found_nets.tcl > $$log 2>&1; status=$$?; \
	grep 'FAIL' $$log; \
	if [ $$status -eq 1 ] && grep -q '^find_nets: FAIL, lane 0: no net' $$log; then \
	  echo "find_nets: a cut cone was refused, as it must be"; \
	else echo "find_nets: a cut cone was not refused (exit $$status)"; exit 1; fi
