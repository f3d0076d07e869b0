# euphorbia_hiz scan shift mode

# Shift clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# Core and AXI4-Lite clocks
# They keep running during shift for the capture clock controllers, whose flops take the raw
# clocks; the root muxes keep them off the trees.
create_clock -name clk -period 714 [get_ports clk]
create_clock -name axi_clk -period 1428 [get_ports axi_clk]
set_clock_uncertainty -setup 21 [get_clocks {scan_clk clk axi_clk}]
set_clock_uncertainty -hold 8 [get_clocks {scan_clk clk axi_clk}]

# Mode
# Shift mode holds test_mode at 1 throughout.
set_case_analysis 1 [get_ports test_mode]
# scan_en is timed rather than held at 1, so that its tree to every scan-enable pin is checked
# within one shift period; the root muxes' selects are held at 1 in its place.
set_case_analysis 1 [get_pins {u_clk_ctrl.u_root_mux.u_mux/A1 u_clk_ctrl.u_root_mux.u_select_inv/A}]
# The root mux of axi_clk selects scan_clk in the same way.
set_case_analysis 1 [get_pins {u_axi_clk_ctrl.u_root_mux.u_mux/A1 u_axi_clk_ctrl.u_root_mux.u_select_inv/A}]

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
set shift [at_mean_arrival scan_clk]
set core [at_mean_arrival clk]

# Scan chains and enable
# The tester's own paths get a tenth of the shift period.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$shift -max 1000 $scan_inputs
set_input_delay {*}$shift -min 0 $scan_inputs
set_output_delay {*}$shift -max 1000 [get_ports {scan_out[*]}]
set_output_delay {*}$shift -min 0 [get_ports {scan_out[*]}]
# The capture clock controllers resample scan_en in their own clocks, so its path to their first
# stage is only bounded, and its hold check has no meaning. The bound is the shift period, within which
# scan_en reaches every scan-enable pin and which the controllers' count covers, and it counts from the
# input delay, as the paths to the scan-enable pins do.
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en] -to [get_pins {u_clk_ctrl.scan_en_meta*/D u_axi_clk_ctrl.scan_en_meta*/D}]
set_false_path -hold -from [get_ports scan_en] -to [get_pins {u_clk_ctrl.scan_en_meta*/D u_axi_clk_ctrl.scan_en_meta*/D}]

# Functional ports
# They hold still during shift; each keeps its budget against the shift clock.
set functional_inputs [get_ports {bin_valid bin_data[*] disp_ready s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set functional_outputs [get_ports {bin_ready disp_valid disp_data[*] s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$shift -max 1000 $functional_inputs
set_input_delay {*}$shift -min 0 $functional_inputs
set_output_delay {*}$shift -max 1000 $functional_outputs
set_output_delay {*}$shift -min 0 $functional_outputs

# Capture select
# capture_sel is set before scan_en falls and held through the capture, and the capture clock
# controllers read it only at the end of their count, so its paths are only bounded, to two clk
# periods, and its hold checks have no meaning.
set_input_delay {*}$core -max 360 [get_ports capture_sel]
set_input_delay {*}$core -min 0 [get_ports capture_sel]
set_max_delay 1428 -ignore_clock_latency -from [get_ports capture_sel]
set_false_path -hold -from [get_ports capture_sel]

# Asynchronous resets
# In test mode the synchronizers are bypassed, and the tester drives the resets, which hold still while
# scan_clk runs. They reach registers and, through the bypass, the ready and valid outputs, whose
# output delays count against the bound too, so they are bounded to the shift period like scan_en,
# without hold checks.
set_input_delay {*}$shift -max 0 [get_ports {rst_n axi_rst_n}]
set_input_delay {*}$shift -min 0 [get_ports {rst_n axi_rst_n}]
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
