# Read-back check of a hand-off view

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build $::env(FLOW_BUILD)
set kind $::env(VIEW_KIND)
set view $::env(VIEW_FILE)
set faults {}

# Read the die, the cell count and the pins from the final DEF
set def_file [open $build/final.def]
set pins [dict create]
while {[gets $def_file line] >= 0} {
  regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units
  regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1
  regexp {^COMPONENTS (\d+)} $line -> components
  if {[regexp {^\s*- (\S+) \+ NET .*\+ DIRECTION (\w+) \+ USE (\w+)} $line -> name direction use]} {
    dict set pins $name [list [string tolower $direction] $use]
  }
  if {$line eq "END PINS"} {
    break
  }
}
close $def_file
set die_width [expr {double($x1 - $x0) / $def_units}]
set die_height [expr {double($y1 - $y0) / $def_units}]
set signals [dict filter $pins script {name value} {expr {[lindex $value 1] eq "SIGNAL"}}]
puts "View check: final DEF has a die of $die_width x $die_height um, $components cells, [dict size $pins] pins"

# Compare a view's ports with the DEF's pins, by name and direction
proc compare_ports {what found expected} {
  set faults {}
  dict for {name value} $expected {
    if {![dict exists $found $name]} {
      lappend faults "$what lacks pin $name"
    } elseif {[dict get $found $name] ne [lindex $value 0]} {
      lappend faults "$what has $name as [dict get $found $name], the DEF as [lindex $value 0]"
    }
  }
  dict for {name direction} $found {
    if {![dict exists $expected $name]} {
      lappend faults "$what has pin $name, which the DEF lacks"
    }
  }
  return $faults
}

switch $kind {
  lef {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $view
    set master [[ord::get_db] findMaster heligoland]
    if {$master eq "NULL"} {
      puts "View check: FAIL, $view has no macro heligoland"
      exit 1
    }

    # Check the outline against the die
    set width [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    puts "View check: macro heligoland is $width x $height um with [llength [$master getMTerms]] pins"
    if {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
      lappend faults "macro is $width x $height um, the die $die_width x $die_height um"
    }

    # Check every pin, supplies too
    set found [dict create]
    foreach mterm [$master getMTerms] {
      dict set found [$mterm getName] [string tolower [$mterm getIoType]]
    }
    lappend faults {*}[compare_ports LEF $found $pins]
  }

  liberty {
    read_liberty $view
    set cells [get_lib_cells */heligoland]
    if {[llength $cells] != 1} {
      puts "View check: FAIL, $view has [llength $cells] cells named heligoland"
      exit 1
    }

    # Check the signal ports, each bus by its bits
    set found [dict create]
    foreach port [get_lib_pins */heligoland/*] {
      dict set found [get_property $port name] [get_property $port direction]
    }
    foreach name [dict keys $found] {
      if {[llength [dict keys $found "$name\\\[*"]] > 0} {
        dict unset found $name
      }
    }
    puts "View check: cell heligoland has [dict size $found] signal ports"
    lappend faults {*}[compare_ports Liberty $found $signals]

    # Time the core clock's minimum period and its path to irq on one instance
    set wrapper [file rootname $view]_wrapper.v
    set wrapper_file [open $wrapper w]
    puts $wrapper_file "module view_check (core_clk, irq);\n  input core_clk;\n  output irq;"
    puts $wrapper_file "  heligoland chip (.core_clk(core_clk), .irq(irq));\nendmodule"
    close $wrapper_file
    read_verilog $wrapper
    link_design view_check
    set min_period 0.0
    foreach edge [get_timing_edges -from chip/core_clk -to chip/core_clk] {
      if {[string match "* period" [get_property -object_type timing_arc $edge full_name]]} {
        set min_period [get_property -object_type timing_arc $edge delay_max_rise]
      }
    }
    set clock_to_irq 0.0
    foreach edge [get_timing_edges -from chip/core_clk -to chip/irq] {
      foreach delay {delay_max_rise delay_max_fall} {
        set clock_to_irq [expr {max($clock_to_irq, [get_property -object_type timing_arc $edge $delay])}]
      }
    }
    puts "View check: core_clk minimum period $min_period ns, core_clk to irq $clock_to_irq ns"
    if {$min_period <= 0.0 || $clock_to_irq <= 0.0} {
      lappend faults "no minimum period or no arc from core_clk to irq"
    }

    # Keep both figures for the faster corners' checks
    set figures_file [open [file rootname $view].figures w]
    puts $figures_file [list $min_period $clock_to_irq]
    close $figures_file

    # Check that a faster corner is faster than the slow one on both figures
    if {[info exists ::env(VIEW_REFERENCE)]} {
      set figures_file [open $::env(VIEW_REFERENCE)]
      lassign [read $figures_file] slow_period slow_clock_to_irq
      close $figures_file
      puts "View check: slow corner $slow_period ns and $slow_clock_to_irq ns"
      if {$min_period >= $slow_period} {
        lappend faults "minimum period $min_period ns is not below the slow corner's $slow_period ns"
      }
      if {$clock_to_irq >= $slow_clock_to_irq} {
        lappend faults "core_clk to irq $clock_to_irq ns is not below the slow corner's $slow_clock_to_irq ns"
      }
    }
  }

  netlist {
    read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
    read_liberty $platform/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
    read_liberty $platform/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
    read_verilog $view
    link_design heligoland

    # Check the ports and the cell count against the DEF
    set found [dict create]
    foreach port [get_ports *] {
      dict set found [get_full_name $port] [get_property $port direction]
    }
    set cells [llength [get_cells *]]
    puts "View check: netlist has [dict size $found] ports and $cells cells"
    lappend faults {*}[compare_ports netlist $found $signals]
    if {$cells != $components} {
      lappend faults "netlist has $cells cells, the DEF $components"
    }
  }

  default {
    puts "View check: FAIL, no check for views of kind $kind"
    exit 1
  }
}

if {[llength $faults] > 0} {
  foreach fault $faults {
    puts "View check: $fault"
  }
  puts "View check: FAIL, $view"
  exit 1
}
puts "View check: pass, $view"
