Release 1.0
===========

Release 1.0 of ``heligoland`` is commit 3394a0e: the RTL of commit 2bfee5f, run 15's layout as the flow of that commit rebuilds it, the bench and cases of the verification closure (``runs/13_verification_closure.rst``) and ``runs/signoff.csv`` with the bench figures. The runs below were made from a clean checkout of that commit with an empty build folder, on one machine with 15 cores, sign-off 1.6d.

Build
-----

``make THREADS=8 signoff`` first rebuilt the layout from the RTL (synthesis, floorplan, power grid, placement, scan stitching, clock trees, global route, detailed route, the ECO stage, the final stage and the GDS with fill and seal ring). The final netlist, DEF and SPEF were byte for byte those of the ninth whole run's build at commit da26579, whose figures equal run 15's record. The floorplan log reads::

   Floorplan: the netlist needs a core of 2691.36 um at 56 % utilization
   Floorplan: core 2691.36 um square, die 3417.12 um, utilization 54.9 %

Tenth whole run
---------------

The sign-off command then ran as the ``signoff`` recipe gives it (``signoff run signoff/heligoland.toml -j 8``, folder ``build/signoff/heligoland``), for 6,612 s after the 13-minute layout build, with a CI run beside it for 20 minutes near its end. The lock check had nothing to compare, since the checkout lay outside the project's workplace; the committed copy of the locked limits is that of ``signoff lock`` in the working checkout, which passed. Its report, short::

   PASS  design, size, structure, crossings, parasitics, electrical (19 of 19), corners (12 of 12)
   PASS  slack        36 of 36 items passed
   PASS  bench        13 of 13 items passed (the runs took 93 s in all)
   PASS  coverage     3 of 3 items passed (98.49 % of lines, 97.742 % of branches)
   PASS  equiv, antenna, constrained, exceptions, clocks (40 of 40), sdc (27 of 27), placement, rtl (7 of 7)
   PASS  grid, lvs (26 of 26), power, gatesim (10 of 10), macros, ir (2 of 2)
   OPEN  routing      5 of 6 items passed
           fail top_layer: 36 nets above Metal5: core_clk on TopMetal2 at 1847.000 3312.000 um, ...
   PASS  mutants      86.667 % (at least 85), 26 of 30; control 85 % (at least 70), 17 of 20
   PASS  drc          3 of 3 items passed (the kit's extra rules not run)
   PASS  goals        3 of 3 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF OPEN heligoland (not signed off): 28 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults

The only open item is the routing check's ``top_layer``, the ``tool:`` row of ``signoff/pending``. The figures equal the record: setup +0.584 ns (func, slow corner) and +1.127 ns (shift), hold +0.046 ns (fast corner), power 47.75 mW on the power case, IR drop 0.54 % of ``VDD`` and 0.51 % of ``VSS``, 8.95 m of wire, clock-pin slew 123 ps, 86,908 synthesized cells, 105,942 placed, 57.2 % utilization. The goals: ``bench_max_pass_cycles`` 4,664 (at most 6,500), ``bench_min_slot_passes`` 1,234 (at least 64), ``die_area_um2`` 11,676,709 (at most 11,676,800). The workload's gate-level runs took 1,288 to 1,331 s on the final netlist and 355 to 421 s on the synthesized one, under the 30 minutes that ``patience = 1.5`` gives. The mutant survivors were 4, 23, 27 and 30 (all) and 104, 105 and 106 (control), as in the ninth whole run.

The project's own checks that follow in the recipe passed, and ``make`` ended with status 0:

- ``make clock-report``: core clock skew 0.294 ns and insertion 2.119 ns at the slow corner, lane skews 0.274 to 0.370 ns, lane insertion at most 1.888 ns, starting utilization 54.9 % and final 57.2 %; 0 failed.
- ``make gray-routed``: every Gray bit at most 0.37 ns, spread at most 0.03 ns; 0 failed.
- ``make signal-layers``: 106,560 signal nets with wires on Metal1 to Metal5 only, the 36 signal ports on their bond pads above Metal5; 0 failed.
- ``make reset-x``: 20,400 looks after ``rst_n``, no unknown signal; PASS.
- ``make scan-shift SCAN_NETLIST=build/flow/final.v``: all eight chains shift on the final netlist; PASS.

CI, ``.ci/run`` in another clean clone of commit 3394a0e with a bare environment and an empty ``HOME``, passed in 1,195 s with its own empty build folder, beside the last part of this run.

Release run
-----------

``signoff run signoff/heligoland.toml --release -j 12 --out build/signoff/release`` then judged the same build with the release bars, under which an open item fails, in 4,694 s on 12 threads with the machine to itself. Its failing and open checks and its verdict::

   FAIL  routing      5 of 6 items passed, 3421 s
           fail top_layer: 36 nets above Metal5: core_clk on TopMetal2 at 1847.000 3312.000 um, irq on TopMetal2 at 1857.000 105.000 um, lane0_clk on TopMetal2 at 105.000 
   SIGNOFF FAIL heligoland (not signed off): 28 passed; failed: routing; not applicable: lock, frozen, rebuilt, levels, faults

28 checks passed, as in the tenth whole run. The routing row of ``signoff/pending`` stays open, so release 1.0 is not signed off.

Hand-off
--------

``make THREADS=4 handoff`` on the same build took 2 min 26 s. It wrote the eleven views and ``MANIFEST.csv`` into ``build/flow/handoff`` (the manifest names run 15 and commits 2bfee5f and c4c0cb9 for the layout, and 3394a0e for the views) and read them back together::

   Hand-off check: 6 scenes defined
   Hand-off check: heligoland_slow_1p08V_125C.spef leaves 0 drivers unannotated
   Hand-off check: func at slow_1p08V_125C, worst setup slack 0.839 ns, hold 0.247 ns
   Hand-off check: func at fast_1p32V_m40C, worst setup slack 3.572 ns, hold 0.101 ns
   Hand-off check: shift at slow_1p08V_125C, worst setup slack 1.386 ns, hold 0.284 ns
   Hand-off check: shift at fast_1p32V_m40C, worst setup slack 3.568 ns, hold 0.101 ns
   Hand-off check: PASS

The two supply pads without a pin in the final DEF (``runs/12_handoff.rst``) are unchanged.

Deliverables
------------

The two deliverable excerpts of the statement of work were written from this build and committed with their generators:

- (a) ``runs/deliverable_a_gray.txt``: the routed report of every Gray pointer bit into its first synchronizer stage, eight buses of six bits, from the final stage's timing on the extracted wires, with the check against 5 ns a bit and 1.5 ns of spread (``make gray-excerpt``).
- (b) ``runs/deliverable_b_alignment.txt``: both alignment cases' lane offsets, phases and drifts, and the result of each alignment run on the RTL (bench check) and on the synthesized and final netlists from all four start states (gate-level check) of the tenth whole run (``make align-excerpt``).
