# Global routing, repair on its wires, antennas and filler

source flow/corners.tcl
source flow/settings.tcl
source flow/backend_settings.tcl
source flow/stage_reports.tcl
read_db $::build/6_cts.odb
source flow/timing_setup.tcl
source $::env(STAGE_HOOKS)
stage_effort
leave_out_noise_repair
set reports $::build/reports
file mkdir $reports

# Time the built tree
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# Route on the grid of gcells, then time on the routes
global_route -congestion_report_file $reports/7_congestion.rpt
estimate_parasitics -global_routing
stage_reports 7_groute_before_repair

# Repair limits, setup and hold on the routes and update the routes that it touched,
# twice, since the new routes move some ends again. A whole new route of the
# die after repair lost 0.6 ns of setup and overflowed.
foreach round {1 2} {
  global_route -start_incremental
  repair_design -slew_margin $::slew_margin -cap_margin $::cap_margin
  repair_timing -setup -setup_margin $::setup_margin
  repair_timing -hold -hold_margin $::hold_margin
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/7_congestion.rpt
  estimate_parasitics -global_routing
}

# Protect gates from long wires, keeping a margin under each antenna ratio
repair_antennas $::antenna_cell -ratio_margin $::antenna_margin
check_antennas -report_file $reports/7_antennas.txt

# Fill the rows before detailed routing, so that the router sees the cells
filler_placement $::fill_cells
global_connect
check_placement -verbose

# Timing on the final global routes
estimate_parasitics -global_routing
stage_reports 7_groute

write_db $::build/7_groute.odb
