Second whole sign-off run
=========================

The second whole sign-off run (``signoff run signoff/heligoland.toml -D layout=build/snap2 -j 8``, folder ``build/signoff/full2``) judged a saved copy of run 09: the RTL of commit da37024, routed, filled and with the seal ring. It had the machine to itself apart from flow runs and short checks, and it reached DRC and LVS, which the first whole run did not. It was stopped after about two and a half hours, while the kit's density rules and two of the extra rule decks were still running, so that the third whole run on run 11 could start. Its verdicts are those of run 09's layout. Three of them were judged against files that changed while the run went on, and are marked below.

==============  =======  ====================================================================================
Check           Verdict  Lines from the report
==============  =======  ====================================================================================
lock, design    PASS
size            PASS     2 of 2
structure       PASS     6 of 6
bench           OPEN     12 of 13, the workload run's three listed misses; the runs took 127 s in all
crossings       PASS     10 of 10
antenna         PASS     1 of 1
equiv           PASS     6 of 6, compared with ``scan_en`` = 0
coverage        OPEN     needs every bench run to pass
placement       PASS     3 of 3
parasitics      PASS     3 of 3
electrical      OPEN     15 slew pins over at the slow corner (worst 2.718 ns against 2.507 ns), 2 loads over
slack           FAIL     35 of 36; the ``irq`` output at -3.44 ns (see below)
corners         PASS     12 of 12
grid            PASS     11 of 11
constrained     PASS     19 of 19
clocks          OPEN     2 of 16,290 lane 1 clock pins at 150.34 ps against 150 ps, typical corner
sdc             PASS     27 of 27
exceptions      FAIL     1 of 3 (see below)
macros          PASS     11 of 11
power, ir       OPEN     the 84 ms workload gave no verdict on the final netlist within 40 minutes
mutants         OPEN     needs every bench run to pass
routing         FAIL     5 of 6: ``top_layer``, 36 nets above Metal5 (the signal ports' bond pads)
gatesim         OPEN     6 of 10; the workload fails on the synthesized netlist and times out on the final one
lvs             PASS     every item but the stale pending row
rtl             OPEN     5 of 6: 24 of 15,780 registers' next states not matched (see below)
drc             not      front-end and back-end decks done, density and two extra decks still running
                ended
==============  =======  ====================================================================================

Findings
--------

``irq`` and ``exceptions``. Commit 79cda60 moved ``irq`` to a 16 mA pad and dropped its two-cycle exception while this run was going on. The run read the new constraints against run 09's 4 mA pad, so the output missed one cycle by 3.44 ns, and the exception check read the edited file's comments at the old line numbers. The same exception check passed 3 of 3 on run 11 (folder ``build/signoff/run11_timing``), and the ``irq`` output meets one cycle there. A whole run must not share its checkout with edits, so the third whole run starts from a clean worktree at a fixed commit.

LVS passes. Magic's extraction of the GDS matches the database pin for pin, with the SRAMs, pads, bond pads and I/O fillers as black boxes.

DRC. The front-end deck gave no marker and the back-end deck gave 1,070, all of rule Pad.fR (metal exit length at the bond pads), which the command notes and does not count for the kit's bond pad against its I/O cell. The density deck and two of the six extra decks had not ended after 115 minutes, and the extra decks that ended gave no marker.

Routing. The router's checker finds no violation, no open and no short. ``top_layer`` counts the 36 signal ports, each a 70 um bond pad on TopMetal2 over its I/O cell, as nets above Metal5. The statement of work puts the pads on TopMetal2 (section 5), so the item stays open as a fault of the check. ``scripts/check_signal_layers.py`` (``make signal-layers``) stands in: it finds every signal wire and via of run 11 on Metal1 to Metal5 and every port above Metal5 on a bond pad, and fails on a DEF with one TopMetal1 wire and one port moved off its pad.

``rtl``. The comparison with the RTL pairs flops by name, and 552 flops of the channelizer's and demodulator's multi-dimensional arrays stayed unpaired. Of the 24 registers that it could not match, ``level_bit``, the demodulator's output to the frame decoders, differed outright in its random runs. The synthesis findings name the cause: ``term1[p] <= term1[2'(p + 2)]`` in the demodulator casts a signed loop index to two bits, which gives -2 and -1 for p = 0 and 1. That index names no entry, so synthesis was free to take any value there, while Verilator read it as unsigned and simulated the intended rotation. The routed netlist therefore demodulated differently from the RTL, which the bench showed as well: on the synthesized netlist the workload lost a fourth message (the repeated AIS 1 burst), and on the routed netlist the power case lost the ASM 1 pair that the RTL decodes jointly. The equivalence tool had passed the placed netlist because it lets an unknown of the RTL match any value. Commit d5d1a1a writes the index as ``(p + 2) % 4`` and keeps the channelizer's read of ``block_bins`` inside its five entries, which was the other read that could give an unknown. A direct proof of run 11's final netlist against the RTL (``make equiv-final``) ended inconclusive when its 900 s budget ran out.

Power. The 84 ms workload is far too long for gate-level simulation. The power case (``+test=workload +case=power +power_ns=35700000``), traffic that the receiver decodes on all four channels, now gives the check its activity.
