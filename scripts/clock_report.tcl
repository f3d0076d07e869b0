# Clock insertion and skew

source flow/setup.tcl
source flow/$level/backend.tcl

# Read another build of the level, such as an ECO's, where one is given
if {[info exists env(BUILD)]} {
    set build $env(BUILD)
}
set corner $env(CORNER)
set stage $env(STAGE)
read_db $build/$stage.odb
run_hook report
set ::clock_tree_built 1
read_sdc constraints/$level/flow.sdc
set_propagated_clock [all_clocks]

# Read the parasitics of the stage
set spef [file rootname $build/$stage].spef
if {[file exists $spef]} {
    puts "Reading $spef"
    read_spef $spef
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# Sort the clock pins into registers, blocks and SRAMs
set registers {}
set blocks {}
set srams {}
set controllers {}
foreach pin [get_pins -hierarchical */* -filter "is_clock == 1 && direction == input"] {
    set master [get_property [get_property $pin instance] ref_name]
    if {[string match ICG* $master]} continue
    set name [get_full_name $pin]
    if {[lsearch -exact [lmap prefix $clock_controllers {expr {[string first $prefix. $name] == 0}}] 1] >= 0} {
        lappend controllers $pin
    } elseif {$master in $sram_masters} {
        lappend srams $pin
    } elseif {$master in $block_masters} {
        lappend blocks $pin
    } elseif {[get_property $pin is_register_clock]} {
        lappend registers $pin
    }
}
puts "Clock pins: [llength $registers] registers, [llength $blocks] blocks, [llength $srams] SRAMs, [llength $controllers] controller flops"
if {![llength $registers]} {
    error "no register clock pin was found"
}

# Read the register latencies of the hardened blocks at this corner
set block_range {0 0}
if {[llength $blocks]} {
    set file ${block_report}_$corner.txt
    if {![file exists $file]} {
        error "$file is missing: report the block's clock first"
    }
    set block_range [lrange [read [open $file]] 0 1]
    puts "Block registers lie [lindex $block_range 0] to [lindex $block_range 1] ps behind the block clock pin"
}

# Collect the latest arrival of the rising edge at each pin
proc arrivals {pins} {
    set times {}
    foreach pin $pins {
        lappend times [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
    }
    return [lsort -real -index 0 $times]
}

set own [arrivals $registers]
set lows [list [lindex $own 0 0]]
set highs [list [lindex $own end 0]]
set count [llength $own]
set mean [expr {[tcl::mathop::+ {*}[lmap item $own {lindex $item 0}]] / $count}]

# Write each line to the log and the report
set stage_name [file tail $stage]
set report [open $build/reports/clock_${stage_name}_$corner.txt w]
proc tell {line} {
    puts $line
    puts $::report $line
}
tell [format "%s %s %s: %d registers from %.1f (%s) to %.1f ps (%s), mean %.1f ps" $level $stage_name $corner \
    $count [lindex $own 0 0] [lindex $own 0 1] [lindex $own end 0] [lindex $own end 1] $mean]

# Add the registers inside each block
if {[llength $blocks]} {
    set inside [arrivals $blocks]
    lassign $block_range low high
    tell [format "%s %s %s: block clock pins from %.1f (%s) to %.1f ps (%s), their registers from %.1f to %.1f ps" \
        $level $stage_name $corner [lindex $inside 0 0] [lindex $inside 0 1] [lindex $inside end 0] [lindex $inside end 1] \
        [expr {[lindex $inside 0 0] + $low}] [expr {[lindex $inside end 0] + $high}]]
    lappend lows [expr {[lindex $inside 0 0] + $low}]
    lappend highs [expr {[lindex $inside end 0] + $high}]
}

# Add the SRAM clock pins
if {[llength $srams]} {
    set memory [arrivals $srams]
    tell [format "%s %s %s: SRAM clock pins from %.1f (%s) to %.1f ps (%s)" $level $stage_name $corner \
        [lindex $memory 0 0] [lindex $memory 0 1] [lindex $memory end 0] [lindex $memory end 1]]
    lappend lows [lindex $memory 0 0]
    lappend highs [lindex $memory end 0]
}

# Report the controller flops, which run on the raw clock beside their root gate and stay out of the skew
if {[llength $controllers]} {
    set raw [arrivals $controllers]
    tell [format "%s %s %s: clock controller flops from %.1f to %.1f ps, beside their root gates" $level $stage_name \
        $corner [lindex $raw 0 0] [lindex $raw end 0]]
}

# Judge insertion and skew
set earliest [tcl::mathfunc::min {*}$lows]
set latest [tcl::mathfunc::max {*}$highs]
set skew [expr {$latest - $earliest}]
tell [format "%s %s %s: insertion %.1f ps (limit %d), skew %.1f ps (limit %d)" $level $stage_name $corner \
    $latest $insertion_limit $skew $skew_limit]
close $report

# Keep the register range for the level above
set range [open $build/reports/clock_range_${stage_name}_$corner.txt w]
puts $range [format "%.2f %.2f" [lindex $own 0 0] [lindex $own end 0]]
close $range

if {$latest > $insertion_limit || $skew > $skew_limit} {
    error [format "%s clock at %s: insertion %.1f ps or skew %.1f ps is over its limit" $level $corner $latest $skew]
}
