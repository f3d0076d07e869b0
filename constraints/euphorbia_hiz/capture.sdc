# euphorbia_hiz capture mode

# Core and AXI4-Lite clocks
# axi_clk is clk divided by two outside the block, with its rising edges on every other rising
# edge of clk, so the two are timed as one family.
create_clock -name clk -period 714 [get_ports clk]
create_clock -name axi_clk -period 1428 [get_ports axi_clk]
set_clock_uncertainty -setup 21 [get_clocks {clk axi_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk axi_clk}]

# Mode
# Capture mode holds test_mode at 1, which the tester sets before it runs the clocks.
set_case_analysis 1 [get_ports test_mode]
# Scan enable is held low outside shift, so every flop takes its functional data.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAMs
# The SRAMs have a typical view alone, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# Binner link
set binner_inputs [get_ports {bin_valid bin_data[*]}]
set_input_delay {*}$core -max 320 $binner_inputs
set_input_delay {*}$core -min 0 $binner_inputs
set_output_delay {*}$core -max 320 [get_ports bin_ready]
set_output_delay {*}$core -min 0 [get_ports bin_ready]

# Dispatch link
set_input_delay {*}$core -max 360 [get_ports disp_ready]
set_input_delay {*}$core -min 0 [get_ports disp_ready]
set dispatch_outputs [get_ports {disp_valid disp_data[*]}]
set_output_delay {*}$core -max 360 $dispatch_outputs
set_output_delay {*}$core -min 0 $dispatch_outputs

# AXI4-Lite slave
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$axi -max 570 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 570 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# Capture select
# capture_sel is set before scan_en falls and held through the capture, and the capture clock
# controllers read it only at the end of their count, so its paths are only bounded, to two clk
# periods, and its hold checks have no meaning.
set_input_delay {*}$core -max 360 [get_ports capture_sel]
set_input_delay {*}$core -min 0 [get_ports capture_sel]
set_max_delay 1428 -ignore_clock_latency -from [get_ports capture_sel]
set_false_path -hold -from [get_ports capture_sel]

# Scan chains
set_input_delay {*}$core -max 360 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 360 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
# SDFHx1 takes D while SE is low, and this mode holds scan_en low by case analysis, so SI is never
# read here, nor the scan inputs of the tiles, which lead only to SI pins. Setup into them counts only
# in shift, where the shift clock checks it, and hold is kept.
# Only paths within one clock are exempt, so the two places where a chain passes between clk and axi_clk
# keep their timed bound.
set_false_path -setup -from [get_clocks clk] -to [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "lib_pin_name == SI"]
set_false_path -setup -from [get_clocks axi_clk] -to [get_pins -of_objects [all_registers -clock axi_clk -edge_triggered] -filter "lib_pin_name == SI"]
set_false_path -setup -through [get_pins {u_tile_*/scan_in[*]}]
# The tester reads scan_out only in shift, at the shift clock.
set_false_path -setup -to [get_ports {scan_out[*]}]

# Asynchronous resets
set_input_delay {*}$core -max 0 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$axi -max 0 [get_ports axi_rst_n]
set_input_delay {*}$axi -min 0 [get_ports axi_rst_n]
# rst_n and axi_rst_n change at any time and enter two-flop synchronizers that resample them, so
# their delay is only bounded, to the two clk periods that a synchronizer takes, and their hold
# checks have no meaning.
set_max_delay 1428 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
