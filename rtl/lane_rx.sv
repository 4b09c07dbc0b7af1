// Lane receiver

module lane_rx
  import heligoland_pkg::*;
(
  input  logic                               lane_clk,
  input  logic                               scan_en,
  input  logic                               lane_data,
  input  logic                               lane_frame,

  // reset handshake with the core
  input  logic                               rst_req_async,
  output logic                               rst_ack,

  // elastic buffer
  input  logic [LANE_PTR_BITS-1:0]           rd_gray_async,
  output logic [LANE_PTR_BITS-1:0]           wr_gray,
  output logic [LANE_DEPTH*LANE_WORD_BITS-1:0] storage,

  // error toggles
  output logic                               frame_error_toggle,
  output logic                               overflow_toggle
);

  localparam int WORD_BITS = 2 * LANE_SAMPLE_BITS;

  logic                         rst;
  logic                         data_in;
  logic                         frame_in;
  logic                         frame_prev;
  logic [4:0]                   bit_count;
  logic                         epoch;
  logic [WORD_BITS-1:0]         shift;
  logic                         word_start;
  logic                         word_last;
  logic                         frame_error;
  logic                         write_pending;
  logic [LANE_PTR_BITS-1:0]     wr_bin;
  logic [LANE_PTR_BITS-1:0]     wr_bin_next;
  logic [LANE_PTR_BITS-1:0]     rd_gray;
  logic                         full;
  logic                         write_row;
  logic [LANE_DEPTH-1:0]        row_enable;
  logic [LANE_DEPTH-1:0]        row_clk;

  // synchronize the reset request, which is also the acknowledgement
  sync_bit u_rst_sync (
    .clk(lane_clk),
    .async_in(rst_req_async),
    .sync_out(rst)
  );

  assign rst_ack = rst;

  // capture the pins
  always_ff @(posedge lane_clk) begin
    data_in <= lane_data;
    frame_in <= lane_frame;
  end

  // decode the frame pin
  // bit_count is the number of bits of the current word taken so far; 0 means
  // no word is open, either after reset or after a framing error.
  assign word_start = frame_in & ~frame_prev;
  assign word_last = ~frame_in & (bit_count == 5'd23);

  always_comb begin
    frame_error = 1'b0;
    if (word_start) begin
      frame_error = (bit_count != 5'd0) && (bit_count != 5'd24);
    end else if (frame_in) begin
      frame_error = (bit_count != 5'd0) && (bit_count != 5'd1);
    end else begin
      frame_error = (bit_count == 5'd24);
    end
  end

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      frame_prev <= 1'b1;
      bit_count <= 5'd0;
      epoch <= 1'b0;
    end else begin
      frame_prev <= frame_in;
      if (word_start) begin
        bit_count <= 5'd1;
        epoch <= 1'b0;
      end else if (frame_error) begin
        bit_count <= 5'd0;
      end else if (frame_in) begin
        if (bit_count == 5'd1) begin
          bit_count <= 5'd2;
          epoch <= 1'b1;
        end
      end else if (bit_count != 5'd0 && bit_count != 5'd24) begin
        bit_count <= bit_count + 5'd1;
      end
    end
  end

  // shift in the bits
  // The rows load the shift register in the cycle after the last bit, when
  // it still holds the whole word. It is cleared in reset while every row
  // clock runs, so the rows load zero without a reset term of their own.
  always_ff @(posedge lane_clk) begin
    if (rst) begin
      shift <= '0;
    end else begin
      shift <= {shift[WORD_BITS-2:0], data_in};
    end
  end

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= word_last;
    end
  end

  // synchronize the read pointer
  for (genvar b = 0; b < LANE_PTR_BITS; b++) begin : g_rd_sync
    sync_bit u_sync (
      .clk(lane_clk),
      .async_in(rd_gray_async[b]),
      .sync_out(rd_gray[b])
    );
  end

  // compare Gray pointers for full
  assign full = (wr_gray == {~rd_gray[LANE_PTR_BITS-1:LANE_PTR_BITS-2], rd_gray[LANE_PTR_BITS-3:0]});
  assign write_row = write_pending & ~full;

  // advance the write pointer, kept in Gray code only
  for (genvar b = 0; b < LANE_PTR_BITS; b++) begin : g_wr_bin
    assign wr_bin[b] = ^wr_gray[LANE_PTR_BITS-1:b];
  end

  assign wr_bin_next = wr_bin + 1'b1;

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      wr_gray <= '0;
    end else if (write_row) begin
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // flip the error toggles
  always_ff @(posedge lane_clk) begin
    if (rst) begin
      frame_error_toggle <= 1'b0;
      overflow_toggle <= 1'b0;
    end else begin
      if (frame_error) begin
        frame_error_toggle <= ~frame_error_toggle;
      end
      if (write_pending & full) begin
        overflow_toggle <= ~overflow_toggle;
      end
    end
  end

  // buffer rows behind clock gates
  for (genvar r = 0; r < LANE_DEPTH; r++) begin : g_row
    assign row_enable[r] = (write_row & (wr_bin[LANE_PTR_BITS-2:0] == (LANE_PTR_BITS-1)'(r))) | rst;

    clock_gate u_gate (
      .clk(lane_clk),
      .enable(row_enable[r]),
      .test_enable(scan_en),
      .gated_clk(row_clk[r])
    );

    logic [LANE_WORD_BITS-1:0] row;

    always_ff @(posedge row_clk[r]) begin
      row <= {epoch, shift};
    end

    assign storage[r*LANE_WORD_BITS +: LANE_WORD_BITS] = row;
  end

endmodule
