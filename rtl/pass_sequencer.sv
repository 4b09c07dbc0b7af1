// Pass sequencer

module pass_sequencer
  import heligoland_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               scan_en,
  input  logic                               run,

  // history state
  input  logic                               hist_running,
  input  logic                               hist_written,
  input  logic [HIST_INDEX_BITS-1:0]         hist_newest,
  input  logic [HIST_INDEX_BITS:0]           hist_filled,
  input  logic                               slot_tick,

  // clock-gate enables of the engine units
  output logic                               det_clock_enable,
  output logic                               dem_clock_enable,
  output logic                               canc_clock_enable,

  // detector
  output logic                               det_start,
  output logic [1:0]                         det_chan,
  output logic [HIST_INDEX_BITS-1:0]         det_win_first,
  output logic [HIST_INDEX_BITS-1:0]         det_win_count,
  input  logic                               det_query_valid,
  input  logic [HIST_INDEX_BITS-1:0]         det_query_start,
  input  logic                               det_query_second,
  output logic                               det_query_excluded,
  input  logic                               det_done,
  input  logic [1:0]                         det_cand_valid,
  input  logic [2*HIST_INDEX_BITS-1:0]       det_cand_start,
  input  logic [2*FREQ_BITS-1:0]             det_cand_freq,
  input  logic [1:0]                         det_cand_polarity,
  input  logic [2*4*2*WEIGHT_BITS-1:0]       det_cand_weight,
  input  logic [2*16-1:0]                    det_cand_metric,

  // demodulator and frame decoders
  output logic                               dem_start,
  output logic [1:0]                         dem_user_valid,
  output logic [2*HIST_INDEX_BITS-1:0]       user_start,
  output logic [2*FREQ_BITS-1:0]             user_freq,
  output logic [1:0]                         user_polarity,
  output logic [2*4*2*WEIGHT_BITS-1:0]       user_weight,
  input  logic                               dem_done,
  input  logic [2*FREQ_BITS-1:0]             dem_track_freq,
  output logic                               dec_clear,
  input  logic [1:0]                         dec_done,
  input  logic [1:0]                         dec_crc_ok,
  input  logic [2*PAYLOAD_LEN_BITS-1:0]      dec_payload_len,
  input  logic [2*PAYLOAD_BITS-1:0]          dec_payload,
  input  logic [2*16-1:0]                    dec_crc,
  input  logic [2*10-1:0]                    dec_end_symbol,

  // canceller
  output logic                               canc_start,
  output logic [1:0]                         canc_user_mask,
  input  logic                               canc_done,

  // shared channel of the engine
  output logic [1:0]                         engine_chan,

  // message FIFO
  output logic                               msg_push,
  output logic                               msg_first,
  output logic [3:0]                         msg_words,
  output logic [31:0]                        msg_data,

  // counters
  input  logic                               pass_max_clear,
  output logic [15:0]                        pass_max,
  output logic [CHANNELS*16-1:0]             slot_passes,
  output logic [31:0]                        msg_count,
  output logic [15:0]                        fail_evictions,
  output logic [15:0]                        fail_count
);

  localparam int ENTRIES = 16;
  localparam int IB = HIST_INDEX_BITS;

  // window of starts by age T - s, and the samples a pass needs
  // The canceller rewrites 32 samples ahead of a start and up to 1,040 from
  // it, and about ten samples arrive during a pass. The window keeps both
  // ends of that span clear of the words that the resampler is writing.
  localparam logic [IB-1:0] MAX_AGE = IB'(2000);
  localparam logic [IB-1:0] LEAD = IB'(32);
  localparam logic [IB-1:0] SPAN_AGE = IB'(1039);
  localparam logic [IB:0]   MIN_FILLED = (IB + 1)'(1040 + 32 + 1);

  // Estimate cancellation as 17/8 cycles a word plus a setup, which bounds the
  // canceller's read-modify-write stream. The tail covers the release sweeps.
  localparam int PASS_LIMIT = 6500;
  localparam int CANCEL_SETUP = 64;
  localparam int PASS_TAIL = 40;

  localparam int DUP_SPAN = 8;

  typedef enum logic [3:0] {
    IDLE,
    EXPIRE,
    DETECT,
    DEMOD,
    CHECK,
    FAIL,
    DUP,
    RECENT,
    PUSH,
    NEXT,
    CANCEL,
    RELEASE,
    FINISH
  } state_t;

  state_t state;
  logic [3:0]  step;
  logic        user;
  logic        pass_on;
  logic        written_pending;
  logic [1:0]  chan;
  logic [IB-1:0] newest;
  logic [IB:0]   filled;
  logic [15:0] pass_cycles;
  logic [1:0]  heard;
  logic [1:0]  heard_ok;
  logic        ft_deleted;
  logic        rt_deleted;
  logic        dup_found;
  logic [15:0] slot_count;
  logic [15:0] slot_total;
  logic [1:0]  slot_first_chan;
  logic [15:0] last_total;
  logic [1:0]  last_first_chan;

  logic        last_step;
  logic        pass_ready;
  logic        pass_end;
  logic [IB-1:0] oldest_age;
  logic [1:0]  good;
  logic        joint;

  // fields of the current user
  logic [IB-1:0]               start_u;
  logic [15:0]                 crc_u;
  logic [9:0]                  end_u;
  logic [PAYLOAD_LEN_BITS-1:0] len_u;
  logic [PAYLOAD_BITS-1:0]     payload_u;
  logic [FREQ_BITS-1:0]        freq_u;
  logic [15:0]                 metric_u;
  logic [3:0]                  payload_words;
  logic [3:0]                  words_u;

  // failure table, row 0 takes the input and row 15 holds the oldest
  logic               ft_clk;
  logic               ft_shift;
  logic [ENTRIES-1:0] ft_valid;
  logic [ENTRIES-1:0] ft_alone;
  logic [ENTRIES-1:0] ft_pair;
  logic [1:0]         ft_chan [ENTRIES];
  logic [IB-1:0]      ft_start [ENTRIES];
  logic [ENTRIES-1:0] ft_match;
  logic [IB-1:0]      ft_key;
  logic               ft_full;
  logic               ft_hole;
  logic               ft_delete;
  logic               ft_from_next;
  logic               ft_drop;
  logic               ft_in_valid;
  logic               ft_in_alone;
  logic               ft_in_pair;
  logic               prior_alone;
  logic               prior_pair;
  logic [1:0]         ft_in_chan;
  logic [IB-1:0]      ft_in_start;

  // recent-message table, same order
  logic               rt_clk;
  logic               rt_shift;
  logic [ENTRIES-1:0] rt_valid;
  logic [1:0]         rt_chan [ENTRIES];
  logic [IB-1:0]      rt_start [ENTRIES];
  logic [15:0]        rt_crc [ENTRIES];
  logic               rt_full;
  logic               rt_delete;
  logic               rt_from_next;
  logic               rt_same;
  logic [IB-1:0]      rt_distance;
  logic               rt_in_valid;
  logic [1:0]         rt_in_chan;
  logic [IB-1:0]      rt_in_start;
  logic [15:0]        rt_in_crc;

  // expiry, release and cancellation budget
  logic [IB-1:0] ft_age;
  logic [IB-1:0] rt_age;
  logic [IB-1:0] release_offset;
  logic [12:0]   span_end_u;
  logic          released;
  logic [IB-1:0] user_gap;
  logic [13:0]   span_lo;
  logic [13:0]   span_hi0;
  logic [13:0]   span_hi1;
  logic [13:0]   words_both;
  logic [13:0]   words_0;
  logic [13:0]   words_1;
  logic [16:0]   slack;
  logic [17:0]   cost_both;
  logic [17:0]   cost_0;
  logic [17:0]   cost_1;
  logic          fits_both;
  logic          fits_0;
  logic          fits_1;
  logic          fits_both_q;
  logic          fits_0_q;
  logic          fits_1_q;
  logic [1:0]    cancel_mask;

  // words of the message
  logic [31:0] header_word;
  logic [31:0] payload_word;

  // window and table clocks
  assign last_step = step == 4'd15;
  assign pass_ready = run & hist_running & (filled >= MIN_FILLED);
  assign pass_end = state == FINISH;
  assign oldest_age = (filled > {1'b0, MAX_AGE + LEAD}) ? MAX_AGE : IB'(filled - {1'b0, LEAD} - 1'b1);
  assign joint = &det_cand_valid;
  assign good = det_cand_valid & heard & heard_ok;

  assign ft_shift = (state == EXPIRE) | (state == FAIL) | (state == RELEASE);
  assign rt_shift = (state == EXPIRE) | (state == DUP) | (state == RECENT);

  // Hold the table rows on their own gates, so that a sweep shifts them
  // without a hold multiplexer on every flop.
  clock_gate u_cg_fail (
    .clk(clk),
    .enable(ft_shift | rst),
    .test_enable(scan_en),
    .gated_clk(ft_clk)
  );

  clock_gate u_cg_recent (
    .clk(clk),
    .enable(rt_shift | rst),
    .test_enable(scan_en),
    .gated_clk(rt_clk)
  );

  // select the current user
  assign start_u = user ? det_cand_start[IB +: IB] : det_cand_start[0 +: IB];
  assign freq_u = user ? dem_track_freq[FREQ_BITS +: FREQ_BITS] : dem_track_freq[0 +: FREQ_BITS];
  assign metric_u = user ? det_cand_metric[16 +: 16] : det_cand_metric[0 +: 16];
  assign crc_u = user ? dec_crc[16 +: 16] : dec_crc[0 +: 16];
  assign end_u = user ? dec_end_symbol[10 +: 10] : dec_end_symbol[0 +: 10];
  assign len_u = user ? dec_payload_len[PAYLOAD_LEN_BITS +: PAYLOAD_LEN_BITS] : dec_payload_len[0 +: PAYLOAD_LEN_BITS];
  assign payload_u = user ? dec_payload[PAYLOAD_BITS +: PAYLOAD_BITS] : dec_payload[0 +: PAYLOAD_BITS];
  assign payload_words = 4'(({1'b0, len_u} + 9'd31) >> 5);
  assign words_u = 4'(MSG_HEADER_WORDS) + payload_words;

  // match the failure table within one sample
  assign ft_key = det_clock_enable ? det_query_start : start_u;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_match
    logic [IB-1:0] distance;

    assign distance = ft_start[i] - ft_key + 1'b1;
    assign ft_match[i] = ft_valid[i] & (ft_chan[i] == chan) & (distance <= IB'(2));
  end

  // An entry that failed alone excludes a first candidate, one that failed in
  // a pair a second candidate.
  assign det_query_excluded = det_query_valid & (|(ft_match & (det_query_second ? ft_pair : ft_alone)));

  // age and release tests on the leaving rows
  assign ft_age = newest - ft_start[ENTRIES-1];
  assign rt_age = newest - rt_start[ENTRIES-1];
  assign release_offset = ft_start[ENTRIES-1] - start_u;
  assign span_end_u = {1'b0, end_u, 2'b00} + 13'd8;
  assign released = (ft_chan[ENTRIES-1] == chan) & (release_offset[IB-1] | ({2'b00, release_offset} < span_end_u));

  // pick the failure-table input
  assign ft_full = &(ft_valid & ~ft_match);
  assign ft_hole = ~ft_valid[ENTRIES-1] | ft_match[ENTRIES-1];
  assign ft_delete = (state == FAIL) & ~ft_deleted & (ft_hole | ((step == 4'd0) & ft_full));
  assign ft_from_next = (ft_deleted | ft_delete) & ~last_step;

  always_comb begin
    ft_drop = 1'b0;
    if (state == EXPIRE) begin
      ft_drop = ft_age > MAX_AGE;
    end else if (state == RELEASE) begin
      ft_drop = released;
    end else if (ft_from_next) begin
      ft_drop = ft_match[ENTRIES-2];
    end else begin
      ft_drop = ft_match[ENTRIES-1];
    end
  end

  always_comb begin
    if ((state == FAIL) & last_step) begin
      ft_in_valid = 1'b1;
      ft_in_alone = prior_alone | ~joint;
      ft_in_pair = prior_pair | joint;
      ft_in_chan = chan;
      ft_in_start = start_u;
    end else if (ft_from_next) begin
      ft_in_valid = ft_valid[ENTRIES-2] & ~ft_drop;
      ft_in_alone = ft_alone[ENTRIES-2];
      ft_in_pair = ft_pair[ENTRIES-2];
      ft_in_chan = ft_chan[ENTRIES-2];
      ft_in_start = ft_start[ENTRIES-2];
    end else begin
      ft_in_valid = ft_valid[ENTRIES-1] & ~ft_drop;
      ft_in_alone = ft_alone[ENTRIES-1];
      ft_in_pair = ft_pair[ENTRIES-1];
      ft_in_chan = ft_chan[ENTRIES-1];
      ft_in_start = ft_start[ENTRIES-1];
    end
  end

  // Keep how the replaced entries failed, so that a new failure adds to it
  always_ff @(posedge clk) begin
    if (state == CHECK) begin
      prior_alone <= |(ft_match & ft_alone);
      prior_pair <= |(ft_match & ft_pair);
    end
  end

  always_ff @(posedge ft_clk) begin
    if (rst) begin
      ft_valid <= '0;
      ft_deleted <= 1'b0;
    end else begin
      ft_valid <= {ft_valid[ENTRIES-2:0], ft_in_valid};
      ft_deleted <= (ft_deleted | ft_delete) & ~last_step;
    end
  end

  always_ff @(posedge ft_clk) begin
    ft_alone <= {ft_alone[ENTRIES-2:0], ft_in_alone};
    ft_pair <= {ft_pair[ENTRIES-2:0], ft_in_pair};
    ft_chan[0] <= ft_in_chan;
    ft_start[0] <= ft_in_start;
    for (int i = 1; i < ENTRIES; i++) begin
      ft_chan[i] <= ft_chan[i-1];
      ft_start[i] <= ft_start[i-1];
    end
  end

  // match the recent-message table within two symbols
  // Every decode of a burst starts within three samples of it, so two decodes
  // of one burst lie within six.
  assign rt_distance = rt_start[ENTRIES-1] - start_u + IB'(DUP_SPAN);
  assign rt_same = rt_valid[ENTRIES-1] & (rt_chan[ENTRIES-1] == chan) & (rt_distance <= IB'(2 * DUP_SPAN))
                   & (rt_crc[ENTRIES-1] == crc_u);

  // pick the recent-message table input
  assign rt_full = &rt_valid;
  assign rt_delete = (state == RECENT) & ~rt_deleted & (~rt_valid[ENTRIES-1] | ((step == 4'd0) & rt_full));
  assign rt_from_next = (rt_deleted | rt_delete) & ~last_step;

  always_comb begin
    if ((state == RECENT) & last_step) begin
      rt_in_valid = 1'b1;
      rt_in_chan = chan;
      rt_in_start = start_u;
      rt_in_crc = crc_u;
    end else if (rt_from_next) begin
      rt_in_valid = rt_valid[ENTRIES-2];
      rt_in_chan = rt_chan[ENTRIES-2];
      rt_in_start = rt_start[ENTRIES-2];
      rt_in_crc = rt_crc[ENTRIES-2];
    end else begin
      rt_in_valid = rt_valid[ENTRIES-1] & ~((state == EXPIRE) & (rt_age > MAX_AGE));
      rt_in_chan = rt_chan[ENTRIES-1];
      rt_in_start = rt_start[ENTRIES-1];
      rt_in_crc = rt_crc[ENTRIES-1];
    end
  end

  always_ff @(posedge rt_clk) begin
    if (rst) begin
      rt_valid <= '0;
      rt_deleted <= 1'b0;
    end else begin
      rt_valid <= {rt_valid[ENTRIES-2:0], rt_in_valid};
      rt_deleted <= (rt_deleted | rt_delete) & ~last_step;
    end
  end

  always_ff @(posedge rt_clk) begin
    rt_chan[0] <= rt_in_chan;
    rt_start[0] <= rt_in_start;
    rt_crc[0] <= rt_in_crc;
    for (int i = 1; i < ENTRIES; i++) begin
      rt_chan[i] <= rt_chan[i-1];
      rt_start[i] <= rt_start[i-1];
      rt_crc[i] <= rt_crc[i-1];
    end
  end

  // size the cancellation of each user mask in history words
  assign user_gap = det_cand_start[IB +: IB] - det_cand_start[0 +: IB];
  assign span_lo = user_gap[IB-1] ? {{3{1'b1}}, user_gap} : 14'd0;
  assign span_hi0 = {2'b00, dec_end_symbol[0 +: 10], 2'b00};
  assign span_hi1 = {{3{user_gap[IB-1]}}, user_gap} + {2'b00, dec_end_symbol[10 +: 10], 2'b00};
  assign words_both = (($signed(span_hi0) > $signed(span_hi1)) ? span_hi0 : span_hi1) - span_lo + 14'd20;
  assign words_0 = span_hi0 + 14'd20;
  assign words_1 = {2'b00, dec_end_symbol[10 +: 10], 2'b00} + 14'd20;

  // keep the pass within its cycle limit
  // The fits are registered to cut the path from the counter to the state.
  // They are formed from the count one cycle ahead, which the counter reaches
  // in the next cycle because it runs on every cycle of a pass.
  assign slack = 17'(PASS_LIMIT - CANCEL_SETUP - PASS_TAIL - 1) - {1'b0, pass_cycles};
  assign cost_both = {words_both, 4'd0} + {4'd0, words_both};
  assign cost_0 = {words_0, 4'd0} + {4'd0, words_0};
  assign cost_1 = {words_1, 4'd0} + {4'd0, words_1};
  assign fits_both = ~slack[16] & ({1'b0, cost_both} <= {slack[15:0], 3'd0});
  assign fits_0 = ~slack[16] & ({1'b0, cost_0} <= {slack[15:0], 3'd0});
  assign fits_1 = ~slack[16] & ({1'b0, cost_1} <= {slack[15:0], 3'd0});

  always_ff @(posedge clk) begin
    fits_both_q <= fits_both;
    fits_0_q <= fits_0;
    fits_1_q <= fits_1;
  end

  always_comb begin
    if ((&good) & fits_both_q) begin
      cancel_mask = 2'b11;
    end else if (good[0] & fits_0_q) begin
      cancel_mask = 2'b01;
    end else if (good[1] & fits_1_q) begin
      cancel_mask = 2'b10;
    end else begin
      cancel_mask = 2'b00;
    end
  end

  // pass state machine
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      step <= '0;
      user <= 1'b0;
      pass_on <= 1'b0;
      chan <= '0;
      det_start <= 1'b0;
      dem_start <= 1'b0;
      dec_clear <= 1'b0;
      canc_start <= 1'b0;
      det_clock_enable <= 1'b0;
      dem_clock_enable <= 1'b0;
      canc_clock_enable <= 1'b0;
      canc_user_mask <= '0;
      heard <= '0;
      heard_ok <= '0;
      dup_found <= 1'b0;
      det_win_first <= '0;
      det_win_count <= '0;
    end else begin
      det_start <= 1'b0;
      dem_start <= 1'b0;
      dec_clear <= 1'b0;
      canc_start <= 1'b0;

      case (state)
        IDLE: begin
          if (pass_ready) begin
            pass_on <= 1'b1;
            det_win_first <= newest - oldest_age;
            det_win_count <= oldest_age - SPAN_AGE;
            state <= EXPIRE;
          end else if (written_pending) begin
            state <= EXPIRE;
          end
        end

        EXPIRE: begin
          step <= step + 4'd1;
          if (last_step) begin
            if (pass_on) begin
              det_start <= 1'b1;
              det_clock_enable <= 1'b1;
              state <= DETECT;
            end else begin
              state <= IDLE;
            end
          end
        end

        DETECT: begin
          if (det_done) begin
            det_clock_enable <= 1'b0;
            if (det_cand_valid == 2'b00) begin
              state <= FINISH;
            end else begin
              dem_start <= 1'b1;
              dec_clear <= 1'b1;
              dem_clock_enable <= 1'b1;
              heard <= '0;
              heard_ok <= '0;
              state <= DEMOD;
            end
          end
        end

        // Keep the first report of each decoder, which arrives during
        // demodulation. Skip the clearing cycle, whose reports are still
        // the last pass's, because the decoders clear on its closing edge.
        DEMOD: begin
          for (int u = 0; u < 2; u++) begin
            if (dec_done[u] & ~heard[u] & ~dec_clear) begin
              heard[u] <= 1'b1;
              heard_ok[u] <= dec_crc_ok[u];
            end
          end
          if (dem_done) begin
            dem_clock_enable <= 1'b0;
            user <= 1'b0;
            state <= CHECK;
          end
        end

        CHECK: begin
          if (~det_cand_valid[user]) begin
            state <= NEXT;
          end else if (good[user]) begin
            dup_found <= 1'b0;
            state <= DUP;
          end else begin
            state <= FAIL;
          end
        end

        FAIL: begin
          step <= step + 4'd1;
          if (last_step) begin
            state <= NEXT;
          end
        end

        DUP: begin
          step <= step + 4'd1;
          dup_found <= dup_found | rt_same;
          if (last_step) begin
            state <= (dup_found | rt_same) ? NEXT : RECENT;
          end
        end

        RECENT: begin
          step <= step + 4'd1;
          if (last_step) begin
            state <= PUSH;
          end
        end

        PUSH: begin
          step <= step + 4'd1;
          if (step == words_u - 4'd1) begin
            step <= '0;
            state <= NEXT;
          end
        end

        NEXT: begin
          if (~user) begin
            user <= 1'b1;
            state <= CHECK;
          end else if (cancel_mask != 2'b00) begin
            canc_start <= 1'b1;
            canc_clock_enable <= 1'b1;
            canc_user_mask <= cancel_mask;
            state <= CANCEL;
          end else begin
            state <= FINISH;
          end
        end

        CANCEL: begin
          if (canc_done) begin
            canc_clock_enable <= 1'b0;
            user <= ~canc_user_mask[0];
            state <= RELEASE;
          end
        end

        RELEASE: begin
          step <= step + 4'd1;
          if (last_step) begin
            if (~user & canc_user_mask[1]) begin
              user <= 1'b1;
            end else begin
              state <= FINISH;
            end
          end
        end

        default: begin
          pass_on <= 1'b0;
          chan <= chan + 2'd1;
          state <= IDLE;
        end
      endcase
    end
  end

  // note history writes and sweep the tables after them
  always_ff @(posedge clk) begin
    if (rst) begin
      newest <= '0;
      filled <= '0;
      written_pending <= 1'b0;
    end else begin
      if (hist_written) begin
        newest <= hist_newest;
        filled <= hist_filled;
      end
      if (hist_written) begin
        written_pending <= 1'b1;
      end else if (state == IDLE) begin
        written_pending <= 1'b0;
      end
    end
  end

  // count the cycles of each pass
  always_ff @(posedge clk) begin
    if (rst) begin
      pass_cycles <= '0;
      pass_max <= '0;
    end else begin
      if ((state == IDLE) & pass_ready) begin
        pass_cycles <= 16'd1;
      end else if (pass_on) begin
        pass_cycles <= pass_cycles + 16'd1;
      end
      if (pass_max_clear) begin
        pass_max <= '0;
      end else if (pass_end & (pass_cycles > pass_max)) begin
        pass_max <= pass_cycles;
      end
    end
  end

  // count passes in the slot, and the channel that completes first
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_count <= '0;
      slot_total <= '0;
      slot_first_chan <= '0;
      last_total <= '0;
      last_first_chan <= '0;
    end else if (slot_tick) begin
      slot_count <= slot_count + 16'd1;
      last_total <= slot_total + {15'd0, pass_end};
      last_first_chan <= slot_first_chan;
      slot_total <= '0;
      slot_first_chan <= chan + {1'b0, pass_end};
    end else if (pass_end) begin
      slot_total <= slot_total + 16'd1;
    end
  end

  // Derive each channel's passes from the slot's total, because the passes
  // go round-robin from the channel that completed first.
  for (genvar c = 0; c < CHANNELS; c++) begin : g_slot_passes
    logic [1:0] rank;

    assign rank = 2'(c) - last_first_chan;
    assign slot_passes[c*16 +: 16] = {2'b00, last_total[15:2]} + {15'd0, rank < last_total[1:0]};
  end

  // count messages and failures
  always_ff @(posedge clk) begin
    if (rst) begin
      msg_count <= '0;
      fail_count <= '0;
      fail_evictions <= '0;
    end else begin
      if (msg_push & msg_first) begin
        msg_count <= msg_count + 32'd1;
      end
      if ((state == CHECK) & det_cand_valid[user] & ~good[user]) begin
        fail_count <= fail_count + 16'd1;
      end
      if ((state == FAIL) & (step == 4'd0) & ft_full) begin
        fail_evictions <= fail_evictions + 16'd1;
      end
    end
  end

  // assemble the message words
  always_comb begin
    case (step[1:0])
      2'd0: header_word = {8'hA5, 6'd0, chan, 5'd0, start_u};
      2'd1: header_word = {slot_count, 8'd0, len_u};
      2'd2: header_word = {freq_u, metric_u};
      default: header_word = {crc_u, 13'd0, joint, 1'b0, user};
    endcase
  end

  always_comb begin
    case (step)
      4'd4: payload_word = payload_u[PAYLOAD_BITS-1 -: 32];
      4'd5: payload_word = payload_u[PAYLOAD_BITS-33 -: 32];
      4'd6: payload_word = payload_u[PAYLOAD_BITS-65 -: 32];
      4'd7: payload_word = payload_u[PAYLOAD_BITS-97 -: 32];
      4'd8: payload_word = payload_u[PAYLOAD_BITS-129 -: 32];
      default: payload_word = payload_u[PAYLOAD_BITS-161 -: 32];
    endcase
  end

  assign msg_push = state == PUSH;
  assign msg_first = step == 4'd0;
  assign msg_words = words_u;
  assign msg_data = (step < 4'd4) ? header_word : payload_word;

  // pass the candidates on unchanged
  assign det_chan = chan;
  assign engine_chan = chan;
  assign dem_user_valid = det_cand_valid;
  assign user_start = det_cand_start;
  assign user_freq = det_cand_freq;
  assign user_polarity = det_cand_polarity;
  assign user_weight = det_cand_weight;

endmodule
