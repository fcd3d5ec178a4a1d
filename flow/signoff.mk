# Full build, sign-off and the project's own checks

SIGNOFF_RESULTS ?= $(BUILD)/signoff
SIGNOFF_LOGS := $(BUILD)/signoff_logs
SIGNOFF_JOBS ?= 2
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
signoff:
	@rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS); \
	summary=$(SIGNOFF_LOGS)/summary.txt; : > $$summary; \
	step() { \
	  name=$$1; shift; log=$(SIGNOFF_LOGS)/$$name.log; \
	  echo "signoff: $$name started, log $$log"; start=$$(date +%s); \
	  if "$$@" > $$log 2>&1; then result=PASS; else result=FAIL; fi; \
	  verdict=$$(grep -a '^SIGNOFF ' $$log | tail -n 1); \
	  if [ "$$1" = signoff ]; then \
	    case "$$verdict" in "SIGNOFF PASS"*) ;; "SIGNOFF OPEN"*) result=OPEN;; *) result=FAIL;; esac; \
	    detail="$$verdict"; \
	  else \
	    detail=$$(grep -a -E 'PASS|FAIL|[Ff]ailed|Error' $$log | tail -n 1 | cut -c1-110); \
	    [ -n "$$detail" ] || detail=$$(tail -n 1 $$log | cut -c1-110); \
	  fi; \
	  line=$$(printf '%-26s %-5s %5ss  %s' "$$name" "$$result" "$$(( $$(date +%s) - start ))" "$$detail"); \
	  echo "$$line" >> $$summary; echo "signoff: $$line"; \
	}; \
	step synthesis $(SIGNOFF_MAKE) synth; \
	step quadrant-layout $(SIGNOFF_MAKE) quadrant-final quadrant-views; \
	step top-layout $(SIGNOFF_MAKE) top-final; \
	step signoff-quadrant signoff run signoff/quadrant.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_RESULTS)/quadrant; \
	step signoff-tdca signoff run signoff/tdca.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_RESULTS)/tdca; \
	step scan-shift $(SIGNOFF_MAKE) scan-shift; \
	step reset-x $(SIGNOFF_MAKE) reset-x; \
	step edge-paths-quadrant $(SIGNOFF_MAKE) edge-paths-quadrant; \
	step edge-paths-top $(SIGNOFF_MAKE) edge-paths-top; \
	step flat-timing $(SIGNOFF_MAKE) flat-timing; \
	step hold-buffers-quadrant $(SIGNOFF_MAKE) hold-buffers-quadrant; \
	step hold-buffers-tdca $(SIGNOFF_MAKE) hold-buffers-tdca; \
	step floorplan-quadrant $(SIGNOFF_MAKE) quadrant-check; \
	step channels-top $(SIGNOFF_MAKE) top-check; \
	step current-density-quadrant $(SIGNOFF_MAKE) current-density-quadrant; \
	step current-density-tdca $(SIGNOFF_MAKE) current-density-tdca; \
	step handoff $(SIGNOFF_MAKE) handoff; \
	echo "signoff: summary"; cat $$summary; \
	failed=$$(grep -c -E '^\S+ +(FAIL|OPEN) ' $$summary); \
	if [ $$failed -gt 0 ]; then echo "signoff: not signed off, $$failed steps failed or open"; exit 1; fi; \
	echo "signoff: every step passed"
