// Engine stand-in for the sequencer bench

`timescale 1ns/1ps

module engine_standin
  import heligoland_pkg::*;
#(
  parameter int MAX_BURSTS = 64
) (
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               det_clk,
  input  logic                               dem_clk,
  input  logic                               canc_clk,
  input  int                                 newest_abs,
  input  int                                 det_latency,

  // detector
  input  logic                               det_start,
  input  logic [1:0]                         det_chan,
  input  logic [HIST_INDEX_BITS-1:0]         det_win_first,
  input  logic [HIST_INDEX_BITS-1:0]         det_win_count,
  output logic                               det_query_valid,
  output logic [HIST_INDEX_BITS-1:0]         det_query_start,
  output logic                               det_query_second,
  input  logic                               det_query_excluded,
  output logic                               det_done,
  output logic [1:0]                         det_cand_valid,
  output logic [2*HIST_INDEX_BITS-1:0]       det_cand_start,
  output logic [2*FREQ_BITS-1:0]             det_cand_freq,
  output logic [1:0]                         det_cand_polarity,
  output logic [2*4*2*WEIGHT_BITS-1:0]       det_cand_weight,
  output logic [2*16-1:0]                    det_cand_metric,

  // demodulator and decoders
  input  logic                               dem_start,
  input  logic [1:0]                         dem_user_valid,
  input  logic [2*HIST_INDEX_BITS-1:0]       user_start,
  input  logic [1:0]                         engine_chan,
  output logic                               dem_done,
  input  logic                               dec_clear,
  output logic [1:0]                         dec_done,
  output logic [1:0]                         dec_crc_ok,
  output logic [2*PAYLOAD_LEN_BITS-1:0]      dec_payload_len,
  output logic [2*PAYLOAD_BITS-1:0]          dec_payload,
  output logic [2*16-1:0]                    dec_crc,
  output logic [2*10-1:0]                    dec_end_symbol,

  // canceller
  input  logic                               canc_start,
  input  logic [1:0]                         canc_user_mask,
  output logic                               canc_done,

  output int                                 errors
);

  // world of bursts
  int          count;
  int          chan [MAX_BURSTS];
  int          abs_start [MAX_BURSTS];
  int          end_symbol [MAX_BURSTS];
  int          crc [MAX_BURSTS];
  int          length [MAX_BURSTS];
  int          freq [MAX_BURSTS];
  int          metric [MAX_BURSTS];
  int          bad [MAX_BURSTS];
  int          blocker [MAX_BURSTS];
  logic [PAYLOAD_BITS-1:0] payload [MAX_BURSTS];
  bit          cancelled [MAX_BURSTS];
  int          log_file;

  // gated edges seen by each unit
  int det_edges;
  int dem_edges;
  int canc_edges;
  int users [2];

  always @(posedge det_clk) det_edges++;
  always @(posedge dem_clk) dem_edges++;
  always @(posedge canc_clk) canc_edges++;

  function automatic int index_of(int c, int s);
    for (int i = 0; i < count; i++) begin
      if (chan[i] == c && abs_start[i] % 2048 == s && !cancelled[i] && newest_abs >= abs_start[i]
          && newest_abs - abs_start[i] < 2048) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic int signed11(int v);
    v = v & 2047;
    return v >= 1024 ? v - 2048 : v;
  endfunction

  function automatic int abs_value(int v);
    return v < 0 ? -v : v;
  endfunction

  function automatic int words_of(int mask);
    int gap;
    int hi;
    if (mask == 3) begin
      gap = signed11(abs_start[users[1]] - abs_start[users[0]]);
      hi = 4 * end_symbol[users[0]] > gap + 4 * end_symbol[users[1]] ? 4 * end_symbol[users[0]] : gap + 4 * end_symbol[users[1]];
      return hi - (gap < 0 ? gap : 0) + 20;
    end
    return 4 * end_symbol[users[mask == 1 ? 0 : 1]] + 20;
  endfunction

  // Check that a gated unit got an edge in every cycle of its run.
  task automatic tick(ref int edges, input string unit);
    int seen;
    seen = edges;
    @(negedge clk);
    if (edges != seen + 1) begin
      errors++;
      $display("ERROR %s clock missing at t=%0t", unit, $time);
    end
  endtask

  initial begin
    errors = 0;
    det_query_valid = 1'b0;
    det_query_start = '0;
    det_query_second = 1'b0;
    det_done = 1'b0;
    det_cand_valid = '0;
    det_cand_start = '0;
    det_cand_freq = '0;
    det_cand_polarity = '0;
    det_cand_weight = '0;
    det_cand_metric = '0;
    dem_done = 1'b0;
    dec_done = '0;
    dec_crc_ok = '0;
    dec_payload_len = '0;
    dec_payload = '0;
    dec_crc = '0;
    dec_end_symbol = '0;
    canc_done = 1'b0;
  end

  // detector: strongest candidate not excluded, then the strongest partner
  initial begin
    forever begin
      int order [$];
      int first;
      int second;
      int spent;
      bit paired;
      @(negedge clk);
      if (!det_start || rst) continue;
      $fdisplay(log_file, "D %0d %0d %0d", det_chan, det_win_first, det_win_count);
      order.delete();
      for (int i = 0; i < count; i++) begin
        if (chan[i] == det_chan && !cancelled[i] && newest_abs >= abs_start[i] && newest_abs - abs_start[i] < 2048
            && ((abs_start[i] - det_win_first) & 2047) < det_win_count) begin
          order.push_back(i);
        end
      end
      order.sort() with (-metric[item] * 256 + item);
      first = -1;
      second = -1;
      spent = 0;
      paired = 1'b0;
      foreach (order[k]) begin
        if (first < 0) begin
          tick(det_edges, "detector");
          spent++;
          det_query_valid = 1'b1;
          det_query_start = 11'(abs_start[order[k]]);
          det_query_second = 1'b0;
          #1;
          if (!det_query_excluded) first = order[k];
        end
      end
      // Try a first candidate that failed in a pair alone
      if (first >= 0) begin
        tick(det_edges, "detector");
        spent++;
        det_query_valid = 1'b1;
        det_query_start = 11'(abs_start[first]);
        det_query_second = 1'b1;
        #1;
        paired = !det_query_excluded;
      end
      if (paired) begin
        foreach (order[k]) begin
          if (second < 0 && order[k] != first && abs_value(signed11(abs_start[order[k]] - abs_start[first])) < 1024) begin
            tick(det_edges, "detector");
            spent++;
            det_query_valid = 1'b1;
            det_query_start = 11'(abs_start[order[k]]);
            det_query_second = 1'b1;
            #1;
            if (!det_query_excluded) second = order[k];
          end
        end
      end
      tick(det_edges, "detector");
      spent++;
      det_query_valid = 1'b0;
      det_query_start = '0;
      det_query_second = 1'b0;
      while (spent < det_latency) begin
        tick(det_edges, "detector");
        spent++;
      end
      users[0] = first;
      users[1] = second;
      det_cand_valid = {second >= 0, first >= 0};
      for (int u = 0; u < 2; u++) begin
        if (users[u] >= 0) begin
          det_cand_start[u*11 +: 11] = 11'(abs_start[users[u]]);
          det_cand_freq[u*16 +: 16] = 16'(freq[users[u]]);
          det_cand_metric[u*16 +: 16] = 16'(metric[users[u]]);
          det_cand_polarity[u] = users[u][0];
          det_cand_weight[u*96 +: 96] = {4{24'(users[u] * 4099)}};
        end
      end
      det_done = 1'b1;
      $fdisplay(log_file, "U %0d %0d %0d", det_cand_valid, first >= 0 ? abs_start[first] % 2048 : 0,
                second >= 0 ? abs_start[second] % 2048 : 0);
      tick(det_edges, "detector");
      det_done = 1'b0;
    end
  end

  // demodulator and decoders
  initial begin
    forever begin
      int steps;
      int latency;
      bit joint;
      @(negedge clk);
      if (!dem_start || rst) continue;
      if (!dec_clear) begin
        errors++;
        $display("ERROR dec_clear missing with dem_start");
      end
      joint = dem_user_valid == 2'b11;
      for (int u = 0; u < 2; u++) begin
        users[u] = dem_user_valid[u] ? index_of(engine_chan, user_start[u*11 +: 11]) : -1;
      end
      steps = 256;
      if (joint) begin
        steps = 256 + (abs_value(signed11(abs_start[users[1]] - abs_start[users[0]])) + 3) / 4;
      end
      latency = 2 * steps + 20;
      // Hold the last pass's reports until the first clock edge, which
      // clears them, and keep a new report until the next clear, as the
      // frame decoders do.
      for (int t = 1; t <= latency; t++) begin
        tick(dem_edges, "demodulator");
        if (t == 1) begin
          dec_done = '0;
          dec_crc_ok = '0;
        end
        if (t == latency / 2) begin
          for (int u = 0; u < 2; u++) begin
            int i;
            bit ok;
            i = users[u];
            if (i >= 0) begin
              // Bad 3 decodes alone but fails in every joint attempt
              ok = (bad[i] == 0 || (bad[i] == 3 && !joint))
                   && (blocker[i] < 0 || cancelled[blocker[i]] || (joint && blocker[i] == users[1 - u]));
              dec_done[u] = bad[i] != 2;
              dec_crc_ok[u] = ok;
              dec_payload_len[u*8 +: 8] = 8'(length[i]);
              dec_payload[u*PAYLOAD_BITS +: PAYLOAD_BITS] = payload[i];
              dec_crc[u*16 +: 16] = 16'(crc[i]);
              dec_end_symbol[u*10 +: 10] = 10'(end_symbol[i]);
            end
          end
        end
        dem_done = t == latency;
      end
      tick(dem_edges, "demodulator");
      dem_done = 1'b0;
    end
  end

  // canceller
  initial begin
    forever begin
      int latency;
      @(negedge clk);
      if (!canc_start || rst) continue;
      latency = 2 * words_of(canc_user_mask) + 30;
      $fdisplay(log_file, "X %0d", canc_user_mask);
      for (int t = 1; t <= latency; t++) begin
        tick(canc_edges, "canceller");
        canc_done = t == latency;
      end
      for (int u = 0; u < 2; u++) begin
        if (canc_user_mask[u]) cancelled[users[u]] = 1'b1;
      end
      tick(canc_edges, "canceller");
      canc_done = 1'b0;
    end
  end

endmodule
