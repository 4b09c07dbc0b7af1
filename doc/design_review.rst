Design review
=============

The plan was reviewed twice before design work, each time by working concrete cases through it: areas and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards. Every fault that could be shown is listed below with its failing case, its severity, the fix that the `Specification <specification.rst>`_ now carries, and the test or run that covers it. Rows 1 to 10 and M1 and M2 come from the first review, rows S1 to S5 from the second. Bench runs are named by their plusargs, and a run marked planned is not written yet.

===  ================================================  ========  ================================================  ================================================
Row  Failing case                                      Severity  Fix                                               Covered by
===  ================================================  ========  ================================================  ================================================
1    A write frame flips the request toggle on its     high      The toggles and the held address and data stay    ``tests/units/host/run.sh``, with ``spi_cs_n``
     48th edge and the host raises ``spi_cs_n`` 20 ns            outside the chip-select clear and have no reset.  rising 5, 20 and 40 ns after the last edge and
     later. Under the chip-select clear the toggle               While in reset, the core reloads its last-seen    frames ending during and just after a reset.
     falls back before the core sees it, so the write            copy from the synchronizer every cycle.           ``+test=spi`` for the chip-select timing, and
     is seen twice or not at all. Without any clear,                                                               ``+test=resets`` for a write whose last bit
     a toggle left at 1 before a chip reset is taken                                                               arrives in the reset and an access at once after
     as a new write in the first cycle after it.                                                                   it.
2    A and B collide. A decodes and is cancelled, and  high      Cancelling a burst releases every failure entry   ``+test=workload``, three overlapping bursts of
     B fails and is excluded. On the next pass B is              that overlaps it.                                 falling strength on AIS 1.
     clean in the residual but stays excluded for                                                                  ``tests/units/sequencer/run.sh``, case
     about 100 passes. With a third burst C over B, B                                                              ``chain``.
     and C are both lost.
3    A pass can add two failure entries that live      medium    16 failure entries matched within one sample,     ``tests/units/sequencer/run.sh``, cases
     about 100 passes, so eight entries are full                 the oldest evicted and counted in                 ``evictions`` (twenty failing candidates),
     after four productive passes. A further failure             ``DROP_COUNT[31:16]``, and a separate             ``no_repeat`` and ``one_apart``.
     is then retried on every pass, or evicts an                 recent-message table that stops duplicate         ``+test=workload``, the AIS 2 pair one apart.
     entry so that a residual is reported twice. A               reports.
     match within two samples hides a second burst
     one sample away.
4    An epoch is 3,072 resampled samples, not a        high      The history index runs free and the mark never    ``tests/units/front/run_resamp.py``, channel
     multiple of 2,048. With the index restarted at              clears it. Each mark checks that the index is a   words and the history index across three
     each mark, the third slot of one epoch and the              multiple of 1,024 and raises a slot error if      epoch marks.
     first of the next share macro words, so one slot            not.
     in three is overwritten before it is decoded.
5    A full-rate matched filter over 128 samples,      high      One-symbol differential detection to 3-bit soft   The cell count of ``u_det`` (Specification,
     four antennas and 1,017 starts needs about 417              values, then a 32-symbol correlation at one       Size). ``FIGURE pass_cycles`` and
     complex accumulations a cycle. That is over                 start a cycle summed over the antennas. Fine      ``FIGURE slot_passes`` from ``+test=workload``.
     30,000 cells, or a rescan of about 10,000 cycles            timing, frequency and weights move to the         ``tests/units/detector/run.py`` for the detector
     and 48 passes a slot against 64.                            estimation step. The detector is budgeted at      against the model.
                                                                 4,500 cells.
6    Demodulation read up to 544 history words in 400  medium    The pass budget shows 700 cycles at both ends,    ``tests/units/demod/test_joint_demod.py``,
     cycles from a single-port macro. Corrected, the             and ``ACS_COUNT`` is chosen by cell count alone.  cycles at ``ACS_COUNT`` 16 and 8.
     step takes about 700 cycles at ``ACS_COUNT`` 8                                                                ``bench_max_pass_cycles`` from
     and 16 alike, so 16 is no faster.                                                                             ``+test=workload`` at the chosen ``ACS_COUNT``.
7    Rebuilding two users on four antennas needs       medium    One array of four complex multipliers serves      The cell count by unit (Specification, Size).
     eight complex products per word, 12 to 16                   estimation, the demodulator's combiner and the    ``bench_max_pass_cycles`` from
     multipliers at one word every two cycles, which             canceller in turn.                                ``+test=workload``.
     does not fit in the canceller's 1,800 cells.
     With six multipliers a pass takes about 8,200
     cycles.
8    ``lane2_clk`` stops while the lanes are aligned.  medium    The read port's watchdog flags a write pointer    ``tests/units/front/run_lanes.py``, scenarios
     The lockstep pop stops, lanes 0, 1 and 3                    unchanged for 500 core cycles, raises the         ``stop`` and ``rejoin16``. ``+test=workload``,
     overflow within 40 to 80 us, and lane 2 cannot              interrupt and takes the lane out of the           lane 2's clock stopped in mid-traffic,
     report anything, because its flags need its own             lockstep. The lane rejoins after its soft reset,  restarted and soft-reset.
     clock.                                                      at an epoch mark.
9    In chip reset the sequencer is idle, so the       medium    Every clock-gate enable is forced on while its    The four-state reset simulation, no control
     gates of the detector, demodulator and canceller            domain is in reset.                               output unknown after reset (planned).
     are closed and their flops see no edge. A valid                                                               ``+test=resets`` from a random start state.
     bit left at 1 writes a random history word when
     its gate first opens.
10   The SRAM supply pins are Metal4 stripes that run  medium    A macro grid for each orientation, with           ``check_power_grid`` on ``VDD`` and ``VSS`` in
     away from the pin edge. At R90 and R270 they lie            horizontal Metal5 straps on R0 and MX macros,     the flow's power grid stage, in CI. The sign-off
     horizontal, parallel to horizontal Metal5                   vertical TopMetal1 straps with stacked vias on    checks ``grid`` and ``ir`` on the routed design.
     straps, so four history macros get no vias. Most            R90 and R270 macros, and one strap pair inside
     ``VDD!`` stripes also end 38.8 um from the pin              the band at the pin edge of every macro.
     edge.
M1   The port table counted 34 signal ports. The chip  low       Corrected in the plan and in the pad rows.        ``scripts/check_floorplan.py``, which holds all
     has 36 (2 north, 6 west, 6 east and 22 south).                                                                36 signal pads to their sides on the placed
                                                                                                                   design.
M2   The engine was taken to reach the far end of a    low       Corrected in the plan. The specification derives  Setup at the slow corner in sign-off, on the
     north pin edge over 1 mm. It is about 1.7 mm,               1,698 um and about 6.8 ns of margin.              routed design.
     which still closes in one cycle.
S1   Two collided bursts A and B. A fails when tried   high      Entries record failures alone. A new candidate    ``tests/units/sequencer/run.sh``, case
     alone and is entered, and B fails alone on a                that overlaps an entry releases it for one joint  ``joint``. ``+test=workload``, an equal pair
     later pass and is entered too. Neither entry is             attempt with that candidate.                      196 samples apart on ASM 1 that decodes only
     released again, so the pair is never demodulated                                                              together (row I5 for pairs 100 apart).
     jointly.
S2   A burst starting 280 samples (70 symbols) after   high      The trellis runs over the union, up to 512        ``tests/units/demod/test_joint_demod.py``, cases
     a full-length partner makes a union of 326                  steps. When cancelling both bursts would exceed   ``collision, 280 samples`` and
     steps, and the 272-step trellis cut it off. A               the cycles left in the pass, one burst is         ``offset 280 symbols``.
     long union also broke the pass budget, 1,250 +              cancelled and the other is left for the next      ``tests/units/sequencer/run.sh``, case
     450 + 1,180 + 4,200 + 200 = 7,280 cycles against            pass.                                             ``budget``. ``+test=workload`` and its
     6,500. The review's example put the partner 280                                                               ``bench_max_pass_cycles``.
     symbols later, which the window cannot present
     because two starts in it are at most 240 symbols
     apart, but the fault holds for any offset above
     16 symbols.
S3   A lane that comes back late could not rejoin      high      The aligner pops at most one vector every 200     ``tests/units/front/run_lanes.py``, scenarios
     aligned, because the running lanes had already              core cycles. While a lane rejoins, the running    ``rejoin16``, ``rejoin12``, ``stop`` and
     passed their epoch mark. Removing a lane                    lanes hold at their epoch mark for up to 17       ``corrupt``, which also check the 200-cycle
     released the others' backlog at one vector a                sample times.                                     spacing. ``+test=workload``, lane 2 sixteen
     cycle, faster than the channelizer takes                                                                      samples late. ``+test=align`` with
     samples.                                                                                                      ``+case=align_a`` and ``+case=align_b`` for the
                                                                                                                   four-lane alignment result.
                                                                                                                   ``tests/units/front/run_chan.py``, case
                                                                                                                   ``rejoin``, a hold of 17 sample times and two
                                                                                                                   runs of 128 vectors 200 cycles apart.

S4   Recent-message entries never expired. A station   medium    An entry is deleted when its start leaves the     ``tests/units/sequencer/run.sh``, case
     that repeats a message an even number of slots              window.                                           ``expiry``, the same message and start index
     later lands on the same history index with the                                                                150 slots later, reported twice.
     same CRC, so the repeat was dropped as a
     duplicate.
S5   After a reset, bursts left in the history macros  medium    The resampler counts the samples written since    ``tests/units/sequencer/run.sh``, case
     lie inside the window of the new history index              reset, saturating at 2,048, and a pass accepts    ``reset``, bursts in the history before a reset
     and could be reported as new.                               only bursts wholly inside them.                   and the window after it.

===  ================================================  ========  ================================================  ================================================


Findings from the implementation
--------------------------------

These faults of the plan showed up while the units were built and tested, and were corrected the same way.

===  ================================================  ========  ================================================  ================================================
No.  Failing case                                      Severity  Fix, or reason for none                           Test or run
===  ================================================  ========  ================================================  ================================================
I1   The canceller rewrites the 32 ramp-up samples     high      Starts lie 1,040 to 2,000 samples behind the      ``tests/units/sequencer/run.sh``, every case
     before a start. With the plan's window a start              newest index, which keeps the rewritten span      runs on the corrected window.
     2,040 samples old put them on the newest words,             clear of the resampler's writes at both ends.     ``tests/units/demod/test_canceller.py`` checks
     and a burst ending at symbol 256 reached past T.                                                              the span.
I2   The 16-state trellis with the phase quadrant as   medium    None yet. The array is kept at 16 states as the   ``tests/units/demod/test_joint_demod.py``
     each user's state reaches only four joint states            plan fixes it, and ``ACS_COUNT`` is 8. Using the  compares all 16 path metrics with the model.
     at any step, because each level moves a user's              spare states for the previous level of each
     quadrant by one. Three quarters of the array and            user would make them useful.
     its branch metrics do no work.
I3   The plan's size of about 36,000 cells is low by   medium    The planned size is corrected to about 80,000     ``make unit-counts``, run 00 of the run table.
     a factor of 2.2, mostly in the arithmetic units,            cells, and the core and die grow to 2.66 and
     so the core and die of the plan are too small.              3.39 mm.
I4   A burst one sample behind another 8 dB stronger   high      The canceller ramps the rebuilt amplitude over    ``+test=workload``, the AIS 2 pair.
     (the AIS 2 pair of row 3) was never decoded. The            16 samples at both edges of each burst, and its   ``tests/units/demod/test_canceller.py``, every
     stronger one decodes, but its weights come from             span grows by eight samples. Each user's weights  word against the model with random refusals.
     eight training symbols that also hold the weaker            follow the residual with an LMS step along the    ``python3 model/stimulus.py workload --model
     one's training sequence, and its tracked                    phasor's quadrant, applied two words later.       33000`` decodes all eleven messages.
     frequency is 14 units off. The canceller also
     rebuilt each burst at full amplitude to its last
     sample, where the channelizer spreads the real
     end over about 25 samples. The residual at the
     weaker burst's end flag was as strong as that
     burst, and its CRC failed.
I5   Two equal bursts 100 samples apart on ASM 1 with  medium    None in the RTL, so the row stays open. Run 16    ``python3 model/pair_trace.py`` names the first
     antenna gains correlated at 0.6 to 0.9 are never            traced the cause in the model. The first step     failing step of each draw. ``python3
     decoded. Each fails alone under the other, and              that goes wrong is detection: under the first     model/pair_probe.py`` repeats the 45 draws, with
     no joint decode follows. In 45 draws of the                 burst the later one reaches a metric of 43 to 56  ``--partner-search`` and ``--seed 2000`` for the
     later burst's gains in the model, the 27                    against the threshold of 64, so it never becomes  fix and the new draws (Equal pair on ASM 1: run
     correlated ones decode neither burst, and of the            a candidate and the pair is never tried           16). The README lists the weakness as open.
     18 independent ones 11 decode both alone and 7              together. Its estimate at its true start is also
     neither.                                                    wrong (frequency up to 491 units off, weights
                                                                 leaning to the first burst's gains). A partner
                                                                 search on a spatial null of the failed burst, a
                                                                 model option that is off, decodes the later
                                                                 burst jointly and the first alone on the
                                                                 residual in 30 of 45 draws and in 30 of 45 new
                                                                 draws. As modelled it exceeds the pass budget
                                                                 with a full window, and it needs a new layout.
===  ================================================  ========  ================================================  ================================================


Findings on release 1.1
-----------------------

Release 1.1 was run through concrete cases at its pins and registers and through its measurements. Each finding below was shown on release 1.1 and is mended in release 1.2 (run 19), with a unit case that fails on the earlier RTL or a check that fails on the earlier measurement.

===  ================================================  ========  ================================================  ================================================
No.  Failing case                                      Severity  Fix, or reason for none                           Test or run
===  ================================================  ========  ================================================  ================================================
F1   A burst whose first attempt was a failed joint    high      Failure entries flag failures alone and in a      tests/units/sequencer/run.sh, cases
     attempt was entered as failed in a pair and                 pair apart. A first candidate that failed only    failed_ahead, decoded_ahead, own_sidelobe and
     excluded from every later query, so it was never            in a pair gets no partner, so it is tried alone   pair_fails, each failing on the earlier RTL. The
     tried alone. On channel 1, bursts with bad FCS              in a later pass; an entry that failed in a pair   detector's unit bench, cases
     at starts 40 and 451 and a clean burst at 848:              is never the second candidate, so a failed pair   pair_failure_tried_alone,
     848 was paired with the failed-alone 451, whose             is not repeated. A peak that failed alone is not  pair_failure_not_second and
     burst had ended before 848 began, the pair                  paired with a peak at a sidelobe gap of it. The   sidelobe_failed_alone.
     failed, and 848 left the window unreported. The             detector still pairs a failed-alone peak with a
     same came from a decoded burst's residual ahead             later burst that it does not overlap, because no
     of a clean one, and from a burst's own training             end of a failed burst is known soundly, so that
     sidelobe.                                                   pass is spent.
F2   A burst decoded again from its residual three     medium    A duplicate matches on channel and CRC with a     tests/units/sequencer/run.sh, case
     samples from its recent-message entry was                   start within eight samples. Over 500 bursts       residual_again, which fails with the two-sample
     reported twice, because the match took starts               every decode of a burst started within three      match.
     within two samples.                                         samples of it (python3 model/residual_probe.py).
                                                                 A second real burst within eight samples with an
                                                                 equal CRC, about 1 in 65,536, is not reported.
F3   One framing error inside a word of a lane in the  high      The synchronized framing error sets lost at       tests/units/front/run_lanes.py, scenarios frame
     lockstep drops the word, and the write pointer              once, in the lockstep and while the lane hunts    at eight lane phases, all failing on the earlier
     then stands still for about the watchdog's 500              for its epoch mark. The lane leaves the lockstep  RTL and one of them a sample ahead, and hunt;
     cycles, so at some lane phases lost never rose              within four core cycles and rejoins after its     scenario stop checks lost on the 503rd core edge
     and the lane ran one sample ahead of the others             soft reset.                                       after the last write.
     until its next epoch mark.
F4   Two collided 168-bit bursts within 3 dB, 96 to    high      While both users are active each phase error      tests/units/demod/test_joint_demod.py, scenarios
     104 or 276 to 284 samples apart, with                       comes from the joint best state's branch, less    collision, 1 dB, 100 samples and collision,
     independent antenna gains: in 7 of 16 draws the             the other user's part through the cross term.     later 1 dB stronger, 280 samples, which fail on
     pair was not decoded. The phase loops took their            Between the training pattern's repeats, 42 to     the earlier demodulator. The detector's unit
     error from each user's combined sample, which               127 samples apart, the ratio test takes 3/4.      bench, case later_under_failed_first. python3
     carries the other user, and lost the phase; a               With the failure-table change of F1 the whole     model/pair_probe.py --set collision
     later burst under a failed earlier one stayed               receiver decodes both bursts in 12 of 16 draws    (Demodulator, Collisions).
     below the 7/8 ratio inside the guard of 128                 at seed 3000 and 14 of 16 at seed 4000. Open: in
     samples.                                                    three draws the later burst stays under the
                                                                 detection threshold under the earlier one, and
                                                                 in one the earlier burst's frequency estimate
                                                                 under the later one is 630 units off.
F5   The clock report and the routed Gray report read  medium    Both reports read the hand-off's SPEF of each     make clock-report and make gray-routed in the
     the final stage's extraction, with Via1 to Via4             corner (cut layers at the LEF's resistance,       thirteenth whole run (run 19): lane skews at
     at 2 ohm a cut against the technology LEF's 20,             capacitance scaled by 1.12 at the slow corner),   most 0.061 ns, core 0.298 ns and 2.338 ns of
     and the Gray bits were timed without wires at               each corner timed in a session of its own, and    insertion, every Gray bit at most 1.041 ns with
     all. Lane 1's skew read 0.626 ns and was 0.717              fail on a driver without parasitics. The lane     a spread of at most 0.505 ns.
     ns on the kit's via resistance.                             trees are built with the lane regions lifted,
                                                                 and every tree cell whose loads lie in one lane
                                                                 group joins that group.
===  ================================================  ========  ================================================  ================================================

Findings on releases 1.0 and 1.0.1
----------------------------------

Release 1.0 was read again as an integrator and a block owner would read it, and release 1.0.1 as an integrator. These findings are not faults of the plan, and none changed the RTL.

===  ================================================  ========  ================================================  ================================================
No.  Failing case                                      Severity  Fix, or reason for none                           Test or run
===  ================================================  ========  ================================================  ================================================
R1   Nine mutant survivors of sign-off's draws had no  medium    Each survivor's unit bench got the check that     ``make mutant-tests`` (Mutant survivors of
     test that caught them: 4, 23, 25, 27, 28, 30,               catches it. Mutant 4 changes no output while      release 1.0: run 15) and ``make formal``
     104, 105 and 106.                                           ``scan_en`` is low, by a proof of its meter path  (Verification, Proofs). Sign-off still counts
                                                                 and the RTL.                                      them as survivors, because it runs only the
                                                                                                                   top-level bench.
R2   Two supply pads, ``u_pad_dvdd_west9`` and         medium    The power grid has no pins of its own, because    The hand-off check, which fails on the release
     ``u_pad_dvss_west10``, had no pin of their own              the grid generator took one bond pad pin of       1.0 build with four faults and passes on release
     in the final DEF and the abstract, so a bonding             each net into its port on the straps.             1.0.1 with a pin on all 74 pads.
     or package tool reading the views would miss
     them.
R3   The integration guide gave no figures for the     low       The guide gives each output pad's delay and       ``make pad-load-table`` on the build of a whole
     output pads at the 10 pF board load, which lies             transition at 10 pF from its own tables at every  sign-off run.
     beyond their Liberty ``max_capacitance``, and               corner, and sign-off's margins at the pin.
     did not say why sign-off's electrical check
     accepts that load.
R4   ``make pin-timing`` timed the outputs without     low       The script sets each mode's loads again on every  ``make pin-timing``, which prints the load and
     the 10 pF board load, because defining the                  scene once the scenes exist. The hand-off's       fails on constraints without ``set_load`` or an
     scenes dropped the loads that ``set_load`` had              parasitics are made per corner as sign-off        output left without a load (seen to fail on run
     set, so ``spi_miso`` got 13.23 ns of setup                  makes them, with the vias' resistance from the    17's views with the line taken out of
     margin on run 17's views against sign-off's                 technology LEF. On run 17 ``spi_miso`` then gets  ``func.sdc``). The integration guide's table
     11.35 ns. Reading the constraints again after               11.359 ns of setup at the slow corner against     beside sign-off's margins at every corner.
     the scenes lost the paths of ``scan_en``.                   sign-off's 11.352 ns.
R5   The final stage's extraction gave each of the 36  medium    The hand-off extracts the final database in a     ``scripts/check_pad_parasitics.py`` in ``make
     nets from a pad cell to its bond pad 1.62 pF,               session of its own without the libraries, and     handoff``, which fails above 0.1 pF and was seen
     which sign-off leaves out, and the hand-off                 the timing views read that extraction. The pads   to fail on run 17's ``final.spef`` with 36 nets
     copied it into its parasitics and timing views.             keep their drive, since the 1.62 pF is not        at 1.62 pF. The hand-off check passes on the
     The nets have no wire, because the pad cell's               physical.                                         views made again from run 17.
     pin abuts the bond pad, and the figure appears
     only with the timing libraries in the
     extraction's session. Without them the nets get
     0.02 pF.
R6   Mutant 23 leaves row 5 of the recent-message      low       The sequencer case ``duplicates`` holds two       ``make mutant-tests``, all eight mutants caught.
     table with the CRC that the simulator gives it              duplicates with different CRCs (``4C1D`` and      The sequencer cases on mutant 23 with row 5
     at the start. Only the case ``budget`` caught               ``B3E2``), and a row that keeps its start value   preloaded in a copy of the bench: at ``2C2C``
     it, and only because that value was random. With            matches at most one of them.                      ``budget`` passes and ``duplicates`` reports ``M
     row 5 started at the duplicate's CRC (``2C2C``),                                                              a5000460`` again, and at ``4C1D`` and ``B3E2``
     every sequencer case passes on the mutant.                                                                    it reports the other duplicate again. The
                                                                                                                   unchanged RTL passes with either preload.
R7   The lane pockets held no spare cells, because     low       One spare group sits at the centre of each lane   reports/3_spares.txt of each layout (a group in
     their regions are kept for the lane logic, so a             pocket, in the lane's placement region, so        each pocket), the spare map (make spare-map),
     metal-only fix in a lane receiver or read port              legalization keeps it inside. Its flop runs on    which fails when a lane group lies outside its
     had no spare within reach.                                  the lane's clock and joins the lane's scan        pocket, and the floorplan check, which puts each
                                                                 chain. The grid's groups keep out of the          spare flop in its clock's chain.
                                                                 pockets.
R8   The scan shift check ran in two states, so an     low       The check runs the netlist in four states from    ``make scan-shift`` on release 1.0.1's final
     unknown value on a shift path showed only as a              ``X`` on the kit's cell models, and an unknown    netlist, which passes in about 4 s. Copies with
     wrong bit. The simulator and the synthesis tool             bit at a chain's delay or on a held chain fails   an open scan input in chain 4 and an open clock
     that wrote its cell models were not listed for              it. The simulator's command is in ``tools/``,     pin in chain 7 fail, every missed bit unknown
     that step on the tools page.                                whose page lists it for the step. The synthesis   (Scan shift check, Seen to fail).
                                                                 tool is no longer used.
===  ================================================  ========  ================================================  ================================================

Area recovery of release 1.1
----------------------------

The plan to cut the area of release 1.1 was reviewed against its budgets by reading the Size, Floorplan and cycle tables of the specification.

===  ================================================  ========  ================================================  ================================================
Row  Failing case                                      Severity  Fix                                               Covered by
===  ================================================  ========  ================================================  ================================================
A1   20% off the 1.723 mm2 of cells leaves 1.379 mm2,  high      The margin is derived part by part from the       The derivation in the specification, and the
     a core of 84 steps and, with the 362.88 um                  kit's seal ring, pad rules, bond pad, I/O cell    goal on die_area_um2 of 10,500,000 um2 in the
     margin, a die of 10,666,233 um2, 1.6% over the              and core ring, 325.77 um, 332.64 um on the step   sign-off configuration, judged by every whole
     10,500,000 um2 target. The logic target alone               (Specification, Core and die). The die target     run. Release 1.1's cells, 1,524,349 um2, take a
     does not reach the die target.                              then needs at most 1,446,626 um2 of cells, a      core of 86 steps and a die of 10,666,234 um2,
                                                                 core of 85 steps.                                 which the goal fails and signoff/pending lists.
A2   The pad-to-seal-ring and pad spacing rules are    high      One drc run with the extra rules on the new       make drc-extra on run 18's layout: no marker in
     among the kit's extra rules, which whole runs               layout, in a run of its own (make drc-extra). It  any deck, the pad deck run alone after the
     leave out, so a ring cut past them would pass               found the fill narrower and closer than the       memory limit stopped it
     the run's drc.                                              kit's fill rules, and the fill was redrawn.       (runs/18_release_1_1.rst). On run 19's layout
                                                                                                                   the same run passed whole, in 6,830 s
                                                                                                                   (runs/19_release_1_2.rst).
A3   The worst pass is 5,504 cycles on the             high      Every change was costed on the specification's    tests/units/demod/test_joint_demod.py, the
     specification's table, not the bench's 4,664, so            cycle table. None adds a cycle: the rescan is 2   512-step pair, exactly 1,060 cycles to done;
     an idea costed on the bench could leave too few             cycles and each estimation 1 cycle shorter,       tests/units/demod/test_canceller.py, 2 cycles a
     cycles to cancel one user.                                  demodulation and cancellation are unchanged, and  word; the detector's unit bench, rescan and
                                                                 the worst pass stays at most 5,504 cycles with    estimation cycles; the bench's pass_cycles
                                                                 one user's cancellation of 2,306 cycles in it.    (4,660) and slot_passes (1,241).
A4   After a rejoin the aligner drains its backlog at  medium    The channelizer's new schedule, with its ring in  tests/units/front/run_chan.py, case rejoin: a
     one vector per 200 core cycles, so a channelizer            the delay-line words, keeps the 119-cycle step    hold of 17 sample times, then 128 vectors 200
     schedule sized for 250 cycles overruns there.               and takes a vector every 200 cycles.              cycles apart from an epoch mark and 128 more
                                                                                                                   mid-epoch, every word and power meter against
                                                                                                                   the model. Stretched to 205 cycles, the schedule
                                                                                                                   fails it.
A5   Four joint states are live at a step, so          medium    The demodulator keeps its 16 states on ACS_COUNT  tests/units/demod/test_joint_demod.py at
     dropping the other twelve would leave the                   units (8). Hardware removed because a value       ACS_COUNT 8 and 16, sign-off's equiv and rtl
     compare-select array at four units, below the               cannot occur has a formal proof (make formal),    checks in the whole run, and make formal.
     range of 8 to 16.                                           and no state was dropped.
===  ================================================  ========  ================================================  ================================================
