# Open-tool proofs

# Intensity bus of top mutant 27, from reset, by property checking
SURVIVORS ?= $(BUILD)/survivors

.PHONY: intensity-proof-top-27 intensity-proof-case
intensity-proof-top-27:
	scripts/prove_intensity_mutant.sh tests/cases/mutant_top_27.patch $(SURVIVORS)/top_27_intensity

# Show the intensity proof failing on a pipe whose last stage keeps its value in reset
intensity-proof-case:
	@status=0; scripts/prove_intensity_mutant.sh tests/cases/intensity_stage3_unreset.patch \
	  $(SURVIVORS)/intensity_case || status=$$?; \
	if [ $$status -eq 1 ]; then echo "intensity proof: unreset stage3 caught"; \
	else echo "intensity proof: unreset stage3 missed (exit $$status)"; exit 1; fi
