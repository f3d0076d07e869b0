# euphorbia_hiz: the top, with eight hiz_tile blocks and eight SRAMs
kind = "block"
kit = "asap7"
cells = 60000                      # ceiling: twice the top's own estimate of 30,000

[limits]
ir_drop_pct = 1.8                  # top share of 3% at 1.25x virus power (2.4% at 1.0x)

[routing]
top_layer = "M7"

[[timing.clock]]
name = "clk"
modes = ["func", "capture"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "axi_clk"
modes = ["func", "capture"]
period_ns = 1.428
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

[[timing.port]]
name = "bin_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name = "disp_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

[[timing.port]]
name = "s_axi_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.570]
output_ns = [0.0, 0.570]

# sample tests per cycle over the virus run's test window: 716.6 G tests/s at 1.40 GHz
[[goal]]
figure = "bench_tests_per_cycle"
min = 511.86

# primitives dispatched per cycle over a bin whose primitives all survive
[[goal]]
figure = "bench_dispatch_per_cycle"
min = 1.0

# primitives dispatched per cycle over consecutive full bins
[[goal]]
figure = "bench_multibin_dispatch_per_cycle"
min = 1.0

# outline from tiles at 68% utilization in two rows of four, 12 um channels and the SRAM spine
[[goal]]
figure = "die_area_um2"
max = 152000
