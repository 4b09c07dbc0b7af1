# Timing at the pins from the hand-off views

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set handoff $::env(HANDOFF_DIR)
set corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
set modes {func shift}

# Kit Liberty of each corner
set kit_libraries {
  slow_1p08V_125C {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ_1p20V_25C   {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C}
  fast_1p32V_m40C {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
foreach corner $corners {
  lassign [dict get $kit_libraries $corner] cells pads sram
  set libraries [list sg13g2_stdcell_$cells sg13g2_io_$pads]
  foreach memory {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
    lappend libraries ${memory}_$sram
  }
  foreach library $libraries {
    read_liberty $platform/lib/$library.lib
  }
  dict set scene_libraries $corner $libraries
}

# Netlist, constraints and parasitics
read_verilog $handoff/heligoland.v
link_design heligoland
foreach mode $modes {
  read_sdc -mode $mode $handoff/$mode.sdc
  set_mode $mode
  set_propagated_clock [all_clocks]
}

# Time scan_en as an input in a mode of its own. Both modes hold it
# constant, so neither times its own delay to the scan flops.
set_mode scan_enable
foreach clock {core_clk lane0_clk lane1_clk lane2_clk lane3_clk spi_clk} {
  create_clock -name $clock -period 40.0 [get_ports $clock]
}
set_propagated_clock [all_clocks]
set_input_transition 0.5 [get_ports scan_en]
set_input_delay -clock core_clk 0.0 [get_ports scan_en]

foreach corner $corners {
  read_spef -name $corner $handoff/heligoland_$corner.spef
  foreach mode [concat $modes scan_enable] {
    define_scene ${mode}_$corner -mode $mode -liberty [dict get $scene_libraries $corner] -spef $corner
  }
}
puts "Pin timing: views read, [llength [get_scenes *]] scenes"

# Put each mode's board load back on the outputs of each of its scenes.
# Defining the scenes clears the loads that set_load gave the ports, and
# set_load then applies to the current scene alone. Reading the constraints
# again instead loses the paths of scan_en. The set_scene command calls a
# command that this timer lacks, so the scene is set through the timer's own
# namespace.
foreach mode $modes {
  set file [open $handoff/$mode.sdc]
  set loads [lsearch -all -inline -regexp [split [read $file] \n] {^\s*set_load\s}]
  close $file
  if {$loads eq ""} {
    puts "Pin timing: FAIL, no set_load in $mode.sdc"
    exit 1
  }
  foreach corner $corners {
    sta::set_cmd_scene [sta::find_scene ${mode}_$corner]
    foreach command $loads {
      eval $command
    }
  }
}

# Check the load on every output in every scene that times outputs
foreach mode $modes {
  foreach corner $corners {
    sta::set_cmd_scene [sta::find_scene ${mode}_$corner]
    foreach port [get_ports [all_outputs]] {
      foreach delay {max min} {
        set load [expr {[sta::port_ext_pin_cap $port $delay] * 1e12}]
        if {$load <= 0.0} {
          puts "Pin timing: FAIL, no board load on [get_full_name $port] in scene ${mode}_$corner"
          exit 1
        }
        dict set board_loads [format %.2f $load] ${mode}_$corner 1
      }
    }
  }
}
dict for {load scenes} $board_loads {
  puts "Pin timing: board load $load pF on the outputs in [llength [dict keys $scenes]] scenes"
}

# Interfaces: name, mode, and the ports that paths start or end at
set interfaces {
  "lane inputs"       func  from {lane*_data lane*_frame}
  "SPI inputs"        func  from {spi_mosi spi_cs_n}
  "SPI output"        func  to   {spi_miso}
  "interrupt"         func  to   {irq}
  "reset"             func  from {rst_n}
  "scan inputs"       shift from {scan_in*}
  "scan outputs"      shift to   {scan_out*}
}

# Report the worst setup and hold slack of each interface at each corner
foreach {name mode direction patterns} $interfaces {
  set ports [get_ports $patterns]
  foreach corner $corners {
    set scene ${mode}_$corner
    set slacks {}
    foreach delay {max min} {
      set paths [find_timing_paths -$direction $ports -path_delay $delay -scenes $scene -group_path_count 1]
      set worst ""
      foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      if {$worst eq ""} {
        lappend slacks untimed
      } else {
        lappend slacks [format %.3f $worst]
      }
    }
    puts [format "Pin timing: %-12s %-6s %-16s setup %s, hold %s" $name $mode $corner {*}$slacks]
  }
}

# Report the latest and earliest arrival of scan_en at a scan flop
foreach corner $corners {
  set arrivals {}
  foreach delay {max min} {
    set paths [find_timing_paths -from [get_ports scan_en] -path_delay $delay -scenes scan_enable_$corner -group_path_count 1]
    set extreme ""
    foreach path $paths {
      set arrival [get_property [lindex [get_property $path points] end] arrival]
      if {$extreme eq "" || ($delay eq "max" && $arrival > $extreme) || ($delay eq "min" && $arrival < $extreme)} {
        set extreme $arrival
      }
    }
    if {$extreme eq ""} {
      puts "Pin timing: FAIL, no path from scan_en at $corner"
      exit 1
    }
    lappend arrivals [format %.3f $extreme]
  }
  puts [format "Pin timing: %-12s %-6s %-16s latest %s, earliest %s" "scan enable" - $corner {*}$arrivals]
}
