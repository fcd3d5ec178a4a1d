# Full build, sign-off and the project's own checks

SIGNOFF_RESULTS ?= $(BUILD)/signoff
SIGNOFF_LOGS := $(BUILD)/signoff_logs
SIGNOFF_JOBS ?= 2
# Release 1.4 and the 110 MHz grade's stream fixes by default; the lanes of
# releases 1.0 to 1.3 run when named
SIGNOFF_LANES ?= stream-fixes grade-stream-fixes
# Two top sign-offs at a time, each slot held by a lock in the log folder
TOP_SIGNOFF_SLOTS ?= 2
TOP_SIGNOFF_RUN = scripts/top_slot.sh $(SIGNOFF_LOGS) $(TOP_SIGNOFF_SLOTS) signoff run
TECH_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
PYTHON ?= python3

# The steps call make through a variable of their own, so that 'make -n signoff'
# prints the recipe and starts no sign-off run.
SIGNOFF_MAKE = $(MAKE) --no-print-directory

.PHONY: signoff current-density current-density-quadrant current-density-tdca current-density-case

# Current density of each level's grid, from sign-off's ir currents
current-density: current-density-quadrant current-density-tdca

current-density-quadrant current-density-tdca: current-density-%:
	$(PYTHON) scripts/current_density.py --ir $(SIGNOFF_RESULTS)/$*/ir \
	  --def $(SIGNOFF_RESULTS)/$*/layout/final.def --tech-lef $(TECH_LEF) --level $*

# Show the density check failing on a strap over its limit
current-density-case:
	@mkdir -p $(SIGNOFF_LOGS)
	$(PYTHON) tests/cases/overloaded_strap.py --out $(SIGNOFF_LOGS)/overloaded_strap
	@$(PYTHON) scripts/current_density.py --ir $(SIGNOFF_LOGS)/overloaded_strap/ir \
	  --def $(SIGNOFF_LOGS)/overloaded_strap/grid.def --tech-lef $(TECH_LEF) --level case; status=$$?; \
	if [ $$status -eq 1 ]; then echo "current_density: overloaded strap caught"; \
	else echo "current_density: overloaded strap missed (exit $$status)"; exit 1; fi

# Every step runs, whatever the ones before it gave, and the verdict comes at the end.
# Sign-off exits 0 for OPEN and PARTIAL, so its steps are judged by their verdict line.
# The frozen build and the ECO run side by side once both layouts exist, each
# lane one sign-off at a time. The ECO's own checks take its layouts, its
# sign-off's netlists and parasitics, and folders of their own.
ECO_SIGNOFF_RESULTS ?= $(SIGNOFF_RESULTS)/eco
SIGNOFF_RELEASE ?= --release
ECO_CHECK_VARS = QUADRANT_FINAL_DEF=$(BUILD)/eco/quadrant/final.def TOP_FINAL_DEF=$(BUILD)/eco/tdca/final.def \
  CHECK_QUADRANT_LEF=$(BUILD)/eco/quadrant/tdca_quadrant.lef \
  SIGNOFF_RESULTS=$(ECO_SIGNOFF_RESULTS) CHECK_RESULTS=$(BUILD)/timing_checks_eco \
  SCAN_QUADRANT_DEF=$(BUILD)/eco/quadrant/final.def SCAN_TOP_DEF=$(BUILD)/eco/tdca/final.def \
  SCAN_QUADRANT_LEF=$(BUILD)/eco/quadrant/tdca_quadrant.lef SCAN_WORK=$(BUILD)/checks/scan_eco \
  RESET_X_NETLISTS="$(ECO_SIGNOFF_RESULTS)/tdca/layout/final.v $(ECO_SIGNOFF_RESULTS)/quadrant/layout/final.v" \
  RESET_X_WORK=$(BUILD)/checks/reset_x_eco EDGE_BUDGET=update \
  ECO_QUADRANT_NETLIST=$(ECO_SIGNOFF_RESULTS)/quadrant/layout/final.v ECO_TDCA_NETLIST=$(ECO_SIGNOFF_RESULTS)/tdca/layout/final.v

# The 110 MHz grade builds in a folder of its own, with its own make call
GRADE_BUILD := $(BUILD)/grade_110
GRADE_MAKE = $(MAKE) --no-print-directory GRADE=110 BUILD=$(GRADE_BUILD)
GRADE_SIGNOFF_RESULTS := $(GRADE_BUILD)/signoff
# The grade takes the release bars only while the pending list holds no row of it
GRADE_RELEASE = $(if $(shell grep -E '^(quadrant_110|tdca_110|grade_110)' signoff/pending),,$(SIGNOFF_RELEASE))
GRADE_CHECK_VARS = SCAN_QUADRANT_DEF=$(GRADE_BUILD)/quadrant/final.def SCAN_TOP_DEF=$(GRADE_BUILD)/tdca/final.def \
  RESET_X_NETLISTS="$(GRADE_SIGNOFF_RESULTS)/tdca/layout/final.v $(GRADE_SIGNOFF_RESULTS)/quadrant/layout/final.v" \
  ECO_QUADRANT_DEF=$(GRADE_BUILD)/quadrant/final.def ECO_TDCA_DEF=$(GRADE_BUILD)/tdca/final.def \
  ECO_QUADRANT_NETLIST=$(GRADE_SIGNOFF_RESULTS)/quadrant/layout/final.v \
  ECO_TDCA_NETLIST=$(GRADE_SIGNOFF_RESULTS)/tdca/layout/final.v

# The late-bin ECO of release 1.2 takes the release bars only while the pending list holds no row of it
LATE_BIN_RELEASE = $(if $(shell grep -E '^(quadrant_late_bin|tdca_late_bin)' signoff/pending),,$(SIGNOFF_RELEASE))

# The metal-only ECO of release 1.3 takes the release bars only while the pending list holds no row of it
METAL_ECO_RELEASE = $(if $(shell grep -E '^(quadrant_metal_eco|tdca_metal_eco)' signoff/pending),,$(SIGNOFF_RELEASE))

# The grade's stream fixes sign off the grade's quadrant again, and the new top.
# Their results stay under build/signoff, where the top's check of its levels
# finds the quadrant's verdict.
GRADE_FIXES_SIGNOFF_RESULTS := $(SIGNOFF_RESULTS)/grade_stream_fixes

# Release 1.4 takes the release bars only while the pending list holds no row of it
STREAM_FIXES_RELEASE = $(if $(shell grep -E '^(quadrant_stream_fixes|tdca_stream_fixes)' signoff/pending),,$(SIGNOFF_RELEASE))

# Release 1.0's four layouts, by the first 12 hex digits of each DEF's SHA-256 in a clean build of commit 247e7a6
RELEASE_LAYOUTS_ROOT ?= $(BUILD)
RELEASE_LAYOUTS ?= quadrant/final.def:e8a6bdb386ff tdca/final.def:27663430aa6f \
  eco/quadrant/final.def:531e15e40381 eco/tdca/final.def:299f7b73c28f

# Release 1.1's grade and release 1.2's late-bin layouts, the same way; release
# 1.1's come from a clean build of commit 995d44a, whose flow for the grade is
# that of release 1.1's commit c302596
RELEASE_NAME ?= 1.0
GRADE_LAYOUTS ?= grade_110/quadrant/final.def:0fbb8fcd8f8d grade_110/tdca/final.def:735e5b0cb8f6
LATE_BIN_LAYOUTS ?= late_bin/quadrant/final.def:87c689713538 late_bin/tdca/final.def:9c9058ec7c99
# Release 1.3's quadrant, which release 1.4 keeps, and its top, the same way
METAL_ECO_LAYOUTS ?= metal_eco/quadrant/final.def:ca318db9e6f9 metal_eco/tdca/final.def:ed51265a8487

# Release 1.4 needs the quadrant's chain of releases 1.0 to 1.3 and release
# 1.0's top, whose pin order its own top keeps, but no earlier top's ECO
STREAM_FIXES_BASE_LAYOUTS ?= quadrant/final.def:e8a6bdb386ff tdca/final.def:27663430aa6f eco/quadrant/final.def:531e15e40381
STREAM_FIXES_LATE_BIN_LAYOUTS ?= late_bin/quadrant/final.def:87c689713538
STREAM_FIXES_METAL_ECO_LAYOUTS ?= metal_eco/quadrant/final.def:ca318db9e6f9

.PHONY: release-layouts-check release-layouts-case
release-layouts-check:
	@failed=0; \
	for pair in $(RELEASE_LAYOUTS); do \
	  file=$(RELEASE_LAYOUTS_ROOT)/$${pair%%:*}; want=$${pair#*:}; \
	  if [ ! -s $$file ]; then echo "release_layouts: no $$file"; failed=1; continue; fi; \
	  got=$$(sha256sum $$file | cut -c1-12); \
	  if [ "$$got" = "$$want" ]; then echo "release_layouts: $$file $$got equals release $(RELEASE_NAME)"; \
	  else echo "release_layouts: $$file $$got DIFFERS from release $(RELEASE_NAME)'s $$want"; failed=1; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "release_layouts: FAIL"; exit 1; fi; \
	echo "release_layouts: PASS, release $(RELEASE_NAME)'s layouts are unchanged"

# Show the comparison failing on a layout with one line changed
release-layouts-case:
	@rm -rf $(BUILD)/checks/release_layouts && mkdir -p $(BUILD)/checks/release_layouts
	@root=$(BUILD)/checks/release_layouts; printf 'DESIGN tdca_quadrant ;\n' > $$root/a.def; \
	printf 'DESIGN tdca ;\n' > $$root/b.def; \
	pairs="a.def:$$(sha256sum $$root/a.def | cut -c1-12) b.def:$$(sha256sum $$root/b.def | cut -c1-12)"; \
	echo 'COMPONENTS 0 ;' >> $$root/b.def; \
	$(MAKE) --no-print-directory release-layouts-check RELEASE_LAYOUTS_ROOT=$$root RELEASE_LAYOUTS="$$pairs" \
	  > $$root/run.log 2>&1; status=$$?; cat $$root/run.log; \
	if [ $$status -ne 0 ] && grep -q 'b.def .* DIFFERS' $$root/run.log && grep -q 'a.def .* equals' $$root/run.log; then \
	  echo "release_layouts: changed layout caught"; else echo "release_layouts: changed layout missed"; exit 1; fi

# The late-bin ECO of release 1.2 and the metal-only ECO of release 1.3 run in
# lanes of their own with their own checks. At most two tops are signed off at
# once (TOP_SIGNOFF_RUN waits for a free slot), while quadrants and checks go
# on beside them. A first late-bin top, whose rows had a gap, took 27 GB and
# 76 minutes in its rule check; the final one took the machine to 10.5 GB.
# Five at once could pass 48 GB.
# SIGNOFF_LANES chooses the lanes: frozen (release 1.0's frozen build), eco
# (its ECO), grade (release 1.1's 110 MHz grade), late-bin (release 1.2) and
# metal-eco (release 1.3), stream-fixes (release 1.4, a new top around
# release 1.3's quadrant) and grade-stream-fixes (the 110 MHz grade's new top
# with the same mends, around the grade's quadrant).
# The layouts that a lane needs are built first in any case, and release 1.0's
# checksum and constraint comparisons always run.
# The bench of release 1.0's ECO'd top reads the ECO lane's sign-off netlist,
# so it runs once every lane has ended.
signoff:
	@rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS); \
	summary=$(SIGNOFF_LOGS)/summary.txt; : > $$summary; \
	step() { \
	  name=$$1; shift; log=$(SIGNOFF_LOGS)/$$name.log; \
	  echo "signoff: $$name started, log $$log"; start=$$(date +%s); \
	  if "$$@" > $$log 2>&1; then result=PASS; else result=FAIL; fi; \
	  verdict=$$(grep -a '^SIGNOFF ' $$log | tail -n 1); \
	  if case " $$* " in *" signoff run "*) true;; *) false;; esac; then \
	    case "$$verdict" in "SIGNOFF PASS"*) ;; "SIGNOFF OPEN"*) result=OPEN;; *) result=FAIL;; esac; \
	    detail="$$verdict"; \
	  else \
	    detail=$$(grep -a -E 'PASS|FAIL|[Ff]ailed|Error' $$log | tail -n 1 | cut -c1-110); \
	    [ -n "$$detail" ] || detail=$$(tail -n 1 $$log | cut -c1-110); \
	  fi; \
	  line=$$(printf '%-30s %-5s %5ss  %s' "$$name" "$$result" "$$(( $$(date +%s) - start ))" "$$detail"); \
	  echo "$$line" >> $$summary; echo "signoff: $$line"; \
	}; \
	lane() { case " $(SIGNOFF_LANES) " in *" $$1 "*) return 0;; *) return 1;; esac; }; \
	for name in $(SIGNOFF_LANES); do \
	  case $$name in frozen|eco|grade|late-bin|metal-eco|stream-fixes|grade-stream-fixes) ;; \
	    *) echo "signoff: no lane $$name"; exit 1;; esac; \
	done; \
	lanes=""; \
	earlier=0; for name in $(SIGNOFF_LANES); do case $$name in stream-fixes|grade-stream-fixes) ;; *) earlier=1;; esac; done; \
	if [ $$earlier = 1 ]; then level=""; \
	  base_layouts="$(RELEASE_LAYOUTS)"; late_bin_layouts="$(LATE_BIN_LAYOUTS)"; metal_eco_layouts="$(METAL_ECO_LAYOUTS)"; \
	else level=-quadrant; \
	  base_layouts="$(STREAM_FIXES_BASE_LAYOUTS)"; late_bin_layouts="$(STREAM_FIXES_LATE_BIN_LAYOUTS)"; \
	  metal_eco_layouts="$(STREAM_FIXES_METAL_ECO_LAYOUTS)"; fi; \
	step synthesis $(SIGNOFF_MAKE) synth; \
	step quadrant-layout $(SIGNOFF_MAKE) quadrant-final quadrant-views; \
	step top-layout $(SIGNOFF_MAKE) top-final; \
	step eco-layout $(SIGNOFF_MAKE) eco$$level; \
	if lane grade || lane grade-stream-fixes; then \
	  step grade-110-layout $(GRADE_MAKE) synth quadrant-final quadrant-views top-final $$(lane grade && echo top-views); \
	  step release-1.1-layouts $(SIGNOFF_MAKE) release-layouts-check RELEASE_LAYOUTS="$(GRADE_LAYOUTS)" RELEASE_NAME=1.1; \
	fi; \
	if lane grade-stream-fixes; then \
	  step grade-stream-fixes-layout $(GRADE_MAKE) grade-stream-fixes-sources grade-stream-fixes-synth grade-stream-fixes; \
	fi; \
	if lane late-bin || lane metal-eco || lane stream-fixes; then \
	  step late-bin-layout $(SIGNOFF_MAKE) late-bin-sources late-bin-synth late-bin$$level; \
	fi; \
	if lane metal-eco || lane stream-fixes; then \
	  step release-1.2-layouts $(SIGNOFF_MAKE) release-layouts-check RELEASE_LAYOUTS="$$late_bin_layouts" RELEASE_NAME=1.2; \
	  step metal-eco-layout $(SIGNOFF_MAKE) metal-eco-sources metal-eco-synth metal-eco$$level; \
	fi; \
	if lane stream-fixes; then \
	  step release-1.3-layouts $(SIGNOFF_MAKE) release-layouts-check RELEASE_LAYOUTS="$$metal_eco_layouts" RELEASE_NAME=1.3; \
	  step stream-fixes-layout $(SIGNOFF_MAKE) stream-fixes-sources stream-fixes-synth stream-fixes; \
	fi; \
	step release-1.0-layouts $(SIGNOFF_MAKE) release-layouts-check RELEASE_LAYOUTS="$$base_layouts"; \
	step release-1.0-constraints $(SIGNOFF_MAKE) sdc-release-check; \
	if lane frozen; then ( \
	step signoff-quadrant signoff run signoff/quadrant.toml $(SIGNOFF_RELEASE) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_RESULTS)/quadrant; \
	step signoff-tdca $(TOP_SIGNOFF_RUN) signoff/tdca.toml $(SIGNOFF_RELEASE) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_RESULTS)/tdca; \
	step scan-shift $(SIGNOFF_MAKE) scan-shift; \
	step reset-x $(SIGNOFF_MAKE) reset-x; \
	step edge-paths-quadrant $(SIGNOFF_MAKE) edge-paths-quadrant; \
	step edge-paths-top $(SIGNOFF_MAKE) edge-paths-top; \
	step flat-timing $(SIGNOFF_MAKE) flat-timing; \
	step hold-buffers-quadrant $(SIGNOFF_MAKE) hold-buffers-quadrant; \
	step hold-buffers-tdca $(SIGNOFF_MAKE) hold-buffers-tdca; \
	step floorplan-quadrant $(SIGNOFF_MAKE) floorplan-placed-quadrant; \
	step channels-top $(SIGNOFF_MAKE) channels-placed-top; \
	step current-density-quadrant $(SIGNOFF_MAKE) current-density-quadrant; \
	step current-density-tdca $(SIGNOFF_MAKE) current-density-tdca; \
	) & lanes="$$lanes $$!"; fi; \
	if lane eco; then ( \
	step signoff-quadrant-eco signoff run signoff/quadrant_eco.toml $(SIGNOFF_RELEASE) -j $(SIGNOFF_JOBS) --out $(ECO_SIGNOFF_RESULTS)/quadrant; \
	step signoff-tdca-eco $(TOP_SIGNOFF_RUN) signoff/tdca_eco.toml $(SIGNOFF_RELEASE) -j $(SIGNOFF_JOBS) --out $(ECO_SIGNOFF_RESULTS)/tdca; \
	step banned-cells-quadrant $(SIGNOFF_MAKE) banned-cells-quadrant $(ECO_CHECK_VARS); \
	step banned-cells-tdca $(SIGNOFF_MAKE) banned-cells-tdca $(ECO_CHECK_VARS); \
	step eco-changes-quadrant $(SIGNOFF_MAKE) eco-changes-quadrant; \
	step eco-changes-tdca $(SIGNOFF_MAKE) eco-changes-tdca; \
	step scan-shift-eco $(SIGNOFF_MAKE) scan-shift $(ECO_CHECK_VARS); \
	step reset-x-eco $(SIGNOFF_MAKE) reset-x-netlist $(ECO_CHECK_VARS); \
	step edge-paths-quadrant-eco $(SIGNOFF_MAKE) edge-paths-quadrant $(ECO_CHECK_VARS); \
	step edge-paths-top-eco $(SIGNOFF_MAKE) edge-paths-top $(ECO_CHECK_VARS); \
	step flat-timing-eco $(SIGNOFF_MAKE) flat-timing $(ECO_CHECK_VARS); \
	step hold-buffers-quadrant-eco $(SIGNOFF_MAKE) hold-buffers-quadrant $(ECO_CHECK_VARS); \
	step hold-buffers-tdca-eco $(SIGNOFF_MAKE) hold-buffers-tdca $(ECO_CHECK_VARS); \
	step floorplan-quadrant-eco $(SIGNOFF_MAKE) floorplan-final-quadrant $(ECO_CHECK_VARS); \
	step channels-top-eco $(SIGNOFF_MAKE) channels-final-top $(ECO_CHECK_VARS); \
	step current-density-quadrant-eco $(SIGNOFF_MAKE) current-density-quadrant $(ECO_CHECK_VARS); \
	step current-density-tdca-eco $(SIGNOFF_MAKE) current-density-tdca $(ECO_CHECK_VARS); \
	) & lanes="$$lanes $$!"; fi; \
	if lane grade; then ( \
	step signoff-quadrant-110 signoff run signoff/quadrant_110.toml $(GRADE_RELEASE) -j $(SIGNOFF_JOBS) --out $(GRADE_SIGNOFF_RESULTS)/quadrant; \
	step signoff-tdca-110 $(TOP_SIGNOFF_RUN) signoff/tdca_110.toml $(GRADE_RELEASE) -j $(SIGNOFF_JOBS) --out $(GRADE_SIGNOFF_RESULTS)/tdca; \
	step banned-cells-quadrant-110 $(GRADE_MAKE) banned-cells-quadrant $(GRADE_CHECK_VARS); \
	step banned-cells-tdca-110 $(GRADE_MAKE) banned-cells-tdca $(GRADE_CHECK_VARS); \
	step gate-bench-tdca-110 $(GRADE_MAKE) gate-bench-tdca; \
	step scan-shift-110 $(GRADE_MAKE) scan-shift $(GRADE_CHECK_VARS); \
	step reset-x-110 $(GRADE_MAKE) reset-x-netlist $(GRADE_CHECK_VARS); \
	step edge-paths-quadrant-110 $(GRADE_MAKE) edge-paths-quadrant; \
	step edge-paths-top-110 $(GRADE_MAKE) edge-paths-top; \
	step flat-timing-110 $(GRADE_MAKE) flat-timing; \
	step hold-buffers-quadrant-110 $(GRADE_MAKE) hold-buffers-quadrant; \
	step hold-buffers-tdca-110 $(GRADE_MAKE) hold-buffers-tdca; \
	step floorplan-quadrant-110 $(GRADE_MAKE) floorplan-placed-quadrant; \
	step channels-top-110 $(GRADE_MAKE) channels-placed-top; \
	step current-density-quadrant-110 $(GRADE_MAKE) current-density-quadrant; \
	step current-density-tdca-110 $(GRADE_MAKE) current-density-tdca; \
	) & lanes="$$lanes $$!"; fi; \
	if lane late-bin; then ( \
	step signoff-quadrant-late-bin signoff run signoff/quadrant_late_bin.toml $(LATE_BIN_RELEASE) -j $(SIGNOFF_JOBS) \
	  --out $(LATE_BIN_SIGNOFF_RESULTS)/quadrant; \
	step signoff-tdca-late-bin $(TOP_SIGNOFF_RUN) signoff/tdca_late_bin.toml $(LATE_BIN_RELEASE) -j $(SIGNOFF_JOBS) \
	  --out $(LATE_BIN_SIGNOFF_RESULTS)/tdca; \
	step banned-cells-quadrant-late-bin $(SIGNOFF_MAKE) late-bin-banned-cells-quadrant; \
	step banned-cells-tdca-late-bin $(SIGNOFF_MAKE) late-bin-banned-cells-tdca; \
	step changes-quadrant-late-bin $(SIGNOFF_MAKE) late-bin-changes-quadrant; \
	step changes-tdca-late-bin $(SIGNOFF_MAKE) late-bin-changes-tdca; \
	step spares-quadrant-late-bin $(SIGNOFF_MAKE) late-bin-spares-quadrant; \
	step spares-tdca-late-bin $(SIGNOFF_MAKE) late-bin-spares-tdca; \
	step equiv-routed-late-bin $(SIGNOFF_MAKE) late-bin-equiv-routed; \
	step equiv-base-late-bin $(SIGNOFF_MAKE) late-bin-equiv-base; \
	step equiv-routed-case-late-bin $(SIGNOFF_MAKE) late-bin-equiv-routed-case; \
	step gate-bench-tdca-late-bin $(SIGNOFF_MAKE) late-bin-gate-bench-tdca; \
	step find-nets-case-late-bin $(SIGNOFF_MAKE) find-nets-case; \
	step window-cases-late-bin $(SIGNOFF_MAKE) late-bin-cases-check; \
	step scan-shift-late-bin $(SIGNOFF_MAKE) late-bin-scan-shift; \
	step reset-x-late-bin $(SIGNOFF_MAKE) late-bin-reset-x-netlist; \
	step edge-paths-quadrant-late-bin $(SIGNOFF_MAKE) late-bin-edge-paths-quadrant; \
	step edge-paths-top-late-bin $(SIGNOFF_MAKE) late-bin-edge-paths-top; \
	step flat-timing-late-bin $(SIGNOFF_MAKE) late-bin-flat-timing; \
	step flat-timing-case-late-bin $(SIGNOFF_MAKE) late-bin-flat-timing-case; \
	step hold-buffers-quadrant-late-bin $(SIGNOFF_MAKE) late-bin-hold-buffers-quadrant; \
	step hold-buffers-tdca-late-bin $(SIGNOFF_MAKE) late-bin-hold-buffers-tdca; \
	step floorplan-quadrant-late-bin $(SIGNOFF_MAKE) late-bin-floorplan-final-quadrant; \
	step channels-top-late-bin $(SIGNOFF_MAKE) late-bin-channels-final-top; \
	step current-density-quadrant-late-bin $(SIGNOFF_MAKE) late-bin-current-density-quadrant; \
	step current-density-tdca-late-bin $(SIGNOFF_MAKE) late-bin-current-density-tdca; \
	) & lanes="$$lanes $$!"; fi; \
	if lane metal-eco; then ( \
	step signoff-quadrant-metal-eco signoff run signoff/quadrant_metal_eco.toml $(METAL_ECO_RELEASE) -j $(SIGNOFF_JOBS) \
	  --out $(METAL_ECO_SIGNOFF_RESULTS)/quadrant; \
	step signoff-tdca-metal-eco $(TOP_SIGNOFF_RUN) signoff/tdca_metal_eco.toml $(METAL_ECO_RELEASE) -j $(SIGNOFF_JOBS) \
	  --out $(METAL_ECO_SIGNOFF_RESULTS)/tdca; \
	step wiring-quadrant-metal-eco $(SIGNOFF_MAKE) metal-eco-wiring-quadrant; \
	step wiring-tdca-metal-eco $(SIGNOFF_MAKE) metal-eco-wiring-tdca; \
	step wiring-case-metal-eco $(SIGNOFF_MAKE) metal-eco-wiring-case; \
	step masks-quadrant-metal-eco $(SIGNOFF_MAKE) metal-eco-masks-quadrant; \
	step masks-tdca-metal-eco $(SIGNOFF_MAKE) metal-eco-masks-tdca; \
	step masks-case-metal-eco $(SIGNOFF_MAKE) metal-eco-masks-case; \
	step clock-latency-metal-eco $(SIGNOFF_MAKE) metal-eco-clock-latency; \
	step clock-latency-case-metal-eco $(SIGNOFF_MAKE) metal-eco-latency-case; \
	step stops-case-metal-eco $(SIGNOFF_MAKE) metal-eco-stops-case; \
	step spares-quadrant-metal-eco $(SIGNOFF_MAKE) metal-eco-spares-quadrant; \
	step spares-tdca-metal-eco $(SIGNOFF_MAKE) metal-eco-spares-tdca; \
	step banned-cells-quadrant-metal-eco $(SIGNOFF_MAKE) metal-eco-banned-cells-quadrant; \
	step banned-cells-tdca-metal-eco $(SIGNOFF_MAKE) metal-eco-banned-cells-tdca; \
	step equiv-base-quadrant-metal-eco $(SIGNOFF_MAKE) metal-eco-equiv-base-quadrant; \
	step equiv-base-tdca-metal-eco $(SIGNOFF_MAKE) metal-eco-equiv-base-tdca; \
	step equiv-case-metal-eco $(SIGNOFF_MAKE) metal-eco-equiv-case; \
	step bench-old-rtl-metal-eco $(SIGNOFF_MAKE) metal-eco-bench-old-rtl; \
	step mutants-changed-metal-eco $(SIGNOFF_MAKE) metal-eco-mutants-changed; \
	step mutants-case-metal-eco $(SIGNOFF_MAKE) metal-eco-mutants-case; \
	step early-enable-metal-eco $(SIGNOFF_MAKE) metal-eco-early-enable; \
	step early-enable-case-metal-eco $(SIGNOFF_MAKE) metal-eco-early-enable-case; \
	step window-cases-metal-eco $(SIGNOFF_MAKE) metal-eco-cases-check; \
	step gate-bench-tdca-metal-eco $(SIGNOFF_MAKE) metal-eco-gate-bench-tdca; \
	step scan-chains-metal-eco $(SIGNOFF_MAKE) metal-eco-scan-chains; \
	step scan-case-metal-eco $(SIGNOFF_MAKE) metal-eco-scan-case; \
	step reset-x-metal-eco $(SIGNOFF_MAKE) metal-eco-reset-x-netlist; \
	step edge-paths-quadrant-metal-eco $(SIGNOFF_MAKE) metal-eco-edge-paths-quadrant; \
	step edge-paths-top-metal-eco $(SIGNOFF_MAKE) metal-eco-edge-paths-top; \
	step flat-timing-metal-eco $(SIGNOFF_MAKE) metal-eco-flat-timing; \
	step hold-buffers-quadrant-metal-eco $(SIGNOFF_MAKE) metal-eco-hold-buffers-quadrant; \
	step hold-buffers-tdca-metal-eco $(SIGNOFF_MAKE) metal-eco-hold-buffers-tdca; \
	step floorplan-quadrant-metal-eco $(SIGNOFF_MAKE) metal-eco-floorplan-final-quadrant; \
	step channels-top-metal-eco $(SIGNOFF_MAKE) metal-eco-channels-final-top; \
	step current-density-quadrant-metal-eco $(SIGNOFF_MAKE) metal-eco-current-density-quadrant; \
	step current-density-tdca-metal-eco $(SIGNOFF_MAKE) metal-eco-current-density-tdca; \
	) & lanes="$$lanes $$!"; fi; \
	if lane stream-fixes; then ( \
	step signoff-quadrant-stream-fixes signoff run signoff/quadrant_stream_fixes.toml $(STREAM_FIXES_RELEASE) -j $(SIGNOFF_JOBS) \
	  --out $(STREAM_FIXES_SIGNOFF_RESULTS)/quadrant; \
	step signoff-tdca-stream-fixes $(TOP_SIGNOFF_RUN) signoff/tdca_stream_fixes.toml $(STREAM_FIXES_RELEASE) -j $(SIGNOFF_JOBS) \
	  --out $(STREAM_FIXES_SIGNOFF_RESULTS)/tdca; \
	step bench-old-rtl-stream-fixes $(SIGNOFF_MAKE) stream-fixes-bench-old-rtl; \
	step bench-old-rtl-case-stream-fixes $(SIGNOFF_MAKE) stream-fixes-bench-old-rtl-case; \
	step flush-race-case-stream-fixes $(SIGNOFF_MAKE) stream-fixes-flush-race-case; \
	step spares-quadrant-stream-fixes $(SIGNOFF_MAKE) stream-fixes-spares-quadrant; \
	step spares-tdca-stream-fixes $(SIGNOFF_MAKE) stream-fixes-spares-tdca; \
	step banned-cells-quadrant-stream-fixes $(SIGNOFF_MAKE) stream-fixes-banned-cells-quadrant; \
	step banned-cells-tdca-stream-fixes $(SIGNOFF_MAKE) stream-fixes-banned-cells-tdca; \
	step gate-bench-tdca-stream-fixes $(SIGNOFF_MAKE) stream-fixes-gate-bench-tdca; \
	step scan-shift-stream-fixes $(SIGNOFF_MAKE) stream-fixes-scan-shift; \
	step reset-x-stream-fixes $(SIGNOFF_MAKE) stream-fixes-reset-x-netlist; \
	step edge-paths-quadrant-stream-fixes $(SIGNOFF_MAKE) stream-fixes-edge-paths-quadrant; \
	step edge-paths-top-stream-fixes $(SIGNOFF_MAKE) stream-fixes-edge-paths-top; \
	step flat-timing-stream-fixes $(SIGNOFF_MAKE) stream-fixes-flat-timing; \
	step hold-buffers-quadrant-stream-fixes $(SIGNOFF_MAKE) stream-fixes-hold-buffers-quadrant; \
	step hold-buffers-tdca-stream-fixes $(SIGNOFF_MAKE) stream-fixes-hold-buffers-tdca; \
	step floorplan-quadrant-stream-fixes $(SIGNOFF_MAKE) stream-fixes-floorplan-final-quadrant; \
	step channels-top-stream-fixes $(SIGNOFF_MAKE) stream-fixes-channels-final-top; \
	step current-density-quadrant-stream-fixes $(SIGNOFF_MAKE) stream-fixes-current-density-quadrant; \
	step current-density-tdca-stream-fixes $(SIGNOFF_MAKE) stream-fixes-current-density-tdca; \
	) & lanes="$$lanes $$!"; fi; \
	if lane grade-stream-fixes; then ( \
	step signoff-quadrant-110-stream-fixes signoff run signoff/quadrant_110.toml $(GRADE_RELEASE) -j $(SIGNOFF_JOBS) \
	  --out $(GRADE_FIXES_SIGNOFF_RESULTS)/quadrant; \
	step signoff-tdca-110-stream-fixes $(TOP_SIGNOFF_RUN) signoff/tdca_110_stream_fixes.toml $(GRADE_RELEASE) -j $(SIGNOFF_JOBS) \
	  --out $(GRADE_FIXES_SIGNOFF_RESULTS)/tdca; \
	step bench-old-rtl-grade-stream-fixes $(SIGNOFF_MAKE) grade-stream-fixes-bench-old-rtl; \
	step bench-old-rtl-case-grade-stream-fixes $(SIGNOFF_MAKE) grade-stream-fixes-bench-old-rtl-case; \
	step flush-race-case-grade-stream-fixes $(SIGNOFF_MAKE) grade-stream-fixes-flush-race-case; \
	step banned-cells-quadrant-grade-stream-fixes $(SIGNOFF_MAKE) grade-stream-fixes-banned-cells-quadrant; \
	step banned-cells-tdca-grade-stream-fixes $(SIGNOFF_MAKE) grade-stream-fixes-banned-cells-tdca; \
	step gate-bench-tdca-grade-stream-fixes $(SIGNOFF_MAKE) grade-stream-fixes-gate-bench-tdca; \
	step scan-shift-grade-stream-fixes $(SIGNOFF_MAKE) grade-stream-fixes-scan-shift; \
	step reset-x-grade-stream-fixes $(SIGNOFF_MAKE) grade-stream-fixes-reset-x-netlist; \
	step edge-paths-quadrant-grade-stream-fixes $(SIGNOFF_MAKE) grade-stream-fixes-edge-paths-quadrant; \
	step edge-paths-top-grade-stream-fixes $(SIGNOFF_MAKE) grade-stream-fixes-edge-paths-top; \
	step flat-timing-grade-stream-fixes $(SIGNOFF_MAKE) grade-stream-fixes-flat-timing; \
	step hold-buffers-quadrant-grade-stream-fixes $(SIGNOFF_MAKE) grade-stream-fixes-hold-buffers-quadrant; \
	step hold-buffers-tdca-grade-stream-fixes $(SIGNOFF_MAKE) grade-stream-fixes-hold-buffers-tdca; \
	step floorplan-quadrant-grade-stream-fixes $(SIGNOFF_MAKE) grade-stream-fixes-floorplan-placed-quadrant; \
	step channels-top-grade-stream-fixes $(SIGNOFF_MAKE) grade-stream-fixes-channels-placed-top; \
	step current-density-quadrant-grade-stream-fixes $(SIGNOFF_MAKE) grade-stream-fixes-current-density-quadrant; \
	step current-density-tdca-grade-stream-fixes $(SIGNOFF_MAKE) grade-stream-fixes-current-density-tdca; \
	) & lanes="$$lanes $$!"; fi; \
	wait $$lanes; \
	if lane eco; then \
	  step gate-bench-tdca-eco $(SIGNOFF_MAKE) eco-gate-bench-tdca; \
	  step handoff $(SIGNOFF_MAKE) handoff; \
	  step release-1.0-handoff-sdc $(SIGNOFF_MAKE) handoff-sdc-check; \
	fi; \
	if lane grade; then step handoff-110 $(GRADE_MAKE) handoff; fi; \
	if lane late-bin; then \
	  step handoff-late-bin $(SIGNOFF_MAKE) handoff-late-bin; \
	  step late-bin-handoff-sdc $(SIGNOFF_MAKE) late-bin-handoff-sdc-check; \
	fi; \
	if lane metal-eco; then \
	  step handoff-metal-eco $(SIGNOFF_MAKE) handoff-metal-eco; \
	  step metal-eco-handoff-sdc $(SIGNOFF_MAKE) metal-eco-handoff-sdc-check; \
	  step metal-eco-handoff-pin-order $(SIGNOFF_MAKE) metal-eco-handoff-pin-order-check; \
	  step metal-eco-pin-order-case $(SIGNOFF_MAKE) metal-eco-pin-order-case; \
	  step spare-list-case $(SIGNOFF_MAKE) spare-list-case; \
	fi; \
	if lane stream-fixes; then \
	  step handoff-stream-fixes $(SIGNOFF_MAKE) handoff-stream-fixes; \
	  step stream-fixes-handoff-sdc $(SIGNOFF_MAKE) stream-fixes-handoff-sdc-check; \
	  step stream-fixes-handoff-pin-order $(SIGNOFF_MAKE) stream-fixes-handoff-pin-order-check; \
	  step stream-fixes-pin-order-case $(SIGNOFF_MAKE) stream-fixes-pin-order-case; \
	fi; \
	if lane grade-stream-fixes; then \
	  step handoff-grade-stream-fixes $(SIGNOFF_MAKE) handoff-grade-stream-fixes; \
	  step grade-stream-fixes-handoff-sdc $(SIGNOFF_MAKE) grade-stream-fixes-handoff-sdc-check; \
	  step grade-stream-fixes-handoff-pin-order $(SIGNOFF_MAKE) grade-stream-fixes-handoff-pin-order-check; \
	fi; \
	echo "signoff: summary"; cat $$summary; \
	failed=$$(grep -c -E '^\S+ +(FAIL|OPEN) ' $$summary); \
	if [ $$failed -gt 0 ]; then echo "signoff: not signed off, $$failed steps failed or open"; exit 1; fi; \
	echo "signoff: every step passed"
