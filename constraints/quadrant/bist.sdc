# Quadrant, memory self-test mode

# Take the functional constraints
# BIST runs on clk_core at its functional period, through the same ports,
# and the BIST pins of each memory share its functional clock pins, so the
# functional set times this mode as well.
source constraints/quadrant/func.sdc
