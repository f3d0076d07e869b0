include = "signoff/euphorbia_hiz.limits.toml"
# axi_clk is clk divided by two outside the block, with its rising edges on rising edges of clk
related_clocks = [["axi_clk", "clk"]]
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
hold = { scan_en = 0, test_mode = 0, capture_sel = 0, "hiz_tile/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
reason = "scan chains are stitched in the layout after the first global placement, through the tiles' own chains; the tiles' scan_in pins, which the RTL ties low, are held low because the tile's own equivalence shows that it ignores them while scan_en is low"

[power]
workload = "test=virus"
from_ns = "power_start_ns"
to_ns = "power_end_ns"
corner = "SS"
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_256x32 = 3.0
# 16 um bumps on a 50 um array centred on the die, 9 columns by 6 rows from (37.816, 40.24), VDD where
# column plus row is even. Each bump feeds the M9 straps of its net under its pad, a point every 4 um.
sources.VDD = [
    ["M9", 42.87, 32.24], ["M9", 42.87, 36.24], ["M9", 42.87, 40.24], ["M9", 42.87, 44.24], ["M9", 42.87, 48.24], ["M9", 36.47, 32.24], ["M9", 36.47, 36.24], ["M9", 36.47, 40.24], ["M9", 36.47, 44.24], ["M9", 36.47, 48.24], ["M9", 30.07, 32.24], ["M9", 30.07, 36.24], ["M9", 30.07, 40.24], ["M9", 30.07, 44.24], ["M9", 30.07, 48.24],
    ["M9", 42.87, 132.24], ["M9", 42.87, 136.24], ["M9", 42.87, 140.24], ["M9", 42.87, 144.24], ["M9", 42.87, 148.24], ["M9", 36.47, 132.24], ["M9", 36.47, 136.24], ["M9", 36.47, 140.24], ["M9", 36.47, 144.24], ["M9", 36.47, 148.24], ["M9", 30.07, 132.24], ["M9", 30.07, 136.24], ["M9", 30.07, 140.24], ["M9", 30.07, 144.24], ["M9", 30.07, 148.24],
    ["M9", 42.87, 232.24], ["M9", 42.87, 236.24], ["M9", 42.87, 240.24], ["M9", 42.87, 244.24], ["M9", 42.87, 248.24], ["M9", 36.47, 232.24], ["M9", 36.47, 236.24], ["M9", 36.47, 240.24], ["M9", 36.47, 244.24], ["M9", 36.47, 248.24], ["M9", 30.07, 232.24], ["M9", 30.07, 236.24], ["M9", 30.07, 240.24], ["M9", 30.07, 244.24], ["M9", 30.07, 248.24],
    ["M9", 94.07, 82.24], ["M9", 94.07, 86.24], ["M9", 94.07, 90.24], ["M9", 94.07, 94.24], ["M9", 94.07, 98.24], ["M9", 87.67, 82.24], ["M9", 87.67, 86.24], ["M9", 87.67, 90.24], ["M9", 87.67, 94.24], ["M9", 87.67, 98.24], ["M9", 81.27, 82.24], ["M9", 81.27, 86.24], ["M9", 81.27, 90.24], ["M9", 81.27, 94.24], ["M9", 81.27, 98.24],
    ["M9", 94.07, 182.24], ["M9", 94.07, 186.24], ["M9", 94.07, 190.24], ["M9", 94.07, 194.24], ["M9", 94.07, 198.24], ["M9", 87.67, 182.24], ["M9", 87.67, 186.24], ["M9", 87.67, 190.24], ["M9", 87.67, 194.24], ["M9", 87.67, 198.24], ["M9", 81.27, 182.24], ["M9", 81.27, 186.24], ["M9", 81.27, 190.24], ["M9", 81.27, 194.24], ["M9", 81.27, 198.24],
    ["M9", 94.07, 282.24], ["M9", 94.07, 286.24], ["M9", 94.07, 290.24], ["M9", 94.07, 294.24], ["M9", 94.07, 298.24], ["M9", 87.67, 282.24], ["M9", 87.67, 286.24], ["M9", 87.67, 290.24], ["M9", 87.67, 294.24], ["M9", 87.67, 298.24], ["M9", 81.27, 282.24], ["M9", 81.27, 286.24], ["M9", 81.27, 290.24], ["M9", 81.27, 294.24], ["M9", 81.27, 298.24],
    ["M9", 145.27, 32.24], ["M9", 145.27, 36.24], ["M9", 145.27, 40.24], ["M9", 145.27, 44.24], ["M9", 145.27, 48.24], ["M9", 138.87, 32.24], ["M9", 138.87, 36.24], ["M9", 138.87, 40.24], ["M9", 138.87, 44.24], ["M9", 138.87, 48.24], ["M9", 132.47, 32.24], ["M9", 132.47, 36.24], ["M9", 132.47, 40.24], ["M9", 132.47, 44.24], ["M9", 132.47, 48.24],
    ["M9", 145.27, 132.24], ["M9", 145.27, 136.24], ["M9", 145.27, 140.24], ["M9", 145.27, 144.24], ["M9", 145.27, 148.24], ["M9", 138.87, 132.24], ["M9", 138.87, 136.24], ["M9", 138.87, 140.24], ["M9", 138.87, 144.24], ["M9", 138.87, 148.24], ["M9", 132.47, 132.24], ["M9", 132.47, 136.24], ["M9", 132.47, 140.24], ["M9", 132.47, 144.24], ["M9", 132.47, 148.24],
    ["M9", 145.27, 232.24], ["M9", 145.27, 236.24], ["M9", 145.27, 240.24], ["M9", 145.27, 244.24], ["M9", 145.27, 248.24], ["M9", 138.87, 232.24], ["M9", 138.87, 236.24], ["M9", 138.87, 240.24], ["M9", 138.87, 244.24], ["M9", 138.87, 248.24], ["M9", 132.47, 232.24], ["M9", 132.47, 236.24], ["M9", 132.47, 240.24], ["M9", 132.47, 244.24], ["M9", 132.47, 248.24],
    ["M9", 190.07, 82.24], ["M9", 190.07, 86.24], ["M9", 190.07, 90.24], ["M9", 190.07, 94.24], ["M9", 190.07, 98.24], ["M9", 183.67, 82.24], ["M9", 183.67, 86.24], ["M9", 183.67, 90.24], ["M9", 183.67, 94.24], ["M9", 183.67, 98.24],
    ["M9", 190.07, 182.24], ["M9", 190.07, 186.24], ["M9", 190.07, 190.24], ["M9", 190.07, 194.24], ["M9", 190.07, 198.24], ["M9", 183.67, 182.24], ["M9", 183.67, 186.24], ["M9", 183.67, 190.24], ["M9", 183.67, 194.24], ["M9", 183.67, 198.24],
    ["M9", 190.07, 282.24], ["M9", 190.07, 286.24], ["M9", 190.07, 290.24], ["M9", 190.07, 294.24], ["M9", 190.07, 298.24], ["M9", 183.67, 282.24], ["M9", 183.67, 286.24], ["M9", 183.67, 290.24], ["M9", 183.67, 294.24], ["M9", 183.67, 298.24],
    ["M9", 241.27, 32.24], ["M9", 241.27, 36.24], ["M9", 241.27, 40.24], ["M9", 241.27, 44.24], ["M9", 241.27, 48.24], ["M9", 234.87, 32.24], ["M9", 234.87, 36.24], ["M9", 234.87, 40.24], ["M9", 234.87, 44.24], ["M9", 234.87, 48.24],
    ["M9", 241.27, 132.24], ["M9", 241.27, 136.24], ["M9", 241.27, 140.24], ["M9", 241.27, 144.24], ["M9", 241.27, 148.24], ["M9", 234.87, 132.24], ["M9", 234.87, 136.24], ["M9", 234.87, 140.24], ["M9", 234.87, 144.24], ["M9", 234.87, 148.24],
    ["M9", 241.27, 232.24], ["M9", 241.27, 236.24], ["M9", 241.27, 240.24], ["M9", 241.27, 244.24], ["M9", 241.27, 248.24], ["M9", 234.87, 232.24], ["M9", 234.87, 236.24], ["M9", 234.87, 240.24], ["M9", 234.87, 244.24], ["M9", 234.87, 248.24],
    ["M9", 292.47, 82.24], ["M9", 292.47, 86.24], ["M9", 292.47, 90.24], ["M9", 292.47, 94.24], ["M9", 292.47, 98.24], ["M9", 286.07, 82.24], ["M9", 286.07, 86.24], ["M9", 286.07, 90.24], ["M9", 286.07, 94.24], ["M9", 286.07, 98.24],
    ["M9", 292.47, 182.24], ["M9", 292.47, 186.24], ["M9", 292.47, 190.24], ["M9", 292.47, 194.24], ["M9", 292.47, 198.24], ["M9", 286.07, 182.24], ["M9", 286.07, 186.24], ["M9", 286.07, 190.24], ["M9", 286.07, 194.24], ["M9", 286.07, 198.24],
    ["M9", 292.47, 282.24], ["M9", 292.47, 286.24], ["M9", 292.47, 290.24], ["M9", 292.47, 294.24], ["M9", 292.47, 298.24], ["M9", 286.07, 282.24], ["M9", 286.07, 286.24], ["M9", 286.07, 290.24], ["M9", 286.07, 294.24], ["M9", 286.07, 298.24],
    ["M9", 343.67, 32.24], ["M9", 343.67, 36.24], ["M9", 343.67, 40.24], ["M9", 343.67, 44.24], ["M9", 343.67, 48.24], ["M9", 337.27, 32.24], ["M9", 337.27, 36.24], ["M9", 337.27, 40.24], ["M9", 337.27, 44.24], ["M9", 337.27, 48.24], ["M9", 330.87, 32.24], ["M9", 330.87, 36.24], ["M9", 330.87, 40.24], ["M9", 330.87, 44.24], ["M9", 330.87, 48.24],
    ["M9", 343.67, 132.24], ["M9", 343.67, 136.24], ["M9", 343.67, 140.24], ["M9", 343.67, 144.24], ["M9", 343.67, 148.24], ["M9", 337.27, 132.24], ["M9", 337.27, 136.24], ["M9", 337.27, 140.24], ["M9", 337.27, 144.24], ["M9", 337.27, 148.24], ["M9", 330.87, 132.24], ["M9", 330.87, 136.24], ["M9", 330.87, 140.24], ["M9", 330.87, 144.24], ["M9", 330.87, 148.24],
    ["M9", 343.67, 232.24], ["M9", 343.67, 236.24], ["M9", 343.67, 240.24], ["M9", 343.67, 244.24], ["M9", 343.67, 248.24], ["M9", 337.27, 232.24], ["M9", 337.27, 236.24], ["M9", 337.27, 240.24], ["M9", 337.27, 244.24], ["M9", 337.27, 248.24], ["M9", 330.87, 232.24], ["M9", 330.87, 236.24], ["M9", 330.87, 240.24], ["M9", 330.87, 244.24], ["M9", 330.87, 248.24],
    ["M9", 394.87, 82.24], ["M9", 394.87, 86.24], ["M9", 394.87, 90.24], ["M9", 394.87, 94.24], ["M9", 394.87, 98.24], ["M9", 388.47, 82.24], ["M9", 388.47, 86.24], ["M9", 388.47, 90.24], ["M9", 388.47, 94.24], ["M9", 388.47, 98.24], ["M9", 382.07, 82.24], ["M9", 382.07, 86.24], ["M9", 382.07, 90.24], ["M9", 382.07, 94.24], ["M9", 382.07, 98.24],
    ["M9", 394.87, 182.24], ["M9", 394.87, 186.24], ["M9", 394.87, 190.24], ["M9", 394.87, 194.24], ["M9", 394.87, 198.24], ["M9", 388.47, 182.24], ["M9", 388.47, 186.24], ["M9", 388.47, 190.24], ["M9", 388.47, 194.24], ["M9", 388.47, 198.24], ["M9", 382.07, 182.24], ["M9", 382.07, 186.24], ["M9", 382.07, 190.24], ["M9", 382.07, 194.24], ["M9", 382.07, 198.24],
    ["M9", 394.87, 282.24], ["M9", 394.87, 286.24], ["M9", 394.87, 290.24], ["M9", 394.87, 294.24], ["M9", 394.87, 298.24], ["M9", 388.47, 282.24], ["M9", 388.47, 286.24], ["M9", 388.47, 290.24], ["M9", 388.47, 294.24], ["M9", 388.47, 298.24], ["M9", 382.07, 282.24], ["M9", 382.07, 286.24], ["M9", 382.07, 290.24], ["M9", 382.07, 294.24], ["M9", 382.07, 298.24],
    ["M9", 439.67, 32.24], ["M9", 439.67, 36.24], ["M9", 439.67, 40.24], ["M9", 439.67, 44.24], ["M9", 439.67, 48.24], ["M9", 433.27, 32.24], ["M9", 433.27, 36.24], ["M9", 433.27, 40.24], ["M9", 433.27, 44.24], ["M9", 433.27, 48.24],
    ["M9", 439.67, 132.24], ["M9", 439.67, 136.24], ["M9", 439.67, 140.24], ["M9", 439.67, 144.24], ["M9", 439.67, 148.24], ["M9", 433.27, 132.24], ["M9", 433.27, 136.24], ["M9", 433.27, 140.24], ["M9", 433.27, 144.24], ["M9", 433.27, 148.24],
    ["M9", 439.67, 232.24], ["M9", 439.67, 236.24], ["M9", 439.67, 240.24], ["M9", 439.67, 244.24], ["M9", 439.67, 248.24], ["M9", 433.27, 232.24], ["M9", 433.27, 236.24], ["M9", 433.27, 240.24], ["M9", 433.27, 244.24], ["M9", 433.27, 248.24],
]
sources.VSS = [
    ["M9", 39.67, 82.24], ["M9", 39.67, 86.24], ["M9", 39.67, 90.24], ["M9", 39.67, 94.24], ["M9", 39.67, 98.24], ["M9", 33.27, 82.24], ["M9", 33.27, 86.24], ["M9", 33.27, 90.24], ["M9", 33.27, 94.24], ["M9", 33.27, 98.24],
    ["M9", 39.67, 182.24], ["M9", 39.67, 186.24], ["M9", 39.67, 190.24], ["M9", 39.67, 194.24], ["M9", 39.67, 198.24], ["M9", 33.27, 182.24], ["M9", 33.27, 186.24], ["M9", 33.27, 190.24], ["M9", 33.27, 194.24], ["M9", 33.27, 198.24],
    ["M9", 39.67, 282.24], ["M9", 39.67, 286.24], ["M9", 39.67, 290.24], ["M9", 39.67, 294.24], ["M9", 39.67, 298.24], ["M9", 33.27, 282.24], ["M9", 33.27, 286.24], ["M9", 33.27, 290.24], ["M9", 33.27, 294.24], ["M9", 33.27, 298.24],
    ["M9", 90.87, 32.24], ["M9", 90.87, 36.24], ["M9", 90.87, 40.24], ["M9", 90.87, 44.24], ["M9", 90.87, 48.24], ["M9", 84.47, 32.24], ["M9", 84.47, 36.24], ["M9", 84.47, 40.24], ["M9", 84.47, 44.24], ["M9", 84.47, 48.24],
    ["M9", 90.87, 132.24], ["M9", 90.87, 136.24], ["M9", 90.87, 140.24], ["M9", 90.87, 144.24], ["M9", 90.87, 148.24], ["M9", 84.47, 132.24], ["M9", 84.47, 136.24], ["M9", 84.47, 140.24], ["M9", 84.47, 144.24], ["M9", 84.47, 148.24],
    ["M9", 90.87, 232.24], ["M9", 90.87, 236.24], ["M9", 90.87, 240.24], ["M9", 90.87, 244.24], ["M9", 90.87, 248.24], ["M9", 84.47, 232.24], ["M9", 84.47, 236.24], ["M9", 84.47, 240.24], ["M9", 84.47, 244.24], ["M9", 84.47, 248.24],
    ["M9", 142.07, 82.24], ["M9", 142.07, 86.24], ["M9", 142.07, 90.24], ["M9", 142.07, 94.24], ["M9", 142.07, 98.24], ["M9", 135.67, 82.24], ["M9", 135.67, 86.24], ["M9", 135.67, 90.24], ["M9", 135.67, 94.24], ["M9", 135.67, 98.24],
    ["M9", 142.07, 182.24], ["M9", 142.07, 186.24], ["M9", 142.07, 190.24], ["M9", 142.07, 194.24], ["M9", 142.07, 198.24], ["M9", 135.67, 182.24], ["M9", 135.67, 186.24], ["M9", 135.67, 190.24], ["M9", 135.67, 194.24], ["M9", 135.67, 198.24],
    ["M9", 142.07, 282.24], ["M9", 142.07, 286.24], ["M9", 142.07, 290.24], ["M9", 142.07, 294.24], ["M9", 142.07, 298.24], ["M9", 135.67, 282.24], ["M9", 135.67, 286.24], ["M9", 135.67, 290.24], ["M9", 135.67, 294.24], ["M9", 135.67, 298.24],
    ["M9", 193.27, 32.24], ["M9", 193.27, 36.24], ["M9", 193.27, 40.24], ["M9", 193.27, 44.24], ["M9", 193.27, 48.24], ["M9", 186.87, 32.24], ["M9", 186.87, 36.24], ["M9", 186.87, 40.24], ["M9", 186.87, 44.24], ["M9", 186.87, 48.24], ["M9", 180.47, 32.24], ["M9", 180.47, 36.24], ["M9", 180.47, 40.24], ["M9", 180.47, 44.24], ["M9", 180.47, 48.24],
    ["M9", 193.27, 132.24], ["M9", 193.27, 136.24], ["M9", 193.27, 140.24], ["M9", 193.27, 144.24], ["M9", 193.27, 148.24], ["M9", 186.87, 132.24], ["M9", 186.87, 136.24], ["M9", 186.87, 140.24], ["M9", 186.87, 144.24], ["M9", 186.87, 148.24], ["M9", 180.47, 132.24], ["M9", 180.47, 136.24], ["M9", 180.47, 140.24], ["M9", 180.47, 144.24], ["M9", 180.47, 148.24],
    ["M9", 193.27, 232.24], ["M9", 193.27, 236.24], ["M9", 193.27, 240.24], ["M9", 193.27, 244.24], ["M9", 193.27, 248.24], ["M9", 186.87, 232.24], ["M9", 186.87, 236.24], ["M9", 186.87, 240.24], ["M9", 186.87, 244.24], ["M9", 186.87, 248.24], ["M9", 180.47, 232.24], ["M9", 180.47, 236.24], ["M9", 180.47, 240.24], ["M9", 180.47, 244.24], ["M9", 180.47, 248.24],
    ["M9", 244.47, 82.24], ["M9", 244.47, 86.24], ["M9", 244.47, 90.24], ["M9", 244.47, 94.24], ["M9", 244.47, 98.24], ["M9", 238.07, 82.24], ["M9", 238.07, 86.24], ["M9", 238.07, 90.24], ["M9", 238.07, 94.24], ["M9", 238.07, 98.24], ["M9", 231.67, 82.24], ["M9", 231.67, 86.24], ["M9", 231.67, 90.24], ["M9", 231.67, 94.24], ["M9", 231.67, 98.24],
    ["M9", 244.47, 182.24], ["M9", 244.47, 186.24], ["M9", 244.47, 190.24], ["M9", 244.47, 194.24], ["M9", 244.47, 198.24], ["M9", 238.07, 182.24], ["M9", 238.07, 186.24], ["M9", 238.07, 190.24], ["M9", 238.07, 194.24], ["M9", 238.07, 198.24], ["M9", 231.67, 182.24], ["M9", 231.67, 186.24], ["M9", 231.67, 190.24], ["M9", 231.67, 194.24], ["M9", 231.67, 198.24],
    ["M9", 244.47, 282.24], ["M9", 244.47, 286.24], ["M9", 244.47, 290.24], ["M9", 244.47, 294.24], ["M9", 244.47, 298.24], ["M9", 238.07, 282.24], ["M9", 238.07, 286.24], ["M9", 238.07, 290.24], ["M9", 238.07, 294.24], ["M9", 238.07, 298.24], ["M9", 231.67, 282.24], ["M9", 231.67, 286.24], ["M9", 231.67, 290.24], ["M9", 231.67, 294.24], ["M9", 231.67, 298.24],
    ["M9", 295.67, 32.24], ["M9", 295.67, 36.24], ["M9", 295.67, 40.24], ["M9", 295.67, 44.24], ["M9", 295.67, 48.24], ["M9", 289.27, 32.24], ["M9", 289.27, 36.24], ["M9", 289.27, 40.24], ["M9", 289.27, 44.24], ["M9", 289.27, 48.24], ["M9", 282.87, 32.24], ["M9", 282.87, 36.24], ["M9", 282.87, 40.24], ["M9", 282.87, 44.24], ["M9", 282.87, 48.24],
    ["M9", 295.67, 132.24], ["M9", 295.67, 136.24], ["M9", 295.67, 140.24], ["M9", 295.67, 144.24], ["M9", 295.67, 148.24], ["M9", 289.27, 132.24], ["M9", 289.27, 136.24], ["M9", 289.27, 140.24], ["M9", 289.27, 144.24], ["M9", 289.27, 148.24], ["M9", 282.87, 132.24], ["M9", 282.87, 136.24], ["M9", 282.87, 140.24], ["M9", 282.87, 144.24], ["M9", 282.87, 148.24],
    ["M9", 295.67, 232.24], ["M9", 295.67, 236.24], ["M9", 295.67, 240.24], ["M9", 295.67, 244.24], ["M9", 295.67, 248.24], ["M9", 289.27, 232.24], ["M9", 289.27, 236.24], ["M9", 289.27, 240.24], ["M9", 289.27, 244.24], ["M9", 289.27, 248.24], ["M9", 282.87, 232.24], ["M9", 282.87, 236.24], ["M9", 282.87, 240.24], ["M9", 282.87, 244.24], ["M9", 282.87, 248.24],
    ["M9", 340.47, 82.24], ["M9", 340.47, 86.24], ["M9", 340.47, 90.24], ["M9", 340.47, 94.24], ["M9", 340.47, 98.24], ["M9", 334.07, 82.24], ["M9", 334.07, 86.24], ["M9", 334.07, 90.24], ["M9", 334.07, 94.24], ["M9", 334.07, 98.24],
    ["M9", 340.47, 182.24], ["M9", 340.47, 186.24], ["M9", 340.47, 190.24], ["M9", 340.47, 194.24], ["M9", 340.47, 198.24], ["M9", 334.07, 182.24], ["M9", 334.07, 186.24], ["M9", 334.07, 190.24], ["M9", 334.07, 194.24], ["M9", 334.07, 198.24],
    ["M9", 340.47, 282.24], ["M9", 340.47, 286.24], ["M9", 340.47, 290.24], ["M9", 340.47, 294.24], ["M9", 340.47, 298.24], ["M9", 334.07, 282.24], ["M9", 334.07, 286.24], ["M9", 334.07, 290.24], ["M9", 334.07, 294.24], ["M9", 334.07, 298.24],
    ["M9", 391.67, 32.24], ["M9", 391.67, 36.24], ["M9", 391.67, 40.24], ["M9", 391.67, 44.24], ["M9", 391.67, 48.24], ["M9", 385.27, 32.24], ["M9", 385.27, 36.24], ["M9", 385.27, 40.24], ["M9", 385.27, 44.24], ["M9", 385.27, 48.24],
    ["M9", 391.67, 132.24], ["M9", 391.67, 136.24], ["M9", 391.67, 140.24], ["M9", 391.67, 144.24], ["M9", 391.67, 148.24], ["M9", 385.27, 132.24], ["M9", 385.27, 136.24], ["M9", 385.27, 140.24], ["M9", 385.27, 144.24], ["M9", 385.27, 148.24],
    ["M9", 391.67, 232.24], ["M9", 391.67, 236.24], ["M9", 391.67, 240.24], ["M9", 391.67, 244.24], ["M9", 391.67, 248.24], ["M9", 385.27, 232.24], ["M9", 385.27, 236.24], ["M9", 385.27, 240.24], ["M9", 385.27, 244.24], ["M9", 385.27, 248.24],
    ["M9", 442.87, 82.24], ["M9", 442.87, 86.24], ["M9", 442.87, 90.24], ["M9", 442.87, 94.24], ["M9", 442.87, 98.24], ["M9", 436.47, 82.24], ["M9", 436.47, 86.24], ["M9", 436.47, 90.24], ["M9", 436.47, 94.24], ["M9", 436.47, 98.24], ["M9", 430.07, 82.24], ["M9", 430.07, 86.24], ["M9", 430.07, 90.24], ["M9", 430.07, 94.24], ["M9", 430.07, 98.24],
    ["M9", 442.87, 182.24], ["M9", 442.87, 186.24], ["M9", 442.87, 190.24], ["M9", 442.87, 194.24], ["M9", 442.87, 198.24], ["M9", 436.47, 182.24], ["M9", 436.47, 186.24], ["M9", 436.47, 190.24], ["M9", 436.47, 194.24], ["M9", 436.47, 198.24], ["M9", 430.07, 182.24], ["M9", 430.07, 186.24], ["M9", 430.07, 190.24], ["M9", 430.07, 194.24], ["M9", 430.07, 198.24],
    ["M9", 442.87, 282.24], ["M9", 442.87, 286.24], ["M9", 442.87, 290.24], ["M9", 442.87, 294.24], ["M9", 442.87, 298.24], ["M9", 436.47, 282.24], ["M9", 436.47, 286.24], ["M9", 436.47, 290.24], ["M9", 436.47, 294.24], ["M9", 436.47, 298.24], ["M9", 430.07, 282.24], ["M9", 430.07, 286.24], ["M9", 430.07, 290.24], ["M9", 430.07, 294.24], ["M9", 430.07, 298.24],
]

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

# Crossings and structure
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "each reset enters a two-flop synchronizer in its own domain, and both assertion and release pass through it"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift", "capture"]
reason = "test mode bypasses the synchronizers, and the tester holds reset steady through every shift and capture"

[[crossing]]
scheme = "static"
from = ["capture_sel"]
reason = "set by the tester before a capture and held through it"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain leaves a clock-tree branch or enters a tile"

[[allow]]
what = "unread_input"
names = ["bin_data[27*]", "bin_data[28*]", "bin_data[29*]", "bin_data[30*]"]
reason = "record bits 303:270 are reserved and ignored by the block"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32 bits wide and decoded on address bits 11:2"
