[options]
mode prove
depth 8

[engines]
smtbmc z3

[script]
read_slang -D FORMAL --top block_gap heligoland_pkg.sv stubs.sv channelizer.sv block_gap.sv
prep -top block_gap

[files]
rtl/heligoland_pkg.sv
rtl/channelizer.sv

[file stubs.sv]
// Free read data in place of the delay-line macro
module sram_256x48 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [47:0] wdata,
  output logic [47:0] rdata
);
  (* anyseq *) logic [47:0] data;
  assign rdata = data;
endmodule

// Ungated clock in place of the clock gate. No gated register lies in the
// fan-in of the block outputs, so the check does not depend on the gating.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);
  assign gated_clk = clk;
endmodule

[file block_gap.sv]
// Block spacing at the channelizer outputs
module block_gap
  import heligoland_pkg::*;
(
  input logic                                clk,
  input logic                                rst,
  input logic                                vec_valid,
  input logic                                vec_epoch,
  input logic [LANES*2*LANE_SAMPLE_BITS-1:0] vec_data,
  input logic [CHANNELS*4-1:0]               chan_select
);
  logic                       out_valid;
  logic                       out_epoch;
  logic [1:0]                 out_chan;
  logic [1:0]                 out_ant;
  logic [CHAN_BITS-1:0]       out_i;
  logic [CHAN_BITS-1:0]       out_q;
  logic [BINS*POWER_BITS-1:0] bin_power;
  logic                       started = 1'b0;
  logic [3:1]                 after_last = '0;
  logic                       after_word = 1'b0;

  channelizer u_chan (
    .clk(clk), .rst(rst), .scan_en(1'b0),
    .vec_valid(vec_valid), .vec_epoch(vec_epoch), .vec_data(vec_data), .chan_select(chan_select),
    .out_valid(out_valid), .out_epoch(out_epoch), .out_chan(out_chan), .out_ant(out_ant),
    .out_i(out_i), .out_q(out_q), .bin_power(bin_power)
  );

  // start from a reset
  always_comb begin
    if (!started) begin
      assume (rst);
    end
  end

  always_ff @(posedge clk) begin
    started <= 1'b1;
    after_word <= out_valid;
    after_last <= {after_last[2:1], out_valid & (out_chan == 2'd3) & (out_ant == 2'd3)};
  end

  // check that words are two cycles apart and a block's last word has no successor for three cycles
  always_comb begin
    if (started) begin
      assert (!(out_valid && after_word));
      assert (!(out_valid && (after_last != '0)));
    end
  end
endmodule
