# Tool commands

KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
STDCELL_SLOW_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MEMORY_SLOW_LIBS = $(foreach memory,$(1),$(KIT_REF)/sg13g2_sram/lib/$(memory)_slow_1p08V_125C.lib)

THREADS ?= 4

# Synthesis: level, output folder, sources
SYNTHESIZE = gatesyn --run-record $(2)/synth_run.json tools/synth.tcl $(1) $(2) $(THREADS) $(3)

# Equivalence reference: top, memories, output file, sources
WRITE_REFERENCE = gatesyn ref --top $(1) --threads $(THREADS) --lib $(STDCELL_SLOW_LIB) \
  $(addprefix --lib ,$(call MEMORY_SLOW_LIBS,$(2))) -o $(3) --findings $(3).findings $(4)

# Equivalence check: working folder, job file
# The checker refuses paths through links, so it runs in the real folder.
CHECK_EQUIVALENCE = (cd "$$(realpath $(1))" && eqcheck --config $(2))

# Simulator: top, file list, plusargs
SIMULATE = poppy sim --threads $(THREADS) --top $(1) -f $(2) $(3)

# Router, for the layout flow's include
ROUTER = laypnr -exit -no_splash -threads $(THREADS)

# Equivalence reference without some outputs: top, memories, output file, ports, sources
WRITE_REFERENCE_WITHOUT = gatesyn ref --top $(1) --threads $(THREADS) --lib $(STDCELL_SLOW_LIB) \
  $(addprefix --lib ,$(call MEMORY_SLOW_LIBS,$(2))) $(addprefix --remove-port ,$(4)) \
  -o $(3) --findings $(3).findings $(5)
