// Register file and interrupt

module registers
  import heligoland_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,

  // SPI requests, asynchronous
  input  logic                               read_toggle_async,
  input  logic                               commit_toggle_async,
  input  logic                               req_write_async,
  input  logic [6:0]                         req_addr_async,
  input  logic [31:0]                        req_wdata_async,
  output logic                               resp_toggle,
  output logic [31:0]                        resp_rdata,

  // control
  output logic                               run,
  output logic [LANES-1:0]                   lane_soft_reset,
  output logic [CHANNELS*4-1:0]              chan_select,
  output logic [3:0]                         gain_shift,
  output logic [15:0]                        det_threshold,
  output logic                               pass_max_clear,

  // lane and aligner status
  input  logic [LANES-1:0]                   lane_active,
  input  logic [LANES-1:0]                   lane_lost,
  input  logic [LANES-1:0]                   lane_frame_error,
  input  logic [LANES-1:0]                   lane_overflow,
  input  logic                               aligned,
  input  logic [LANES*8-1:0]                 lane_offset,
  input  logic                               align_lost,

  // aligned samples for the capture registers
  input  logic                               vec_valid,
  input  logic [14:0]                        vec_index,
  input  logic [LANES*2*LANE_SAMPLE_BITS-1:0] vec_data,

  // history and engine status
  input  logic                               hist_running,
  input  logic [HIST_INDEX_BITS-1:0]         hist_newest,
  input  logic                               slot_error,
  input  logic [BINS*POWER_BITS-1:0]         bin_power,
  input  logic [15:0]                        pass_max,
  input  logic [CHANNELS*16-1:0]             slot_passes,
  input  logic [31:0]                        msg_count,
  input  logic [15:0]                        fail_evictions,
  input  logic [15:0]                        fail_count,

  // message FIFO
  output logic                               msg_pop,
  input  logic [31:0]                        msg_head,
  input  logic [6:0]                         msg_level,
  input  logic [15:0]                        msg_drops,

  output logic                               irq
);

  localparam int SAMPLE_BITS = 2 * LANE_SAMPLE_BITS;
  localparam int IRQ_BITS = 7;

  // interrupt bits
  localparam int IRQ_MESSAGE = 0;
  localparam int IRQ_LANE_LOST = 1;
  localparam int IRQ_FRAME_ERROR = 2;
  localparam int IRQ_OVERFLOW = 3;
  localparam int IRQ_SLOT_ERROR = 4;
  localparam int IRQ_ALIGN_LOST = 5;
  localparam int IRQ_DROPPED = 6;

  logic                  read_sync;
  logic                  commit_sync;
  logic                  read_seen;
  logic                  commit_seen;
  logic [1:0]            settle;
  logic                  blocked;
  logic                  read_pending;
  logic                  commit_pending;
  logic                  held_write;
  logic [6:0]            held_addr;
  logic [31:0]           held_wdata;
  logic                  msg_held;
  logic                  write_strobe;

  logic [IRQ_BITS-1:1]   irq_sticky;
  logic [IRQ_BITS-1:0]   irq_status;
  logic [IRQ_BITS-1:0]   irq_enable;
  logic [IRQ_BITS-1:1]   irq_events;
  logic [LANES-1:0]      lane_lost_prev;
  logic                  drops_lsb_prev;
  logic [LANES*8-1:0]    lane_errors;
  logic [31:0]           scratch;
  logic [14:0]           capture_index;
  logic                  capture_done;
  logic [LANES*SAMPLE_BITS-1:0] capture_data;
  logic [31:0]           read_value;

  // toggle synchronizers
  sync_bit u_read_sync (
    .clk(clk),
    .async_in(read_toggle_async),
    .sync_out(read_sync)
  );

  sync_bit u_commit_sync (
    .clk(clk),
    .async_in(commit_toggle_async),
    .sync_out(commit_sync)
  );

  // Hold off requests for two cycles after reset, so that a toggle that
  // changed in the last cycle of reset, and is still in the synchronizer,
  // is absorbed like the ones before it.
  always_ff @(posedge clk) begin
    if (rst) begin
      settle <= 2'b11;
    end else begin
      settle <= {settle[0], 1'b0};
    end
  end

  assign blocked = rst | settle[1];

  // Load the last-seen toggles from the synchronizers on every cycle. A
  // change counts as a request only when not blocked, so a frame that ended
  // before or during reset is never carried out.
  always_ff @(posedge clk) begin
    read_seen <= read_sync;
    commit_seen <= commit_sync;
  end

  // Flag the request stage by condition rather than by the compare's value,
  // so that toggles still unknown from power-up start nothing in a
  // four-state simulation.
  always_ff @(posedge clk) begin
    read_pending <= 1'b0;
    commit_pending <= 1'b0;
    if (!blocked && read_sync != read_seen) begin
      read_pending <= 1'b1;
    end
    if (!blocked && commit_sync != commit_seen) begin
      commit_pending <= 1'b1;
    end
  end

  // Sample the held request only after its toggle has been synchronized.
  always_ff @(posedge clk) begin
    if (!blocked && read_sync != read_seen) begin
      held_addr <= req_addr_async;
    end
    if (!blocked && commit_sync != commit_seen) begin
      held_write <= req_write_async;
      held_addr <= req_addr_async;
      held_wdata <= req_wdata_async;
    end
  end

  assign write_strobe = commit_pending & held_write;

  // read response
  always_ff @(posedge clk) begin
    if (blocked) begin
      resp_rdata <= '0;
      msg_held <= 1'b0;
    end else if (read_pending) begin
      resp_rdata <= read_value;
      msg_held <= held_addr == REG_MSG_DATA && msg_level != '0;
    end
  end

  // Flip the response toggle one cycle after the last-seen copy, together
  // with the read data that it qualifies.
  always_ff @(posedge clk) begin
    resp_toggle <= read_seen;
  end

  // FIFO pop at the end of a read frame
  assign msg_pop = commit_pending & ~held_write & msg_held;

  // PASS_MAX clear
  assign pass_max_clear = write_strobe && held_addr == REG_PASS_MAX;

  // control registers
  always_ff @(posedge clk) begin
    if (rst) begin
      run <= 1'b1;
      lane_soft_reset <= '0;
      irq_enable <= '0;
      chan_select <= CHAN_SELECT_RESET;
      gain_shift <= RESAMP_GAIN_RESET;
      det_threshold <= DET_THRESHOLD_RESET;
      scratch <= '0;
    end else if (write_strobe) begin
      case (held_addr)
        REG_CTRL: begin
          run <= held_wdata[0];
          lane_soft_reset <= held_wdata[7:4];
        end
        REG_IRQ_ENABLE: irq_enable <= held_wdata[IRQ_BITS-1:0];
        REG_CHAN_SELECT: chan_select <= held_wdata[15:0];
        REG_RESAMP_GAIN: gain_shift <= held_wdata[3:0];
        REG_DET_THRESHOLD: det_threshold <= held_wdata[15:0];
        REG_SCRATCH: scratch <= held_wdata;
        default: ;
      endcase
    end
  end

  // interrupt events
  assign irq_events[IRQ_LANE_LOST] = |(lane_lost & ~lane_lost_prev);
  assign irq_events[IRQ_FRAME_ERROR] = |lane_frame_error;
  assign irq_events[IRQ_OVERFLOW] = |lane_overflow;
  assign irq_events[IRQ_SLOT_ERROR] = slot_error;
  assign irq_events[IRQ_ALIGN_LOST] = align_lost;
  assign irq_events[IRQ_DROPPED] = msg_drops[0] ^ drops_lsb_prev;

  // Let a new event win over a write-one-to-clear in the same cycle, so
  // that no event goes unreported.
  always_ff @(posedge clk) begin
    if (rst) begin
      irq_sticky <= '0;
      lane_lost_prev <= '0;
      drops_lsb_prev <= 1'b0;
    end else begin
      if (write_strobe && held_addr == REG_IRQ_STATUS) begin
        irq_sticky <= (irq_sticky & ~held_wdata[IRQ_BITS-1:1]) | irq_events;
      end else begin
        irq_sticky <= irq_sticky | irq_events;
      end
      lane_lost_prev <= lane_lost;
      drops_lsb_prev <= msg_drops[0];
    end
  end

  assign irq_status[IRQ_MESSAGE] = msg_level != '0;
  assign irq_status[IRQ_BITS-1:1] = irq_sticky;

  // interrupt output
  always_ff @(posedge clk) begin
    if (rst) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status & irq_enable);
    end
  end

  // framing error counts, saturating
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_errors <= '0;
    end else begin
      for (int k = 0; k < LANES; k++) begin
        if (lane_frame_error[k] && lane_errors[8*k +: 8] != 8'hFF) begin
          lane_errors[8*k +: 8] <= lane_errors[8*k +: 8] + 8'd1;
        end
      end
    end
  end

  // capture index and done
  always_ff @(posedge clk) begin
    if (rst) begin
      capture_index <= '0;
      capture_done <= 1'b0;
    end else if (write_strobe && held_addr == REG_CAPTURE_INDEX) begin
      capture_index <= held_wdata[14:0];
      capture_done <= 1'b0;
    end else if (vec_valid && vec_index == capture_index) begin
      capture_done <= 1'b1;
    end
  end

  // Capture the samples once per index. The capture registers read as zero
  // until the done bit is set, so they need no reset.
  always_ff @(posedge clk) begin
    if (vec_valid && vec_index == capture_index && !capture_done) begin
      capture_data <= vec_data;
    end
  end

  // read multiplexer
  always_comb begin
    read_value = '0;
    case (held_addr)
      REG_ID: read_value = CHIP_ID;
      REG_CTRL: read_value = {24'd0, lane_soft_reset, 3'd0, run};
      REG_STATUS: read_value = {22'd0, hist_running, aligned, lane_lost, lane_active};
      REG_IRQ_STATUS: read_value = {25'd0, irq_status};
      REG_IRQ_ENABLE: read_value = {25'd0, irq_enable};
      REG_LANE_OFFSET: read_value = lane_offset;
      REG_LANE_ERRORS: read_value = lane_errors;
      REG_CHAN_SELECT: read_value = {16'd0, chan_select};
      REG_RESAMP_GAIN: read_value = {28'd0, gain_shift};
      REG_DET_THRESHOLD: read_value = {16'd0, det_threshold};
      REG_PASS_MAX: read_value = {16'd0, pass_max};
      REG_SLOT_PASSES_01: read_value = slot_passes[31:0];
      REG_SLOT_PASSES_23: read_value = slot_passes[63:32];
      REG_MSG_COUNT: read_value = msg_count;
      REG_DROP_COUNT: read_value = {fail_evictions, msg_drops};
      REG_HIST_INDEX: read_value = {15'd0, hist_running, 5'd0, hist_newest};
      REG_MSG_DATA: read_value = msg_level != '0 ? msg_head : '0;
      REG_MSG_LEVEL: read_value = {25'd0, msg_level};
      REG_SCRATCH: read_value = scratch;
      REG_FAIL_COUNT: read_value = {16'd0, fail_count};
      REG_CAPTURE_INDEX: read_value = {capture_done, 16'd0, capture_index};
      default: ;
    endcase
    if (held_addr[6:4] == REG_POWER_BASE[6:4]) begin
      read_value = {8'd0, bin_power[POWER_BITS*held_addr[3:0] +: POWER_BITS]};
    end
    for (int k = 0; k < LANES; k++) begin
      if (capture_done && held_addr == REG_CAPTURE_LANE0 + 7'(k)) begin
        read_value = {8'd0, capture_data[SAMPLE_BITS*k +: SAMPLE_BITS]};
      end
    end
  end

endmodule
