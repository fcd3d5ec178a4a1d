# Kit update by ECO on the frozen routed databases

ECO_RESULTS ?= $(BUILD)/eco
ECO_QUADRANT := $(ECO_RESULTS)/quadrant
ECO_TOP := $(ECO_RESULTS)/tdca
ECO_PARASITICS := $(ECO_RESULTS)/parasitics
ECO_RULES := $(ECO_PARASITICS)/IHP_rcx_patterns.rules
ECO_SETRC := $(ECO_PARASITICS)/setRC.tcl
ECO_FLOW := flow/eco
ECO_SETUP := flow/common.tcl $(ECO_FLOW)/common.tcl $(ECO_FLOW)/settings.tcl
ECO_KIT_RULES ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
ECO_KIT_SETRC ?= $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Updated parasitics, written from the installed kit at run time
$(ECO_RULES) $(ECO_SETRC) &: $(call stamps,scripts/scale_parasitics.py)
	$(PYTHON) scripts/scale_parasitics.py --rules $(ECO_KIT_RULES) --set-rc $(ECO_KIT_SETRC) --out $(ECO_PARASITICS)

# Run one ECO stage of a level with its log and run time
define eco_stage
	@mkdir -p $(2)/logs
	@echo "eco $(1): $(3) started"
	@start=$$(date +%s); \
	LEVEL=$(1) RESULTS=$(2) ECO_RULES=$(ECO_RULES) ECO_SETRC=$(ECO_SETRC) \
	  QUADRANT_SDC=$(SDC_DIR)/quadrant/func.sdc TOP_SDC=$(SDC_DIR)/tdca/func.sdc \
	  QUADRANT_LEF=$(ECO_QUADRANT)/tdca_quadrant.lef THREADS=4 $(4) \
	  $(ROUTER) $(ECO_FLOW)/$(5).tcl > $(2)/logs/$(3).log 2>&1 \
	  || { tail -n 20 $(2)/logs/$(3).log; echo "eco $(1): $(3) failed"; exit 1; }; \
	grep -a -E '^(eco|eco census):|(slow|fast): setup WNS|slew, capacitance' $(2)/logs/$(3).log | sed 's/^/eco $(1): /'; \
	echo "eco $(1): $(3) done in $$(( $$(date +%s) - start )) s" | tee -a $(2)/logs/times.log
endef

ECO_PARASITICS_FILES := $(call stamps,$(ECO_RULES) $(ECO_SETRC))

# Quadrant: banned cells, repair in the functional and shift modes, fill
$(ECO_QUADRANT)/eco_1_swap.odb: $(QUADRANT_RESULTS)/final.odb \
  $(call stamps,$(QUADRANT_SETUP) $(QUADRANT_FLOW)/corners.tcl $(ECO_SETUP) $(ECO_FLOW)/swap.tcl $(QUADRANT_SDC)) \
  $(ECO_PARASITICS_FILES)
	$(call eco_stage,quadrant,$(ECO_QUADRANT),swap,FROZEN_DB=$(QUADRANT_RESULTS)/final.odb,swap)

$(ECO_QUADRANT)/eco_2_repair.odb: $(ECO_QUADRANT)/eco_1_swap.odb $(call stamps,$(ECO_FLOW)/repair.tcl)
	$(call eco_stage,quadrant,$(ECO_QUADRANT),repair,STAGE_IN=eco_1_swap STAGE=eco_2_repair ECO_SDC=$(SDC_DIR)/quadrant/func.sdc,repair)

$(ECO_QUADRANT)/eco_3_shift.odb: $(ECO_QUADRANT)/eco_2_repair.odb $(call stamps,$(SDC_DIR)/quadrant/shift.sdc)
	$(call eco_stage,quadrant,$(ECO_QUADRANT),shift,STAGE_IN=eco_2_repair STAGE=eco_3_shift ECO_SDC=$(SDC_DIR)/quadrant/shift.sdc,repair)

$(ECO_QUADRANT)/final.def: $(ECO_QUADRANT)/final.odb
$(ECO_QUADRANT)/final.odb: $(ECO_QUADRANT)/eco_3_shift.odb $(call stamps,$(ECO_FLOW)/finish.tcl)
	$(call eco_stage,quadrant,$(ECO_QUADRANT),finish,STAGE_IN=eco_3_shift,finish)

$(ECO_QUADRANT)/final.gds: $(ECO_QUADRANT)/final.def $(call stamps,$(QUADRANT_FLOW)/gds.py)
	$(KLAYOUT) -zz -rd def_file=$< -rd gds_file=$@.new -rd map=$(QUADRANT_PLATFORM)/sg13g2.map \
	  -rd lefs="$(QUADRANT_PLATFORM)/lef/sg13g2_tech.lef $(QUADRANT_PLATFORM)/lef/sg13g2_stdcell.lef $(QUADRANT_SRAM_DIR)/lef/$(QUADRANT_SRAM).lef" \
	  -rd cells="$(QUADRANT_PLATFORM)/gds/sg13g2_stdcell.gds $(QUADRANT_SRAM_DIR)/gds/$(QUADRANT_SRAM).gds" \
	  -r $(QUADRANT_FLOW)/gds.py > $(ECO_QUADRANT)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(ECO_QUADRANT)/logs/gds.log; echo "eco quadrant: gds failed"; exit 1; }
	mv $@.new $@

# Quadrant views for the top, each timing view in a session of its own
$(ECO_QUADRANT)/tdca_quadrant.lef: $(ECO_QUADRANT)/final.odb $(call stamps,$(ECO_FLOW)/views.tcl)
	$(call eco_stage,quadrant,$(ECO_QUADRANT),views_lef,VIEW=lef VIEW_DB=$< VIEW_OUT=$@,views)

$(ECO_QUADRANT)/tdca_quadrant_%.lib: $(ECO_QUADRANT)/final.odb $(call stamps,$(ECO_FLOW)/views.tcl $(QUADRANT_SDC))
	$(call eco_stage,quadrant,$(ECO_QUADRANT),views_$*,VIEW=lib CORNER=$* VIEW_DB=$< VIEW_OUT=$@ VIEW_SDC=$(QUADRANT_SDC) VIEW_NAME=tdca_quadrant,views)

ECO_QUADRANT_VIEWS := $(ECO_QUADRANT)/tdca_quadrant.lef \
  $(foreach corner,$(QUADRANT_CORNERS),$(ECO_QUADRANT)/tdca_quadrant_$(corner).lib)

$(ECO_QUADRANT)/final.png: $(ECO_QUADRANT)/final.def $(call stamps,scripts/picture.tcl)
	DEF=$< PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_splash -threads 4 scripts/picture.tcl > $(ECO_QUADRANT)/logs/final_picture.log 2>&1

# Top: the same steps on the frozen top, timed with the ECO'd quadrant's views
$(ECO_TOP)/eco_1_swap.odb: $(TOP_RESULTS)/final.odb \
  $(call stamps,$(TOP_ROUTE_SETUP) $(ECO_SETUP) $(ECO_FLOW)/swap.tcl $(TOP_SDC) $(ECO_QUADRANT_VIEWS)) $(ECO_PARASITICS_FILES)
	$(call eco_stage,tdca,$(ECO_TOP),swap,FROZEN_DB=$(TOP_RESULTS)/final.odb,swap)

$(ECO_TOP)/eco_2_repair.odb: $(ECO_TOP)/eco_1_swap.odb $(call stamps,$(ECO_FLOW)/repair.tcl)
	$(call eco_stage,tdca,$(ECO_TOP),repair,STAGE_IN=eco_1_swap STAGE=eco_2_repair ECO_SDC=$(SDC_DIR)/tdca/func.sdc,repair)

$(ECO_TOP)/eco_3_shift.odb: $(ECO_TOP)/eco_2_repair.odb $(call stamps,$(SDC_DIR)/tdca/shift.sdc)
	$(call eco_stage,tdca,$(ECO_TOP),shift,STAGE_IN=eco_2_repair STAGE=eco_3_shift ECO_SDC=$(SDC_DIR)/tdca/shift.sdc,repair)

$(ECO_TOP)/final.def: $(ECO_TOP)/final.odb
$(ECO_TOP)/final.odb: $(ECO_TOP)/eco_3_shift.odb $(call stamps,$(ECO_FLOW)/finish.tcl)
	$(call eco_stage,tdca,$(ECO_TOP),finish,STAGE_IN=eco_3_shift,finish)

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.def $(ECO_QUADRANT)/final.gds $(ECO_QUADRANT)/tdca_quadrant.lef \
  $(call stamps,$(TOP_FLOW)/merge_gds.py)
	$(PYTHON) $(TOP_FLOW)/merge_gds.py --def $< --tech $(TOP_PLATFORM_DIR)/sg13g2.lyt \
	  --lef $(TOP_PLATFORM_DIR)/lef/sg13g2_tech.lef --lef $(TOP_PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  --lef $(KIT_DIR)/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef --lef $(ECO_QUADRANT)/tdca_quadrant.lef \
	  --cells $(KIT_DIR)/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	  --cells $(KIT_DIR)/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds \
	  --cells $(KIT_DIR)/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_1024x32_c2_bm_bist.gds \
	  --block $(ECO_QUADRANT)/final.gds --out $@ > $(ECO_TOP)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(ECO_TOP)/logs/gds.log; rm -f $@; echo "eco tdca: gds failed"; exit 1; }

# Top views for the chip, each timing view in a session of its own
$(ECO_TOP)/tdca.lef: $(ECO_TOP)/final.odb $(call stamps,$(ECO_FLOW)/views.tcl)
	$(call eco_stage,tdca,$(ECO_TOP),views_lef,VIEW=lef VIEW_DB=$< VIEW_OUT=$@,views)

$(ECO_TOP)/tdca_%.lib: $(ECO_TOP)/final.odb $(ECO_QUADRANT_VIEWS) $(call stamps,$(ECO_FLOW)/views.tcl $(TOP_SDC))
	$(call eco_stage,tdca,$(ECO_TOP),views_$*,VIEW=lib CORNER=$* VIEW_DB=$< VIEW_OUT=$@ VIEW_SDC=$(TOP_SDC) VIEW_NAME=tdca,views)

ECO_TOP_VIEWS := $(ECO_TOP)/tdca.lef $(foreach corner,$(QUADRANT_CORNERS),$(ECO_TOP)/tdca_$(corner).lib)

.PHONY: eco eco-quadrant eco-tdca
eco-quadrant: $(ECO_QUADRANT)/final.odb $(ECO_QUADRANT)/final.gds $(ECO_QUADRANT_VIEWS) $(ECO_QUADRANT)/final.png
eco-tdca: $(ECO_TOP)/final.odb $(ECO_TOP)/final.gds $(ECO_TOP_VIEWS)
eco: eco-quadrant eco-tdca
