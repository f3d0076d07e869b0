# Finish

source flow/setup.tcl
source flow/$level/backend.tcl
set started [clock seconds]
read_db $build/route.odb
set ::clock_tree_built 1
read_sdc constraints/$level/flow.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook finish

# Fill the rows
filler_placement $filler_cells
global_connect
check_placement

# Check taps, wiring, router rules and antennas
set block [ord::get_db_block]
set taps [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] TAPCELL*]]
puts "Taps: $taps"
if {$taps == 0} {
    error "the taps are gone"
}
detailed_route -check_only -output_drc $build/reports/final_drc.rpt
set violations [regexp -all {violation type} [read [open $build/reports/final_drc.rpt]]]
puts "Router violations: $violations"
set antennas [check_antennas]
puts "Antenna violations: $antennas"
check_power_grid -net VDD
check_power_grid -net VSS

# Count the signal nets of two or more pins that have no wire
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        if {$unrouted < 10} {
            puts "Unrouted: [$net getName]"
        }
        incr unrouted
    }
}
puts "Unrouted nets: $unrouted"

# Save before extraction, which drops the router's patches
file mkdir $build/final
write_db $build/final/final.odb
write_def $build/final/final.def
write_verilog $build/final/final.v

# Extract the wires
foreach {layer resistance} $upper_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final/final.spef
read_spef $build/final/final.spef

# Report timing at each corner
foreach corner $corners {
    puts [format "Final %s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $level $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
report_design_area
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} > $build/reports/final_setup.txt
report_checks -path_delay min -group_path_count 10 -fields {slew capacitance fanout} > $build/reports/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/final_limits.txt
puts [format "Finish of %s done in %d s: %d router violations, %d antenna violations, %d unrouted nets" $level \
    [expr {[clock seconds] - $started}] $violations $antennas $unrouted]
if {$violations > 0} {
    error "$violations router violations are left"
}
if {$unrouted > 0} {
    error "$unrouted nets are not routed"
}
