# Heligoland-AISRX

Heligoland-AISRX is a four-antenna AIS/VDES burst receiver chip in IHP SG13G2. Four antenna digitizers send complex baseband at 400 kS/s over serial lanes with forwarded clocks. The chip aligns the lanes, splits each antenna into 16 channels of 25 kHz, resamples four of them (AIS 1, AIS 2, ASM 1, ASM 2) into a two-slot sample history in eight SRAMs, and runs passes of burst detection, joint two-user trellis demodulation, frame decoding and cancellation over each channel. Decoded messages go to a host through a message FIFO and an SPI port. The core runs at 100 MHz. The four lane clocks and the SPI clock are asynchronous to it. The chip is one flat level, `heligoland`, inside a pad ring.

![Routed layout](runs/routed_small.png)

The picture is the routed design of run 19, the layout of release 1.2 (`make route-picture readme-picture`): history SRAMs in a cross with their pins facing the centre, the delay-line SRAMs in the centre, the lanes in the corners, and the pad ring.

## Status

The design is **not signed off**. The latest release is 1.2 (section Release 1.2 below). Its thirteenth whole run, `make THREADS=8 signoff SIGNOFF_FLAGS=--record` from a clean checkout of commit a0fd023 with an empty build folder, gives SIGNOFF OPEN with 27 checks passed, open only on the routing check's `tool:` row and the die target, both listed, and every one of the project's own checks passes (make exit status 0) (`runs/19_release_1_2.rst`). A later release run on the same build fails only on those two rows, and the kit's extra rule decks are clean on it.

The first three open items stand in `signoff/pending`, each with its figure and cause:

- The die target of release 1.1, at most 10,500,000 um2, is missed: the die is 10,864,671 um2 (3,296.16 um square). The target needs a core of 85 steps, so at most 1,446,626 um2 of cells, and release 1.2's cells are 1,559,161 um2, which need 87. A trial layout of the same netlist in 85 steps (run 20, `runs/20_die_outline_trial.rst`) routed and met setup and hold in sign-off's slack check, but only at 57.7 % starting utilization against the 56 % target, so it was not taken.
- The logic-area target, 20 % below release 1.0.1's cells, is missed: release 1.1 reached 11.5 % after three attempts, and release 1.2's mends add 34,812 um2, which leaves 9.5 %.
- The sign-off routing check counts the 36 signal ports, each a bond pad on TopMetal2, as nets above Metal5. The pads stand where the statement of work puts them, so this is listed as a fault of the check (a `tool:` row, tried again in the thirteenth whole run and once more on its layout alone with `--only routing`, with the same count), and `make signal-layers` checks the signal wiring in its place.
- The bench's six runs take about 146 s in sign-off's bench check, over the 40 s that the command asks of a bench and reports as a note, not as a failure (Verification page, Run time).

Known weaknesses of the receiver, found with the bit-true model and not fixed:

- Collided bursts are resolved only when the later one is detected under the earlier one and the detector's estimates of both hold. For two 168-bit bursts within 3 dB with independent antenna gains, about 100 or 280 samples apart, the model reports both in 12 of 16 draws at seed 3000 and 14 of 16 at seed 4000 (`python3 model/pair_probe.py --set collision`). In three of the four lost draws at seed 3000 the later burst stays below the threshold under the earlier one, and in the fourth the earlier burst's frequency estimate under the later one is 630 units off. With gains correlated at 0.6 to 0.9 the joint attempt decodes a quarter to a third of the users with the detector's estimates, and two equal bursts 100 samples apart on ASM 1 with such gains are still never decoded: of 45 draws (`python3 model/pair_probe.py`), 13 decode both alone and 32 neither (design-review rows I5 and F4, Demodulator page, Collisions).
- A burst that failed alone can spend its one joint attempt on a later burst that it does not overlap, because the detector knows no end of a failed burst; its real collider then gets no joint attempt and is decoded only if it decodes alone (design-review row F1).
- At the newest edge of the pass window the detector cannot see a main peak just beyond it, so sidelobes 8 to 24 samples before a burst become candidates while the burst enters the window, and each fails once. A sidelobe paired with its own burst costs one pass, after which the burst is tried alone.
- A weaker user more than about 6 dB below the stronger one loses precision in the joint trellis and is decoded only on the residual. The stronger burst of the workload's AIS 2 pair, one sample ahead of a burst 8 dB weaker, decodes alone only narrowly.
- A lane buffer overflow also drops a word. Within the specification a lane in the lockstep cannot overflow, but a lane clock faster than specified would put that lane one sample ahead until its next epoch mark.

## Release 1.2

Release 1.2 mends five faults of release 1.1 and is built as one new layout, run 19 (`runs/19_release_1_2.rst`, design-review rows F1 to F5):

- A burst whose first attempt was a failed joint attempt is now tried alone: the failure table flags failures alone and in a pair apart, a failed pair is not tried again, and a peak that failed alone is not paired at a sidelobe gap of the new candidate.
- A burst decoded again from its residual is held back as a duplicate within eight samples of its recent-message entry (within two before).
- A framing error sets the lane lost at once, so the lane leaves the lockstep instead of running one sample ahead.
- While both users of a collided pair are active, each phase loop takes its error from the joint best state, and between the training pattern's repeats the detector's ratio test takes 3/4, so a later burst under a failed earlier one becomes a candidate. The model's collisions of comparable power went from 9 and 10 of 16 draws fully reported to 12 and 14 of 16.
- Clock skew, insertion and every Gray bit are measured on each corner's parasitics with the kit's via resistance, each corner timed in a session of its own. The lane trees are now built inside their lane groups, which took lane 1's skew from 0.717 ns (0.626 ns on the old extraction) to 0.058 ns.

The new logic, 34,812 um2 of cells with scan twins, needs a core one step larger: 2,630.88 um (87 steps, 55.1 % at the floorplan), and a die of 3,296.16 um, 10,864,671 um2. Setup repair now keeps 0.2 ns in hand, because sign-off read a path 0.18 ns worse than the flow.

Release 1.2 is commit a0fd023. Later commits change no RTL and leave the layout's scripts and settings as they were (run 20's outline was tried and reverted). They change documents, run records, pictures, `runs/signoff.csv`, the pending list, the deliverable excerpts, and tests: a mutant patch, the proofs that mutants 4 and 93 change no output (`make formal`, Verification, Proofs), and the model probe of the frequency estimate (`model/freq_probe.py`). From a clean checkout of a0fd023 with an empty build folder:

| Run | Verdict |
|---|---|
| `make THREADS=8 signoff SIGNOFF_FLAGS=--record`: the layout rebuilt from the RTL to the filled GDS, the thirteenth whole sign-off run, then the project's own checks | SIGNOFF OPEN, 27 checks passed, open: routing (the `tool:` row) and goals (the die target); the record renewed (`runs/signoff.csv`); own checks: clock report, Gray bits, signal layers, reset and scan shift passed; make exit status 0 |
| `signoff run signoff/heligoland.toml --release -j 8` on the same build, later | SIGNOFF FAIL, 28 checks passed, failed only routing (the `tool:` row) and goals (the die target), the two listed rows, which a release run does not accept; record 20 of 20 |
| `make THREADS=4 handoff` on the same build | every view written and read back together, a pin on the bond pad of all 74 pads, each mode timed at each corner on the hand-off's parasitics (`func` +0.052 ns setup at the slow corner, +0.097 ns hold at the fast one), hand-off check PASS |
| CI, `.ci/run` in clean clones of commits c6d8338 (3 threads beside the whole run), 8305e11 (6 and 8 threads, machine alone) and 5c80f8e (4 and 6 threads, beside the extra rule decks and a release run), bare environment, empty `HOME` | passed each time, in about 64, 40 and 37 minutes, mutants 27 of 30 and 17 of 20, with the mutant unit tests and the proofs |

Figures from the thirteenth whole run and from the project's own checks on the same build:

| Target (statement of work) | Limit | Measured | Run, source |
|---|---|---|---|
| Setup, slow corner, 5% OCV, extracted | slack >= 0 | +0.078 ns (func), +1.925 ns (shift) | thirteenth whole run, `slack` 36 of 36 |
| Hold, slow, typical and fast corners | slack >= 0 | +0.114 ns (fast corner, both modes) | thirteenth whole run, `slack` |
| Slew, load and fanout limits | Liberty | met at every corner, output pads at 10 pF within their tables | thirteenth whole run, `electrical` |
| Clock-pin slew | 150 ps, typical | 55 ps | thirteenth whole run, `clocks` |
| Core clock skew, macros included | 0.6 ns | 0.298 ns (slow, kit's via resistance) | `make clock-report` in the same run |
| Lane clock skew | 0.5 ns | 0.045 to 0.061 ns (slow, kit's via resistance) | `make clock-report` in the same run |
| Clock insertion from the pad | 3.5 ns | 2.338 ns (core, slow), lanes at most 1.415 ns | `make clock-report` in the same run |
| Gray bits into the core, deliverable (a) | < 5 ns, spread < 1.5 ns | at most 1.041 ns, spread at most 0.505 ns, routed, slow corner, kit's via resistance | `runs/deliverable_a_gray.txt` |
| Four-lane alignment, offsets 0 to 16 samples, drifting phases, deliverable (b) | exact | every capture exact on the RTL and on both netlists from all four starts | `runs/deliverable_b_alignment.txt` |
| Power, power case at 100 MHz | | 42.65 mW, typical corner | thirteenth whole run, `power` |
| Static IR drop | 3% per rail | 0.35 % VDD, 0.37 % VSS | thirteenth whole run, `ir` |
| DRC | clean | clean: density, front-end, well and back-end decks; the kit's extra rule decks clean in a run of their own (PASS, 6,830 s, 1,073 markers inside the bond pad and I/O cell black boxes not counted) | thirteenth whole run, `drc`; `make drc-extra` on the same layout |
| LVS | clean | clean | thirteenth whole run, `lvs` |
| Final netlist against the RTL | equal | equal by `rtl` (13,816 of 14,062 register next states proved, the rest by 64 random runs of 20,000 cycles with no difference; every clock, reset, output and macro input proved) and by `equiv` | thirteenth whole run |
| Bench | every run passes | 6 of 6, about 146 s in all | thirteenth whole run, `bench` |
| Gate-level runs | every run passes | all six runs on the synthesized and the final netlist from all four starts | thirteenth whole run, `gatesim` |
| Coverage | 90 % of lines and branches | 98.9 % lines, 98.3 % branches | thirteenth whole run, `coverage` |
| Mutants | 85 %, control 70 % | 93.3 %, control 85 %; every survivor caught by a unit test, or (mutant 4) shown by a proof and the RTL to change no output while `scan_en` is low | thirteenth whole run, `mutants`; `make mutant-tests` |
| Longest pass (`bench_max_pass_cycles`) | <= 6,500 cycles | 4,661 cycles on the bench; 5,504 on the specification's worst case, unchanged | thirteenth whole run, `goals`; Specification, Cycle budget |
| Fewest passes per channel and slot (`bench_min_slot_passes`) | >= 64 | 1,241 | thirteenth whole run, `goals` |
| Die area, locked goal | <= 11,676,800 um2 | 10,864,671 um2 (3,296.16 um square) | thirteenth whole run, `goals` |
| Die area, release 1.1 target | <= 10,500,000 um2 | **10,864,671 um2, missed by 3.5 %** | thirteenth whole run, `goals`, `signoff/pending` |
| Logic area, release 1.1 target | 20 % below 1,722,793 um2 | **1,559,161 um2, 9.5 % below, missed** | flat synthesis of run 19, `signoff/pending` |
| Starting utilization, square core | 56% | 55.1 % at the floorplan, 57.8 % routed | same build, `placement` |
| Signal routing on Metal1 to Metal5 | no signal above Metal5 | open in sign-off (the bond pads counted), met by `make signal-layers` | `tool:` row in `signoff/pending` |
| Cells | about 32,000 planned | 83,842 synthesized, 103,473 placed with 935 spare cells in 85 groups | thirteenth whole run, `size`, `placement` |

## Earlier releases

| Release | Commit | Whole run, verdict | Record |
|---|---|---|---|
| 1.1 | 3457cca | twelfth: SIGNOFF FAIL, 26 passed (record held 1.0.1's figures), open routing `tool:` row and die target; release run 27 passed, failed only those two; lane 1 skew 0.626 ns on the old extraction | `runs/18_release_1_1.rst` |
| 1.0.1 | 3507983 | eleventh: SIGNOFF OPEN, 28 passed, open routing `tool:` row | `runs/17_release_1_0_1.rst` |
| 1.0 | 3394a0e | tenth: SIGNOFF OPEN, 28 passed, open routing `tool:` row | `runs/14_release.rst` |

Release 1.1 cut the cells by 11.5 % (20 % asked) and the die by 8.7 % with the pad ring derived from the kit; its area tables are in the specification (Size). The design is 2.6 times the statement of work's cell estimate; the specification (section Size) gives the counts by unit.

## Using the repository

You need the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts' IHP platform in `$FLOW_HOME`, Verilator, Yosys, OpenROAD, KLayout, Python 3 with NumPy, and the sign-off command `signoff`, which is the project's sign-off and is required. The synthesis, place-and-route, simulation and equivalence tools and the steps each runs are listed in [tools/README.rst](tools/README.rst).

The test command, which CI runs (`.ci/run`):

    make ci

It runs sign-off's lock, design, bench, coverage and mutant checks beside the flow through detailed placement at low effort with its own checks (constraints that match nothing, unconstrained endpoints, macros, supplies, floorplan and scan targets, Gray bits), sign-off's early run on the placed DEF, the equivalence of the placed netlist with the RTL, the four-state reset check, the scan shift through all eight chains, and the unit tests that catch the mutants which the top-level bench misses, and the formal proofs (Verification, Proofs). `.ci/run` gives each run an empty build folder of its own under `/var/cache/heligoland-ci`. A CI run at commit 5c80f8e, in a clean clone with a bare environment and an empty `HOME`, passed in about 37 minutes with 4 threads for the flow and 6 for the sign-off checks, beside other runs on the same machine; with the machine to itself it ran in about 16 minutes at release 1.0.1.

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
| `make formal` | the proofs behind the area changes of release 1.1, and those behind mutants 4 and 93 |
| `make area-report` | cell area by unit and kind from a build's flat synthesis and placed netlist (`AREA_FLOW`, `AREA_TABLE`) |
| `make drc-extra` | sign-off's drc with the kit's extra rule decks, in a run of its own (`DRC_LAYOUT`, `DRC_EXTRA_OUT`) |
| `make clock-report`, `make gray-routed`, `make signal-layers` | clock targets, routed Gray bits, signal layers of the final layout |
| `make scan-shift`, `make reset-x` | scan shift through every chain, four-state reset check |
| `make signoff` | the whole sign-off run on the GDS, then the project's own checks |
| `make align-excerpt`, `make gray-excerpt` | the deliverable excerpts of a whole run: alignment runs on the RTL and both netlists, and the routed Gray report (`RUN_NAME`, `EXCERPT_COMMIT`, `SIGNOFF_RUN`, `FLOW` name the run) |
| `python3 model/stimulus.py` | write the bench's cases with the model's expectations |
| `python3 model/pair_probe.py`, `python3 model/pair_trace.py` | the collision probes of the whole receiver and their pass-by-pass trace (`--set collision`, `--demod`, `--rho`, `--ratio`) |
| `python3 model/residual_probe.py`, `python3 model/message_figures.py`, `python3 model/freq_probe.py` | the spread of repeated decodes behind the duplicate match, the interface's time to a message, and the frequency accuracy of message word 2 through the whole receiver model |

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
