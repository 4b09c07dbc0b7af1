Release 1.0.1: run 17
=====================

Run 17 is the layout of release 1.0.1. The RTL is that of release 1.0 (commit 2bfee5f). The flow has two changes, both made in its scripts: the power grid no longer has pins of its own, so that every supply bond pad keeps its pin (commit a0b1bbe), and spare cells are placed after global placement (commit e08df68). The bench gained no run, and the unit benches gained the checks of the mutant survivors (Mutant survivors of release 1.0: run 15).

Supply pad pins
---------------

Release 1.0's final DEF had no pin on ``u_pad_dvdd_west9`` and ``u_pad_dvss_west10``. The power grid was defined with ``-pins {TopMetal1 TopMetal2}``, and the grid generator made one port of each supply net's top straps by taking over one of the net's bond pad pins. In the DEF that pin moved to the grid's origin (1,708.56 um, 2,001.88 um for ``VDD``) and kept the bond pad's shape among the straps' shapes, so the pad had no port of its own. The die's supply pins are its bond pads, and sign-off's IR check feeds a net only from pins on a pad, so the grid needs no pins. Without them each of the 38 supply pads has its own port.

The hand-off check now wants, for every pad of the netlist, a port whose one shape is its 70 um bond pad, at the bond pad's place in the final DEF, in the DEF and in the abstract. On the release 1.0 build (``make handoff-check FLOW=...`` on the views of the tenth whole run) it fails::

   Hand-off check: the final DEF and heligoland.lef have a pin on the bond pad of 72 of 74 pads
   Hand-off check: heligoland.lef: pad u_pad_dvdd_west9 has no pin VDD on its bond pad at (105.000 2557.000) um
   Hand-off check: final DEF: pad u_pad_dvdd_west9 has no pin VDD on its bond pad at (105.000 2557.000) um
   Hand-off check: heligoland.lef: pad u_pad_dvss_west10 has no pin VSS on its bond pad at (105.000 2711.000) um
   Hand-off check: final DEF: pad u_pad_dvss_west10 has no pin VSS on its bond pad at (105.000 2711.000) um
   Hand-off check: FAIL, 4 faults

A first form of the check, which counted bond-pad-sized shapes, passed on that build, because the taken-over shape was still in the straps' port. On run 17 the check finds a pin on all 74 pads. The spare gates' open outputs first failed the parasitics part of the check (712 drivers without parasitics), and an output that drives no net is now counted apart.

Spare cells
-----------

``flow/spares.tcl`` runs in the global placement stage, after ``global_placement``. It counts the logic cells placed so far (97,406, ties aside), makes 1% of them in groups of eleven, and places three fifths of the groups on a regular grid over the core and the rest in the middle of the detector, demodulator, sequencer and register file. The specification's floorplan section gives the mix and the counts by region::

   Spares: 89 groups, 979 cells, 1.01 % of 97406 logic cells

The first try tied the spare flops' scan inputs to the group's ``dont_touch`` low net, and the stitch stage stopped on ``ODB-0372`` (an iterm of a ``dont_touch`` net may not be disconnected). The scan input is now left to the stitching. The flops are not ``dont_touch``, and the tree builder took all 89 into the ``core_clk`` tree, on 61 different leaf nets. The stitching put 27, 33 and 29 of them into chains 0, 1 and 2, which grew from 4,310, 4,310 and 4,309 flops to 4,340, 4,340 and 4,338.

With the spares in, the checks that the statement of work asks to pass with them were run on run 17's build:

* equivalence of the final netlist with the RTL (``make equiv-final``): equivalent, with the spare cells among the cells that load no output;
* sign-off's ``equiv``, ``rtl``, ``crossings`` and ``structure`` (``--only`` on the same layout, then in the whole run below): passed, with no entry for the spares;
* the scan shift on the final netlist (``make scan-shift``): all eight chains shift, the spare flops among them;
* the reset run (``make reset-x``) simulates the RTL, which the spares do not change.

Layout
------

The flow closed as before. Placement gave 56.2 % utilization at legalization, global routing left 2,304 tracks over the adjusted capacity and none over the tracks (2,995 in run 15), detailed routing left no violation, and the ECO stage's three rounds ended with no setup or hold check failing and no violation:

===================================  ====================  ====================
Stage                                Run 15 (release 1.0)  Run 17
===================================  ====================  ====================
clock tree, setup / hold slack       +0.770 / +0.099 ns    +0.746 / +0.098 ns
global route, after repair           +0.748 / +0.096 ns    +0.514 / +0.094 ns
detailed route, after repair         +0.820 / +0.100 ns    +0.688 / +0.101 ns
ECO stage                            +0.820 / +0.101 ns    +0.686 / +0.101 ns
design area after the ECO stage      4,146,087 um2         4,162,658 um2
global route, tracks over capacity   2,995                 2,304
===================================  ====================  ====================

The slacks are the flow's own, at the slow corner for setup and at both corners for hold. The spare cells take 12,921 um2 (89 rows of 38.4 by 3.78 um), and the design area after the ECO stage grew by 16,571 um2. With the spares the placement differs throughout, and the flow's own setup slack at the end is 0.134 ns lower.

Eleventh whole run
------------------

``make THREADS=8 signoff`` ran from a clean checkout of commit 3507983 with an empty build folder, on one machine with 15 cores and sign-off 1.6d. The layout was rebuilt from the RTL in 9 minutes, and its final netlist and DEF were byte for byte those of the working build that the checks above used. The sign-off command then ran for about 4,560 s (``build/signoff/heligoland``), with the machine otherwise idle, and the whole recipe took 88 minutes::

   PASS  design, size, structure, equiv, placement, antenna, crossings, grid, parasitics, corners
   PASS  bench        13 of 13 items passed (the runs took 61 s in all)
   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed
   PASS  coverage     3 of 3 items passed (98.49 % of lines, 97.742 % of branches)
   PASS  constrained, clocks (40 of 40), sdc (27 of 27), exceptions, rtl (7 of 7), lvs (26 of 26), macros
   PASS  gatesim      10 of 10 items passed
   PASS  drc          3 of 3 items passed (the kit's extra rules not run)
   PASS  power        8 of 8 items passed
   OPEN  routing      5 of 6 items passed
           fail top_layer: 36 nets above Metal5: core_clk on TopMetal2 at 1847.000 3312.000 um, ... [open: tool
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed (26 of 30, control 17 of 20)
   PASS  goals        3 of 3 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF OPEN heligoland (not signed off): 28 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults

The only open item is the routing check's ``top_layer``, the ``tool:`` row of ``signoff/pending``, which the run tried again with sign-off 1.6d and which still counts the 36 signal bond pads. The IR check fed each supply from its ten pins on the pads, one more than in release 1.0, and the drop on ``VSS`` fell from 0.51 % to 0.36 %.

==========================  =====================  =====================
Figure                      Release 1.0 (run 15)   Release 1.0.1 (run 17)
==========================  =====================  =====================
setup slack, func, slow     +0.584 ns              +0.568 ns
setup slack, shift, slow    +1.127 ns              +1.341 ns
hold slack, fast            +0.046 ns              +0.069 ns
power, power case           47.75 mW               48.45 mW
IR drop, VDD / VSS          0.54 / 0.51 %          0.55 / 0.36 %
clock-pin slew, typical     123 ps                 112 ps
wire length                 8.95 m                 9.12 m
placed cells                105,942                107,372
cell area                   1,892,818 um2          1,909,389 um2
utilization                 57.2 %                 57.5 %
timed endpoints             68,165                 68,343
==========================  =====================  =====================

The record check compares with ``runs/signoff.csv`` of release 1.0 and passed, each figure within 2 %. The wire length grew by 1.9 %, close to that bar, so the figures are recorded again below.

The project's own checks that follow in the recipe passed, and ``make`` ended with status 0:

- ``make clock-report``: core clock skew 0.337 ns and insertion 2.139 ns at the slow corner, lane skews 0.255 to 0.423 ns, lane insertion at most 1.921 ns; 0 failed.
- ``make gray-routed``: every Gray bit at most 0.37 ns, spread at most 0.03 ns; 0 failed.
- ``make signal-layers``: signal wires on Metal1 to Metal5 only, the 36 signal ports on their bond pads; 0 failed.
- ``make reset-x``: no unknown signal after ``rst_n``; PASS.
- ``make scan-shift SCAN_NETLIST=build/flow/final.v``: all eight chains shift on the final netlist, the core chains with their spare flops; PASS.

The mutant check drew as round 3 did. Its survivors (4, 23, 25, 28, 104, 105, 106) are each caught by a unit test or argued to change no output in run record 15.

Release run
-----------

``signoff run signoff/heligoland.toml --release -j 12 --out build/signoff/release`` judged the same build with the release bars, under which an open item fails, in 4,782 s, with the checkout at commit 3ee1028, which differs from 3507983 only in documents and run records. The record run below ran beside it on 3 threads. Its failing check and its verdict::

   FAIL  routing      5 of 6 items passed, 2755 s
           fail top_layer: 36 nets above Metal5: core_clk on TopMetal2 at 1847.000 3312.000 um, irq on TopMetal2 at 1857.000 105.000 um, ...
   PASS  record       18 of 18 items passed
   SIGNOFF FAIL heligoland (not signed off): 28 passed; failed: routing; not applicable: lock, frozen, rebuilt, levels, faults

28 checks passed, as in the eleventh whole run, the gate-level runs among them. The routing row of ``signoff/pending`` stays open, so release 1.0.1 is not signed off. A first attempt to run the release and the recording in one run stopped at once with ``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``.

Recorded figures
----------------

The figures moved with the spare cells, the wire length by 1.9 %, close to the 2 % that the record check allows. ``signoff run signoff/heligoland.toml --record --only placement,slack,constrained,power,routing -j 3 --out build/signoff/record`` ran on the same build beside the release run and wrote the nine figures of those checks into ``runs/signoff.csv`` (commit 8421e65). They equal the eleventh whole run's: cell area 1,909,389 um2, setup slack 0.568 ns, hold slack 0.069 ns, power 48.45 mW, 68,343 timed endpoints and 9.12 m of wire. The bench, coverage and goal figures did not move.

Hand-off
--------

``make THREADS=4 handoff`` on the same build, with the checkout at commit 8421e65 so that the manifest names run 17, took 124 s. It wrote the eleven views and ``MANIFEST.csv`` into ``build/flow/handoff`` and read them back together::

   Hand-off check: the final DEF and heligoland.lef have a pin on the bond pad of 74 of 74 pads
   Hand-off check: heligoland_slow_1p08V_125C.spef leaves 0 drivers unannotated, besides 712 outputs that drive no net
   Hand-off check: func at slow_1p08V_125C, worst setup slack 0.758 ns, hold 0.187 ns
   Hand-off check: func at fast_1p32V_m40C, worst setup slack 3.632 ns, hold 0.073 ns
   Hand-off check: shift at slow_1p08V_125C, worst setup slack 1.515 ns, hold 0.311 ns
   Hand-off check: shift at fast_1p32V_m40C, worst setup slack 3.623 ns, hold 0.101 ns
   Hand-off check: PASS

The 712 outputs are those of the spare gates, eight in each of the 89 groups. ``make pin-timing`` on the same views gave the margins of the integration guide's board timing table, and ``scripts/pad_load_table.py`` on the build and the eleventh whole run gave its tables of the output pads at 10 pF.

Deliverables
------------

The two deliverable excerpts were written again from this build and committed with their generators: (a) ``runs/deliverable_a_gray.txt`` (``make gray-excerpt``), every Gray pointer bit at most 0.37 ns with a spread of at most 0.03 ns, and (b) ``runs/deliverable_b_alignment.txt`` (``make align-excerpt``), every capture of both alignment cases exact on the RTL and on the synthesized and final netlists from all four start states of the eleventh whole run.

CI
--

``.ci/run`` in another clean clone of commit 8421e65, with a bare environment and an empty ``HOME``, passed in 949 s, beside the release run's last check. Its flow part ended with ``MUTANT TESTS PASS``, and its sign-off part with bench, coverage and mutants passing (26 of 30, control 17 of 20, the same survivors as the eleventh whole run).

Not run or not checked
----------------------

* The kit's extra rule decks, as in every whole run (``[decks]``).
* The routing check's ``top_layer`` item stays a ``tool:`` row, and ``make signal-layers`` stands in for it.
* No metal-only change was made with the spare cells. They were checked for placement, ties, tree, chains, equivalence, DRC and LVS, but no fix has been routed to them.
* ``make pin-timing`` still times the outputs without the 10 pF board load (Integration guide, Output pads at 10 pF).
