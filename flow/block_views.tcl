# Routed block views

source flow/setup.tcl
read_db $build/final/final.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook views

# Time the extracted block without port drivers, which the model would count into every arc
set timing_model 1
set ::clock_tree_built 1
read_sdc constraints/$level/flow.sdc
set_propagated_clock [all_clocks]
read_spef $build/final/final.spef

# Write the timing model of this corner
set corner $env(CORNER)
file mkdir $build/views
write_timing_model -corner $corner -library_name ${level}_$corner -cell_name $level $build/views/${level}_$corner.lib
puts "Wrote the $corner view of $level"

# Write the abstract once
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
}
