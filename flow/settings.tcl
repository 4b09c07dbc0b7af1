# Layout settings by stage

# Floorplan
set ::util_target 0.56

# Core of release 1.2's outline, 3,296.16 um die, one step of 30.24 um over
# release 1.1's for the demodulator's joint phase error; a later netlist must
# fit inside it
set ::core_fixed 2630.88

# Pad ring from the die edge inwards: seal ring, bond pad, I/O cell, core ring.
# The bond pad's opening keeps the kit's recommended 25 um from the seal ring
# for wire bonding, which costs no margin step over the 7.5 um minimum.
set ::seal_ring_depth 36.4
set ::pad_seal_space 25.0
set ::bond_pad_inset 2.135
set ::bond_pad_size 70.0
set ::pad_ring_offset [expr {$::seal_ring_depth + $::pad_seal_space - $::bond_pad_inset + $::bond_pad_size}]
set ::pad_height 180.0
set ::core_ring_offset 4.5
set ::core_ring_width 5.0
set ::core_ring_spacing 2.0
set ::ring_gap [expr {$::core_ring_offset + 2 * $::core_ring_width + $::core_ring_spacing}]

set ::macro_channel 80.0
set ::macro_halo 40.0
set ::macro_side_halo 10.0

# Pads, west and east listed from south to north, north and south from west to east
set ::pads_north {core_supply io_supply rst_n core_clk core_supply io_supply}
set ::pads_west {core_supply io_supply lane1_clk lane1_data lane1_frame
                 core_supply io_supply lane0_clk lane0_data lane0_frame core_supply io_supply}
set ::pads_east {core_supply io_supply lane3_clk lane3_data lane3_frame
                 core_supply io_supply lane2_clk lane2_data lane2_frame core_supply io_supply}
set ::pads_south {core_supply scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                  scan_en spi_clk spi_cs_n spi_mosi spi_miso irq io_supply
                  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                  core_supply}

# Scan flop twins
set ::scan_twins {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
                  sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}

# Scan chains, in scan port order
set ::chain_clocks {core_clk core_clk core_clk lane0_clk lane1_clk lane2_clk lane3_clk spi_clk}
set ::chain_band 40.0

# Power grid
set ::grid_pitch 75.6
set ::macro_strap_pitch 40.0
set ::macro_strap_offset 6.0

# Routing
set ::signal_layers Metal2-Metal5

# Placement
set ::place_density 0.6
set ::dont_use_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dl*}

# Spare cells, about 1% of the logic, with two fifths of the groups in the
# units that a metal-only fix is most likely to touch and one in each lane pocket
set ::spare_fraction 0.01
set ::spare_unit_share 0.4
set ::spare_lane_groups 1
set ::spare_units {u_core.u_det.* detector u_core.u_dem.* demodulator u_core.u_seq.* sequencer u_core.u_regs.* registers}
set ::spare_group {sg13g2_tielo sg13g2_tiehi sg13g2_inv_1 sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nand2_1
                   sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_mux2_1 sg13g2_sdfrbpq_1}
set ::spare_clock core_clk
