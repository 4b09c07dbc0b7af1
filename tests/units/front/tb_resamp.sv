// Resampler and history testbench

`timescale 1ns/1ps

module tb_resamp;
  import heligoland_pkg::*;

  logic                               clk = 1'b0;
  logic                               rst = 1'b1;
  logic                               in_valid = 1'b0;
  logic                               in_epoch = 1'b0;
  logic [1:0]                         in_chan = '0;
  logic [1:0]                         in_ant = '0;
  logic [CHAN_BITS-1:0]               in_i = '0;
  logic [CHAN_BITS-1:0]               in_q = '0;
  logic [3:0]                         gain_shift = 4'd4;
  logic                               wr_valid;
  logic [HIST_INDEX_BITS-1:0]         wr_index;
  logic [CHANNELS*HIST_WORD_BITS-1:0] wr_data;
  logic                               running;
  logic [HIST_INDEX_BITS:0]           filled;
  logic                               slot_tick;
  logic                               slot_error;
  logic                               eng_req = 1'b0;
  logic                               eng_write = 1'b0;
  logic [1:0]                         eng_chan = '0;
  logic [HIST_INDEX_BITS-1:0]         eng_addr = '0;
  logic [HIST_WORD_BITS-1:0]          eng_wdata = '0;
  logic                               eng_grant;
  logic                               eng_rvalid;
  logic [HIST_WORD_BITS-1:0]          eng_rdata;

  always #5 clk = ~clk;

  resampler u_resamp (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .in_valid(in_valid),
    .in_epoch(in_epoch),
    .in_chan(in_chan),
    .in_ant(in_ant),
    .in_i(in_i),
    .in_q(in_q),
    .gain_shift(gain_shift),
    .wr_valid(wr_valid),
    .wr_index(wr_index),
    .wr_data(wr_data),
    .running(running),
    .filled(filled),
    .slot_tick(slot_tick),
    .slot_error(slot_error)
  );

  history u_hist (
    .clk(clk),
    .rst(rst),
    .wr_valid(wr_valid),
    .wr_index(wr_index),
    .wr_data(wr_data),
    .eng_req(eng_req),
    .eng_write(eng_write),
    .eng_chan(eng_chan),
    .eng_addr(eng_addr),
    .eng_wdata(eng_wdata),
    .eng_grant(eng_grant),
    .eng_rvalid(eng_rvalid),
    .eng_rdata(eng_rdata)
  );

  int out_fd;
  longint cycle = 0;
  logic engine_on = 1'b0;
  logic readback = 1'b0;

  // log writes, grants, read data and index events
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (wr_valid) $fdisplay(out_fd, "W %0d %0d %h %0d", cycle, wr_index, wr_data, filled);
    if (eng_req && eng_grant) $fdisplay(out_fd, "G %0d %0d %0d %0d %h", cycle, eng_write, eng_chan, eng_addr, eng_wdata);
    if (eng_req && !eng_grant) $fdisplay(out_fd, "N %0d %0d", cycle, eng_addr);
    if (eng_rvalid) $fdisplay(out_fd, "R %0d %h", cycle, eng_rdata);
    if (slot_tick) $fdisplay(out_fd, "T %0d %0d", cycle, wr_index);
    if (slot_error) $fdisplay(out_fd, "E %0d %0d", cycle, wr_index);
    if (!rst && $isunknown({wr_valid, wr_index, wr_data, slot_tick, slot_error, running, filled, eng_grant, eng_rvalid, eng_rdata}))
      $fdisplay(out_fd, "X %0d unknown output", cycle);
  end

  // drive random engine traffic, retrying refused requests
  always @(posedge clk) begin
    if (engine_on && (!eng_req || eng_grant)) begin
      eng_req <= ($urandom % 4) != 0;
      eng_write <= ($urandom % 8) == 0;
      eng_chan <= 2'($urandom);
      eng_addr <= 11'($urandom);
      eng_wdata <= {$urandom, $urandom};
    end else if (!engine_on && !readback) begin
      eng_req <= 1'b0;
    end
  end

  // drive the channel words from the stimulus file
  initial begin
    string in_name;
    string out_name;
    int in_fd;
    int epoch;
    int word_i;
    int word_q;
    int block_gap;
    int gain;
    if (!$value$plusargs("in=%s", in_name)) $fatal(1, "no +in file");
    if (!$value$plusargs("out=%s", out_name)) $fatal(1, "no +out file");
    if (!$value$plusargs("gap=%d", block_gap)) block_gap = 20;
    if ($value$plusargs("gain=%d", gain)) gain_shift = 4'(gain);
    in_fd = $fopen(in_name, "r");
    out_fd = $fopen(out_name, "w");
    repeat (30) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);
    engine_on <= 1'b1;
    while ($fscanf(in_fd, "%d", epoch) == 1) begin
      for (int w = 0; w < 16; w++) begin
        void'($fscanf(in_fd, "%h %h", word_i, word_q));
        in_valid <= 1'b1;
        in_epoch <= (w == 0) && epoch[0];
        in_chan <= 2'(w / 4);
        in_ant <= 2'(w % 4);
        in_i <= 16'(word_i);
        in_q <= 16'(word_q);
        @(posedge clk);
        in_valid <= 1'b0;
        @(posedge clk);
      end
      repeat (block_gap) @(posedge clk);
    end
    repeat (20) @(posedge clk);
    engine_on <= 1'b0;
    $fdisplay(out_fd, "F %0d %0d", filled, running);

    // read back every word of every macro
    readback <= 1'b1;
    @(posedge clk);
    for (int c = 0; c < CHANNELS; c++) begin
      for (int a = 0; a < 2048; a++) begin
        eng_req <= 1'b1;
        eng_write <= 1'b0;
        eng_chan <= 2'(c);
        eng_addr <= 11'(a);
        @(posedge clk);
      end
    end
    eng_req <= 1'b0;
    repeat (5) @(posedge clk);
    $fclose(out_fd);
    $finish;
  end

endmodule
