# Power grid

source flow/setup.tcl
read_db $build/floorplan.odb

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the grid of this level
source flow/$level/grid.tcl
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# Save
write_db $build/grid.odb
