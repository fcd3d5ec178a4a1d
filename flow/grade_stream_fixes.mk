# Stream fixes of the 110 MHz grade
# Release 1.4's four mends at the top's ports, on the grade's frozen RTL. The
# top is synthesized and laid out again by the grade's own flow and settings,
# around the grade's quadrant, which stays as it is. The targets run within
# the grade's build, whose constraints and parasitics they take.

GRADE_FIXES_TARGETS := grade-stream-fixes-sources grade-stream-fixes-synth grade-stream-fixes
.PHONY: $(GRADE_FIXES_TARGETS)

ifneq ($(GRADE),110)
$(GRADE_FIXES_TARGETS):
	$(MAKE) --no-print-directory GRADE=110 $@

else
GRADE_FIXES := $(BUILD)/stream_fixes
GRADE_FIXES_SRC := $(GRADE_FIXES)/src
GRADE_FIXES_PATCHES := eco/grade_stream_fixes/rtl.patch eco/grade_stream_fixes/bench.patch
GRADE_FIXES_DESIGN := designs/tdca_110_stream_fixes.json
GRADE_FIXES_TOP_RTL = $(call read_json,$(GRADE_FIXES_DESIGN),["files"])
GRADE_FIXES_SYNTH := $(GRADE_FIXES)/synth
GRADE_FIXES_TOP := $(GRADE_FIXES)/tdca

# Copy the frozen sources and apply the grade's patches
$(GRADE_FIXES_SRC)/patched.stamp: FORCE
	$(call update_stamp,$(shell find rtl tb model -type f | sort) $(GRADE_FIXES_PATCHES))

$(GRADE_FIXES_SRC)/applied: $(GRADE_FIXES_SRC)/patched.stamp
	rm -rf $(GRADE_FIXES_SRC)/rtl $(GRADE_FIXES_SRC)/tb $(GRADE_FIXES_SRC)/model $@
	cp -r rtl tb model $(GRADE_FIXES_SRC)/
	for patch in $(GRADE_FIXES_PATCHES); do \
	  echo "grade stream fixes: applying $$patch"; \
	  patch -d $(GRADE_FIXES_SRC) -p1 --forward --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
	done
	touch $@

grade-stream-fixes-sources: $(GRADE_FIXES_SRC)/applied

# Synthesize the patched top with the grade's constraints and cell list
$(GRADE_FIXES_SYNTH)/synth.stamp: $(GRADE_FIXES_SRC)/applied $(SDC_DIR)/tdca/func.sdc FORCE
	$(call update_stamp,$(GRADE_FIXES_SRC)/applied $(GRADE_FIXES_TOP_RTL) $(SDC_DIR)/tdca/func.sdc \
	  tools/synth.tcl tools/tools.mk flow/grade.mk)

$(GRADE_FIXES_SYNTH)/synth.v: $(GRADE_FIXES_SYNTH)/synth.stamp
	rm -rf $(@D)/stages
	$(SYNTH_GRADE_ENV) SYNTH_SDC=$(SDC_DIR)/tdca/func.sdc \
	  $(call SYNTHESIZE,tdca,$(@D),$(GRADE_FIXES_TOP_RTL)) 2>&1 | tee $(@D)/synth.log

grade-stream-fixes-synth: $(GRADE_FIXES_SYNTH)/synth.v

.SECONDARY: $(GRADE_FIXES_SYNTH)/synth.stamp

# Lay out the new top with the grade's top flow, views and picture
GRADE_FIXES_TOP_VARS = TOP_RESULTS=$(GRADE_FIXES_TOP) TOP_NETLIST=$(GRADE_FIXES_SYNTH)/synth.v

grade-stream-fixes: $(GRADE_FIXES_SYNTH)/synth.v
	$(MAKE) --no-print-directory $(GRADE_FIXES_TOP_VARS) top-final top-views $(GRADE_FIXES_TOP)/3_place.check
endif
