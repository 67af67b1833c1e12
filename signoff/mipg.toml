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
# pitch. Each bump is a pad of 16 um on M9 and feeds the straps of its net
# under it, taken as points 4 um apart along each strap.
# The grid step writes these points (build/mipg/pdn/sources.toml) and
# they must follow the outline.
[power]
sources.VDD = [
    ["M9", 24.08, 19.0], ["M9", 24.08, 23.0], ["M9", 24.08, 27.0], ["M9", 24.08, 31.0],
    ["M9", 32.08, 19.0], ["M9", 32.08, 23.0], ["M9", 32.08, 27.0], ["M9", 32.08, 31.0],
    ["M9", 24.08, 69.0], ["M9", 24.08, 73.0], ["M9", 24.08, 77.0], ["M9", 24.08, 81.0],
    ["M9", 32.08, 69.0], ["M9", 32.08, 73.0], ["M9", 32.08, 77.0], ["M9", 32.08, 81.0],
    ["M9", 24.08, 119.0], ["M9", 24.08, 123.0], ["M9", 24.08, 127.0], ["M9", 24.08, 131.0],
    ["M9", 32.08, 119.0], ["M9", 32.08, 123.0], ["M9", 32.08, 127.0], ["M9", 32.08, 131.0],
    ["M9", 24.08, 169.0], ["M9", 24.08, 173.0], ["M9", 24.08, 177.0], ["M9", 24.08, 181.0],
    ["M9", 32.08, 169.0], ["M9", 32.08, 173.0], ["M9", 32.08, 177.0], ["M9", 32.08, 181.0],
    ["M9", 72.08, 19.0], ["M9", 72.08, 23.0], ["M9", 72.08, 27.0], ["M9", 72.08, 31.0],
    ["M9", 80.08, 19.0], ["M9", 80.08, 23.0], ["M9", 80.08, 27.0], ["M9", 80.08, 31.0],
    ["M9", 72.08, 69.0], ["M9", 72.08, 73.0], ["M9", 72.08, 77.0], ["M9", 72.08, 81.0],
    ["M9", 80.08, 69.0], ["M9", 80.08, 73.0], ["M9", 80.08, 77.0], ["M9", 80.08, 81.0],
    ["M9", 72.08, 119.0], ["M9", 72.08, 123.0], ["M9", 72.08, 127.0], ["M9", 72.08, 131.0],
    ["M9", 80.08, 119.0], ["M9", 80.08, 123.0], ["M9", 80.08, 127.0], ["M9", 80.08, 131.0],
    ["M9", 72.08, 169.0], ["M9", 72.08, 173.0], ["M9", 72.08, 177.0], ["M9", 72.08, 181.0],
    ["M9", 80.08, 169.0], ["M9", 80.08, 173.0], ["M9", 80.08, 177.0], ["M9", 80.08, 181.0],
    ["M9", 120.08, 19.0], ["M9", 120.08, 23.0], ["M9", 120.08, 27.0], ["M9", 120.08, 31.0],
    ["M9", 128.08, 19.0], ["M9", 128.08, 23.0], ["M9", 128.08, 27.0], ["M9", 128.08, 31.0],
    ["M9", 120.08, 69.0], ["M9", 120.08, 73.0], ["M9", 120.08, 77.0], ["M9", 120.08, 81.0],
    ["M9", 128.08, 69.0], ["M9", 128.08, 73.0], ["M9", 128.08, 77.0], ["M9", 128.08, 81.0],
    ["M9", 120.08, 119.0], ["M9", 120.08, 123.0], ["M9", 120.08, 127.0], ["M9", 120.08, 131.0],
    ["M9", 128.08, 119.0], ["M9", 128.08, 123.0], ["M9", 128.08, 127.0], ["M9", 128.08, 131.0],
    ["M9", 120.08, 169.0], ["M9", 120.08, 173.0], ["M9", 120.08, 177.0], ["M9", 120.08, 181.0],
    ["M9", 128.08, 169.0], ["M9", 128.08, 173.0], ["M9", 128.08, 177.0], ["M9", 128.08, 181.0],
    ["M9", 168.08, 19.0], ["M9", 168.08, 23.0], ["M9", 168.08, 27.0], ["M9", 168.08, 31.0],
    ["M9", 176.08, 19.0], ["M9", 176.08, 23.0], ["M9", 176.08, 27.0], ["M9", 176.08, 31.0],
    ["M9", 168.08, 69.0], ["M9", 168.08, 73.0], ["M9", 168.08, 77.0], ["M9", 168.08, 81.0],
    ["M9", 176.08, 69.0], ["M9", 176.08, 73.0], ["M9", 176.08, 77.0], ["M9", 176.08, 81.0],
    ["M9", 168.08, 119.0], ["M9", 168.08, 123.0], ["M9", 168.08, 127.0], ["M9", 168.08, 131.0],
    ["M9", 176.08, 119.0], ["M9", 176.08, 123.0], ["M9", 176.08, 127.0], ["M9", 176.08, 131.0],
    ["M9", 168.08, 169.0], ["M9", 168.08, 173.0], ["M9", 168.08, 177.0], ["M9", 168.08, 181.0],
    ["M9", 176.08, 169.0], ["M9", 176.08, 173.0], ["M9", 176.08, 177.0], ["M9", 176.08, 181.0],
    ["M9", 224.08, 19.0], ["M9", 224.08, 23.0], ["M9", 224.08, 27.0], ["M9", 224.08, 31.0],
    ["M9", 232.08, 19.0], ["M9", 232.08, 23.0], ["M9", 232.08, 27.0], ["M9", 232.08, 31.0],
    ["M9", 224.08, 69.0], ["M9", 224.08, 73.0], ["M9", 224.08, 77.0], ["M9", 224.08, 81.0],
    ["M9", 232.08, 69.0], ["M9", 232.08, 73.0], ["M9", 232.08, 77.0], ["M9", 232.08, 81.0],
    ["M9", 224.08, 119.0], ["M9", 224.08, 123.0], ["M9", 224.08, 127.0], ["M9", 224.08, 131.0],
    ["M9", 232.08, 119.0], ["M9", 232.08, 123.0], ["M9", 232.08, 127.0], ["M9", 232.08, 131.0],
    ["M9", 224.08, 169.0], ["M9", 224.08, 173.0], ["M9", 224.08, 177.0], ["M9", 224.08, 181.0],
    ["M9", 232.08, 169.0], ["M9", 232.08, 173.0], ["M9", 232.08, 177.0], ["M9", 232.08, 181.0],
    ["M9", 272.08, 19.0], ["M9", 272.08, 23.0], ["M9", 272.08, 27.0], ["M9", 272.08, 31.0],
    ["M9", 280.08, 19.0], ["M9", 280.08, 23.0], ["M9", 280.08, 27.0], ["M9", 280.08, 31.0],
    ["M9", 272.08, 69.0], ["M9", 272.08, 73.0], ["M9", 272.08, 77.0], ["M9", 272.08, 81.0],
    ["M9", 280.08, 69.0], ["M9", 280.08, 73.0], ["M9", 280.08, 77.0], ["M9", 280.08, 81.0],
    ["M9", 272.08, 119.0], ["M9", 272.08, 123.0], ["M9", 272.08, 127.0], ["M9", 272.08, 131.0],
    ["M9", 280.08, 119.0], ["M9", 280.08, 123.0], ["M9", 280.08, 127.0], ["M9", 280.08, 131.0],
    ["M9", 272.08, 169.0], ["M9", 272.08, 173.0], ["M9", 272.08, 177.0], ["M9", 272.08, 181.0],
    ["M9", 280.08, 169.0], ["M9", 280.08, 173.0], ["M9", 280.08, 177.0], ["M9", 280.08, 181.0],
    ["M9", 320.08, 19.0], ["M9", 320.08, 23.0], ["M9", 320.08, 27.0], ["M9", 320.08, 31.0],
    ["M9", 328.08, 19.0], ["M9", 328.08, 23.0], ["M9", 328.08, 27.0], ["M9", 328.08, 31.0],
    ["M9", 320.08, 69.0], ["M9", 320.08, 73.0], ["M9", 320.08, 77.0], ["M9", 320.08, 81.0],
    ["M9", 328.08, 69.0], ["M9", 328.08, 73.0], ["M9", 328.08, 77.0], ["M9", 328.08, 81.0],
    ["M9", 320.08, 119.0], ["M9", 320.08, 123.0], ["M9", 320.08, 127.0], ["M9", 320.08, 131.0],
    ["M9", 328.08, 119.0], ["M9", 328.08, 123.0], ["M9", 328.08, 127.0], ["M9", 328.08, 131.0],
    ["M9", 320.08, 169.0], ["M9", 320.08, 173.0], ["M9", 320.08, 177.0], ["M9", 320.08, 181.0],
    ["M9", 328.08, 169.0], ["M9", 328.08, 173.0], ["M9", 328.08, 177.0], ["M9", 328.08, 181.0],
]
sources.VSS = [
    ["M9", 45.08, 19.0], ["M9", 45.08, 23.0], ["M9", 45.08, 27.0], ["M9", 45.08, 31.0],
    ["M9", 53.08, 19.0], ["M9", 53.08, 23.0], ["M9", 53.08, 27.0], ["M9", 53.08, 31.0],
    ["M9", 45.08, 69.0], ["M9", 45.08, 73.0], ["M9", 45.08, 77.0], ["M9", 45.08, 81.0],
    ["M9", 53.08, 69.0], ["M9", 53.08, 73.0], ["M9", 53.08, 77.0], ["M9", 53.08, 81.0],
    ["M9", 45.08, 119.0], ["M9", 45.08, 123.0], ["M9", 45.08, 127.0], ["M9", 45.08, 131.0],
    ["M9", 53.08, 119.0], ["M9", 53.08, 123.0], ["M9", 53.08, 127.0], ["M9", 53.08, 131.0],
    ["M9", 45.08, 169.0], ["M9", 45.08, 173.0], ["M9", 45.08, 177.0], ["M9", 45.08, 181.0],
    ["M9", 53.08, 169.0], ["M9", 53.08, 173.0], ["M9", 53.08, 177.0], ["M9", 53.08, 181.0],
    ["M9", 93.08, 19.0], ["M9", 93.08, 23.0], ["M9", 93.08, 27.0], ["M9", 93.08, 31.0],
    ["M9", 101.08, 19.0], ["M9", 101.08, 23.0], ["M9", 101.08, 27.0], ["M9", 101.08, 31.0],
    ["M9", 93.08, 69.0], ["M9", 93.08, 73.0], ["M9", 93.08, 77.0], ["M9", 93.08, 81.0],
    ["M9", 101.08, 69.0], ["M9", 101.08, 73.0], ["M9", 101.08, 77.0], ["M9", 101.08, 81.0],
    ["M9", 93.08, 119.0], ["M9", 93.08, 123.0], ["M9", 93.08, 127.0], ["M9", 93.08, 131.0],
    ["M9", 101.08, 119.0], ["M9", 101.08, 123.0], ["M9", 101.08, 127.0], ["M9", 101.08, 131.0],
    ["M9", 93.08, 169.0], ["M9", 93.08, 173.0], ["M9", 93.08, 177.0], ["M9", 93.08, 181.0],
    ["M9", 101.08, 169.0], ["M9", 101.08, 173.0], ["M9", 101.08, 177.0], ["M9", 101.08, 181.0],
    ["M9", 149.08, 19.0], ["M9", 149.08, 23.0], ["M9", 149.08, 27.0], ["M9", 149.08, 31.0],
    ["M9", 157.08, 19.0], ["M9", 157.08, 23.0], ["M9", 157.08, 27.0], ["M9", 157.08, 31.0],
    ["M9", 149.08, 69.0], ["M9", 149.08, 73.0], ["M9", 149.08, 77.0], ["M9", 149.08, 81.0],
    ["M9", 157.08, 69.0], ["M9", 157.08, 73.0], ["M9", 157.08, 77.0], ["M9", 157.08, 81.0],
    ["M9", 149.08, 119.0], ["M9", 149.08, 123.0], ["M9", 149.08, 127.0], ["M9", 149.08, 131.0],
    ["M9", 157.08, 119.0], ["M9", 157.08, 123.0], ["M9", 157.08, 127.0], ["M9", 157.08, 131.0],
    ["M9", 149.08, 169.0], ["M9", 149.08, 173.0], ["M9", 149.08, 177.0], ["M9", 149.08, 181.0],
    ["M9", 157.08, 169.0], ["M9", 157.08, 173.0], ["M9", 157.08, 177.0], ["M9", 157.08, 181.0],
    ["M9", 197.08, 19.0], ["M9", 197.08, 23.0], ["M9", 197.08, 27.0], ["M9", 197.08, 31.0],
    ["M9", 205.08, 19.0], ["M9", 205.08, 23.0], ["M9", 205.08, 27.0], ["M9", 205.08, 31.0],
    ["M9", 197.08, 69.0], ["M9", 197.08, 73.0], ["M9", 197.08, 77.0], ["M9", 197.08, 81.0],
    ["M9", 205.08, 69.0], ["M9", 205.08, 73.0], ["M9", 205.08, 77.0], ["M9", 205.08, 81.0],
    ["M9", 197.08, 119.0], ["M9", 197.08, 123.0], ["M9", 197.08, 127.0], ["M9", 197.08, 131.0],
    ["M9", 205.08, 119.0], ["M9", 205.08, 123.0], ["M9", 205.08, 127.0], ["M9", 205.08, 131.0],
    ["M9", 197.08, 169.0], ["M9", 197.08, 173.0], ["M9", 197.08, 177.0], ["M9", 197.08, 181.0],
    ["M9", 205.08, 169.0], ["M9", 205.08, 173.0], ["M9", 205.08, 177.0], ["M9", 205.08, 181.0],
    ["M9", 245.08, 19.0], ["M9", 245.08, 23.0], ["M9", 245.08, 27.0], ["M9", 245.08, 31.0],
    ["M9", 253.08, 19.0], ["M9", 253.08, 23.0], ["M9", 253.08, 27.0], ["M9", 253.08, 31.0],
    ["M9", 245.08, 69.0], ["M9", 245.08, 73.0], ["M9", 245.08, 77.0], ["M9", 245.08, 81.0],
    ["M9", 253.08, 69.0], ["M9", 253.08, 73.0], ["M9", 253.08, 77.0], ["M9", 253.08, 81.0],
    ["M9", 245.08, 119.0], ["M9", 245.08, 123.0], ["M9", 245.08, 127.0], ["M9", 245.08, 131.0],
    ["M9", 253.08, 119.0], ["M9", 253.08, 123.0], ["M9", 253.08, 127.0], ["M9", 253.08, 131.0],
    ["M9", 245.08, 169.0], ["M9", 245.08, 173.0], ["M9", 245.08, 177.0], ["M9", 245.08, 181.0],
    ["M9", 253.08, 169.0], ["M9", 253.08, 173.0], ["M9", 253.08, 177.0], ["M9", 253.08, 181.0],
    ["M9", 293.08, 19.0], ["M9", 293.08, 23.0], ["M9", 293.08, 27.0], ["M9", 293.08, 31.0],
    ["M9", 301.08, 19.0], ["M9", 301.08, 23.0], ["M9", 301.08, 27.0], ["M9", 301.08, 31.0],
    ["M9", 293.08, 69.0], ["M9", 293.08, 73.0], ["M9", 293.08, 77.0], ["M9", 293.08, 81.0],
    ["M9", 301.08, 69.0], ["M9", 301.08, 73.0], ["M9", 301.08, 77.0], ["M9", 301.08, 81.0],
    ["M9", 293.08, 119.0], ["M9", 293.08, 123.0], ["M9", 293.08, 127.0], ["M9", 293.08, 131.0],
    ["M9", 301.08, 119.0], ["M9", 301.08, 123.0], ["M9", 301.08, 127.0], ["M9", 301.08, 131.0],
    ["M9", 293.08, 169.0], ["M9", 293.08, 173.0], ["M9", 293.08, 177.0], ["M9", 293.08, 181.0],
    ["M9", 301.08, 169.0], ["M9", 301.08, 173.0], ["M9", 301.08, 177.0], ["M9", 301.08, 181.0],
    ["M9", 349.08, 19.0], ["M9", 349.08, 23.0], ["M9", 349.08, 27.0], ["M9", 349.08, 31.0],
    ["M9", 349.08, 69.0], ["M9", 349.08, 73.0], ["M9", 349.08, 77.0], ["M9", 349.08, 81.0],
    ["M9", 349.08, 119.0], ["M9", 349.08, 123.0], ["M9", 349.08, 127.0], ["M9", 349.08, 131.0],
    ["M9", 349.08, 169.0], ["M9", 349.08, 173.0], ["M9", 349.08, 177.0], ["M9", 349.08, 181.0],
]

# Scan flops replace the plain ones after the floorplan, and the chains are
# stitched after the first global placement. The stitch also drives the
# partitions' scan inputs, which the RTL ties low; with scan_en low the
# partitions never read them, so they are held low for the comparison.
[[inserted]]
hold = { scan_en = 0, "u_enc_l1/scan_in*" = 0, "u_enc_l23/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement, through the partitions' scan inputs"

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
