# hiz_tile scan shift mode

# Shift clock on the clock port
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Mode
# scan_en is timed rather than held at 1, so that its tree to every scan-enable pin is checked
# within one shift period.
# Shift mode holds test_mode at 1 throughout.
set_case_analysis 1 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan chains and enable
# The top's tree and the chain segments ahead of the tile get half of the shift period.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 5000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max 5000 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# Record link and reset
set record [get_ports {rec_valid rec_first rec_parity rec_index[*] rec_data[*] rst}]
set_input_delay {*}$outside -max 400 $record
set_input_delay {*}$outside -min 0 $record

# Results and credit
set results [get_ports {res_valid res_parity res_index[*] res_mask[*] rec_credit}]
set_output_delay {*}$outside -max 450 $results
set_output_delay {*}$outside -min 0 $results

# Tile number
set tile_number [get_ports {tile_id[*]}]
set_input_delay {*}$outside -max 400 $tile_number
set_input_delay {*}$outside -min 0 $tile_number
# tile_id is tied to a constant for each place at the top and never switches, so its paths are
# only bounded, to two clk periods, and its hold checks have no meaning.
set_max_delay 1428 -ignore_clock_latency -from $tile_number
set_false_path -hold -from $tile_number
