# Timing of a saved stage in one mode

set env(CORNER) slow
source flow/setup.tcl
read_db $build/$env(STAGE).odb
set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook report

# Time the mode at the slow corner
set mode $env(MODE)
read_sdc constraints/$level/$mode.sdc
estimate_parasitics -placement
set line [format "%s %s %s slow: WNS %.1f ps, TNS %.1f ps" $level $env(STAGE) $mode [worst_slack -max] [total_negative_slack -max]]
puts $line
set report [open $env(REPORT) a]
puts $report $line
close $report
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} > $build/reports/$env(STAGE)_$mode.txt
