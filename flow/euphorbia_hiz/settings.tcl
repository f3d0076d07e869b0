# euphorbia_hiz settings

set kit_macros $env(FLOW_HOME)/platforms/asap7
set tile_views build/hiz_tile/views

# Views
set macro_lefs [list $kit_macros/lef/fakeram_256x128.lef $kit_macros/lef/fakeram7_256x32.lef $tile_views/hiz_tile.lef]
set sram_libs [list $kit_macros/lib/NLDM/fakeram_256x128.lib $kit_macros/lib/NLDM/fakeram7_256x32.lib]
set macro_libs [dict create]
foreach corner {slow fast typical} {
    dict set macro_libs $corner [list {*}$sram_libs $tile_views/hiz_tile_$corner.lib]
}

# Floorplan
set tile_channel 12
set spine_height 95
set sram_channel 16
set pair_gap 20
set die_margin 13
set west_pins {bin_* s_axi_* axi_clk scan_clk rst_n axi_rst_n test_mode scan_en capture_sel scan_in* scan_out*}
set east_pins {disp_*}
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set macro_halo 2

# Placement
set tap_distance 25
set place_density 0.60

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
