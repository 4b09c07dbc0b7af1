# Timing view of the die at one corner

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build $::env(FLOW_BUILD)
set corner $::env(HANDOFF_CORNER)

# Read this corner's cells, pads and SRAMs alone. With a second corner
# loaded, a faster view keeps the slow corner's minimum clock periods. The
# SRAMs' fast view is at -55 C, the only fast one that the kit has.
set views {
  slow_1p08V_125C {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ_1p20V_25C   {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C}
  fast_1p32V_m40C {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
lassign [dict get $views $corner] cells pads memories
read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
read_liberty $platform/lib/sg13g2_io_$pads.lib
foreach memory {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_liberty $platform/lib/${memory}_$memories.lib
}
read_db $build/9_final.odb

# Drop set_driving_cell from the functional constraints. Its cell comes
# from the slow library, and the model would count its delay into every arc.
set sdc_file [open constraints/func.sdc]
set lines [split [read $sdc_file] \n]
close $sdc_file
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}]
set view_sdc $build/handoff_work/func_$corner.sdc
set sdc_file [open $view_sdc w]
puts -nonewline $sdc_file [join $kept \n]
close $sdc_file
puts "Timing view: $corner, [expr {[llength $lines] - [llength $kept]}] set_driving_cell lines left out"
read_sdc $view_sdc

# Time the built clock trees on this corner's hand-off parasitics
set_propagated_clock [all_clocks]
read_spef $build/handoff/heligoland_$corner.spef

write_timing_model -library_name heligoland_$corner -cell_name heligoland \
  $build/handoff_work/heligoland_$corner.lib
puts "Timing view: heligoland_$corner.lib written"
