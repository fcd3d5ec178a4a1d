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

# Draw the metal-only ECO's changed wiring and used spares at both levels
# Each picture zooms on the changed wiring. The quadrant's DEF and lists are
# given to the top as a block, to draw its change in every quadrant instance.
METAL_ECO_PICTURE_QUADRANT ?= $(BUILD)/metal_eco/quadrant
METAL_ECO_PICTURE_TOP ?= $(BUILD)/metal_eco/tdca
METAL_ECO_PICTURE_QUADRANT_DEF ?= $(METAL_ECO_PICTURE_QUADRANT)/final.def
METAL_ECO_PICTURE_QUADRANT_LEF ?= $(METAL_ECO_PICTURE_QUADRANT)/tdca_quadrant.lef
METAL_ECO_PICTURE_QUADRANT_NETS ?= $(METAL_ECO_PICTURE_QUADRANT)/changed_nets.txt
METAL_ECO_PICTURE_QUADRANT_SPARES ?= $(METAL_ECO_PICTURE_QUADRANT)/used_spares.txt
METAL_ECO_PICTURE_TOP_DEF ?= $(METAL_ECO_PICTURE_TOP)/final.def
METAL_ECO_PICTURE_TOP_NETS ?= $(METAL_ECO_PICTURE_TOP)/changed_nets.txt
METAL_ECO_PICTURE_TOP_SPARES ?= $(METAL_ECO_PICTURE_TOP)/used_spares.txt
METAL_ECO_PICTURE_OUT ?= $(BUILD)/metal_eco
METAL_ECO_PICTURE_RUN = make metal-eco-pictures at commit $$(git describe --always --dirty)

.PHONY: metal-eco-pictures
metal-eco-pictures:
	$(PYTHON) scripts/metal_eco_picture.py --def $(METAL_ECO_PICTURE_QUADRANT_DEF) \
	  $(addprefix --lef ,$(LATE_BIN_PICTURE_LEFS)) --changed-nets $(METAL_ECO_PICTURE_QUADRANT_NETS) \
	  --used-spares $(METAL_ECO_PICTURE_QUADRANT_SPARES) --out $(METAL_ECO_PICTURE_OUT)/quadrant/metal_eco.png \
	  --title "tdca_quadrant routed, release 1.3 metal-only ECO" --run "$(METAL_ECO_PICTURE_RUN)"
	$(PYTHON) scripts/metal_eco_picture.py --def $(METAL_ECO_PICTURE_TOP_DEF) \
	  $(addprefix --lef ,$(LATE_BIN_PICTURE_LEFS)) --lef $(METAL_ECO_PICTURE_QUADRANT_LEF) \
	  --changed-nets $(METAL_ECO_PICTURE_TOP_NETS) --used-spares $(METAL_ECO_PICTURE_TOP_SPARES) \
	  --block-def $(METAL_ECO_PICTURE_QUADRANT_DEF) --block-changed-nets $(METAL_ECO_PICTURE_QUADRANT_NETS) \
	  --block-used-spares $(METAL_ECO_PICTURE_QUADRANT_SPARES) --out $(METAL_ECO_PICTURE_OUT)/tdca/metal_eco.png \
	  --title "tdca routed, release 1.3 metal-only ECO" --run "$(METAL_ECO_PICTURE_RUN)"

# Show the picture refusing a used spare that no changed net reaches
.PHONY: metal-eco-picture-case
metal-eco-picture-case:
	@mkdir -p $(BUILD)/checks
	@$(PYTHON) scripts/metal_eco_picture.py --def $(METAL_ECO_PICTURE_QUADRANT_DEF) \
	  $(addprefix --lef ,$(LATE_BIN_PICTURE_LEFS)) --changed-nets $(METAL_ECO_PICTURE_QUADRANT_NETS) \
	  --used-spares tests/cases/unjoined_spare.tsv --out $(BUILD)/checks/metal_eco_picture_case.png \
	  --run "make metal-eco-picture-case" > $(BUILD)/checks/metal_eco_picture_case.log; status=$$?; \
	cat $(BUILD)/checks/metal_eco_picture_case.log; \
	if [ $$status -eq 1 ] && grep -q '^metal_eco_picture: FAIL used spare spare_010_inv_2_0 has no pin on a changed net' \
	  $(BUILD)/checks/metal_eco_picture_case.log; then echo "metal_eco_picture: unjoined spare caught"; \
	else echo "metal_eco_picture: unjoined spare missed (exit $$status)"; exit 1; fi
