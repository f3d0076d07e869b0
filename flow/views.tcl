# Tile views

source flow/setup.tcl
read_db $build/$env(STAGE).odb
set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook views

# Time without port drivers, which the model would count into every arc
set timing_model 1
read_sdc constraints/$level/flow.sdc
estimate_parasitics -placement

# Write the timing model of this corner
set corner $env(CORNER)
write_timing_model -corner $corner -library_name ${level}_$corner -cell_name $level $build/views/${level}_$corner.lib

# Write the abstract once
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
}
