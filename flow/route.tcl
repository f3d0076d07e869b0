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

    # Open the global routes for changes
    global_route -start_incremental

    # Mean latency of a list of clock pins
    proc mean_arrival {pins} {
        set times [lmap pin $pins {get_property $pin arrival_max_rise}]
        return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }

    # Rising-edge register clock pins of a clock
    proc register_pins {clock} {
        return [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins]
    }

    # Find the input pin of a cell that a port drives, through buffers
    proc pin_behind_port {cell port} {
        foreach iterm [[[ord::get_db_block] findInst $cell] getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            while {$net ne "NULL"} {
                if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $port] >= 0} {
                    return [get_pins $cell/[[$iterm getMTerm] getName]]
                }
                set driver ""
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal]} {
                        set driver $other
                    }
                }
                if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
                set net [[[$driver getInst] findITerm A] getNet]
            }
        }
        error "no input of $cell is driven by $port"
    }

    # Delay the shift clock at the root mux of the earlier tree of each pair until the two meet
    # The shift clock reaches each root mux from its own port by a way of its own, so the balance of the
    # functional clocks leaves it uneven. The long way to the far mux is a plain net, which only the
    # global routes time near enough. The shift clock is timed here alone, by a clock of its own on its
    # port, with both muxes held on it.
    if {[llength $clock_balance]} {
        set groups {}
        foreach clock $clock_balance {
            dict set groups $clock [register_pins $clock]
        }
        create_clock -name shift_balance -period 10000 [get_ports $shift_clock]
        set_propagated_clock [get_clocks shift_balance]
        set_case_analysis 1 [get_ports $shift_select]
        foreach {late reference} $clock_balance {
            set lag [expr {[mean_arrival [dict get $groups $late]] - [mean_arrival [dict get $groups $reference]] - $shift_balance_offset}]
            set early_clock [expr {$lag < 0 ? $late : $reference}]
            set other_clock [expr {$early_clock eq $late ? $reference : $late}]
            set offset [expr {$early_clock eq $late ? $shift_balance_offset : -$shift_balance_offset}]
            set pin [pin_behind_port [dict get $clock_roots $early_clock] $shift_clock]
            set added 0
            while {[mean_arrival [dict get $groups $early_clock]] < [mean_arrival [dict get $groups $other_clock]] + $offset - $clock_balance_step && $added < 40} {
                insert_buffer -buffer_cell $clock_balance_cell -load_pins $pin -buffer_name ${shift_clock}_balance -net_name ${shift_clock}_balance
                incr added
                estimate_parasitics -global_routing
            }
            puts [format "Delayed %s into the tree of %s by %d buffers: mean latency %.1f ps against %.1f ps in the tree of %s" \
                $shift_clock $early_clock $added [mean_arrival [dict get $groups $early_clock]] \
                [mean_arrival [dict get $groups $other_clock]] $other_clock]
        }
        unset_case_analysis [get_ports $shift_select]
        delete_clock [get_clocks shift_balance]
    }

    # Repair timing on the global routes
    repair_design
    repair_timing -setup -setup_margin $setup_margin

    # Repair hold on plain timing
    # The sign-off reading that placement keeps in the database pads hold for crosstalk on top of the
    # margin, which doubled the hold buffers on the port paths and cost them setup. Plain timing is
    # kept from here on.
    run_hook report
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

    # Repair timing on the extracted wires, where the layout tool has a command for it
    foreach {layer resistance} $upper_layer_resistance {
        set_layer_rc -layer $layer -resistance $resistance
    }
    set rules $platform/rcx_patterns.rules
    if {[info exists env(ROUTED_REPAIR)] && $env(ROUTED_REPAIR) ne ""} {
        puts "Repairing timing on the routed wires"
        {*}$env(ROUTED_REPAIR) -setup_margin $setup_margin -hold_margin $hold_margin -extract_args [list -ext_model_file $rules]
    }

    # Check the router's rules and antennas
    detailed_route -check_only -output_drc $build/reports/route_drc.rpt
    set violations [regexp -all {violation type} [read [open $build/reports/route_drc.rpt]]]
    puts "Router violations after detailed routing: $violations"
    set antennas [check_antennas]
    puts "Antenna violations after detailed routing: $antennas"

    # Save before extraction, which drops the router's patches
    write_db $build/route.odb

    # Time the extracted wires
    extract_parasitics -ext_model_file $rules -for_timing
    report_step "Detailed route"
    report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} > $build/reports/route_setup.txt
    report_checks -path_delay min -group_path_count 10 -fields {slew capacitance fanout} > $build/reports/route_hold.txt
}
