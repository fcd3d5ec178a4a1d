# Routed top picture and pin-order files

PYTHON ?= python3
QUADRANT_RESULTS ?= $(BUILD)/quadrant
TOP_RESULTS ?= $(BUILD)/tdca
VIEW_PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
VIEW_SRAM_LEF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
TOP_ROUTED_PICTURE ?= runs/top_routed.png
PIN_ORDER_OUT ?= $(BUILD)/pin_order

.PHONY: top-routed-picture pin-order pin-order-case

# Draw the routed top for the README
# These targets read the layouts that are there and name none as a
# prerequisite, because a prerequisite would start the layout flow.
top-routed-picture:
	$(PYTHON) scripts/top_picture.py --def $(TOP_RESULTS)/final.def \
	  --lef $(VIEW_PLATFORM_DIR)/lef/sg13g2_stdcell.lef --lef $(VIEW_SRAM_LEF) \
	  --lef $(QUADRANT_RESULTS)/tdca_quadrant.lef --out $(TOP_ROUTED_PICTURE) \
	  --run "make top-routed-picture at commit $$(git describe --always --dirty)"

# Write the pin order of every edge and the neighbouring blocks' files
pin-order:
	$(PYTHON) scripts/pin_order.py --def $(TOP_RESULTS)/final.def --out $(PIN_ORDER_OUT) --name tdca --neighbours

# Show the pin order failing on a converter pin on the south edge
pin-order-case:
	@mkdir -p $(BUILD)/checks
	@$(PYTHON) scripts/pin_order.py --def tests/cases/south_tdc_pin.def --out $(BUILD)/checks/pin_order_case \
	  --neighbours > $(BUILD)/checks/pin_order_case.log; status=$$?; cat $(BUILD)/checks/pin_order_case.log; \
	if [ $$status -eq 1 ] && grep -q '^pin_order: FAIL tdc_bank: .*tdc_valid\[0\] on the south edge' \
	  $(BUILD)/checks/pin_order_case.log; then echo "pin_order: south converter pin caught"; \
	else echo "pin_order: south converter pin missed (exit $$status)"; exit 1; fi

# Draw the late-bin patch and the spare groups of both levels
# The top's DEF holds no patch cell, so the quadrant's DEF is given as a block
# to mark the patch in each quadrant instance.
LATE_BIN_PICTURE_QUADRANT ?= $(BUILD)/late_bin/quadrant
LATE_BIN_PICTURE_TOP ?= $(BUILD)/late_bin/tdca
LATE_BIN_PICTURE_LEFS = $(VIEW_PLATFORM_DIR)/lef/sg13g2_tech.lef $(VIEW_PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef $(VIEW_SRAM_LEF)
LATE_BIN_PICTURE_RUN = make late-bin-pictures at commit $$(git describe --always --dirty)

.PHONY: late-bin-pictures
late-bin-pictures:
	$(PYTHON) scripts/late_bin_picture.py --def $(LATE_BIN_PICTURE_QUADRANT)/final.def \
	  $(addprefix --lef ,$(LATE_BIN_PICTURE_LEFS)) --out $(LATE_BIN_PICTURE_QUADRANT)/late_bin.png \
	  --title "tdca_quadrant routed, release 1.2 late-bin ECO" --run "$(LATE_BIN_PICTURE_RUN)"
	$(PYTHON) scripts/late_bin_picture.py --def $(LATE_BIN_PICTURE_TOP)/final.def \
	  $(addprefix --lef ,$(LATE_BIN_PICTURE_LEFS)) --lef $(LATE_BIN_PICTURE_QUADRANT)/tdca_quadrant.lef \
	  --block-def $(LATE_BIN_PICTURE_QUADRANT)/final.def --out $(LATE_BIN_PICTURE_TOP)/late_bin.png \
	  --title "tdca routed, release 1.2 late-bin ECO" --run "$(LATE_BIN_PICTURE_RUN)"
