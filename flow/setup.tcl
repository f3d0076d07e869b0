# Layout session setup

set level $::env(LEVEL)
set build build/$level
set platform $::env(FLOW_HOME)/platforms/asap7
set libs $platform/lib/NLDM
source flow/$level/settings.tcl
file mkdir $build/reports

# Source a hook of the layout tool when one is given for this point
proc run_hook {name} {
    set file [file join $::env(HOOKS) $name.tcl]
    if {[file exists $file]} {
        puts "Hook $name"
        uplevel #0 [list source $file]
    }
}

# Read technology, cell and macro views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_lefs {
    read_lef $macro
}

# Read the Liberty of each corner
set kit_corner {slow SS fast FF typical TT}
set corners [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow fast"}]
define_corners {*}$corners
foreach corner $corners {
    set tag [dict get $kit_corner $corner]
    foreach vt {RVT LVT SLVT} {
        read_liberty -corner $corner $libs/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $libs/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        read_liberty -corner $corner $libs/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $libs/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $libs/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    foreach macro [dict get $macro_libs $corner] {
        read_liberty -corner $corner $macro
    }
}

# Set wire parasitics
source $platform/setRC.tcl

# Bar cells without a scan twin and the smallest drive strengths, as in synthesis
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHL* DLL* ICG*}
