// NRZI, flag, destuffing and CRC decoder

module frame_decoder
  import heligoland_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,

  input  logic                               clear,
  input  logic                               level_valid,
  input  logic                               level_bit,

  output logic                               done,
  output logic                               crc_ok,
  output logic [PAYLOAD_LEN_BITS-1:0]        payload_len,
  output logic [PAYLOAD_BITS-1:0]            payload,
  output logic [15:0]                        crc,
  output logic [9:0]                         end_symbol
);

  localparam logic [15:0] CRC_RESIDUE = 16'hF0B8;
  localparam logic [4:0]  DELAY_BITS = 5'd6;
  localparam logic [4:0]  FULL = 5'd22;

  logic        have_level;
  logic        last_level;
  logic [6:0]  recent;
  logic        in_frame;
  logic [2:0]  ones;
  logic [4:0]  fill;
  logic [15:0] register_crc;
  logic [9:0]  symbol;

  logic        bit_value;
  logic        take;
  logic        end_flag;
  logic        push;
  logic        leave;
  logic        store;
  logic        oldest;
  logic [15:0] crc_next;

  // decode one level
  assign take = level_valid & ~done;
  assign bit_value = level_bit == last_level;
  assign end_flag = take & have_level & in_frame & bit_value & (ones == 3'd5);
  assign push = take & have_level & in_frame & (ones != 3'd5);
  assign leave = push & (fill >= DELAY_BITS);
  assign store = leave & (fill == FULL);
  assign oldest = recent[5];

  // step the FCS register
  always_comb begin
    crc_next = {1'b0, register_crc[15:1]};
    if (register_crc[0] ^ oldest) begin
      crc_next = crc_next ^ 16'h8408;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      have_level <= 1'b0;
      last_level <= 1'b0;
      recent <= 7'd0;
      in_frame <= 1'b0;
      ones <= 3'd0;
      fill <= 5'd0;
      register_crc <= 16'hFFFF;
      symbol <= 10'd1;
      done <= 1'b0;
      payload_len <= '0;
      crc <= 16'd0;
    end else if (take) begin
      have_level <= 1'b1;
      last_level <= level_bit;
      if (!end_flag) begin
        symbol <= symbol + 10'd1;
      end

      // hunt the start flag
      if (have_level && !in_frame) begin
        recent <= {recent[5:0], bit_value};
        if ({recent, bit_value} == 8'h7E) begin
          in_frame <= 1'b1;
        end
      end

      // count ones and drop stuffed zeros
      if (have_level && in_frame) begin
        if (bit_value) begin
          ones <= ones + 3'd1;
        end else begin
          ones <= 3'd0;
        end
      end

      // delay the data by the length of the end flag's head
      if (push) begin
        recent <= {recent[5:0], bit_value};
        if (fill != FULL) begin
          fill <= fill + 5'd1;
        end
      end

      // run the FCS and the CRC window
      if (leave) begin
        register_crc <= crc_next;
        crc <= {oldest, crc[15:1]};
      end
      if (store) begin
        payload_len <= payload_len + 1'b1;
      end

      // close the frame
      if (end_flag) begin
        done <= 1'b1;
      end
    end
  end

  // Read the result from the registers that stop with done, because no
  // level is taken after the end flag and the end flag takes no data.
  assign crc_ok = done && (register_crc == CRC_RESIDUE) && (fill == FULL)
                  && (payload_len <= PAYLOAD_LEN_BITS'(PAYLOAD_BITS));
  assign end_symbol = done ? symbol : 10'd0;

  // Set the ones of the payload in place, the first bit in the top bit.
  // Each place is written once after a clear, so zeros need no write, and a
  // shift register would need a final shift by the unknown length.
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      payload <= '0;
    end else begin
      for (int i = 0; i < PAYLOAD_BITS; i++) begin
        if (take && store && crc[0] && payload_len == PAYLOAD_LEN_BITS'(PAYLOAD_BITS - 1 - i)) begin
          payload[i] <= 1'b1;
        end
      end
    end
  end

endmodule
