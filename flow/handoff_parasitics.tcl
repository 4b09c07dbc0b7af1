# Parasitics of the hand-off views

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build $::env(FLOW_BUILD)

# Read the final database without the timing libraries. With them in the
# session, the extractor gives each of the 36 nets from a pad cell to its bond
# pad 1.62 pF, although none of them has a wire and their shapes give 0.02 pF.
read_db $build/9_final.odb

# Extract with the kit's calibrated rules, as the final stage does
extract_parasitics -allow_connection_faults -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $::env(HANDOFF_SPEF)
puts "Parasitics: written to $::env(HANDOFF_SPEF)"
