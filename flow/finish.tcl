# Final database, DEF and netlist

source flow/corners.tcl
source flow/settings.tcl
source flow/backend_settings.tcl
read_db $::build/8_eco.odb
source flow/timing_setup.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# Join the supply pins of every cell, fill too, and check rows and wires
global_connect
check_placement -verbose
set faults [check_wiring]
puts "Finish: $faults wiring faults"

write_db $::build/9_final.odb
write_def $::build/final.def
write_verilog $::build/final.v
write_sdc $::build/final.sdc
