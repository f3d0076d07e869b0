# Worst slack of the paths that cross a hardened block's edge, for comparing its timing abstract with flat timing
#
# Sourced at the end of a timing session whose constraints are read (scripts/flat_timing.tcl with BOUNDARY set, or
# scripts/boundary_abstract.tcl). In the flat session the block copies are hierarchical instances and the paths run
# through their pins into and out of the copy; with the abstract the copies are cells of its Liberty, and the paths
# end at their input pins or start at their clock pins. Writes one line a direction and check to $env(BOUNDARY).

proc boundary_slack {direction delay pins} {
    set options [list -path_delay $delay -group_path_count 1]
    if {$direction eq "into"} {
        lappend options [expr {$::view eq "flat" ? "-through" : "-to"}] $pins
    } else {
        lappend options -through $pins
    }
    set paths [find_timing_paths {*}$options]
    if {![llength $paths]} {
        error "no $delay path $direction the block copies in $::mode at $::corner"
    }
    set worst [lindex $paths 0]
    return [list [expr {[get_property $worst slack] * 1.0}] [get_full_name [get_property $worst endpoint]]]
}

set copies [get_cells -quiet [lmap n {0 1 2 3 4 5 6 7} {string cat u_tile_ $n}]]
if {[llength $copies] != 8} {
    error "found [llength $copies] block copies, not 8"
}
set inputs [get_pins -of_objects $copies -filter "direction == input && name != clk"]
set outputs [get_pins -of_objects $copies -filter "direction == output"]
puts "Boundary: [llength $inputs] input pins and [llength $outputs] output pins of the copies"
set handle [open $env(BOUNDARY) a]
foreach direction {into out} pins [list $inputs $outputs] {
    foreach delay {max min} check {setup hold} {
        lassign [boundary_slack $direction $delay $pins] slack endpoint
        set line [format "%s %s %s %s %s %.1f %s" $view $mode $corner $direction $check $slack $endpoint]
        puts "Boundary: $line"
        puts $handle $line
    }
}
close $handle
