// Heligoland chip with pad ring

module heligoland #(
  parameter int ACS_COUNT = 8
) (
  input        core_clk,
  input        rst_n,
  input        lane0_clk,
  input        lane0_data,
  input        lane0_frame,
  input        lane1_clk,
  input        lane1_data,
  input        lane1_frame,
  input        lane2_clk,
  input        lane2_data,
  input        lane2_frame,
  input        lane3_clk,
  input        lane3_data,
  input        lane3_frame,
  input        spi_clk,
  input        spi_cs_n,
  input        spi_mosi,
  output       spi_miso,
  output       irq,
  input        scan_en,
  input [7:0]  scan_in,
  output [7:0] scan_out
);

  // core side of the pads
  logic core_clk_core;
  logic rst_n_core;
  logic lane0_clk_core;
  logic lane0_data_core;
  logic lane0_frame_core;
  logic lane1_clk_core;
  logic lane1_data_core;
  logic lane1_frame_core;
  logic lane2_clk_core;
  logic lane2_data_core;
  logic lane2_frame_core;
  logic lane3_clk_core;
  logic lane3_data_core;
  logic lane3_frame_core;
  logic spi_clk_core;
  logic spi_cs_n_core;
  logic spi_mosi_core;
  logic scan_en_core;
  logic [7:0] scan_in_core;
  logic spi_miso_core;
  logic irq_core;
  logic [7:0] scan_out_core;

  // input pads
  pad_in u_pad_core_clk (
    .pad(core_clk),
    .to_core(core_clk_core)
  );

  pad_in u_pad_rst_n (
    .pad(rst_n),
    .to_core(rst_n_core)
  );

  pad_in u_pad_lane0_clk (
    .pad(lane0_clk),
    .to_core(lane0_clk_core)
  );

  pad_in u_pad_lane0_data (
    .pad(lane0_data),
    .to_core(lane0_data_core)
  );

  pad_in u_pad_lane0_frame (
    .pad(lane0_frame),
    .to_core(lane0_frame_core)
  );

  pad_in u_pad_lane1_clk (
    .pad(lane1_clk),
    .to_core(lane1_clk_core)
  );

  pad_in u_pad_lane1_data (
    .pad(lane1_data),
    .to_core(lane1_data_core)
  );

  pad_in u_pad_lane1_frame (
    .pad(lane1_frame),
    .to_core(lane1_frame_core)
  );

  pad_in u_pad_lane2_clk (
    .pad(lane2_clk),
    .to_core(lane2_clk_core)
  );

  pad_in u_pad_lane2_data (
    .pad(lane2_data),
    .to_core(lane2_data_core)
  );

  pad_in u_pad_lane2_frame (
    .pad(lane2_frame),
    .to_core(lane2_frame_core)
  );

  pad_in u_pad_lane3_clk (
    .pad(lane3_clk),
    .to_core(lane3_clk_core)
  );

  pad_in u_pad_lane3_data (
    .pad(lane3_data),
    .to_core(lane3_data_core)
  );

  pad_in u_pad_lane3_frame (
    .pad(lane3_frame),
    .to_core(lane3_frame_core)
  );

  pad_in u_pad_spi_clk (
    .pad(spi_clk),
    .to_core(spi_clk_core)
  );

  pad_in u_pad_spi_cs_n (
    .pad(spi_cs_n),
    .to_core(spi_cs_n_core)
  );

  pad_in u_pad_spi_mosi (
    .pad(spi_mosi),
    .to_core(spi_mosi_core)
  );

  pad_in u_pad_scan_en (
    .pad(scan_en),
    .to_core(scan_en_core)
  );

  for (genvar k = 0; k < 8; k++) begin : g_scan_pads
    pad_in u_pad_scan_in (
      .pad(scan_in[k]),
      .to_core(scan_in_core[k])
    );

    pad_out u_pad_scan_out (
      .pad(scan_out[k]),
      .from_core(scan_out_core[k])
    );
  end

  // output pads
  pad_out #(
    .STRONG(1'b1)
  ) u_pad_spi_miso (
    .pad(spi_miso),
    .from_core(spi_miso_core)
  );

  pad_out #(
    .STRONG(1'b1)
  ) u_pad_irq (
    .pad(irq),
    .from_core(irq_core)
  );

  heligoland_core #(
    .ACS_COUNT(ACS_COUNT)
  ) u_core (
    .core_clk(core_clk_core),
    .rst_n(rst_n_core),
    .lane_clk({lane3_clk_core, lane2_clk_core, lane1_clk_core, lane0_clk_core}),
    .lane_data({lane3_data_core, lane2_data_core, lane1_data_core, lane0_data_core}),
    .lane_frame({lane3_frame_core, lane2_frame_core, lane1_frame_core, lane0_frame_core}),
    .spi_clk(spi_clk_core),
    .spi_cs_n(spi_cs_n_core),
    .spi_mosi(spi_mosi_core),
    .spi_miso(spi_miso_core),
    .irq(irq_core),
    .scan_en(scan_en_core),
    .scan_in(scan_in_core),
    .scan_out(scan_out_core)
  );

endmodule
