# hiz_tile settings

# Views
set macro_lefs {}
set macro_libs {slow {} fast {} typical {}}

# Floorplan
set target_utilization 0.68
set routing_growth 0.10
set max_aspect_ratio 1.2
set core_margin 0.54
set pin_edge bottom
set pin_layers {M3 M5}
set clock_pin clk
set macro_halo 0

# Placement
set tap_distance 25
set place_density 0.72

# Routing
set signal_layers M2-M6
set clock_layers M4-M6
