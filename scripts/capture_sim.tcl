# Capture pulse widths

source flow/setup.tcl
read_db $build/$env(STAGE).odb
set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook report
read_sdc constraints/$level/capture.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report the narrowest clock pulses at the sequential pins
set details [file rootname $env(REPORT)]_details.txt
report_check_types -min_pulse_width -verbose -max_count 10 > $details
set summary [file rootname $env(REPORT)]_worst.txt
report_check_types -min_pulse_width -max_count 1 > $summary

# Take the worst slack from the summary row
set worst ""
foreach row [split [read [open $summary]] "\n"] {
    if {[regexp {^(\S+) \((low|high)\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $row -> pin side required actual slack]} {
        set worst [format "%s %s capture pulse width: worst slack %.1f ps (%s %s, %.1f of %.1f ps)" \
            $level $env(STAGE) $slack $pin $side $actual $required]
    }
}
if {$worst eq ""} {
    error "no pulse width check found in $summary"
}
puts $worst
set report [open $env(REPORT) w]
puts $report $worst
close $report
if {$slack < 0} {
    error "capture pulses narrower than the cells allow, see $details"
}
