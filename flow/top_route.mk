# Top layout flow from placement to GDS

KIT_DIR ?= $(PDK_ROOT)/ihp-sg13g2
TOP_PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
QUADRANT_VIEWS ?= $(foreach corner,slow fast,$(QUADRANT_RESULTS)/tdca_quadrant_$(corner).lib)
QUADRANT_GDS ?= $(QUADRANT_RESULTS)/final.gds
TOP_FINAL_PICTURE ?= $(TOP_RESULTS)/final.png

TOP_ROUTE_SETUP := $(TOP_FLOW)/corners.tcl $(TOP_FLOW)/settings.tcl $(TOP_GRADE_SETUP)

# Stages
$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb \
  $(call top_stamps,$(TOP_ROUTE_SETUP) $(TOP_FLOW)/cts.tcl $(TOP_SDC) $(QUADRANT_VIEWS))
	$(call top_stage,cts)

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/4_cts.odb \
  $(call top_stamps,$(TOP_ROUTE_SETUP) $(TOP_FLOW)/route.tcl)
	$(call top_stage,route)

# A speed grade's routed top passes sign-off's antenna check first
TOP_ROUTED := $(if $(GRADE),5_antenna,5_route)
$(TOP_RESULTS)/final.odb: $(TOP_RESULTS)/$(TOP_ROUTED).odb \
  $(call top_stamps,$(TOP_ROUTE_SETUP) $(TOP_FLOW)/finish.tcl)
	$(call top_stage,finish,FINISH_IN=$(TOP_ROUTED))

$(TOP_RESULTS)/final.def: $(TOP_RESULTS)/final.odb

# Stream the GDS with the kit's cells and SRAMs and the quadrant's own layout
$(TOP_RESULTS)/final.gds: $(TOP_RESULTS)/final.def \
  $(call top_stamps,$(TOP_FLOW)/merge_gds.py $(QUADRANT_LEF) $(QUADRANT_GDS))
	@echo "top: gds started"
	@start=$$(date +%s); \
	$(PYTHON) $(TOP_FLOW)/merge_gds.py --def $< --tech $(TOP_PLATFORM_DIR)/sg13g2.lyt \
	  --lef $(TOP_PLATFORM_DIR)/lef/sg13g2_tech.lef --lef $(TOP_PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  --lef $(KIT_DIR)/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef --lef $(QUADRANT_LEF) \
	  --cells $(KIT_DIR)/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	  --cells $(KIT_DIR)/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds \
	  --cells $(KIT_DIR)/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_1024x32_c2_bm_bist.gds \
	  --block $(QUADRANT_GDS) --out $@ > $(TOP_RESULTS)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(TOP_RESULTS)/logs/gds.log; rm -f $@; echo "top: gds failed"; exit 1; }; \
	tail -n 1 $(TOP_RESULTS)/logs/gds.log; \
	echo "top: gds done in $$(( $$(date +%s) - start )) s" | tee -a $(TOP_RESULTS)/logs/times.log

# Picture of the routed top
$(TOP_FINAL_PICTURE): $(TOP_RESULTS)/final.def $(call top_stamps,$(TOP_FLOW)/picture.tcl)
	DEF=$< PNG=$@ QUADRANT_LEF=$(QUADRANT_LEF) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_splash -threads $(TOP_THREADS) $(TOP_FLOW)/picture.tcl \
	  > $(TOP_RESULTS)/logs/final_picture.log 2>&1

.PHONY: top-cts top-route top-finish top-gds top-final
top-cts: $(TOP_RESULTS)/4_cts.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-finish: $(TOP_RESULTS)/final.odb
top-gds: $(TOP_RESULTS)/final.gds
top-final: $(TOP_RESULTS)/final.odb $(TOP_RESULTS)/final.gds $(TOP_FINAL_PICTURE)

# A speed grade's views of the top for the chip, each timing view in a session of its own
ifneq ($(GRADE),)
$(TOP_RESULTS)/5_antenna.odb: $(TOP_RESULTS)/5_route.odb $(call top_stamps,$(TOP_ROUTE_SETUP) $(ANTENNA_SETUP))
	$(call grade_antenna,$(TOP_RESULTS),tdca,5_route,5_antenna,$(TOP_GRADE_ENV) QUADRANT_LEF=$(QUADRANT_LEF))

TOP_VIEWS := $(TOP_RESULTS)/tdca.lef $(foreach corner,slow typ fast,$(TOP_RESULTS)/tdca_$(corner).lib)

$(TOP_RESULTS)/tdca.lef: $(TOP_RESULTS)/final.odb $(call top_stamps,flow/eco/views.tcl)
	$(call grade_view,$(TOP_RESULTS),tdca,VIEW=lef VIEW_DB=$< VIEW_OUT=$@,views_lef)

$(TOP_RESULTS)/tdca_%.lib: $(TOP_RESULTS)/final.odb $(QUADRANT_VIEWS) \
  $(call top_stamps,flow/eco/views.tcl flow/eco/settings.tcl flow/eco/cuts.tcl $(TOP_SDC) $(GRADE_RC_FILES))
	$(call grade_view,$(TOP_RESULTS),tdca,VIEW=lib CORNER=$* VIEW_DB=$< VIEW_OUT=$@ VIEW_SDC=$(TOP_SDC) VIEW_NAME=tdca,views_$*)

.PHONY: top-views
top-views: $(TOP_VIEWS)
endif
