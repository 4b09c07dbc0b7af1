# Router settings of the layout stages

# Set the effort of placement, trees and repair
proc stage_effort {} {
  set_effort $::env(FLOW_EFFORT)
}

# Leave out buffering against switching neighbours, which no limit asks for
proc leave_out_noise_repair {} {
  set_signoff_parts -noise_cures 0
}

# Extract parasitics that the timer reads for repair. Without -for_timing the
# extracted values do not reach the timer.
proc extract_for_timing {rules} {
  extract_parasitics -for_timing -allow_connection_faults -ext_model_file $rules
}

# Repair setup and hold on the routed design, extracted and routed again in
# rounds, with neither antenna nor limit repair
proc repair_on_routes {rules} {
  repair_routed_timing -hold_margin $::hold_margin -setup_margin $::setup_margin -skip_antennas -skip_design \
    -extract_args [list -ext_model_file $rules -allow_connection_faults] \
    -route_args [list -droute_time_limit $::route_time_limit]
}
