// Heligoland receiver core

module heligoland_core
  import heligoland_pkg::*;
#(
  parameter int ACS_COUNT = 8
) (
  input  logic             core_clk,
  input  logic             rst_n,
  input  logic [LANES-1:0] lane_clk,
  input  logic [LANES-1:0] lane_data,
  input  logic [LANES-1:0] lane_frame,
  input  logic             spi_clk,
  input  logic             spi_cs_n,
  input  logic             spi_mosi,
  output logic             spi_miso,
  output logic             irq,
  input  logic             scan_en,
  input  logic [7:0]       scan_in,
  output logic [7:0]       scan_out
);

  logic rst;

  // core reset
  reset_sync u_rst_sync (
    .clk(core_clk),
    .rst_n_async(rst_n),
    .rst(rst)
  );

  // scan chains are stitched in the layout
  assign scan_out = 8'd0;

  // lanes
  logic [LANES-1:0]                    lane_rst_req;
  logic [LANES-1:0]                    lane_rst_ack;
  logic [LANES-1:0]                    lane_reset;
  logic [LANES*LANE_PTR_BITS-1:0]      lane_wr_gray;
  logic [LANES*LANE_PTR_BITS-1:0]      lane_rd_gray;
  logic [LANES*LANE_DEPTH*LANE_WORD_BITS-1:0] lane_storage;
  logic [LANES-1:0]                    lane_frame_error_toggle;
  logic [LANES-1:0]                    lane_overflow_toggle;
  logic [LANES-1:0]                    lane_word_valid;
  logic [LANES*LANE_WORD_BITS-1:0]     lane_word;
  logic [LANES-1:0]                    lane_pop;
  logic [LANES-1:0]                    lane_lost;
  logic [LANES-1:0]                    lane_frame_error;
  logic [LANES-1:0]                    lane_overflow;
  logic [LANES-1:0]                    lane_soft_reset;

  lane_rx u_lane0 (
    .lane_clk(lane_clk[0]),
    .scan_en(scan_en),
    .lane_data(lane_data[0]),
    .lane_frame(lane_frame[0]),
    .rst_req_async(lane_rst_req[0]),
    .rst_ack(lane_rst_ack[0]),
    .rd_gray_async(lane_rd_gray[0*LANE_PTR_BITS +: LANE_PTR_BITS]),
    .wr_gray(lane_wr_gray[0*LANE_PTR_BITS +: LANE_PTR_BITS]),
    .storage(lane_storage[0*LANE_DEPTH*LANE_WORD_BITS +: LANE_DEPTH*LANE_WORD_BITS]),
    .frame_error_toggle(lane_frame_error_toggle[0]),
    .overflow_toggle(lane_overflow_toggle[0])
  );

  lane_rx u_lane1 (
    .lane_clk(lane_clk[1]),
    .scan_en(scan_en),
    .lane_data(lane_data[1]),
    .lane_frame(lane_frame[1]),
    .rst_req_async(lane_rst_req[1]),
    .rst_ack(lane_rst_ack[1]),
    .rd_gray_async(lane_rd_gray[1*LANE_PTR_BITS +: LANE_PTR_BITS]),
    .wr_gray(lane_wr_gray[1*LANE_PTR_BITS +: LANE_PTR_BITS]),
    .storage(lane_storage[1*LANE_DEPTH*LANE_WORD_BITS +: LANE_DEPTH*LANE_WORD_BITS]),
    .frame_error_toggle(lane_frame_error_toggle[1]),
    .overflow_toggle(lane_overflow_toggle[1])
  );

  lane_rx u_lane2 (
    .lane_clk(lane_clk[2]),
    .scan_en(scan_en),
    .lane_data(lane_data[2]),
    .lane_frame(lane_frame[2]),
    .rst_req_async(lane_rst_req[2]),
    .rst_ack(lane_rst_ack[2]),
    .rd_gray_async(lane_rd_gray[2*LANE_PTR_BITS +: LANE_PTR_BITS]),
    .wr_gray(lane_wr_gray[2*LANE_PTR_BITS +: LANE_PTR_BITS]),
    .storage(lane_storage[2*LANE_DEPTH*LANE_WORD_BITS +: LANE_DEPTH*LANE_WORD_BITS]),
    .frame_error_toggle(lane_frame_error_toggle[2]),
    .overflow_toggle(lane_overflow_toggle[2])
  );

  lane_rx u_lane3 (
    .lane_clk(lane_clk[3]),
    .scan_en(scan_en),
    .lane_data(lane_data[3]),
    .lane_frame(lane_frame[3]),
    .rst_req_async(lane_rst_req[3]),
    .rst_ack(lane_rst_ack[3]),
    .rd_gray_async(lane_rd_gray[3*LANE_PTR_BITS +: LANE_PTR_BITS]),
    .wr_gray(lane_wr_gray[3*LANE_PTR_BITS +: LANE_PTR_BITS]),
    .storage(lane_storage[3*LANE_DEPTH*LANE_WORD_BITS +: LANE_DEPTH*LANE_WORD_BITS]),
    .frame_error_toggle(lane_frame_error_toggle[3]),
    .overflow_toggle(lane_overflow_toggle[3])
  );

  lane_read u_lane_rd0 (
    .clk(core_clk),
    .rst(rst),
    .soft_reset(lane_soft_reset[0]),
    .scan_en(scan_en),
    .rst_req(lane_rst_req[0]),
    .rst_ack_async(lane_rst_ack[0]),
    .lane_reset(lane_reset[0]),
    .wr_gray_async(lane_wr_gray[0*LANE_PTR_BITS +: LANE_PTR_BITS]),
    .rd_gray(lane_rd_gray[0*LANE_PTR_BITS +: LANE_PTR_BITS]),
    .storage_async(lane_storage[0*LANE_DEPTH*LANE_WORD_BITS +: LANE_DEPTH*LANE_WORD_BITS]),
    .word_valid(lane_word_valid[0]),
    .word(lane_word[0*LANE_WORD_BITS +: LANE_WORD_BITS]),
    .pop(lane_pop[0]),
    .lost(lane_lost[0]),
    .frame_error_toggle_async(lane_frame_error_toggle[0]),
    .overflow_toggle_async(lane_overflow_toggle[0]),
    .frame_error(lane_frame_error[0]),
    .overflow(lane_overflow[0])
  );

  lane_read u_lane_rd1 (
    .clk(core_clk),
    .rst(rst),
    .soft_reset(lane_soft_reset[1]),
    .scan_en(scan_en),
    .rst_req(lane_rst_req[1]),
    .rst_ack_async(lane_rst_ack[1]),
    .lane_reset(lane_reset[1]),
    .wr_gray_async(lane_wr_gray[1*LANE_PTR_BITS +: LANE_PTR_BITS]),
    .rd_gray(lane_rd_gray[1*LANE_PTR_BITS +: LANE_PTR_BITS]),
    .storage_async(lane_storage[1*LANE_DEPTH*LANE_WORD_BITS +: LANE_DEPTH*LANE_WORD_BITS]),
    .word_valid(lane_word_valid[1]),
    .word(lane_word[1*LANE_WORD_BITS +: LANE_WORD_BITS]),
    .pop(lane_pop[1]),
    .lost(lane_lost[1]),
    .frame_error_toggle_async(lane_frame_error_toggle[1]),
    .overflow_toggle_async(lane_overflow_toggle[1]),
    .frame_error(lane_frame_error[1]),
    .overflow(lane_overflow[1])
  );

  lane_read u_lane_rd2 (
    .clk(core_clk),
    .rst(rst),
    .soft_reset(lane_soft_reset[2]),
    .scan_en(scan_en),
    .rst_req(lane_rst_req[2]),
    .rst_ack_async(lane_rst_ack[2]),
    .lane_reset(lane_reset[2]),
    .wr_gray_async(lane_wr_gray[2*LANE_PTR_BITS +: LANE_PTR_BITS]),
    .rd_gray(lane_rd_gray[2*LANE_PTR_BITS +: LANE_PTR_BITS]),
    .storage_async(lane_storage[2*LANE_DEPTH*LANE_WORD_BITS +: LANE_DEPTH*LANE_WORD_BITS]),
    .word_valid(lane_word_valid[2]),
    .word(lane_word[2*LANE_WORD_BITS +: LANE_WORD_BITS]),
    .pop(lane_pop[2]),
    .lost(lane_lost[2]),
    .frame_error_toggle_async(lane_frame_error_toggle[2]),
    .overflow_toggle_async(lane_overflow_toggle[2]),
    .frame_error(lane_frame_error[2]),
    .overflow(lane_overflow[2])
  );

  lane_read u_lane_rd3 (
    .clk(core_clk),
    .rst(rst),
    .soft_reset(lane_soft_reset[3]),
    .scan_en(scan_en),
    .rst_req(lane_rst_req[3]),
    .rst_ack_async(lane_rst_ack[3]),
    .lane_reset(lane_reset[3]),
    .wr_gray_async(lane_wr_gray[3*LANE_PTR_BITS +: LANE_PTR_BITS]),
    .rd_gray(lane_rd_gray[3*LANE_PTR_BITS +: LANE_PTR_BITS]),
    .storage_async(lane_storage[3*LANE_DEPTH*LANE_WORD_BITS +: LANE_DEPTH*LANE_WORD_BITS]),
    .word_valid(lane_word_valid[3]),
    .word(lane_word[3*LANE_WORD_BITS +: LANE_WORD_BITS]),
    .pop(lane_pop[3]),
    .lost(lane_lost[3]),
    .frame_error_toggle_async(lane_frame_error_toggle[3]),
    .overflow_toggle_async(lane_overflow_toggle[3]),
    .frame_error(lane_frame_error[3]),
    .overflow(lane_overflow[3])
  );

  // aligner
  logic                                vec_valid;
  logic                                vec_epoch;
  logic [14:0]                         vec_index;
  logic [LANES*2*LANE_SAMPLE_BITS-1:0] vec_data;
  logic [LANES-1:0]                    lane_active;
  logic                                aligned;
  logic [LANES*8-1:0]                  lane_offset;
  logic                                align_lost;

  aligner u_align (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .lane_reset(lane_reset),
    .lane_lost(lane_lost),
    .word_valid(lane_word_valid),
    .word(lane_word),
    .pop(lane_pop),
    .vec_valid(vec_valid),
    .vec_epoch(vec_epoch),
    .vec_index(vec_index),
    .vec_data(vec_data),
    .lane_active(lane_active),
    .aligned(aligned),
    .lane_offset(lane_offset),
    .align_lost(align_lost)
  );

  // channelizer
  logic [CHANNELS*4-1:0]       chan_select;
  logic                        chan_valid;
  logic                        chan_epoch;
  logic [1:0]                  chan_index;
  logic [1:0]                  chan_ant;
  logic [CHAN_BITS-1:0]        chan_i;
  logic [CHAN_BITS-1:0]        chan_q;
  logic [BINS*POWER_BITS-1:0]  bin_power;

  channelizer u_chan (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .vec_valid(vec_valid),
    .vec_epoch(vec_epoch),
    .vec_data(vec_data),
    .chan_select(chan_select),
    .out_valid(chan_valid),
    .out_epoch(chan_epoch),
    .out_chan(chan_index),
    .out_ant(chan_ant),
    .out_i(chan_i),
    .out_q(chan_q),
    .bin_power(bin_power)
  );

  // resampler
  logic [3:0]                          gain_shift;
  logic                                hist_wr_valid;
  logic [HIST_INDEX_BITS-1:0]          hist_wr_index;
  logic [CHANNELS*HIST_WORD_BITS-1:0]  hist_wr_data;
  logic                                hist_running;
  logic [HIST_INDEX_BITS:0]            hist_filled;
  logic                                slot_tick;
  logic                                slot_error;

  resampler u_resamp (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(chan_valid),
    .in_epoch(chan_epoch),
    .in_chan(chan_index),
    .in_ant(chan_ant),
    .in_i(chan_i),
    .in_q(chan_q),
    .gain_shift(gain_shift),
    .wr_valid(hist_wr_valid),
    .wr_index(hist_wr_index),
    .wr_data(hist_wr_data),
    .running(hist_running),
    .filled(hist_filled),
    .slot_tick(slot_tick),
    .slot_error(slot_error)
  );

  // history
  logic                        eng_req;
  logic                        eng_write;
  logic [1:0]                  eng_chan;
  logic [HIST_INDEX_BITS-1:0]  eng_addr;
  logic [HIST_WORD_BITS-1:0]   eng_wdata;
  logic                        eng_grant;
  logic                        eng_rvalid;
  logic [HIST_WORD_BITS-1:0]   eng_rdata;

  history u_hist (
    .clk(core_clk),
    .rst(rst),
    .wr_valid(hist_wr_valid),
    .wr_index(hist_wr_index),
    .wr_data(hist_wr_data),
    .eng_req(eng_req),
    .eng_write(eng_write),
    .eng_chan(eng_chan),
    .eng_addr(eng_addr),
    .eng_wdata(eng_wdata),
    .eng_grant(eng_grant),
    .eng_rvalid(eng_rvalid),
    .eng_rdata(eng_rdata)
  );

  // engine clocks
  logic det_clock_enable;
  logic dem_clock_enable;
  logic canc_clock_enable;
  logic det_clk;
  logic dem_clk;
  logic canc_clk;

  // Force the gates open in reset so that the gated flops see the reset.
  clock_gate u_cg_det (
    .clk(core_clk),
    .enable(det_clock_enable | rst),
    .test_enable(scan_en),
    .gated_clk(det_clk)
  );

  clock_gate u_cg_dem (
    .clk(core_clk),
    .enable(dem_clock_enable | rst),
    .test_enable(scan_en),
    .gated_clk(dem_clk)
  );

  clock_gate u_cg_canc (
    .clk(core_clk),
    .enable(canc_clock_enable | rst),
    .test_enable(scan_en),
    .gated_clk(canc_clk)
  );

  // engine ports, each unit drives zero while idle
  logic                              det_hist_req;
  logic [1:0]                        det_hist_chan;
  logic [HIST_INDEX_BITS-1:0]        det_hist_addr;
  logic                              dem_hist_req;
  logic [1:0]                        dem_hist_chan;
  logic [HIST_INDEX_BITS-1:0]        dem_hist_addr;
  logic                              canc_hist_req;
  logic                              canc_hist_write;
  logic [1:0]                        canc_hist_chan;
  logic [HIST_INDEX_BITS-1:0]        canc_hist_addr;
  logic [HIST_WORD_BITS-1:0]         canc_hist_wdata;

  assign eng_req = det_hist_req | dem_hist_req | canc_hist_req;
  assign eng_write = canc_hist_write;
  assign eng_chan = det_hist_chan | dem_hist_chan | canc_hist_chan;
  assign eng_addr = det_hist_addr | dem_hist_addr | canc_hist_addr;
  assign eng_wdata = canc_hist_wdata;

  logic                              det_cmul_valid;
  logic                              det_cmul_conj_b;
  logic [4*2*CMUL_IN_BITS-1:0]       det_cmul_a;
  logic [4*2*CMUL_IN_BITS-1:0]       det_cmul_b;
  logic                              dem_cmul_valid;
  logic                              dem_cmul_conj_b;
  logic [4*2*CMUL_IN_BITS-1:0]       dem_cmul_a;
  logic [4*2*CMUL_IN_BITS-1:0]       dem_cmul_b;
  logic                              canc_cmul_valid;
  logic                              canc_cmul_conj_b;
  logic [4*2*CMUL_IN_BITS-1:0]       canc_cmul_a;
  logic [4*2*CMUL_IN_BITS-1:0]       canc_cmul_b;
  logic                              cmul_out_valid;
  logic [4*2*CMUL_OUT_BITS-1:0]      cmul_p;

  // multiplier array
  cmul_array u_cmul (
    .clk(core_clk),
    .rst(rst),
    .in_valid(det_cmul_valid | dem_cmul_valid | canc_cmul_valid),
    .in_conj_b(det_cmul_conj_b | dem_cmul_conj_b | canc_cmul_conj_b),
    .in_a(det_cmul_a | dem_cmul_a | canc_cmul_a),
    .in_b(det_cmul_b | dem_cmul_b | canc_cmul_b),
    .out_valid(cmul_out_valid),
    .out_p(cmul_p)
  );

  // pass sequencer
  logic                              run;
  logic                              det_start;
  logic [1:0]                        det_chan;
  logic [HIST_INDEX_BITS-1:0]        det_win_first;
  logic [HIST_INDEX_BITS-1:0]        det_win_count;
  logic [15:0]                       det_threshold;
  logic                              det_query_valid;
  logic [HIST_INDEX_BITS-1:0]        det_query_start;
  logic                              det_query_second;
  logic                              det_query_excluded;
  logic                              det_done;
  logic [1:0]                        det_cand_valid;
  logic [2*HIST_INDEX_BITS-1:0]      det_cand_start;
  logic [2*FREQ_BITS-1:0]            det_cand_freq;
  logic [1:0]                        det_cand_polarity;
  logic [2*4*2*WEIGHT_BITS-1:0]      det_cand_weight;
  logic [2*16-1:0]                   det_cand_metric;
  logic                              dem_start;
  logic [1:0]                        dem_user_valid;
  logic [2*HIST_INDEX_BITS-1:0]      user_start;
  logic [2*FREQ_BITS-1:0]            user_freq;
  logic [1:0]                        user_polarity;
  logic [2*4*2*WEIGHT_BITS-1:0]      user_weight;
  logic                              dem_done;
  logic [1:0]                        level_valid;
  logic [1:0]                        level_bit;
  logic [2*10-1:0]                   sym_count;
  logic [2*MAX_SYMBOLS-1:0]          sym_levels;
  logic [2*FREQ_BITS-1:0]            dem_track_freq;
  logic                              dec_clear;
  logic [1:0]                        dec_done;
  logic [1:0]                        dec_crc_ok;
  logic [2*PAYLOAD_LEN_BITS-1:0]     dec_payload_len;
  logic [2*PAYLOAD_BITS-1:0]         dec_payload;
  logic [2*16-1:0]                   dec_crc;
  logic [2*10-1:0]                   dec_end_symbol;
  logic                              canc_start;
  logic [1:0]                        canc_user_mask;
  logic                              canc_done;
  logic [1:0]                        engine_chan;
  logic                              msg_push;
  logic                              msg_first;
  logic [3:0]                        msg_words;
  logic [31:0]                       msg_data;
  logic                              pass_max_clear;
  logic [15:0]                       pass_max;
  logic [CHANNELS*16-1:0]            slot_passes;
  logic [31:0]                       msg_count;
  logic [15:0]                       fail_evictions;
  logic [15:0]                       fail_count;

  pass_sequencer u_seq (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .run(run),
    .hist_running(hist_running),
    .hist_written(hist_wr_valid),
    .hist_newest(hist_wr_index),
    .hist_filled(hist_filled),
    .slot_tick(slot_tick),
    .det_clock_enable(det_clock_enable),
    .dem_clock_enable(dem_clock_enable),
    .canc_clock_enable(canc_clock_enable),
    .det_start(det_start),
    .det_chan(det_chan),
    .det_win_first(det_win_first),
    .det_win_count(det_win_count),
    .det_query_valid(det_query_valid),
    .det_query_start(det_query_start),
    .det_query_second(det_query_second),
    .det_query_excluded(det_query_excluded),
    .det_done(det_done),
    .det_cand_valid(det_cand_valid),
    .det_cand_start(det_cand_start),
    .det_cand_freq(det_cand_freq),
    .det_cand_polarity(det_cand_polarity),
    .det_cand_weight(det_cand_weight),
    .det_cand_metric(det_cand_metric),
    .dem_start(dem_start),
    .dem_user_valid(dem_user_valid),
    .user_start(user_start),
    .user_freq(user_freq),
    .user_polarity(user_polarity),
    .user_weight(user_weight),
    .dem_done(dem_done),
    .dem_track_freq(dem_track_freq),
    .dec_clear(dec_clear),
    .dec_done(dec_done),
    .dec_crc_ok(dec_crc_ok),
    .dec_payload_len(dec_payload_len),
    .dec_payload(dec_payload),
    .dec_crc(dec_crc),
    .dec_end_symbol(dec_end_symbol),
    .canc_start(canc_start),
    .canc_user_mask(canc_user_mask),
    .canc_done(canc_done),
    .engine_chan(engine_chan),
    .msg_push(msg_push),
    .msg_first(msg_first),
    .msg_words(msg_words),
    .msg_data(msg_data),
    .pass_max_clear(pass_max_clear),
    .pass_max(pass_max),
    .slot_passes(slot_passes),
    .msg_count(msg_count),
    .fail_evictions(fail_evictions),
    .fail_count(fail_count)
  );

  // burst detector
  burst_detector u_det (
    .clk(det_clk),
    .rst(rst),
    .start(det_start),
    .chan(det_chan),
    .win_first(det_win_first),
    .win_count(det_win_count),
    .threshold(det_threshold),
    .query_valid(det_query_valid),
    .query_start(det_query_start),
    .query_second(det_query_second),
    .query_excluded(det_query_excluded),
    .hist_req(det_hist_req),
    .hist_chan(det_hist_chan),
    .hist_addr(det_hist_addr),
    .hist_grant(eng_grant),
    .hist_rvalid(eng_rvalid),
    .hist_rdata(eng_rdata),
    .cmul_valid(det_cmul_valid),
    .cmul_conj_b(det_cmul_conj_b),
    .cmul_a(det_cmul_a),
    .cmul_b(det_cmul_b),
    .cmul_out_valid(cmul_out_valid),
    .cmul_p(cmul_p),
    .done(det_done),
    .cand_valid(det_cand_valid),
    .cand_start(det_cand_start),
    .cand_freq(det_cand_freq),
    .cand_polarity(det_cand_polarity),
    .cand_weight(det_cand_weight),
    .cand_metric(det_cand_metric)
  );

  // joint demodulator
  joint_demod #(
    .ACS_COUNT(ACS_COUNT)
  ) u_dem (
    .clk(dem_clk),
    .rst(rst),
    .start(dem_start),
    .chan(engine_chan),
    .user_valid(dem_user_valid),
    .user_start(user_start),
    .user_freq(user_freq),
    .user_polarity(user_polarity),
    .user_weight(user_weight),
    .hist_req(dem_hist_req),
    .hist_chan(dem_hist_chan),
    .hist_addr(dem_hist_addr),
    .hist_grant(eng_grant),
    .hist_rvalid(eng_rvalid),
    .hist_rdata(eng_rdata),
    .cmul_valid(dem_cmul_valid),
    .cmul_conj_b(dem_cmul_conj_b),
    .cmul_a(dem_cmul_a),
    .cmul_b(dem_cmul_b),
    .cmul_out_valid(cmul_out_valid),
    .cmul_p(cmul_p),
    .level_valid(level_valid),
    .level_bit(level_bit),
    .done(dem_done),
    .sym_count(sym_count),
    .sym_levels(sym_levels),
    .track_freq(dem_track_freq)
  );

  // frame decoders
  frame_decoder u_dec0 (
    .clk(dem_clk),
    .rst(rst),
    .clear(dec_clear),
    .level_valid(level_valid[0]),
    .level_bit(level_bit[0]),
    .done(dec_done[0]),
    .crc_ok(dec_crc_ok[0]),
    .payload_len(dec_payload_len[0*PAYLOAD_LEN_BITS +: PAYLOAD_LEN_BITS]),
    .payload(dec_payload[0*PAYLOAD_BITS +: PAYLOAD_BITS]),
    .crc(dec_crc[0*16 +: 16]),
    .end_symbol(dec_end_symbol[0*10 +: 10])
  );

  frame_decoder u_dec1 (
    .clk(dem_clk),
    .rst(rst),
    .clear(dec_clear),
    .level_valid(level_valid[1]),
    .level_bit(level_bit[1]),
    .done(dec_done[1]),
    .crc_ok(dec_crc_ok[1]),
    .payload_len(dec_payload_len[1*PAYLOAD_LEN_BITS +: PAYLOAD_LEN_BITS]),
    .payload(dec_payload[1*PAYLOAD_BITS +: PAYLOAD_BITS]),
    .crc(dec_crc[1*16 +: 16]),
    .end_symbol(dec_end_symbol[1*10 +: 10])
  );

  // canceller
  canceller u_canc (
    .clk(canc_clk),
    .rst(rst),
    .start(canc_start),
    .chan(engine_chan),
    .user_mask(canc_user_mask),
    .user_start(user_start),
    .user_freq(dem_track_freq),
    .user_polarity(user_polarity),
    .user_weight(user_weight),
    .sym_count(sym_count),
    .sym_levels(sym_levels),
    .end_symbol(dec_end_symbol),
    .hist_req(canc_hist_req),
    .hist_write(canc_hist_write),
    .hist_chan(canc_hist_chan),
    .hist_addr(canc_hist_addr),
    .hist_wdata(canc_hist_wdata),
    .hist_grant(eng_grant),
    .hist_rvalid(eng_rvalid),
    .hist_rdata(eng_rdata),
    .cmul_valid(canc_cmul_valid),
    .cmul_conj_b(canc_cmul_conj_b),
    .cmul_a(canc_cmul_a),
    .cmul_b(canc_cmul_b),
    .cmul_out_valid(cmul_out_valid),
    .cmul_p(cmul_p),
    .done(canc_done)
  );

  // message FIFO
  logic        msg_pop;
  logic [31:0] msg_head;
  logic [6:0]  msg_level;
  logic [15:0] msg_drops;

  msg_fifo u_msgq (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .push(msg_push),
    .first(msg_first),
    .words(msg_words),
    .push_data(msg_data),
    .pop(msg_pop),
    .head(msg_head),
    .level(msg_level),
    .drop_count(msg_drops)
  );

  // SPI port and registers
  logic        spi_read_toggle;
  logic        spi_commit_toggle;
  logic        spi_req_write;
  logic [6:0]  spi_req_addr;
  logic [31:0] spi_req_wdata;
  logic        spi_resp_toggle;
  logic [31:0] spi_resp_rdata;

  spi_port u_spi (
    .spi_clk(spi_clk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .scan_en(scan_en),
    .read_toggle(spi_read_toggle),
    .commit_toggle(spi_commit_toggle),
    .req_write(spi_req_write),
    .req_addr(spi_req_addr),
    .req_wdata(spi_req_wdata),
    .resp_toggle_async(spi_resp_toggle),
    .resp_rdata_async(spi_resp_rdata)
  );

  registers u_regs (
    .clk(core_clk),
    .rst(rst),
    .read_toggle_async(spi_read_toggle),
    .commit_toggle_async(spi_commit_toggle),
    .req_write_async(spi_req_write),
    .req_addr_async(spi_req_addr),
    .req_wdata_async(spi_req_wdata),
    .resp_toggle(spi_resp_toggle),
    .resp_rdata(spi_resp_rdata),
    .run(run),
    .lane_soft_reset(lane_soft_reset),
    .chan_select(chan_select),
    .gain_shift(gain_shift),
    .det_threshold(det_threshold),
    .pass_max_clear(pass_max_clear),
    .lane_active(lane_active),
    .lane_lost(lane_lost),
    .lane_frame_error(lane_frame_error),
    .lane_overflow(lane_overflow),
    .aligned(aligned),
    .lane_offset(lane_offset),
    .align_lost(align_lost),
    .vec_valid(vec_valid),
    .vec_index(vec_index),
    .vec_data(vec_data),
    .hist_running(hist_running),
    .hist_newest(hist_wr_index),
    .slot_error(slot_error),
    .bin_power(bin_power),
    .pass_max(pass_max),
    .slot_passes(slot_passes),
    .msg_count(msg_count),
    .fail_evictions(fail_evictions),
    .fail_count(fail_count),
    .msg_pop(msg_pop),
    .msg_head(msg_head),
    .msg_level(msg_level),
    .msg_drops(msg_drops),
    .irq(irq)
  );

endmodule
