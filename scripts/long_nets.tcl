# Slack of the top's long nets

set level $env(LEVEL)
set build build/$level
set platform $env(FLOW_HOME)/platforms/asap7
set libs $platform/lib/NLDM
source flow/$level/settings.tcl
set corner $env(CORNER)
set mode [expr {[info exists env(MODE)] ? $env(MODE) : "func"}]

# Read the net list before the long load, so that a bad list stops the run at once
if {![file exists $env(NETS)]} {
    error "no net list $env(NETS)"
}
set net_names {}
set file [open $env(NETS)]
foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} continue
    lappend net_names [lindex $line 0]
}
close $file
if {![llength $net_names]} {
    error "no nets in $env(NETS)"
}
puts "Read [llength $net_names] nets from $env(NETS)"

# Read the views, with the tile as its timing abstract as at the top's sign-off
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_lefs {
    read_lef $macro
}
set tag [dict get {slow SS fast FF typical TT} $corner]
define_corners $corner
foreach vt {RVT LVT SLVT} {
    read_liberty $libs/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $libs/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty $libs/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $libs/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $libs/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
foreach macro [dict get $macro_libs $corner] {
    read_liberty $macro
}

# Link the routed netlist and read its wires
read_verilog $build/final/final.v
link_design $level
read_spef $build/final/final.spef

# Stop unless every loaded driver carries parasitics
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "no count of unannotated drivers in: $annotation"
}
set loaded 0
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        incr loaded
    }
}
if {$loaded} {
    error "$loaded loaded drivers have no parasitics"
}
puts "Parasitics: $unannotated drivers unannotated, none of them loaded"

# Read the constraints once the wires are annotated, since the port budgets take the mean clock arrival
set ::clock_tree_built 1
read_sdc constraints/$level/$mode.sdc
set_propagated_clock [all_clocks]

# Report plain timing, as the layout's own reports do
set hook [file join $env(HOOKS) report.tcl]
if {[file exists $hook]} {
    source $hook
}

# Slack of every path through each net, at its driver and its loads
set report [open $env(OUT) w]
puts $report [format "# %s %s %s: design setup WNS %.1f ps, hold WNS %.1f ps" $level $mode $corner \
    [worst_slack -max] [worst_slack -min]]
puts $report "# net setup_slack_ps hold_slack_ps, none where no timed path passes"
set missing {}
set done 0
foreach name $net_names {
    set net [get_nets -quiet $name]
    if {[llength $net] != 1} {
        lappend missing $name
        continue
    }
    set worst_max 1e30
    set worst_min 1e30
    foreach pin [get_pins -quiet -of_objects $net] {
        set slack_max [get_property $pin slack_max]
        set slack_min [get_property $pin slack_min]
        if {$slack_max ne "" && $slack_max < $worst_max} {
            set worst_max $slack_max
        }
        if {$slack_min ne "" && $slack_min < $worst_min} {
            set worst_min $slack_min
        }
    }
    foreach port [get_ports -quiet -of_objects $net] {
        foreach {kind variable} {slack_max worst_max slack_min worst_min} {
            set value [get_property $port $kind]
            if {$value ne "" && $value < [set $variable]} {
                set $variable $value
            }
        }
    }
    set fields [list $name]
    foreach value [list $worst_max $worst_min] {
        lappend fields [expr {$value > 1e29 ? "none" : [format %.2f $value]}]
    }
    puts $report [join $fields " "]
    incr done
    if {$done % 1000 == 0} {
        puts "Slack of $done nets"
    }
}
close $report
if {[llength $missing]} {
    error "[llength $missing] nets not in the design, such as [lrange $missing 0 4]"
}
puts "Wrote the slack of $done nets to $env(OUT)"
