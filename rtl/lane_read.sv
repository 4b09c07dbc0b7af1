// Lane read port

module lane_read
  import heligoland_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               soft_reset,
  input  logic                               scan_en,

  // reset handshake with the lane
  output logic                               rst_req,
  input  logic                               rst_ack_async,
  output logic                               lane_reset,

  // elastic buffer
  input  logic [LANE_PTR_BITS-1:0]           wr_gray_async,
  output logic [LANE_PTR_BITS-1:0]           rd_gray,
  input  logic [LANE_DEPTH*LANE_WORD_BITS-1:0] storage_async,

  // head word to the aligner
  output logic                               word_valid,
  output logic [LANE_WORD_BITS-1:0]          word,
  input  logic                               pop,

  // watchdog and error events
  output logic                               lost,
  input  logic                               frame_error_toggle_async,
  input  logic                               overflow_toggle_async,
  output logic                               frame_error,
  output logic                               overflow
);

  localparam int WATCHDOG_CYCLES = 500;

  logic                       reset_request;
  logic                       ack;
  logic                       ack_seen;
  logic [LANE_PTR_BITS-1:0]   wr_gray;
  logic [LANE_PTR_BITS-1:0]   wr_gray_seen;
  logic [LANE_PTR_BITS-1:0]   rd_bin;
  logic [LANE_PTR_BITS-1:0]   rd_bin_next;
  logic                       empty;
  logic                       load;
  logic                       load_clk;
  logic                       armed;
  logic [8:0]                 idle_cycles;
  logic                       frame_error_sync;
  logic                       overflow_sync;
  logic                       frame_error_seen;
  logic                       overflow_seen;

  // reset handshake
  // The request is held until the lane acknowledges it, so a request that is
  // shorter than the lane's synchronizer, or one sent while the lane clock is
  // stopped, still resets the lane once its clock runs.
  sync_bit u_ack_sync (
    .clk(clk),
    .async_in(rst_ack_async),
    .sync_out(ack)
  );

  assign reset_request = rst | soft_reset;

  always_ff @(posedge clk) begin
    rst_req <= reset_request | (lane_reset & ~ack_seen);
  end

  always_ff @(posedge clk) begin
    if (reset_request & ~ack) begin
      ack_seen <= 1'b0;
    end else if (ack) begin
      ack_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_request) begin
      lane_reset <= 1'b1;
    end else if (ack_seen & ~ack & ~rst_req) begin
      lane_reset <= 1'b0;
    end
  end

  // synchronize the write pointer
  for (genvar b = 0; b < LANE_PTR_BITS; b++) begin : g_wr_sync
    sync_bit u_sync (
      .clk(clk),
      .async_in(wr_gray_async[b]),
      .sync_out(wr_gray[b])
    );
  end

  // read the head word
  // Only rows behind the synchronized write pointer are read, and those rows
  // were written at least two core cycles before the pointer arrived here.
  // A lost lane's words are read and dropped, so its buffer raises no
  // overflow while it waits for its soft reset.
  assign empty = (wr_gray == rd_gray);
  assign load = ~empty & (~word_valid | pop | lost);

  for (genvar b = 0; b < LANE_PTR_BITS; b++) begin : g_rd_bin
    assign rd_bin[b] = ^rd_gray[LANE_PTR_BITS-1:b];
  end

  assign rd_bin_next = rd_bin + 1'b1;

  clock_gate u_cg_load (
    .clk(clk),
    .enable(load | lane_reset),
    .test_enable(scan_en),
    .gated_clk(load_clk)
  );

  always_ff @(posedge load_clk) begin
    if (lane_reset) begin
      rd_gray <= '0;
      word <= '0;
    end else begin
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
      word <= storage_async[rd_bin[LANE_PTR_BITS-2:0]*LANE_WORD_BITS +: LANE_WORD_BITS];
    end
  end

  always_ff @(posedge clk) begin
    if (lane_reset) begin
      word_valid <= 1'b0;
    end else if (load) begin
      word_valid <= ~lost;
    end else if (pop) begin
      word_valid <= 1'b0;
    end
  end

  // watch the write pointer and the framing errors
  // The watchdog is armed by the first word after a lane reset, because the
  // lane may take up to two word times to find its first word. A framing
  // error sets lost at once, because the word it drops leaves the pointer
  // still for two word times, which is just the watchdog's limit, and a lane
  // that missed it would run one sample ahead of the others.
  always_ff @(posedge clk) begin
    if (lane_reset) begin
      wr_gray_seen <= '0;
      armed <= 1'b0;
      idle_cycles <= '0;
      lost <= 1'b0;
    end else begin
      wr_gray_seen <= wr_gray;
      if (wr_gray != wr_gray_seen) begin
        armed <= 1'b1;
        idle_cycles <= '0;
      end else if (armed & ~lost) begin
        idle_cycles <= idle_cycles + 1'b1;
      end
      if (idle_cycles == 9'(WATCHDOG_CYCLES - 1) || frame_error) begin
        lost <= 1'b1;
      end
    end
  end

  // detect error toggles
  sync_bit u_frame_error_sync (
    .clk(clk),
    .async_in(frame_error_toggle_async),
    .sync_out(frame_error_sync)
  );

  sync_bit u_overflow_sync (
    .clk(clk),
    .async_in(overflow_toggle_async),
    .sync_out(overflow_sync)
  );

  always_ff @(posedge clk) begin
    frame_error_seen <= frame_error_sync;
    overflow_seen <= overflow_sync;
  end

  always_ff @(posedge clk) begin
    if (lane_reset) begin
      frame_error <= 1'b0;
      overflow <= 1'b0;
    end else begin
      frame_error <= frame_error_sync ^ frame_error_seen;
      overflow <= overflow_sync ^ overflow_seen;
    end
  end

endmodule
