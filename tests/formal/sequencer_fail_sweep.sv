// Failure-table deletion inside the failure sweep

module sequencer_fail_sweep
  import heligoland_pkg::*;
(
  input  logic                               rst,
  input  logic                               scan_en,
  input  logic                               run,
  input  logic                               hist_running,
  input  logic                               hist_written,
  input  logic [HIST_INDEX_BITS-1:0]         hist_newest,
  input  logic [HIST_INDEX_BITS:0]           hist_filled,
  input  logic                               slot_tick,
  input  logic                               det_query_valid,
  input  logic [HIST_INDEX_BITS-1:0]         det_query_start,
  input  logic                               det_query_second,
  input  logic                               det_done,
  input  logic [1:0]                         det_cand_valid,
  input  logic [2*HIST_INDEX_BITS-1:0]       det_cand_start,
  input  logic [2*FREQ_BITS-1:0]             det_cand_freq,
  input  logic [1:0]                         det_cand_polarity,
  input  logic [2*4*2*WEIGHT_BITS-1:0]       det_cand_weight,
  input  logic [2*16-1:0]                    det_cand_metric,
  input  logic                               dem_done,
  input  logic [2*FREQ_BITS-1:0]             dem_track_freq,
  input  logic [1:0]                         dec_done,
  input  logic [1:0]                         dec_crc_ok,
  input  logic [2*PAYLOAD_LEN_BITS-1:0]      dec_payload_len,
  input  logic [2*PAYLOAD_BITS-1:0]          dec_payload,
  input  logic [2*16-1:0]                    dec_crc,
  input  logic [2*10-1:0]                    dec_end_symbol,
  input  logic                               canc_done,
  input  logic                               pass_max_clear
);

  logic clk;

  step_clock u_clock (.clk);

  pass_sequencer u_sequencer (
    .clk, .rst, .scan_en, .run, .hist_running, .hist_written, .hist_newest, .hist_filled, .slot_tick,
    .det_clock_enable(), .dem_clock_enable(), .canc_clock_enable(),
    .det_start(), .det_chan(), .det_win_first(), .det_win_count(),
    .det_query_valid, .det_query_start, .det_query_second, .det_query_excluded(),
    .det_done, .det_cand_valid, .det_cand_start, .det_cand_freq, .det_cand_polarity,
    .det_cand_weight, .det_cand_metric,
    .dem_start(), .dem_user_valid(), .user_start(), .user_freq(), .user_polarity(), .user_weight(),
    .dem_done, .dem_track_freq, .dec_clear(), .dec_done, .dec_crc_ok, .dec_payload_len,
    .dec_payload, .dec_crc, .dec_end_symbol,
    .canc_start(), .canc_user_mask(), .canc_done, .engine_chan(),
    .msg_push(), .msg_first(), .msg_words(), .msg_data(),
    .pass_max_clear, .pass_max(), .slot_passes(), .msg_count(), .fail_evictions(), .fail_count()
  );

  // reset on the first edge
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen | rst;
  end

  always_comb begin
    if (!reset_seen) begin
      assume (rst);
    end
  end

  // Check that a sweep's last step with a deletion pending is FAIL's, where
  // the table input is the new entry and ft_from_next is not read. FAIL is
  // the sixth state of the sequencer.
  localparam logic [3:0] FAIL = 4'd5;

  always_comb begin
    if (reset_seen) begin
      assert (!u_sequencer.ft_deleted || u_sequencer.state == FAIL);
      if ((u_sequencer.ft_deleted | u_sequencer.ft_delete) & u_sequencer.last_step) begin
        assert (u_sequencer.state == FAIL);
        assert (u_sequencer.ft_in_valid);
        assert (u_sequencer.ft_in_alone == (u_sequencer.prior_alone | ~u_sequencer.joint));
        assert (u_sequencer.ft_in_pair == (u_sequencer.prior_pair | u_sequencer.joint));
        assert (u_sequencer.ft_in_chan == u_sequencer.chan);
        assert (u_sequencer.ft_in_start == u_sequencer.start_u);
      end
    end
  end

endmodule

// Clock gate as the latch and gate of the library cell
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic enable_latched;

  always_latch begin
    if (!clk) begin
      enable_latched = enable | test_enable;
    end
  end

  assign gated_clk = clk & enable_latched;

endmodule
