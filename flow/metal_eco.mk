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
