# Clock tree

source flow/setup.tcl
source flow/$level/backend.tcl
set started [clock seconds]
read_db $build/$env(FROM).odb
read_sdc constraints/$level/flow.sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook cts

# Narrow the pins that are drawn wider than their layer's routing width
# A width outside the layer's width table breaks the router's rules at the pin, so each such pin
# takes the width of the layer's own wires about its centre line.
set block [ord::get_db_block]
foreach name $narrow_pins {
    foreach bpin [[$block findBTerm $name] getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set width [$layer getWidth]
            set middle [expr {([$box xMin] + [$box xMax]) / 2}]
            set edges [list [$box yMin] [$box yMax]]
            odb::dbBox_destroy $box
            odb::dbBox_create $bpin $layer [expr {$middle - $width / 2}] [lindex $edges 0] \
                [expr {$middle + $width / 2}] [lindex $edges 1]
            puts "Narrowed pin $name on [$layer getName] to [expr {$width / double([$block getDbUnitsPerMicron])}] um"
        }
    }
}

# Move each macro whose signal pins lie between the tracks of their layer onto the tracks
# The router finds no way into such a pin (DRT-0073). The macro moves by less than a pitch across the
# tracks, and the grid's vias onto its supply pins move with it.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ni $track_macros} continue
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} break
    }
    set iterm [$inst findITerm [$mterm getName]]
    set pin [$iterm getBBox]
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    set grid [$block findTrackGrid $layer]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    lassign [expr {$horizontal ? [$grid getGridPatternY 0] : [$grid getGridPatternX 0]}] origin count step
    set middle [expr {$horizontal ? ([$pin yMin] + [$pin yMax]) / 2 : ([$pin xMin] + [$pin xMax]) / 2}]
    set offset [expr {($middle - $origin) % $step}]
    if {$offset == 0} continue
    set shift [expr {$offset > $step / 2 ? $step - $offset : -$offset}]
    set dx [expr {$horizontal ? 0 : $shift}]
    set dy [expr {$horizontal ? $shift : 0}]
    set outline [$inst getBBox]
    set moved 0
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia]} continue
                set via [$sbox getBlockVia]
                if {$via eq "NULL"} {
                    set via [$sbox getTechVia]
                }
                if {[$via getBottomLayer] ne $layer} continue
                lassign [$sbox getViaXY] x y
                if {$x < [$outline xMin] || $x > [$outline xMax] || $y < [$outline yMin] || $y > [$outline yMax]} continue
                set type [$sbox getWireShapeType]
                odb::dbSBox_destroy $sbox
                odb::dbSBox_create $swire $via [expr {$x + $dx}] [expr {$y + $dy}] $type
                incr moved
            }
        }
    }
    set status [$inst getPlacementStatus]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
    $inst setPlacementStatus $status
    puts [format "Moved %s by %.3f um onto the %s tracks, with %d supply vias" [$inst getName] \
        [expr {$shift / double([$block getDbUnitsPerMicron])}] [$layer getName] $moved]
}

# Estimate clock wires on the layer where most of the tree is routed
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Follow a clock net through buffers and inverters to the nets that reach registers or macros
# A block clock pin counts as neither, since it sits higher up the tree than the registers.
proc leaf_nets {net} {
    set leaves {}
    set sinks 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
            set output [[$iterm getInst] getFirstOutput]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend leaves {*}[leaf_nets [$output getNet]]
            }
        } elseif {[$master getName] ni $::block_masters} {
            incr sinks
        }
    }
    if {$sinks > 0} {
        lappend leaves $net
    }
    return $leaves
}

# Split a list of clock pins in halves across their longer extent until each part is small enough
proc split_sinks {pins size} {
    if {[llength $pins] <= $size} {
        return [list $pins]
    }
    set xs [lmap pin $pins {lindex [[$pin getInst] getLocation] 0}]
    set ys [lmap pin $pins {lindex [[$pin getInst] getLocation] 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index 0 [lmap pin $pins {list [lindex [[$pin getInst] getLocation] $axis] $pin}]]
    set half [expr {[llength $sorted] / 2}]
    set first [lmap item [lrange $sorted 0 [expr {$half - 1}]] {lindex $item 1}]
    set second [lmap item [lrange $sorted $half end] {lindex $item 1}]
    return [concat [split_sinks $first $size] [split_sinks $second $size]]
}

# Copy each clock gate of large fanout next to each cluster of its registers
# A gate ahead of a deep tree is clocked far ahead of its registers, so an enable from a port misses
# the gate's setup. Copies with a few dozen registers each sit at the foot of the tree instead.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match ICG* [$master getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    set sinks [lsearch -all -inline -not -exact [$gated getITerms] [$inst findITerm GCLK]]
    if {[llength $sinks] <= $clock_gate_fanout} continue
    set groups [split_sinks $sinks $clock_gate_fanout]
    puts "Splitting [$inst getName] with [llength $sinks] registers into [llength $groups] copies"
    set copy 0
    foreach group [lrange $groups 1 end] {
        incr copy
        set twin [odb::dbInst_create $block $master [$inst getName]_copy$copy]
        foreach pin {CLK ENA SE} {
            [$twin findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block [$gated getName]_copy$copy]
        [$twin findITerm GCLK] connect $net
        set xs [lmap pin $group {lindex [[$pin getInst] getLocation] 0}]
        set ys [lmap pin $group {lindex [[$pin getInst] getLocation] 1}]
        $twin setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        $twin setPlacementStatus PLACED
        foreach pin $group {
            $pin disconnect
            $pin connect $net
        }
    }
    set xs [lmap pin [lindex $groups 0] {lindex [[$pin getInst] getLocation] 0}]
    set ys [lmap pin [lindex $groups 0] {lindex [[$pin getInst] getLocation] 1}]
    $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}
global_connect
detailed_placement

# Write the netlist with the copied gates, before any repair
# The equivalence check proves the copies against the stitched netlist here, where every copy still shares
# its enable net with its original, and the routed netlist against this one register by register, since
# later repairs may rebuild the enable logic of some copies on a net of their own.
write_verilog $build/split.v

# Move the listed clock controllers to the middle of the block clock pins
# The tree of the blocks starts at the controller's root mux, so from there it reaches every block
# in about the same time.
set block_pins [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $block_masters} continue
    [$inst findITerm clk] getBBox
}]
if {[llength $block_pins] && [llength $centred_controllers]} {
    set x [expr {[tcl::mathop::+ {*}[lmap box $block_pins {expr {([$box xMin] + [$box xMax]) / 2}}]] / [llength $block_pins]}]
    set y [expr {[tcl::mathop::+ {*}[lmap box $block_pins {expr {([$box yMin] + [$box yMax]) / 2}}]] / [llength $block_pins]}]
    foreach inst [$block getInsts] {
        foreach prefix $centred_controllers {
            if {[string first $prefix. [$inst getName]] == 0} {
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
            }
        }
    }
    puts [format "Moved %s to (%.1f, %.1f)" [join $centred_controllers {, }] \
        [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
    detailed_placement
}

# Take the flops of the clock controllers off the clock nets
# They drive the enable of their own root clock gate, so they are clocked beside that gate rather than
# at the foot of the tree, and are hung on the net of the gate's clock pin once the tree is built.
set controller_pins {}
set controller_gates {}
foreach inst [$block getInsts] {
    foreach prefix $clock_controllers {
        if {[string first $prefix. [$inst getName]] != 0} continue
        if {[string match ICG* [[$inst getMaster] getName]]} {
            dict set controller_gates $prefix $inst
            continue
        }
        set iterm [$inst findITerm CLK]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            dict lappend controller_pins $prefix $iterm
            $iterm disconnect
        }
    }
}
dict for {prefix pins} $controller_pins {
    puts "Took [llength $pins] flops of $prefix off the tree"
}

# Take the SRAM clock pins off the clock nets
# The tree builder would put the SRAMs on a macro tree of their own, clocked well ahead of the
# registers, so their pins are hung on the register tree once it is built.
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} continue
    set iterm [$inst findITerm clk]
    lappend sram_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
}
puts "Took [llength $sram_pins] SRAM clock pins off the tree"

# Build the tree
puts "Building the clock tree of $level"
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew
set_propagated_clock [all_clocks]

# Hang the controller flops on the clock pin of their gate
dict for {prefix pins} $controller_pins {
    set net [[[dict get $controller_gates $prefix] findITerm CLK] getNet]
    foreach iterm $pins {
        $iterm connect $net
    }
    puts "Hung the flops of $prefix on [$net getName]"
}

# Hang each SRAM clock pin on the nearest leaf of its own tree
foreach pair $sram_pins {
    lassign $pair iterm root
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best {}
    foreach net [leaf_nets $root] {
        set driver [[$net getFirstOutput] getInst]
        lassign [$driver getLocation] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $net]
        }
    }
    set leaf [lindex $best 1]
    $iterm connect $leaf
    puts [format "SRAM %s clock on %s, %.1f um from its driver" [[$iterm getInst] getName] [$leaf getName] \
        [expr {[lindex $best 0] / double([$block getDbUnitsPerMicron])}]]
}
detailed_placement
estimate_parasitics -placement

# Mean latency of a list of clock pins
proc mean_arrival {pins} {
    set times [lmap pin $pins {get_property $pin arrival_max_rise}]
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Rising-edge register clock pins of a clock
proc register_pins {clock} {
    return [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins]
}

# Delay the root of each clock listed with another until its registers meet that clock's mean
# The two clocks are synchronous and exchange data, but each gets a tree of its own, balanced only
# within itself. The delay goes behind the root mux, so that the shift clock, which enters both
# trees there, takes it too. The target is offset by what the estimates misread against the routed
# wires, which differs between a wide tree and a short chain of buffers.
foreach {late reference} $clock_balance {
    set target [expr {[mean_arrival [register_pins $reference]] + $clock_balance_offset}]
    set root_net [get_nets -of_objects [get_pins -of_objects [get_cells [dict get $clock_roots $late]] -filter "direction == output"]]
    set added 0
    while {[mean_arrival [register_pins $late]] < $target - $clock_balance_step && $added < 40} {
        insert_buffer -buffer_cell $clock_balance_cell -net $root_net -buffer_name ${late}_balance -net_name ${late}_balance
        incr added
        estimate_parasitics -placement
    }
    puts [format "Delayed %s by %d buffers: mean latency %.1f ps against %.1f ps of %s" $late $added \
        [mean_arrival [register_pins $late]] $target $reference]
}

detailed_placement
estimate_parasitics -placement
report_clock_skew
report_cts

# Read the constraints again now that the tree is built, so that port budgets follow it
set ::clock_tree_built 1
read_sdc constraints/$level/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "After the tree: setup WNS [format %.1f [worst_slack -max]] ps, hold WNS [format %.1f [worst_slack -min]] ps"

# Repair design rules and setup at both corners
# Hold is repaired on the global routes instead, since the estimates here pad it far past need and the
# padding costs the port paths setup.
puts "Repairing timing after the tree"
repair_design
repair_timing -setup -setup_margin $setup_margin

# Speed up each gate whose enable misses setup, and delay the clock of those that still miss
# A gate is clocked ahead of its registers by its own tree, so an enable that comes late from a port
# misses the gate's setup. A gate of a lower threshold takes its enable some 30 ps later. A buffer
# ahead of a gate moves the gate and its registers later, at the cost of skew.
set late_gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {$inst in [dict values $controller_gates]} continue
    set slack [get_property [get_pins [$inst getName]/ENA] slack_max]
    if {$slack < $setup_margin} {
        puts [format "Speeding up %s, whose enable has %.1f ps of setup slack" [$inst getName] $slack]
        replace_cell [get_cells [$inst getName]] $clock_gate_fast_cell
        lappend late_gates $inst
    }
}
estimate_parasitics -placement
foreach inst $late_gates {
    set slack [get_property [get_pins [$inst getName]/ENA] slack_max]
    if {$slack < $setup_margin} {
        puts [format "Delaying the clock of %s, whose enable has %.1f ps of setup slack" [$inst getName] $slack]
        insert_buffer -buffer_cell $clock_gate_delay_cell -load_pins [get_pins [$inst getName]/CLK] \
            -buffer_name clock_gate_delay -net_name clock_gate_delay
    }
}
detailed_placement
estimate_parasitics -placement

# Repair setup around the delayed gates
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

# Report
estimate_parasitics -placement
report_design_area
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} > $build/reports/cts_setup.txt
report_checks -path_delay min -group_path_count 10 -fields {slew capacitance fanout} > $build/reports/cts_hold.txt
puts [format "Clock tree of %s done in %d s" $level [expr {[clock seconds] - $started}]]

# Save
write_db $build/cts.odb
