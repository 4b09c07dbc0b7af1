# Floorplan, pads, macros and scan flops

source flow/libraries.tcl
source flow/settings.tcl

read_verilog $::build/synth/heligoland.v
link_design heligoland
read_sdc constraints/func.sdc

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set site_width 0.48
set row_height 3.78

# Sum cell area with every flop counted as its scan twin
set twin_of [dict create {*}$::scan_twins]
set cell_area 0.0
set macro_area 0.0
set history_macros {}
set delay_macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $twin_of $name]} {
    set master [[ord::get_db] findMaster [dict get $twin_of $name]]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {[string match RM_IHPSG13_1P_1024x64* $name]} { lappend history_macros $inst }
    if {[string match RM_IHPSG13_1P_256x48* $name]} { lappend delay_macros $inst }
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts "Floorplan: cells with scan flops [format %.0f $cell_area] um2, macros [format %.0f $macro_area] um2"

# Size the core for the target utilization
set core_side [expr {sqrt(($cell_area + $macro_area) / $::util_target)}]

# Make room for the macro cross: a pair and its channel on each side, clear of the side pairs
set history_master [[ord::get_db] findMaster RM_IHPSG13_1P_1024x64_c2_bm_bist]
set ram_width [expr {double([$history_master getWidth]) / $dbu}]
set ram_height [expr {double([$history_master getHeight]) / $dbu}]
if {[llength $history_macros]} {
  set cross_side [expr {2 * ($ram_width + $::macro_channel / 2 + $ram_height + $::macro_halo)}]
  set core_side [expr {max($core_side, $cross_side)}]
}

# Make room for the longest pad row, a supply entry being a pair of pads
set pad_width 80.0
set pad_gap 2.0
set longest_row 0
foreach side {north east south west} {
  set count 0
  foreach entry [set ::pads_$side] { incr count [expr {[string match *_supply $entry] ? 2 : 1}] }
  set longest_row [expr {max($longest_row, $count)}]
}
set margin [expr {$::pad_ring_offset + $::pad_height + $::ring_gap}]
set ring_side [expr {$longest_row * ($pad_width + $pad_gap) - 2 * $::ring_gap}]
set core_side [expr {max($core_side, $ring_side)}]

# Snap core and margin to a step of whole sites and whole rows
set step [expr {8 * $row_height}]
set core_side [expr {ceil($core_side / $step) * $step}]
set margin [expr {ceil($margin / $step) * $step}]
puts "Floorplan: the netlist needs a core of [format %.2f $core_side] um at [format %.0f [expr {100 * $::util_target}]] % utilization"

# Keep the frozen outline, and stop when the netlist no longer fits in it
if {$core_side > $::core_fixed} {
  error "the netlist needs a core of [format %.2f $core_side] um, over the frozen [format %.2f $::core_fixed] um"
}
set core_side $::core_fixed
set die_side [expr {$core_side + 2 * $margin}]
set core_high [expr {$margin + $core_side}]
puts "Floorplan: core [format %.2f $core_side] um square, die [format %.2f $die_side] um, utilization [format %.1f [expr {100 * ($cell_area + $macro_area) / $core_side / $core_side}]] %"

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $margin $margin $core_high $core_high]

# Tracks on the cells' grid for the signal layers
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# Pad rows
make_fake_io_site -name IOLibSite -width 1 -height $::pad_height
make_fake_io_site -name IOLibCSite -width $::pad_height -height $::pad_height
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset $::pad_ring_offset

# Place signal pads by their ports and make the supply pads, evenly along each side
set supply_masters {core_supply {sg13g2_IOPadVdd sg13g2_IOPadVss} io_supply {sg13g2_IOPadIOVdd sg13g2_IOPadIOVss}}
set row_start [expr {$::pad_ring_offset + $::pad_height}]
set row_length [expr {$die_side - 2 * $row_start}]
foreach {side row} {north IO_NORTH east IO_EAST south IO_SOUTH west IO_WEST} {
  set names {}
  set supply_count 0
  foreach entry [set ::pads_$side] {
    if {[dict exists $supply_masters $entry]} {
      foreach master [dict get $supply_masters $entry] {
        set name "u_pad_[string range [string tolower $master] 11 end]_${side}[incr supply_count]"
        lappend names [list $name $master]
      }
    } else {
      set net [[$block findBTerm $entry] getNet]
      foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isPad]} {
          lappend names [list [[$iterm getInst] getName] {}]
        }
      }
    }
  }
  set pitch [expr {$row_length / [llength $names]}]
  set index 0
  foreach pair $names {
    lassign $pair name master
    set location [expr {round($row_start + ($index + 0.5) * $pitch - $pad_width / 2)}]
    if {$master ne ""} {
      place_pad -master $master -row $row $name -location $location
    } else {
      place_pad -row $row $name -location $location
    }
    incr index
  }
}

# Corners, fillers between every pair of pads, bond pads
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
    sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment
set io_pads {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} { lappend io_pads [$inst getName] }
}
place_bondpad -bond bondpad_70x70 $io_pads -offset {5.0 -70.0}
remove_io_rows

# History macros in a cross, each pair either side of its channel, pin edges to the centre
set centre [expr {$margin + $core_side / 2}]
set half_channel [expr {$::macro_channel / 2}]
proc snap {value step} { expr {floor($value / $step) * $step} }
foreach inst $history_macros {
  if {![regexp {u_ram_c(\d)_s(\d)} [$inst getName] -> channel slot]} {
    error "history macro [$inst getName] has no channel and slot in its name"
  }
  set along [expr {$slot == 0 ? $centre - $half_channel - $ram_width : $centre + $half_channel}]
  switch $channel {
    0 { set orient R0;   set x $along; set y [expr {$core_high - $ram_height}] }
    1 { set orient R270; set x [expr {$core_high - $ram_height}]; set y [expr {$slot == 0 ? $centre + $half_channel : $centre - $half_channel - $ram_width}] }
    2 { set orient MX;   set x $along; set y $margin }
    3 { set orient R90;  set x $margin; set y [expr {$slot == 0 ? $centre + $half_channel : $centre - $half_channel - $ram_width}] }
  }
  place_macro -macro_name [$inst getName] -location [list [snap $x $site_width] [snap $y $row_height]] -orientation $orient -exact
}

# Delay-line macros south of the centre, either side of the vertical axis, pins north
set delay_master [[ord::get_db] findMaster RM_IHPSG13_1P_256x48_c2_bm_bist]
set delay_width [expr {double([$delay_master getWidth]) / $dbu}]
set delay_height [expr {double([$delay_master getHeight]) / $dbu}]
foreach inst $delay_macros {
  set x [expr {[string match *u_dline0* [$inst getName]] ? $centre - $half_channel - $delay_width : $centre + $half_channel}]
  set y [expr {$centre - $::macro_channel - $delay_height}]
  place_macro -macro_name [$inst getName] -location [list [snap $x $site_width] [snap $y $row_height]] -orientation MX -exact
}

# Halos: rows kept clear around every macro, deeper along the pin edge
cut_rows -halo_width_x $::macro_side_halo -halo_width_y $::macro_side_halo
foreach inst [concat $history_macros $delay_macros] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  set depth [expr {round($::macro_halo * $dbu)}]
  switch [$inst getOrient] {
    R0   { set keep [list $x0 [expr {$y0 - $depth}] $x1 $y0] }
    MX   { set keep [list $x0 $y1 $x1 [expr {$y1 + $depth}]] }
    R90  { set keep [list $x1 $y0 [expr {$x1 + $depth}] $y1] }
    R270 { set keep [list [expr {$x0 - $depth}] $y0 $x0 $y1] }
  }
  odb::dbBlockage_create $block {*}$keep
}

# Keep the channels between history pairs for the clock trunk and the south signals
set core_low [expr {round($margin * $dbu)}]
set core_top [expr {round($core_high * $dbu)}]
if {[llength $history_macros]} {
  set low [expr {round(($centre - $half_channel) * $dbu)}]
  set high [expr {round(($centre + $half_channel) * $dbu)}]
  set depth [expr {round(($ram_height + $::macro_halo) * $dbu)}]
  foreach box [list \
      [list $low [expr {$core_top - $depth}] $high $core_top] \
      [list $low $core_low $high [expr {$core_low + $depth}]] \
      [list $core_low $low [expr {$core_low + $depth}] $high] \
      [list [expr {$core_top - $depth}] $low $core_top $high]] {
    set blockage [odb::dbBlockage_create $block {*}$box]
    $blockage setSoft
  }
}

# Give each SRAM's A_DLY its own tie cell beside the macro. Synthesis ties it
# to a shared constant net with flop resets across the die, and the buffered
# net then reached 1.75 ns of slew at the pin (run 13).
set tie_high [[ord::get_db] findMaster sg13g2_tiehi]
foreach macro [concat $history_macros $delay_macros] {
  set delay_pin [$macro findITerm A_DLY]
  $delay_pin disconnect
  set tie [odb::dbInst_create $block $tie_high "[$macro getName]_delay_tie"]
  set tie_net [odb::dbNet_create $block "[$macro getName]_delay_high"]
  [$tie findITerm L_HI] connect $tie_net
  $delay_pin connect $tie_net
}
puts "Floorplan: [llength [concat $history_macros $delay_macros]] SRAM delay pins tied high on their own"

# Tie each SRAM's byte-mask pins high the same way, eight pins to a tie cell
# for the fanout limit. On the shared constant net the channelizer's delay-line
# mask pins reached 1.2 ns of slew at the slow corner (trial of release 1.1).
set mask_ties 0
foreach macro [concat $history_macros $delay_macros] {
  set mask_pins {}
  foreach iterm [$macro getITerms] {
    if {[regexp {^A_BM\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} { lappend mask_pins [list $bit $iterm] }
  }
  foreach pair [lsort -integer -index 0 $mask_pins] {
    lassign $pair bit iterm
    set group [expr {$bit / 8}]
    set net_name "[$macro getName]_mask_high$group"
    set tie_net [$block findNet $net_name]
    if {$tie_net eq "NULL"} {
      set tie [odb::dbInst_create $block $tie_high "[$macro getName]_mask_tie$group"]
      set tie_net [odb::dbNet_create $block $net_name]
      [$tie findITerm L_HI] connect $tie_net
      incr mask_ties
    }
    $iterm disconnect
    $iterm connect $tie_net
  }
}
puts "Floorplan: SRAM byte-mask pins tied high by $mask_ties tie cells of their own"

# Swap every flop for its scan twin and tie its scan enable to the scan_en pad
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
  if {[[[$iterm getInst] getMaster] isPad]} { set scan_en_pad [$iterm getInst] }
}
set scan_enable [[$scan_en_pad findITerm p2c] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $twin_of $name]} continue
  set inst_name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $twin_of $name]] $inst_name]
  foreach {pin net} $nets { [$twin findITerm $pin] connect $net }
  [$twin findITerm SCE] connect $scan_enable
  incr swapped
}
global_connect
puts "Floorplan: $swapped flops swapped for scan flops, enabled by [$scan_enable getName]"

# Keep each lane receiver and its read port in its own corner, beside its pads, so
# that the Gray pointers and buffer words cross only the corner
if {[llength $history_macros]} {
  set inner [expr {round(($centre - $half_channel - $ram_width - $::macro_side_halo) * $dbu)}]
  set outer [expr {round(($centre + $half_channel + $ram_width + $::macro_side_halo) * $dbu)}]
  foreach {lane box} [list \
      0 [list $core_low $outer $inner $core_top] \
      1 [list $core_low $core_low $inner $inner] \
      2 [list $outer $outer $core_top $core_top] \
      3 [list $outer $core_low $core_top $inner]] {
    set region [odb::dbRegion_create $block lane$lane]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region lane$lane]
    set members 0
    foreach inst [$block getInsts] {
      if {[string match "u_core.u_lane$lane.*" [$inst getName]] || [string match "u_core.u_lane_rd$lane.*" [$inst getName]]} {
        $group addInst $inst
        incr members
      }
    }
    puts "Floorplan: lane $lane region holds $members cells"
  }
}

write_db $::build/1_floorplan.odb
write_def $::build/1_floorplan.def
