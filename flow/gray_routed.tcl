# Routed Gray pointer timing at the slow corner

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set spef $::env(GRAY_SPEF)
set gray_report $::env(GRAY_REPORT)

# Read the routed DEF with the slow corner's cells, pads and SRAMs alone
foreach lef {sg13g2_tech sg13g2_stdcell sg13g2_io bondpad_70x70
             RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_lef $platform/lef/$lef.lef
}
foreach lib {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C
             RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C} {
  read_liberty $platform/lib/$lib.lib
}
read_def $::env(GRAY_DEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Read the slow corner's parasitics and note their capacitance unit
set spef_file [open $spef]
set unit ""
for {set line 0} {$line < 40 && [gets $spef_file text] >= 0} {incr line} {
  regexp {^\*C_UNIT\s+(.*\S)} $text -> unit
}
close $spef_file
if {$unit eq ""} { error "$spef has no *C_UNIT line" }
read_spef $spef
puts "Gray: parasitics from $spef, capacitance unit $unit"

# Stop on a driver without parasitics, unless nothing reads its net
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::redirectStringEnd]
if {![regexp -line {^Found \d+ unannotated} $annotation]} { error "no annotation report:\n$annotation" }
set unannotated {}
foreach {line pin_name} [regexp -all -inline -line {^ (\S+)$} $annotation] {
  set pin [get_pins -quiet $pin_name]
  set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
  if {$pin eq "" || ($net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0)} {
    lappend unannotated $pin_name
  }
}
if {[llength $unannotated]} { error "[llength $unannotated] drivers without parasitics: [lrange $unannotated 0 9]" }
puts "Gray: every driver with a load has parasitics"

# Report the bits, then put the corner and parasitics ahead of them
set final_report $gray_report
set gray_report $final_report.bits
source flow/gray_report.tcl
set bits_file [open $gray_report]
set bits [read $bits_file]
close $bits_file
file delete $gray_report
set file [open $final_report w]
puts $file "Corner: slow_1p08V_125C"
puts $file "Parasitics: [file tail $spef], *C_UNIT $unit"
puts -nonewline $file $bits
close $file
puts "Gray: written to $final_report"
