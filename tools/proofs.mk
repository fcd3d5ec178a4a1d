# Proofs beyond the netlist equivalence

.PHONY: equiv-final equiv-final-case survivors-proof survivors-proof-quadrant-99 survivors-proof-top-27 \
  survivors-proof-case

# Final quadrant netlist against the RTL
# The frozen layout is read from QUADRANT_FINAL_ODB and never rebuilt here.
QUADRANT_FINAL_ODB ?= $(BUILD)/quadrant/final.odb
EQUIV_FINAL := $(BUILD)/quadrant/equiv_final
EQUIV_FINAL_CASE := $(BUILD)/quadrant/equiv_final_case

# Netlist, reference and job in a folder: folder, netlist edit
define equiv_final_steps
	@test -f $(QUADRANT_FINAL_ODB) || { echo "equiv-final: no $(QUADRANT_FINAL_ODB)"; exit 1; }
	@test -d $(BUILD)/quadrant/stages || { echo "equiv-final: no $(BUILD)/quadrant/stages"; exit 1; }
	rm -rf $(1) && mkdir -p $(1)/in
	STAGE_DB=$(QUADRANT_FINAL_ODB) NETLIST=$(1)/final_full.v $(ROUTER) flow/write_netlist.tcl > $(1)/netlist.log 2>&1
	python3 scripts/drop_ports.py $(1)/final_full.v $(1)/in/final.v --port scan_out
	$(2)
	cp -r $(BUILD)/quadrant/stages $(1)/in/stages
	$(call WRITE_REFERENCE_WITHOUT,tdca_quadrant,$(QUADRANT_MEMORIES),$(1)/in/ref.v,scan_out,$(QUADRANT_RTL)) \
	  > $(1)/reference.log 2>&1
	sed -e 's|@TOP@|tdca_quadrant|g' -e 's|@CLOCKS@|clk_core|g' -e 's|@THREADS@|$(THREADS)|g' \
	  -e 's|@LIBERTY@|$(STDCELL_SLOW_LIB), $(call MEMORY_SLOW_LIBS,$(QUADRANT_MEMORIES))|' \
	  tools/equiv_final.yaml > $(1)/job.yaml
endef

equiv-final:
	$(call equiv_final_steps,$(EQUIV_FINAL),)
	@echo "equiv-final: final quadrant netlist against the RTL, scan_en and scan_mode at 0, scan_out off both sides"
	@start=$$SECONDS; \
	$(call CHECK_EQUIVALENCE,$(EQUIV_FINAL),job.yaml) > $(EQUIV_FINAL)/equiv.log 2>&1 || { tail -n 20 $(EQUIV_FINAL)/equiv.log; exit 1; }; \
	tail -n 1 $(EQUIV_FINAL)/equiv.log; echo "equiv-final: passed in $$((SECONDS - start)) s"

# Show the final-netlist check failing on two crossed counter bits
equiv-final-case:
	$(call equiv_final_steps,$(EQUIV_FINAL_CASE),python3 tests/cases/crossed_dropped_bits.py $(EQUIV_FINAL_CASE)/in/final.v)
	@status=0; $(call CHECK_EQUIVALENCE,$(EQUIV_FINAL_CASE),job.yaml) > $(EQUIV_FINAL_CASE)/equiv.log 2>&1 || status=$$?; \
	tail -n 2 $(EQUIV_FINAL_CASE)/equiv.log; \
	if [ $$status -eq 1 ] && grep -q "Verdict: NOT-EQUIVALENT" $(EQUIV_FINAL_CASE)/equiv.log; then \
	  echo "equiv-final: crossed bits caught"; \
	else echo "equiv-final: crossed bits missed (exit $$status)"; exit 1; fi

# Surviving mutants
# Quadrant mutant 99 changes the bank address only while the port is
# disabled, so both copies hold that address at zero (sram_idle_address.patch).
# Top mutant 27 is proved at every port but intensity_out here, and at
# intensity_out by the open-tool proof in scripts/proofs.mk, because the
# equivalence checker found no relation between the registers from reset.
SURVIVORS ?= $(BUILD)/survivors

survivors-proof: survivors-proof-quadrant-99 survivors-proof-top-27
	@echo "survivors-proof: every proof passed"

survivors-proof-quadrant-99:
	THREADS=$(THREADS) tools/prove_mutant.sh --shared tests/cases/sram_idle_address.patch \
	  quadrant tests/cases/mutant_quadrant_99.patch $(SURVIVORS)/quadrant_99

survivors-proof-top-27: intensity-proof-top-27
	THREADS=$(THREADS) tools/prove_mutant.sh --job tools/equiv.yaml --without intensity_out \
	  tdca tests/cases/mutant_top_27.patch $(SURVIVORS)/top_27

# Show the proof failing on a mutant that differs from the RTL
survivors-proof-case:
	@status=0; THREADS=$(THREADS) tools/prove_mutant.sh quadrant tests/cases/mutant_quadrant_3.patch \
	  $(SURVIVORS)/quadrant_3 || status=$$?; \
	if [ $$status -eq 1 ]; then echo "survivors-proof: mutant 3 differs, as it must"; \
	else echo "survivors-proof: mutant 3 was not refuted (exit $$status)"; exit 1; fi
