# Stream fixes, release 1.4
# The command decoder, status and readout merge change, so the top is laid
# out again from the patched RTL on the updated kit, around release 1.3's
# quadrant, which stays as it is. The patches apply after those of releases
# 1.2 and 1.3, to a copy, so that rtl/, tb/ and model/ stay frozen.

STREAM_FIXES := build/stream_fixes
STREAM_FIXES_SRC := $(STREAM_FIXES)/src
STREAM_FIXES_PATCHES := $(METAL_ECO_PATCHES) eco/stream_fixes/rtl.patch eco/stream_fixes/bench.patch
STREAM_FIXES_TOP_RTL = $(call read_json,designs/tdca_stream_fixes.json,["files"])
STREAM_FIXES_SYNTH := $(STREAM_FIXES)/synth
STREAM_FIXES_BASE := $(STREAM_FIXES)/base
STREAM_FIXES_TOP := $(STREAM_FIXES)/tdca

.PHONY: stream-fixes-sources stream-fixes-synth stream-fixes-base stream-fixes-tdca stream-fixes

# Copy the frozen sources and apply the patches of releases 1.2 to 1.4
$(STREAM_FIXES_SRC)/patched.stamp: FORCE
	$(call update_stamp,$(shell find rtl tb model -type f | sort) $(STREAM_FIXES_PATCHES))

$(STREAM_FIXES_SRC)/applied: $(STREAM_FIXES_SRC)/patched.stamp
	rm -rf $(STREAM_FIXES_SRC)/rtl $(STREAM_FIXES_SRC)/tb $(STREAM_FIXES_SRC)/model $@
	cp -r rtl tb model $(STREAM_FIXES_SRC)/
	for patch in $(STREAM_FIXES_PATCHES); do \
	  echo "stream fixes: applying $$patch"; \
	  patch -d $(STREAM_FIXES_SRC) -p1 --forward --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
	done
	touch $@

stream-fixes-sources: $(STREAM_FIXES_SRC)/applied

# Synthesize the patched top on the updated kit's cell list
$(STREAM_FIXES_SYNTH)/synth.stamp: $(STREAM_FIXES_SRC)/applied $(SDC_DIR)/tdca/func.sdc FORCE
	$(call update_stamp,$(STREAM_FIXES_SRC)/applied $(STREAM_FIXES_TOP_RTL) \
	  $(SDC_DIR)/tdca/func.sdc tools/synth.tcl tools/tools.mk flow/late_bin/dont_use.txt)

$(STREAM_FIXES_SYNTH)/synth.v: $(STREAM_FIXES_SYNTH)/synth.stamp
	rm -rf $(@D)/stages
	SYNTH_DONT_USE='$(LATE_BIN_DONT_USE)' SYNTH_SDC=$(SDC_DIR)/tdca/func.sdc \
	  $(call SYNTHESIZE,tdca,$(@D),$(STREAM_FIXES_TOP_RTL)) 2>&1 | tee $(@D)/synth.log

stream-fixes-synth: $(STREAM_FIXES_SYNTH)/synth.v

.SECONDARY: $(STREAM_FIXES_SYNTH)/synth.stamp

# Base layout: the top's own flow from floorplan to routing, with release
# 1.3's quadrant views, the updated kit's settings and parasitics
STREAM_FIXES_TOP_SETTINGS := flow/top/stream_fixes.tcl
STREAM_FIXES_BASE_VARS = TOP_RESULTS=$(STREAM_FIXES_BASE) TOP_NETLIST=$(STREAM_FIXES_SYNTH)/synth.v \
  QUADRANT_LEF=$(METAL_ECO_QUADRANT)/tdca_quadrant.lef QUADRANT_LIB=$(METAL_ECO_QUADRANT)/tdca_quadrant_slow.lib \
  QUADRANT_VIEWS="$(METAL_ECO_QUADRANT)/tdca_quadrant_slow.lib $(METAL_ECO_QUADRANT)/tdca_quadrant_fast.lib" \
  QUADRANT_GDS=$(METAL_ECO_QUADRANT)/final.gds \
  TOP_GRADE_SETUP="$(STREAM_FIXES_TOP_SETTINGS) $(ECO_RULES) $(ECO_SETRC)" \
  TOP_GRADE_ENV="GRADE_SETTINGS=$(STREAM_FIXES_TOP_SETTINGS) RC_DIR=$(ECO_PARASITICS)"

stream-fixes-base: $(STREAM_FIXES_SYNTH)/synth.v metal-eco-quadrant $(ECO_RULES)
	$(MAKE) --no-print-directory $(STREAM_FIXES_BASE_VARS) $(STREAM_FIXES_BASE)/final.odb $(STREAM_FIXES_BASE)/3_place.check

# Spares, repair as far as the reports call for it, antennas and fill, the
# stages of release 1.2's top on the new base
define stream_fixes_stage
	@mkdir -p $(STREAM_FIXES_TOP)/logs
	@echo "stream fixes tdca: $(1) started"
	@start=$$(date +%s); \
	LEVEL=tdca RESULTS=$(STREAM_FIXES_TOP) ECO_RULES=$(ECO_RULES) ECO_SETRC=$(ECO_SETRC) \
	  QUADRANT_SDC=$(SDC_DIR)/quadrant/func.sdc TOP_SDC=$(SDC_DIR)/tdca/func.sdc \
	  QUADRANT_LEF=$(METAL_ECO_QUADRANT)/tdca_quadrant.lef THREADS=4 $(2) \
	  $(ROUTER) $(3) > $(STREAM_FIXES_TOP)/logs/$(1).log 2>&1 \
	  || { tail -n 20 $(STREAM_FIXES_TOP)/logs/$(1).log; echo "stream fixes tdca: $(1) failed"; exit 1; }; \
	grep -a -E '^(late bin|eco|antenna):|(slow|fast): setup WNS|slew, capacitance' $(STREAM_FIXES_TOP)/logs/$(1).log \
	  | sed 's/^/stream fixes tdca: /'; \
	echo "stream fixes tdca: $(1) done in $$(( $$(date +%s) - start )) s" | tee -a $(STREAM_FIXES_TOP)/logs/times.log
endef

STREAM_FIXES_STAMPS := $(STREAM_FIXES_TOP)/stamps
stream_fixes_stamps = $(addprefix $(STREAM_FIXES_STAMPS)/,$(addsuffix .sha256,$(1)))

$(STREAM_FIXES_STAMPS)/%.sha256: % FORCE
	@mkdir -p $(@D)
	@test -f $* || { echo "stream fixes: missing input $*"; exit 1; }
	@sha256sum $* > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STREAM_FIXES_TOP)/spare_places.tcl: $(STREAM_FIXES_BASE)/final.def \
  $(call stream_fixes_stamps,$(STREAM_FIXES_BASE)/final.def scripts/spare_places.py)
	@mkdir -p $(@D)/logs
	$(PYTHON) scripts/spare_places.py --def $< --reach-um $(LATE_BIN_TOP_REACH) --tcl $@.new | tee $(@D)/logs/spare_places.log
	mv $@.new $@

$(STREAM_FIXES_TOP)/sf_1_spares.odb: $(STREAM_FIXES_TOP)/spare_places.tcl \
  $(call stream_fixes_stamps,$(STREAM_FIXES_BASE)/final.odb $(LATE_BIN_SETUP) $(TOP_ROUTE_SETUP) \
    $(LATE_BIN_FLOW)/spares.tcl $(LATE_BIN_FLOW)/settings.tcl $(ECO_RULES) $(ECO_SETRC) $(METAL_ECO_QUADRANT_VIEWS))
	$(call stream_fixes_stage,spares,STAGE_DB=$(STREAM_FIXES_BASE)/final.odb STAGE=sf_1_spares SPARE_PLACES=$<,$(LATE_BIN_FLOW)/spares.tcl)

$(STREAM_FIXES_TOP)/sf_2_func.odb: $(STREAM_FIXES_TOP)/sf_1_spares.odb \
  $(call stream_fixes_stamps,$(LATE_BIN_FLOW)/repair.tcl $(SDC_DIR)/tdca/func.sdc)
	$(call stream_fixes_stage,func,STAGE_IN=sf_1_spares STAGE=sf_2_func ECO_SDC=$(SDC_DIR)/tdca/func.sdc,$(LATE_BIN_FLOW)/repair.tcl)

$(STREAM_FIXES_TOP)/sf_3_shift.odb: $(STREAM_FIXES_TOP)/sf_2_func.odb $(call stream_fixes_stamps,$(SDC_DIR)/tdca/shift.sdc)
	$(call stream_fixes_stage,shift,STAGE_IN=sf_2_func STAGE=sf_3_shift ECO_SDC=$(SDC_DIR)/tdca/shift.sdc,$(LATE_BIN_FLOW)/repair.tcl)

$(STREAM_FIXES_TOP)/sf_4_bist.odb: $(STREAM_FIXES_TOP)/sf_3_shift.odb $(call stream_fixes_stamps,$(SDC_DIR)/tdca/bist.sdc)
	$(call stream_fixes_stage,bist,STAGE_IN=sf_3_shift STAGE=sf_4_bist ECO_SDC=$(SDC_DIR)/tdca/bist.sdc,$(LATE_BIN_FLOW)/repair.tcl)

$(STREAM_FIXES_TOP)/sf_5_antenna.odb: $(STREAM_FIXES_TOP)/sf_4_bist.odb $(call stream_fixes_stamps,$(ANTENNA_SETUP))
	$(call stream_fixes_stage,antenna,STAGE_IN=sf_4_bist STAGE=sf_5_antenna ANTENNA_CHECKER="$(OPENROAD) -exit -no_splash -threads 4",flow/antenna.tcl)

$(STREAM_FIXES_TOP)/final.def: $(STREAM_FIXES_TOP)/final.odb
$(STREAM_FIXES_TOP)/final.odb: $(STREAM_FIXES_TOP)/sf_5_antenna.odb $(call stream_fixes_stamps,$(ECO_FLOW)/finish.tcl)
	$(call stream_fixes_stage,finish,STAGE_IN=sf_5_antenna,$(ECO_FLOW)/finish.tcl)

# Stream the GDS with release 1.3's quadrant
$(STREAM_FIXES_TOP)/final.gds: $(STREAM_FIXES_TOP)/final.def \
  $(call stream_fixes_stamps,$(METAL_ECO_QUADRANT)/final.gds $(METAL_ECO_QUADRANT)/tdca_quadrant.lef $(TOP_FLOW)/merge_gds.py)
	$(PYTHON) $(TOP_FLOW)/merge_gds.py --def $< --tech $(TOP_PLATFORM_DIR)/sg13g2.lyt \
	  --lef $(TOP_PLATFORM_DIR)/lef/sg13g2_tech.lef --lef $(TOP_PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  --lef $(KIT_DIR)/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef --lef $(METAL_ECO_QUADRANT)/tdca_quadrant.lef \
	  --cells $(KIT_DIR)/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	  --cells $(KIT_DIR)/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds \
	  --cells $(KIT_DIR)/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_1024x32_c2_bm_bist.gds \
	  --block $(METAL_ECO_QUADRANT)/final.gds --out $@ > $(STREAM_FIXES_TOP)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(STREAM_FIXES_TOP)/logs/gds.log; rm -f $@; echo "stream fixes tdca: gds failed"; exit 1; }

# Top views for the chip, each timing view in a session of its own
$(STREAM_FIXES_TOP)/tdca.lef: $(STREAM_FIXES_TOP)/final.odb $(call stream_fixes_stamps,$(ECO_FLOW)/views.tcl)
	$(call stream_fixes_stage,views_lef,VIEW=lef VIEW_DB=$< VIEW_OUT=$@,$(ECO_FLOW)/views.tcl)

$(STREAM_FIXES_TOP)/tdca_%.lib: $(STREAM_FIXES_TOP)/final.odb \
  $(call stream_fixes_stamps,$(ECO_FLOW)/views.tcl $(TOP_SDC) $(METAL_ECO_QUADRANT_VIEWS))
	$(call stream_fixes_stage,views_$*,VIEW=lib CORNER=$* VIEW_DB=$< VIEW_OUT=$@ VIEW_SDC=$(TOP_SDC) VIEW_NAME=tdca,$(ECO_FLOW)/views.tcl)

STREAM_FIXES_TOP_VIEWS := $(STREAM_FIXES_TOP)/tdca.lef $(foreach corner,$(QUADRANT_CORNERS),$(STREAM_FIXES_TOP)/tdca_$(corner).lib)

# Picture of the routed top
$(STREAM_FIXES_TOP)/final.png: $(STREAM_FIXES_TOP)/final.def $(call stream_fixes_stamps,$(TOP_FLOW)/picture.tcl)
	DEF=$< PNG=$@ QUADRANT_LEF=$(METAL_ECO_QUADRANT)/tdca_quadrant.lef QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_splash -threads 4 $(TOP_FLOW)/picture.tcl > $(STREAM_FIXES_TOP)/logs/final_picture.log 2>&1

stream-fixes-tdca: $(STREAM_FIXES_TOP)/final.odb $(STREAM_FIXES_TOP)/final.gds $(STREAM_FIXES_TOP_VIEWS) $(STREAM_FIXES_TOP)/final.png
stream-fixes: metal-eco-quadrant stream-fixes-base
	$(MAKE) --no-print-directory stream-fixes-tdca

.SECONDARY: $(STREAM_FIXES_TOP)/sf_1_spares.odb $(STREAM_FIXES_TOP)/sf_2_func.odb $(STREAM_FIXES_TOP)/sf_3_shift.odb \
  $(STREAM_FIXES_TOP)/sf_4_bist.odb $(STREAM_FIXES_TOP)/sf_5_antenna.odb
