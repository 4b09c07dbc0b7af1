# Abstract of the whole die

set build $::env(FLOW_BUILD)
read_db $build/9_final.odb

# Block every layer in use over the whole die, since nothing is routed
# across a finished chip. The pins are the bond pads.
write_abstract_lef -bloat_occupied_layers $build/handoff_work/heligoland.lef
puts "Abstract: heligoland.lef written"
