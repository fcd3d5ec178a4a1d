# Top level, memory self-test mode

# Build values
# make writes each build's copy with these filled in. The defaults are release 1.0's.
if {![info exists func_sdc]} {set func_sdc constraints/tdca/func.sdc}

# Take the functional constraints
# BIST runs both clocks at their functional periods through the same ports,
# and each memory's BIST clock pins share its functional ones, so the
# functional set times this mode as well. The FIFO's read port is tested on
# clk_fmt, so its BIST paths fall under clk_fmt here.
source $func_sdc
