// Resampler and history index

module resampler
  import heligoland_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               scan_en,

  input  logic                               in_valid,
  input  logic                               in_epoch,
  input  logic [1:0]                         in_chan,
  input  logic [1:0]                         in_ant,
  input  logic [CHAN_BITS-1:0]               in_i,
  input  logic [CHAN_BITS-1:0]               in_q,

  input  logic [3:0]                         gain_shift,

  // one history word for each channel at every resampled sample time
  output logic                               wr_valid,
  output logic [HIST_INDEX_BITS-1:0]         wr_index,
  output logic [CHANNELS*HIST_WORD_BITS-1:0] wr_data,

  // history index state
  output logic                               running,
  output logic [HIST_INDEX_BITS:0]           filled,
  output logic                               slot_tick,
  output logic                               slot_error
);

  localparam int STREAMS = CHANNELS * LANES;
  localparam int LEVEL_BITS = 10;
  localparam int SAMPLE_BITS = 2 * HIST_SAMPLE_BITS;
  localparam int ROW_BITS = CHANNELS * HIST_WORD_BITS;
  localparam logic [7:0] STEP = 8'd125;
  localparam logic [7:0] PERIOD = 8'd192;

  // block plan
  logic                          block_epoch;
  logic [7:0]                    phase;
  logic [7:0]                    phase_second;
  logic [1:0]                    outputs;
  logic [7:0]                    weight [2];
  logic                          first_word;
  logic                          last_word;

  // word pipeline
  logic [4:1]                    stage;
  logic [4:1]                    last_stage;
  logic signed [LEVEL_BITS-1:0]  scaled_i;
  logic signed [LEVEL_BITS-1:0]  scaled_q;
  logic signed [LEVEL_BITS-1:0]  current_i;
  logic signed [LEVEL_BITS-1:0]  current_q;
  logic [2*LEVEL_BITS-1:0]       previous [STREAMS];
  logic                          previous_clk;
  logic signed [LEVEL_BITS:0]    diff_i;
  logic signed [LEVEL_BITS:0]    diff_q;
  logic signed [LEVEL_BITS-1:0]  base_i [2];
  logic signed [LEVEL_BITS-1:0]  base_q [2];
  logic signed [19:0]            product_i;
  logic signed [19:0]            product_q;
  logic [SAMPLE_BITS-1:0]        interpolated;
  logic [2*ROW_BITS-1:0]         row;
  logic                          row_clk;

  // write sequence
  logic [1:0]                    writes_left;
  logic                          second_write;
  logic [HIST_INDEX_BITS-1:0]    next_index;

  // scale a channel word to 10 bits with two fraction bits
  // The level is word / 2^(shift + 2), rounded, so a sample is word / 2^(shift + 4).
  function automatic logic signed [LEVEL_BITS-1:0] scale(input logic [CHAN_BITS-1:0] word, input logic [3:0] shift);
    logic signed [19:0] rounded;
    logic signed [19:0] shifted;
    rounded = 20'(signed'(word)) + (20'sd1 <<< (5'(shift) + 5'd1));
    shifted = rounded >>> (5'(shift) + 5'd2);
    if (shifted > 20'sd511) begin
      scale = 10'sd511;
    end else if (shifted < -20'sd512) begin
      scale = -10'sd512;
    end else begin
      scale = shifted[LEVEL_BITS-1:0];
    end
  endfunction

  // round an interpolated level to an 8-bit sample
  function automatic logic [HIST_SAMPLE_BITS-1:0] to_sample(input logic signed [LEVEL_BITS-1:0] base, input logic signed [19:0] product);
    logic signed [11:0] level;
    logic signed [11:0] rounded;
    level = 12'(base) + 12'(product >>> 8);
    rounded = (level + 12'sd2) >>> 2;
    if (rounded > 12'sd127) begin
      to_sample = 8'd127;
    end else begin
      to_sample = rounded[HIST_SAMPLE_BITS-1:0];
    end
  endfunction

  assign first_word = in_valid & (in_chan == 2'd0) & (in_ant == 2'd0);
  assign last_word = (in_chan == 2'd3) & (in_ant == 2'd3);

  // plan the block's outputs at its first word
  // Each block of 16 words advances the input time by one sample, or 192
  // phase steps, and an output falls every 125 steps, so a block gives one
  // or two outputs. The weight is phase * 4/3, truncated to 8 bits.
  assign phase_second = phase + STEP;

  always_ff @(posedge clk) begin
    if (rst) begin
      block_epoch <= 1'b0;
      outputs <= '0;
      weight[0] <= '0;
      weight[1] <= '0;
    end else if (first_word) begin
      block_epoch <= in_epoch;
      outputs <= ~running ? 2'd0 : (phase_second < PERIOD) ? 2'd2 : 2'd1;
      weight[0] <= 8'((18'(phase) * 18'd683) >> 9);
      weight[1] <= 8'((18'(phase_second) * 18'd683) >> 9);
    end
  end

  // scale the incoming word
  assign scaled_i = scale(in_i, gain_shift);
  assign scaled_q = scale(in_q, gain_shift);

  always_ff @(posedge clk) begin
    if (rst) begin
      stage <= '0;
      last_stage <= '0;
    end else begin
      stage <= {stage[3:1], in_valid};
      last_stage <= {last_stage[3:1], in_valid & last_word};
    end
    if (in_valid) begin
      current_i <= scaled_i;
      current_q <= scaled_q;
    end
  end

  // rotate the previous levels, one entry per channel and antenna
  clock_gate u_previous_gate (
    .clk(clk),
    .enable(stage[1] | rst),
    .test_enable(scan_en),
    .gated_clk(previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    for (int s = 0; s < STREAMS - 1; s++) begin
      previous[s] <= previous[s+1];
    end
    previous[STREAMS-1] <= {current_i, current_q};
  end

  // interpolate each word twice, one output per cycle
  always_ff @(posedge clk) begin
    if (stage[1]) begin
      diff_i <= (LEVEL_BITS+1)'(current_i) - (LEVEL_BITS+1)'(signed'(previous[0][2*LEVEL_BITS-1:LEVEL_BITS]));
      diff_q <= (LEVEL_BITS+1)'(current_q) - (LEVEL_BITS+1)'(signed'(previous[0][LEVEL_BITS-1:0]));
      base_i[0] <= previous[0][2*LEVEL_BITS-1:LEVEL_BITS];
      base_q[0] <= previous[0][LEVEL_BITS-1:0];
    end
    if (stage[2]) begin
      base_i[1] <= base_i[0];
      base_q[1] <= base_q[0];
    end
  end

  always_ff @(posedge clk) begin
    product_i <= 20'(diff_i) * 20'(signed'({1'b0, weight[stage[3]]}));
    product_q <= 20'(diff_q) * 20'(signed'({1'b0, weight[stage[3]]}));
  end

  assign interpolated = {to_sample(base_i[~stage[3]], product_i), to_sample(base_q[~stage[3]], product_q)};

  // collect both rows in one shift register
  // Every word shifts in its first sample and then its second, so after a
  // block the first row lies in the even 16-bit fields and the second in the
  // odd ones. The first write shifts once more, which moves the second row
  // into the even fields, so wr_data always takes the even fields. A block's
  // first word must therefore come three or more cycles after the last word
  // before it, which the channelizer's block spacing gives by far. The row
  // gate stays open in reset and zeros are shifted in, which clears the row
  // in 32 cycles, well inside the shortest core reset.
  clock_gate u_row_gate (
    .clk(clk),
    .enable(stage[3] | stage[4] | (wr_valid & ~second_write) | rst),
    .test_enable(scan_en),
    .gated_clk(row_clk)
  );

  always_ff @(posedge row_clk) begin
    row <= {rst ? '0 : interpolated, row[2*ROW_BITS-1:SAMPLE_BITS]};
  end

  // place antenna A of channel C at bits 64C + 16A
  for (genvar f = 0; f < STREAMS; f++) begin : g_field
    assign wr_data[SAMPLE_BITS*f +: SAMPLE_BITS] = row[2*SAMPLE_BITS*f +: SAMPLE_BITS];
  end

  // write the rows and keep the history index
  always_ff @(posedge clk) begin
    if (rst) begin
      writes_left <= '0;
      second_write <= 1'b0;
      wr_valid <= 1'b0;
      wr_index <= '0;
      next_index <= '0;
      filled <= '0;
      slot_tick <= 1'b0;
      slot_error <= 1'b0;
      running <= 1'b0;
      phase <= '0;
    end else begin
      wr_valid <= 1'b0;
      slot_tick <= 1'b0;
      slot_error <= 1'b0;
      if (stage[4] & last_stage[4]) begin
        writes_left <= outputs;
        second_write <= 1'b0;
      end else if (writes_left != 2'd0) begin
        writes_left <= writes_left - 1'b1;
        second_write <= (writes_left == 2'd1) & (outputs == 2'd2);
        wr_valid <= 1'b1;
        wr_index <= next_index;
        next_index <= next_index + 1'b1;
        slot_tick <= (next_index[9:0] == 10'd1023);
        if (filled != 12'd2048) begin
          filled <= filled + 1'b1;
        end
      end

      // advance the phase once the block's writes are issued
      if (stage[4] & last_stage[4]) begin
        if (outputs == 2'd2) begin
          phase <= phase + STEP + STEP - PERIOD;
        end else if (outputs == 2'd1) begin
          phase <= phase + STEP - PERIOD;
        end
        if (block_epoch) begin
          phase <= '0;
          running <= 1'b1;
        end
      end

      // check the slot boundary at the epoch mark
      if (block_epoch & running & (stage[4] & last_stage[4])) begin
        slot_error <= ((next_index + 11'(outputs)) & 11'd1023) != 11'd0;
      end
    end
  end

endmodule
