[options]
mode prove
depth 6
multiclock on

[engines]
smtbmc yices

[script]
read_verilog -formal step_clock.v
read_slang -D FORMAL heligoland_pkg.sv pass_sequencer.sv sequencer_fail_sweep.sv --top sequencer_fail_sweep
prep -top sequencer_fail_sweep

[files]
rtl/heligoland_pkg.sv
rtl/pass_sequencer.sv
tests/formal/sequencer_fail_sweep.sv

[file step_clock.v]
// Clock that toggles on every solver step
// The Verilog reader is used here because it takes the gclk attribute as the
// solver step, so that the gated table clocks are built from a real clock.
module step_clock (
  output reg clk
);
  (* gclk *) wire global_clock;

  initial clk = 1'b0;

  always @(posedge global_clock) begin
    clk <= !clk;
  end
endmodule
