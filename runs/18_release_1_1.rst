Release 1.1: run 18
===================

Release 1.1 is the receiver of release 1.0.1 with less logic area and a smaller die. Its outputs are those of release 1.0.1 bit for bit: the locked bench and its six cases pass unchanged, and the model's default writes the six case folders byte for byte. Run 18 is its layout.

Area
----

The area report of release 1.0.1 (Specification, Size) showed 61 % of the 1,722,793 um2 of cells in flops with their scan twins, and over half of that in storage whose depth the interface or the aligner needs. Every idea was costed on the specification's cycle table before it was written. Each unit's change is one commit, which gives its area from the flat synthesis with scan twins counted and the bench result.

======================================  =====================  ===========================================================
Change                                  Cells saved, um2       What made it bit-exact
======================================  =====================  ===========================================================
Channelizer ring in delay-line words,   56,200                 unchanged 119-cycle schedule, unit case ``rejoin`` at 200
operand lookup, decoded stages                                 cycles a vector
Resampler rows in one shift register    3,900                  proof of the channelizer's gap before a block
Burst detector: estimator registers in  41,100                 unit bench, proof that two peaks never come in back-to-back
idle buffer flops, simpler correlation                         cycles
Lanes and aligner: rows from the shift  15,000                 lane unit bench, equivalence of the read port and aligner
register, Gray-only pointers, gated                            (the lane receiver bounded to 88 steps only)
head registers
Joint demodulator: branch metrics in    58,700                 unit bench at ``ACS_COUNT`` 8 and 16, exhaustive check of
the compare-select, shared projection                          the projections
products, swapped metric banks
Frame decoders                          1,300                  unit bench
Multiplier array: raw operands and      15,200                 every user's unit bench
combined products registered
Canceller: held table entries, one      11,100                 proof against release 1.0.1's canceller at every port
weight adder, shared rounding
======================================  =====================  ===========================================================

Four changes were held back. The history's shared read register per slot pair (10,900 um2) loaded 42 read-data pins of the macros past their 64 fF limit in a trial layout and was the closest setup path. The register file's writes from the SPI request and its gated control registers (6,100 um2) made the mutant check draw ``run`` stuck at 1, which no run of the locked bench reaches, and the check caught 25 of its 30 mutants against 26. The sequencer's failure-table match (2,100 um2) brought two new survivors into the control draw, which left it at exactly its bar. The SPI port's shift register as write data (2,200 um2) added a timing assumption on the gap between frames and a survivor that no frame of 48 bits can reach.

Each unit's change ran ``signoff run --only design,bench,coverage,mutants`` in a folder of its own before it was merged, and the merged RTL ran it three more times. With every change in, the check caught 25 of its 30 mutants (``run``, the new sequencer match and the detector's second candidate among the survivors), which is under the bar of 26. The register file's and the sequencer's changes were held back, and a new bench run of the locked bench on a case written by the model's generator (``+test=workload +case=recent``: on each channel a burst and a stronger one 860 samples later, so that the recent-message table must hold back two repeats with different CRCs) catches mutant 23 whatever row 5 starts from and the detector's ``term_sign_im`` mutant. The generator writes the six locked folders and the new one byte for byte. The whole run then caught 27 of 30 and 17 of 20.

A second round on the demodulator, detector, sequencer and channelizer gave changes of 1 to 3k um2 that the flat synthesis does not resolve: the same netlist moves by 2 to 3k um2 with any edit, and two of them came out larger in the flat synthesis. None was kept. Synthesis settings read from the report were tried on release 1.0.1's RTL: keeping no register that synthesis may drop saved 0.8 %, ``-goal area`` 0.1 % and the high effort 0.6 %, each below what the sign-off checks of kept registers are worth, so the settings stay.

The three attempts leave the cells 11.5 % below release 1.0.1, against the 20 % asked. The storage of the lane buffers and the message FIFO, 0.33 mm2, is 22 % of what remains: the FIFO's depth is seen through ``MSG_LEVEL``, and a 24-word lane buffer would save about 55,000 um2 but needs a proof that no legal input holds more than about 20 words and a Gray pointer over 48 states.

Outline
-------

The pad ring was derived again from the kit's views and rules (Specification, Core and die): 36.4 um of seal ring, 25 um from the seal ring to the bond pad's opening (Pad.dR, the value recommended for wire bonding), the 70 um bond pad, the 180 um I/O cell and the 16.5 um core ring, 325.77 um, or 332.64 um on the core step, against 362.88 um before. The cells of release 1.1 need a core of 86 steps at 56 %, so the frozen outline is a core of 2,600.64 um and a die of 3,265.92 um, 10,666,234 um2, 8.7 % below release 1.0.1's 11,676,709 um2. The die target of 10,500,000 um2 needs a core of 85 steps, so at most 1,446,626 um2 of cells, and is missed by 1.6 %. Both misses stand in ``signoff/pending``.

Flow
----

Three changes of the flow came from trial layouts of release 1.1 at the new outline:

* The byte-mask pins of each SRAM are tied high by tie cells of their own beside the macro, eight pins to a cell, as its delay pin already was. On the shared constant net the delay-line macros' mask pins reached 1.195 ns of slew at the slow corner against 0.595 ns, and sign-off's electrical check failed on 13 pins (trial 4, ``--only slack,electrical``). With the ties the check passed on 19 of 19 items.
* The metal fill follows the kit's fill rules. A first drc run with the kit's extra rules on a trial layout with the new ring found 18,990,732 fill markers (M2Fil.a1 to M5Fil.b, fill narrower than 1.0 um or closer than 0.42 um) and no other marker in its pad, seal-ring and front-end rules. The fill now draws strips and squares of at least 1.0 um, 0.43 um apart, and the kit's fill rules find no marker on the whole chip while the density deck still passes. The run's own process was stopped by the machine's memory limit while it read the 5.8 GB marker file.
* A spare group sits in each lane pocket, on the lane's clock and in its region (design-review row R7).

The layout of run 18 closed as the one before it. The flow's own slacks at the slow corner for setup and both corners for hold:

===================================  ======================  ======================
Stage                                Run 17 (release 1.0.1)  Run 18 (release 1.1)
===================================  ======================  ======================
clock tree, setup / hold slack       +0.746 / +0.098 ns      +0.693 / +0.100 ns
global route, after repair           +0.514 / +0.094 ns      +0.664 / +0.083 ns
detailed route, after repair         +0.688 / +0.101 ns      +0.726 / +0.102 ns
ECO stage                            +0.686 / +0.101 ns      +0.648 / +0.101 ns
design area after the ECO stage      4,162,658 um2           3,949,027 um2
global route, tracks over capacity   2,304                   4,381, none over the tracks
utilization, floorplan / placed      54.9 / 56.2 %           55.9 / 57.5 %
spare cells                          89 groups, 979 cells    82 groups, 902 cells
===================================  ======================  ======================

The repair left one inverter, ``rebuffer180``, whose output nothing reads. The hand-off check failed on it, since its net has no parasitics, and now names such a driver apart from unannotated ones. It is 5.4 um2 and was left in the layout.

Review findings of release 1.0.1
--------------------------------

Rows R4 to R8 of the design review were closed on run 17's build, before the area work, and each has its check:

* R4. ``make pin-timing`` now puts each mode's board load back on every scene, and the hand-off's parasitics are made per corner as sign-off makes them, with the vias' resistance from the technology LEF. On run 17's views ``spi_miso`` has 11.359 ns of setup at the slow corner against sign-off's 11.352 ns, where it had 13.229 ns without the load. The script fails on constraints without ``set_load``.
* R5. The 1.62 pF on each pad net was not physical: the nets have no wire, because the pad cell's pin abuts the bond pad, and the figure appeared only with the timing libraries loaded in the extraction's session. The hand-off extracts in a session of its own, and ``scripts/check_pad_parasitics.py`` fails above 0.1 pF (seen failing on run 17's ``final.spef`` with 36 nets at 1.62 pF). The pads keep their drive.
* R6. The sequencer's unit case ``duplicates`` holds two repeats with different CRCs, so mutant 23 is caught whatever row 5 starts from (preloaded to either CRC in a copy of the bench). The new bench run of the case ``recent`` catches it at the top level too.
* R7. A spare group in each lane pocket (Flow above).
* R8. The scan shift check runs in the four-state simulator from ``X`` on the kit's cell models. It passed on run 17's final netlist in about 4 s and failed on copies with an open scan input and an unclocked first flop, every missed bit unknown.

Twelfth whole run
-----------------

``make THREADS=8 signoff`` ran from a clean checkout of commit 3457cca with an empty build folder, with sign-off 1.6d, from 01:24 to 03:04. A trial build of the same layout (commit d9999cc, which differs from 3457cca only in tests, the bench's case list and documents), whose final DEF and netlist were byte for byte the same, ran the record run and the drc run with the extra rules beside it, so the machine was shared. The sign-off command's verdict::

   PASS  design, size, structure, equiv, placement, crossings, parasitics, antenna, corners, grid
   PASS  bench        14 of 14 items passed (the runs took 110 s in all)
   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed
   PASS  coverage     3 of 3 items passed (98.861 % of lines, 98.315 % of branches)
   PASS  constrained, clocks (40 of 40), exceptions, sdc (27 of 27), macros, rtl (7 of 7), lvs (26 of 26)
   PASS  power        8 of 8 items passed (41.69 mW)
   PASS  gatesim      12 of 12 items passed
   PASS  ir           2 of 2 items passed (0.468 % VDD, 0.369 % VSS)
   PASS  mutants      2 of 2 items passed (27 of 30, control 17 of 20)
   PASS  drc          3 of 3 items passed (the kit's extra rules not run)
   OPEN  routing      5 of 6 items passed
           fail top_layer: 36 nets above Metal5: core_clk on TopMetal2 at 1765.265 3171.265 um, ... [open: tool
   OPEN  goals        3 of 4 items passed
           fail die_area_um2: 1.0666e+07 (at most 1.05e+07) [open: ...
   FAIL  record       9 of 18 items passed
   SIGNOFF FAIL heligoland (not signed off): 26 passed; failed: record; open: routing, goals

The record check failed as it had to: the checkout's ``runs/signoff.csv`` still held release 1.0.1's figures, and every figure that the area work moves (cells, areas, power, wire, endpoints) differed by more than 2 %. The figures were recorded from the same layout while the run went on (``--record --only placement,slack,constrained,power,routing,size``, then ``bench`` and ``exceptions``), so the release run below compares with them. The goal on the die area and the routing check's ``tool:`` row are the two open rows of ``signoff/pending``.

The project's own checks that follow in the recipe:

- ``make clock-report``: **failed** on ``lane1_clk``, whose skew is 0.626 ns at the slow corner against 0.5 ns in both modes. Core clock skew 0.265 ns and insertion 2.036 ns, the other lanes' skews 0.190 to 0.244 ns, lane insertion at most 1.889 ns. The late sinks are the flops of lane 1's buffer rows 2 and 4 to 7, whose clock gates the placer put about 100 um west of the other rows' gates; their gated branches arrive up to 0.63 ns after the lane's earliest flop, and the tree builder does not balance gated branches against the rest. The layout was frozen for the release by then, so the miss stands in ``signoff/pending`` (key ``clock_report``) and is the next work.
- ``make gray-routed``, ``make signal-layers``: 0 failed.
- ``make reset-x``: no unknown signal after ``rst_n``; PASS.
- ``make scan-shift SCAN_NETLIST=build/flow/final.v``: all eight chains shift in four states, with the spare flops in the three ``core_clk`` chains and one in each lane chain; PASS.

``make`` therefore ended with status 2.

===========================  ======================  ======================
Figure                       Release 1.0.1 (run 17)  Release 1.1 (run 18)
===========================  ======================  ======================
setup slack, func, slow      +0.568 ns               +0.548 ns
setup slack, shift, slow     +1.341 ns               +2.164 ns
hold slack, fast             +0.069 ns               +0.079 ns
power, power case            48.45 mW                41.69 mW
IR drop, VDD / VSS           0.55 / 0.36 %           0.47 / 0.37 %
clock-pin slew, typical      112 ps                  107 ps
wire length                  9.12 m                  8.09 m
synthesized cells            86,908                  81,155
placed cell area             1,909,389 um2           1,695,760 um2
utilization, routed          57.5 %                  58.4 %
timed endpoints              68,343                  57,675
die area                     11,676,709 um2          10,666,234 um2
===========================  ======================  ======================

The mutant check drew survivors 4 (the channelizer's ``square_stage``, argued in run record 15 to change no output), 26 (the detector's second candidate's start) and 30 (the frame decoder's ``ones`` left out of reset and clear) in the draw over all modules, and 104, 105 and 109 in control logic. Each has a unit test that catches it (``make mutant-tests``), 30 with a new patch. The worst setup path is the history read into its register, +0.548 ns, and the worst hold path a lane's shift register into a buffer row at the fast corner.

Hand-off
--------

``make THREADS=4 handoff`` on the same build, with the checkout at commit 2b49dff (documents and run records only after 3457cca), wrote the eleven views and passed the hand-off check: a pin on the bond pad of all 74 pads, each corner's SPEF with its pad nets at 0.02 pF, and each mode timed at each corner (``func`` 0.527 ns of setup at the slow corner and 0.112 ns of hold at the fast one, ``shift`` 2.133 and 0.081 ns). The first attempt failed on the inverter that nothing reads (above). The manifest names run 18. The deliverables (a) and (b) were regenerated from the twelfth whole run and its build: every Gray bit at most 0.56 ns with a spread of at most 0.18 ns, and every alignment capture exact on the RTL and on both netlists.

Release run
-----------

``signoff run signoff/heligoland.toml --release -j 12 --out build/signoff/release`` judges the same build with the release bars, with the checkout at commit f5edf45 (later 2b49dff, which adds only the run table's row), whose ``runs/signoff.csv`` holds the recorded figures of release 1.1. It ran from 03:18 to 04:31, beside the extra rules' pad deck, and ended::

   PASS  design, size, structure, placement, antenna, crossings, equiv, bench (14 of 14), grid, parasitics,
         electrical (19 of 19), slack (36 of 36), corners, exceptions, constrained, clocks (40 of 40), sdc,
         coverage, macros, rtl, gatesim (12 of 12), power, ir, mutants, lvs (26 of 26), drc
   FAIL  routing      5 of 6 items passed
           fail top_layer: 36 nets above Metal5: core_clk on TopMetal2 at 1765.265 3171.265 um, ...
   FAIL  goals        3 of 4 items passed
           fail die_area_um2: 1.0666e+07 (at most 1.05e+07) [open: ...
   PASS  record       20 of 20 items passed
   SIGNOFF FAIL heligoland (not signed off): 27 passed; failed: routing, goals; not applicable: lock, frozen, rebuilt, levels, faults

Under the release bars an open row fails. The two failures are the two rows of ``signoff/pending`` that the whole run showed as open, and the record now passes on the figures recorded from this layout. Release 1.1 is therefore not signed off.

Extra rule decks
----------------

``make drc-extra`` runs sign-off's drc with the kit's extra rule decks on a copy of the configuration. A first run on a trial layout with the new ring (run 18's ring, release 1.0.1's netlist) found 18,990,732 fill markers and none in the other decks that ended, and its process was stopped by the machine's memory limit while it read that report. On run 18's layout (the trial build of commit d9999cc, whose final DEF and netlist were byte for byte those of the release build, and whose GDS holds the same 350 cells and the same 1,759,110 placements and 971,593 shapes at the top, compared sorted, with only its timestamps and the order of its records different), from 01:35 beside the whole run: the front-end, back-end, well and density decks and the extra decks 1 to 5, the fill rules among them, found no marker. The pad deck (extra 0, with Pad.d, Pad.dR and Pad.d1R and the seal-ring rules) was stopped by the memory limit at 01:51, so the run ended in ``ERROR drc 2 of 3 items passed``. That deck was started again alone at 03:08 with the command line that the run wrote (``extra0.log.cmd``), and it ended at 04:21 after 4,401 s with no marker in any of its 179 rules, the pad rules Pad.d, Pad.dR and Pad.d1R and the seal-ring rules among them::

   KLayout DRC run for maximum ruleSet completed in 4401.29 seconds
   extra0.lyrdb: 0 items

The command's own verdict on the extra rules is therefore ERROR, and the kit's extra rules are clean on run 18's layout only by the decks run one at a time. A run of the command alone, with the machine's memory to itself, is still to be done.

CI
--

``.ci/run`` passed in clean clones of commit af1822f (02:11 to 02:49) and commit f36e701 (03:22 to 04:09), each with a bare environment and an empty ``HOME``, with 3 or 4 threads for each half beside the sign-off runs, the mutant unit tests and the proofs included. Later commits change only documents and run records.

What is open
------------

* The die target (10,666,234 um2 against 10,500,000) and the logic-area target (11.5 % against 20 %), each after three attempts, in ``signoff/pending``. The largest next step would be lane buffers of 24 words (about 55,000 um2), which needs a proof that no legal input holds more than about 20 words and a Gray pointer over 48 states.
* Lane 1's clock skew of 0.626 ns, which needs a change of the clock tree and a new layout.
* The routing check's ``tool:`` row.
* A run of ``make drc-extra`` with the machine to itself, for the command's own clean verdict on the extra rules.
* ``make pin-timing`` gives the scan outputs 0.158 ns less setup margin than sign-off at the slow corner, not traced. The north and east I/O rows sit 0.39 um further from the die edge than the south and west rows.
