include = "signoff/tdca_110.limits.toml"
design = "designs/tdca_110_stream_fixes.json"

# A release run signs off several builds side by side, so every tool gets
# three times its time-out
patience = 3

[files]
synth = "build/grade_110/stream_fixes/synth/synth.v"
def = "build/grade_110/stream_fixes/tdca/final.def"
gds = "build/grade_110/stream_fixes/tdca/final.gds"

# The grade's top of release 1.1 gives the outline, pins and pin order
[frozen]
start = "build/grade_110/tdca/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the grade's top is synthesized and laid out again from the mended RTL, inside the grade's outline and on its pins and pin order, so that the chip takes it in place of the grade's earlier top"

# Updated parasitics: Metal2 to Metal5 capacitance 12% over the kit's rules
[[corner]]
name = "slow_1p08V_125C"
rcx = "build/grade_110/parasitics/IHP_rcx_patterns.rules"

[[corner]]
name = "typ_1p20V_25C"
rcx = "build/grade_110/parasitics/IHP_rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
rcx = "build/grade_110/parasitics/IHP_rcx_patterns.rules"

# Memories, the quadrants' and the readout FIFO's
[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
model = ["build/grade_110/stream_fixes/src/tb/models/RM_IHPSG13_2P_1024x32_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["build/grade_110/stream_fixes/src/tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v"]

# Hardened quadrant of this grade, its layout and views
[[macro]]
name = "tdca_quadrant"
lef = "build/grade_110/quadrant/tdca_quadrant.lef"
gds = "build/grade_110/quadrant/final.gds"
lib = { slow = "build/grade_110/quadrant/tdca_quadrant_slow.lib", typical = "build/grade_110/quadrant/tdca_quadrant_typ.lib", fast = "build/grade_110/quadrant/tdca_quadrant_fast.lib" }

# Modes
[[mode]]
name = "func"
sdc = ["build/grade_110/sdc/tdca/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/grade_110/sdc/tdca/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["build/grade_110/sdc/tdca/bist.sdc"]

# Frame mark of the readout stream, held to the stream's budget
[[timing.port]]
name = "readout_first"
modes = ["func", "bist"]
output_ns = [0.0, 5.6]
driver = "sg13g2_buf_4"
load_ff = 20

# Chain outputs in functional use
[[timing.port]]
name = "scan_out*"
modes = ["func", "bist"]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Tester pins in shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in the scan flops and stitches the chains, and the RTL ties scan_out low"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_readout_fifo.moved_gray"]
reason = "the Gray-coded count of words that moved on the readout stream, into its synchronizer on clk_core, read only once a flush is over"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fmt_n"]
modes = ["func", "bist"]
reason = "outside pins, asserted at any time and released through a two-stage synchronizer on each clock"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_fmt_n"]
modes = ["shift"]
reason = "in shift the test mode holds every synchronized reset inactive, so the raw resets reach only the synchronizers, whose outputs are bypassed"

[[crossing]]
scheme = "synchroniser"
from = ["u_readout_fifo.write_gray", "u_readout_fifo.write_request", "u_readout_fifo.write_ack"]
reason = "the FIFO's Gray-coded write pointer and the write side's flush request and acknowledge levels, into the read side's synchronizers on clk_fmt"

[[crossing]]
scheme = "synchroniser"
from = ["u_readout_fifo.read_gray", "u_readout_fifo.read_request", "u_readout_fifo.read_ack", "u_readout_fifo.read_busy"]
reason = "the FIFO's Gray-coded read pointer and the read side's flush request, acknowledge and busy levels, into the write side's synchronizers on clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist_control.request_read"]
reason = "the BIST request level, into the read port engine's synchronizer on clk_fmt"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist_control.u_read_port.reply", "u_bist_control.u_read_port.fail"]
reason = "the read port engine's reply level and its two result bits, which are stable a cycle before the reply rises, into one synchronizer on clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist_control.u_read_port.read_hold"]
reason = "the read port engine's hold on the FIFO's read side, into its synchronizer on clk_core"

# Lockup latches where chains 6 and 7 pass from clk_core flops to clk_fmt flops
[[allow]]
what = "latch"
names = ["scan_lockup_6", "scan_lockup_7"]
reason = "scan lockup latches, open while clk_core is low, so a clk_fmt flop later in the chain never takes the data of the same shift edge"

# Workload for power and drop, with clk_core at the grade's period
[power]
workload = "test=workload +period_ns=9.09"

# Decks
# The kit's extra rules take most of a whole run here; a release leaves them
# out above 10,000 cells as well.
[decks]
extra_rules = false
