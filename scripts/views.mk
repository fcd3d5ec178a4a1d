# Routed top picture

PYTHON ?= python3
QUADRANT_RESULTS ?= build/quadrant
TOP_RESULTS ?= build/tdca
VIEW_PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
VIEW_SRAM_LEF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
TOP_ROUTED_PICTURE ?= runs/top_routed.png

.PHONY: top-routed-picture

# Draw the routed top for the README
# These targets read the layouts that are there and name none as a
# prerequisite, because a prerequisite would start the layout flow.
top-routed-picture:
	$(PYTHON) scripts/top_picture.py --def $(TOP_RESULTS)/final.def \
	  --lef $(VIEW_PLATFORM_DIR)/lef/sg13g2_stdcell.lef --lef $(VIEW_SRAM_LEF) \
	  --lef $(QUADRANT_RESULTS)/tdca_quadrant.lef --out $(TOP_ROUTED_PICTURE) \
	  --run "make top-routed-picture at commit $$(git describe --always --dirty)"
