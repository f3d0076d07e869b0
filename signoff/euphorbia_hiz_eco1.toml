include = "signoff/euphorbia_hiz.limits.toml"
# axi_clk is clk divided by two outside the block, with its rising edges on rising edges of clk
related_clocks = [["axi_clk", "clk"]]
design = "designs/euphorbia_hiz_eco1.json"
patience = 3

[files]
synth = "build/eco1/synth/synth.v"
def = "build/eco1/final/final.def"
gds = "build/eco1/final/final.gds"

# The ECO changes the logic of the reset synchronizers and of two bits of the ID register. Every other cell
# keeps its place and the clock tree its cells, and ports, pins and outline stay those of release 1.0.
[frozen]
start = "build/euphorbia_hiz/final/final.def"
keep = ["ports", "pins", "outline", "placement", "clock_tree"]
except = [
    # The third stage of each reset synchronizer, a new sink of the leaf net that clocks its second stage
    "u_core_reset_sync.stage3_n$_DFF_P_", "u_axi_reset_sync.stage3_n$_DFF_P_",
    # The gates of the old next-state cones of ID bits 0 and 1 (read_data[0] and [1]) and their hold buffers,
    # which the patched cones leave without loads
    "_18369_", "_18380_", "_18381_", "_18386_", "_18387_", "hold18807", "hold19057", "hold19890", "hold19895",
]
reason = "functional ECO of release 1.1: the new synchronizer flops join the clock tree's leaf nets, and the dead gates of the replaced ID cones are removed"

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
# 16 um bumps on a 50 um array centred on the die, 9 columns by 6 rows from (32.632, 37.000), VDD where
# column plus row is even. Each bump feeds the M9 straps of its net under its pad, a point every 4 um.
# Generated from the routed DEF by scripts/bump_sources.py; do not edit by hand.
sources.VDD = [
    ["M9", 36.47, 29.0], ["M9", 36.47, 33.0], ["M9", 36.47, 37.0], ["M9", 36.47, 41.0], ["M9", 36.47, 45.0], ["M9", 30.07, 29.0], ["M9", 30.07, 33.0], ["M9", 30.07, 37.0], ["M9", 30.07, 41.0], ["M9", 30.07, 45.0],
    ["M9", 36.47, 129.0], ["M9", 36.47, 133.0], ["M9", 36.47, 137.0], ["M9", 36.47, 141.0], ["M9", 36.47, 145.0], ["M9", 30.07, 129.0], ["M9", 30.07, 133.0], ["M9", 30.07, 137.0], ["M9", 30.07, 141.0], ["M9", 30.07, 145.0],
    ["M9", 36.47, 229.0], ["M9", 36.47, 233.0], ["M9", 36.47, 237.0], ["M9", 36.47, 241.0], ["M9", 36.47, 245.0], ["M9", 30.07, 229.0], ["M9", 30.07, 233.0], ["M9", 30.07, 237.0], ["M9", 30.07, 241.0], ["M9", 30.07, 245.0],
    ["M9", 87.67, 79.0], ["M9", 87.67, 83.0], ["M9", 87.67, 87.0], ["M9", 87.67, 91.0], ["M9", 87.67, 95.0], ["M9", 81.27, 79.0], ["M9", 81.27, 83.0], ["M9", 81.27, 87.0], ["M9", 81.27, 91.0], ["M9", 81.27, 95.0], ["M9", 74.87, 79.0], ["M9", 74.87, 83.0], ["M9", 74.87, 87.0], ["M9", 74.87, 91.0], ["M9", 74.87, 95.0],
    ["M9", 87.67, 179.0], ["M9", 87.67, 183.0], ["M9", 87.67, 187.0], ["M9", 87.67, 191.0], ["M9", 87.67, 195.0], ["M9", 81.27, 179.0], ["M9", 81.27, 183.0], ["M9", 81.27, 187.0], ["M9", 81.27, 191.0], ["M9", 81.27, 195.0], ["M9", 74.87, 179.0], ["M9", 74.87, 183.0], ["M9", 74.87, 187.0], ["M9", 74.87, 191.0], ["M9", 74.87, 195.0],
    ["M9", 87.67, 279.0], ["M9", 87.67, 283.0], ["M9", 87.67, 287.0], ["M9", 87.67, 291.0], ["M9", 87.67, 295.0], ["M9", 81.27, 279.0], ["M9", 81.27, 283.0], ["M9", 81.27, 287.0], ["M9", 81.27, 291.0], ["M9", 81.27, 295.0], ["M9", 74.87, 279.0], ["M9", 74.87, 283.0], ["M9", 74.87, 287.0], ["M9", 74.87, 291.0], ["M9", 74.87, 295.0],
    ["M9", 138.87, 29.0], ["M9", 138.87, 33.0], ["M9", 138.87, 37.0], ["M9", 138.87, 41.0], ["M9", 138.87, 45.0], ["M9", 132.47, 29.0], ["M9", 132.47, 33.0], ["M9", 132.47, 37.0], ["M9", 132.47, 41.0], ["M9", 132.47, 45.0], ["M9", 126.07, 29.0], ["M9", 126.07, 33.0], ["M9", 126.07, 37.0], ["M9", 126.07, 41.0], ["M9", 126.07, 45.0],
    ["M9", 138.87, 129.0], ["M9", 138.87, 133.0], ["M9", 138.87, 137.0], ["M9", 138.87, 141.0], ["M9", 138.87, 145.0], ["M9", 132.47, 129.0], ["M9", 132.47, 133.0], ["M9", 132.47, 137.0], ["M9", 132.47, 141.0], ["M9", 132.47, 145.0], ["M9", 126.07, 129.0], ["M9", 126.07, 133.0], ["M9", 126.07, 137.0], ["M9", 126.07, 141.0], ["M9", 126.07, 145.0],
    ["M9", 138.87, 229.0], ["M9", 138.87, 233.0], ["M9", 138.87, 237.0], ["M9", 138.87, 241.0], ["M9", 138.87, 245.0], ["M9", 132.47, 229.0], ["M9", 132.47, 233.0], ["M9", 132.47, 237.0], ["M9", 132.47, 241.0], ["M9", 132.47, 245.0], ["M9", 126.07, 229.0], ["M9", 126.07, 233.0], ["M9", 126.07, 237.0], ["M9", 126.07, 241.0], ["M9", 126.07, 245.0],
    ["M9", 190.07, 79.0], ["M9", 190.07, 83.0], ["M9", 190.07, 87.0], ["M9", 190.07, 91.0], ["M9", 190.07, 95.0], ["M9", 183.67, 79.0], ["M9", 183.67, 83.0], ["M9", 183.67, 87.0], ["M9", 183.67, 91.0], ["M9", 183.67, 95.0], ["M9", 177.27, 79.0], ["M9", 177.27, 83.0], ["M9", 177.27, 87.0], ["M9", 177.27, 91.0], ["M9", 177.27, 95.0],
    ["M9", 190.07, 179.0], ["M9", 190.07, 183.0], ["M9", 190.07, 187.0], ["M9", 190.07, 191.0], ["M9", 190.07, 195.0], ["M9", 183.67, 179.0], ["M9", 183.67, 183.0], ["M9", 183.67, 187.0], ["M9", 183.67, 191.0], ["M9", 183.67, 195.0], ["M9", 177.27, 179.0], ["M9", 177.27, 183.0], ["M9", 177.27, 187.0], ["M9", 177.27, 191.0], ["M9", 177.27, 195.0],
    ["M9", 190.07, 279.0], ["M9", 190.07, 283.0], ["M9", 190.07, 287.0], ["M9", 190.07, 291.0], ["M9", 190.07, 295.0], ["M9", 183.67, 279.0], ["M9", 183.67, 283.0], ["M9", 183.67, 287.0], ["M9", 183.67, 291.0], ["M9", 183.67, 295.0], ["M9", 177.27, 279.0], ["M9", 177.27, 283.0], ["M9", 177.27, 287.0], ["M9", 177.27, 291.0], ["M9", 177.27, 295.0],
    ["M9", 234.87, 29.0], ["M9", 234.87, 33.0], ["M9", 234.87, 37.0], ["M9", 234.87, 41.0], ["M9", 234.87, 45.0], ["M9", 228.47, 29.0], ["M9", 228.47, 33.0], ["M9", 228.47, 37.0], ["M9", 228.47, 41.0], ["M9", 228.47, 45.0],
    ["M9", 234.87, 129.0], ["M9", 234.87, 133.0], ["M9", 234.87, 137.0], ["M9", 234.87, 141.0], ["M9", 234.87, 145.0], ["M9", 228.47, 129.0], ["M9", 228.47, 133.0], ["M9", 228.47, 137.0], ["M9", 228.47, 141.0], ["M9", 228.47, 145.0],
    ["M9", 234.87, 229.0], ["M9", 234.87, 233.0], ["M9", 234.87, 237.0], ["M9", 234.87, 241.0], ["M9", 234.87, 245.0], ["M9", 228.47, 229.0], ["M9", 228.47, 233.0], ["M9", 228.47, 237.0], ["M9", 228.47, 241.0], ["M9", 228.47, 245.0],
    ["M9", 286.07, 79.0], ["M9", 286.07, 83.0], ["M9", 286.07, 87.0], ["M9", 286.07, 91.0], ["M9", 286.07, 95.0], ["M9", 279.67, 79.0], ["M9", 279.67, 83.0], ["M9", 279.67, 87.0], ["M9", 279.67, 91.0], ["M9", 279.67, 95.0],
    ["M9", 286.07, 179.0], ["M9", 286.07, 183.0], ["M9", 286.07, 187.0], ["M9", 286.07, 191.0], ["M9", 286.07, 195.0], ["M9", 279.67, 179.0], ["M9", 279.67, 183.0], ["M9", 279.67, 187.0], ["M9", 279.67, 191.0], ["M9", 279.67, 195.0],
    ["M9", 286.07, 279.0], ["M9", 286.07, 283.0], ["M9", 286.07, 287.0], ["M9", 286.07, 291.0], ["M9", 286.07, 295.0], ["M9", 279.67, 279.0], ["M9", 279.67, 283.0], ["M9", 279.67, 287.0], ["M9", 279.67, 291.0], ["M9", 279.67, 295.0],
    ["M9", 337.27, 29.0], ["M9", 337.27, 33.0], ["M9", 337.27, 37.0], ["M9", 337.27, 41.0], ["M9", 337.27, 45.0], ["M9", 330.87, 29.0], ["M9", 330.87, 33.0], ["M9", 330.87, 37.0], ["M9", 330.87, 41.0], ["M9", 330.87, 45.0],
    ["M9", 337.27, 129.0], ["M9", 337.27, 133.0], ["M9", 337.27, 137.0], ["M9", 337.27, 141.0], ["M9", 337.27, 145.0], ["M9", 330.87, 129.0], ["M9", 330.87, 133.0], ["M9", 330.87, 137.0], ["M9", 330.87, 141.0], ["M9", 330.87, 145.0],
    ["M9", 337.27, 229.0], ["M9", 337.27, 233.0], ["M9", 337.27, 237.0], ["M9", 337.27, 241.0], ["M9", 337.27, 245.0], ["M9", 330.87, 229.0], ["M9", 330.87, 233.0], ["M9", 330.87, 237.0], ["M9", 330.87, 241.0], ["M9", 330.87, 245.0],
    ["M9", 388.47, 79.0], ["M9", 388.47, 83.0], ["M9", 388.47, 87.0], ["M9", 388.47, 91.0], ["M9", 388.47, 95.0], ["M9", 382.07, 79.0], ["M9", 382.07, 83.0], ["M9", 382.07, 87.0], ["M9", 382.07, 91.0], ["M9", 382.07, 95.0], ["M9", 375.67, 79.0], ["M9", 375.67, 83.0], ["M9", 375.67, 87.0], ["M9", 375.67, 91.0], ["M9", 375.67, 95.0],
    ["M9", 388.47, 179.0], ["M9", 388.47, 183.0], ["M9", 388.47, 187.0], ["M9", 388.47, 191.0], ["M9", 388.47, 195.0], ["M9", 382.07, 179.0], ["M9", 382.07, 183.0], ["M9", 382.07, 187.0], ["M9", 382.07, 191.0], ["M9", 382.07, 195.0], ["M9", 375.67, 179.0], ["M9", 375.67, 183.0], ["M9", 375.67, 187.0], ["M9", 375.67, 191.0], ["M9", 375.67, 195.0],
    ["M9", 388.47, 279.0], ["M9", 388.47, 283.0], ["M9", 388.47, 287.0], ["M9", 388.47, 291.0], ["M9", 388.47, 295.0], ["M9", 382.07, 279.0], ["M9", 382.07, 283.0], ["M9", 382.07, 287.0], ["M9", 382.07, 291.0], ["M9", 382.07, 295.0], ["M9", 375.67, 279.0], ["M9", 375.67, 283.0], ["M9", 375.67, 287.0], ["M9", 375.67, 291.0], ["M9", 375.67, 295.0],
    ["M9", 439.67, 29.0], ["M9", 439.67, 33.0], ["M9", 439.67, 37.0], ["M9", 439.67, 41.0], ["M9", 439.67, 45.0], ["M9", 433.27, 29.0], ["M9", 433.27, 33.0], ["M9", 433.27, 37.0], ["M9", 433.27, 41.0], ["M9", 433.27, 45.0], ["M9", 426.87, 29.0], ["M9", 426.87, 33.0], ["M9", 426.87, 37.0], ["M9", 426.87, 41.0], ["M9", 426.87, 45.0],
    ["M9", 439.67, 129.0], ["M9", 439.67, 133.0], ["M9", 439.67, 137.0], ["M9", 439.67, 141.0], ["M9", 439.67, 145.0], ["M9", 433.27, 129.0], ["M9", 433.27, 133.0], ["M9", 433.27, 137.0], ["M9", 433.27, 141.0], ["M9", 433.27, 145.0], ["M9", 426.87, 129.0], ["M9", 426.87, 133.0], ["M9", 426.87, 137.0], ["M9", 426.87, 141.0], ["M9", 426.87, 145.0],
    ["M9", 439.67, 229.0], ["M9", 439.67, 233.0], ["M9", 439.67, 237.0], ["M9", 439.67, 241.0], ["M9", 439.67, 245.0], ["M9", 433.27, 229.0], ["M9", 433.27, 233.0], ["M9", 433.27, 237.0], ["M9", 433.27, 241.0], ["M9", 433.27, 245.0], ["M9", 426.87, 229.0], ["M9", 426.87, 233.0], ["M9", 426.87, 237.0], ["M9", 426.87, 241.0], ["M9", 426.87, 245.0],
]
sources.VSS = [
    ["M9", 39.67, 79.0], ["M9", 39.67, 83.0], ["M9", 39.67, 87.0], ["M9", 39.67, 91.0], ["M9", 39.67, 95.0], ["M9", 33.27, 79.0], ["M9", 33.27, 83.0], ["M9", 33.27, 87.0], ["M9", 33.27, 91.0], ["M9", 33.27, 95.0], ["M9", 26.87, 79.0], ["M9", 26.87, 83.0], ["M9", 26.87, 87.0], ["M9", 26.87, 91.0], ["M9", 26.87, 95.0],
    ["M9", 39.67, 179.0], ["M9", 39.67, 183.0], ["M9", 39.67, 187.0], ["M9", 39.67, 191.0], ["M9", 39.67, 195.0], ["M9", 33.27, 179.0], ["M9", 33.27, 183.0], ["M9", 33.27, 187.0], ["M9", 33.27, 191.0], ["M9", 33.27, 195.0], ["M9", 26.87, 179.0], ["M9", 26.87, 183.0], ["M9", 26.87, 187.0], ["M9", 26.87, 191.0], ["M9", 26.87, 195.0],
    ["M9", 39.67, 279.0], ["M9", 39.67, 283.0], ["M9", 39.67, 287.0], ["M9", 39.67, 291.0], ["M9", 39.67, 295.0], ["M9", 33.27, 279.0], ["M9", 33.27, 283.0], ["M9", 33.27, 287.0], ["M9", 33.27, 291.0], ["M9", 33.27, 295.0], ["M9", 26.87, 279.0], ["M9", 26.87, 283.0], ["M9", 26.87, 287.0], ["M9", 26.87, 291.0], ["M9", 26.87, 295.0],
    ["M9", 84.47, 29.0], ["M9", 84.47, 33.0], ["M9", 84.47, 37.0], ["M9", 84.47, 41.0], ["M9", 84.47, 45.0], ["M9", 78.07, 29.0], ["M9", 78.07, 33.0], ["M9", 78.07, 37.0], ["M9", 78.07, 41.0], ["M9", 78.07, 45.0],
    ["M9", 84.47, 129.0], ["M9", 84.47, 133.0], ["M9", 84.47, 137.0], ["M9", 84.47, 141.0], ["M9", 84.47, 145.0], ["M9", 78.07, 129.0], ["M9", 78.07, 133.0], ["M9", 78.07, 137.0], ["M9", 78.07, 141.0], ["M9", 78.07, 145.0],
    ["M9", 84.47, 229.0], ["M9", 84.47, 233.0], ["M9", 84.47, 237.0], ["M9", 84.47, 241.0], ["M9", 84.47, 245.0], ["M9", 78.07, 229.0], ["M9", 78.07, 233.0], ["M9", 78.07, 237.0], ["M9", 78.07, 241.0], ["M9", 78.07, 245.0],
    ["M9", 135.67, 79.0], ["M9", 135.67, 83.0], ["M9", 135.67, 87.0], ["M9", 135.67, 91.0], ["M9", 135.67, 95.0], ["M9", 129.27, 79.0], ["M9", 129.27, 83.0], ["M9", 129.27, 87.0], ["M9", 129.27, 91.0], ["M9", 129.27, 95.0],
    ["M9", 135.67, 179.0], ["M9", 135.67, 183.0], ["M9", 135.67, 187.0], ["M9", 135.67, 191.0], ["M9", 135.67, 195.0], ["M9", 129.27, 179.0], ["M9", 129.27, 183.0], ["M9", 129.27, 187.0], ["M9", 129.27, 191.0], ["M9", 129.27, 195.0],
    ["M9", 135.67, 279.0], ["M9", 135.67, 283.0], ["M9", 135.67, 287.0], ["M9", 135.67, 291.0], ["M9", 135.67, 295.0], ["M9", 129.27, 279.0], ["M9", 129.27, 283.0], ["M9", 129.27, 287.0], ["M9", 129.27, 291.0], ["M9", 129.27, 295.0],
    ["M9", 186.87, 29.0], ["M9", 186.87, 33.0], ["M9", 186.87, 37.0], ["M9", 186.87, 41.0], ["M9", 186.87, 45.0], ["M9", 180.47, 29.0], ["M9", 180.47, 33.0], ["M9", 180.47, 37.0], ["M9", 180.47, 41.0], ["M9", 180.47, 45.0],
    ["M9", 186.87, 129.0], ["M9", 186.87, 133.0], ["M9", 186.87, 137.0], ["M9", 186.87, 141.0], ["M9", 186.87, 145.0], ["M9", 180.47, 129.0], ["M9", 180.47, 133.0], ["M9", 180.47, 137.0], ["M9", 180.47, 141.0], ["M9", 180.47, 145.0],
    ["M9", 186.87, 229.0], ["M9", 186.87, 233.0], ["M9", 186.87, 237.0], ["M9", 186.87, 241.0], ["M9", 186.87, 245.0], ["M9", 180.47, 229.0], ["M9", 180.47, 233.0], ["M9", 180.47, 237.0], ["M9", 180.47, 241.0], ["M9", 180.47, 245.0],
    ["M9", 238.07, 79.0], ["M9", 238.07, 83.0], ["M9", 238.07, 87.0], ["M9", 238.07, 91.0], ["M9", 238.07, 95.0], ["M9", 231.67, 79.0], ["M9", 231.67, 83.0], ["M9", 231.67, 87.0], ["M9", 231.67, 91.0], ["M9", 231.67, 95.0], ["M9", 225.27, 79.0], ["M9", 225.27, 83.0], ["M9", 225.27, 87.0], ["M9", 225.27, 91.0], ["M9", 225.27, 95.0],
    ["M9", 238.07, 179.0], ["M9", 238.07, 183.0], ["M9", 238.07, 187.0], ["M9", 238.07, 191.0], ["M9", 238.07, 195.0], ["M9", 231.67, 179.0], ["M9", 231.67, 183.0], ["M9", 231.67, 187.0], ["M9", 231.67, 191.0], ["M9", 231.67, 195.0], ["M9", 225.27, 179.0], ["M9", 225.27, 183.0], ["M9", 225.27, 187.0], ["M9", 225.27, 191.0], ["M9", 225.27, 195.0],
    ["M9", 238.07, 279.0], ["M9", 238.07, 283.0], ["M9", 238.07, 287.0], ["M9", 238.07, 291.0], ["M9", 238.07, 295.0], ["M9", 231.67, 279.0], ["M9", 231.67, 283.0], ["M9", 231.67, 287.0], ["M9", 231.67, 291.0], ["M9", 231.67, 295.0], ["M9", 225.27, 279.0], ["M9", 225.27, 283.0], ["M9", 225.27, 287.0], ["M9", 225.27, 291.0], ["M9", 225.27, 295.0],
    ["M9", 289.27, 29.0], ["M9", 289.27, 33.0], ["M9", 289.27, 37.0], ["M9", 289.27, 41.0], ["M9", 289.27, 45.0], ["M9", 282.87, 29.0], ["M9", 282.87, 33.0], ["M9", 282.87, 37.0], ["M9", 282.87, 41.0], ["M9", 282.87, 45.0], ["M9", 276.47, 29.0], ["M9", 276.47, 33.0], ["M9", 276.47, 37.0], ["M9", 276.47, 41.0], ["M9", 276.47, 45.0],
    ["M9", 289.27, 129.0], ["M9", 289.27, 133.0], ["M9", 289.27, 137.0], ["M9", 289.27, 141.0], ["M9", 289.27, 145.0], ["M9", 282.87, 129.0], ["M9", 282.87, 133.0], ["M9", 282.87, 137.0], ["M9", 282.87, 141.0], ["M9", 282.87, 145.0], ["M9", 276.47, 129.0], ["M9", 276.47, 133.0], ["M9", 276.47, 137.0], ["M9", 276.47, 141.0], ["M9", 276.47, 145.0],
    ["M9", 289.27, 229.0], ["M9", 289.27, 233.0], ["M9", 289.27, 237.0], ["M9", 289.27, 241.0], ["M9", 289.27, 245.0], ["M9", 282.87, 229.0], ["M9", 282.87, 233.0], ["M9", 282.87, 237.0], ["M9", 282.87, 241.0], ["M9", 282.87, 245.0], ["M9", 276.47, 229.0], ["M9", 276.47, 233.0], ["M9", 276.47, 237.0], ["M9", 276.47, 241.0], ["M9", 276.47, 245.0],
    ["M9", 340.47, 79.0], ["M9", 340.47, 83.0], ["M9", 340.47, 87.0], ["M9", 340.47, 91.0], ["M9", 340.47, 95.0], ["M9", 334.07, 79.0], ["M9", 334.07, 83.0], ["M9", 334.07, 87.0], ["M9", 334.07, 91.0], ["M9", 334.07, 95.0], ["M9", 327.67, 79.0], ["M9", 327.67, 83.0], ["M9", 327.67, 87.0], ["M9", 327.67, 91.0], ["M9", 327.67, 95.0],
    ["M9", 340.47, 179.0], ["M9", 340.47, 183.0], ["M9", 340.47, 187.0], ["M9", 340.47, 191.0], ["M9", 340.47, 195.0], ["M9", 334.07, 179.0], ["M9", 334.07, 183.0], ["M9", 334.07, 187.0], ["M9", 334.07, 191.0], ["M9", 334.07, 195.0], ["M9", 327.67, 179.0], ["M9", 327.67, 183.0], ["M9", 327.67, 187.0], ["M9", 327.67, 191.0], ["M9", 327.67, 195.0],
    ["M9", 340.47, 279.0], ["M9", 340.47, 283.0], ["M9", 340.47, 287.0], ["M9", 340.47, 291.0], ["M9", 340.47, 295.0], ["M9", 334.07, 279.0], ["M9", 334.07, 283.0], ["M9", 334.07, 287.0], ["M9", 334.07, 291.0], ["M9", 334.07, 295.0], ["M9", 327.67, 279.0], ["M9", 327.67, 283.0], ["M9", 327.67, 287.0], ["M9", 327.67, 291.0], ["M9", 327.67, 295.0],
    ["M9", 385.27, 29.0], ["M9", 385.27, 33.0], ["M9", 385.27, 37.0], ["M9", 385.27, 41.0], ["M9", 385.27, 45.0], ["M9", 378.87, 29.0], ["M9", 378.87, 33.0], ["M9", 378.87, 37.0], ["M9", 378.87, 41.0], ["M9", 378.87, 45.0],
    ["M9", 385.27, 129.0], ["M9", 385.27, 133.0], ["M9", 385.27, 137.0], ["M9", 385.27, 141.0], ["M9", 385.27, 145.0], ["M9", 378.87, 129.0], ["M9", 378.87, 133.0], ["M9", 378.87, 137.0], ["M9", 378.87, 141.0], ["M9", 378.87, 145.0],
    ["M9", 385.27, 229.0], ["M9", 385.27, 233.0], ["M9", 385.27, 237.0], ["M9", 385.27, 241.0], ["M9", 385.27, 245.0], ["M9", 378.87, 229.0], ["M9", 378.87, 233.0], ["M9", 378.87, 237.0], ["M9", 378.87, 241.0], ["M9", 378.87, 245.0],
    ["M9", 436.47, 79.0], ["M9", 436.47, 83.0], ["M9", 436.47, 87.0], ["M9", 436.47, 91.0], ["M9", 436.47, 95.0], ["M9", 430.07, 79.0], ["M9", 430.07, 83.0], ["M9", 430.07, 87.0], ["M9", 430.07, 91.0], ["M9", 430.07, 95.0],
    ["M9", 436.47, 179.0], ["M9", 436.47, 183.0], ["M9", 436.47, 187.0], ["M9", 436.47, 191.0], ["M9", 436.47, 195.0], ["M9", 430.07, 179.0], ["M9", 430.07, 183.0], ["M9", 430.07, 187.0], ["M9", 430.07, 191.0], ["M9", 430.07, 195.0],
    ["M9", 436.47, 279.0], ["M9", 436.47, 283.0], ["M9", 436.47, 287.0], ["M9", 436.47, 291.0], ["M9", 436.47, 295.0], ["M9", 430.07, 279.0], ["M9", 430.07, 283.0], ["M9", 430.07, 287.0], ["M9", 430.07, 291.0], ["M9", 430.07, 295.0],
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
reason = "each reset enters a two-flop synchronizer in its own domain, and both assertion and release pass through it; a third flop after the second only stretches the assertion"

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
names = [
    "bin_data[270]", "bin_data[271]", "bin_data[272]", "bin_data[273]", "bin_data[274]", "bin_data[275]", "bin_data[276]", "bin_data[277]", "bin_data[278]",
    "bin_data[279]", "bin_data[280]", "bin_data[281]", "bin_data[282]", "bin_data[283]", "bin_data[284]", "bin_data[285]", "bin_data[286]", "bin_data[287]",
    "bin_data[288]", "bin_data[289]", "bin_data[290]", "bin_data[291]", "bin_data[292]", "bin_data[293]", "bin_data[294]", "bin_data[295]", "bin_data[296]",
    "bin_data[297]", "bin_data[298]", "bin_data[299]", "bin_data[300]", "bin_data[301]", "bin_data[302]", "bin_data[303]",
]
reason = "record bits 303:270 are reserved and ignored by the block"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32 bits wide and decoded on address bits 11:2"

# Targets of the ECO
[[goal]]
figure = "cells_added"
max = 20

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 60

# The one-edge reset must fail the bench without the new stage
[[fault]]
name = "eco1_without_hold_stage"
build = "make eco-src && sed -i 's/[.]B2 (hold_n),/.B2 (stage2_n),/' build/eco1/src/rtl/common/reset_sync.sv"
fails = "bench"

# The bench's one-cell, two-cell and tile-missing runs: one record, or one cell in the tile, a cycle
[[goal]]
figure = "bench_one_cell_records_per_cycle"
min = 1.0

[[goal]]
figure = "bench_two_cell_tile_cells_per_cycle"
min = 1.0

[[goal]]
figure = "bench_tile_missing_records_per_cycle"
min = 1.0
