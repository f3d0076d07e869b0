# Synthesis

set top $::env(TOP)
set out $::env(OUT)
set libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set_thread_count $::env(THREADS)

# Read the slow corner, kit cells first for the units, macros last
puts "Reading libraries"
foreach vt {RVT LVT SLVT} {
    read_liberty $libs/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $libs/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $libs/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $libs/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro $::env(MACRO_LIBS) {
    read_liberty $macro
}

# Bar cells without a scan twin and those added by later steps
# The smallest drive strengths stay barred as in the kit's own flow, because their pins crowd M1.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDF* ICG* DHL* DLL*}

# Keep registers as written, for the checks that pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL
puts "Reading $::env(FILE_LIST)"
set files {}
set includes {}
foreach line [split [read [open $::env(FILE_LIST)]] "\n"] {
    set line [string trim [regsub {(//|#).*} $line ""]]
    if {$line eq ""} continue
    if {[regexp {^\+incdir\+(.*)$} $line -> dir]} {
        lappend includes -include $dir
    } else {
        lappend files $line
    }
}
set boxes {}
foreach box $::env(BLACKBOXES) {
    lappend boxes -blackbox $box
}
read_rtl -top $top {*}$includes {*}$boxes {*}$files

# Keep the synchronizers and clock controllers whole, so that their flops can be found and stay plain
set_keep_hierarchy reset_sync* clock_ctrl*
link_design $top

# Keep the clock gates and clock cells that the RTL instantiates
set placed {}
foreach cell [get_cells -hierarchical *] {
    if {![get_property $cell is_hierarchical] && [regexp {_ASAP7_75t_} [get_property $cell ref_name]]} {
        lappend placed $cell
    }
}
puts "Keeping [llength $placed] instantiated kit cells"
if {[llength $placed]} {
    set_dont_touch $placed
}

# List the instances whose flops stay out of the scan chains
set nonscan [open $out/nonscan.txt w]
foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ reset_sync || ref_name =~ clock_ctrl*"] {
    puts $nonscan "[get_full_name $cell] [get_property $cell ref_name]"
}
close $nonscan

# Read the constraints
read_sdc -read_dir /opt/signoff $::env(SDC)

# Synthesize
# Leakier cells count a fifth larger than their twins, which keeps SLVT under a quarter of the cells.
puts "Synthesizing $top"
set_layout_estimate -figures {leak_price 0.2}
synthesize -stages $out/stages
report_results
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate > $out/estimate.txt

# Count cells by threshold voltage
set count 0
set by_vt {R 0 L 0 SL 0}
foreach cell [get_cells *] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> vt]} {
        dict incr by_vt $vt
        incr count
    }
}
set summary [open $out/summary.txt w]
puts $summary "cells [llength [get_cells *]]"
puts $summary "area [format %.1f [expr [join [lmap cell [get_cells *] {get_property $cell area}] +]]]"
dict for {vt number} $by_vt {
    puts $summary "vt_$vt $number [format %.1f%% [expr {100.0 * $number / max($count, 1)}]]"
}
close $summary
puts [read [open $out/summary.txt]]

# Write the netlist
write_netlist -flat $out/synth.v
