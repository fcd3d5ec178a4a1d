# tdca build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# Release 1.0 builds in build/, a speed grade in build/grade_NAME/
GRADE ?=
BUILD := build$(if $(GRADE),/grade_$(GRADE))

all: synth

include tools/tools.mk
include flow/grade.mk
include tools/sim_checks.mk
include tools/proofs.mk
include tools/late_bin_equiv.mk
include tools/metal_eco_equiv.mk
include scripts/proofs.mk
-include flow/flow.mk
-include flow/route.mk
-include flow/top_route.mk
-include flow/eco.mk
-include flow/late_bin.mk
-include flow/metal_eco.mk
-include flow/stream_fixes.mk
-include flow/grade_stream_fixes.mk
-include flow/handoff.mk
-include flow/signoff.mk
include scripts/checks.mk
include scripts/edge_trace.mk
include scripts/scan_checks.mk
include scripts/eco_checks.mk
include scripts/views.mk
include scripts/late_bin_checks.mk
include scripts/metal_eco_lane.mk
include scripts/metal_eco_bench.mk
include scripts/metal_eco_checks.mk
include scripts/stream_fixes_lane.mk
include scripts/grade_stream_fixes_lane.mk

# Sources, as the design files list them
read_json = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))$(2)))' $(1))
TOP_RTL := $(call read_json,design.json,["files"])
QUADRANT_RTL := $(call read_json,designs/quadrant.json,["files"])
BENCH_FILES := $(call read_json,design.json,["bench"]["files"])

QUADRANT_MEMORIES := RM_IHPSG13_2P_1024x32_c2_bm_bist
TOP_MEMORIES := RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

.PHONY: all synth synth-quadrant synth-tdca equiv equiv-quadrant bench early early-quadrant early-tdca \
  checks checks-quadrant checks-tdca clean FORCE

# Content stamps
# A stamp is rewritten only when the hash of its inputs changes, so a stage
# is redone for new content and never for a new date alone.
define update_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

# Synthesis
synth: synth-quadrant synth-tdca
synth-quadrant: $(BUILD)/quadrant/synth.v
synth-tdca: $(BUILD)/tdca/synth.v

$(BUILD)/quadrant/synth.stamp: $(SDC_DIR)/quadrant/func.sdc FORCE
	$(call update_stamp,$(QUADRANT_RTL) $(SDC_DIR)/quadrant/func.sdc tools/synth.tcl tools/tools.mk)

$(BUILD)/tdca/synth.stamp: $(SDC_DIR)/tdca/func.sdc FORCE
	$(call update_stamp,$(TOP_RTL) $(SDC_DIR)/tdca/func.sdc tools/synth.tcl tools/tools.mk)

$(BUILD)/%/synth.v: $(BUILD)/%/synth.stamp
	rm -rf $(@D)/stages
	$(SYNTH_GRADE_ENV) SYNTH_SDC=$(SDC_DIR)/$*/func.sdc $(call SYNTHESIZE,$*,$(@D),$(if $(filter quadrant,$*),$(QUADRANT_RTL),$(TOP_RTL))) 2>&1 | tee $(@D)/synth.log

# Equivalence of the quadrant's netlist with its RTL
equiv: equiv-quadrant
equiv-quadrant: $(BUILD)/quadrant/equiv/passed

$(BUILD)/quadrant/equiv.stamp: $(BUILD)/quadrant/synth.v FORCE
	$(call update_stamp,$(BUILD)/quadrant/synth.v $(QUADRANT_RTL) tools/equiv.yaml tools/tools.mk)

$(BUILD)/quadrant/equiv/passed: $(BUILD)/quadrant/equiv.stamp
	rm -rf $(@D) && mkdir -p $(@D)/in
	cp $(BUILD)/quadrant/synth.v $(@D)/in/synth.v
	cp -r $(BUILD)/quadrant/stages $(@D)/in/stages
	$(call WRITE_REFERENCE,tdca_quadrant,$(QUADRANT_MEMORIES),$(@D)/in/ref.v,$(QUADRANT_RTL)) 2>&1 | tee $(@D)/reference.log
	sed -e 's|@TOP@|tdca_quadrant|g' -e 's|@CLOCKS@|clk_core|g' -e 's|@THREADS@|$(THREADS)|g' \
	  -e 's|@LIBERTY@|$(STDCELL_SLOW_LIB), $(call MEMORY_SLOW_LIBS,$(QUADRANT_MEMORIES))|' tools/equiv.yaml > $(@D)/job.yaml
	$(call CHECK_EQUIVALENCE,$(@D),job.yaml) 2>&1 | tee $(@D)/equiv.log
	touch $@

# Bench, every run of design.json on the RTL
bench: $(BUILD)/bench/files.f
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' | \
	  while read -r plusargs; do \
	    echo "bench: $$plusargs"; \
	    $(call SIMULATE,tdca_tb,$<,$$plusargs +period_ns=10) || exit 1; \
	  done

$(BUILD)/bench/files.f: FORCE
	@mkdir -p $(@D)
	printf -- '-v %s\n' $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v > $@
	printf '%s\n' $(TOP_RTL) $(BENCH_FILES) >> $@

# Early sign-off of each level's constraints, on its netlist
early: early-quadrant early-tdca

early-quadrant: $(BUILD)/quadrant/synth.v sdc
	signoff run signoff/quadrant.toml --early $< --out $(BUILD)/early/quadrant

early-tdca: $(BUILD)/tdca/synth.v sdc
	signoff run signoff/tdca.toml --early $< --out $(BUILD)/early/tdca

# Locked files and design description
checks: checks-quadrant checks-tdca

checks-quadrant: sdc
	signoff run signoff/quadrant.toml --only lock,design --out $(BUILD)/checks/quadrant

checks-tdca: sdc
	signoff run signoff/tdca.toml --only lock,design --out $(BUILD)/checks/tdca

# Stage checks of the placed quadrant
# The stage fails on a constraint that matches nothing, an unconstrained
# endpoint or input, a supply pin on no net or a macro out of place.
STAGE_CHECK_FAIL := 'not found|does nothing|^Warning: There (is|are)|^check: FAIL'

stage-check-quadrant: $(BUILD)/quadrant/4_place.odb $(call level_sdc,quadrant)
	@mkdir -p $(BUILD)/checks/stage
	@for mode in func shift bist; do \
	  echo "stage-check: quadrant $$mode"; \
	  STAGE_DB=$< STAGE_SDC=$(SDC_DIR)/quadrant/$$mode.sdc RESULTS=$(BUILD)/checks/stage \
	    $(ROUTER) flow/check_stage.tcl > $(BUILD)/checks/stage/quadrant_$$mode.log 2>&1 || exit 1; \
	  if grep -E $(STAGE_CHECK_FAIL) $(BUILD)/checks/stage/quadrant_$$mode.log; then \
	    echo "stage-check: quadrant $$mode failed"; exit 1; fi; \
	done
	@echo "stage-check: quadrant passed in every mode"

# Equivalence of the placed quadrant's netlist with its RTL, scan held off
equiv-placed: $(BUILD)/quadrant/equiv_placed/passed

$(BUILD)/quadrant/equiv_placed/passed: $(BUILD)/quadrant/4_place.odb $(BUILD)/quadrant/synth.v
	rm -rf $(@D) && mkdir -p $(@D)/in
	STAGE_DB=$< NETLIST=$(@D)/placed_full.v $(ROUTER) flow/write_netlist.tcl > $(@D)/netlist.log 2>&1
	python3 scripts/drop_ports.py $(@D)/placed_full.v $(@D)/in/placed.v --port scan_out
	cp -r $(BUILD)/quadrant/stages $(@D)/in/stages
	$(call WRITE_REFERENCE_WITHOUT,tdca_quadrant,$(QUADRANT_MEMORIES),$(@D)/in/ref.v,scan_out,$(QUADRANT_RTL)) \
	  > $(@D)/reference.log 2>&1
	sed -e 's|@TOP@|tdca_quadrant|g' -e 's|@CLOCKS@|clk_core|g' -e 's|@THREADS@|$(THREADS)|g' \
	  -e 's|@LIBERTY@|$(STDCELL_SLOW_LIB), $(call MEMORY_SLOW_LIBS,$(QUADRANT_MEMORIES))|' \
	  tools/equiv_placed.yaml > $(@D)/job.yaml
	$(call CHECK_EQUIVALENCE,$(@D),job.yaml) > $(@D)/equiv.log 2>&1 || { tail -n 20 $(@D)/equiv.log; exit 1; }
	tail -n 3 $(@D)/equiv.log
	touch $@

# Early sign-off of the placed quadrant
early-placed: $(BUILD)/quadrant/4_place.odb sdc
	signoff run signoff/quadrant.toml --early $(BUILD)/quadrant/4_place.def --out $(BUILD)/early/quadrant_placed

# Early sign-off of the top, timing the quadrants by their placed views
early-tdca-placed: $(BUILD)/tdca/synth.v quadrant-abstract sdc
	signoff run signoff/tdca.toml --early $(BUILD)/tdca/synth.v -D quadrant_view=tdca_quadrant_placed \
	  --out $(BUILD)/early/tdca_placed

# Bad inputs that the project's own checks must refuse
stage-check-case: $(BUILD)/quadrant/4_place.odb
	@mkdir -p $(BUILD)/checks/stage
	STAGE_DB=$< STAGE_SDC=tests/cases/unmatched_constraint.sdc RESULTS=$(BUILD)/checks/stage \
	  $(ROUTER) flow/check_stage.tcl > $(BUILD)/checks/stage/bad_case.log 2>&1 || true
	@if grep -E $(STAGE_CHECK_FAIL) $(BUILD)/checks/stage/bad_case.log; then \
	  echo "stage-check: bad constraint refused, as it must be"; \
	else echo "stage-check: bad constraint was not refused"; exit 1; fi

floorplan-check-case: $(BUILD)/quadrant/4_place.odb
	@mkdir -p $(BUILD)/checks/floorplan
	python3 tests/cases/flipped_sram.py --def $(BUILD)/quadrant/4_place.def \
	  --out $(BUILD)/checks/floorplan/flipped.def

# Window cases of the late-hit bin, regenerated by the patched model
LATE_BIN_CASES := $(LATE_BIN)/cases

late-bin-cases-check: late-bin-sources
	rm -rf $(LATE_BIN_CASES) && mkdir -p $(LATE_BIN_CASES)/generated
	python3 $(LATE_BIN_SRC)/model/make_cases.py --out $(LATE_BIN_CASES)/generated
	python3 scripts/compare_cases.py --committed tests/cases --generated $(LATE_BIN_CASES)/generated \
	  --owned 'window_*.hex' --owned 'cuts_*.hex' --owned 'late_bin_window_*.hex'

late-bin-cases-case: late-bin-cases-check
	rm -rf $(LATE_BIN_CASES)/changed
	python3 tests/cases/late_bin_changed_count.py --out $(LATE_BIN_CASES)/changed
	@python3 scripts/compare_cases.py --committed $(LATE_BIN_CASES)/changed --generated $(LATE_BIN_CASES)/generated \
	  > $(LATE_BIN_CASES)/changed.log 2>&1; status=$$?; grep FAIL $(LATE_BIN_CASES)/changed.log; \
	if [ $$status -ne 1 ] || ! grep -q 'FAIL, .*late_bin_window_readout.hex differs: line 595 ' $(LATE_BIN_CASES)/changed.log; then \
	  echo "compare_cases: changed count missed (exit $$status)"; exit 1; fi; \
	echo "compare_cases: changed count refused, as it must be"

# Continuous integration
# The function checks (bench, coverage, mutants) judge RTL and bench alone; the flow runs through
# placement of the quadrant, whose netlist is proved against the RTL. The late-bin
# routed equivalence case takes a minute and a half, so it runs in make signoff.
CI_CORES ?= 6

ci-model:
	python3 -m pytest -q tests/test_model.py

ci-function-quadrant: sdc
	signoff run signoff/quadrant.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out $(BUILD)/ci/quadrant

ci-function-tdca: sdc
	signoff run signoff/tdca.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out $(BUILD)/ci/tdca

# The late-hit bin's design and bench checks at both levels. Its coverage and
# mutants, which would add about nine minutes a level, run in make signoff.
# Its sign-off configurations name the ECO's parasitics, which must exist even here.
ci-function-late-bin: sdc late-bin-sources $(ECO_RULES)
	signoff run signoff/quadrant_late_bin.toml --only lock,design,bench -j $(CI_CORES) \
	  --out $(BUILD)/ci/quadrant_late_bin
	signoff run signoff/tdca_late_bin.toml --only lock,design,bench -j $(CI_CORES) \
	  --out $(BUILD)/ci/tdca_late_bin

# The metal-only ECO's design checks at both levels, and its bench once: both
# levels run the same top-level bench, so the quadrant's would repeat it
ci-function-metal-eco: sdc metal-eco-sources $(ECO_RULES)
	signoff run signoff/quadrant_metal_eco.toml --only lock,design -j $(CI_CORES) \
	  --out $(BUILD)/ci/quadrant_metal_eco
	signoff run signoff/tdca_metal_eco.toml --only lock,design,bench -j $(CI_CORES) \
	  --out $(BUILD)/ci/tdca_metal_eco

# Release 1.4's design checks at both levels, and its bench once at the top
ci-function-stream-fixes: sdc stream-fixes-sources $(ECO_RULES)
	signoff run signoff/quadrant_stream_fixes.toml --only lock,design -j $(CI_CORES) \
	  --out $(BUILD)/ci/quadrant_stream_fixes
	signoff run signoff/tdca_stream_fixes.toml --only lock,design,bench -j $(CI_CORES) \
	  --out $(BUILD)/ci/tdca_stream_fixes

# The 110 MHz grade's stream fixes: the design check of the grade's quadrant
# and the design and bench checks of the new top. Their configurations name the
# grade's constraints and parasitics, which must exist even here.
ci-function-grade-stream-fixes: grade-stream-fixes-sources
	$(MAKE) --no-print-directory GRADE=110 sdc build/grade_110/parasitics/IHP_rcx_patterns.rules
	signoff run signoff/quadrant_110.toml --only lock,design -j $(CI_CORES) --out $(BUILD)/ci/quadrant_110
	signoff run signoff/tdca_110_stream_fixes.toml --only lock,design,bench -j $(CI_CORES) \
	  --out $(BUILD)/ci/tdca_110_stream_fixes

ci-flow: quadrant-place quadrant-check stage-check-quadrant equiv-placed early-placed early-tdca-placed

ci-cases: stage-check-case floorplan-check-case pin-order-case eco-cases sdc-release-check sdc-release-case release-layouts-case gate-bench-case \
  spares-case spare-flops-case late-bin-changes-case late-bin-equiv-case late-bin-cases-check late-bin-cases-case

# Release 1.4's sources hold the patches of releases 1.2 and 1.3, so its
# design and bench checks stand for theirs, whose targets stay for their own use.
ci: ci-model ci-flow ci-cases ci-function-quadrant ci-function-tdca ci-function-stream-fixes ci-function-grade-stream-fixes
	@echo "ci: every step passed"

.PHONY: stage-check-quadrant equiv-placed early-placed early-tdca-placed stage-check-case floorplan-check-case \
  late-bin-cases-check late-bin-cases-case ci ci-model ci-function-quadrant ci-function-tdca ci-function-late-bin \
  ci-function-metal-eco ci-function-stream-fixes ci-function-grade-stream-fixes \
  ci-flow ci-cases

clean:
	rm -rf $(BUILD)/quadrant/synth* $(BUILD)/quadrant/stages $(BUILD)/quadrant/equiv \
	  $(BUILD)/tdca/synth* $(BUILD)/tdca/stages $(BUILD)/bench $(BUILD)/early $(BUILD)/checks

FORCE:
