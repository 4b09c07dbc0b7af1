# Spare cells

# Sourced by the global placement stage once the cells have their places. Each
# group is one row of gates, a tie pair and a scan flop. The gates' inputs go to
# the group's low tie and the flop's reset to its high tie, and every output but
# the flop's stays open. The gates and ties are dont_touch. The flop is left free,
# because the tree builder must take it into its clock tree, and its scan input
# is left for the stitching that follows, which puts it into a chain.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Count the logic cells placed so far
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && ![string match sg13g2_tie* [$master getName]]} { incr logic_cells }
}
set group_size [llength $::spare_group]
set group_count [expr {round($::spare_fraction * $logic_cells / $group_size)}]
set unit_count [expr {[llength $::spare_units] / 2}]
set unit_groups [expr {round($group_count * $::spare_unit_share / $unit_count)}]

# Find the lane pockets
set pockets {}
foreach region [$block getRegions] {
  if {![regexp {^lane(\d)$} [$region getName] -> lane]} continue
  set box [lindex [$region getBoundaries] 0]
  lappend pockets [list $lane [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $pockets] != 4} { error "found [llength $pockets] lane regions, not 4" }
set pockets [lsort -index 0 $pockets]
set grid_groups [expr {$group_count - $unit_groups * $unit_count - [llength $pockets] * $::spare_lane_groups}]

# Keep groups off the macros and their halos
set keep_out {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [expr {round($::macro_halo * $dbu)}]
    lappend keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                           [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set group_width 0
foreach master_name $::spare_group {
  incr group_width [[[ord::get_db] findMaster $master_name] getWidth]
}
proc spare_free {x y keep} {
  global core group_width row_height
  if {$x < [$core xMin] || $x + $group_width > [$core xMax] || $y < [$core yMin] || $y + $row_height > [$core yMax]} {
    return 0
  }
  foreach box $keep {
    lassign $box x0 y0 x1 y1
    if {$x + $group_width > $x0 && $x < $x1 && $y + $row_height > $y0 && $y < $y1} { return 0 }
  }
  return 1
}

# Place points of a regular grid over a box, as many as asked, off the macros
proc spare_points {x0 y0 x1 y1 wanted keep} {
  for {set steps 1} {$steps < 100} {incr steps} {
    set points {}
    for {set row 0} {$row < $steps} {incr row} {
      for {set column 0} {$column < $steps} {incr column} {
        set x [expr {round($x0 + ($column + 0.5) * ($x1 - $x0) / $steps)}]
        set y [expr {round($y0 + ($row + 0.5) * ($y1 - $y0) / $steps)}]
        if {[spare_free $x $y $keep]} { lappend points [list $x $y] }
      }
    }
    if {[llength $points] >= $wanted} break
  }
  if {[llength $points] < $wanted} { error "only [llength $points] free places for $wanted spare groups" }

  # Drop surplus points evenly over the list
  set kept {}
  set count [llength $points]
  for {set index 0} {$index < $wanted} {incr index} {
    lappend kept [lindex $points [expr {$index * $count / $wanted}]]
  }
  return $kept
}

# Spread most groups over the whole core. The grid keeps out of the lane
# pockets too, because legalization would push a group there out to the edge.
set grid_keep_out $keep_out
foreach pocket $pockets { lappend grid_keep_out [lrange $pocket 1 end] }
set places {}
foreach point [spare_points [$core xMin] [$core yMin] [$core xMax] [$core yMax] $grid_groups $grid_keep_out] {
  lappend places [list spread {*}$point]
}

# Add groups in the middle of each unit where a fix is most likely
foreach {prefix region} $::spare_units {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[string match $prefix [$inst getName]]} {
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 100} { error "unit $prefix has only [llength $xs] placed cells" }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set low [expr {[llength $xs] / 5}]
  set high [expr {[llength $xs] * 4 / 5}]
  foreach point [spare_points [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high] $unit_groups $grid_keep_out] {
    lappend places [list $region {*}$point]
  }
}

# Add groups in each lane pocket, clocked by the lane's clock
foreach pocket $pockets {
  lassign $pocket lane x0 y0 x1 y1
  foreach point [spare_points $x0 $y0 $x1 $y1 $::spare_lane_groups $keep_out] {
    lappend places [list lane$lane {*}$point]
  }
}

# Find the core clock and the scan enable at their pads
proc pad_net {block port pin} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} { return [[[$iterm getInst] findITerm $pin] getNet] }
  }
  error "no pad on port $port"
}
set core_clock [pad_net $block $::spare_clock p2c]
set scan_enable [pad_net $block scan_en p2c]

# Make each group in one row, snapped to the sites
set report {}
set group 0
foreach place $places {
  lassign $place region x y
  set clock_net $core_clock
  set pocket_group NULL
  if {[regexp {^lane(\d)$} $region -> lane]} {
    set clock_net [pad_net $block lane${lane}_clk p2c]
    set pocket_group [$block findGroup $region]
  }
  set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
  set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
  set low [odb::dbNet_create $block "spare_${group}_low"]
  set high [odb::dbNet_create $block "spare_${group}_high"]
  set index 0
  foreach master_name $::spare_group {
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master "spare_${group}_${index}_[string range $master_name 7 end]"]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {$pocket_group ne "NULL"} { $pocket_group addInst $inst }
    incr x [$master getWidth]
    incr index
    dict incr report "$region $master_name"
    switch -glob $master_name {
      sg13g2_tielo { [$inst findITerm L_LO] connect $low }
      sg13g2_tiehi { [$inst findITerm L_HI] connect $high }
      sg13g2_sdf* {
        [$inst findITerm D] connect $low
        [$inst findITerm SCE] connect $scan_enable
        [$inst findITerm RESET_B] connect $high
        [$inst findITerm CLK] connect $clock_net
        continue
      }
      default {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} { $iterm connect $low }
        }
      }
    }
    $inst setDoNotTouch 1
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  incr group
}
global_connect

# Report the groups by region and cell
set total 0
dict for {key count} $report { incr total $count }
puts [format "Spares: %d groups, %d cells, %.2f %% of %d logic cells" $group $total \
  [expr {100.0 * $total / $logic_cells}] $logic_cells]
set lines {}
dict for {key count} $report {
  lassign $key region master_name
  lappend lines "$region $master_name $count"
}
file mkdir $::build/reports
set file [open $::build/reports/3_spares.txt w]
puts $file [join [lsort $lines] \n]
close $file
foreach line [lsort $lines] { puts "Spares: $line" }
