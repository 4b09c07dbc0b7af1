Canceller tracking: run 15
==========================

Run 15 is the layout of commit 2bfee5f, the first RTL change after the freeze at d5d1a1a, built by the flow of commit c4c0cb9. The RTL change's reason is the failing workload run: the AIS 2 burst one sample behind a burst 8 dB stronger was never decoded. The seventh whole sign-off run judged the layout with the flow of 2bfee5f, and the eighth judged run 15.

Cause
-----

A trace of the model's passes on channel 1 showed the stronger burst (start 111) decoded alone and cancelled, and the weaker one (start 112) then found on the residual and demodulated with only two level errors, both in its end flag. Its CRC failed there. Three things left the residual:

- The stronger burst's weights come from eight training symbols, which also hold the weaker burst's training sequence one sample later.
- Its tracked frequency is 14 units (8 Hz) off, which turns the rebuilt phase by about 0.9 rad over the burst, and the weights stay fixed.
- The canceller rebuilt the burst at full amplitude up to its last sample. The channelizer spreads the real end over about 25 history samples, and the weaker burst's end flag lies exactly there.

Fix
---

The canceller now ramps the rebuilt amplitude over 16 samples at both edges of each burst, and its span grows by eight words a user to hold the ramp-down. Each user's weights follow the residual with an LMS step along the phasor's quadrant (sums and differences only), applied two words later so that the read-modify-write stream keeps two cycles a word. The sequencer's cancellation estimate grows by the same eight words. Design-review row I4 records the finding, and the Demodulator page gives the arithmetic.

Float trials in a copy of the model chose the fix before the bit-true version was written. Each line is the whole workload case, 20,000 lane samples, with its number of missed messages among those due by then:

=============================================  =================================================
Canceller                                      AIS 2 burst one sample behind, other bursts
=============================================  =================================================
fixed weights (freeze)                         missed, two level errors at the end flag
weights fitted per 32, 64 or 128 samples       missed, and the weak AIS 1 burst missed too
LMS step 1/64, no ramp                         missed, two level errors at the end flag
ramp of 8 samples, no LMS                      missed
LMS step 1/64 and a ramp of 8 or 12 samples    decoded, every other burst decoded
=============================================  =================================================

The bit-true version with a quadrant step of 1/50 also decodes the pair but loses two of the three overlapping AIS 1 bursts of the power case, so the step is 1/100.

=====================================================  ==========================  ==========================
Figure                                                 Freeze (d5d1a1a, run 14)    Commit 2bfee5f (run 15)
=====================================================  ==========================  ==========================
model, workload case (33,000 lane samples)             10 of 11 messages           11 of 11 messages
model, power case (26,000 lane samples)                12 of 12                    12 of 12
RTL, ``+test=workload``                                3 errors                    2 errors (ASM 1 joint bit)
``FIGURE pass_cycles``                                 3,194                       3,210
``FIGURE slot_passes``                                 1,233                       1,234
synthesized cells                                      81,679                      86,918
core, die (um)                                         2,661.12, 3,386.88          2,691.36, 3,417.12
utilization, floorplan and routed                      55.3 %, 57.7 %              54.9 %, 57.5 %
=====================================================  ==========================  ==========================

The canceller's unit bench passes its 73 checks against the new model with random refusals, and misses 20 of them, every write sequence, against copies of the model that apply the step one word earlier or later. The sequencer's 13 cases, the demodulator's 180 checks and the frame decoder's 57 pass.

Layout
------

Synthesis gives 5,239 more cells, most of them the 256 weight bits and their saturating adders, the taper products and the four-operand sums of the second half. The flow sizes the core for 56 % utilization at the floorplan, so core and die grow by 30.24 um a side. The flow of commit 2bfee5f ran unchanged (``make THREADS=8``), and its ECO stage ends with 0 setup and 0 hold checks failing, the worst setup slack at +0.820 ns and hold at +0.087 ns by the flow's own extraction. Global routing leaves 2,995 tracks over the adjusted capacity and none over the tracks, and the router leaves no violation.

Lane 2 skew
-----------

On that layout ``make clock-report`` found lane 2's skew at 0.594 ns against 0.5 ns at the slow corner, while the sign-off command's clock check passed. All 25 latest sinks were the registers of buffer row 4. The tree's leaf buffer that feeds the row's clock gate was a drive-1 buffer with 51 fF of wire, which gave the gate's clock pin a 0.33 ns edge, and the gate added 0.48 ns where its neighbours add 0.34 ns::

   clkbuf_leaf_10_u_pad_lane2_clk_to_core/X (sg13g2_buf_1)   cap 0.051  slew 0.327  delay 0.301
   u_core.u_lane2.g_row[4].u_gate.u_cell/GCLK               cap 0.062  slew 0.396  delay 0.478

The ECO stage mends clock pins whose slew is over its bar, but it took the pins from ``all_registers``, which leaves the clock gates out. Commit c4c0cb9 adds the gates' clock pins to that list. The stage then moves and sizes the buffer, and only the ECO and the stages after it ran again.

=========  =====================  =====================
Clock      Skew, before (slow)    Skew, run 15 (slow)
=========  =====================  =====================
core_clk   0.293 ns               0.294 ns
lane0_clk  0.398 ns               0.361 ns
lane1_clk  0.370 ns               0.370 ns
lane2_clk  0.594 ns               0.337 ns
lane3_clk  0.294 ns               0.274 ns
=========  =====================  =====================


Sign-off
--------

The eighth whole run judged run 15 (``signoff run signoff/heligoland.toml -j 12 --record``, folder ``build/signoff/full8``, sign-off 1.6d) and rewrote ``runs/signoff.csv``::

   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          26 of 26 items passed
   PASS  ir           2 of 2 items passed
   OPEN  bench        12 of 13 items passed
   OPEN  gatesim      8 of 10 items passed
   OPEN  routing      5 of 6 items passed
   figures: synth_cells=86908 power_mw=47.751 setup_slack_ns=0.58411 hold_slack_ns=0.046056
   SIGNOFF OPEN heligoland (not signed off): 23 passed; open: bench, coverage, mutants, gatesim, routing, goals

=================================  ==========================  ==========================
Figure                             Run 14 (sixth whole run)    Run 15 (eighth whole run)
=================================  ==========================  ==========================
setup slack, worst mode and corner +0.465 ns                   +0.584 ns
hold slack, fast corner            +0.089 ns                   +0.046 ns
power, power case                  48.32 mW                    47.75 mW
static IR drop, VDD and VSS        within 3 %                  0.54 %, 0.51 %
wire length                        8.18 m                      8.95 m
=================================  ==========================  ==========================

The open rows are those of ``signoff/pending``: the workload run's two errors on the ASM 1 pair's joint bit (and with it coverage, mutants, goals and the workload's gate-level runs), and the routing check's count of the bond pads as nets above Metal5. The project's own checks pass on run 15 (``make clock-report gray-routed signal-layers reset-x scan-shift SCAN_NETLIST=build/flow/final.v``): the skews above, insertion at most 2.119 ns, every Gray bit at most 0.37 ns with a spread of at most 0.03 ns, signal wires on Metal1 to Metal5 only, no control output unknown after reset, and the shift through all eight chains. The seventh whole run, on the layout before the ECO change, gave the same verdict with setup at +0.584 ns and hold at +0.042 ns. The workload's gate-level run on the final netlist still gives no verdict within the check's 20 minutes, and the kit's extra rule decks were not run.
