# euphorbia_hiz die, macros and pins

set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Find the macros by their masters
set tiles {}
set records {}
set masks {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        hiz_tile { lappend tiles $inst }
        fakeram_256x128 { lappend records $inst }
        fakeram7_256x32 { lappend masks $inst }
    }
}
puts "Found [llength $tiles] tiles, [llength $records] record SRAMs and [llength $masks] mask SRAMs"
if {[llength $tiles] != 8 || [llength $records] != 6 || [llength $masks] != 2} {
    error "the top needs 8 tiles, 6 record SRAMs and 2 mask SRAMs"
}

# Size the die from the tile outline
set tile_master [$db findMaster hiz_tile]
set tile_width [expr {[$tile_master getWidth] / double($units)}]
set tile_height [expr {[$tile_master getHeight] / double($units)}]
set column_step [expr {floor(($tile_width + $tile_channel) / 0.432) * 0.432}]
set die_width [expr {2 * $die_margin + 3 * $column_step + $tile_width}]
set die_height [expr {2 * $die_margin + 2 * $tile_height + $spine_height}]
set site_width 0.054
set row_height 0.27
set die_width [expr {ceil($die_width / $site_width / 8) * $site_width * 8}]
set die_height [expr {ceil($die_height / $row_height / 8) * $row_height * 8}]
puts [format "Die: 4 tiles of %.2f um and 3 channels of %.1f um wide, 2 tiles of %.2f um and a spine of %.1f um tall, %.1f um margins" \
    $tile_width $tile_channel $tile_height $spine_height $die_margin]
puts [format "Die: %.2f x %.2f um" $die_width $die_height]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $row_height $row_height [expr {$die_width - $row_height}] [expr {$die_height - $row_height}]]
source $platform/openRoad/make_tracks.tcl

# Snap a place to a grid that keeps the tiles' pins on the top's tracks
proc on_grid {value step} {
    return [expr {round($value / $step) * $step}]
}

# Place the tiles in two rows facing the spine
# Tiles 0 to 3 lie north of the spine at R0 and tiles 4 to 7 south of it at MX, so that the
# south edge of each, which holds all its pins, faces the spine.
set spine_low [on_grid [expr {$die_margin + $tile_height}] 2.16]
set spine_high [expr {$spine_low + $spine_height}]
set ordered [lsort -command {apply {{a b} {
    expr {[lindex [regexp -all -inline {\d+} [$a getName]] end] - [lindex [regexp -all -inline {\d+} [$b getName]] end]}
}}} $tiles]
for {set i 0} {$i < 8} {incr i} {
    set column [expr {$i % 4}]
    set x [expr {[on_grid $die_margin 0.432] + $column * $column_step}]
    if {$i < 4} {
        set y [on_grid $spine_high 2.16]
        set orientation R0
    } else {
        set y [on_grid [expr {$spine_low - $tile_height}] 2.16]
        set orientation MX
    }
    set tile [lindex $ordered $i]
    puts [format "Tile %d: %s at (%.3f, %.3f) %s" $i [$tile getName] $x $y $orientation]
    place_macro -macro_name [$tile getName] -location [list $x $y] -orientation $orientation -exact
}

# Pair the record SRAMs by their shared write data
# Bank 0 and bank 1 of one record slice take the same write data, so the two that share the net
# on wd_in[0] form a pair, which feeds one slice register.
set pairs {}
foreach sram $records {
    set net [[$sram findITerm {wd_in[0]}] getNet]
    dict lappend pairs [$net getName] $sram
}
set pair_width [expr {2 * 16.72 + $sram_channel}]
set row_width [expr {3 * $pair_width + 2 * $pair_gap}]
set x [on_grid [expr {($die_width - $row_width) / 2}] 0.432]
# The record SRAMs stand on a 2.16 um grid, the rows' and the M4 tracks' common step, so that their
# pins lie on tracks.
set sram_y [on_grid [expr {$spine_low + ($spine_height - 84) / 2}] 2.16]

# Place each pair mirrored about its channel, so that the M4 pins of both face it
dict for {net pair} $pairs {
    lassign [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $pair] west east
    puts [format "Record pair on %s: %s MY, %s R0 at x %.3f" $net [$west getName] [$east getName] $x]
    place_macro -macro_name [$west getName] -location [list $x $sram_y] -orientation MY -exact
    place_macro -macro_name [$east getName] -location [list [on_grid [expr {$x + 16.72 + $sram_channel}] 0.432] $sram_y] -orientation R0 -exact
    set x [on_grid [expr {$x + $pair_width + $pair_gap}] 0.432]
}

# Place the mask pair towards the east, between the collector and the dispatcher
set mask_x [on_grid [expr {$x + $pair_gap}] 0.432]
set mask_y [on_grid [expr {$spine_low + ($spine_height - 42) / 2}] 0.27]
lassign [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $masks] west east
puts [format "Mask pair: %s MY, %s R0 at x %.3f" [$west getName] [$east getName] $mask_x]
place_macro -macro_name [$west getName] -location [list $mask_x $mask_y] -orientation MY -exact
place_macro -macro_name [$east getName] -location [list [on_grid [expr {$mask_x + 8.36 + $sram_channel}] 0.432] $mask_y] -orientation R0 -exact
foreach inst [concat $tiles $records $masks] {
    $inst setPlacementStatus FIRM
}

# Put the clock pin where the tree to the tile clock pins is shortest
# The candidates are the channel mouths on the north and south edges and the spine ends; the one
# with the shortest longest path to a tile clock pin wins.
set sinks {}
foreach tile $tiles {
    set pin [[$tile findITerm clk] getBBox]
    lappend sinks [list [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $units}] [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $units}]]
}
set candidates {}
for {set i 0} {$i < 3} {incr i} {
    set west [[lindex $ordered $i] getBBox]
    set east [[lindex $ordered [expr {$i + 1}]] getBBox]
    set x [expr {([$west xMax] + [$east xMin]) / 2.0 / $units}]
    lappend candidates [list $x $die_height M5] [list $x 0 M5]
}
set spine_middle [expr {($spine_low + $spine_high) / 2}]
lappend candidates [list 0 $spine_middle M4] [list $die_width $spine_middle M4]
set best {}
foreach candidate $candidates {
    lassign $candidate x y layer
    set longest 0
    foreach sink $sinks {
        set longest [expr {max($longest, abs($x - [lindex $sink 0]) + abs($y - [lindex $sink 1]))}]
    }
    if {$best eq "" || $longest < [lindex $best 0]} {
        set best [list $longest $x $y $layer]
    }
}
lassign $best longest x y layer
puts [format "Clock pin at (%.1f, %.1f) on %s, %.1f um from the farthest tile clock pin" $x $y $layer $longest]
place_pin -pin_name clk -layer $layer -location [list $x $y] -force_to_die_boundary

# Place the binner, AXI and test pins west and the dispatch pins east
set_io_pin_constraint -pin_names [get_ports $west_pins] -region left:*
set_io_pin_constraint -pin_names [get_ports $east_pins] -region right:*
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -min_distance 2 -min_distance_in_tracks
