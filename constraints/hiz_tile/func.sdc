# hiz_tile functional mode

# Core clock
create_clock -name clk -period 714 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Mode
# Functional mode holds test_mode at 0, which the tester sets before it runs the clocks.
set_case_analysis 0 [get_ports test_mode]
# Scan enable is held low outside shift, so every flop takes its functional data.
set_case_analysis 0 [get_ports scan_en]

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

# Record link and reset
# They leave a column register in the top's spine; its clock-to-output and about 60 um of repeated
# wire across the channel take some 250 ps, so the top gets 400 ps and the tile keeps 293 ps to its
# input register.
set record [get_ports {rec_valid rec_first rec_parity rec_index[*] rec_data[*] rst}]
set_input_delay {*}$outside -max 400 $record
set_input_delay {*}$outside -min 0 $record

# Results and credit
# They run from the tile's output registers to the collector and the credit counters, up to 400 um
# away along the spine, so the top gets 450 ps and the tile keeps 243 ps from its clock.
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

# Scan chains
set scan_inputs [get_ports {scan_in[*]}]
set_input_delay {*}$outside -max 400 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max 450 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
# SDFHx1 takes D while SE is low, and this mode holds scan_en low by case analysis, so SI is never read
# here. Setup into SI counts only in shift, where the shift clock checks it, and hold is kept.
set_false_path -setup -to [get_pins -hierarchical */SI]
