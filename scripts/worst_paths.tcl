# Worst setup and hold paths

set out $env(OUT)
set step [expr {[info exists env(STEP)] ? $env(STEP) : "time"}]
set groups {tile top flat}
set modes {func shift capture}
set check_of {slow setup fast hold}

# Fail on a file that is not there
proc need {file} {
    if {![file readable $file]} {
        error "missing file $file"
    }
    return $file
}

# Name the RTL unit of an instance: a tile copy and the leading u_ instances of its name
proc unit_of {name} {
    set prefix ""
    if {[regexp {^(u_tile_\d+)/(.*)$} $name -> copy name]} {
        set prefix $copy
    }
    set parts {}
    foreach part [split $name .] {
        if {![string match u_* $part]} break
        lappend parts $part
    }
    set unit [join $parts .]
    if {$prefix ne "" && $unit ne ""} {
        return $prefix/$unit
    }
    return [expr {$prefix ne "" ? $prefix : $unit}]
}

# Parse one expanded path report into its parts, in ps
# Every line must be understood; a line that is not fails the run rather than being skipped.
proc parse_path {text} {
    set number {-?[0-9]+\.[0-9]+}
    set path [dict create start "" end "" group "" type "" launch_edge 0 launch 0 budget 0 cells 0 wires 0 \
        capture_edge 0 capture 0 crpr 0 uncertainty 0 margin 0 arrival "" required "" slack "" depth 0 heavy {}]
    set lines [split $text "\n"]
    if {![regexp -line {^Startpoint: (\S+)} $text -> start] || ![regexp -line {^Endpoint: (\S+)} $text -> end]} {
        error "no start or end point in the report:\n$text"
    }
    regexp -line {^Path Group: (.*)$} $text -> group
    regexp -line {^Path Type: (\S+)} $text -> type
    dict set path start $start
    dict set path end $end
    dict set path group [string trim $group]
    dict set path type $type
    set at [lsearch -regexp $lines {^-+$}]
    if {$at < 0} {
        error "no path table in the report:\n$text"
    }
    set side arrival
    set in_data 0
    set previous ""
    set cells_seen {}
    foreach line [lrange $lines [expr {$at + 1}] end] {
        set line [string trimright $line]
        if {$line eq "" || [regexp {^-+$} $line]} continue
        if {[regexp "^\\s*($number)\\s+($number)\\s+(\\^|v)\\s+(\\S+)\\s+\\((.+)\\)$" $line -> delay time edge pin cell]} {
            set instance [expr {[string first / $pin] >= 0 ? [string range $pin 0 [expr {[string last / $pin] - 1}]] : ""}]
            if {$side eq "required"} {
                dict set path capture [expr {$time - [dict get $path capture_edge]}]
                continue
            }
            if {!$in_data} {
                if {$pin eq $start || $instance eq $start} {
                    set in_data 1
                    dict lappend path points [list $pin $edge]
                    if {$cell eq "in"} {
                        dict set path launch [expr {$time - $delay - [dict get $path budget] - [dict get $path launch_edge]}]
                        dict set path cells [expr {[dict get $path cells] + $delay}]
                    } else {
                        dict set path launch [expr {$time - [dict get $path launch_edge]}]
                    }
                    set previous $instance
                }
                continue
            }
            dict lappend path points [list $pin $edge]
            if {$cell eq "out" || ($cell ne "in" && $instance ne $previous)} {
                dict set path wires [expr {[dict get $path wires] + $delay}]
            } else {
                dict set path cells [expr {[dict get $path cells] + $delay}]
                if {$instance ne $start && $instance ni $cells_seen} {
                    lappend cells_seen $instance
                }
                dict lappend path heavy [list $delay $instance [string trim $cell]]
            }
            set previous $instance
            continue
        }
        if {[regexp "^\\s*($number)\\s+($number)\\s+(?:\[\\^v\]\\s+)?(.+)$" $line -> delay time what]} {
            switch -regexp -- $what {
                {^clock \S+ \((rise|fall) edge\)$} {
                    dict set path [expr {$side eq "arrival" ? "launch_edge" : "capture_edge"}] $time
                }
                {^clock source latency$} - {^clock network delay} {
                    if {$side eq "required"} {
                        dict set path capture [expr {$time - [dict get $path capture_edge]}]
                    }
                }
                {^input external delay$} {
                    dict set path budget [expr {[dict get $path budget] + $delay}]
                }
                {^output external delay$} {
                    dict set path budget [expr {[dict get $path budget] - $delay}]
                }
                {^clock reconvergence pessimism$} {
                    dict set path crpr $delay
                }
                {^clock uncertainty$} {
                    dict set path uncertainty [expr {abs($delay)}]
                }
                {^library (setup|hold) time$} {
                    dict set path margin [expr {[dict get $path type] eq "max" ? -$delay : $delay}]
                }
                {^(max|min)_delay$} {
                    dict set path capture_edge $time
                }
                default {
                    error "unparsed line in a path report: $line"
                }
            }
            continue
        }
        if {[regexp "^\\s*($number)\\s+data arrival time$" $line -> time]} {
            if {$side eq "arrival"} {
                dict set path arrival $time
                set side required
            }
            continue
        }
        if {[regexp "^\\s*($number)\\s+data required time$" $line -> time]} {
            dict set path required $time
            continue
        }
        if {[regexp "^\\s*($number)\\s+slack \\((MET|VIOLATED)\\)$" $line -> time]} {
            dict set path slack $time
            continue
        }
        if {[regexp {^\s*Delay\s+Time\s+Description$} $line]} continue
        error "unparsed line in a path report: $line"
    }
    foreach key {arrival required slack} {
        if {[dict get $path $key] eq ""} {
            error "no $key in the path report from $start to $end"
        }
    }
    if {!$in_data} {
        error "start point $start not found in its own path"
    }
    dict set path depth [llength $cells_seen]
    dict set path heavy [lrange [lsort -real -decreasing -index 0 [dict get $path heavy]] 0 2]

    # Check that the parts add up to the slack
    set data [expr {[dict get $path launch_edge] + [dict get $path launch] + [dict get $path cells] + [dict get $path wires]}]
    set required [expr {[dict get $path capture_edge] + [dict get $path capture] + [dict get $path crpr]}]
    if {[dict get $path type] eq "max"} {
        set data [expr {$data + [dict get $path budget]}]
        set required [expr {$required - [dict get $path uncertainty] - [dict get $path margin]}]
        set sum [expr {$required - $data}]
    } else {
        set data [expr {$data + [dict get $path budget]}]
        set required [expr {$required + [dict get $path uncertainty] + [dict get $path margin]}]
        set sum [expr {$data - $required}]
    }
    if {abs($sum - [dict get $path slack]) > 0.01} {
        error [format "parts of the path from %s to %s add up to %.3f ps, not its slack %.3f ps" $start $end $sum [dict get $path slack]]
    }
    return $path
}

# Split a report of several paths into single paths
proc split_paths {text} {
    set blocks {}
    set starts [regexp -all -indices -inline -line {^Startpoint: } $text]
    set count [llength $starts]
    for {set index 0} {$index < $count} {incr index} {
        set from [lindex $starts $index 0]
        set to [expr {$index + 1 < $count ? [lindex $starts [expr {$index + 1}] 0] - 1 : "end"}]
        lappend blocks [string range $text $from $to]
    }
    return $blocks
}

if {$step eq "time"} {
    set group $env(GROUP)
    set mode $env(MODE)
    set corner $env(CORNER)
    set check [dict get $check_of $corner]
    set min_max [expr {$check eq "setup" ? "max" : "min"}]
    set platform $env(FLOW_HOME)/platforms/asap7
    set libs $platform/lib/NLDM
    set tag [dict get {slow SS fast FF} $corner]
    set layouts [expr {[info exists env(LAYOUTS)] ? $env(LAYOUTS) : "build"}]
    set tile $layouts/hiz_tile/final
    set top $layouts/euphorbia_hiz/final
    puts "Worst $check paths of $group, $mode mode, $corner corner"

    # Read the cells of the corner
    define_corners $corner
    foreach vt {RVT LVT SLVT} {
        read_liberty [need $libs/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz]
        read_liberty [need $libs/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz]
        read_liberty [need $libs/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz]
        read_liberty [need $libs/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz]
        read_liberty [need $libs/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib]
    }

    # Read the layout of the group and its parasitics
    # The tile and the top are read from their routed databases, the top with the tile's Liberty view as sign-off
    # reads it. Flat timing links both routed netlists and gives each tile copy the tile's own parasitics.
    switch $group {
        tile {
            set level hiz_tile
            read_db [need $tile/final.odb]
            set spefs [list [need $tile/final.spef]]
            read_spef [lindex $spefs 0]
        }
        top {
            set level euphorbia_hiz
            foreach sram {fakeram_256x128 fakeram7_256x32} {
                read_liberty [need $libs/$sram.lib]
            }
            read_liberty [need $layouts/hiz_tile/views/hiz_tile_$corner.lib]
            read_db [need $top/final.odb]
            set spefs [list [need $top/final.spef]]
            read_spef [lindex $spefs 0]
        }
        flat {
            set level euphorbia_hiz
            read_lef [need $platform/lef/asap7_tech_1x_201209.lef]
            foreach vt {R L SL} {
                read_lef [need $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
            }
            foreach sram {fakeram_256x128 fakeram7_256x32} {
                read_lef [need $platform/lef/$sram.lef]
                read_liberty [need $libs/$sram.lib]
            }
            read_verilog [need $tile/final.v]
            read_verilog [need $top/final.v]
            link_design -hier euphorbia_hiz
            set spefs [list [need $top/final.spef] [need $tile/final.spef]]
            read_spef [lindex $spefs 0]

            # Annotate every tile copy that the top's netlist names
            set netlist [read [set file [open $top/final.v]]]
            close $file
            set copies [lmap {line name} [regexp -all -inline -line {^\s*hiz_tile\s+(\S+)\s*\(} $netlist] {set name}]
            if {[llength $copies] != 8} {
                error "[llength $copies] tile copies in $top/final.v, not 8"
            }
            foreach copy $copies {
                read_spef -path $copy [lindex $spefs 1]
            }
            puts "Read the parasitics of [llength $copies] tile copies"
        }
        default {
            error "no group $group; the groups are $groups"
        }
    }

    # Stop on a loaded driver without parasitics
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
        error "no count of unannotated drivers in: $annotation"
    }
    set loaded 0
    foreach line [split $annotation "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} continue
        set driver [get_pins -quiet $name]
        if {![llength $driver]} {
            set driver [get_ports -quiet $name]
        }
        if {[llength $driver] != 1} {
            error "unannotated driver $name is neither a pin nor a port"
        }
        set net [get_nets -of_objects $driver]
        if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            incr loaded
        }
    }
    if {$loaded} {
        error "$loaded loaded drivers have no parasitics"
    }
    puts "Parasitics: $unannotated drivers unannotated, none of them loaded"

    # Read the mode's constraints on the annotated clock tree
    set ::clock_tree_built 1
    read_sdc [need constraints/$level/$mode.sdc]
    set_propagated_clock [all_clocks]
    set worst [worst_slack -$min_max]
    puts [format "Worst %s slack %.3f ps" $check $worst]

    # Take the five worst endpoints of each path group, with the 5% derates of the constraints
    # Recovery and removal checks are counted apart; this record holds setup and hold paths only.
    set options [list -path_delay $min_max -format full_clock_expanded -fields {input_pins} -digits 3]
    with_output_to_variable text {report_checks {*}$options -group_path_count 40}
    set paths {}
    set other_worst ""
    foreach block [split_paths $text] {
        if {[regexp -line {^\s+-?[0-9.]+\s+-?[0-9.]+\s+library (recovery|removal) time$} $block]} {
            regexp -line {^\s*(-?[0-9.]+)\s+slack} $block -> slack
            if {$other_worst eq "" || $slack < $other_worst} {
                set other_worst $slack
            }
            continue
        }
        lappend paths [parse_path $block]
    }
    if {![llength $paths]} {
        error "no $check path in the report"
    }

    # Keep the five worst distinct paths; a path inside a tile copy stands for the same path in the other copies
    # Flat timing gives each copy the same parasitics, so the eight copies of a path in a tile read nearly alike
    # and would fill the list. The copies within 0.05 ps of the worst are named with it.
    set kept {}
    foreach pair [lsort -real -index 1 [lmap path $paths {list $path [dict get $path slack]}]] {
        set path [lindex $pair 0]
        set key "[dict get $path start] [dict get $path end]"
        set copy ""
        if {[regexp {^u_tile_(\d+)/} [dict get $path start] -> copy] && [string match "u_tile_$copy/*" [dict get $path end]]} {
            regsub -all "u_tile_$copy/" $key "u_tile_*/" key
        }
        if {[dict exists $kept $key]} {
            if {$copy ne "" && [dict get $path slack] - [dict get $kept $key slack] <= 0.05} {
                dict set kept $key copies [concat [dict get $kept $key copies] $copy]
            }
            continue
        }
        if {[dict size $kept] < 5} {
            dict set path copies [expr {$copy eq "" ? {} : [list $copy]}]
            dict set kept $key $path
        }
    }
    set paths [dict values $kept]

    # Time each path again without the derates, through exactly its own pins and edges
    unset_timing_derate
    set records {}
    foreach path $paths {
        set points [dict get $path points]
        set through {}
        foreach point [lrange $points 1 end-1] {
            lassign $point pin edge
            lappend through [expr {$edge eq "^" ? "-rise_through" : "-fall_through"}] [get_pins $pin]
        }
        lassign [lindex $points 0] from from_edge
        lassign [lindex $points end] to to_edge
        set from_object [expr {[dict get $path start] eq $from ? [get_ports $from] : [get_pins $from]}]
        set to_object [expr {[dict get $path end] eq $to ? [get_ports $to] : [get_pins $to]}]
        set ends [list [expr {$from_edge eq "^" ? "-rise_from" : "-fall_from"}] $from_object \
            [expr {$to_edge eq "^" ? "-rise_to" : "-fall_to"}] $to_object]
        with_output_to_variable text {report_checks {*}$options {*}$ends {*}$through}
        set blocks [split_paths $text]
        if {[llength $blocks] != 1} {
            error "the path from [dict get $path start] to [dict get $path end] was not found again without derates"
        }
        set nominal [parse_path [lindex $blocks 0]]
        if {[dict get $nominal points] ne $points} {
            error "the path from [dict get $path start] to [dict get $path end] took other pins without derates"
        }
        set derate [expr {[dict get $nominal slack] - [dict get $path slack]}]
        set start_unit [unit_of [dict get $path start]]
        set end_unit [unit_of [dict get $path end]]
        set unit [expr {$start_unit eq $end_unit || $start_unit eq "" ? $end_unit : ($end_unit eq "" ? $start_unit : "$start_unit > $end_unit")}]
        lappend records [dict create group $group mode $mode corner $corner check $check \
            slack [dict get $path slack] start [dict get $path start] end [dict get $path end] unit $unit \
            path_group [dict get $path group] depth [dict get $path depth] \
            edge [expr {[dict get $nominal capture_edge] - [dict get $nominal launch_edge]}] \
            launch [dict get $nominal launch] cells [dict get $nominal cells] wires [dict get $nominal wires] \
            capture [dict get $nominal capture] crpr [dict get $nominal crpr] margin [dict get $nominal margin] \
            budget [dict get $nominal budget] uncertainty [dict get $nominal uncertainty] derate $derate \
            derated [list [dict get $path launch] [dict get $path cells] [dict get $path wires] [dict get $path capture] [dict get $path crpr]] \
            heavy [dict get $path heavy] copies [dict get $path copies]]
        puts [format "%s %s %.3f ps, derate %.3f ps: %s to %s" $mode $check [dict get $path slack] $derate \
            [dict get $path start] [dict get $path end]]
    }

    # Write the session's paths
    set file [open $out/$group-$mode-$corner.paths w]
    puts $file [list session [dict create group $group mode $mode corner $corner check $check worst $worst \
        other_worst $other_worst spef $spefs unannotated $unannotated]]
    foreach record $records {
        puts $file [list path $record]
    }
    puts $file [list done [llength $records]]
    close $file
    puts "Wrote $out/$group-$mode-$corner.paths"
} elseif {$step ne "table"} {
    error "STEP is time or table, not $step"
} else {
    # Sign-off's own figures of the release, by level
    set signoff {}
    set file [open [need runs/signoff.csv]]
    foreach line [split [read $file] "\n"] {
        lassign [split $line ,] name figure value
        if {$figure in {setup_slack_ns hold_slack_ns}} {
            dict set signoff $name $figure [expr {$value * 1000.0}]
        }
    }
    close $file

    # Read every session and keep the five worst distinct paths of each group and check
    set table [open $out/worst-paths.txt w]
    puts $table "Generated by scripts/worst_paths.tcl (make worst-paths) from the routed layouts in build/; do not edit."
    puts $table ""
    puts $table "Times in ps. Launch, cells, wires, capture, CRPR, lib (the library setup or hold time), port budget and"
    puts $table "uncertainty (unc) are timed without derates; derate is the slack that the constraints' derates take on the same"
    puts $table "pins and edges. For setup, slack = edge + capture + CRPR - launch - cells - wires - budget - lib - unc - derate;"
    puts $table "for hold, slack = launch + cells + wires + budget - edge - capture - CRPR - lib - unc - derate. Depth counts"
    puts $table "the cells after the start point. Edge is the capture edge less the launch edge (the bound of a max_delay path)."
    set level_of {tile hiz_tile top euphorbia_hiz flat ""}
    set figure_of {setup setup_slack_ns hold hold_slack_ns}
    foreach group $groups {
        foreach {corner check} $check_of {
            set found {}
            set worst ""
            set other ""
            set spef ""
            foreach mode $modes {
                set name $out/$group-$mode-$corner.paths
                set file [open [need $name]]
                set lines [split [string trim [read $file]] "\n"]
                close $file
                if {[lindex $lines 0 0] ne "session" || [lindex $lines end 0] ne "done"} {
                    error "$name is not a whole session record"
                }
                set session [lindex $lines 0 1]
                set count 0
                foreach line [lrange $lines 1 end-1] {
                    if {[lindex $line 0] ne "path"} {
                        error "unparsed line in $name: $line"
                    }
                    set record [lindex $line 1]
                    foreach key {slack start end unit depth launch cells wires capture crpr margin budget uncertainty derate edge} {
                        if {![dict exists $record $key]} {
                            error "no $key in a path of $name"
                        }
                    }
                    set key "[dict get $record start] [dict get $record end]"
                    if {[llength [dict get $record copies]]} {
                        regsub -all {u_tile_\d+/} $key "u_tile_*/" key
                    }
                    if {![dict exists $found $key] || [dict get $record slack] < [dict get $found $key slack] - 0.05} {
                        dict set found $key $record
                        dict set found $key modes [list $mode]
                    } elseif {abs([dict get $record slack] - [dict get $found $key slack]) <= 0.05} {
                        dict set found $key modes [concat [dict get $found $key modes] $mode]
                    }
                    incr count
                }
                if {$count != [lindex $lines end 1] || $count == 0} {
                    error "$name holds $count paths, not the [lindex $lines end 1] it names"
                }
                if {$worst eq "" || [dict get $session worst] < $worst} {
                    set worst [dict get $session worst]
                }
                if {[dict get $session other_worst] ne "" && ($other eq "" || [dict get $session other_worst] < $other)} {
                    set other [dict get $session other_worst]
                }
                set spef [dict get $session spef]
            }
            set ranked [lsort -real -index 1 [lmap {key record} $found {list $record [dict get $record slack]}]]
            set ranked [lrange $ranked 0 4]
            set first [lindex $ranked 0 1]

            # The first path must hold the worst slack of the sessions, unless a recovery or removal check does
            if {abs($first - $worst) > 0.05 && ($other eq "" || abs($other - $worst) > 0.05)} {
                error [format "%s %s: worst path %.3f ps but the worst slack %.3f ps" $group $check $first $worst]
            }
            puts $table ""
            puts $table [format "%s, %s at %s, over %s" [dict get {tile "hiz_tile alone" top "euphorbia_hiz with the tile views" flat "both levels flat"} $group] \
                $check [dict get {slow SS fast FF} $corner] [join $modes ", "]]
            puts $table "Parasitics: [join $spef {, }][expr {$group eq "flat" ? " (each of the eight tile copies)" : ""}]"
            set line [format "Worst %s slack %+.3f ps" $check $worst]
            if {$other ne ""} {
                append line [format " (recovery and removal, not listed: %+.3f ps)" $other]
            }
            set level [dict get $level_of $group]
            if {$level ne ""} {
                set figure [dict get $signoff $level [dict get $figure_of $check]]
                append line [format "; sign-off of the release %+.3f ps, difference %+.3f ps" $figure [expr {$worst - $figure}]]
            }
            puts $table $line
            puts $table [format "%-4s %8s %-18s %-5s %5s %7s %7s %7s %7s %6s %6s %6s %5s %6s %7s  %s" rank slack mode check depth \
                launch cells wires capture CRPR lib budget unc derate edge "start > end (unit)"]
            set rank 0
            foreach pair $ranked {
                set record [lindex $pair 0]
                incr rank
                puts $table [format "%-4d %+8.3f %-18s %-5s %5d %7.1f %7.1f %7.1f %7.1f %6.1f %6.1f %6.1f %5.1f %6.1f %7.1f  %s > %s (%s)" \
                    $rank [dict get $record slack] [join [dict get $record modes] ,] $check [dict get $record depth] \
                    [dict get $record launch] [dict get $record cells] [dict get $record wires] [dict get $record capture] \
                    [dict get $record crpr] [dict get $record margin] [dict get $record budget] [dict get $record uncertainty] \
                    [dict get $record derate] [dict get $record edge] [dict get $record start] [dict get $record end] \
                    [expr {[dict get $record unit] eq "" ? "ports" : [dict get $record unit]}]]
                puts $table "     path group [dict get $record path_group]; largest cell delays (derated): [join [lmap item [dict get $record heavy] {format {%s %s %.1f} [lindex $item 1] [lindex $item 2] [lindex $item 0]}] {, }]"
                if {[llength [dict get $record copies]]} {
                    puts $table "     tile copies within 0.05 ps in the session of the worst: [join [lsort -integer [dict get $record copies]] {, }]"
                }
            }
        }
    }
    close $table
    puts "Wrote $out/worst-paths.txt"
}
