# Placement

source flow/setup.tcl
read_db $build/scan.odb
read_sdc constraints/$level/flow.sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook place

# Place globally for timing and routability
puts "Global placement of $level"
global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement
report_design_area

# Buffer every port
# Both directions are named, so that ports with a given driver or load get a buffer too. The scan
# ports are tied or unread until the chains are stitched, which buffers them.
puts "Buffering the ports"
buffer_ports -inputs -outputs
detailed_placement

# Keep each port buffer alone on its port's net
# Setup repair at the top moved an OR2 gate of disp_ready onto the port's net beside its buffer, so
# that the port met logic. The nets between a port and its own buffer are held from here on. Clock
# nets and the scan ports, which have no buffer yet, are left free for the tree and the chains.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set held_port_nets 0
foreach port [get_ports *] {
    set net [[sta::sta_to_db_port $port] getNet]
    if {$net eq "NULL" || [get_full_name $port] in $clock_ports} {
        continue
    }
    set insts [lsort -unique [lmap iterm [$net getITerms] {$iterm getInst}]]
    if {[llength $insts] == 1 && [string match "BUF*" [[[lindex $insts 0] getMaster] getName]]} {
        $net setDoNotTouch 1
        incr held_port_nets
    }
}
puts "Held $held_port_nets port nets with their buffers"

# Repair slew, load and fanout
puts "Repairing design rules"
repair_design
detailed_placement

# Repair setup within LVT and RVT
# A setup repair free to use SLVT took the tile to 29% SLVT cells, past the specification's
# quarter, so SLVT is barred for the full repair and freed afterwards for threshold swaps alone,
# aimed at the worst path, which left about a fifth of the cells in SLVT.
puts "Repairing setup"
estimate_parasitics -placement
set_dont_use *_ASAP7_75t_SL
repair_timing -setup
detailed_placement

# Swap thresholds on the worst path with SLVT too
unset_dont_use *_ASAP7_75t_SL
estimate_parasitics -placement
repair_timing -setup -sequence vt_swap -repair_tns 0
detailed_placement
check_placement

# Report
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} > $build/reports/place_paths.txt

# Save
write_db $build/place.odb
write_def $build/place.def
write_verilog $build/place.v
