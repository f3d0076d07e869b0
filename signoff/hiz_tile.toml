include = "signoff/hiz_tile.limits.toml"
design = "designs/hiz_tile.json"
patience = 2

[files]
synth = "build/hiz_tile/synth/synth.v"
def = "build/hiz_tile/final/final.def"
gds = "build/hiz_tile/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hiz_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hiz_tile/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/hiz_tile/capture.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
reason = "scan chains are stitched in the layout after the first global placement"

[power]
workload = "test=virus"
from_ns = "power_start_ns"
to_ns = "power_end_ns"

# Tile port budgets: the top's column register and the channel take the rest of the cycle
[[timing.port]]
name = "*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
