# Repair, detailed placement and placed timing

source flow/libraries.tcl
source flow/settings.tcl
read_db $::build/4_stitch.odb
source flow/timing_setup.tcl
source $::env(STAGE_HOOKS)
stage_effort

# Buffer the scan enable and other wide nets, then legalize
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# Placed timing at the slow corner
estimate_parasitics -placement
set reports $::build/reports
file mkdir $reports
report_worst_slack -max -digits 3 > $reports/5_wns.txt
report_tns -digits 3 > $reports/5_tns.txt
report_worst_slack -min -digits 3 > $reports/5_hold.txt
report_checks -path_delay max -group_path_count 20 -format end > $reports/5_setup_ends.txt
report_checks -path_delay max -group_path_count 5 -fields {fanout} > $reports/5_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -format end > $reports/5_hold_ends.txt
check_setup -verbose > $reports/5_check_setup.txt
report_design_area > $reports/5_area.txt

# Gray pointer bits into their first synchronizer stages, each lane both ways
set gray_report $reports/5_gray.txt
source flow/gray_report.tcl

write_db $::build/5_placed.odb
write_def $::build/5_placed.def
write_verilog $::build/5_placed.v
