# Quadrant, memory self-test mode

# Build values
# make writes each build's copy with these filled in. The defaults are release 1.0's.
if {![info exists func_sdc]} {set func_sdc constraints/quadrant/func.sdc}

# Take the functional constraints
# BIST runs on clk_core at its functional period, through the same ports,
# and the BIST pins of each memory share its functional clock pins, so the
# functional set times this mode as well.
source $func_sdc
