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
