# Parasitics of the hand-off views

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build $::env(FLOW_BUILD)

# Read the final database without the timing libraries. With them in the
# session, the extractor gives each of the 36 nets from a pad cell to its bond
# pad 1.62 pF, although none of them has a wire and their shapes give 0.02 pF.
read_db $build/9_final.odb

# Restore the cut layers' resistance from the technology LEF. The flow's
# layer estimates leave the vias at a tenth of it in the database, and the
# extractor takes each via's resistance from there.
set lef_file [open $platform/lef/sg13g2_tech.lef]
set lef [read $lef_file]
close $lef_file
set tech [ord::get_db_tech]
foreach {- layer body} [regexp -all -inline -line {^LAYER (\S+)\n((?:(?!END).*\n)*?)END} $lef] {
  if {[regexp {TYPE\s+CUT} $body] && [regexp -line {^\s*RESISTANCE\s+(\S+)\s*;} $body - ohms]} {
    [$tech findLayer $layer] setResistance $ohms
    puts "Parasitics: $layer at $ohms ohm a cut"
  }
}

# Extract with the kit's calibrated rules, as the final stage does
extract_parasitics -allow_connection_faults -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $::env(HANDOFF_SPEF)
puts "Parasitics: written to $::env(HANDOFF_SPEF)"
