# Functional ECO on the routed top

source flow/setup.tcl
source flow/$level/backend.tcl
set started [clock seconds]
set eco $env(ECO_DIR)
file mkdir $eco/final $eco/reports
read_db $build/final/final.odb
set ::clock_tree_built 1
read_sdc constraints/$level/flow.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer resistance} $upper_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
}
set rules $platform/rcx_patterns.rules
set block [ord::get_db_block]
set db [ord::get_db]

# Report slack of the session's parasitics
proc report_step {name} {
    puts [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, %d s" $name \
        [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [expr {[clock seconds] - $::started}]]
}

# Time the released layout on its own wires
extract_parasitics -ext_model_file $rules -for_timing
report_step "Released top"
report_checks -path_delay max -group_path_count 5 > $eco/reports/before_setup.txt
report_checks -path_delay min -group_path_count 5 > $eco/reports/before_hold.txt

# Keep the place of every cell of the release
set statuses [dict create]
foreach inst [$block getInsts] {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
}

# Open the global routes for changes
global_route -start_incremental

# Patch commands of scripts/eco_cones.py
set new_insts {}
set touched [dict create]
proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name"
    }
    dict set ::touched $name 1
    return $net
}
proc find_pin {inst_name pin} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "no pin $pin on $inst_name"
    }
    return $iterm
}
proc new_net {name} {
    if {[odb::dbNet_create $::block $name] eq "NULL"} {
        error "net $name exists"
    }
}
proc new_anchor {name master_name} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        error "no cell $master_name"
    }
    set inst [odb::dbInst_create $::block $master $name]
    if {$inst eq "NULL"} {
        error "instance $name exists"
    }
    lappend ::new_insts $inst
}
proc connect {inst_name pin net_name} {
    [find_pin $inst_name $pin] connect [find_net $net_name]
}
proc reconnect {inst_name pin net_name} {
    set iterm [find_pin $inst_name $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::touched [$old getName] 1
    }
    $iterm disconnect
    $iterm connect [find_net $net_name]
}
proc new_gate {name master_name inputs output_pin output_net} {
    new_anchor $name $master_name
    foreach {pin net_name} $inputs {
        connect $name $pin $net_name
    }
    connect $name $output_pin $output_net
}
proc remove_gate {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    set outputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set ::touched [$net getName] 1
        if {[$iterm isOutputSignal]} {
            lappend outputs $net
        }
    }
    odb::dbInst_destroy $inst
    foreach net $outputs {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 0} {
            error "$name drove [$net getName], which still has loads"
        }
        dict unset ::touched [$net getName]
        odb::dbNet_destroy $net
    }
}

# Apply the patch
puts "Applying $eco/patch.tcl"
source $eco/patch.tcl
global_connect
puts "New cells: [llength $new_insts]; nets touched: [dict size $touched]"

# Place each new cell among the cells that it connects to
for {set round 0} {$round < 3} {incr round} {
    foreach inst $new_insts {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
                lassign [$neighbour getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs] == 0} continue
        $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
            [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
        $inst setPlacementStatus PLACED
    }
}
foreach inst $new_insts {
    if {![$inst isPlaced]} {
        error "[$inst getName] has no placed neighbour"
    }
}

# Free the rows around each new cell of filler cells
set removed_fillers 0
foreach inst $new_insts {
    lassign [$inst getLocation] x y
    set reach_x [expr {3 * [$block getDefUnits]}]
    set reach_y [expr {int(0.6 * [$block getDefUnits])}]
    foreach other [$block getInsts] {
        if {![string match FILLER* [[$other getMaster] getName]]} continue
        lassign [$other getLocation] other_x other_y
        if {abs($other_x - $x) <= $reach_x && abs($other_y - $y) <= $reach_y} {
            odb::dbInst_destroy $other
            incr removed_fillers
        }
    }
}
puts "Filler cells removed around the new cells: $removed_fillers"

# Legalize the new cells with every other cell locked
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_insts $inst] < 0 && [$inst isPlaced]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $statuses $name]} {
        $inst setPlacementStatus [dict get $statuses $name]
    }
}
check_placement
foreach inst $new_insts {
    lassign [$inst getLocation] x y
    puts [format "Placed %s (%s) at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / [$block getDefUnits]}] [expr {double($y) / [$block getDefUnits]}]]
}

# Route the touched nets again
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set touched [$net getName] 1
        }
    }
}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $eco/reports/congestion.rpt
write_db $eco/placed.odb
detailed_route -output_drc $eco/reports/route_drc.rpt -verbose 1

# Repair timing on the extracted wires where the change broke it
extract_parasitics -ext_model_file $rules -for_timing
report_step "Routed ECO"
if {[worst_slack -max] < 0 || [worst_slack -min] < 0} {
    if {[info exists env(ROUTED_REPAIR)] && $env(ROUTED_REPAIR) ne ""} {
        puts "Repairing timing on the routed wires"
        {*}$env(ROUTED_REPAIR) -setup_margin 0 -hold_margin 0 -extract_args [list -ext_model_file $rules]
    }
}

# Fill the rows again and check
filler_placement -prefix ECO_FILLER_ $filler_cells
global_connect
check_placement
detailed_route -check_only -output_drc $eco/reports/final_drc.rpt
set violations [regexp -all {violation type} [read [open $eco/reports/final_drc.rpt]]]
set antennas [check_antennas]
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        puts "Unrouted: [$net getName]"
        incr unrouted
    }
}

# Count the change against the release
set added 0
set moved 0
set resized 0
set current [dict create]
foreach inst [$block getInsts] {
    dict set current [$inst getName] 1
    if {[string match FILLER* [[$inst getMaster] getName]]} continue
    if {![dict exists $statuses [$inst getName]]} {
        incr added
    }
}
set removed 0
dict for {name status} $statuses {
    if {![dict exists $current $name] && ![string match FILLER* $name]} {
        incr removed
    }
}
puts "Cells added $added, removed $removed, nets routed again [dict size $touched]"

# Save
write_db $eco/final/final.odb
write_def $eco/final/final.def
write_verilog $eco/final/final.v
extract_parasitics -ext_model_file $rules
write_spef $eco/final/final.spef
read_spef $eco/final/final.spef
report_step "Final ECO"
report_checks -path_delay max -group_path_count 5 > $eco/reports/after_setup.txt
report_checks -path_delay min -group_path_count 5 > $eco/reports/after_hold.txt
puts [format "ECO of %s done in %d s: %d router violations, %d antenna violations, %d unrouted nets" $level \
    [expr {[clock seconds] - $started}] $violations $antennas $unrouted]
if {$violations > 0 || $unrouted > 0} {
    error "$violations router violations and $unrouted unrouted nets are left"
}
