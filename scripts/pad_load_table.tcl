# Output pads of a routed netlist at one corner and mode

foreach library $::env(PAD_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(PAD_NETLIST)
link_design heligoland
read_sdc $::env(PAD_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PAD_SPEF)

# Print each port's pad, the late slews at its core-side pin and the timer's own arc
foreach port_name $::env(PAD_PORTS) {
  set net [get_nets -quiet $port_name]
  if {[llength $net] != 1} {
    puts "Pad load: FAIL, no net $port_name"
    exit 1
  }
  set drivers {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      lappend drivers $pin
    }
  }
  if {[llength $drivers] != 1} {
    puts "Pad load: FAIL, $port_name has [llength $drivers] driving pins"
    exit 1
  }
  set pad_pin [lindex $drivers 0]
  set edges [get_timing_edges -to $pad_pin]
  if {[llength $edges] != 1} {
    puts "Pad load: FAIL, [get_full_name $pad_pin] has [llength $edges] arcs into it"
    exit 1
  }
  set edge [lindex $edges 0]
  set core_pin [get_property $edge from_pin]
  set cell [get_property [get_cells -of_objects $pad_pin] ref_name]
  puts [join [list pad $port_name [get_full_name $pad_pin] $cell \
    [get_property $core_pin lib_pin_name] [get_property $pad_pin lib_pin_name] \
    [get_property $core_pin slew_max_rise] [get_property $core_pin slew_max_fall] \
    [get_property $edge delay_max_rise] [get_property $edge delay_max_fall] \
    [get_property $pad_pin slew_max_rise] [get_property $pad_pin slew_max_fall]] "\t"]
}
puts "Pad load: done"
