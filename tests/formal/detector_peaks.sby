# Burst detector: no peak in the cycle after a peak

[options]
mode prove
depth 3

[engines]
smtbmc yices

[script]
read_slang -D FORMAL heligoland_pkg.sv burst_detector.sv
prep -top burst_detector

[files]
rtl/heligoland_pkg.sv
rtl/burst_detector.sv
