# Layout picture

set level $env(LEVEL)
set build build/$level
set platform $env(FLOW_HOME)/platforms/asap7
source flow/$level/settings.tcl

# Read the views and the routed layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_lefs {
    read_lef $macro
}
read_def $build/final/final.def

# Save a small picture of the whole die without the supply nets, whose upper straps hide the rest
puts "Saving the picture of $level"
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build/final/$level.png
