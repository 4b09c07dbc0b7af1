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
