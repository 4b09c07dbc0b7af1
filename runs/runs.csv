run,rtl,effort,stage,synth_cells,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,utilization_pct,record
01,lanes and registers only,low,detailed placement,36439,1.392,0.000,0.469,not routed,not routed,,,01_early_constraints.rst
02,history macros landed,low,detailed placement,,-9.163,-25.321,0.471,not routed,not routed,,,02_scan_input_budget.rst
03,every unit filled,low,detailed placement,84420,0.166,0.000,0.081,not routed,not routed,3946300,57.3,03_lane_corners.rst
04,every unit filled,normal,detailed placement,79084,0.558,0.000,-0.482,not routed,not routed,3959569,56.2,03_lane_corners.rst
05,every unit filled,normal,detailed placement,81163,0.544,0.000,-0.474,not routed,not routed,3994505,56.0,04_equivalence.rst
06,every unit filled,normal,detailed route,79084,0.580,0.000,0.100,38627 tracks over adjusted capacity and 1 edge over its tracks,4114,4037795,57.3,05_routing.rst
07,every unit filled,normal,detailed route,79084,0.873,0.000,0.102,2938 tracks over adjusted capacity and none over tracks,0,4062278,57.4,05_routing.rst
08,every unit filled,normal,GDS with seal ring and fill,81669,0.273,0.000,0.100,2207 tracks over adjusted capacity and none over tracks,0,4061001,57.4,05_routing.rst
09,budget test registered (da37024),normal,GDS with seal ring and fill,81553,0.527,0.000,0.084,2551 tracks over adjusted capacity and none over tracks,0,4066889,57.4,06_first_signoff.rst
10,irq on a 16 mA pad (79cda60),normal,GDS with seal ring and fill,81514,0.188,0.000,0.074,3228 tracks over adjusted capacity and none over tracks,0,4077233,57.6,07_eco.rst
11,run 10 with the ECO stage (82c641c),normal,GDS with seal ring and fill,81514,0.189,0.000,0.047,3228 tracks over adjusted capacity and none over tracks,0,4078826,57.6,07_eco.rst
12,frozen RTL (d5d1a1a),normal,GDS with seal ring and fill after the ECO stage,81679,not yet judged,not yet judged,not yet judged,3261 tracks over adjusted capacity and none over tracks,0,4087644,57.7,09_frozen_rtl.rst
13,frozen RTL (d5d1a1a) with lane tree buffers in their groups (e6ed273),normal,GDS with seal ring and fill after the ECO stage,81679,0.693,0.000,0.073,3143 tracks over adjusted capacity and none over tracks,0,4086314,57.7,09_frozen_rtl.rst
14,frozen RTL (d5d1a1a) with own A_DLY ties (92ee83b) and denser fill (29aa66d),normal,GDS with seal ring and fill after the ECO stage,81679,0.465,0.000,0.089,2249 tracks over adjusted capacity and none over tracks,0,4087339,57.7,10_final_layout.rst
15,canceller tracking (2bfee5f) with clock-gate pins in the ECO stage (c4c0cb9),normal,GDS with seal ring and fill after the ECO stage,86918,0.584,0.000,0.046,2995 tracks over adjusted capacity and none over tracks,0,4146087,57.2,11_canceller_tracking.rst
17,frozen RTL (2bfee5f) with spare cells (e08df68) and a power grid without pins (a0b1bbe),normal,GDS with seal ring and fill after the ECO stage,86918,0.568,0.000,0.069,2304 tracks over adjusted capacity and none over tracks,0,4162658,57.5,17_release_1_0_1.rst
18,area recovery of release 1.1 (3457cca) with byte-mask ties and fill to the kit's fill rules,normal,GDS with seal ring and fill after the ECO stage,81165,0.548,0.000,0.079,4381 tracks over adjusted capacity and none over tracks,0,3949027,58.4,18_release_1_1.rst
19,receiver mends of release 1.2 (a0fd023) with lane trees in their groups and 0.2 ns setup margin,normal,GDS with seal ring and fill after the ECO stage,83842,0.078,0.000,0.114,2311 tracks over adjusted capacity and none over tracks,0,4002242,57.8,19_release_1_2.rst
20,release 1.2 (a0fd023) in a core of 85 steps at a utilization target of 0.58; not taken,normal,final DEF after the ECO stage (no GDS),83842,0.122,0.000,0.077,2565 tracks over adjusted capacity and none over tracks,not run (router: 0 violations),4016521,60.8,20_die_outline_trial.rst
