# Top level, memory self-test mode

# Take the functional constraints
# BIST runs both clocks at their functional periods through the same ports,
# and each memory's BIST clock pins share its functional ones, so the
# functional set times this mode as well. The FIFO's read port is tested on
# clk_fmt, so its BIST paths fall under clk_fmt here.
source constraints/tdca/func.sdc
