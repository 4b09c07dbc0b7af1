# Heligoland-AISRX

Heligoland-AISRX is a four-antenna AIS/VDES burst receiver chip in IHP SG13G2. Four antenna digitizers send complex baseband at 400 kS/s over serial lanes with forwarded clocks. The chip aligns the lanes, splits each antenna into 16 channels of 25 kHz, resamples four of them (AIS 1, AIS 2, ASM 1, ASM 2) into a two-slot sample history in eight SRAMs, and runs passes of burst detection, joint two-user trellis demodulation, frame decoding and cancellation over each channel. Decoded messages go to a host through a message FIFO and an SPI port. The core runs at 100 MHz. The four lane clocks and the SPI clock are asynchronous to it. The chip is one flat level, `heligoland`, inside a pad ring.

![Routed layout](runs/routed_small.png)

The picture is the routed design of run 15 (`make route-picture readme-picture`): history SRAMs in a cross with their pins facing the centre, the delay-line SRAMs in the centre, the lanes in the corners, and the pad ring.

## Status

The design is **not signed off**. RTL, model, testbench, constraints and the flow from synthesis through an ECO stage to a filled GDS with seal ring, and the hand-off views, are complete at full size. The open items stand in `signoff/pending`, each with its figure and cause. The main ones are these:

- The bench's workload run fails two expectations: the two equal ASM 1 bursts 100 samples apart are decoded one after the other, where the bench expects them to be demodulated jointly (see below). Because of it, sign-off cannot measure coverage or run mutants, and gate-level simulation of the workload fails. The bench's five runs also take 93 s in the seventh whole run, over the 40 s asked of them. A profile puts about 77 % of that time in the latch models of the 213 clock gates, and only a change of the design's row gating would meet 40 s (Verification page, Run time).
- The sign-off routing check counts the 36 signal ports, each a bond pad on TopMetal2, as nets above Metal5. The pads stand where the statement of work puts them, so this is listed as a fault of the check, and `make signal-layers` checks the signal wiring in its place.
- The eighth whole run (run 15 at commit 7fb6045, RTL of 2bfee5f and flow of c4c0cb9, sign-off 1.6d) reached every check and wrote the record of the main figures, `runs/signoff.csv`, which the next whole run compares against. Apart from these open rows, all passed: DRC, LVS, timing in both modes at every corner, electrical, clocks, power, IR drop, equivalence and crossings. Goals measured nothing, because the command takes the bench figures only from a workload run that passes.
- The kit's extra rule decks are left out of whole runs, as a release of this size does (`[decks]` in the configuration).

RTL freeze is declared at commit d5d1a1a. Later RTL changes need a reason from a report, a review or a failing test, given in the commit. One change followed, commit 2bfee5f: the canceller ramps the edges of each rebuilt burst and lets each user's weights follow the residual, so the AIS 2 burst one sample behind an 8 dB stronger one, a failing expectation of the workload run, is now decoded (design-review row I4, `runs/11_canceller_tracking.rst`). It added 5,239 cells, and since the flow sizes the core for 56 % starting utilization, core and die grew from 2,661.12 and 3,386.88 um at freeze to 2,691.36 and 3,417.12 um. Coverage was not measured at freeze, because the sign-off coverage check needs every bench run to pass. CI runs that check on every landing from freeze on, and it stays open until the workload run passes.

Figures from `runs/runs.csv` and the records in `runs/`. Run 15 is the final layout of the RTL of commit 2bfee5f, built by the flow of commit c4c0cb9, whose ECO stage also mends slow edges into clock gates (`runs/11_canceller_tracking.rst`). The eighth whole sign-off run judged it.

| Target (statement of work) | Limit | Measured | Run, source |
|---|---|---|---|
| Setup, slow corner, 5% OCV, extracted | slack >= 0 | +0.584 ns, every mode and corner | run 15, eighth whole run, `slack` 36 of 36 |
| Hold, slow and fast corners | slack >= 0 | +0.046 ns (fast corner) | run 15, eighth whole run, `slack` |
| Slew, load and fanout limits | Liberty | met | run 15, eighth whole run, `electrical` |
| Clock-pin slew | 150 ps, typical | met | run 15, eighth whole run, `clocks` 40 of 40 |
| Core clock skew, macros included | 0.6 ns | 0.294 ns (slow) | run 15, `make clock-report` |
| Lane clock skew | 0.5 ns | 0.274 to 0.370 ns (slow) | run 15, `make clock-report` |
| Clock insertion from the pad | 3.5 ns | 2.119 ns (core, slow), lanes at most 1.888 ns | run 15, `make clock-report` |
| Gray bits into the core | < 5 ns, spread < 1.5 ns | at most 0.37 ns, spread at most 0.03 ns, routed | run 15, `make gray-routed` (deliverable a) |
| Four-lane alignment, offsets up to 16 samples, drifting phases | exact | exact in every capture | `+test=align`, both cases, in the eighth whole run's bench and on both netlists in its gatesim (deliverable b) |
| Power, power case at 100 MHz | | 47.8 mW, typical corner | run 15, eighth whole run, `power` |
| Static IR drop | 3% per rail | 0.54 % VDD, 0.51 % VSS | run 15, eighth whole run, `ir` 2 of 2 |
| LVS | clean | clean (26 of 26) | run 15, eighth whole run |
| Final netlist against the RTL | equal | equal by sign-off `rtl` (15,973 of 16,588 register next states, every clock, reset, output and macro input proved; the other 615 only by 64 random runs of 20,000 cycles) | run 15, eighth whole run |
| DRC | clean | clean: density, front-end, well and back-end decks (extra decks left out) | run 15, eighth whole run |
| Starting utilization, square core | 56% | 54.9% at the floorplan, 57.2% routed | run 15 |
| Longest pass (`bench_max_pass_cycles`) | <= 6,500 cycles | 3,210 cycles | `+test=workload` in the seventh and eighth whole runs' bench (commit 2bfee5f), printed by a run that fails its two listed errors, so sign-off does not take it as a goal |
| Fewest passes per channel and slot (`bench_min_slot_passes`) | >= 64 | 1,234 | `+test=workload` in the seventh and eighth whole runs' bench (commit 2bfee5f), printed by a run that fails its two listed errors, so sign-off does not take it as a goal |
| Cells | about 32,000 planned | 86,918 synthesized | run 15 |

The bench's register, reset and alignment runs pass. The workload run receives all eleven expected messages, the AIS 2 burst one sample behind a burst 8 dB stronger among them, and fails on two expectations: the two equal ASM 1 bursts 100 samples apart are decoded one after the other, where the bench expects them to be demodulated jointly. Their antenna gains are nearly orthogonal, so the earlier burst decodes alone before the later one enters the pass window, and the bit-true model does the same (`python3 model/stimulus.py workload --model 33000`). The expectation stays as the bench states it. The unit pages of the detector and demodulator give the causes and the weaknesses found in the model's traces. The design is 2.7 times the statement of work's cell estimate. The specification (section Size) gives the counts by unit.

## Using the repository

You need the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts' IHP platform in `$FLOW_HOME`, Verilator, Yosys, OpenROAD, KLayout, Python 3 with NumPy, and the sign-off command `signoff`, which is the project's sign-off and is required. The synthesis, place-and-route, simulation and equivalence tools and the steps each runs are listed in [tools/README.rst](tools/README.rst).

The test command, which CI runs (`.ci/run`):

    make ci

It runs sign-off's lock, design, bench and coverage checks (the bench's open workload run is listed, so the verdict is open rather than failed, and coverage, which needs every run to pass, stays open with it), the flow through detailed placement at low effort with its own checks (constraints that match nothing, unconstrained endpoints, macros, supplies, floorplan and scan targets, Gray bits) and sign-off's early run on the placed DEF, the equivalence of the placed netlist with the RTL, the four-state reset check and the scan shift through all eight chains.

| Command | What it does |
|---|---|
| `make` | everything from the RTL to the GDS and the hand-off views |
| `make synth`, `make placed` | synthesis, and the flow through detailed placement |
| `make unit-counts` | cell count by unit |
| `make equiv`, `make equiv-final` | equivalence of the placed or the final netlist with the RTL |
| `make gds` | routed, ECO'd GDS with fill and seal ring |
| `make handoff` | GDS, LEF, Liberty of each corner, netlist, SPEF and both modes' SDC in `build/flow/handoff` |
| `make clock-report`, `make gray-routed`, `make signal-layers` | clock targets, routed Gray bits, signal layers of the final layout |
| `make scan-shift`, `make reset-x` | scan shift through every chain, four-state reset check |
| `make signoff` | the whole sign-off run on the GDS, then the project's own checks |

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
