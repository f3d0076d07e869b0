# euphorbia_hiz back-end settings

# Clock tree
set narrow_pins {}
set track_macros {fakeram_256x128 fakeram7_256x32}
set sram_masters {fakeram_256x128 fakeram7_256x32}
set block_masters {hiz_tile}
set clock_controllers {u_clk_ctrl u_axi_clk_ctrl}
set centred_controllers {u_clk_ctrl}
set clock_roots {clk u_clk_ctrl.u_root_mux.u_mux axi_clk u_axi_clk_ctrl.u_root_mux.u_mux}
set clock_balance {axi_clk clk}
set clock_balance_cell BUFx4_ASAP7_75t_L
set clock_balance_step 10
# Against the chains that balance axi_clk, which read alike on estimated and routed wires, the
# placement estimates put the registers of clk 68 ps late. The shift clock is balanced on the global
# routes, which time its long way to the far mux nearer.
set clock_balance_offset -68
set shift_balance_offset 0
set shift_clock scan_clk
set shift_select {test_mode scan_en}
set clock_wire_layer M6
set clock_buffers {BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_max_skew 40
set clock_gate_fanout 70
set clock_gate_fast_cell ICGx1_ASAP7_75t_SL
set clock_gate_delay_cell BUFx4_ASAP7_75t_L

# Clock limits
# Tile registers count at the tile clock pin's arrival plus the range that the tile's own report gives.
set block_report build/hiz_tile/reports/clock_range_final
set insertion_limit 646
set skew_limit 120

# Timing repair
# Setup keeps 15 ps: the repair on the routed wires stops at its margin, and with 5 ps the top's
# port paths from bin_valid reached sign-off with 9 ps. Hold keeps 10 ps over the uncertainty, since
# flat timing reads paths out of the tiles a few picoseconds worse, and the shift clock moves the
# AXI4-Lite registers against the rest.
set setup_margin 15
set hold_margin 10

# Global routing
set routing_adjustment 0.25

# Finish
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
# M8 and M9 have no resistance in the kit's LEF, so extraction takes the rules' values.
set upper_layer_resistance {M8 8.4e-3 M9 8.9e-3}
