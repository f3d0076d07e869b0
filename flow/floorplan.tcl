# Floorplan

source flow/setup.tcl

# Read the synthesized netlist
puts "Reading the netlist of $level"
read_verilog $build/synth/synth.v
link_design $level
read_sdc constraints/$level/flow.sdc
run_hook floorplan

# Place die, macros and pins of this level
source flow/$level/floorplan.tcl

# Set routing layers
set_routing_layers -signal $signal_layers -clock $clock_layers

# Insert taps
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
report_design_area

# Save
write_db $build/floorplan.odb
write_def $build/floorplan.def
