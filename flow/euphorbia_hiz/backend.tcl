# euphorbia_hiz back-end settings

# Clock tree
set track_macros {fakeram_256x128 fakeram7_256x32}
set narrow_pins {}
set clock_buffers {BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_max_skew 40
set sram_masters {fakeram_256x128 fakeram7_256x32}
set clock_controllers {u_clk_ctrl u_axi_clk_ctrl}
set centred_controllers {u_clk_ctrl}
set clock_balance {axi_clk clk}
set clock_balance_cell BUFx4_ASAP7_75t_L
set clock_balance_step 10
set clock_gate_fanout 70
set clock_gate_delay_cell BUFx4_ASAP7_75t_L
set block_masters {hiz_tile}
set block_report build/hiz_tile/reports/clock_range_final
set insertion_limit 646
set skew_limit 120

# Timing repair
set setup_margin 5
set hold_margin 6

# Global routing
set routing_adjustment 0.25

# Finish
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
# M8 and M9 carry no resistance in the kit's LEF, which stops extraction of the grid.
set upper_layer_resistance {M8 8.4e-3 M9 8.9e-3}
