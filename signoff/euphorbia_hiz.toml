include = "signoff/euphorbia_hiz.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/euphorbia_hiz/synth/synth.v"
def = "build/euphorbia_hiz/final/final.def"
gds = "build/euphorbia_hiz/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/euphorbia_hiz/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/euphorbia_hiz/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/euphorbia_hiz/capture.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name = "hiz_tile"
lef = "build/hiz_tile/views/hiz_tile.lef"
gds = "build/hiz_tile/final/final.gds"
lib = { slow = "build/hiz_tile/views/hiz_tile_slow.lib", typical = "build/hiz_tile/views/hiz_tile_typical.lib", fast = "build/hiz_tile/views/hiz_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0, capture_sel = 0 }
ports = ["scan_in*", "scan_out*"]
reason = "scan chains are stitched in the layout after the first global placement"

[power]
workload = "test=virus"
from_ns = "power_start_ns"
to_ns = "power_end_ns"

# Test and reset ports, and the drivers and loads of every port
[[timing.port]]
name = "*"
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# The capture clock controllers run on the raw functional clocks during shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "axi_clk"
modes = ["shift"]
period_ns = 1.428
uncertainty_ns = [0.008, 0.021]
