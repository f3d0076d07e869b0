# Timing of the top with the tile's Liberty abstract, at the paths across the tile's edges

source flow/setup.tcl
set mode $env(MODE)
set corner $env(CORNER)
set view abstract
read_db $build/final/final.odb
run_hook report
read_spef $build/final/final.spef
set ::clock_tree_built 1
read_sdc constraints/$level/$mode.sdc
set_propagated_clock [all_clocks]
source scripts/boundary_timing.tcl
