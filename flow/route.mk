# Layout flow of the quadrant from placement to the final layout

KLAYOUT ?= klayout
QUADRANT_PLATFORM := $(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/ihp-sg13g2)
QUADRANT_SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
QUADRANT_SRAM := RM_IHPSG13_2P_1024x32_c2_bm_bist
QUADRANT_FINAL_PICTURE ?= $(QUADRANT_RESULTS)/final.png
QUADRANT_TREES := $(QUADRANT_FLOW)/corners.tcl $(QUADRANT_FLOW)/fanout_tree.tcl

# Clock tree, reset and scan enable trees, repair
$(QUADRANT_RESULTS)/5_cts.odb: $(QUADRANT_RESULTS)/4_place.odb \
  $(call stamps,$(QUADRANT_SETUP) $(QUADRANT_TREES) $(QUADRANT_FLOW)/cts.tcl $(QUADRANT_SDC))
	$(call quadrant_stage,cts)

# Global route, antenna repair, fill and detailed route
$(QUADRANT_RESULTS)/6_route.odb: $(QUADRANT_RESULTS)/5_cts.odb \
  $(call stamps,$(QUADRANT_SETUP) $(QUADRANT_FLOW)/corners.tcl $(QUADRANT_FLOW)/route.tcl $(QUADRANT_SDC))
	$(call quadrant_stage,route)

# Final database and DEF, written before any extraction
$(QUADRANT_RESULTS)/final.def: $(QUADRANT_RESULTS)/final.odb
# A speed grade's routed layout passes sign-off's antenna check first
QUADRANT_ROUTED := $(if $(GRADE),6_antenna,6_route)
$(QUADRANT_RESULTS)/final.odb: $(QUADRANT_RESULTS)/$(QUADRANT_ROUTED).odb \
  $(call stamps,$(QUADRANT_SETUP) $(QUADRANT_FLOW)/finish.tcl)
	$(call quadrant_stage,finish,FINISH_IN=$(QUADRANT_ROUTED))

# GDS from the platform's cell layouts and the kit's SRAM
$(QUADRANT_RESULTS)/final.gds: $(QUADRANT_RESULTS)/final.def $(call stamps,$(QUADRANT_FLOW)/gds.py)
	@echo "quadrant: gds started"
	@start=$$(date +%s); \
	$(KLAYOUT) -zz -rd def_file=$(QUADRANT_RESULTS)/final.def -rd gds_file=$@.new \
	  -rd map=$(QUADRANT_PLATFORM)/sg13g2.map \
	  -rd lefs="$(QUADRANT_PLATFORM)/lef/sg13g2_tech.lef $(QUADRANT_PLATFORM)/lef/sg13g2_stdcell.lef $(QUADRANT_SRAM_DIR)/lef/$(QUADRANT_SRAM).lef" \
	  -rd cells="$(QUADRANT_PLATFORM)/gds/sg13g2_stdcell.gds $(QUADRANT_SRAM_DIR)/gds/$(QUADRANT_SRAM).gds" \
	  -r $(QUADRANT_FLOW)/gds.py > $(QUADRANT_RESULTS)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(QUADRANT_RESULTS)/logs/gds.log; echo "quadrant: gds failed"; exit 1; }; \
	mv $@.new $@; \
	echo "quadrant: gds done in $$(( $$(date +%s) - start )) s" | tee -a $(QUADRANT_RESULTS)/logs/times.log

# Picture of the routed layout
$(QUADRANT_FINAL_PICTURE): $(QUADRANT_RESULTS)/final.def $(call stamps,scripts/picture.tcl)
	DEF=$(QUADRANT_RESULTS)/final.def PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_splash -threads 4 scripts/picture.tcl > $(QUADRANT_RESULTS)/logs/final_picture.log 2>&1

# Views of the routed quadrant for the top, each timing view in a session of its own
QUADRANT_VIEWS := $(QUADRANT_RESULTS)/tdca_quadrant.lef \
  $(foreach corner,$(QUADRANT_CORNERS),$(QUADRANT_RESULTS)/tdca_quadrant_$(corner).lib)

ifeq ($(GRADE),)
$(QUADRANT_RESULTS)/tdca_quadrant.lef: $(QUADRANT_RESULTS)/final.odb \
  $(call stamps,flow/common.tcl $(QUADRANT_FLOW)/views.tcl)
	$(call quadrant_stage,views,VIEW=lef,_lef)

$(QUADRANT_RESULTS)/tdca_quadrant_slow.lib $(QUADRANT_RESULTS)/tdca_quadrant_typ.lib \
  $(QUADRANT_RESULTS)/tdca_quadrant_fast.lib: $(QUADRANT_RESULTS)/final.odb \
  $(call stamps,flow/common.tcl $(QUADRANT_FLOW)/views.tcl $(QUADRANT_SDC))
	$(call quadrant_stage,views,VIEW=lib CORNER=$(patsubst tdca_quadrant_%.lib,%,$(@F)),_$(patsubst tdca_quadrant_%.lib,%,$(@F)))

else
# A speed grade's views, extracted as sign-off extracts on the updated kit:
# its rules, the LEF's cut resistance and each corner's spread of capacitance
define grade_view
	@mkdir -p $(1)/logs
	@echo "$(2): $(4) started"
	@LEVEL=$(2) ECO_RULES=$(GRADE_PARASITICS)/IHP_rcx_patterns.rules ECO_SETRC=$(GRADE_PARASITICS)/setRC.tcl \
	  QUADRANT_LEF=$(QUADRANT_RESULTS)/tdca_quadrant.lef THREADS=4 $(3) \
	  $(ROUTER) flow/eco/views.tcl > $(1)/logs/$(4).log 2>&1 \
	  || { tail -n 20 $(1)/logs/$(4).log; echo "$(2): $(4) failed"; exit 1; }
	@echo "$(2): $(4) done"
endef

# Diodes where sign-off's antenna check finds a violation, one stage for either level
ANTENNA_SETUP := flow/antenna.tcl flow/antenna_check.tcl flow/eco/common.tcl flow/eco/settings.tcl flow/eco/cuts.tcl
define grade_antenna
	@mkdir -p $(1)/logs
	@echo "$(2): antenna started"
	@LEVEL=$(2) RESULTS=$(1) STAGE_IN=$(3) STAGE=$(4) QUADRANT_SDC=$(QUADRANT_SDC) TOP_SDC=$(TOP_SDC) \
	  ANTENNA_CHECKER="$(OPENROAD) -exit -no_splash -threads 4" THREADS=4 $(5) \
	  $(ROUTER) flow/antenna.tcl > $(1)/logs/antenna.log 2>&1 \
	  || { tail -n 20 $(1)/logs/antenna.log; echo "$(2): antenna failed"; exit 1; }
	@grep -a '^antenna:' $(1)/logs/antenna.log | sed 's/^/$(2): /'
endef

$(QUADRANT_RESULTS)/6_antenna.odb: $(QUADRANT_RESULTS)/6_route.odb $(call stamps,$(QUADRANT_SETUP) $(ANTENNA_SETUP))
	$(call grade_antenna,$(QUADRANT_RESULTS),quadrant,6_route,6_antenna,$(QUADRANT_GRADE_ENV) QUADRANT_LEF=)

$(QUADRANT_RESULTS)/tdca_quadrant.lef: $(QUADRANT_RESULTS)/final.odb $(call stamps,flow/eco/views.tcl)
	$(call grade_view,$(QUADRANT_RESULTS),quadrant,VIEW=lef VIEW_DB=$< VIEW_OUT=$@,views_lef)

$(QUADRANT_RESULTS)/tdca_quadrant_%.lib: $(QUADRANT_RESULTS)/final.odb \
  $(call stamps,flow/eco/views.tcl flow/eco/settings.tcl flow/eco/cuts.tcl $(QUADRANT_SDC) $(GRADE_RC_FILES))
	$(call grade_view,$(QUADRANT_RESULTS),quadrant,VIEW=lib CORNER=$* VIEW_DB=$< VIEW_OUT=$@ VIEW_SDC=$(QUADRANT_SDC) VIEW_NAME=tdca_quadrant,views_$*)
endif

.PHONY: quadrant-cts quadrant-route quadrant-final quadrant-views
quadrant-cts: $(QUADRANT_RESULTS)/5_cts.odb
quadrant-route: $(QUADRANT_RESULTS)/6_route.odb
quadrant-views: $(QUADRANT_VIEWS)
quadrant-final: $(QUADRANT_RESULTS)/final.odb $(QUADRANT_RESULTS)/final.gds $(QUADRANT_FINAL_PICTURE) $(QUADRANT_VIEWS)
