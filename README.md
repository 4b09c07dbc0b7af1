# Heligoland-AISRX

Heligoland-AISRX is a four-antenna AIS/VDES burst receiver chip in IHP SG13G2. Four antenna digitizers send complex baseband at 400 kS/s over serial lanes with forwarded clocks. The chip aligns the lanes, splits each antenna into 16 channels of 25 kHz, resamples four of them (AIS 1, AIS 2, ASM 1, ASM 2) into a two-slot sample history in eight SRAMs, and runs passes of burst detection, joint two-user trellis demodulation, frame decoding and cancellation over each channel. Decoded messages go to a host through a message FIFO and an SPI port. The core runs at 100 MHz. The four lane clocks and the SPI clock are asynchronous to it. The chip is one flat level, `heligoland`, inside a pad ring.

![Routed layout](runs/routed_small.png)

The picture is the routed design of run 18, the layout of release 1.1 (`make route-picture readme-picture`): history SRAMs in a cross with their pins facing the centre, the delay-line SRAMs in the centre, the lanes in the corners, and the pad ring.

## Status

The design is **not signed off**. The latest release is 1.1 (section Release 1.1 below): the receiver of release 1.0.1 with 11.5 % less cell area, bit for bit the same outputs, a pad ring derived again from the kit and a die 8.7 % smaller. Its twelfth whole run, `make THREADS=8 signoff` from a clean checkout of commit 3457cca with an empty build folder, passes 26 checks, and its release run on the same build gives SIGNOFF FAIL with 27 checks passed, failing only the routing check's `tool:` row and the die target, both listed (`runs/18_release_1_1.rst`). The tables of releases 1.0 and 1.0.1 follow below as they were.

RTL, model, testbench, constraints and the flow from synthesis through an ECO stage to a filled GDS with seal ring, and the hand-off views, are complete at full size. Run 18 is the final layout. Its outline is frozen at a 3,265.92 um die with a 2,600.64 um core, which the floorplan holds and which a later netlist must fit (55.9 % utilization at the floorplan). The open items stand in `signoff/pending`, each with its figure and cause:

- The die target of release 1.1, at most 10,500,000 um2, is missed: the die is 10,666,234 um2. It needs a core of 85 steps, so at most 1,446,626 um2 of cells, and the cells are 1,524,349 um2.
- The logic-area target, 20 % below release 1.0.1, is missed: the cells are 11.5 % below it after three attempts (RTL changes in eight units, synthesis settings, a second round of RTL changes).
- Lane 1's clock skew is 0.626 ns at the slow corner against 0.5 ns (`make clock-report`), because the tree builder left the gated branches of five buffer rows unbalanced.
- The sign-off routing check counts the 36 signal ports, each a bond pad on TopMetal2, as nets above Metal5. The pads stand where the statement of work puts them, so this is listed as a fault of the check (a `tool:` row), and `make signal-layers` checks the signal wiring in its place.
- Sign-off's drc with the kit's extra rule decks (`make drc-extra`) ran once on run 18's layout and ended in ERROR, because the machine's memory limit stopped its pad deck beside the whole run. Every other deck, the fill rules among them, found no marker, and the pad deck run again alone from the run's own command line found none in 73 minutes (Pad.d, Pad.dR, Pad.d1R and the seal-ring rules included). A clean verdict of the command itself is still to come.
- The bench's six runs take about 110 s in sign-off's bench check, over the 40 s that the command asks of a bench and reports as a note, not as a failure. Most of the time is in the latch models of the clock gates, and the design keeps the row gates that the requirements and the plan ask for (Verification page, Run time).

Known weaknesses of the receiver, found with the model and not fixed:

- Two equal bursts 100 samples apart on one channel with antenna gains correlated at 0.6 to 0.9 are never decoded. In 45 draws of the later burst's gains (`python3 model/pair_probe.py`), the 27 correlated ones decode neither burst and the 18 independent ones decode both alone (11) or neither (7). No draw decodes the pair jointly. The model shows the cause: the later burst never becomes a candidate under the first. A partner search on a spatial null of the failed burst, tried in the model behind an option that is off, decodes the later burst jointly and the first alone in 30 of 45 draws and in 30 of 45 new ones, but as modelled it runs over the pass budget once the window is full, and it needs about 4,600 cells and a new layout (design-review row I5, `runs/16_equal_pair.rst`).
- The detector's sidelobe candidates at the window's newest edge, a sidelobe within 15/16 pairing with its own burst, and the narrow margin of the stronger AIS 2 burst, as the unit pages of the detector and demodulator describe.

The workload run now passes. It decodes every burst of its case, the ASM 1 pair 100 samples apart one burst after the other, as the specification's pass order and the bit-true model give for its nearly orthogonal gains, and a second equal pair 196 samples apart only jointly, with `joint` on both messages. Its frequencies and metrics equal the model's exactly. Checks that needed the second epoch mark, 80 ms in, moved to the unit benches (Verification page). Sign-off's coverage reaches 98.4 % of lines and 97.6 % of branches, and the mutant check catches 26 of 30 mutants and 17 of 20 in control logic (85 % and 70 % asked). The changes and rounds are in `runs/13_verification_closure.rst`. The mutants that survive the top-level bench are caught by their unit benches, and one is argued to change no output (`runs/15_mutant_survivors.rst`, `make mutant-tests`).

RTL freeze is declared at commit d5d1a1a. One change followed, commit 2bfee5f: the canceller ramps the edges of each rebuilt burst and lets each user's weights follow the residual (design-review row I4, `runs/11_canceller_tracking.rst`). It added 5,239 cells and grew core and die from 2,661.12 and 3,386.88 um at freeze to 2,691.36 and 3,417.12 um, the outline of releases 1.0 and 1.0.1.

Figures of release 1.0, from the tenth whole run (RTL of commit 2bfee5f, run 15's layout rebuilt by the flow of that checkout, whose figures equal run 15's record) and from the project's own checks on the same build. `runs/signoff.csv` now holds release 1.1's recorded figures, which each whole run compares against.

| Target (statement of work) | Limit | Measured | Run, source |
|---|---|---|---|
| Setup, slow corner, 5% OCV, extracted | slack >= 0 | +0.584 ns (func), +1.127 ns (shift) | tenth whole run, `slack` 36 of 36 |
| Hold, slow, typical and fast corners | slack >= 0 | +0.046 ns (fast corner, both modes) | tenth whole run, `slack` |
| Slew, load and fanout limits | Liberty | met at every corner | tenth whole run, `electrical` |
| Clock-pin slew | 150 ps, typical | 123 ps | tenth whole run, `clocks` |
| Core clock skew, macros included | 0.6 ns | 0.294 ns (slow) | `make clock-report` on the tenth run's build |
| Lane clock skew | 0.5 ns | 0.274 to 0.370 ns (slow) | `make clock-report` on the tenth run's build |
| Clock insertion from the pad | 3.5 ns | 2.119 ns (core, slow), lanes at most 1.888 ns | `make clock-report` on the tenth run's build |
| Gray bits into the core, deliverable (a) | < 5 ns, spread < 1.5 ns | at most 0.37 ns, spread at most 0.03 ns, routed | `runs/deliverable_a_gray.txt`, tenth run's build |
| Four-lane alignment, offsets 0 to 16 samples, drifting phases, deliverable (b) | exact | every capture exact on the RTL and on both netlists from all four starts | `runs/deliverable_b_alignment.txt`, tenth whole run |
| Power, power case at 100 MHz | | 47.75 mW, typical corner | tenth whole run, `power` |
| Static IR drop | 3% per rail | 0.54 % VDD, 0.51 % VSS | tenth whole run, `ir` |
| DRC | clean | clean: density, front-end, well and back-end decks (extra decks left out) | tenth whole run, `drc` |
| LVS | clean | clean | tenth whole run, `lvs` |
| Final netlist against the RTL | equal | equal by `rtl` (15,973 of 16,588 register next states, every clock, reset, output and macro input proved; the other 615 only by 64 random runs of 20,000 cycles) | tenth whole run |
| Bench | every run passes | 5 of 5 | tenth whole run, `bench` |
| Gate-level runs | every run passes | all five runs on the synthesized and the final netlist from all four starts | tenth whole run, `gatesim` |
| Coverage | 90 % of lines and branches | 98.5 % lines, 97.7 % branches | tenth whole run, `coverage` |
| Mutants | 85 %, control 70 % | 86.7 %, control 85 % | tenth whole run, `mutants` |
| Longest pass (`bench_max_pass_cycles`) | <= 6,500 cycles | 4,664 cycles | tenth whole run, `goals` |
| Fewest passes per channel and slot (`bench_min_slot_passes`) | >= 64 | 1,234 | tenth whole run, `goals` |
| Die area (`die_area_um2`) | <= 11,676,800 um2 | 11,676,709 um2 (3,417.12 um square) | tenth whole run, `goals` |
| Starting utilization, square core | 56% | 54.9% at the floorplan, 57.2% routed | tenth run's build |
| Signal routing on Metal1 to Metal5 | no signal above Metal5 | open in sign-off (the bond pads counted), met by `make signal-layers` | `tool:` row in `signoff/pending` |
| Cells | about 32,000 planned | 86,908 synthesized | tenth whole run, `size` |

The design is 2.7 times the statement of work's cell estimate; the specification (section Size) gives the counts by unit.

## Release 1.0

Release 1.0 is commit 3394a0e. From a clean checkout of it with an empty build folder (`runs/14_release.rst`):

| Run | Verdict |
|---|---|
| `make THREADS=8 signoff`: the layout rebuilt from the RTL to the filled GDS, the tenth whole sign-off run, then the project's own checks | SIGNOFF OPEN, 28 checks passed, open: routing (the `tool:` row); own checks (clock report, routed Gray bits, signal layers, reset, scan shift) passed |
| `signoff run signoff/heligoland.toml --release` on the same build | SIGNOFF FAIL (not signed off): 28 passed; failed: routing; not applicable: lock, frozen, rebuilt, levels, faults |
| `make handoff` on the same build | every view written and read back together, hand-off check PASS |
| CI, `.ci/run` in another clean clone | passed in 1,195 s |

The target table above is that of the tenth whole run. The hand-off folder is `build/flow/handoff`: the GDS with seal ring, fill and bond pads, the final netlist, the SDC of `func` and `shift`, the LEF abstract, Liberty and SPEF at the slow, typical and fast corners, and a generated `MANIFEST.csv` with each file's source, run, commits and checksum. Build it with `make handoff` after `make gds`; the Integration guide (doc/integration.rst) describes every view. The deliverables of the statement of work stand as excerpts: (a) the routed Gray report, `runs/deliverable_a_gray.txt`, and (b) the alignment runs, `runs/deliverable_b_alignment.txt`, both from this build.

Closed: every check of the whole run but one, the goals, the record, the project's own checks and the hand-off views. Open, as `signoff/pending` gives it: `heligoland:routing:top_layer`, a fault of the check that counts the bond pads on TopMetal2 as signal nets above Metal5. Because that row stays open, **release 1.0 is not signed off**: only SIGNOFF PASS is. The known weaknesses above and the seven mutant survivors listed in `runs/13_verification_closure.rst` stay open too.

## Release 1.0.1

Release 1.0.1 is commit 3507983: release 1.0's RTL, bench and constraints, with the flow's two changes of run 17 (spare cells, and a power grid without pins of its own so that every supply pad keeps its pin) and the unit tests of the mutant survivors. Commits after it change only documents, run records, the deliverable excerpts and `runs/signoff.csv`. From a clean checkout of it with an empty build folder (`runs/17_release_1_0_1.rst`):

| Run | Verdict |
|---|---|
| `make THREADS=8 signoff`: the layout rebuilt from the RTL to the filled GDS, the eleventh whole sign-off run, then the project's own checks | SIGNOFF OPEN, 28 checks passed, open: routing (the `tool:` row); own checks (clock report, routed Gray bits, signal layers, reset, scan shift) passed, make exit status 0 |
| `signoff run signoff/heligoland.toml --release` on the same build | SIGNOFF FAIL (not signed off): 28 passed; failed: routing (the `tool:` row); not applicable: lock, frozen, rebuilt, levels, faults |
| `make handoff` on the same build | every view written and read back together, a pin on the bond pad of all 74 pads, hand-off check PASS (views made at commit 8421e65) |
| `signoff run ... --record --only placement,slack,constrained,power,routing` on the same build | the nine figures of those checks written into `runs/signoff.csv` (commit 8421e65), equal to the eleventh whole run's |
| CI, `.ci/run` in another clean clone of commit 8421e65 | passed in 949 s, with the mutant unit tests (MUTANT TESTS PASS) |

Figures from the eleventh whole run and from the project's own checks on the same build:

| Target (statement of work) | Limit | Measured | Run, source |
|---|---|---|---|
| Setup, slow corner, 5% OCV, extracted | slack >= 0 | +0.568 ns (func), +1.341 ns (shift) | eleventh whole run, `slack` 36 of 36 |
| Hold, slow, typical and fast corners | slack >= 0 | +0.069 ns (fast corner, both modes) | eleventh whole run, `slack` |
| Slew, load and fanout limits | Liberty | met at every corner, output pads at 10 pF within their tables | eleventh whole run, `electrical` |
| Clock-pin slew | 150 ps, typical | 112 ps | eleventh whole run, `clocks` |
| Core clock skew, macros included | 0.6 ns | 0.337 ns (slow) | `make clock-report` on the same build |
| Lane clock skew | 0.5 ns | 0.255 to 0.423 ns (slow) | `make clock-report` on the same build |
| Clock insertion from the pad | 3.5 ns | 2.139 ns (core, slow), lanes at most 1.921 ns | `make clock-report` on the same build |
| Gray bits into the core, deliverable (a) | < 5 ns, spread < 1.5 ns | at most 0.37 ns, spread at most 0.03 ns, routed | `runs/deliverable_a_gray.txt` |
| Four-lane alignment, offsets 0 to 16 samples, drifting phases, deliverable (b) | exact | every capture exact on the RTL and on both netlists from all four starts | `runs/deliverable_b_alignment.txt` |
| Power, power case at 100 MHz | | 48.45 mW, typical corner | eleventh whole run, `power` |
| Static IR drop | 3% per rail | 0.55 % VDD, 0.36 % VSS | eleventh whole run, `ir` |
| DRC | clean | clean: density, front-end, well and back-end decks (extra decks left out) | eleventh whole run, `drc` |
| LVS | clean | clean | eleventh whole run, `lvs` |
| Final netlist against the RTL | equal | equal by `rtl` (615 of 52,490 compare points only by 64 random runs of 20,000 cycles, the rest proved) and by `equiv` | eleventh whole run |
| Bench | every run passes | 5 of 5, 61 s in all | eleventh whole run, `bench` |
| Gate-level runs | every run passes | all five runs on the synthesized and the final netlist from all four starts | eleventh whole run, `gatesim` |
| Coverage | 90 % of lines and branches | 98.5 % lines, 97.7 % branches | eleventh whole run, `coverage` |
| Mutants | 85 %, control 70 % | 86.7 %, control 85 %; every survivor caught by a unit test or argued equivalent | eleventh whole run, `mutants`; `make mutant-tests` |
| Longest pass (`bench_max_pass_cycles`) | <= 6,500 cycles | 4,664 cycles | eleventh whole run, `goals` |
| Fewest passes per channel and slot (`bench_min_slot_passes`) | >= 64 | 1,234 | eleventh whole run, `goals` |
| Die area (`die_area_um2`) | <= 11,676,800 um2 | 11,676,709 um2 (3,417.12 um square) | eleventh whole run, `goals` |
| Starting utilization, square core | 56% | 54.9% at the floorplan, 57.5% routed | same build, `placement` |
| Signal routing on Metal1 to Metal5 | no signal above Metal5 | open in sign-off (the bond pads counted), met by `make signal-layers` | `tool:` row in `signoff/pending` |
| Supply pads with their own pin | every pad | 74 of 74 pads, in the final DEF and the abstract | hand-off check |
| Cells | about 32,000 planned | 86,908 synthesized, 107,372 placed with 979 spare cells | eleventh whole run, `size`, `placement` |

Spare cells: 89 groups of eleven cells (a tie pair, two inverters, two NAND2, two NOR2, an AOI21, a MUX2 and a scan flop with reset), 979 cells or 1.01 % of the logic, placed after global placement with no change of the RTL. 53 groups lie on a regular grid over the core and 9 in the middle of each of the detector, demodulator, sequencer and register file. Gate inputs are tied and outputs open, the gates and ties are `dont_touch`, and the flops are in the `core_clk` tree and the core scan chains. The specification's floorplan section and the Integration guide give the counts and a map.

Closed in this release: the supply pads' pins (the hand-off check now fails on a pad without its own pin, as it does on the release 1.0 build), a test or an argument for every mutant survivor, the output pads' figures at 10 pF in the Integration guide, and the spare cells. Open, as `signoff/pending` gives it: `heligoland:routing:top_layer`, the `tool:` row of the routing check, which counts the bond pads on TopMetal2 as signal nets above Metal5. Because that row stays open, **release 1.0.1 is not signed off**: only SIGNOFF PASS is. The equal-pair weakness (design-review row I5) stays open in the RTL, with its cause and a costed fix in `runs/16_equal_pair.rst`.

## Release 1.1

Release 1.1 is commit 3457cca: the receiver of release 1.0.1 with 11.5 % less cell area, bit for bit the same outputs (the locked bench and its six cases pass unchanged), a pad ring derived again from the kit, and a smaller die. Later commits change only documents, run records, pictures, `runs/signoff.csv`, the deliverable excerpts, the hand-off check's reading of a net that nothing reads, the numbering of the mutant lists with one new patch and test line, and the tools page. From a clean checkout of it with an empty build folder (`runs/18_release_1_1.rst`):

| Run | Verdict |
|---|---|
| `make THREADS=8 signoff`: the layout rebuilt from the RTL to the filled GDS, the twelfth whole sign-off run, then the project's own checks | SIGNOFF FAIL, 26 checks passed, failed: record (the checkout still held release 1.0.1's figures), open: routing (the `tool:` row) and goals (the die target); own checks: clock report failed on lane 1's skew, Gray bits, signal layers, reset and scan shift passed; make exit status 2 |
| `signoff run signoff/heligoland.toml --release -j 12` on the same build, checkout at f5edf45 and later 2b49dff (records only) | SIGNOFF FAIL (not signed off): 27 passed, the record among them (20 of 20); failed: routing (the `tool:` row) and goals (the die target of 10,500,000 um2); not applicable: lock, frozen, rebuilt, levels, faults; 4,435 s |
| `signoff run ... --record --only placement,slack,constrained,power,routing,size`, then `bench` and `exceptions`, on the same layout | the figures written into `runs/signoff.csv` (commits af1822f, 23916d0, f5edf45) |
| `make handoff` on the same build | every view written and read back together, a pin on the bond pad of all 74 pads, hand-off check PASS (views made at commit 2b49dff) |
| CI, `.ci/run` in clean clones of commits af1822f and f36e701 (bare environment, empty `HOME`, 3 or 4 threads beside the release runs) | passed both times, in 39 and 47 minutes, with the mutant unit tests and the proofs |

Area, from the flow's flat synthesis with every flop counted as its scan twin (`make area-report`; the flat netlist gives each gate to the units whose registers it feeds), the outline, and the figures of the two releases:

| Item | Release 1.0.1 (run 17) | Release 1.1 (run 18) | Change |
|---|---|---|---|
| Joint demodulator | 312,885 um2 | 252,606 um2 | -19.3 % |
| Lane receivers | 237,631 um2 | 227,896 um2 | -4.1 % |
| Burst detector | 183,907 um2 | 140,467 um2 | -23.6 % |
| Channelizer | 169,266 um2 | 112,726 um2 | -33.4 % |
| Multiplier array | 150,040 um2 | 150,705 um2 | +0.4 % (its own synthesis -15,200 um2; its users' operand gates now count to it) |
| Message FIFO | 146,432 um2 | 146,387 um2 | 0.0 % |
| Canceller | 114,486 um2 | 96,267 um2 | -15.9 % |
| Resampler | 86,071 um2 | 85,015 um2 | -1.2 % |
| Sequencer | 85,982 um2 | 86,073 um2 | +0.1 % |
| Lane read ports | 57,737 um2 | 53,849 um2 | -6.7 % |
| Registers | 55,881 um2 | 56,101 um2 | +0.4 % |
| History interface | 50,271 um2 | 47,691 um2 | -5.1 % |
| Frame decoders | 48,848 um2 | 46,675 um2 | -4.4 % |
| Aligner, SPI port, top | 23,356 um2 | 21,890 um2 | -6.3 % |
| **Cell area** | **1,722,793 um2** | **1,524,349 um2** | **-11.5 % (target -20 %, missed)** |
| Core | 2,691.36 um square | 2,600.64 um square | |
| Margin, core to die edge | 362.88 um | 332.64 um | |
| Die | 3,417.12 um, 11,676,709 um2 | 3,265.92 um, 10,666,234 um2 | -8.7 % (target 10,500,000 um2, missed by 1.6 %) |
| Utilization, floorplan / routed | 54.9 % / 57.5 % | 55.9 % / 58.4 % | |
| Power, power case, typical corner | 48.45 mW | 41.69 mW | -14.0 % |
| Worst pass, specification's cycle table | 5,504 cycles | 5,504 cycles | no cycle added (limit 6,500) |
| Longest pass on the bench | 4,664 cycles | 4,660 cycles | |
| Fewest passes of a channel in a slot | 1,234 | 1,241 | (at least 64) |

Figures from the twelfth whole run and from the project's own checks on the same build:

| Target (statement of work) | Limit | Measured | Run, source |
|---|---|---|---|
| Setup, slow corner, 5% OCV, extracted | slack >= 0 | +0.548 ns (func), +2.164 ns (shift) | twelfth whole run, `slack` 36 of 36 |
| Hold, slow, typical and fast corners | slack >= 0 | +0.079 ns (fast corner, both modes) | twelfth whole run, `slack` |
| Slew, load and fanout limits | Liberty | met at every corner, output pads at 10 pF within their tables | twelfth whole run, `electrical` |
| Clock-pin slew | 150 ps, typical | 107 ps | twelfth whole run, `clocks` |
| Core clock skew, macros included | 0.6 ns | 0.265 ns (slow) | `make clock-report` on the same build |
| Lane clock skew | 0.5 ns | **0.626 ns on lane 1, missed**; lanes 0, 2 and 3 0.190 to 0.244 ns (slow) | `make clock-report` on the same build, `signoff/pending` |
| Clock insertion from the pad | 3.5 ns | 2.036 ns (core, slow), lanes at most 1.889 ns | `make clock-report` on the same build |
| Gray bits into the core, deliverable (a) | < 5 ns, spread < 1.5 ns | at most 0.56 ns, spread at most 0.18 ns, routed | `runs/deliverable_a_gray.txt` |
| Four-lane alignment, offsets 0 to 16 samples, drifting phases, deliverable (b) | exact | every capture exact on the RTL and on both netlists from all four starts | `runs/deliverable_b_alignment.txt` |
| Power, power case at 100 MHz | | 41.69 mW, typical corner (48.45 mW in release 1.0.1) | twelfth whole run, `power` |
| Static IR drop | 3% per rail | 0.47 % VDD, 0.37 % VSS | twelfth whole run, `ir` |
| DRC | clean | clean: density, front-end, well and back-end decks | twelfth whole run, `drc` |
| DRC with the kit's extra rules | clean | no marker in any deck; the run's own verdict ERROR, since its pad deck was stopped by the memory limit and then ran alone, clean, from the run's command line | `make drc-extra` on the same layout, `runs/18_release_1_1.rst` |
| LVS | clean | clean | twelfth whole run, `lvs` |
| Final netlist against the RTL | equal | equal by `rtl` (249 of 44,405 compare points only by random runs, the rest proved) and by `equiv` | twelfth whole run |
| Bench | every run passes | 6 of 6 (the five runs and the new run of the case `recent`), 110 s in all | twelfth whole run, `bench` |
| Gate-level runs | every run passes | all six runs on the synthesized and the final netlist from all four starts | twelfth whole run, `gatesim` |
| Coverage | 90 % of lines and branches | 98.9 % lines, 98.3 % branches | twelfth whole run, `coverage` |
| Mutants | 85 %, control 70 % | 90 %, control 85 %; every survivor caught by a unit test or argued equivalent | twelfth whole run, `mutants`; `make mutant-tests` |
| Longest pass (`bench_max_pass_cycles`) | <= 6,500 cycles | 4,660 cycles on the bench; 5,504 on the specification's worst case, unchanged | twelfth whole run, `goals`; Specification, Cycle budget |
| Fewest passes per channel and slot (`bench_min_slot_passes`) | >= 64 | 1,241 | twelfth whole run, `goals` |
| Die area, locked goal | <= 11,676,800 um2 | 10,666,234 um2 (3,265.92 um square) | twelfth whole run, `goals` |
| Die area, release 1.1 target | <= 10,500,000 um2 | **10,666,234 um2, missed by 1.6 %** | twelfth whole run, `goals`, `signoff/pending` |
| Logic area, release 1.1 target | 20 % below 1,722,793 um2 | **1,524,349 um2, 11.5 % below, missed** | `make area-report`, `signoff/pending` |
| Starting utilization, square core | 56% | 55.9 % at the floorplan, 58.4 % routed | same build, `placement` |
| Signal routing on Metal1 to Metal5 | no signal above Metal5 | open in sign-off (the bond pads counted), met by `make signal-layers` | `tool:` row in `signoff/pending` |
| Supply pads with their own pin | every pad | 74 of 74 pads, in the final DEF and the abstract | hand-off check |
| Cells | about 32,000 planned | 81,165 synthesized, 902 spare cells | twelfth whole run, `size`; `reports/3_spares.txt` |

What changed: the demodulator, detector, channelizer, canceller, multiplier array, lanes and aligner lost area in one commit each, proved or tested bit for bit (`make formal`, the unit benches, `make mutant-tests`); four changes were held back, for a capacitance limit, two mutant bars and a timing assumption. The pad ring's margin is derived part by part from the kit (332.64 um against 362.88 um). The flow ties each SRAM's byte-mask pins on their own, draws metal fill that meets the kit's fill rules, and puts a spare group in each lane pocket. Review findings R4 to R8 (pin timing at the board load, the pad nets' false 1.62 pF, mutant 23's test, spares in the lane pockets, the four-state scan check) and A1 to A5 of the area plan are closed with their checks (Design review). Open, as `signoff/pending` gives it: the die and logic-area targets, lane 1's clock skew and the routing check's `tool:` row, so **release 1.1 is not signed off**.

## Using the repository

You need the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts' IHP platform in `$FLOW_HOME`, Verilator, Yosys, OpenROAD, KLayout, Python 3 with NumPy, and the sign-off command `signoff`, which is the project's sign-off and is required. The synthesis, place-and-route, simulation and equivalence tools and the steps each runs are listed in [tools/README.rst](tools/README.rst).

The test command, which CI runs (`.ci/run`):

    make ci

It runs sign-off's lock, design, bench, coverage and mutant checks beside the flow through detailed placement at low effort with its own checks (constraints that match nothing, unconstrained endpoints, macros, supplies, floorplan and scan targets, Gray bits), sign-off's early run on the placed DEF, the equivalence of the placed netlist with the RTL, the four-state reset check, the scan shift through all eight chains, and the unit tests that catch the mutants which the top-level bench misses, and the formal proofs behind the area changes. `.ci/run` gives each run an empty build folder of its own under `/var/cache/heligoland-ci`. A CI run at commit f36e701, in a clean clone with a bare environment and an empty `HOME`, passed in 47 minutes with 3 threads for each half, beside a release run on the same machine; with the machine to itself it ran in about 16 minutes at release 1.0.1.

| Command | What it does |
|---|---|
| `make` | everything from the RTL to the GDS and the hand-off views |
| `make synth`, `make placed` | synthesis, and the flow through detailed placement |
| `make unit-counts` | cell count by unit |
| `make equiv`, `make equiv-final` | equivalence of the placed or the final netlist with the RTL |
| `make gds` | routed, ECO'd GDS with fill and seal ring |
| `make handoff` | GDS with seal ring, fill and bond pads, LEF, Liberty and SPEF of each corner, netlist, both modes' SDC and a generated manifest with checksums in `build/flow/handoff`, then a check that reads every view together |
| `make pin-timing`, `make pad-table`, `make pad-load-table` | margins at the pins of each interface, the integration guide's pad table from the final DEF, and the output pads at 10 pF from their tables and a whole run's margins (`PAD_LOAD_RUN` names the run) |
| `make spare-map` | map of the spare cell groups over the core |
| `make mutant-tests` | each listed mutant planted in a copy of the RTL, against the unit test that must catch it |
| `make formal` | the proofs behind the area changes of release 1.1 |
| `make area-report` | cell area by unit and kind from a build's flat synthesis and placed netlist (`AREA_FLOW`, `AREA_TABLE`) |
| `make drc-extra` | sign-off's drc with the kit's extra rule decks, in a run of its own (`DRC_LAYOUT`, `DRC_EXTRA_OUT`) |
| `make clock-report`, `make gray-routed`, `make signal-layers` | clock targets, routed Gray bits, signal layers of the final layout |
| `make scan-shift`, `make reset-x` | scan shift through every chain, four-state reset check |
| `make signoff` | the whole sign-off run on the GDS, then the project's own checks |
| `make align-excerpt`, `make gray-excerpt` | the deliverable excerpts of a whole run: alignment runs on the RTL and both netlists, and the routed Gray report (`RUN_NAME`, `EXCERPT_COMMIT`, `SIGNOFF_RUN`, `FLOW` name the run) |
| `python3 model/stimulus.py`, `python3 model/pair_probe.py` | write the bench's cases with the model's expectations; the equal-pair probe of the receiver's weakness |

## Where things are

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `heligoland` is the top with pads, `heligoland_core` the logic |
| `model/` | bit-true Python model of the receiver, the AIS burst generator and the stimulus writer |
| `tb/`, `tests/cases/` | the top-level testbench and its cases |
| `tests/units/`, `tests/integration/`, `tests/scan/`, `tests/reset_x/` | unit benches, the integration probe, the scan and reset checks |
| `constraints/` | SDC for the functional and the scan-shift mode |
| `flow/`, `scripts/` | layout scripts by stage, and the project's own checks |
| `tools/` | everything that names the tools, with their versions |
| `signoff/` | the sign-off configuration, its locked limits and the pending list |
| `doc/` | the specification, interface, integration notes, verification, design review and unit pages |
| `runs/` | the run table and a record of each run that decided something |
