# ECO on the routed database

source flow/corners.tcl
source flow/settings.tcl
source flow/backend_settings.tcl
source flow/stage_reports.tcl
read_db $::build/8_route.odb
source flow/timing_setup.tcl
source $::env(STAGE_HOOKS)
stage_effort
set reports $::build/reports
file mkdir $reports
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set rules $::platform/IHP_rcx_patterns.rules
set block [ord::get_db_block]

# Pin of the database from a timing report's name
proc find_iterm {name} {
  set slash [string last / $name]
  if {$slash < 0} { return NULL }
  set inst [$::block findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} { error "ECO: no instance for pin $name" }
  return [$inst findITerm [string range $name [expr {$slash + 1}] end]]
}

# Pins of cells within a margin of their slew or load limit at the slow
# corner. Ports, pads and the outputs of hardened blocks are left out: the
# pads face the board, and no buffer meets an SRAM output's load limit.
proc limit_misses {kind margin} {
  set file $::reports/8_eco_$kind.txt
  set rows 20000
  report_check_types -max_$kind -corner slow -max_count $rows -digits 4 > $file
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set misses {}
  set count 0
  foreach line $lines {
    if {![regexp {^(\S+)\s+([-+\d.e]+)\s+([-+\d.e]+)\s+([-+\d.e]+) \((MET|VIOLATED)\)} $line -> name limit value]} continue
    incr count
    if {$value <= $limit * (1.0 - $margin / 100.0)} continue
    if {$count == $rows} { error "ECO: the $kind report stops at $rows rows, still within the margin" }
    set iterm [find_iterm $name]
    if {$iterm eq "NULL"} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isPad] || ([$master isBlock] && [$iterm isOutputSignal])} continue
    lappend misses $iterm
  }
  return $misses
}

# Register, memory and clock-gate clock pins whose slew at the slow corner is
# over the bar. all_registers leaves the clock gates out, and a slow edge into
# a gate delays its whole row.
set clock_gate_cell sg13g2_slgcp_1
proc clock_misses {bar} {
  set pins [all_registers -clock_pins]
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $::clock_gate_cell} {
      lappend pins [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/CLK]
    }
  }
  set misses {}
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $bar} {
      lappend misses [find_iterm [get_full_name $pin]]
    }
  }
  return $misses
}

# Timing object of an instance named in the database
proc timing_cell {name} {
  return [get_cells [string map {[ \\[ ] \\]} $name]]
}

# Next drive strength of the same function, or nothing at the largest
proc next_size {master} {
  if {![regexp {^(.*_)(\d+)$} $master -> family size]} { return "" }
  set best ""
  foreach cell [get_lib_cells -quiet ${family}*] {
    set name [get_name $cell]
    if {![regexp "^[string map {. \\.} $family](\\d+)\$" $name -> strength]} continue
    if {$strength <= $size || [get_property $cell dont_use]} continue
    if {$best eq "" || $strength < $best} { set best $strength }
  }
  if {$best eq ""} { return "" }
  return $family$best
}

# Size up the driver of each pin's net by one step, except drivers that
# found no room before. Returns the drivers sized up and those that had no
# larger size.
set no_room [dict create]
proc size_up_drivers {iterms} {
  set done $::no_room
  set sized {}
  set stuck {}
  foreach iterm $iterms {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inst [$driver getInst]
      set name [$inst getName]
      if {[dict exists $done $name] || ![[$inst getMaster] isCore]} continue
      dict set done $name 1
      set larger [next_size [[$inst getMaster] getName]]
      if {$larger eq ""} {
        lappend stuck $name
        continue
      }
      replace_cell [timing_cell $name] $larger
      lappend sized $name
    }
  }
  return [list $sized $stuck]
}

# Move the driver of each clock leaf net that lies far from its sinks to
# their middle, into their group when they share one. Returns the drivers
# moved and the pins whose driver lies near.
proc move_leaf_drivers {iterms} {
  set done [dict create]
  set moved {}
  set near {}
  foreach iterm $iterms {
    set net [$iterm getNet]
    if {[dict exists $done [$net getName]]} continue
    dict set done [$net getName] 1
    set driver ""
    set xs {}
    set ys {}
    set groups {}
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      if {[$pin isOutputSignal]} {
        set driver $inst
        continue
      }
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
      lappend groups [$inst getGroup]
    }
    if {$driver eq "" || ![[$driver getMaster] isCore]} continue
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    lassign [$driver getLocation] x0 y0
    if {abs($x - $x0) + abs($y - $y0) <= $::eco_leaf_reach * [$::block getDbUnitsPerMicron]} {
      lappend near $iterm
      continue
    }
    set group [lindex $groups 0]
    if {$group ne "NULL" && [llength [lsort -unique $groups]] == 1 && [$driver getGroup] ne $group} {
      set old [$driver getGroup]
      if {$old ne "NULL"} { $old removeInst $driver }
      $group addInst $driver
    }
    $driver setLocation $x $y
    lappend moved [$driver getName]
  }
  return [list $moved $near]
}

# Count the violations in a report of the router's checker
proc route_violations {file} {
  set channel [open $file]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
}

# Route the changed nets on the tracks and count what the checker leaves
proc route_eco {name} {
  detailed_route -droute_end_iter $::route_iterations -droute_time_limit $::route_time_limit \
    -output_drc $::reports/$name.rpt -verbose 1
  return [route_violations $::reports/$name.rpt]
}

# Count the timing checks that fail, setup and recovery apart from hold and removal
proc timing_misses {stage} {
  report_check_types -violators -max_delay -recovery -format end > $::reports/${stage}_setup_misses.txt
  report_check_types -violators -min_delay -removal -format end > $::reports/${stage}_hold_misses.txt
  set counts {}
  foreach kind {setup hold} {
    set channel [open $::reports/${stage}_${kind}_misses.txt]
    lappend counts [regexp -all -line {\(VIOLATED\)$} [read $channel]]
    close $channel
  }
  return $counts
}

# Worst hold slack over both corners
proc worst_hold {} {
  report_worst_slack -min -digits 4 > $::reports/8_eco_hold_now.txt
  return [stage_figure 8_eco hold_now]
}

# Worst slack of a stage's reports
proc stage_figure {stage name} {
  set channel [open $::reports/${stage}_$name.txt]
  set text [read $channel]
  close $channel
  if {![regexp {(-?[\d.]+)\s*$} $text -> value]} { error "ECO: no figure in ${stage}_$name.txt" }
  return $value
}

# Count the misses and print them with the first few
proc report_misses {when} {
  set slews [limit_misses slew $::eco_slew_margin]
  set loads [limit_misses capacitance $::eco_cap_margin]
  set clocks [clock_misses $::eco_clock_slew]
  foreach kind {slews loads clocks} {
    set names {}
    foreach iterm [lrange [set $kind] 0 4] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    puts "ECO: $when: [llength [set $kind]] $kind near or over the limit $names"
  }
  return [list $slews $loads $clocks]
}

# Time the routed design on extracted wires at both corners
extract_for_timing $rules
stage_reports 8_eco_before
lassign [timing_misses 8_eco_before] setup_before hold_before
puts "ECO: before: $setup_before setup and $hold_before hold checks fail"
set hold_target [expr {min($::hold_margin, [worst_hold])}]

# Mend, legalize and route in rounds, each timed on its new wires
remove_fillers
for {set round 1} {$round <= $::eco_rounds} {incr round} {
  lassign [report_misses "round $round"] slews loads clocks
  set hold [worst_hold]
  puts "ECO: round $round: worst hold slack $hold, kept to $hold_target"
  if {![llength [concat $slews $loads $clocks]] && $hold >= $hold_target} break

  # Note each cell's master, so that the changed cells can be told apart
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  # Repair slew and load with the router's repair, then size up the drivers
  # of any pin that it leaves
  global_route -start_incremental
  if {[llength [concat $slews $loads]]} {
    if {[catch {repair_design -slew_margin $::eco_slew_margin -cap_margin $::eco_cap_margin} message]} {
      puts "ECO: repair_design stopped, drivers are sized up by script: $message"
    }
    set left [concat [limit_misses slew $::eco_slew_margin] [limit_misses capacitance $::eco_cap_margin]]
    lassign [size_up_drivers $left] sized stuck
    puts "ECO: [llength $left] limit pins left after repair, [llength $sized] drivers sized up, [llength $stuck] at their largest size $stuck"
  }

  # Mend clock pins over the bar. A leaf driver far from its sinks moves to
  # their middle, since the leaf wire sets their slew; a near one grows a
  # size at a time while it can.
  lassign [move_leaf_drivers [clock_misses $::eco_clock_slew]] moved near
  puts "ECO: [llength $moved] clock leaf drivers moved to their sinks: [lrange $moved 0 4]"
  for {set step 1} {$step <= 3} {incr step} {
    set over {}
    foreach iterm [clock_misses $::eco_clock_slew] {
      if {$iterm in $near} { lappend over $iterm }
    }
    if {![llength $over]} break
    lassign [size_up_drivers $over] sized stuck
    puts "ECO: clock step $step: [llength $over] pins near their drivers over the bar, [llength $sized] drivers sized up, [llength $stuck] at their largest size $stuck"
    if {![llength $sized]} break
  }

  # Repair hold back to what it was, or to the hold margin, where the moved
  # clock drivers took some
  if {$hold < $hold_target} {
    repair_timing -hold -hold_margin $hold_target -hold_missed_only
  }

  # Find the new and resized cells
  set changed [dict create]
  foreach name $moved {
    dict set changed $name [$block findInst $name]
  }
  set places [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      dict set changed $name $inst
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
      dict set changed $name $inst
      dict set places $name [list {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  if {![dict size $changed]} {
    puts "ECO: round $round: no cell changed"
    global_route -end_incremental
    break
  }

  # Legalize the changed cells alone, with the others locked meanwhile. A
  # resized cell that finds no room within a few microns takes its old size
  # and place back: a driver moved away lengthens its wires, which sign-off's
  # extraction prices far higher than the flow's.
  set reach [expr {$::eco_max_move * [$block getDbUnitsPerMicron]}]
  for {set pass 1} {$pass <= 5} {incr pass} {
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    set restored {}
    dict for {name place} $places {
      set inst [dict get $changed $name]
      lassign [$inst getLocation] x y
      lassign $place x0 y0 orient
      if {abs($x - $x0) + abs($y - $y0) <= $reach} continue
      replace_cell [timing_cell $name] [dict get $masters $name]
      $inst setOrient $orient
      $inst setLocation $x0 $y0
      dict set no_room $name 1
      dict unset changed $name
      dict unset places $name
      lappend restored $name
    }
    if {![llength $restored]} break
    puts "ECO: round $round: [llength $restored] resized cells found no room nearby and keep their old size: [lrange $restored 0 4]"
    if {$pass == 5} { error "ECO: cells still restored after $pass legalizations" }
  }

  # Find the nets on the changed cells
  set touched [dict create]
  dict for {name inst} $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set touched [$net getName] $net }
    }
  }
  puts "ECO: round $round: [dict size $changed] cells new or resized, [dict size $touched] nets to route again, resized: [lrange [dict keys $places] 0 9]"

  # Destroy the wires of the touched nets and route them again
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental -congestion_report_file $reports/8_eco_congestion.rpt
  puts "ECO: round $round: [route_eco 8_eco_round${round}_drc] violations after routing"
  extract_for_timing $rules
}

# Repair antennas again where the new wires break a rule
set antennas [check_antennas]
if {$antennas > 0} {
  repair_antennas $::antenna_cell -ratio_margin $::antenna_margin
  puts "ECO: $antennas antenna violations repaired, [route_eco 8_eco_antenna_drc] violations after routing again"
}

# Fill the rows again and route once more with the filler in place
filler_placement $::fill_cells
global_connect
set violations [route_eco 8_eco_drc]
puts "ECO: $violations violations left by the router"
set antennas [check_antennas -report_file $reports/8_eco_antennas.txt]
check_placement -verbose

# Save the routes before extraction, which drops the router's patches
write_db $::build/8_eco.odb

# Time on extracted wires again and compare
extract_for_timing $rules
stage_reports 8_eco
report_misses after
lassign [timing_misses 8_eco] setup_after hold_after
foreach name {wns tns hold hold_tns} {
  puts "ECO: $name [format %.3f [stage_figure 8_eco_before $name]] before, [format %.3f [stage_figure 8_eco $name]] after"
}
puts "ECO: after: $setup_after setup and $hold_after hold checks fail"

# Keep the database only if the router left it clean and no timing check
# fails that met before. A path that missed before may move a little with
# its neighbours' new wires; its slack is printed above.
if {$violations > 0 || $antennas > 0 || $setup_after > $setup_before || $hold_after > $hold_before} {
  file delete $::build/8_eco.odb
  error "ECO: failed with $violations routing and $antennas antenna violations, $setup_after setup and $hold_after hold checks failing"
}
puts "ECO: passed"
