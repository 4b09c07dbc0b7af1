[options]
mode prove
depth 6
multiclock on

[engines]
smtbmc yices

[script]
read_slang -D FORMAL heligoland_pkg.sv pass_sequencer.sv sequencer_fail_sweep.sv --top sequencer_fail_sweep
prep -top sequencer_fail_sweep

[files]
rtl/heligoland_pkg.sv
rtl/pass_sequencer.sv
tests/formal/sequencer_fail_sweep.sv
