# Flat timing across the levels

set level $env(LEVEL)
set build build/$level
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
read_spef $build/final/final.spef
foreach master $block_masters {
    foreach inst [get_cells * -filter "ref_name == $master"] {
        set name [get_full_name $inst]
        puts "Reading the parasitics of $name"
        read_spef -path $name build/$master/final/final.spef
    }
}

# Read the constraints once the wires are annotated
# The port budgets count from the mean clock arrival, which the constraints take from the annotated tree, so they
# must come after the parasitics.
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
