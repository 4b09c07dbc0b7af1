// Power meter writes after a channelizer reset

module chan_power_reset
  import heligoland_pkg::*;
(
  input  logic                                rst,
  input  logic                                scan_en,
  input  logic                                vec_valid,
  input  logic                                vec_epoch,
  input  logic [LANES*2*LANE_SAMPLE_BITS-1:0] vec_data,
  input  logic [CHANNELS*4-1:0]               chan_select
);

  logic clk;

  step_clock u_clock (.clk);

  channelizer u_chan (
    .clk, .rst, .scan_en, .vec_valid, .vec_epoch, .vec_data, .chan_select,
    .out_valid(), .out_epoch(), .out_chan(), .out_ant(), .out_i(), .out_q(), .bin_power()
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

  // follow power_sum and power_delta from a reset to their first load by an arrival
  logic sum_stale = 1'b1;
  logic delta_stale = 1'b1;
  logic cleared = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_stale <= 1'b1;
    end else if (u_chan.arrival) begin
      sum_stale <= 1'b0;
    end
    delta_stale <= sum_stale;
    cleared <= u_chan.arrival;
  end

  // model the meter path of mutant 4 beside the original
  // The mutant shifts square_stage[8] in reset as well. No register ahead of
  // power_sum differs, so arrival and product1 are taken from the original,
  // and so is power_metered, since the meters stay equal while every write
  // checked below takes the same power_delta.
  logic                         mutant_square;
  logic [30:0]                  mutant_sum;
  logic signed [POWER_BITS-1:0] mutant_delta;

  always_ff @(posedge clk) begin
    mutant_square <= u_chan.square_stage[7];
    if (u_chan.arrival) begin
      mutant_sum <= '0;
    end else if (mutant_square) begin
      mutant_sum <= mutant_sum + 31'(u_chan.product1);
    end
    mutant_delta <= POWER_BITS'(($signed({2'b00, mutant_sum[30:8]}) - $signed({2'b00, u_chan.power_metered})) >>> 3);
  end

  // check that an arrival clears power_sum and that no run starts before it
  always_comb begin
    if (reset_seen) begin
      assert (!cleared || (u_chan.power_sum == '0));
      assert (!sum_stale || !u_chan.running);
      assert (!delta_stale || !u_chan.running || (u_chan.step == 7'd0));
    end
  end

  // check that the mutant's path differs only before that load
  always_comb begin
    if (reset_seen && !sum_stale) begin
      assert (mutant_square == u_chan.square_stage[8]);
      assert (mutant_sum == u_chan.power_sum);
    end
    if (reset_seen && !delta_stale) begin
      assert (mutant_delta == u_chan.power_delta);
    end
  end

  // check that every meter write takes the same power_delta in both
  // Only the functional enable is checked. With scan_en high every meter gate
  // opens, and the meters load power_step on every edge.
  for (genvar k = 0; k < BINS; k++) begin : g_meter
    always_comb begin
      if (reset_seen && !rst && u_chan.g_power[k].u_power_gate.enable) begin
        assert (!delta_stale);
        assert (mutant_delta == u_chan.power_delta);
      end
    end
  end

endmodule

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
