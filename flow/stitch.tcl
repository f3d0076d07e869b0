# Scan chain stitching

source flow/setup.tcl
read_db $build/place.odb
set block [ord::get_db_block]

# Follow a net back through buffers and inverters to the cell or port that drives it
proc source_of {net} {
    set inverted 0
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName] $inverted]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return [list none [$net getName] $inverted]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|HB)} $master kind]} {
            return [list cell [$inst getName] $inverted]
        }
        if {$kind eq "INV"} {
            set inverted [expr {!$inverted}]
        }
        set net [[$inst findITerm A] getNet]
    }
}

# Order placed items {x y name} by stepping to the nearest one left, from a start point
proc walk {items x y} {
    set order {}
    while {[llength $items] > 0} {
        set best 0
        set best_distance 1e18
        set index 0
        foreach item $items {
            lassign $item item_x item_y
            set distance [expr {abs($item_x - $x) + abs($item_y - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set item [lindex $items $best]
        lappend order $item
        lassign $item x y
        set items [lreplace $items $best $best]
    }
    return $order
}

# Read the instances that keep plain flops
set kept {}
foreach line [split [string trim [read [open $build/synth/nonscan.txt]]] "\n"] {
    if {$line ne ""} {
        lappend kept [lindex $line 0]
    }
}

# Collect the scan flops by clock branch
# A branch is the clock gate, root mux or port that drives the flop's clock pin, since the tree
# builder balances the sinks of one driver but not the branches against each other.
set branch_flops [dict create]
set plain 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    set nonscan 0
    foreach prefix $kept {
        if {[string first "$prefix." $name] == 0} {
            set nonscan 1
        }
    }
    if {[string match DFF* $master]} {
        if {!$nonscan} {
            error "$name is a plain flop outside the synchronizers and clock controllers"
        }
        incr plain
        continue
    }
    if {![string match SDFH* $master]} continue
    if {$nonscan} {
        error "$name of a synchronizer or clock controller is a scan flop"
    }
    lassign [source_of [[$inst findITerm SE] getNet]] kind driver inverted
    if {$kind ne "port" || $driver ne "scan_en" || $inverted} {
        error "scan enable of $name comes from $kind $driver"
    }
    set branch [lindex [source_of [[$inst findITerm CLK] getNet]] 1]
    lassign [$inst getLocation] x y
    dict lappend branch_flops $branch [list $x $y $inst]
}
puts "[dict size $branch_flops] clock branches, $plain plain flops stay off the chains"

# Check the scan enable of the clock gates outside the capture clock controllers
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[string match u_clk_ctrl.* [$inst getName]] || [string match u_axi_clk_ctrl.* [$inst getName]]} continue
    lassign [source_of [[$inst findITerm SE] getNet]] kind driver inverted
    if {$kind ne "port" || $driver ne "scan_en" || $inverted} {
        error "scan enable of clock gate [$inst getName] comes from $kind $driver"
    }
}

# Order the branches by position, and the flops of each branch by position
# Each branch is walked whole, so that a chain changes branch as seldom as it can.
set centres {}
dict for {branch flops} $branch_flops {
    set count [llength $flops]
    set x [expr {[tcl::mathop::+ {*}[lmap flop $flops {lindex $flop 0}]] / $count}]
    set y [expr {[tcl::mathop::+ {*}[lmap flop $flops {lindex $flop 1}]] / $count}]
    lappend centres [list $x $y $branch]
}
set ordered {}
set x 0
set y 0
foreach centre [walk $centres 0 0] {
    set branch [lindex $centre 2]
    foreach flop [walk [dict get $branch_flops $branch] $x $y] {
        lassign $flop x y inst
        lappend ordered [list $inst $branch]
    }
}

# Find the hardened blocks with chains of their own
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [$inst findITerm {scan_in[0]}] ne "NULL"} {
        lappend tiles $inst
    }
}
set tiles [lsort -command {apply {{a b} {
    regexp {(\d+)$} [$a getName] -> first
    regexp {(\d+)$} [$b getName] -> second
    expr {$first - $second}
}}} $tiles]
set chain_count [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*}]]
puts "[llength $ordered] scan flops, [llength $tiles] blocks, $chain_count chains"

# Share the flops out in equal runs
# A run is turned round where that brings its ends nearer to the ports or block pins it joins.
set chains {}
set total [llength $ordered]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set members [lmap flop [lrange $ordered $first $last] {concat flop $flop}]

    # Find the chain's blocks, one chain of each block in its row
    # Chain 2k takes chain k of the first half of the blocks and chain 2k + 1 that of the second.
    set blocks {}
    if {[llength $tiles] > 0} {
        set half [expr {[llength $tiles] / 2}]
        set row [expr {$chain % 2}]
        foreach tile [lrange $tiles [expr {$row * $half}] [expr {$row * $half + $half - 1}]] {
            lappend blocks [list block $tile [$tile getName] [expr {$chain / 2}]]
        }
    }

    # Turn the run round if its ends lie nearer the other way
    set start [[$block findBTerm "scan_in\[$chain\]"] getBBox]
    lassign [list [$start xMin] [$start yMin]] start_x start_y
    if {[llength $blocks] > 0} {
        lassign [[[lindex $blocks 0 1] findITerm "scan_in\[[expr {$chain / 2}]\]"] getAvgXY] found end_x end_y
    } else {
        set end [[$block findBTerm "scan_out\[$chain\]"] getBBox]
        lassign [list [$end xMin] [$end yMin]] end_x end_y
    }
    lassign [[lindex $members 0 1] getLocation] head_x head_y
    lassign [[lindex $members end 1] getLocation] tail_x tail_y
    set ahead [expr {abs($head_x - $start_x) + abs($head_y - $start_y) + abs($tail_x - $end_x) + abs($tail_y - $end_y)}]
    set behind [expr {abs($tail_x - $start_x) + abs($tail_y - $start_y) + abs($head_x - $end_x) + abs($head_y - $end_y)}]
    if {$behind < $ahead} {
        set members [lreverse $members]
    }
    lappend chains [concat $members $blocks]
}

# Connect an input pin to a net, and remove the tie cell that the pin leaves without loads
proc attach {iterm net} {
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    if {$old eq "NULL" || $old eq $net} return
    set loads 0
    set ties {}
    foreach other [$old getITerms] {
        if {[string match TIE* [[[$other getInst] getMaster] getName]]} {
            lappend ties [$other getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$old getBTerms]] == 0} {
        foreach tie $ties {
            odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $old
    }
}

# Take a long scan connection off a functional output through a buffer beside its flop
# Without it the wire to a distant scan input loads the flop's own paths.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set buffer_distance [expr {10 * [$block getDbUnitsPerMicron]}]
set buffers 0
proc isolate {net driver x y} {
    global block buffer_master buffer_distance buffers
    if {$driver eq ""} {
        return $net
    }
    lassign [$driver getLocation] driver_x driver_y
    if {abs($driver_x - $x) + abs($driver_y - $y) <= $buffer_distance} {
        return $net
    }
    set buffer [odb::dbInst_create $block $buffer_master scan_buffer_$buffers]
    $buffer setLocation $driver_x $driver_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block scan_buffer_${buffers}_y]
    [$buffer findITerm Y] connect $net
    incr buffers
    return $net
}

# Put a buffer beside a port
set port_buffers {}
proc port_buffer {port name} {
    global block buffer_master port_buffers
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set box [$port getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    lappend port_buffers $buffer
    return $buffer
}

# Stitch the chains
# A DLLx1 latch, open while its clock is low, follows the last element of every branch that
# the chain leaves. It holds the bit for half a shift period, so a later clock on the next
# branch cannot take it early. A block's chain is a branch of its own, and the latch behind it
# takes the clock at the block's pin.
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
set lockups 0
set order [open $build/stitch_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    # Start the chain behind the buffer of its input port
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $port connect $net
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[[lindex $loads 0] getInst] findITerm Y] getNet]
    } else {
        if {[llength $loads] > 0} {
            error "scan_in\[$chain\] is read by [[[lindex $loads 0] getInst] getName] before stitching"
        }
        set buffer [port_buffer $port scan_in_${chain}_buffer]
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block "scan_in_${chain}_buffered"]
        [$buffer findITerm Y] connect $net
    }
    set previous ""
    set driver ""
    set flops 0
    set latches 0
    set position 0
    foreach member [lindex $chains $chain] {
        lassign $member kind element branch

        # Put a lockup latch on a change of branch
        if {$previous ne "" && $branch ne [lindex $previous 2]} {
            lassign $previous previous_kind previous_element previous_branch
            set latch [odb::dbInst_create $block $lockup_master scan_lockup_${chain}_$position]
            if {$previous_kind eq "flop"} {
                set clock [[$previous_element findITerm CLK] getNet]
                lassign [$previous_element getLocation] x y
            } else {
                set clock [[$previous_element findITerm clk] getNet]
                lassign [[$previous_element findITerm "scan_out\[[lindex $previous 3]\]"] getAvgXY] found x y
            }
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            [$latch findITerm CLK] connect $clock
            [$latch findITerm D] connect $net
            set net [odb::dbNet_create $block scan_lockup_${chain}_${position}_q]
            [$latch findITerm Q] connect $net
            set driver ""
            puts $order "$chain $position lockup [$latch getName] [$clock getName]"
            incr position
            incr latches
        }

        # Connect the element
        if {$kind eq "flop"} {
            lassign [$element getLocation] x y
            attach [$element findITerm SI] [isolate $net $driver $x $y]
            set net [[$element findITerm QN] getNet]
            set driver $element
            puts $order "$chain $position flop [$element getName] $branch"
            incr flops
        } else {
            set index [lindex $member 3]
            lassign [[$element findITerm "scan_in\[$index\]"] getAvgXY] found x y
            attach [$element findITerm "scan_in\[$index\]"] [isolate $net $driver $x $y]
            set driver ""
            set net [[$element findITerm "scan_out\[$index\]"] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[$element getName]_scan_out_$index"]
                [$element findITerm "scan_out\[$index\]"] connect $net
            }
            puts $order "$chain $position block [$element getName] $index"
        }
        set previous $member
        incr position
    }

    # Drive the chain output through a buffer beside its port
    # The port's own buffer serves where it has one. Otherwise the tie cell that held the port low
    # gives way to a new buffer.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    set buffer ""
    if {$old ne "NULL"} {
        foreach iterm [$old getITerms] {
            if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set buffer [$iterm getInst]
            }
        }
    }
    if {$buffer eq ""} {
        if {$old eq "NULL"} {
            set old [odb::dbNet_create $block "scan_out\[$chain\]"]
            $port connect $old
        }
        foreach iterm [$old getITerms] {
            set inst [$iterm getInst]
            if {![string match TIE* [[$inst getMaster] getName]]} {
                error "scan_out\[$chain\] is driven by [$inst getName]"
            }
            odb::dbInst_destroy $inst
        }
        set buffer [port_buffer $port scan_out_${chain}_buffer]
        [$buffer findITerm Y] connect $old
    }
    lassign [$buffer getLocation] x y
    attach [$buffer findITerm A] [isolate $net $driver $x $y]
    puts "Chain $chain: $flops flops, $latches lockup latches, [expr {$position - $flops - $latches}] block chains"
    incr lockups $latches
}
close $order
puts "Added $lockups lockup latches, $buffers buffers and [llength $port_buffers] port buffers"

# Keep the port buffers from later repairs, which may otherwise rebuild them as pairs of inverters
foreach buffer $port_buffers {
    $buffer setDoNotTouch 1
}

# Check that every chain output is driven from its chain
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [source_of [[$block findBTerm "scan_out\[$chain\]"] getNet]] kind driver inverted
    if {$kind eq "none" || [string match TIE* [[[$block findInst $driver] getMaster] getName]]} {
        error "scan_out\[$chain\] is not driven by its chain"
    }
}

# Repair slew and load on the new connections
read_sdc constraints/$level/flow.sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook place
estimate_parasitics -placement
repair_design

# Legalize the new cells and connect their supplies
global_connect
detailed_placement
check_placement

# Save
write_db $build/stitch.odb
write_def $build/stitch.def
write_verilog $build/stitch.v
