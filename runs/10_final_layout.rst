Final layout: run 14
====================

Run 14 is the frozen RTL (commit d5d1a1a) laid out with two changes to the flow that run 13 called for: each SRAM's ``A_DLY`` pin gets its own tie cell (commit 92ee83b), and the metal fill is denser (commit 29aa66d). The fourth whole sign-off run judged it.

A_DLY slew
----------

On run 13, sign-off's electrical check found the delay-line SRAM's ``A_DLY`` pin at 1.747 ns of slew against 1 ns at the slow corner. Synthesis ties every constant-high pin of the design to a few shared nets, so the SRAM's pin shared a net with flop reset pins across the die, and repair had put a drive-1 buffer on it. The flow's own extraction read 0.009 ns on that net, so the ECO stage did not list it. The floorplan stage now disconnects each SRAM's ``A_DLY`` from its shared net and ties it with a ``sg13g2_tiehi`` of its own, which global placement puts beside the macro.

::

   run 13   FAIL  electrical   15 of 19 items passed
              fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core.u_chan.u_dline0.u_macro/A_DLY 1.747 ns (at most 1)
   run 14   electrical: every slew, load and fanout item passes

Fill density
------------

An estimate of the 800 um windows (the deck's window grid, 400 um steps) on run 14 with the fill of run 13 left Metal2 at 23.9 % in the window over the core centre, against the 25 % minimum of rule M2Fil.h. The windows there are almost all standard cells (1.2 % macro area), where the routes leave gaps of two or three tracks. Each fill pass had laid its shapes on one grid from the die's origin, and a gap on the 0.48 um track grid rarely held a whole fill footprint of that grid. The fill now aligns its pattern to each free polygon, keeps exactly the 0.42 um of rule MFil.c, adds Metal2 strips 0.38 um wide along and across the tracks, and packs the first passes on Metal2 to Metal5 0.6 um apart.

=======  ======================  ======================
Layer    Lowest window, before   Lowest window, run 14
=======  ======================  ======================
Metal2   23.9 %                  32.2 %
Metal3   27.9 %                  31.1 %
Metal4   28.7 %                  31.9 %
Metal5   27.7 %                  30.9 %
=======  ======================  ======================

No window is above 69.1 % on these layers, against the 75 % maximum of rule MFil.k. The GDS step takes 16 minutes in place of 10. The kit's density deck in the whole run is the judge of these figures.

Timing and clocks
-----------------

Sign-off on run 14 (``--only slack,electrical,clocks,exceptions``, folder ``build/signoff/run14_timing``)::

   PASS  slack        36 of 36 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       40 of 40 items passed
   figures: period_ns=10 setup_slack_ns=0.46543 hold_slack_ns=0.088573

The new placement moved the worst setup path from +0.693 ns (run 13) to +0.465 ns. The project's own checks pass on run 14 (``make clock-report gray-routed signal-layers``):

=========  =====================  =====================
Clock      Skew, slow             Insertion, slow
=========  =====================  =====================
core_clk   0.279 ns               2.291 ns
lane0_clk  0.240 ns               1.659 ns
lane1_clk  0.247 ns               1.650 ns
lane2_clk  0.380 ns               1.953 ns
lane3_clk  0.332 ns               1.950 ns
=========  =====================  =====================

Every Gray bit is at most 0.37 ns with a spread of at most 0.04 ns, and utilization is 55.3 % at the floorplan and 57.7 % routed.

Fourth whole run
----------------

The fourth whole sign-off run judged run 14 (``signoff run signoff/heligoland.toml -D layout=build/snap14 -j 8`` from a clean worktree at commit 29aa66d, folder ``build/signoff/full4``). These checks reported before the run stopped::

   PASS  lock, design, size, structure, placement, equiv, crossings, antenna, grid
   PASS  parasitics   3 of 3       PASS  electrical  19 of 19     PASS  slack      36 of 36
   PASS  corners     12 of 12      PASS  constrained 19 of 19     PASS  exceptions  3 of 3
   PASS  clocks      40 of 40      PASS  sdc         27 of 27     PASS  macros     11 of 11
   PASS  lvs         26 of 26
   OPEN  bench       12 of 13      (the workload run's three listed misses)
   OPEN  coverage, mutants        (need the workload run to pass)
   OPEN  gatesim      6 of 10      (workload fails on the synthesized netlist, times out on the final one)

The kit's decks ran to their end. The density deck found no marker (over the die, Metal2 46.7 %, Metal3 50.8 %, Metal4 54.7 %, Metal5 54.7 %, against 35 % to 60 %), and the front-end and well decks found none either. The back-end deck found 27.8 million markers, every one of them an off-grid fill shape on Metal1 to TopMetal2 (8.1 million on Metal4, 5.7 million on Metal2), apart from the bond-pad markers (Pad.fR) that sign-off notes and does not count. Fill aligned to each free polygon lands at any 1 nm position, off the 5 nm manufacturing grid. The sign-off command's own process then grew to 42 GB while it read the 8.9 GB marker file, and the system stopped it for want of memory, so DRC, rtl, routing, power, IR drop, levels and goals gave no verdict on run 14.

The fill step now places each polygon's fill in a scratch cell and copies the placements to the top cell snapped to the 5 nm grid, with a keep-out 3 nm larger to cover the shift. That GDS has not yet been judged by the deck.

On the snapped GDS of run 14 (the same final DEF, commit of this record), every one of 799,262 fill placements lies on the 5 nm grid, where 795,774 of 801,706 did not before, and the estimate of the lowest 800 um windows is unchanged (Metal2 32.2 %, Metal3 31.1 %, Metal4 31.8 %, Metal5 30.9 %). The GDS step takes 15 minutes.

The snapped GDS of run 14 was then judged by ``--only drc`` (folder ``build/signoff/run14b_drc``) and ``--only rtl,routing,goals,power,ir`` (folder ``build/signoff/run14b_rest``). The front-end, well and back-end decks wrote no marker but the 1,073 bond-pad exit markers (Pad.fR, 646 of them on Metal2) that the check notes and does not count. The rtl check passed its 7 items, with 571 of 51,746 compare points resting on 20,000 random cycles rather than a proof. The density deck, routing, power, IR drop and goals had not reported when this record was written.

The density deck then ended on the snapped GDS, and the drc check passed every item (``--only drc``, 6,174 s). In the second run, power passed its 8 items (activity from 28.3 ms to 35.7 ms of the power case on the final netlist), and routing passed 5 of 6, the sixth being the listed top_layer row on the bond-pad ports. IR drop and goals had not reported when this record was written.

IR drop then passed its 2 items on the snapped GDS (static, supplies at the 10 pad pin shapes of each rail), and power gave 48.3 mW. The goals check measured nothing there, because its figures come from the bench, which that run left out.

Rebuild from a clean checkout
-----------------------------

``make THREADS=6`` in a fresh clone at commit dd1ad15, with an empty build folder, ran synthesis, the whole flow, the GDS step and the hand-off views in 25 minutes. The synthesized netlist, the final netlist and the final DEF are byte for byte those of run 14. The two GDS files differ in their date records and in the order of the shapes in the top cell, and KLayout's layout comparison (``LayoutDiff``, geometry and texts) finds them equal. The same comparison reports a difference between run 14's first GDS and its snapped one, so it does see a change in the fill.

Fifth whole run
---------------

The fifth whole run judged the snapped GDS of run 14 end to end (``signoff run signoff/heligoland.toml -D layout=build/snap14b -j 8`` from a clean worktree at commit e62df3a, sign-off 1.6d, folder ``build/signoff/full5``, 2 h 33 min). It is the first whole run to reach every check. Its summary::

   PASS  lock, design, size, structure, equiv, placement, crossings, antenna, grid, macros, rtl
   PASS  parasitics   3 of 3       PASS  electrical  19 of 19     PASS  slack      36 of 36
   PASS  corners     12 of 12      PASS  exceptions   3 of 3      PASS  constrained 19 of 19
   PASS  clocks      40 of 40      PASS  sdc         27 of 27     PASS  lvs        26 of 26
   PASS  power        8 of 8       PASS  ir           2 of 2      PASS  drc         3 of 3
   OPEN  bench       12 of 13      OPEN  coverage     1 of 2      OPEN  mutants     0 of 1
   OPEN  gatesim      5 of 10      OPEN  routing      5 of 6      OPEN  goals       0 of 2
   ERROR record       0 of 1
   figures: setup_slack_ns=0.46543 hold_slack_ns=0.088573 power_mw=48.319 synth_cells=81669

Every open item is a listed row. Bench, coverage, mutants and gatesim follow from the workload run's three misses, and gatesim on the final netlist also meets the check's 20-minute limit. Routing's sixth item is the tool row on the bond-pad ports. Goals measured nothing, because the run takes the bench figures only from a workload run that passes. The record check, new in this version of the command, failed because the project had no ``runs/signoff.csv``. A run with ``--record`` writes that file.

Sixth whole run, with the record
--------------------------------

The build folder was lost between working sessions, so ``make THREADS=8`` rebuilt everything from commit 25fee52 in an empty folder (12 minutes). The sixth whole run then judged that build with ``--record`` (``signoff run signoff/heligoland.toml -j 12 --record``, sign-off 1.6d, folder ``build/signoff/full6``, 85 minutes), and wrote ``runs/signoff.csv``. Its summary::

   PASS  lock, design, size, structure, placement, equiv, crossings, antenna, grid, rtl, macros
   PASS  electrical  19 of 19      PASS  parasitics   3 of 3      PASS  corners    12 of 12
   PASS  slack       36 of 36      PASS  constrained 19 of 19     PASS  clocks     40 of 40
   PASS  exceptions   3 of 3       PASS  sdc         27 of 27     PASS  power       8 of 8
   PASS  ir           2 of 2       PASS  lvs         26 of 26     PASS  drc         3 of 3
   OPEN  bench       12 of 13      OPEN  coverage     1 of 2      OPEN  mutants     0 of 1
   OPEN  gatesim      8 of 10      OPEN  routing      5 of 6      OPEN  goals       0 of 2
   N/A   record      13 figures were written to runs/signoff.csv, not compared
   figures: setup_slack_ns=0.465426 hold_slack_ns=0.088573 power_mw=48.3193 synth_cells=81669
   SIGNOFF OPEN heligoland (not signed off): 23 passed

Every figure equals the fifth run's, as the byte-identical rebuild predicts. Gate-level simulation now reached every run: the align, resets and spi runs pass on the synthesized and the final netlist from every start state (three random seeds and all ones), the workload run fails on the synthesized netlist with the RTL's three misses, and on the final netlist it gives no verdict within the check's 20 minutes. The bench's five runs took 94 s in all. The record check is not applicable in a run that writes the record; the next whole run compares its figures with this file. The project's own checks (``make clock-report gray-routed signal-layers reset-x scan-shift`` on the final netlist) passed on the same build with the figures of run 14 in the README.

Stricter antenna probe
----------------------

Sign-off's antenna check reads the LEF, and the kit's antenna deck passes a net whose driver only a higher metal joins, so neither sees an antenna on a net into an SRAM whose abstract carries no antenna values. The stricter form of the kit's deck that ``signoff help closing`` gives for IHP (a ``sed`` edit of the kit's ``antenna.drc``, run from a temporary folder and kept out of the project) was run by KLayout in batch mode on the final GDS of the sixth whole run's build (2 h 22 min on one core). It wrote no marker on any layer from Metal1 to TopMetal2, for any of rules Ant.a to Ant.i. This is a probe, not part of ``make signoff``.
