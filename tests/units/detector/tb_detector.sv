// Detector unit bench

module tb_detector
  import heligoland_pkg::*;
#(
  parameter int READ_LATENCY = 2
);

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = !clk;

  // stimulus files and settings
  logic [HIST_WORD_BITS-1:0] memory [2048];
  logic [1:0]                exclusion [2048];
  int                        first_arg;
  int                        count_arg;
  int                        threshold_arg;
  int                        refuse_percent;
  int                        seed;
  int                        passes;

  // detector ports
  logic                               start;
  logic [HIST_INDEX_BITS-1:0]         win_first;
  logic [HIST_INDEX_BITS-1:0]         win_count;
  logic [15:0]                        threshold;
  logic                               query_valid;
  logic [HIST_INDEX_BITS-1:0]         query_start;
  logic                               query_second;
  logic                               query_excluded;
  logic                               hist_req;
  logic [1:0]                         hist_chan;
  logic [HIST_INDEX_BITS-1:0]         hist_addr;
  logic                               hist_grant;
  logic                               hist_rvalid;
  logic [HIST_WORD_BITS-1:0]          hist_rdata;
  logic                               cmul_valid;
  logic                               cmul_conj_b;
  logic [4*2*CMUL_IN_BITS-1:0]        cmul_a;
  logic [4*2*CMUL_IN_BITS-1:0]        cmul_b;
  logic                               cmul_out_valid;
  logic [4*2*CMUL_OUT_BITS-1:0]       cmul_p;
  logic                               done;
  logic [1:0]                         cand_valid;
  logic [2*HIST_INDEX_BITS-1:0]       cand_start;
  logic [2*FREQ_BITS-1:0]             cand_freq;
  logic [1:0]                         cand_polarity;
  logic [2*4*2*WEIGHT_BITS-1:0]       cand_weight;
  logic [2*16-1:0]                    cand_metric;

  burst_detector u_det (
    .clk(clk),
    .rst(rst),
    .start(start),
    .chan(2'd1),
    .win_first(win_first),
    .win_count(win_count),
    .threshold(threshold),
    .query_valid(query_valid),
    .query_start(query_start),
    .query_second(query_second),
    .query_excluded(query_excluded),
    .hist_req(hist_req),
    .hist_chan(hist_chan),
    .hist_addr(hist_addr),
    .hist_grant(hist_grant),
    .hist_rvalid(hist_rvalid),
    .hist_rdata(hist_rdata),
    .cmul_valid(cmul_valid),
    .cmul_conj_b(cmul_conj_b),
    .cmul_a(cmul_a),
    .cmul_b(cmul_b),
    .cmul_out_valid(cmul_out_valid),
    .cmul_p(cmul_p),
    .done(done),
    .cand_valid(cand_valid),
    .cand_start(cand_start),
    .cand_freq(cand_freq),
    .cand_polarity(cand_polarity),
    .cand_weight(cand_weight),
    .cand_metric(cand_metric)
  );

  cmul_array u_cmul (
    .clk(clk),
    .rst(rst),
    .in_valid(cmul_valid),
    .in_conj_b(cmul_conj_b),
    .in_a(cmul_a),
    .in_b(cmul_b),
    .out_valid(cmul_out_valid),
    .out_p(cmul_p)
  );

  // History port with refused cycles and a fixed read latency
  logic                      refuse;
  logic                      pipe_valid [READ_LATENCY];
  logic [HIST_WORD_BITS-1:0] pipe_data [READ_LATENCY];

  assign hist_grant = hist_req && !refuse;
  assign hist_rvalid = pipe_valid[READ_LATENCY-1];
  assign hist_rdata = pipe_valid[READ_LATENCY-1] ? pipe_data[READ_LATENCY-1] : '0;

  always_ff @(posedge clk) begin
    refuse <= ($urandom % 100) < refuse_percent;
    pipe_valid[0] <= hist_grant;
    pipe_data[0] <= memory[hist_addr];
    for (int j = 1; j < READ_LATENCY; j++) begin
      pipe_valid[j] <= pipe_valid[j-1];
      pipe_data[j] <= pipe_data[j-1];
    end
  end

  // Failure table: bit 0 excluded alone, bit 1 excluded as a second candidate
  assign query_excluded = query_valid && (query_second ? exclusion[query_start][1] : exclusion[query_start][0]);

  // Check the shared buses while idle, and every output for unknown bits in a four-state simulator
  int idle_errors = 0;
  int unknown_cycles = 0;
  int wrong_chan = 0;
  int lookups = 0;
  int order_errors = 0;
  int masked_errors = 0;

  always_ff @(posedge clk) begin
    if (!rst && u_det.state == u_det.IDLE) begin
      if (hist_req || hist_addr != '0 || hist_chan != '0 || cmul_valid || cmul_conj_b || cmul_a != '0 || cmul_b != '0
          || query_valid || query_start != '0 || query_second) begin
        idle_errors <= idle_errors + 1;
      end
    end
    if (hist_req && hist_chan != 2'd1) begin
      wrong_chan <= wrong_chan + 1;
    end
    if (query_valid) begin
      lookups <= lookups + 1;
    end

    // Check both candidates against their valid bits in every cycle
    if (!rst && cand_valid[1] && !cand_valid[0]) begin
      order_errors <= order_errors + 1;
    end
    if (!rst && !cand_valid[1] && (cand_start[2*HIST_INDEX_BITS-1:HIST_INDEX_BITS] != '0
        || cand_freq[2*FREQ_BITS-1:FREQ_BITS] != '0 || cand_polarity[1] || cand_weight[2*4*2*WEIGHT_BITS-1:4*2*WEIGHT_BITS] != '0
        || cand_metric[31:16] != '0)) begin
      masked_errors <= masked_errors + 1;
    end
    if (!rst && !cand_valid[0] && (cand_start[HIST_INDEX_BITS-1:0] != '0 || cand_freq[FREQ_BITS-1:0] != '0
        || cand_polarity[0] || cand_weight[4*2*WEIGHT_BITS-1:0] != '0 || cand_metric[15:0] != '0)) begin
      masked_errors <= masked_errors + 1;
    end
    if (!rst && $isunknown({query_valid, query_start, query_second, hist_req, hist_chan, hist_addr, cmul_valid,
                            cmul_conj_b, cmul_a, cmul_b, done, cand_valid, cand_start, cand_freq, cand_polarity,
                            cand_weight, cand_metric})) begin
      unknown_cycles <= unknown_cycles + 1;
    end
  end

  // Run the passes and report each
  int cycles;
  int scan_cycles;
  int reads = 0;
  int reads_before;
  int lookups_before;

  always_ff @(posedge clk) begin
    if (hist_grant) begin
      reads <= reads + 1;
    end
  end

  initial begin
    string hist_file;
    string excl_file;
    if (!$value$plusargs("hist=%s", hist_file)) $fatal(1, "no +hist");
    if (!$value$plusargs("excl=%s", excl_file)) $fatal(1, "no +excl");
    if (!$value$plusargs("first=%d", first_arg)) $fatal(1, "no +first");
    if (!$value$plusargs("count=%d", count_arg)) $fatal(1, "no +count");
    if (!$value$plusargs("threshold=%d", threshold_arg)) $fatal(1, "no +threshold");
    if (!$value$plusargs("refuse=%d", refuse_percent)) refuse_percent = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("passes=%d", passes)) passes = 1;
    void'($urandom(seed));
    $readmemh(hist_file, memory);
    $readmemh(excl_file, exclusion);
    start = 1'b0;
    win_first = HIST_INDEX_BITS'(first_arg);
    win_count = HIST_INDEX_BITS'(count_arg);
    threshold = 16'(threshold_arg);
    repeat (4) @(posedge clk);
    rst = 1'b0;
    repeat (3) @(posedge clk);
    for (int p = 0; p < passes; p++) begin
      reads_before = reads;
      lookups_before = lookups;

      // Drive start between rising edges, because a change at the edge races the detector's flops
      @(negedge clk);
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      cycles = 0;
      scan_cycles = 0;
      while (!done) begin
        @(posedge clk);
        cycles = cycles + 1;
        if (scan_cycles == 0 && u_det.state != u_det.SCAN) begin
          scan_cycles = cycles;
        end
        if (cycles > 20000) $fatal(1, "no done after 20000 cycles");
      end
      $display("CYCLES total %0d scan %0d reads %0d lookups %0d", cycles, scan_cycles, reads - reads_before,
               lookups - lookups_before);
      $display("IDLE_ERRORS %0d WRONG_CHAN %0d UNKNOWN %0d", idle_errors, wrong_chan, unknown_cycles);
      $display("VALID %0d", cand_valid);
      for (int k = 0; k < 2; k++) begin
        if (cand_valid[k]) begin
          $write("CAND %0d %0d %0d %0d %0d", k, cand_start[11*k +: 11], $signed(cand_freq[16*k +: 16]),
                 cand_polarity[k], cand_metric[16*k +: 16]);
          for (int m = 0; m < 4; m++) begin
            $write(" %0d %0d", $signed(cand_weight[96*k + 24*m + 12 +: 12]), $signed(cand_weight[96*k + 24*m +: 12]));
          end
          $write("\n");
        end
      end

      // Leave the detector idle for a while before the next start
      repeat (7) @(posedge clk);
    end
    repeat (5) @(posedge clk);
    $display("IDLE_ERRORS_AFTER %0d", idle_errors);
    $display("CAND_ERRORS order %0d masked %0d", order_errors, masked_errors);
    $finish;
  end

endmodule
