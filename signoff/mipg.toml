# Estragon-MIPG top level
include = "signoff/mipg.limits.toml"
design = "design.json"

# The constraint audit of the routed top did not finish within the default
# time-outs on a shared machine (60 minutes), so every time-out is scaled.
patience = 8

# The build folder, which -D build=FOLDER points at a trial build
[vars]
build = "build"

[files]
synth = "$build/mipg/synth/mipg.v"
def = "$build/mipg/final/mipg.def"
gds = "$build/mipg/final/mipg.gds"

# Drivers and loads at every port, and the functional ports' budgets in
# shift, where the specification sets none
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["mem_*", "pt_*", "ahb_*", "hresetn", "irq"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# Scan data in the functional mode, where the specification sets no budget
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# Tile buffer and staging SRAMs
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

# Metadata SRAMs
[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# Encoder partition, hardened on its own and placed twice, with the views
# of the routed block
[[macro]]
name = "mipg_enc"
lef = "$build/mipg_enc/abstract/mipg_enc.lef"
gds = "$build/mipg_enc/final/mipg_enc.gds"
lib = { slow = "$build/mipg_enc/abstract/mipg_enc_ss.lib", typical = "$build/mipg_enc/abstract/mipg_enc_tt.lib", fast = "$build/mipg_enc/abstract/mipg_enc_ff.lib" }

[[mode]]
name = "func"
sdc = ["constraints/mipg_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mipg_shift.sdc"]

# Bumps at a 50 um pitch for each rail, the VSS bumps shifted by half a
# pitch, each taken as a point on the M9 strap of its net nearest to it.
# The grid step writes these points (build/mipg/pdn/sources.toml) and
# they must follow the outline.
[power]
sources.VDD = [
    ["M9", 32.68, 25.0], ["M9", 32.68, 75.0], ["M9", 32.68, 125.0], ["M9", 32.68, 175.0],
    ["M9", 82.68, 25.0], ["M9", 82.68, 75.0], ["M9", 82.68, 125.0], ["M9", 82.68, 175.0],
    ["M9", 132.68, 25.0], ["M9", 132.68, 75.0], ["M9", 132.68, 125.0], ["M9", 132.68, 175.0],
    ["M9", 182.68, 25.0], ["M9", 182.68, 75.0], ["M9", 182.68, 125.0], ["M9", 182.68, 175.0],
    ["M9", 232.68, 25.0], ["M9", 232.68, 75.0], ["M9", 232.68, 125.0], ["M9", 232.68, 175.0],
    ["M9", 282.68, 25.0], ["M9", 282.68, 75.0], ["M9", 282.68, 125.0], ["M9", 282.68, 175.0],
    ["M9", 332.68, 25.0], ["M9", 332.68, 75.0], ["M9", 332.68, 125.0], ["M9", 332.68, 175.0],
]
sources.VSS = [
    ["M9", 55.08, 25.0], ["M9", 55.08, 75.0], ["M9", 55.08, 125.0], ["M9", 55.08, 175.0],
    ["M9", 105.08, 25.0], ["M9", 105.08, 75.0], ["M9", 105.08, 125.0], ["M9", 105.08, 175.0],
    ["M9", 155.08, 25.0], ["M9", 155.08, 75.0], ["M9", 155.08, 125.0], ["M9", 155.08, 175.0],
    ["M9", 205.08, 25.0], ["M9", 205.08, 75.0], ["M9", 205.08, 125.0], ["M9", 205.08, 175.0],
    ["M9", 255.08, 25.0], ["M9", 255.08, 75.0], ["M9", 255.08, 125.0], ["M9", 255.08, 175.0],
    ["M9", 305.08, 25.0], ["M9", 305.08, 75.0], ["M9", 305.08, 125.0], ["M9", 305.08, 175.0],
    ["M9", 330.08, 25.0], ["M9", 330.08, 75.0], ["M9", 330.08, 125.0], ["M9", 330.08, 175.0],
]

# Scan flops replace the plain ones after the floorplan, and the chains are
# stitched after the first global placement.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"

# rst_n is asserted asynchronously and passes the core reset synchronizer.
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_rst_sync.stage1"]
modes = ["func"]
reason = "the core reset pin, asserted asynchronously"

# Start and done handshake, and each domain's reset state, between clk and
# hclk
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.req", "u_ctl.ack", "u_ctl.core_busy", "u_cdc.core_reset", "u_cdc.fabric_reset"]
reason = "four-phase request and acknowledge levels, the core busy level and both reset states, each through a two-flop mipg_sync"

# The configuration is held still while the request is high, and the error
# flags while the acknowledge is high.
[[crossing]]
scheme = "qualified"
from = ["u_ahb.w_m1", "u_ahb.h_m1", "u_ahb.base*", "u_ctl.err_decode"]
reason = "copied by the core once the synchronized request arrives, and read by the fabric once the synchronized acknowledge arrives"

# AHB-Lite: the registers take NONSEQ and SEQ transfers alike, so only
# HTRANS[1] is read.
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "SEQ and NONSEQ transfers are served alike; HTRANS[1] alone tells a transfer from IDLE or BUSY"
