[options]
mode prove
depth 4
multiclock on

[engines]
smtbmc yices

[script]
read_verilog -formal step_clock.v
read_slang -D FORMAL heligoland_pkg.sv channelizer.sv chan_power_reset.sv --top chan_power_reset
prep -top chan_power_reset

[files]
rtl/heligoland_pkg.sv
rtl/channelizer.sv
tests/formal/chan_power_reset.sv

[file step_clock.v]
// Clock that toggles on every solver step
// The Verilog reader is used here because it takes the gclk attribute as the
// solver step, so that the gated meter clocks are built from a real clock.
module step_clock (
  output reg clk
);
  (* gclk *) wire global_clock;

  initial clk = 1'b0;

  always @(posedge global_clock) begin
    clk <= !clk;
  end
endmodule
