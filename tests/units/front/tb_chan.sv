// Channelizer testbench

`timescale 1ns/1ps

module tb_chan;
  import heligoland_pkg::*;

  logic                                clk = 1'b0;
  logic                                rst = 1'b1;
  logic                                vec_valid = 1'b0;
  logic                                vec_epoch = 1'b0;
  logic [LANES*2*LANE_SAMPLE_BITS-1:0] vec_data = '0;
  logic [CHANNELS*4-1:0]               chan_select = 16'h0E1F;
  logic                                out_valid;
  logic                                out_epoch;
  logic [1:0]                          out_chan;
  logic [1:0]                          out_ant;
  logic [CHAN_BITS-1:0]                out_i;
  logic [CHAN_BITS-1:0]                out_q;
  logic [BINS*POWER_BITS-1:0]          bin_power;

  always #5 clk = ~clk;

  channelizer u_chan (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .vec_valid(vec_valid),
    .vec_epoch(vec_epoch),
    .vec_data(vec_data),
    .chan_select(chan_select),
    .out_valid(out_valid),
    .out_epoch(out_epoch),
    .out_chan(out_chan),
    .out_ant(out_ant),
    .out_i(out_i),
    .out_q(out_q),
    .bin_power(bin_power)
  );

  int out_fd;

  always @(posedge clk) begin
    if (out_valid) begin
      $fdisplay(out_fd, "W %0d %0d %0d %h %h", out_epoch, out_chan, out_ant, out_i, out_q);
    end
    if (!rst && ($isunknown(out_valid) || (out_valid && $isunknown({out_i, out_q, out_epoch})))) begin
      $fdisplay(out_fd, "X unknown output");
    end
  end

  // drive the vectors from the stimulus file
  initial begin
    string in_name;
    string out_name;
    int in_fd;
    int spacing;
    int gap;
    int epoch;
    logic [95:0] data;
    logic [15:0] select;
    if (!$value$plusargs("in=%s", in_name)) $fatal(1, "no +in file");
    if (!$value$plusargs("out=%s", out_name)) $fatal(1, "no +out file");
    if (!$value$plusargs("spacing=%d", spacing)) spacing = 200;
    if ($value$plusargs("select=%h", select)) chan_select = select;
    in_fd = $fopen(in_name, "r");
    out_fd = $fopen(out_name, "w");
    repeat (300) @(posedge clk);
    rst <= 1'b0;
    repeat (300) @(posedge clk);
    // take the cycles to the next vector from the line, or +spacing
    while ($fscanf(in_fd, "%d %h %d", epoch, data, gap) == 3) begin
      vec_valid <= 1'b1;
      vec_epoch <= epoch[0];
      vec_data <= data;
      @(posedge clk);
      vec_valid <= 1'b0;
      repeat ((gap > 0 ? gap : spacing) - 1) @(posedge clk);
    end
    repeat (300) @(posedge clk);
    for (int k = 0; k < BINS; k++) begin
      $fdisplay(out_fd, "P %0d %0d", k, bin_power[k*POWER_BITS +: POWER_BITS]);
    end
    $fclose(out_fd);
    $finish;
  end

endmodule
