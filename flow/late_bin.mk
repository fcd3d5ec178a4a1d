# Late-hit bin, release 1.2
# A functional ECO on release 1.0's ECO'd layouts. The patched RTL, bench and
# model are built in a copy, so that rtl/, tb/ and model/ stay frozen.

LATE_BIN := build/late_bin
LATE_BIN_SRC := $(LATE_BIN)/src
LATE_BIN_PATCHES := eco/late_bin/rtl.patch eco/late_bin/bench.patch
LATE_BIN_QUADRANT_RTL = $(call read_json,designs/quadrant_late_bin.json,["files"])
LATE_BIN_TOP_RTL = $(call read_json,designs/tdca_late_bin.json,["files"])
LATE_BIN_DONT_USE := sg13g2_sdfrbpq_1 sg13g2_sdfrbp_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 \
  sg13g2_dlygate4sd3_1 sg13g2_buf_16 sg13g2_inv_16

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
	  $(SDC_DIR)/$*/func.sdc tools/synth.tcl tools/tools.mk)

$(LATE_BIN)/%/synth.v: $(LATE_BIN)/%/synth.stamp
	rm -rf $(@D)/stages
	SYNTH_DONT_USE='$(LATE_BIN_DONT_USE)' SYNTH_SDC=$(SDC_DIR)/$*/func.sdc \
	  $(call SYNTHESIZE,$*,$(@D),$(if $(filter quadrant,$*),$(LATE_BIN_QUADRANT_RTL),$(LATE_BIN_TOP_RTL))) 2>&1 | tee $(@D)/synth.log

late-bin-synth: $(LATE_BIN)/quadrant/synth.v $(LATE_BIN)/tdca/synth.v

.SECONDARY: $(LATE_BIN)/quadrant/synth.stamp $(LATE_BIN)/tdca/synth.stamp
