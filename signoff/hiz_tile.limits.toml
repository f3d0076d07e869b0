# hiz_tile: the test tile, hardened once and placed eight times
kind = "block"
kit = "asap7"
cells = 72000                      # ceiling: twice the estimate of 36,000

[limits]
ir_drop_pct = 0.6                  # tile share of 3% at 1.25x virus power (2.4% at 1.0x)

[routing]
top_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func", "capture"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# outline at 68% utilization: 6,752 um2 of routed cells, 64.7% on 10,727 um2 of die at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 10250
