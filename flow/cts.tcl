# Clock trees and timing repair at both corners

source flow/corners.tcl
source flow/settings.tcl
source flow/backend_settings.tcl
source flow/stage_reports.tcl
source flow/lane_mux.tcl
read_db $::build/5_placed.odb
source flow/timing_setup.tcl
set_effort $::env(FLOW_EFFORT)

# Leave out buffering against switching neighbours, which no limit asks for
set_signoff_parts -noise_cures 0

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

# Build every tree with bounded skew and leaves of at most 8 sinks
clock_tree_synthesis -sink_clustering_size $::cts_cluster_size -max_skew $::cts_max_skew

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

# Put each lane tree's buffers into its lane group. The lane regions keep
# other cells out, so legalizing pushed the leaf buffers into full rows
# outside the region, up to 700 um from their registers.
foreach lane {0 1 2 3} {
  set group [$block findGroup lane$lane]
  set nets [list [clock_root_net $block lane${lane}_clk]]
  set added 0
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$iterm isInputSignal] || [$master isSequential] || [$master isPad] || [$master isBlock]} continue
      if {[$inst getGroup] eq "NULL"} {
        $group addInst $inst
        incr added
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
  puts "Tree: lane $lane group takes $added cells of its clock tree"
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
