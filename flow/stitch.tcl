# Scan chains stitched by location

source flow/libraries.tcl
source flow/settings.tcl
read_db $::build/3_global_place.odb
source flow/timing_setup.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Find the pad pin behind a port
proc pad_pin {block port pin} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} { return [[$iterm getInst] findITerm $pin] }
  }
  error "no pad on port $port"
}

# Order flops along rows of bands, alternating direction, from the south up
proc band_order {flops band} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# Give a flop output a net if synthesis left it unread
proc output_net {block inst} {
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $q connect $net
  }
  return [$q getNet]
}

# Scan flops of each clock, in the order of the chains that share it
set chains_of {}
for {set chain 0} {$chain < [llength $::chain_clocks]} {incr chain} {
  dict lappend chains_of [lindex $::chain_clocks $chain] $chain
}
set band [expr {round($::chain_band * $dbu)}]
dict for {clock chains} $chains_of {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {[$inst findITerm SCD] ne "NULL"} { lappend flops $inst }
  }
  set flops [band_order $flops $band]
  set count [llength $chains]
  set length [expr {int(ceil(double([llength $flops]) / $count))}]
  foreach chain $chains {
    set members [lrange $flops 0 [expr {$length - 1}]]
    set flops [lrange $flops $length end]
    set scan_in [pad_pin $block "scan_in\[$chain\]" p2c]
    set scan_out [pad_pin $block "scan_out\[$chain\]" c2p]
    if {![llength $members]} {
      puts "Stitch: chain $chain on $clock has no flops and stays tied low"
      continue
    }

    # End the chain on a flop that is no synchronizer's first stage
    if {[string match *stage1* [[lindex $members end] getName]]} {
      set index [llength $members]
      while {[incr index -1] >= 0 && [string match *stage1* [[lindex $members $index] getName]]} {}
      if {$index < 0} { error "chain $chain holds only synchronizer first stages" }
      set moved [lindex $members $index]
      set members [lreplace $members $index $index]
      lappend members $moved
    }

    # Link scan data pins from the scan input pad through every flop
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in_$chain\_core"]
      $scan_in connect $previous
    }
    foreach inst $members {
      [$inst findITerm SCD] connect $previous
      set previous [output_net $block $inst]
    }

    # Replace the tie on the scan output pad with the chain's last flop
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
      set tie [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
    $scan_out connect $previous
    set spares [llength [lsearch -all -glob [lmap inst $members { $inst getName }] spare_*]]
    puts "Stitch: chain $chain on $clock holds [llength $members] flops, $spares of them spares, from [[lindex $members 0] getName] to [[lindex $members end] getName]"
  }
}

write_db $::build/4_stitch.odb
write_def $::build/4_stitch.def
