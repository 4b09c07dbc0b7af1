Release 1.2: run 19
===================

Release 1.2 mends five faults of release 1.1's receiver and measurements, and run 19 is its one new layout. Every change of RTL, constraints and flow below is in it. No ECO was needed.

Receiver
--------

Each fault was reproduced on release 1.1's RTL, and each mend has a unit case that fails on the earlier RTL (design review, rows F1 to F5; Verification, Receiver faults of release 1.1).

A candidate whose first attempt was a failed joint attempt was entered as failed in a pair (``ft_in_alone = ~joint``), and the detector's query excluded such an entry from every later pass. The detector takes a peak that failed alone as the second candidate of a new first candidate, on the premise that every two starts of a window overlap, which is false for every burst shorter than the window. So a clean burst at 848 on channel 1, paired with a failed-alone burst at 451 that had ended before it, failed jointly at 74 decoded bits and left the window unreported at T 2,848. The failure table now keeps the two flags apart. A first candidate that failed only in a pair gets no partner and is tried alone. A peak that failed in a pair is never a second candidate, so a failed pair is not tried again. A peak that failed alone is not paired at a sidelobe gap, which mends the case of a burst paired with its own training sidelobe. The sequencer cases ``failed_ahead``, ``decoded_ahead``, ``own_sidelobe`` and ``pair_fails`` give ``11 passed, 12 failed`` on the earlier RTL and ``23 passed, 0 failed`` now. Pairing by overlap in time was not done, because a failed decoder's end flag can be a false one, and storing an end would cost about 176 flops. A failed-alone burst can therefore still spend its one joint attempt on a later burst that it does not overlap.

A residual decoded three samples from its cancelled burst was reported again, because a duplicate matched within two samples. ``python3 model/residual_probe.py`` decoded 500 bursts and their residuals: every decode started within three samples of its burst. The match now takes the same channel and CRC within eight samples. The case ``residual_again`` fails with the two-sample match.

A framing error drops one word, and the write pointer then stands still for two word times, about the watchdog's 500 cycles, so ``lost`` rose or not with the lane's phase. The synchronized framing error now sets ``lost`` at once. ``tests/units/front/run_lanes.py`` runs the error at eight lane phases: on the earlier RTL all eight failed, one of them with lane 3 a sample ahead (``lane 3 carries index 60 in vector 59``), and ``lanes: 10 of 19 scenarios pass``; now 19 of 19.

Two collided 168-bit bursts within 3 dB were lost in 7 of 16 draws. ``python3 pair_probe.py --set collision --draws 16 --random 16 --seed 3000`` (in ``model/``) reproduced it: both reported in 9 draws. The causes, from ``pair_trace.py`` with each draw's first wrong step: the phase loops took their error from each user's combined sample, which carries the other user through the cross term (forced joint attempts with the sent parameters: 35 of 64 users at about 100 samples apart, 61 of 64 with the mend); the later burst under a failed earlier one stayed under 7/8 of its metric within the guard of 128 samples (two draws); and the failure table of the first fault. Each phase error while both users are active now comes from the joint best state's branch, less the other user's part through the cross term, applied two steps later; between the training pattern's repeats, 42 to 127 samples apart and 2 to 6 samples off a multiple of 8, the ratio test takes 3/4. Whole receiver, both bursts reported:

=======================  ================  ========
Seed                     Release 1.1       Now
=======================  ================  ========
3000 (chose the mends)   9 of 16           12 of 16
4000                     10 of 16          14 of 16
=======================  ================  ========

Three of the four draws lost at seed 3000 have the later burst under the threshold under the earlier one (metric 40 to 61), and in the fourth the earlier burst's frequency estimate under the later one is 630 units off. Both are limits of detection and estimation that remain open. The Demodulator page (Collisions) gives the rates by separation, power ratio and gain correlation.

Expected messages
~~~~~~~~~~~~~~~~~

The model writes the cases again after the mends (``python3 model/stimulus.py``). The locked folders and the power case come out byte for byte the same. Four messages change, all in the tracked frequency of jointly decoded bursts, from the joint phase error:

============  ========================  ==========  ======  ======
Case          Burst                     Sent        Before  Now
============  ========================  ==========  ======  ======
workload      ASM 1 joint, first        506         506     505
workload      ASM 1 joint, 196 later    -2          2       1
recent        channel 0, first          799         798     796
recent        channel 3, first          -203        -203    -202
============  ========================  ==========  ======  ======

Payloads, CRCs, starts and metrics are unchanged, and the workload's model run gives the same 12 messages.

Measurement of clocks and Gray bits
-----------------------------------

The final stage extracted ``final.spef`` after loading the platform's wire values, which set Via1 to Via4 at 2 ohm a cut against the technology LEF's 20, and the clock report judged skew and insertion on it. The routed Gray report was written in the same session, where the extraction never reached the timer, so the Gray bits were timed on pin loads alone (lane 1's write pointer read 0.56 ns where the timer gives 1.18 ns on the same file). Both now read the hand-off's SPEF of each corner: one extraction in a session of its own with every cut layer at its LEF resistance, capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one, each corner timed in an OpenSTA session with only its own libraries. Both fail on a driver with a load and without parasitics (seen failing on a slow SPEF with lane 1's 43 top clock nets removed, which the old report passed at 0.256 ns), on an unparsed line and on a missing file.

On run 18's layout the new measurement gave lane 1 0.717 ns against the old 0.626 ns. The cause was the lane regions: the tree builder keeps new cells out of a region whose group they are not in, so the 220 to 245 buffers behind each lane's row clock gates landed outside the pocket, at its inner corner, 100 to 400 um from their registers, and the walk that moved lane trees into their groups stopped at the clock gates. The trees are now built with the four regions lifted and restored afterwards, and every tree cell whose loads all lie in one lane group, clock gates included, joins that group from the leaves up.

Layout
------

The mends add 34,812 um2 of cells with scan twins (1,559,161 um2 against 1,524,349), 28,740 of them in the demodulator, so the cells need a core of 87 steps at 56 %, over release 1.1's frozen 86. The core grows one step to 2,630.88 um and the die to 3,296.16 um (10,864,671 um2), at 55.1 % utilization at the floorplan.

A first layout of the merged RTL without setup margin read +0.224 ns in the flow's ECO stage and +0.045 ns in sign-off's slack check, on a path from the canceller into the multiplier array through an ``a22oi_1`` driving 181 fF at 2.3 ns of slew. Setup repair now keeps 0.2 ns in hand. A trial from the same placement read +0.278 ns in sign-off with hold at +0.045 ns, and the layout of the final RTL, with the detector's last change, reads +0.078 ns, its worst path now the demodulator's joint phase error (``u_det.cand_sel`` to ``u_dem.joint_error``).

The router's own settings of the stages (effort, no repair against switching neighbours, the timing extraction and the repair on routed wires) moved into procedures in ``tools/``, which each stage script calls. The routed stage reports now time on extracted wires.

===================================  ======================  ======================
Stage                                Run 18 (release 1.1)    Run 19 (release 1.2)
===================================  ======================  ======================
clock tree, setup / hold slack       +0.693 / +0.100 ns      +0.425 / +0.101 ns
global route, after repair           +0.664 / +0.083 ns      -0.038 / +0.097 ns
detailed route, after repair         +0.726 / +0.102 ns      +0.231 / +0.134 ns
ECO stage                            +0.648 / +0.101 ns      +0.230 / +0.119 ns
design area after the ECO stage      3,949,027 um2           4,002,242 um2
utilization, floorplan / routed      55.9 / 58.4 %           55.1 / 57.8 %
spare cells                          82 groups, 902 cells    85 groups, 935 cells
===================================  ======================  ======================

The flow's slacks of run 19 are on extracted wires from the detailed route on, where run 18's route stage was timed without them.

Thirteenth whole run
--------------------

``make THREADS=8 signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit a0fd023 with an empty build folder, with sign-off 1.6d, from 17:16 to 19:35, beside a CI run and model probes. The sign-off command's verdict::

   PASS  lock, design, size, structure, equiv, antenna, crossings, placement, grid, parasitics, corners, macros
   PASS  bench        14 of 14 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed
   PASS  constrained, clocks (40 of 40), exceptions, sdc (27 of 27), rtl (7 of 7), lvs (26 of 26)
   PASS  coverage     3 of 3 items passed
   PASS  drc          3 of 3 items passed
   PASS  power        8 of 8 items passed
   PASS  gatesim      12 of 12 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   OPEN  routing      5 of 6 items passed
           fail top_layer: 36 nets above Metal5: core_clk on TopMetal2 at 1782.265 3201.265 um, ... [open: tool: ...
   OPEN  goals        3 of 4 items passed
           fail die_area_um2: 1.0865e+07 (at most 1.05e+07) [open: ...
   SIGNOFF OPEN heligoland (not signed off): 27 passed; open: routing, goals; not applicable: frozen, rebuilt, levels, faults, record

The run renewed ``runs/signoff.csv`` (``--record``), so the record check had nothing to compare. The project's own checks that follow in the recipe all passed, and ``make`` ended with status 0:

- ``make clock-report``: core skew 0.298 ns and insertion 2.338 ns, lane skews 0.045 to 0.061 ns and lane insertion at most 1.415 ns, at the slow corner in both modes on the kit's via resistance; 0 failed.
- ``make gray-routed``: every Gray bit at most 1.041 ns (lane 1's write pointer), spread at most 0.505 ns; 0 failed.
- ``make signal-layers``: no signal wire above Metal5; 0 failed.
- ``make reset-x``: no unknown signal after ``rst_n``; PASS.
- ``make scan-shift SCAN_NETLIST=build/flow/final.v``: all eight chains shift in four states; PASS.

The mutant check drew survivors 4 (argued equivalent, run record 15) and 26 (the detector's second candidate's start, caught by its unit bench) over all modules, and 104, 105 and 109 in control logic, each caught by its unit test (``make mutant-tests``). A side run of the check on the RTL before the detector's last change drew 93 in control logic, which is argued in ``tests/mutants/others.list`` to change no output.

===========================  =========================  ======================
Figure                       Release 1.1 (run 18)       Release 1.2 (run 19)
===========================  =========================  ======================
setup slack, func, slow      +0.548 ns                  +0.078 ns
setup slack, shift, slow     +2.164 ns                  +1.925 ns
hold slack, fast             +0.079 ns                  +0.114 ns
power, power case            41.69 mW                   42.65 mW
IR drop, VDD / VSS           0.47 / 0.37 %              0.35 / 0.37 %
clock-pin slew, typical      107 ps                     55 ps
core skew / insertion, slow  0.265 / 2.036 ns (old)     0.298 / 2.338 ns
lane skew, slow              0.190 to 0.626 ns (old)    0.045 to 0.061 ns
Gray bits, worst / spread    0.56 / 0.18 ns (old)       1.041 / 0.505 ns
wire length                  8.09 m                     8.28 m
synthesized cells            81,165                     83,842
cells with scan twins        1,524,349 um2              1,559,161 um2
timed endpoints              57,675                     58,345
die area                     10,666,234 um2             10,864,671 um2
coverage, lines / branches   98.9 / 98.3 %              98.9 / 98.3 %
mutants, all / control       27 of 30, 17 of 20         28 of 30, 17 of 20
longest pass on the bench    4,660 cycles               4,661 cycles
===========================  =========================  ======================

Figures marked old are from the final stage's extraction with vias at a tenth of their resistance, and the Gray bits of run 18 were timed without wires.

Not run
-------

- Sign-off's drc with the kit's extra rule decks (``make drc-extra``) did not run with the release. It ran later on the same build (below).
- No release run (``signoff run --release``) was made with the release. It ran later on the same build (below).
- The collision rates are the bit-true model's; the RTL equals the model in the unit benches, but the top-level bench carries no collision of the probe's kind.

Extra rule decks
----------------

``make drc-extra DRC_EXTRA_THREADS=4`` on run 19's build, beside the routing check, two formal proofs and, for its last minutes, a CI run, passed in 6,830 s with a peak of 13 GB:

::

    PASS  drc          3 of 3 items passed, 6830 s
            note: not counted: 1073 markers inside black boxes, where a bond pad meets its I/O cell
                  (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

The markers not counted lie inside the kit's own bond pad and I/O cells, which the check reads as black boxes.

Release run
-----------

``signoff run signoff/heligoland.toml --release -j 8`` on run 19's build, from a checkout whose RTL, bench and settings equal a0fd023's, took 139 minutes beside a CI run. It fails only on the two rows that ``signoff/pending`` lists, which a release run does not accept:

::

    FAIL  routing      5 of 6 items passed, 5839 s
            fail top_layer: 36 nets above Metal5: core_clk on TopMetal2 at 1782.265 3201.265 um, ...
    FAIL  goals        3 of 4 items passed, 0 s
            fail die_area_um2: 1.0865e+07 (at most 1.05e+07)
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL heligoland (not signed off): 28 passed; failed: routing, goals; not applicable: frozen, rebuilt, levels, faults

Every other check passed, and the record check found the figures of ``runs/signoff.csv`` again (setup +0.078 ns, hold +0.114 ns, power 42.65 mW). The mutant draw left survivors 4, 25 and 27 over all modules and 104, 105 and 109 in control logic, each caught by a unit test or shown to change no output (``tests/mutants/``).
