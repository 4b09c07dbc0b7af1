# Power grid

source flow/libraries.tcl
source flow/settings.tcl
read_db $::build/1_floorplan.odb
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core ring on the top metals, fed from the supply pads on every side. The grid
# gets no pins of its own: pdngen would take one of the bond pads' pins of each
# net for its own pin on the grid, and the die's supply pins are its bond pads.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $::core_ring_width -spacings $::core_ring_spacing \
  -core_offsets $::core_ring_offset -connect_to_pads

# Cell rails and the top-metal mesh
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch $::grid_pitch -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -pitch $::grid_pitch -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Macros upright or mirrored: horizontal Metal5 straps across their Metal4 supply stripes.
# The pitch and offset put one strap pair inside the 38.8 um band at the pin edge.
define_pdn_grid -name macro_upright -macro -cells {RM_IHPSG13_1P_.*} -orient {R0 MX} \
  -halo 2.0 -grid_over_boundary
add_pdn_stripe -grid macro_upright -layer Metal5 -width 2.0 -spacing 2.0 \
  -pitch $::macro_strap_pitch -offset $::macro_strap_offset
add_pdn_connect -grid macro_upright -layers {Metal4 Metal5}
add_pdn_connect -grid macro_upright -layers {Metal5 TopMetal1}

# Macros turned on their side: their supply stripes run horizontally, so vertical
# TopMetal1 straps cross them with stacked vias, again with a pair at the pin edge.
define_pdn_grid -name macro_turned -macro -cells {RM_IHPSG13_1P_.*} -orient {R90 R270} \
  -halo 2.0 -grid_over_boundary
add_pdn_stripe -grid macro_turned -layer TopMetal1 -width 2.0 -spacing 2.0 \
  -pitch $::macro_strap_pitch -offset $::macro_strap_offset
add_pdn_connect -grid macro_turned -layers {Metal4 TopMetal1}
add_pdn_connect -grid macro_turned -layers {TopMetal1 TopMetal2}

pdngen

# Every supply net must reach the pads
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::build/2_pdn_$net.rpt
}

write_db $::build/2_pdn.odb
write_def $::build/2_pdn.def
