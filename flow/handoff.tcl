# Hand-off netlist with supply pins

source flow/setup.tcl
read_db $build/final/final.odb
set out $env(OUT)
file mkdir [file dirname $out]

# The routed netlist with the supply pins of every cell and macro, for power-aware simulation and LVS
write_verilog -include_pwr_gnd $out
puts "Wrote the netlist of $level with supply pins to $out"
