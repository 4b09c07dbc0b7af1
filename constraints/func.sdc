# Functional mode constraints

# Hold scan shift off in functional mode
set_case_analysis 0 [get_ports scan_en]

# Core clock
create_clock -name core_clk -period 10.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.3 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Lane clocks
foreach lane {0 1 2 3} {
  create_clock -name lane${lane}_clk -period 104.167 [get_ports lane${lane}_clk]
  set_clock_uncertainty -setup 3.125 [get_clocks lane${lane}_clk]
  set_clock_uncertainty -hold 0.05 [get_clocks lane${lane}_clk]
}

# SPI clock
create_clock -name spi_clk -period 40.0 [get_ports spi_clk]
set_clock_uncertainty -setup 1.2 [get_clocks spi_clk]
set_clock_uncertainty -hold 0.05 [get_clocks spi_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Board
set_input_transition 0.5 [all_inputs]
set_load 10.0 [all_outputs]

# Lane inputs, against each lane clock at its pin
foreach lane {0 1 2 3} {
  set lane_inputs [get_ports [list lane${lane}_data lane${lane}_frame]]
  set_input_delay -clock lane${lane}_clk -max 52.0 $lane_inputs
  set_input_delay -clock lane${lane}_clk -min 20.0 $lane_inputs
}

# SPI, mode 0, against the SPI clock at its pin
set spi_inputs [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_clk -max 16.0 $spi_inputs
set_input_delay -clock spi_clk -min 4.0 $spi_inputs
set_output_delay -clock spi_clk -max 20.0 [get_ports spi_miso]
set_output_delay -clock spi_clk -min 0.0 [get_ports spi_miso]

# Interrupt, valid at the pin within one core cycle through its 16 mA pad
set_output_delay -clock core_clk -max 0.0 [get_ports irq]
set_output_delay -clock core_clk -min 0.0 [get_ports irq]

# Scan ports, each on its chain's clock and idle in this mode
set chain_clocks {core_clk core_clk core_clk lane0_clk lane1_clk lane2_clk lane3_clk spi_clk}
for {set chain 0} {$chain < 8} {incr chain} {
  set clock [lindex $chain_clocks $chain]
  set_input_delay -clock $clock 0.0 [get_ports "scan_in\[$chain\]"]
  set_output_delay -clock $clock -max 16.0 [get_ports "scan_out\[$chain\]"]
  set_output_delay -clock $clock -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# Drop the scan outputs from timing here. While scan_en is low no device
# reads them, and shift mode times them against the tester's slower clocks.
set_false_path -to [get_ports scan_out*]

# Reset
set_input_delay -clock core_clk 0.0 [get_ports rst_n]

# Bound rst_n to 5 ns and drop its hold check. It is asynchronous to every
# clock and only reaches the core reset synchronizer.
set_max_delay 5.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Lane crossings
foreach lane {0 1 2 3} {
  # Bound each lane crossing to 5 ns and drop its hold check. Gray pointers,
  # reset handshakes and error toggles pass two-flop synchronizers, and the
  # buffer words are read only behind the synchronized write pointer.
  set_max_delay 5.0 -ignore_clock_latency -from [get_clocks lane${lane}_clk] -to [get_clocks core_clk]
  set_max_delay 5.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lane${lane}_clk]
  set_false_path -hold -from [get_clocks lane${lane}_clk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane${lane}_clk]
}

# SPI crossings

# Bound the SPI crossings to 5 ns and drop their hold checks. Requests and
# responses pass toggle synchronizers, and the address and data they carry
# are held stable until the toggle has been seen.
set_max_delay 5.0 -ignore_clock_latency -from [get_clocks spi_clk] -to [get_clocks core_clk]
set_max_delay 5.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks spi_clk]
set_false_path -hold -from [get_clocks spi_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_clk]
