# Gray pointer timing report

# Report each Gray pointer bit into its first synchronizer stage, each lane both ways
file delete $gray_report
foreach lane {0 1 2 3} {
  foreach {way from to} [list \
      write u_core.u_lane$lane.wr_gray* u_core.u_lane_rd$lane.g_wr_sync*stage1* \
      read u_core.u_lane_rd$lane.rd_gray* u_core.u_lane$lane.g_rd_sync*stage1*] {
    set to_pins [get_pins -of_objects [get_cells $to] -filter "lib_pin_name == D"]
    set file [open $gray_report a]
    puts $file "Gray lane $lane $way"
    close $file
    report_checks -path_delay max -from [get_cells $from] -to $to_pins \
      -group_path_count 20 -endpoint_path_count 1 -format end -digits 3 >> $gray_report
  }
}
