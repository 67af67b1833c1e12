# Encoder partition (u_enc_l1, u_enc_l23 in the top)
include = "signoff/mipg_enc.limits.toml"
design = "designs/mipg_enc.json"

# The build folder, which -D build=FOLDER points at a trial build
[vars]
build = "build"

[files]
synth = "$build/mipg_enc/synth/mipg_enc.v"
def = "$build/mipg_enc/final/mipg_enc.def"
gds = "$build/mipg_enc/final/mipg_enc.gds"

# Port budgets: both sides of the boundary are registered, so the top and
# the block each take half of the cycle.
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# Staging SRAMs
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

# Metadata SRAMs: not in the partition, but the top's bench, in which the
# partition is tested, instantiates them
[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# The partition's own bench, once with its gate held open and once with the
# gate driven as the top drives it. It reaches the output queue and the
# input skid buffer under back-pressure that no run of the top reaches.
[[extra_bench]]
top = "mipg_enc_tb"
files = ["tests/unit/mipg_enc_tb.sv"]
plusargs = ["+seed=1", "+top_gate"]

[[mode]]
name = "func"
sdc = ["constraints/mipg_enc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mipg_enc_shift.sdc"]

# Scan flops replace the plain ones after the floorplan, and the chains are
# stitched after the first global placement.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"
