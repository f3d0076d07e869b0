# hiz_tile settings

# Views
set macro_lefs {}
set macro_libs {slow {} fast {} typical {}}

# Floorplan
set target_utilization 0.68
set routing_growth 0.16
set max_aspect_ratio 1.2
set core_margin 0.54
set pin_edge bottom
set pin_layers {M3 M5}
set clock_pin clk

# Power grid
set strap_pitch_m5 10.8
set strap_pitch_m6 10.8
set supply_pin_layer M7
set strap_pitch_m7 10.8

# Placement
set tap_distance 25
set place_density 0.72

# Routing
set signal_layers M2-M6
set clock_layers M4-M6
