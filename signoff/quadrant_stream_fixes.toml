include = "signoff/quadrant.limits.toml"
design = "designs/quadrant_stream_fixes.json"

# A release run signs off several builds side by side, so every tool gets
# three times its time-out
patience = 3

[files]
synth = "build/metal_eco/quadrant/synth.v"
def = "build/metal_eco/quadrant/final.def"
gds = "build/metal_eco/quadrant/final.gds"

# Release 1.4 keeps release 1.3's quadrant: the metal-only ECO on release
# 1.2's routed layout, its spares rewired
[frozen]
start = "build/late_bin/quadrant/final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1"]
reason = "release 1.3 changes the function in metal alone, by rewiring spare cells that release 1.2 placed; every cell, fill and tie cells included, stays as it is, and the grid layers are not touched"

# Updated parasitics: Metal2 to Metal5 capacitance 12% over the kit's rules
[[corner]]
name = "slow_1p08V_125C"
rcx = "build/eco/parasitics/IHP_rcx_patterns.rules"

[[corner]]
name = "typ_1p20V_25C"
rcx = "build/eco/parasitics/IHP_rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
rcx = "build/eco/parasitics/IHP_rcx_patterns.rules"

# No cell added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Histogram memories
[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
model = ["build/stream_fixes/src/tb/models/RM_IHPSG13_2P_1024x32_c2_bm_bist.v"]

# Readout port at the quadrant's own pins
[[extra_bench]]
top = "tdca_quadrant_tb"
files = ["build/stream_fixes/src/tb/models/RM_IHPSG13_2P_1024x32_c2_bm_bist.v", "build/stream_fixes/src/tb/tdca_quadrant_tb.sv"]
plusargs = ["+test=stream", "+test=abort"]

# Modes
[[mode]]
name = "func"
sdc = ["build/sdc/quadrant/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/sdc/quadrant/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["build/sdc/quadrant/bist.sdc"]

# Port budgets at the quadrant's pins
[[timing.port]]
name = "tdc_valid*"
modes = ["func", "bist"]
input_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "tdc_code*"
modes = ["func", "bist"]
input_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "rst_core_n"
modes = ["func", "bist"]
input_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "quadrant_id*"
modes = ["func", "bist"]
input_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "cfg_*"
modes = ["func", "bist"]
input_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "ctl_acquire"
modes = ["func", "bist"]
input_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "ctl_clear"
modes = ["func", "bist"]
input_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "ctl_readout"
modes = ["func", "bist"]
input_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "ctl_abort"
modes = ["func", "bist"]
input_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "hist_ready"
modes = ["func", "bist"]
input_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "bist_start"
modes = ["func", "bist"]
input_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "ctl_drained"
modes = ["func", "bist"]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "ctl_busy"
modes = ["func", "bist"]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "ctl_rejected"
modes = ["func", "bist"]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "ctl_dropped*"
modes = ["func", "bist"]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "hist_valid"
modes = ["func", "bist"]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "hist_data*"
modes = ["func", "bist"]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "hist_last"
modes = ["func", "bist"]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "bist_done"
modes = ["func", "bist"]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "bist_fail*"
modes = ["func", "bist"]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_out*"
modes = ["func", "bist"]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are swapped in and stitched by the layout flow, and the RTL ties scan_out low"

# Decks
# The first whole runs of this layout ran the kit's extra rules too and
# found nothing; later runs leave them out, as a release does above 10,000 cells.
[decks]
extra_rules = false
