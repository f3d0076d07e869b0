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
corner = "SS"

# Tile port budgets: the top's column register and the channel take the rest of the cycle
[[timing.port]]
name = "*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Static and structural exceptions
[[crossing]]
scheme = "static"
from = ["tile_id"]
reason = "tied to a constant for each place at the top, so it never changes while the clock runs"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain leaves a clock-tree branch"

[[allow]]
what = "unread_input"
names = [
    "rec_data[270]", "rec_data[271]", "rec_data[272]", "rec_data[273]", "rec_data[274]", "rec_data[275]", "rec_data[276]", "rec_data[277]", "rec_data[278]",
    "rec_data[279]", "rec_data[280]", "rec_data[281]", "rec_data[282]", "rec_data[283]", "rec_data[284]", "rec_data[285]", "rec_data[286]", "rec_data[287]",
    "rec_data[288]", "rec_data[289]", "rec_data[290]", "rec_data[291]", "rec_data[292]", "rec_data[293]", "rec_data[294]", "rec_data[295]", "rec_data[296]",
    "rec_data[297]", "rec_data[298]", "rec_data[299]", "rec_data[300]", "rec_data[301]", "rec_data[302]", "rec_data[303]",
]
reason = "record bits 303:270 are reserved and ignored by the block"

[[allow]]
what = "unread_input"
names = ["rec_data[32]", "rec_data[92]", "rec_data[152]"]
reason = "bit 0 of each edge constant never decides coverage, because every sample coordinate is even, so synthesis drops it"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile needs no test-mode logic of its own; the top's clock controllers and reset bypass use it"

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
