# Flat timing across the levels

set level $env(LEVEL)
set build [expr {[info exists env(BUILD)] ? $env(BUILD) : "build/$level"}]
set mode $env(MODE)
set platform $env(FLOW_HOME)/platforms/asap7
set libs $platform/lib/NLDM
source flow/$level/settings.tcl
source flow/$level/backend.tcl
set corner $env(CORNER)

# Read the cells and the SRAMs, but no view of a hardened block, which comes as its netlist instead
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_lefs {
    if {[file rootname [file tail $macro]] ni $block_masters} {
        read_lef $macro
    }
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
    if {![string match *views* $macro]} {
        read_liberty $macro
    }
}

# Link the routed netlists of both levels
foreach master $block_masters {
    read_verilog build/$master/final/final.v
}
read_verilog $build/final/final.v
link_design -hier $level

# Read the parasitics of the level and of each block copy
# Linking gives every copy after the first a module of its own (hiz_tile_u_tile_1 and so on), so the copies are
# found by the instances that the level's netlist gives, and the run stops unless each of them was annotated.
read_spef $build/final/final.spef
set netlist [read [set file [open $build/final/final.v]]]
close $file
foreach master $block_masters {
    set names [lmap {line name} [regexp -all -inline -line "^\\s*$master\\s+(\\S+)\\s*\\(" $netlist] {set name}]
    if {![llength $names]} {
        error "no copy of $master in $build/final/final.v"
    }
    foreach name $names {
        set inst [get_cells $name]
        if {[llength $inst] != 1 || ![string match "$master*" [get_property $inst ref_name]]} {
            error "$name is not a linked copy of $master"
        }
        puts "Reading the parasitics of $name"
        read_spef -path $name build/$master/final/final.spef
    }
    puts "Read the parasitics of [llength $names] copies of $master"
}

# Read the constraints once the wires are annotated
# The port budgets count from the mean clock arrival, which the constraints take from the annotated tree, so they
# must come after the parasitics.
# Every driver with a load must carry parasitics; the unannotated ones may only be unloaded outputs
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "no count of unannotated drivers in: $annotation"
}
set listed 0
set loaded {}
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins $name]
    if {[llength $pin] != 1} {
        error "unannotated driver $name is not a pin"
    }
    incr listed
    set net [get_nets -of_objects $pin]
    if {[llength $net] && [llength [get_pins -of_objects $net -filter "direction == input"]]} {
        lappend loaded $name
    }
}
if {[llength $loaded]} {
    error "[llength $loaded] loaded drivers have no parasitics, such as [lrange $loaded 0 4]"
}
if {$listed != $unannotated} {
    error "$unannotated unannotated drivers counted but $listed listed"
}
puts "Parasitics: $unannotated drivers unannotated, none of them loaded"
set ::clock_tree_built 1
read_sdc constraints/$level/$mode.sdc
set_propagated_clock [all_clocks]

# Report setup and hold
set line [format "%s flat %s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $level $mode $corner \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
puts $line
set report [open $env(REPORT) a]
puts $report $line
close $report
report_checks -path_delay max -group_path_count 10 > $build/reports/flat_${mode}_${corner}_setup.txt
report_checks -path_delay min -group_path_count 10 > $build/reports/flat_${mode}_${corner}_hold.txt

# The paths across the block copies' edges, for the comparison with the block's timing abstract
if {[info exists env(BOUNDARY)]} {
    set view flat
    source scripts/boundary_timing.tcl
}
