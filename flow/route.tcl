# Routing

source flow/setup.tcl
source flow/$level/backend.tcl
set started [clock seconds]
set step $env(STEP)
read_db $build/[expr {$step eq "global" ? "cts" : "groute"}].odb
set ::clock_tree_built 1
read_sdc constraints/$level/flow.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook route

# Report slack and the run time of a step
proc report_step {name} {
    puts [format "%s of %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, %d s" $name $::level \
        [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [expr {[clock seconds] - $::started}]]
}

if {$step eq "global"} {
    # Route globally
    puts "Global routing of $level"
    set_global_routing_layer_adjustment $signal_layers $routing_adjustment
    global_route -congestion_report_file $build/reports/congestion.rpt -verbose
    estimate_parasitics -global_routing
    report_step "Global route"

    # Repair timing on the global routes
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    global_route -end_incremental -congestion_report_file $build/reports/congestion_repair.rpt
    check_placement
    estimate_parasitics -global_routing
    report_step "Global route repair"

    # Check antennas on the global routes
    set antennas [check_antennas]
    puts "Antenna violations on the global routes: $antennas"
    if {$antennas > 0} {
        repair_antennas -jumper_only
        check_antennas
    }

    # Save
    report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} > $build/reports/groute_setup.txt
    report_checks -path_delay min -group_path_count 10 -fields {slew capacitance fanout} > $build/reports/groute_hold.txt
    write_db $build/groute.odb
} else {
    # Route in detail
    puts "Detailed routing of $level"
    detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1
    set violations [regexp -all {violation type} [read [open $build/reports/route_drc.rpt]]]
    puts "Router violations after detailed routing: $violations"

    # Check antennas on the wires
    set antennas [check_antennas]
    puts "Antenna violations after detailed routing: $antennas"

    # Save before extraction, which drops the router's patches
    write_db $build/route.odb

    # Time the extracted wires
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
    report_step "Detailed route"
    report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} > $build/reports/route_setup.txt
    report_checks -path_delay min -group_path_count 10 -fields {slew capacitance fanout} > $build/reports/route_hold.txt
}
