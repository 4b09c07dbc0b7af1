# Hand-off views read together

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set handoff $::env(HANDOFF_DIR)
set corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
set modes {func shift}
set faults {}

# Run a read and keep every warning or error it prints as a fault, but
# for the messages listed as allowed
proc read_view {what script {allowed {}}} {
  global faults
  utl::redirectStringBegin
  set failed [catch {uplevel 1 $script} error]
  set messages [utl::redirectStringEnd]
  set kept {}
  set passed 0
  foreach line [split $messages \n] {
    if {![regexp {^\[(WARNING|ERROR)} $line]} {
      continue
    }
    if {[lsearch -exact $allowed [regsub {^\[\w+ [\w-]+\] } $line ""]] >= 0} {
      incr passed
    } else {
      lappend kept $line
    }
  }
  puts "Hand-off check: $what read, [llength $kept] warnings[expr {$passed ? ", $passed allowed" : ""}]"
  if {$failed} {
    lappend faults "$what: $error"
  }
  if {[llength $kept] > 0} {
    lappend faults "$what:\n[join $kept \n]"
  }
}

# Kit views
read_lef $platform/lef/sg13g2_tech.lef
foreach lef {sg13g2_stdcell sg13g2_io bondpad_70x70 RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_lef $platform/lef/$lef.lef
}
set kit_libraries {
  slow_1p08V_125C {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ_1p20V_25C   {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C}
  fast_1p32V_m40C {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
set memories {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
foreach corner $corners {
  lassign [dict get $kit_libraries $corner] cells pads sram
  set libraries [list sg13g2_stdcell_$cells sg13g2_io_$pads]
  foreach memory $memories {
    lappend libraries ${memory}_$sram
  }
  foreach library $libraries {
    read_liberty $platform/lib/$library.lib
  }
  dict set scene_libraries $corner $libraries
}
puts "Hand-off check: kit LEF and Liberty of [llength $corners] corners read"

# Die abstract and timing views
read_view heligoland.lef {read_lef $handoff/heligoland.lef}
foreach corner $corners {
  read_view heligoland_$corner.lib {read_liberty $handoff/heligoland_$corner.lib}
}

# Netlist. Bond pads, pad fillers and pad corners have no Liberty in the
# kit, which is allowed because they carry no signal.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {COVER PAD_SPACER}} {
      lappend physical_only "LEF master [$master getName] has no liberty cell."
    }
  }
}
read_view heligoland.v {
  read_verilog $handoff/heligoland.v
  link_design heligoland
} $physical_only
set ports [dict create]
foreach port [get_ports *] {
  dict set ports [get_full_name $port] [get_property $port direction]
}
puts "Hand-off check: netlist has [dict size $ports] ports and [llength [get_cells *]] cells"

# Compare the ports with the pins of each timing view and of the abstract
foreach corner $corners {
  set pins [dict create]
  foreach pin [get_lib_pins heligoland_$corner/heligoland/*] {
    dict set pins [get_property $pin name] [get_property $pin direction]
  }
  lappend view_pins heligoland_$corner.lib $pins
}
set pins [dict create]
set master [[ord::get_db] findMaster heligoland]
if {$master eq "NULL"} {
  lappend faults "heligoland.lef: no macro heligoland"
} else {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      dict set pins [$mterm getName] [string tolower [$mterm getIoType]]
    }
  }
}
lappend view_pins heligoland.lef $pins
foreach {view pins} $view_pins {
  set missing 0
  dict for {name direction} $ports {
    if {![dict exists $pins $name]} {
      lappend faults "$view: no pin for port $name"
      incr missing
    } elseif {[dict get $pins $name] ne $direction} {
      lappend faults "$view: pin $name is [dict get $pins $name], the port $direction"
      incr missing
    }
  }

  # Bus pins also appear as a whole bus, which only counts through its bits
  dict for {name direction} $pins {
    if {![dict exists $ports $name] && [llength [dict keys $ports "$name\\\[*"]] == 0} {
      lappend faults "$view: pin $name has no port in the netlist"
      incr missing
    }
  }
  puts "Hand-off check: $view has [dict size $pins] pins, $missing faults against the netlist ports"
}

# Check that every pad of the netlist has a pin on its bond pad, in the final
# DEF and in the abstract: a port of its own whose one shape is the bond pad.
# The DEF gives the bond pads' places. A signal pad's pin is its port, a supply
# pad's one port of its supply pin.
set microns [[ord::get_db_tech] getDbUnitsPerMicron]
set bond_master [[ord::get_db] findMaster bondpad_70x70]
set bond_half [expr {[$bond_master getWidth] / 2.0 / $microns}]
set bond_size [list [$bond_master getWidth] [$bond_master getHeight]]
set pin_centres [dict create]
if {$master ne "NULL"} {
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      set boxes [$mpin getGeometry]
      if {[llength $boxes] != 1} continue
      set box [lindex $boxes 0]
      if {[[$box getTechLayer] getName] eq "TopMetal2" && [list [$box getDX] [$box getDY]] eq $bond_size} {
        dict lappend pin_centres [$mterm getName] \
          [format "%.3f %.3f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $microns}]]
      }
    }
  }
}
set bond_centres [dict create]
set def_pin_centres [dict create]
set def_file [open $::env(FINAL_DEF)]
set def_units 0
set in_pins 0
while {[gets $def_file line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units]} continue
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \)} $line -> die_x die_y]} continue
  if {[regexp {^\s*- IO_BOND_(\S+) bondpad_70x70 \+ \w+ \( (-?\d+) (-?\d+) \)} $line -> pad x y]} {
    dict set bond_centres [string map {\\ {}} $pad] [format "%.3f %.3f" \
      [expr {double($x - $die_x) / $def_units + $bond_half}] [expr {double($y - $die_y) / $def_units + $bond_half}]]
    continue
  }
  if {[regexp {^PINS \d+} $line]} { set in_pins 1 }
  if {[regexp {^END PINS} $line]} { set in_pins 0 }
  if {!$in_pins} continue

  # Each port of a pin: its shapes, then its place
  if {[regexp {^\s*- \S+ \+ NET (\S+)} $line -> pin_net] || [regexp {\+ PORT} $line]} {
    set shapes {}
  }
  if {[regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
    lappend shapes [list $layer [expr {$x1 - $x0}] [expr {$y1 - $y0}] [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
  }
  if {[regexp {\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> x y orient]} {
    if {[llength $shapes] == 1} {
      lassign [lindex $shapes 0] layer width height shape_x shape_y
      set size [list [expr {round($width * $microns / $def_units)}] [expr {round($height * $microns / $def_units)}]]
      if {$layer eq "TopMetal2" && $size eq $bond_size && $shape_x == 0 && $shape_y == 0} {
        dict lappend def_pin_centres [string map {\\ {}} $pin_net] [format "%.3f %.3f" \
          [expr {double($x - $die_x) / $def_units}] [expr {double($y - $die_y) / $def_units}]]
      }
    }
    set shapes {}
  }
}
close $def_file
if {$def_units == 0 || [dict size $bond_centres] == 0 || [dict size $def_pin_centres] == 0} {
  lappend faults "final DEF: no units, bond pads or pins read from $::env(FINAL_DEF)"
}
set supply_of {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS sg13g2_IOPadIOVdd IOVDD sg13g2_IOPadIOVss IOVSS}
set pad_count 0
set pinned 0
foreach pad [get_cells -filter {ref_name =~ sg13g2_IOPad*} *] {
  set pad_name [get_full_name $pad]
  set cell_name [get_property $pad ref_name]
  incr pad_count
  if {[dict exists $supply_of $cell_name]} {
    set pin_name [dict get $supply_of $cell_name]
  } else {
    set pin_name [get_full_name [get_nets -of_objects [get_pins $pad_name/pad]]]
  }
  if {![dict exists $bond_centres $pad_name]} {
    lappend faults "final DEF: pad $pad_name has no bond pad"
    continue
  }
  set centre [dict get $bond_centres $pad_name]
  set found 1
  foreach {view centres} [list heligoland.lef $pin_centres "final DEF" $def_pin_centres] {
    if {![dict exists $centres $pin_name] || [lsearch -exact [dict get $centres $pin_name] $centre] < 0} {
      lappend faults "$view: pad $pad_name has no pin $pin_name on its bond pad at ($centre) um"
      set found 0
    }
  }
  incr pinned $found
}
if {$pad_count == 0} {
  lappend faults "heligoland.v: no pads found"
}
puts "Hand-off check: the final DEF and heligoland.lef have a pin on the bond pad of $pinned of $pad_count pads"

# Constraints of each mode
foreach mode $modes {
  read_view $mode.sdc {read_sdc -mode $mode $handoff/$mode.sdc}
}

# Parasitics of each corner
foreach corner $corners {
  read_view heligoland_$corner.spef {read_spef -name $corner $handoff/heligoland_$corner.spef}
}

# Scenes, one for each mode and corner
foreach mode $modes {
  foreach corner $corners {
    define_scene ${mode}_$corner -mode $mode -liberty [dict get $scene_libraries $corner] -spef $corner
  }
}
puts "Hand-off check: [llength [get_scenes *]] scenes defined"

# Check that every net of each corner carries parasitics. An output that
# drives no net, such as a spare gate's, has no wire to annotate.
foreach corner $corners {
  utl::redirectStringBegin
  report_parasitic_annotation -name $corner -report_unannotated
  set report [utl::redirectStringEnd]
  set found 0
  foreach {line count} [regexp -all -inline -line {^Found (\d+) .*unannotated} $report] {
    incr found $count
  }
  if {![regexp -line {^Found \d+ unannotated} $report]} {
    lappend faults "heligoland_$corner.spef: no annotation report:\n$report"
  }
  set listed 0
  set open_outputs 0
  set unloaded {}
  set unannotated {}
  foreach {line pin_name} [regexp -all -inline -line {^ (\S+)$} $report] {
    incr listed
    set pin [get_pins -quiet $pin_name]
    set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
    if {$pin ne "" && $net in {"" NULL}} {
      incr open_outputs
    } elseif {$pin ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0
              && [llength [get_ports -quiet -of_objects $net]] == 0} {
      # A net that nothing reads has no wire and lies on no timing path
      lappend unloaded $pin_name
    } else {
      lappend unannotated $pin_name
    }
  }
  puts "Hand-off check: heligoland_$corner.spef leaves [llength $unannotated] drivers unannotated, besides $open_outputs outputs that drive no net and [llength $unloaded] nets that nothing reads"
  foreach pin_name $unloaded {
    puts "Hand-off check: heligoland_$corner.spef: $pin_name drives a net that nothing reads"
  }
  if {$listed != $found} {
    lappend faults "heligoland_$corner.spef: the report counts $found unannotated drivers and lists $listed"
  }
  if {[llength $unannotated] > 0} {
    lappend faults "heligoland_$corner.spef: unannotated drivers\n[join $unannotated \n]"
  }
}

# Check that each mode defines every clock of the design
package require json
set design_file [open design.json]
set clocks [lsort [lmap clock [dict get [json::json2dict [read $design_file]] clocks] {dict get $clock port}]]
close $design_file
foreach mode $modes {
  set_mode $mode
  set defined [lsort [lmap clock [all_clocks] {get_name $clock}]]
  puts "Hand-off check: $mode.sdc defines [llength $defined] clocks"
  if {$defined ne $clocks} {
    lappend faults "$mode.sdc: clocks $defined, the design has $clocks"
  }
}

# Time each scene on the built clock trees
foreach mode $modes {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
foreach mode $modes {
  foreach corner $corners {
    set scene [sta::find_scene ${mode}_$corner]
    set setup [expr {[sta::worst_slack_scene $scene max] * 1e9}]
    set hold [expr {[sta::worst_slack_scene $scene min] * 1e9}]
    puts [format "Hand-off check: %s at %s, worst setup slack %.3f ns, hold %.3f ns" $mode $corner $setup $hold]
  }
}

if {[llength $faults] > 0} {
  foreach fault $faults {
    puts "Hand-off check: $fault"
  }
  puts "Hand-off check: FAIL, [llength $faults] faults"
  exit 1
}
puts "Hand-off check: PASS"
