# Power grid

source flow/setup.tcl
read_db $build/floorplan.odb

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Give the strap offset that centres a pair's first strap on the routing track nearest to a place
# above the core edge
proc track_offset {layer place} {
    set block [ord::get_db_block]
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set grid [$block findTrackGrid $tech_layer]
    set core [$block getCoreArea]
    if {[$tech_layer getDirection] eq "VERTICAL"} {
        lassign [$grid getGridPatternX 0] origin count step
        set edge [$core xMin]
    } else {
        lassign [$grid getGridPatternY 0] origin count step
        set edge [$core yMin]
    }
    set target [expr {$edge + [ord::microns_to_dbu $place]}]
    set track [expr {$origin + round(($target - $origin) / double($step)) * $step}]
    return [ord::dbu_to_microns [expr {$track - $edge}]]
}

# Build the grid of this level
puts "Building the $level grid"
source flow/$level/grid.tcl
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# Save
write_db $build/grid.odb
