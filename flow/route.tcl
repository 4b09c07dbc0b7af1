# Detailed routing and repair on extracted wires

source flow/corners.tcl
source flow/settings.tcl
source flow/backend_settings.tcl
source flow/stage_reports.tcl
read_db $::build/7_groute.odb
source flow/timing_setup.tcl
source $::env(STAGE_HOOKS)
stage_effort
set reports $::build/reports
file mkdir $reports
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set rules $::platform/IHP_rcx_patterns.rules

# Count the violations in a report of the router's checker
proc route_violations {file} {
  set channel [open $file]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
}

# Route on the tracks, with a bound on the time spent on new starts
detailed_route -droute_end_iter $::route_iterations -droute_time_limit $::route_time_limit \
  -output_drc $reports/8_route_first_drc.rpt -verbose 1
puts "Route: [route_violations $reports/8_route_first_drc.rpt] violations after the first route"

# Repair hold on extracted wires. The global routes' estimates ran about
# 0.5 ns slower than extraction, so hold that they met fails once routed.
# The filler cells make way for the new buffers and come back afterwards.
# Its repair of limits is left out: it stopped on an internal error here, and
# the limits it would mend are the SRAM outputs' load limits, which no
# buffer can meet.
extract_for_timing $rules
stage_reports 8_route_before_repair
remove_fillers
repair_on_routes $rules
filler_placement $::fill_cells
global_connect

# Route again around the new cells and count what the checker leaves
detailed_route -droute_end_iter $::route_iterations -droute_time_limit $::route_time_limit \
  -output_drc $reports/8_route_drc.rpt -verbose 1
set violations [route_violations $reports/8_route_drc.rpt]
puts "Route: $violations violations left by the router"
check_antennas -report_file $reports/8_antennas.txt
check_placement -verbose

# Save the routes before extraction, which drops the router's patches
write_db $::build/8_route.odb

# Time on extracted wires. Shorts that the router left only warn here, so
# that their count and the timing of the rest are both reported.
extract_for_timing $rules
stage_reports 8_route
