# hiz_tile back-end settings

# Clock tree
set narrow_pins {clk}
set track_macros {}
set sram_masters {}
set block_masters {}
set clock_controllers {}
set centred_controllers {}
set clock_roots {}
set clock_balance {}
set clock_balance_offset 0
set shift_balance_offset 0
set clock_wire_layer M5
set clock_buffers {BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_max_skew 20
set clock_gate_fanout 70
set clock_gate_fast_cell ICGx1_ASAP7_75t_SL
set clock_gate_delay_cell BUFx4_ASAP7_75t_L

# Clock limits
set insertion_limit 380
set skew_limit 60

# Timing repair
# Hold keeps 6 ps over the uncertainty, since hold inside a block reads a few picoseconds worse in
# flat timing than alone.
set setup_margin 5
set hold_margin 6

# Global routing
set routing_adjustment 0.25

# Finish
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set upper_layer_resistance {}
