# hiz_tile die and pins

# Size the core from the synthesized area
set block [ord::get_db_block]
set cell_area 0.0
set flops 0
set scan_growth 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive vt]} {
        set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set scan_growth [expr {$scan_growth + [$twin getWidth] * [$twin getHeight] / 1e6 - $area}]
        incr flops
    }
}
set routed_area [expr {($cell_area + $scan_growth) * (1 + $routing_growth)}]
set core_area [expr {$routed_area / $target_utilization}]
set site_width 0.054
set row_height 0.27
set rows [expr {int(ceil(sqrt($core_area) / $row_height))}]
set sites [expr {int(ceil($core_area / ($rows * $row_height) / $site_width))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
puts [format "Core sizing: %.0f um2 of cells, %.0f um2 more for %d scan flops, %.0f%% growth to routing" \
    $cell_area $scan_growth $flops [expr {100 * $routing_growth}]]
puts [format "Core sizing: %.0f um2 routed at %.0f%% utilization needs %.0f um2, %.2f x %.2f um (%d rows of %d sites)" \
    $routed_area [expr {100 * $target_utilization}] $core_area $core_width $core_height $rows $sites]
set aspect [expr {max($core_width, $core_height) / min($core_width, $core_height)}]
if {$aspect > $max_aspect_ratio} {
    error "aspect ratio [format %.2f $aspect] is over $max_aspect_ratio"
}

# Make the die and rows
initialize_floorplan -site asap7sc7p5t -rows $rows -sites $sites -core_space $core_margin
source $platform/openRoad/make_tracks.tcl

# Put the clock pin in the middle of the spine edge
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
place_pin -pin_name $clock_pin -layer M5 -location [list $middle 0] -pin_size {0.048 0.5} -force_to_die_boundary

# Place the other pins along the spine edge
set_io_pin_constraint -pin_names [get_ports *] -region $pin_edge:*
place_pins -hor_layers M4 -ver_layers $pin_layers -min_distance 2 -min_distance_in_tracks
