# Scan flop swap

source flow/setup.tcl
read_db $build/grid.odb

# Read the instances that keep plain flops
set kept {}
foreach line [split [string trim [read [open $build/synth/nonscan.txt]]] "\n"] {
    if {$line ne ""} {
        lappend kept [lindex $line 0]
    }
}
puts "Plain flops stay in: [join $kept {, }]"

# Find the scan enable
set block [ord::get_db_block]
set enable [[$block findBTerm scan_en] getNet]

# Replace every other plain flop by its scan twin
# The twin has more pins, so the flop is made anew under its own name. Each scan input is held
# on the flop's own output until the chains are stitched, so no pin floats.
set swapped 0
set stayed 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} continue
    set name [$inst getName]
    set plain 0
    foreach prefix $kept {
        if {[string first "$prefix." $name] == 0 || [string first "$prefix/" $name] == 0} {
            set plain 1
        }
    }
    if {$plain} {
        incr stayed
        continue
    }
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    if {[dict get $nets QN] eq "NULL"} {
        dict set nets QN [odb::dbNet_create $block ${name}_scan_loop]
    }
    dict for {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $enable
    [$inst findITerm SI] connect [dict get $nets QN]
    incr swapped
}
puts "Swapped $swapped flops for scan flops, $stayed plain flops stay"

# Check that no flop without a scan twin is left
foreach inst [$block getInsts] {
    if {[regexp {^(DFFHQx|DFFLQ)} [[$inst getMaster] getName]]} {
        error "[$inst getName] has no scan twin"
    }
}

# Connect the new flops to the supplies
global_connect

# Save
write_db $build/scan.odb
