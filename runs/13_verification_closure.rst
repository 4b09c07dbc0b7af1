Verification closure on run 15
==============================

Run 15's layout already closed timing, DRC, LVS, IR drop and power in the eighth whole run. What kept the design from sign-off was the bench's workload run, with two errors on the ASM 1 pair's joint bit, and behind it coverage, mutants, the gate-level workload and the goals. This record covers the changes to the bench and its cases, the coverage and mutant rounds, the gate-level times and the outline, none of which changed the RTL.

Outline
-------

The flow derived the core from the cell area, so any RTL change moved the die. The floorplan now holds the core at 2,691.36 um (die 3,417.12 um), the outline of run 15, and stops when a netlist needs more at 56 % utilization. ``make THREADS=8 gds`` from an empty build folder at commit bc5f71c ran in 10 min 30 s and gave a synthesized netlist, final netlist and final DEF byte for byte those of run 15. The floorplan log reads::

   Floorplan: the netlist needs a core of 2691.36 um at 56 % utilization
   Floorplan: core 2691.36 um square, die 3417.12 um, utilization 54.9 %

With the frozen core set to 2,600.64 um in a copy of the settings, the floorplan stage stopped with::

   Error: floorplan.tcl, 73 the netlist needs a core of 2691.36 um, over the frozen 2600.64 um

Workload run
------------

The specification's pass order tries a candidate alone before any joint attempt. For the ASM 1 pair at starts 50 and 150, whose antenna gains are nearly orthogonal, the bit-true model decodes each burst alone, and so does the RTL. The bench now takes that pair's joint bit from the model (clear) and checks it. The power case's pair, 196 samples apart from the same generator seed, was added to slot 1 of ASM 1 at starts 1,070 and 1,266. The model decodes it only jointly, and the bench requires ``joint`` on both messages. Placements of that pair inside slot 0, at starts 300 to 800 on ASM 1, lost it or the first pair in the model, because the tails of the first pair overlap it.

The run now ends once every expected message is due (history index 2,357, 62 ms) instead of running to 84 ms. Lane 2's loss and the soft resets moved to after the last burst is in the history. The checks that needed the second epoch mark or a third slot moved to the unit benches that already made them (Verification page, Checks moved to the unit benches). With the run shorter, three checks were added from the specification, each of which the mutant rounds below show failing on a planted fault:

- the fewest passes of a channel in slot 1 must be at least 64;
- the frequency and metric of every workload message must equal the bit-true model's, which the case now carries;
- the power meters must read 0 in the twelve bins without bursts, and in each channel's bin a value that the channelizer model gives within three blocks of the read.

=================================  =========================  ======================================
Figure                             Before (commit 7fb6045)    After
=================================  =========================  ======================================
workload run                       2 errors, 84 ms            pass, 62 ms
messages judged                    11                         12, two of them joint
``FIGURE pass_cycles``             3,210 (after slot 1)       4,664 (whole run, the joint pass)
``FIGURE slot_passes``             1,234                      1,234
five runs, sign-off's bench check  93 s                       55 s (``build/signoff/mut2``)
=================================  =========================  ======================================

The bench stays over the 40 s that the sign-off command asks of it. The design keeps its row clock gates (Verification page, Run time).

Coverage
--------

The first coverage check that could run (``signoff run ... --only bench,coverage``, folder ``build/signoff/cov1``) gave 98.4 % of lines (2,151 of 2,186) and 97.6 % of branches (1,038 of 1,063), against 90 %. The points left are saturation arms that no burst of the cases reaches, the failure table's eviction and the recent-message table's duplicate, the message FIFO when full, a lane buffer overflow, and reads of the power meters. The last were added to the workload run, the others are reached only by the unit benches. No code is excluded.

Mutants
-------

Each round ran ``signoff run signoff/heligoland.toml --only design,bench,coverage,mutants`` with the default draw.

=====  ======================  =========================  ================================================
Round  Folder                  Caught                     Change before the round
=====  ======================  =========================  ================================================
1      ``build/signoff/mut1``  all 22 of 30, control      the workload change above
                               16 of 20
2      ``build/signoff/mut2``  all 25 of 30, control      slot passes at least 64, estimates equal to the
                               16 of 20                   model's, quiet power meters at 0
3      ``build/signoff/mut3``  all 26 of 30, control      channel meters within the model's range near the
                               17 of 20                   read (bench of commit 0446b3b)
=====  ======================  =========================  ================================================

Round 2 caught its survivor 11 (``slot_total[6]`` stuck at 0, which keeps the slot's pass count under 64) with the pass check, and survivors 14 (a history data bit stuck at 1) and 25 (a term of the detector's correlation) with the exact estimates. Round 3 (1,567 s at ``-j 6``, with the layout's GDS step beside it for its first ten minutes) numbers its draw differently from round 2, so its survivors are listed by its own numbers. Its mutant 29, ``power_sum[14]`` inverted in the channelizer's meter, is caught by the check of the channel bins. Both bars are met: 86.7 % of all mutants against 85 %, and 85 % of the control draw against 70 % (one mutant of each draw proved equivalent). The survivors left are these, each without a test that catches it:

======  ==================================================  ==============================================================
Number  Mutant                                              Why no test of the top-level bench catches it
======  ==================================================  ==============================================================
4       ``square_stage[8]`` stuck at 1 in the channelizer   every meter still reads 0 in the quiet bins and within the
                                                            model's range in the channel bins; why the extra sums move
                                                            no read was not analysed
23      bit 1 of the recent-message table's CRC write       no message of the cases is decoded twice, so the table's
        address inverted                                    duplicate path is never taken at the top level (the
                                                            sequencer's line 528 in the coverage report)
25      ``state == IDLE`` stuck at 0 where the detector     the flag is no longer cleared when a search starts, but it is
        clears its second-candidate flag                    written again as every search finishes; whether a read during
                                                            a search could see the difference was not analysed
28      ``second_reg`` stuck at 1 as the condition of the   changes the second start only while the second candidate is
        second candidate's start                            not valid; whether a unit's use of it then matters was not
                                                            analysed
104     bit 9 of the resampler's written-sample count       the count matters only within 2,048 samples after a reset with
        inverted (control)                                  bursts in the history (unit case ``reset``)
105     the canceller's slot-full test inverted (control)   not analysed
106     the sequencer's window count case match stuck at 1  not analysed
        (control)
======  ==================================================  ==============================================================

These survivors are open weaknesses of the top-level bench. The bars do not need them, and no test was added for them in this record. Where the reason is given as "not analysed", none is known.

Gate-level workload
-------------------

The eighth whole run's gate-level model of run 15's final netlist was rebuilt with the bench of commit a28828a and run on the workload from the first random start (``+verilator+seed+1 +verilator+rand+reset+2``). It passed in 1,107 s alone on one core, 62 ms simulated at 56 us a second, against the check's time-out of 20 minutes. The sign-off configuration therefore sets ``patience = 1.5``, with the reason, since the run is slower beside the other gate-level runs of a whole run.

Equal-pair probe
----------------

``python3 model/pair_probe.py`` draws the later burst's antenna gains of the workload's ASM 1 pair 100 samples apart 45 times, 18 independent and 27 correlated with the earlier burst at 0.6 to 0.9, and runs the whole-receiver model on each. It printed::

   probe: 45 draws, both alone 11, neither 34

The 27 correlated draws all decode neither burst, and the independent ones split 11 both alone and 7 neither. No draw decodes the pair jointly. Design-review row I5 lists the weakness, which is not fixed.

Ninth whole run
---------------

The ninth whole run judged a clean checkout of commit da26579 with an empty build folder, whose layout ``make THREADS=8 gds`` rebuilt first (synthesis 86,918 cells, core 2,691.36 um at 54.9 % at the floorplan). It ran ``signoff run signoff/heligoland.toml -j 8`` (folder ``build/signoff/heligoland`` of that checkout, sign-off 1.6d) for about 95 minutes, the last 28 with a CI run beside it. The ``make`` call that started it was given ``-n`` by mistake, which ran the sign-off command of the ``signoff`` recipe but only printed the project's own checks that follow it, so those were not run on this checkout. The lock check had nothing to compare, since the checkout lay outside the project's workplace. Its report::

   PASS  bench        13 of 13 items passed (the runs took 68 s in all)
   PASS  coverage     3 of 3 items passed (98.49 % of lines, 97.74 % of branches)
   PASS  mutants      all 26 of 30, control 17 of 20
   PASS  gatesim      every run on both netlists from all four starts
   PASS  slack        36 of 36 items passed
   PASS  drc, lvs, ir, power, electrical, clocks, equiv, rtl, crossings
   OPEN  routing      top_layer: 36 nets above Metal5 (the bond pads, a 'tool:' row)
   PASS  goals        bench_max_pass_cycles 4664 (at most 6500), bench_min_slot_passes 1234 (at least 64),
                      die_area_um2 1.1677e+07 (at most 1.1677e+07)
   FAIL  record       3 figures are not in runs/signoff.csv (--record writes them): bench_pass_cycles,
                      bench_slot_passes, bench_workload_end_ns
   SIGNOFF FAIL

Every layout figure equalled the record of the eighth whole run (setup +0.584 ns, hold +0.046 ns, power 47.75 mW, IR drop 0.54 %, 8.95 m of wire). The only failure is the record's: the bench figures had never been recorded, because no workload run had passed before. The workload runs on the final netlist took 1,253 to 1,310 s, on the synthesized one 338 to 355 s. This run's mutant draw differs from round 3's. Its survivors are 4, 23, 27 and 30 (all) and 104, 105 and 106 (control): the channelizer's ``square_stage[8]``, the recent-message table's write address and the second candidate's start condition as in round 3, and a term of the detector's imaginary sign count stuck at 0, which round 3 did not draw as a survivor.
