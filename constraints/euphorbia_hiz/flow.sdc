# euphorbia_hiz layout constraints

# Core and AXI4-Lite clocks
# axi_clk is clk divided by two outside the block, with its rising edges on every other rising
# edge of clk, so the two are timed as one family.
create_clock -name clk -period 714 [get_ports clk]
create_clock -name axi_clk -period 1428 [get_ports axi_clk]
set_clock_uncertainty -setup 21 [get_clocks {clk axi_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk axi_clk}]

# Test mode and scan enable stay free, so that the layout times and repairs the shift paths too.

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
# Leave the drivers out of the timing model of the block, which would count the clock driver into every arc.
if {![info exists timing_model]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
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
set_output_delay {*}$axi -max 570 $axi_outputs
# In shift these ports count from the mean arrival of the shift clock, which the axi_clk registers
# may lead or trail by some 40 ps, so the layout keeps 50 ps of hold in hand at them. Their setup has
# some 200 ps to spare.
set_input_delay {*}$axi -min -50 $axi_inputs
set_output_delay {*}$axi -min -50 $axi_outputs

# Capture select
# capture_sel is set before scan_en falls and held through the capture, and the capture clock
# controllers read it only at the end of their count, so its paths are only bounded, to two clk
# periods, and its hold checks have no meaning.
set_input_delay {*}$core -max 360 [get_ports capture_sel]
set_input_delay {*}$core -min 0 [get_ports capture_sel]
set_max_delay 1428 -ignore_clock_latency -from [get_ports capture_sel]
set_false_path -hold -from [get_ports capture_sel]

# Scan enable
# Only its hold is timed here, so that the layout pads the short ways to the scan-enable pins near the
# port, with the same 50 ps in hand as the AXI4-Lite ports. Its setup counts only against the shift
# period.
set_input_delay {*}$core -min -50 [get_ports scan_en]

# Scan chains
# The layout times the chains at clk, with scan_en free, so that it repairs their hold.
set_input_delay {*}$core -max 360 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 360 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
# Scan data is read only in shift, whose clock has a 10 ns period, so setup into SI pins from their own
# clock and into the tiles' scan inputs, and out to scan_out, is left to the shift mode. The half-cycle
# paths from the lockup latches would otherwise be held to 357 ps. Setup into SI pins from the other
# clock stays timed, as sign-off's functional mode times it: scan_in[0] reaches an axi_clk flop first,
# and the layout had left that path to 8 ps of setup at sign-off. The SI pins appear once the flops are
# swapped for scan flops, after synthesis.
foreach clock {clk axi_clk} {
    set scan_data [get_pins -quiet -of_objects [all_registers -clock $clock -edge_triggered] -filter "lib_pin_name == SI"]
    if {[llength $scan_data]} {
        set_false_path -setup -from [get_clocks $clock] -to $scan_data
    }
}
set_false_path -setup -through [get_pins {u_tile_*/scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]

# Clock root muxes
# Each controller's root mux takes the shift clock or its functional clock, selected by test_mode and
# scan_en. The select changes only while both inputs are quiet (specification, Test modes), and
# sign-off's modes hold it by case analysis. The layout leaves scan_en and test_mode free, so the
# timer infers gating checks on the muxes against both clock edges, which have no meaning: their hold
# read -383 ps at the global routes, and setup repair spent hold buffers on it and on port paths.
# Synthesis infers no gating checks and has no such command.
if {[llength [info commands set_disable_inferred_clock_gating]]} {
    set_disable_inferred_clock_gating [get_cells {u_clk_ctrl.u_root_mux.u_mux u_axi_clk_ctrl.u_root_mux.u_mux}]
}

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
