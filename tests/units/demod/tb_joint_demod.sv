// Joint demodulator unit bench

module tb_joint_demod;
  import heligoland_pkg::*;

  parameter int ACS_COUNT = 16;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic start = 1'b0;
  logic [1:0] chan;
  logic [1:0] user_valid;
  logic [2*HIST_INDEX_BITS-1:0] user_start;
  logic [2*FREQ_BITS-1:0] user_freq;
  logic [1:0] user_polarity;
  logic [2*4*2*WEIGHT_BITS-1:0] user_weight;
  logic hist_req;
  logic [1:0] hist_chan;
  logic [HIST_INDEX_BITS-1:0] hist_addr;
  logic hist_grant;
  logic hist_rvalid;
  logic [HIST_WORD_BITS-1:0] hist_rdata;
  logic cmul_valid;
  logic cmul_conj_b;
  logic [4*2*CMUL_IN_BITS-1:0] cmul_a;
  logic [4*2*CMUL_IN_BITS-1:0] cmul_b;
  logic cmul_out_valid;
  logic [4*2*CMUL_OUT_BITS-1:0] cmul_p;
  logic [1:0] level_valid;
  logic [1:0] level_bit;
  logic done;
  logic [2*10-1:0] sym_count;
  logic [2*MAX_SYMBOLS-1:0] sym_levels;
  logic [2*FREQ_BITS-1:0] track_freq;
  logic [1:0] dec_done;
  logic [1:0] dec_crc_ok;
  logic [2*PAYLOAD_LEN_BITS-1:0] dec_len;
  logic [2*PAYLOAD_BITS-1:0] dec_payload;
  logic [2*16-1:0] dec_crc;
  logic [2*10-1:0] dec_end;

  logic [HIST_WORD_BITS-1:0] memory [0:2047];
  logic [255:0] setup [0:7];
  logic [HIST_WORD_BITS-1:0] pipe_data [0:7];
  logic [7:0] pipe_valid;
  int latency;
  int refuse;
  int cycles;
  int busy;
  string path;

  joint_demod #(.ACS_COUNT(ACS_COUNT)) dut (.*);

  cmul_array u_cmul (
    .clk(clk), .rst(rst), .in_valid(cmul_valid), .in_conj_b(cmul_conj_b),
    .in_a(cmul_a), .in_b(cmul_b), .out_valid(cmul_out_valid), .out_p(cmul_p)
  );

  for (genvar u = 0; u < 2; u++) begin : g_dec
    frame_decoder u_dec (
      .clk(clk), .rst(rst), .clear(start), .level_valid(level_valid[u]),
      .level_bit(level_bit[u]), .done(dec_done[u]), .crc_ok(dec_crc_ok[u]),
      .payload_len(dec_len[u*8 +: 8]), .payload(dec_payload[u*192 +: 192]),
      .crc(dec_crc[u*16 +: 16]), .end_symbol(dec_end[u*10 +: 10])
    );
  end

  always #5 clk = ~clk;

  // history port with a fixed latency and random refusals
  assign hist_grant = hist_req && ($urandom_range(99) >= refuse);

  always_ff @(posedge clk) begin
    pipe_valid <= {pipe_valid[6:0], hist_req && hist_grant};
    pipe_data[0] <= memory[hist_addr];
    for (int i = 1; i < 8; i++) begin
      pipe_data[i] <= pipe_data[i-1];
    end
  end

  assign hist_rvalid = pipe_valid[latency-1];
  assign hist_rdata = hist_rvalid ? pipe_data[latency-1] : '0;

  // levels and idle checks
  always @(posedge clk) begin
    // path metrics after every step
    if (!rst && dut.updated && $test$plusargs("trace")) begin
      $write("TRACE %0d", dut.commit_step);
      for (int s = 0; s < 16; s++) $write(" %0d", dut.metric[s]);
      $write("\n");
    end
    if (!rst) begin
      for (int u = 0; u < 2; u++) begin
        if (level_valid[u]) $display("LEVEL %0d %0d", u, level_bit[u]);
      end
      if (hist_req && hist_chan != chan) $display("ERROR channel %0d", hist_chan);
      if (!busy && (hist_req || hist_chan != 0 || hist_addr != 0 || cmul_valid || cmul_conj_b
                    || cmul_a != 0 || cmul_b != 0)) begin
        $display("ERROR shared outputs not zero while idle");
      end
      if (!busy && level_valid != 0) $display("ERROR level while idle");
    end
  end

  initial begin
    if (!$value$plusargs("history=%s", path)) $fatal(1, "no history");
    $readmemh(path, memory);
    if (!$value$plusargs("setup=%s", path)) $fatal(1, "no setup");
    $readmemh(path, setup);
    if (!$value$plusargs("latency=%d", latency)) latency = 2;
    if (!$value$plusargs("refuse=%d", refuse)) refuse = 0;
    chan = setup[0][1:0];
    user_valid = setup[1][1:0];
    user_start = setup[2][21:0];
    user_freq = setup[3][31:0];
    user_polarity = setup[4][1:0];
    user_weight = setup[5][191:0];
    busy = 0;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (3) @(posedge clk);
    start <= 1'b1;
    busy = 1;
    @(posedge clk);
    start <= 1'b0;
    cycles = 1;
    while (!done) begin
      @(posedge clk);
      cycles++;
      if (cycles > 20000) $fatal(1, "demodulator does not finish");
    end
    busy = 0;
    // done is a one-cycle pulse
    @(posedge clk);
    if (done) $display("ERROR done is longer than one cycle");
    repeat (3) @(posedge clk);
    $display("DONE %0d %0d %0d %0d %0d", cycles, sym_count[9:0], sym_count[19:10],
             $signed(track_freq[15:0]), $signed(track_freq[31:16]));
    for (int u = 0; u < 2; u++) begin
      $display("DECODE %0d %0d %0d %0d %0d %04h", u, dec_done[u], dec_crc_ok[u], dec_len[u*8 +: 8],
               dec_end[u*10 +: 10], dec_crc[u*16 +: 16]);
      $display("SYMBOLS %0d %0128h", u, sym_levels[u*MAX_SYMBOLS +: MAX_SYMBOLS]);
    end
    // reset again with the step counts of the run still held; no level may follow
    rst <= 1'b1;
    repeat (2) @(posedge clk);
    rst <= 1'b0;
    repeat (4) @(posedge clk);
    $finish;
  end

endmodule
