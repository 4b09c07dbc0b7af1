[options]
mode prove
depth 1

[engines]
smtbmc yices

[script]
read_slang heligoland_pkg.sv canceller_ref.sv canceller.sv canceller_miter.sv --top canceller_miter
prep -top canceller_miter

[files]
heligoland_pkg.sv
canceller.sv
canceller_miter.sv
canceller_ref.sv
