# Simulator command lines of the scan and reset checks

# The scripts fill in {top} and {files}, a list of plain file paths. The
# memory models need FUNCTIONAL, and the netlist has no time unit of its own.
GATE_SIM = poppy sim --threads $(THREADS) --timescale 1ns/1ps -nospecify -DFUNCTIONAL --top {top} -f {files}
RTL_SIM = poppy sim --threads $(THREADS) --timescale 1ns/1ps -DFUNCTIONAL --top {top} -f {files}

export GATE_SIM RTL_SIM
