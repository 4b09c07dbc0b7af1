# Global placement

source flow/libraries.tcl
source flow/settings.tcl
read_db $::build/2_pdn.odb
source flow/timing_setup.tcl
source $::env(STAGE_HOOKS)
stage_effort

global_placement -timing_driven -density $::place_density

# Spare cells for metal-only changes, placed among the logic
source flow/spares.tcl

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

write_db $::build/3_global_place.odb
write_def $::build/3_global_place.def
