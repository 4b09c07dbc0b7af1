# Clock trees and timing repair at both corners

source flow/corners.tcl
source flow/settings.tcl
source flow/backend_settings.tcl
source flow/stage_reports.tcl
source flow/lane_mux.tcl
read_db $::build/5_placed.odb
source flow/timing_setup.tcl
source $::env(STAGE_HOOKS)
stage_effort

leave_out_noise_repair

set block [ord::get_db_block]

# Gather each lane buffer's read multiplexer into its region before the tree
pull_lane_muxes $block
detailed_placement

# Find the net that a clock pad drives into the core
proc clock_root_net {block port} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isPad]} { return [[$inst findITerm p2c] getNet] }
  }
  error "no pad on clock port $port"
}

# Lift the lane regions while the trees are built. The tree builder keeps its
# new cells out of a region whose group they are not in, so with the regions
# in place every buffer behind a lane's row clock gates went outside the
# pocket's corner, up to 400 um from the row's registers.
set lane_regions {}
foreach lane {0 1 2 3} {
  set region [$block findRegion lane$lane]
  set box [lindex [$region getBoundaries] 0]
  dict set lane_regions $lane [list [$region getRegionType] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
    [[$block findGroup lane$lane] getInsts]]
  odb::dbRegion_destroy $region
}

# Build every tree with bounded skew and leaves of at most 8 sinks
clock_tree_synthesis -sink_clustering_size $::cts_cluster_size -max_skew $::cts_max_skew

# Restore the lane regions and their groups
dict for {lane saved} $lane_regions {
  lassign $saved type x0 y0 x1 y1 members
  set group [$block findGroup lane$lane]
  if {$group ne "NULL"} { odb::dbGroup_destroy $group }
  set region [odb::dbRegion_create $block lane$lane]
  $region setRegionType $type
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region lane$lane]
  foreach inst $members { $group addInst $inst }
}

# Give a small clock that got no tree a buffer of its own at its root
foreach clock [all_clocks] {
  set name [get_name $clock]
  set net [clock_root_net $block $name]
  set sinks 0
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} { incr sinks }
    if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isSequential]} { incr buffered }
  }
  if {$sinks > 0 && !$buffered} {
    if {$sinks > $::small_clock_registers} { error "clock $name drives $sinks registers without a tree" }
    insert_buffer -net [$net getName] -buffer_cell $::clock_root_buffer \
      -buffer_name ${name}_root -net_name ${name}_root
    puts "Tree: clock $name had no tree for its $sinks registers and got a root buffer"
  }
}

# Put each cell of the trees whose loads all lie in one lane group into that
# group, the clock gates' branches and the core tree's branches into the lane
# read ports included. Legalizing pushes a cell left out of the group from the
# region into the full rows beyond it.
set tree_cells {}
set nets {}
foreach clock [all_clocks] { lappend nets [clock_root_net $block [get_name $clock]] }
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$iterm isInputSignal] || [$master isPad] || [$master isBlock]} continue
    if {[$master isSequential] && [$master getName] ni $::clock_gate_cells} continue
    lappend tree_cells $inst
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
    }
  }
}

# Go from the leaves up, so that a cell sees the groups of the cells below it
set added [dict create]
foreach inst [lreverse $tree_cells] {
  if {[$inst getGroup] ne "NULL"} continue
  set groups {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal]} { lappend groups [[$load getInst] getGroup] }
    }
  }
  set groups [lsort -unique $groups]
  if {[llength $groups] == 1 && $groups ne "NULL"} {
    $groups addInst $inst
    dict incr added [$groups getName]
  }
}
puts "Tree: [llength $tree_cells] cells in the clock trees"
dict for {name count} $added {
  puts "Tree: $name group takes $count of them"
}

# Time the tree as built: constraints again, then propagated clocks
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 3 > $::build/reports/6_skew_before_repair.txt

# Repair setup at the slow corner and hold at both, then legalize
repair_timing -setup -setup_margin $::setup_margin
repair_timing -hold -hold_margin $::hold_margin
detailed_placement
check_placement -verbose

# Timing behind the tree on placement estimates
estimate_parasitics -placement
stage_reports 6_cts

write_db $::build/6_cts.odb
write_def $::build/6_cts.def
