# Speed grades
# GRADE is empty for release 1.0 and names a grade otherwise (make GRADE=110).
# A grade builds the same RTL with the same scripts into a folder of its own,
# with its constraint values, settings and parasitics.

PYTHON ?= python3
SDC_DIR := $(BUILD)/sdc
SDC_MODES := func shift bist

# Each build's self-test mode reads that build's written functional file, so
# that sign-off reads no template
ifeq ($(GRADE),)
QUADRANT_SDC_VALUES := --set func_sdc=$(SDC_DIR)/quadrant/func.sdc
TOP_SDC_VALUES := --set func_sdc=$(SDC_DIR)/tdca/func.sdc
QUADRANT_GRADE_SETUP :=
TOP_GRADE_SETUP :=
QUADRANT_GRADE_ENV :=
TOP_GRADE_ENV :=
SYNTH_GRADE_ENV :=

else ifeq ($(GRADE),110)
# 110 MHz on the updated kit
# The converter codes, command stream and every other port keep release 1.0's
# budgets in ns, because the blocks outside do not speed up with this clock.
# The edge-switch bounds take the whole 4.0 ns limit, since the kit's rise in
# wire capacitance is now in the parasitics.
QUADRANT_SDC_VALUES := --set clk_core_period=9.09 --set clk_core_setup_uncertainty=0.273 \
  --set control_inside=7.09 --set reset_budget=5.2 --set reset_inside=3.89 \
  --set 'reset_wire=about 4.4 ns, measured on the top' --set edge_switch_bound=3.4 \
  --set 'edge_switch_margin=which with the top'"'"'s 0.6 ns of legs takes the 4.0 ns limit, on parasitics\n\# that hold the kit'"'"'s rise in wire capacitance.' \
  --set func_sdc=$(SDC_DIR)/quadrant/func.sdc
TOP_SDC_VALUES := --set clk_core_period=9.09 --set clk_core_setup_uncertainty=0.273 --set top_edge_bound=4.0 \
  --set 'top_edge_split=the\n\# quadrant'"'"'s 3.4 ns from pin to pin and 0.6 ns of legs, which takes the 4.0 ns\n\# limit on parasitics that hold the kit'"'"'s rise in wire capacitance.' \
  --set func_sdc=$(SDC_DIR)/tdca/func.sdc

# Updated parasitics, written from the installed kit
GRADE_PARASITICS := $(BUILD)/parasitics
GRADE_RC_FILES := $(GRADE_PARASITICS)/IHP_rcx_patterns.rules $(GRADE_PARASITICS)/setRC.tcl
GRADE_KIT_RULES ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
GRADE_KIT_SETRC ?= $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

$(GRADE_RC_FILES) &: scripts/scale_parasitics.py
	$(PYTHON) scripts/scale_parasitics.py --rules $(GRADE_KIT_RULES) --set-rc $(GRADE_KIT_SETRC) --out $(GRADE_PARASITICS)

QUADRANT_GRADE_SETUP := flow/quadrant/grade_110.tcl $(GRADE_RC_FILES)
TOP_GRADE_SETUP := flow/top/grade_110.tcl $(GRADE_RC_FILES)
QUADRANT_GRADE_ENV := GRADE_SETTINGS=flow/quadrant/grade_110.tcl RC_DIR=$(GRADE_PARASITICS)
TOP_GRADE_ENV := GRADE_SETTINGS=flow/top/grade_110.tcl RC_DIR=$(GRADE_PARASITICS)

# The edge-path script holds the bounds that include the kit's rise in wire capacitance
EDGE_BUDGET := update

# Synthesis bars the kit's banned cells too
SYNTH_GRADE_ENV := SYNTH_DONT_USE='sg13g2_sdfrbpq_1 sg13g2_sdfrbp_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 sg13g2_buf_16 sg13g2_inv_16'

else
$(error GRADE=$(GRADE) names no speed grade, use GRADE= or GRADE=110)
endif

# Write the build's constraints
# The writer rewrites a file only when its text changes, and the stages stamp
# them by content, so this runs on every call and redoes nothing by itself.
level_sdc = $(foreach mode,$(SDC_MODES),$(SDC_DIR)/$(1)/$(mode).sdc)

$(call level_sdc,quadrant) &: FORCE
	@$(PYTHON) scripts/write_sdc.py $(foreach mode,$(SDC_MODES),--template constraints/quadrant/$(mode).sdc) \
	  --out-dir $(SDC_DIR)/quadrant $(QUADRANT_SDC_VALUES)

$(call level_sdc,tdca) &: FORCE
	@$(PYTHON) scripts/write_sdc.py $(foreach mode,$(SDC_MODES),--template constraints/tdca/$(mode).sdc) \
	  --out-dir $(SDC_DIR)/tdca $(TOP_SDC_VALUES)

.PHONY: sdc
sdc: $(call level_sdc,quadrant) $(call level_sdc,tdca)

# Release 1.0's constraints against those of commit 247e7a6, by SHA-256
# The hand-off files are compared as they are. The files that sign-off reads
# are compared with each sourced SDC file put in place, since the self-test
# mode's file now reads the build's written functional file.
SDC_RELEASE_EXPANDED_SUMS := \
  quadrant/func.sdc:74f0f22a99048a96fa8398c7534ebdd75372aad5b09ee6baf6fc5909cd306bfe \
  quadrant/shift.sdc:675d9f989bf255d1aa72ae17622c5442e9774abbb8541b28be32a6de66b8a1ab \
  quadrant/bist.sdc:5a636dd81afc96c9edaa9f9864a64aafe3244947f48b5705b35572bb5971b730 \
  tdca/func.sdc:af90278c0061f101768e3b73085a512757a4882d56b29a7b601f0d55fd72809d \
  tdca/shift.sdc:63e3b3085ec9be1fb041c644cdcbaa6e41b295b26c21c9ea5df7f053e61c3e93 \
  tdca/bist.sdc:5dc697d317b9bd317d23ef6f3b83b9d1e96b00391f6263c10bc1d0b848e5c2d4
SDC_RELEASE_SUMS := \
  quadrant/func.sdc:74f0f22a99048a96fa8398c7534ebdd75372aad5b09ee6baf6fc5909cd306bfe \
  quadrant/shift.sdc:675d9f989bf255d1aa72ae17622c5442e9774abbb8541b28be32a6de66b8a1ab \
  quadrant/bist.sdc:772333731bbf58851aec64707d15f9a6b785edcde718b7aa390f85535cdb252a \
  tdca/func.sdc:af90278c0061f101768e3b73085a512757a4882d56b29a7b601f0d55fd72809d \
  tdca/shift.sdc:63e3b3085ec9be1fb041c644cdcbaa6e41b295b26c21c9ea5df7f053e61c3e93 \
  tdca/bist.sdc:027605e5f1b222aee76163cad4a2a1008885e437b1f5734fd3c7407813cd43f4

.PHONY: sdc-release-check sdc-release-case
sdc-release-check:
	@test -z "$(GRADE)" || { echo "compare_sdc: FAIL, run without GRADE"; exit 1; }
	@$(MAKE) --no-print-directory sdc
	$(PYTHON) scripts/compare_sdc.py --dir $(SDC_DIR) --release "commit 247e7a6" --expand \
	  $(addprefix --expect ,$(SDC_RELEASE_EXPANDED_SUMS))

# Show the comparison failing on a copy with one period changed
sdc-release-case: sdc
	@rm -rf $(BUILD)/checks/sdc_case && mkdir -p $(BUILD)/checks/sdc_case && cp -r $(SDC_DIR)/quadrant $(SDC_DIR)/tdca $(BUILD)/checks/sdc_case/
	@sed -i 's/-period 10.0 /-period 9.09 /' $(BUILD)/checks/sdc_case/quadrant/func.sdc
	@$(PYTHON) scripts/compare_sdc.py --dir $(BUILD)/checks/sdc_case --release "commit 247e7a6" --expand \
	  $(addprefix --expect ,$(SDC_RELEASE_EXPANDED_SUMS)) > $(BUILD)/checks/sdc_case.log; \
	status=$$?; cat $(BUILD)/checks/sdc_case.log; \
	if [ $$status -eq 1 ] && grep -q 'quadrant/func.sdc DIFFERS' $(BUILD)/checks/sdc_case.log; then \
	  echo "compare_sdc: changed period caught"; else echo "compare_sdc: changed period missed"; exit 1; fi

# Release 1.0's hand-off constraints against the same text
.PHONY: handoff-sdc-check
handoff-sdc-check:
	@test -z "$(GRADE)" || { echo "compare_sdc: FAIL, run without GRADE"; exit 1; }
	$(PYTHON) scripts/compare_sdc.py --dir $(BUILD)/handoff/sdc --release "commit 247e7a6" \
	  $(addprefix --expect ,$(patsubst quadrant/%,tdca_quadrant_%,$(patsubst tdca/%,tdca_%,$(SDC_RELEASE_SUMS))))
