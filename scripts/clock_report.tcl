# Clock arrivals and utilization of a routed layout at one corner and mode

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
foreach lef {sg13g2_tech sg13g2_stdcell sg13g2_io bondpad_70x70
             RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_lef $platform/lef/$lef.lef
}
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $platform/lib/$lib.lib
}
read_def $::env(CLOCK_DEF)
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_SPEF)

# Count the drivers without parasitics whose net has a load
set spef_file [open $::env(CLOCK_SPEF)]
set unit ""
for {set line 0} {$line < 40 && [gets $spef_file text] >= 0} {incr line} {
  regexp {^\*C_UNIT\s+(.*\S)} $text -> unit
}
close $spef_file
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::redirectStringEnd]
if {![regexp -line {^Found \d+ unannotated} $annotation]} { error "no annotation report" }
set unannotated 0
foreach {line pin_name} [regexp -all -inline -line {^ (\S+)$} $annotation] {
  set pin [get_pins -quiet $pin_name]
  set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
  if {$pin eq "" || ($net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0)} {
    puts "unannotated $pin_name"
    incr unannotated
  }
}
puts "parasitics [file tail $::env(CLOCK_SPEF)] unit $unit unannotated $unannotated"

# Print the late arrival at every register and macro clock pin, by clock
foreach clock [get_clocks *] {
  set name [get_name $clock]
  foreach pin [all_registers -clock $name -clock_pins -edge_triggered] {
    set kind [expr {[string match RM_IHPSG13* [get_property [get_cells -of_objects $pin] ref_name]] ? "macro" : "register"}]
    puts "arrival $name $kind [get_full_name $pin] [get_property $pin arrival_max_rise]"
  }
}

# Sum cells and macros over the core, filler cells left out
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} continue
  if {[$master isCore] || [$master isBlock]} {
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
puts "utilization [format %.2f [expr {100.0 * $used / $core_area}]]"
