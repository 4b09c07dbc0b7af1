// Lane and aligner testbench

`timescale 1ps/1ps

module tb_lanes;
  import heligoland_pkg::*;

  localparam int EPOCH = 100;
  localparam int CORE_HALF = 5000;
  localparam int SAMPLE_PS = 2500000;

  logic                                       clk = 1'b0;
  logic                                       rst = 1'b1;
  logic [LANES-1:0]                           soft_reset = '0;
  logic [LANES-1:0]                           lane_clk;
  logic [LANES-1:0]                           lane_data;
  logic [LANES-1:0]                           lane_frame;
  logic [LANES-1:0]                           clock_on = '1;
  logic [LANES-1:0]                           rst_req;
  logic [LANES-1:0]                           rst_ack;
  logic [LANES-1:0]                           lane_reset;
  logic [LANES*LANE_PTR_BITS-1:0]             wr_gray;
  logic [LANES*LANE_PTR_BITS-1:0]             rd_gray;
  logic [LANES*LANE_DEPTH*LANE_WORD_BITS-1:0] storage;
  logic [LANES-1:0]                           frame_toggle;
  logic [LANES-1:0]                           overflow_toggle;
  logic [LANES-1:0]                           word_valid;
  logic [LANES*LANE_WORD_BITS-1:0]            word;
  logic [LANES-1:0]                           pop;
  logic [LANES-1:0]                           lost;
  logic [LANES-1:0]                           frame_error;
  logic [LANES-1:0]                           overflow;
  logic                                       vec_valid;
  logic                                       vec_epoch;
  logic [14:0]                                vec_index;
  logic [LANES*2*LANE_SAMPLE_BITS-1:0]        vec_data;
  logic [LANES-1:0]                           lane_active;
  logic                                       aligned;
  logic [LANES*8-1:0]                         lane_offset;
  logic                                       align_lost;

  // scenario settings from the command line
  int delay [LANES];
  int phase [LANES];
  int corrupt_lane = -1;
  int corrupt_word = 0;
  int corrupt_bit = 10;
  int lead_ps = 0;
  int skip_lane = -1;
  int skip_word = 0;
  int seed = 1;
  int run_us = 2000;
  int fd;

  always #(CORE_HALF) clk = ~clk;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic gen_clk = 1'b0;
    int drift = 0;

    assign lane_clk[k] = gen_clk & clock_on[k];

    // run the forwarded clock, 24 bits per 250 core cycles, with a bounded drift
    // The corrupted lane can also gain lead_ps over the two words from its
    // corrupted word, which moves its next write across a core clock edge.
    initial begin
      int step;
      int bit_count;
      bit_count = 0;
      #1;
      #(phase[k]);
      forever begin
        step = (bit_count % 3 == 2) ? 104166 : 104167;
        if (k == corrupt_lane && bit_count >= 24 * corrupt_word && bit_count < 24 * (corrupt_word + 2)) begin
          step -= lead_ps / 48;
        end
        if (($urandom % 8) == 0) begin
          if (drift < 3000 && ($urandom % 2) == 0) begin
            step += 40;
            drift += 40;
          end else if (drift > -3000) begin
            step -= 40;
            drift -= 40;
          end
        end
        #(step / 2) gen_clk = 1'b1;
        #(step - step / 2) gen_clk = 1'b0;
        bit_count++;
      end
    end

    // send sample words, launched on the falling edge
    initial begin
      int slot;
      int position;
      int index;
      int epoch_number;
      logic [23:0] bits;
      lane_data[k] = 1'b0;
      lane_frame[k] = 1'b0;
      slot = 0;
      position = 0;
      forever begin
        @(negedge gen_clk);
        index = (slot - delay[k] - 8 + 1000 * EPOCH) % EPOCH;
        epoch_number = (slot - delay[k] - 8 + 1000 * EPOCH) / EPOCH;
        if (k == skip_lane && slot >= skip_word) begin
          index = (slot + 1 - delay[k] - 8 + 1000 * EPOCH) % EPOCH;
          epoch_number = (slot + 1 - delay[k] - 8 + 1000 * EPOCH) / EPOCH;
        end
        bits = {index[11:0], k[1:0], epoch_number[3:0], index[17:12]};
        lane_data[k] = bits[23 - position];
        lane_frame[k] = (position == 0) || (position == 1 && index == 0);
        if (k == corrupt_lane && slot == corrupt_word && position == corrupt_bit) begin
          lane_frame[k] = 1'b1;
        end
        position++;
        if (position == 24) begin
          position = 0;
          slot++;
        end
      end
    end

    lane_rx u_rx (
      .lane_clk(lane_clk[k]),
      .scan_en(1'b0),
      .lane_data(lane_data[k]),
      .lane_frame(lane_frame[k]),
      .rst_req_async(rst_req[k]),
      .rst_ack(rst_ack[k]),
      .rd_gray_async(rd_gray[k*LANE_PTR_BITS +: LANE_PTR_BITS]),
      .wr_gray(wr_gray[k*LANE_PTR_BITS +: LANE_PTR_BITS]),
      .storage(storage[k*LANE_DEPTH*LANE_WORD_BITS +: LANE_DEPTH*LANE_WORD_BITS]),
      .frame_error_toggle(frame_toggle[k]),
      .overflow_toggle(overflow_toggle[k])
    );

    lane_read u_rd (
      .clk(clk),
      .rst(rst),
      .soft_reset(soft_reset[k]),
      .scan_en(1'b0),
      .rst_req(rst_req[k]),
      .rst_ack_async(rst_ack[k]),
      .lane_reset(lane_reset[k]),
      .wr_gray_async(wr_gray[k*LANE_PTR_BITS +: LANE_PTR_BITS]),
      .rd_gray(rd_gray[k*LANE_PTR_BITS +: LANE_PTR_BITS]),
      .storage_async(storage[k*LANE_DEPTH*LANE_WORD_BITS +: LANE_DEPTH*LANE_WORD_BITS]),
      .word_valid(word_valid[k]),
      .word(word[k*LANE_WORD_BITS +: LANE_WORD_BITS]),
      .pop(pop[k]),
      .lost(lost[k]),
      .frame_error_toggle_async(frame_toggle[k]),
      .overflow_toggle_async(overflow_toggle[k]),
      .frame_error(frame_error[k]),
      .overflow(overflow[k])
    );
  end

  aligner #(
    .EPOCH_SAMPLES(EPOCH)
  ) u_align (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .lane_reset(lane_reset),
    .lane_lost(lost),
    .word_valid(word_valid),
    .word(word),
    .pop(pop),
    .vec_valid(vec_valid),
    .vec_epoch(vec_epoch),
    .vec_index(vec_index),
    .vec_data(vec_data),
    .lane_active(lane_active),
    .aligned(aligned),
    .lane_offset(lane_offset),
    .align_lost(align_lost)
  );

  // log vectors and events for the checker
  longint cycle = 0;
  logic [LANES-1:0] active_seen = '0;
  logic [LANES-1:0] lost_seen = '0;
  logic [LANES-1:0] reset_seen = '0;
  logic [LANES*LANE_PTR_BITS-1:0] wr_gray_seen = '0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (vec_valid) begin
      $fdisplay(fd, "V %0d %0d %0d %h %h", cycle, vec_index, vec_epoch, lane_active, vec_data);
    end
    if (lane_active != active_seen || lost != lost_seen || lane_reset != reset_seen) begin
      $fdisplay(fd, "S %0d %h %h %h %h", cycle, lane_active, lost, lane_offset, lane_reset);
      active_seen <= lane_active;
      lost_seen <= lost;
      reset_seen <= lane_reset;
    end
    for (int k = 0; k < LANES; k++) begin
      if (frame_error[k]) $fdisplay(fd, "F %0d %0d", cycle, k);
      if (overflow[k]) $fdisplay(fd, "O %0d %0d", cycle, k);
    end
    if (align_lost) $fdisplay(fd, "L %0d", cycle);
    for (int k = 0; k < LANES; k++) begin
      if (wr_gray[k*LANE_PTR_BITS +: LANE_PTR_BITS] != wr_gray_seen[k*LANE_PTR_BITS +: LANE_PTR_BITS]) begin
        $fdisplay(fd, "W %0d %0d", cycle, k);
      end
    end
    wr_gray_seen <= wr_gray;
  end

  // run the scenario
  initial begin
    string log_name;
    int stop_lane;
    int stop_at_us;
    int stop_for_us;
    int hold_lane;
    int release_at_us;
    int reset_at_us;
    int late_lane;
    int late_us;
    int reset_all_at_us;
    for (int k = 0; k < LANES; k++) begin
      delay[k] = 0;
      phase[k] = 0;
      void'($value$plusargs($sformatf("delay%0d=%%d", k), delay[k]));
      void'($value$plusargs($sformatf("phase%0d=%%d", k), phase[k]));
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("run_us=%d", run_us));
    void'($value$plusargs("corrupt_lane=%d", corrupt_lane));
    void'($value$plusargs("corrupt_word=%d", corrupt_word));
    void'($value$plusargs("corrupt_bit=%d", corrupt_bit));
    void'($value$plusargs("lead_ps=%d", lead_ps));
    void'($value$plusargs("skip_lane=%d", skip_lane));
    void'($value$plusargs("skip_word=%d", skip_word));
    stop_lane = -1;
    hold_lane = -1;
    late_lane = -1;
    late_us = 0;
    stop_at_us = 0;
    stop_for_us = 0;
    release_at_us = 0;
    reset_at_us = 0;
    reset_all_at_us = -1;
    void'($value$plusargs("stop_lane=%d", stop_lane));
    void'($value$plusargs("stop_at_us=%d", stop_at_us));
    void'($value$plusargs("stop_for_us=%d", stop_for_us));
    void'($value$plusargs("reset_at_us=%d", reset_at_us));
    void'($value$plusargs("hold_lane=%d", hold_lane));
    void'($value$plusargs("release_at_us=%d", release_at_us));
    void'($value$plusargs("reset_all_at_us=%d", reset_all_at_us));
    if (!$value$plusargs("log=%s", log_name)) log_name = "lanes.log";
    void'($urandom(seed));
    fd = $fopen(log_name, "w");
    if (hold_lane >= 0) soft_reset[hold_lane] = 1'b1;
    if ($value$plusargs("late_lane=%d", late_lane)) begin
      clock_on[late_lane] = 1'b0;
      void'($value$plusargs("late_us=%d", late_us));
    end
    #(3000000);
    @(posedge clk) rst <= 1'b0;
    fork
      if (stop_lane >= 0) begin
        #(longint'(stop_at_us) * 1000000);
        $fdisplay(fd, "X %0d stop %0d", cycle, stop_lane);
        clock_on[stop_lane] = 1'b0;
        #(longint'(stop_for_us) * 1000000);
        clock_on[stop_lane] = 1'b1;
        $fdisplay(fd, "X %0d restart %0d", cycle, stop_lane);
        #(longint'(reset_at_us) * 1000000);
        @(posedge clk) soft_reset[stop_lane] <= 1'b1;
        #(2000000);
        @(posedge clk) soft_reset[stop_lane] <= 1'b0;
        $fdisplay(fd, "X %0d soft_reset_done %0d", cycle, stop_lane);
      end
      if (hold_lane >= 0) begin
        #(longint'(release_at_us) * 1000000);
        @(posedge clk) soft_reset[hold_lane] <= 1'b0;
        $fdisplay(fd, "X %0d release %0d", cycle, hold_lane);
      end
      if (late_lane >= 0) begin
        #(longint'(late_us) * 1000000 - 3000000);
        clock_on[late_lane] = 1'b1;
        $fdisplay(fd, "X %0d clock_start %0d", cycle, late_lane);
      end
      if (reset_all_at_us >= 0) begin
        #(longint'(reset_all_at_us) * 1000000);
        @(posedge clk) soft_reset <= '1;
        $fdisplay(fd, "X %0d reset_all", cycle);
        #(2000000);
        @(posedge clk) soft_reset <= '0;
      end
    join_none
    #(longint'(run_us) * 1000000);
    $fclose(fd);
    $finish;
  end

endmodule
