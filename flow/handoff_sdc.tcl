# Hand-off SDC of one mode, readable without the sign-off installation
#
# The mode's SDC counts its port budgets from the register clock pin nearest the mean clock arrival,
# which a helper of the sign-off installation finds on the routed layout. This session reads the routed
# layout and its parasitics at every corner, reads the mode's SDC, asks the helper for each reference,
# and writes a copy of the SDC in which each reference is the named pin, with the mean arrival that it
# stands for at each corner in a comment.

source flow/setup.tcl
source flow/$level/backend.tcl
set mode $env(MODE)
set out $env(OUT)
read_db $build/final/final.odb
run_hook report
read_spef $build/final/final.spef
set ::clock_tree_built 1
set source_sdc constraints/$level/$mode.sdc
read_sdc $source_sdc
set_propagated_clock [all_clocks]

# Each line 'set NAME [at_mean_arrival CLOCK]' of the mode's SDC becomes the reference it names
set text [read [open $source_sdc]]
set lines {}
set replaced 0
foreach line [split $text \n] {
    if {[regexp {^\s*source\s+\S*/sdc\.tcl\s*$} $line]} {
        lappend lines "# The references below were found on the routed layout of $level by the mean clock arrival."
        continue
    }
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock]} {
        set reference [at_mean_arrival $clock]
        if {[llength $reference] != 4} {
            error "no reference register for $clock in $mode: the helper gave '$reference'"
        }
        set pin [get_full_name [lindex $reference 3]]
        set means {}
        dict for {corner pins} [::clock_arrival::sinks $clock] {
            lappend means [format "%s %.1f ps" $corner [expr {[::clock_arrival::mean $pins] * 1.0}]]
        }
        lappend lines "# $clock budgets count from the clock arrival at $pin, the register nearest the mean"
        lappend lines "# arrival of $clock at the block's registers: [join $means {, }]."
        lappend lines "set $name \[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
        incr replaced
        continue
    }
    if {[string match "*/opt/signoff*" $line] || [string match "*at_mean_arrival*" $line]} {
        error "$source_sdc: a line that needs the sign-off installation stays: $line"
    }
    lappend lines $line
}
if {$replaced == 0} {
    error "$source_sdc: no reference was found to replace"
}
file mkdir [file dirname $out]
set handle [open $out w]
puts $handle "# Hand-off SDC of $level, mode $mode, written by flow/handoff_sdc.tcl from $source_sdc"
puts -nonewline $handle [join $lines \n]
close $handle
puts "Wrote $out with $replaced references"
