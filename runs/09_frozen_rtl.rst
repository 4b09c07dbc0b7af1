Frozen RTL: runs 12 and 13
==========================

Run 12 is the first layout of the frozen RTL (commit d5d1a1a), with the ECO stage and the denser metal fill. Run 13 is the same netlist with the lane trees' buffers kept inside their lane regions (commit e6ed273). The third whole sign-off run judged run 12, and run 13 was judged by the timing, clock and placement checks and by the project's own scripts.

Netlist and simulation
----------------------

The second whole run's rtl check found the demodulator's ``level_bit`` different from the RTL, and the synthesized and routed netlists lost messages that the RTL decodes: the repeated AIS 1 message of the workload on the synthesized netlist, and the jointly decoded ASM 1 pair of the power case on the routed netlist of run 10. The synthesis findings gave the cause. ``term1[p] <= term1[2'(p + 2)]`` casts a signed loop index to two bits, which gives -2 and -1 for p = 0 and 1. Such an index names no entry, so synthesis was free to put any value there, while Verilator took it as unsigned and simulated the intended rotation. The equivalence tool let this pass, because it lets an unknown of the RTL match any value. Commit d5d1a1a writes the index as ``(p + 2) % 4`` and keeps the channelizer's read of ``block_bins`` inside its five entries, the other read that could give an unknown.

The demodulator's unit bench (90 checks) and the channelizer's (17 cases) pass unchanged, the workload run on the RTL gives the same three listed misses and the same figures (``build/signoff/run12_bench``), and the power case now passes on the routed netlist of run 12, where it failed on run 10's (``build/signoff/run12_power``).

Fill density
------------

The second whole run found 800 um windows of the core under the 25 % minimum of rules M2Fil.h to M5Fil.h: 10 windows on Metal2, 17 on Metal3, 19 on Metal4 and 24 on Metal5. The fill of 2 x 5 um shapes, 1 um from other metal, finds little room between the routes of the core. Commits 33b711d and b955fce add passes of 0.8 um squares on Metal2 to Metal5 and of 0.4 um strips along the preferred direction on Metal2 and Metal3, 0.45 um from other metal. An estimate of the windows from the GDS (the deck's window grid, 400 um steps) gives these lowest coverages:

=======  ======  ======================  ===========================
Layer    Run 11  Run 12, squares only    Run 12, squares and strips
=======  ======  ======================  ===========================
Metal2   20.5 %  22.0 %                  23.5 %
Metal3   15.1 %  25.9 %                  not estimated
Metal4   12.7 %  27.2 %                  27.2 %
Metal5   14.8 %  28.2 %                  28.2 %
=======  ======  ======================  ===========================

Metal2 stays under 25 % in the windows over the centre of the core, where the cells' pins and the vertical routes leave the least room. The kit's density deck on run 12 is the judge.

Lane clock skew
---------------

``make clock-report`` on run 12 found lane 1's skew at 0.544 ns against 0.5 ns at the slow corner. The lane regions keep cells outside their group out, and the tree's buffers joined no group, so legalizing put the leaf buffers into full rows outside the region, up to 700 um from their registers. The ECO stage then moved the farthest of them back beside their sinks, which shortened some branches and not others. Commit e6ed273 adds every buffer of a lane's tree to that lane's group right after the tree is built.

=========  =====================  =====================
Clock      Skew, run 12 (slow)    Skew, run 13 (slow)
=========  =====================  =====================
core_clk   0.332 ns               0.301 ns
lane0_clk  0.219 ns               0.294 ns
lane1_clk  0.544 ns               0.447 ns
lane2_clk  0.344 ns               0.348 ns
lane3_clk  0.462 ns               0.452 ns
=========  =====================  =====================

The ECO stage still lists about 450 lane clock pins over its 100 ps bar at the slow corner on run 13, so the leaf nets are long even inside the regions. Their slew stays inside sign-off's bar (see below).

Sign-off figures
----------------

Run 12, power and IR drop (``signoff run signoff/heligoland.toml --only power,ir -D layout=build/snap12``, folder ``build/signoff/run12_power``). The power case ran on the final netlist in 2,128 s of simulation and passed. Activity was annotated on 100 % of 363,876 pins, over the window from 28.3 ms to 35.7 ms, at the typical corner in mode ``func``.

=====================  ===========
Figure                 Run 12
=====================  ===========
power                  47.20 mW
internal, switching    36.73 mW, 10.29 mW
leakage                0.18 mW
clock network          9.98 mW
sequential             22.33 mW
combinational          5.28 mW
SRAM macros            9.53 mW
pads                   0.07 mW
static drop, VDD       0.542 % (6.5 mV) against 3 %
static drop, VSS       0.350 % (4.2 mV)
=====================  ===========

The window of starts is not full during the power case (about 280 of 961 starts), so the figure is somewhat below steady traffic. Glitch power is left out, because the activity comes from a simulation without cell delays.

Run 13, timing and clocks (``--only slack,electrical,clocks,exceptions,parasitics,placement -D layout=build/snap13``, folder ``build/signoff/run13_timing``):

::

   PASS  placement    3 of 3 items passed
   PASS  parasitics   3 of 3 items passed
   FAIL  electrical   15 of 19 items passed
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core.u_chan.u_dline0.u_macro/A_DLY 1.747 ns (at most 1)
   PASS  slack        36 of 36 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       40 of 40 items passed
   figures: setup_slack_ns=0.69309 hold_slack_ns=0.073359

The one electrical miss is the delay-line SRAM's ``A_DLY`` pin, which is tied high through a drive-1 buffer that repair inserted and that also drives a flop's reset pin. The flow's extraction reads 0.009 ns of slew there, against sign-off's 1.747 ns, so the ECO stage does not list the pin. It is open.

The project's own checks on run 13: ``make clock-report`` passes every skew and insertion target (core insertion at most 2.406 ns at the slow corner, starting utilization 55.3 %, final 57.7 %), ``make gray-routed`` passes (every bit at most 0.37 ns, spread at most 0.05 ns), ``make signal-layers`` passes, and ``make handoff`` wrote and read back all nine views. Run 13 was not judged by DRC, LVS, power or the other checks of a whole run, which judged run 12.

The third whole run on run 12 (folder ``build/signoff/full3`` of a clean worktree at commit b955fce) had passed lock, design, size, structure, equiv, crossings, placement, antenna, parasitics, slack (36 of 36), corners, LVS (26 of 26), constrained, exceptions, clocks and sdc, with bench, coverage and mutants open on the workload's listed misses and electrical failing 2 of 19 items, when this record was written at the end of the working session. DRC, rtl, gatesim, power, IR drop, routing, macros, grid and goals had not ended, and the run ended with the session.
