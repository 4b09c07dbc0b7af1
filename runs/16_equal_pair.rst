Equal pair on ASM 1: run 16
===========================

Run 16 is a run of the bit-true model only. It traces why two equal bursts 100 samples apart on ASM 1 with correlated antenna gains are never decoded (design-review row I5), and tries a fix behind a model option that is off by default. The RTL, the bench and the layout are unchanged, and the chip does not have the fix.

The pair is the workload's ASM 1 pair: the first burst at history start 61 (+341 frequency units), the later one at 161 (-427 units), both of amplitude 120. The probe draws the later burst's gains, 18 draws independent and 27 correlated with the first burst's at 0.6 to 0.9. Every figure below comes from ``model/pair_probe.py`` and ``model/pair_trace.py``, run from ``model/`` with ``--jobs`` of at most 4.

Cause
-----

``python3 pair_trace.py`` prints every pass on ASM 1 that has a candidate, with each candidate's start, metric, frequency and weight match (the normalized correlation of its weights with the true gains of each burst), and its CRC. It then estimates both bursts at their true starts on the history before any pass, tries the pair together with those estimates, and names the first step that goes wrong.

In all 34 failing draws the first step that goes wrong is the detection of the later burst. The first burst is found at its exact start with weights that match its gains (1.00), because its first eight training symbols come before the later burst. It is tried alone, fails under the later burst and takes a failure entry. Under it the later burst reaches a metric of only 43 to 56 in the correlated draws, below the threshold of 64 and below 7/8 of the first burst's peak. It never becomes a candidate, so the pair is never tried together and the failure entry hides the first burst until it leaves the window. The 11 draws that decode both are the ones where the first burst decodes alone, after which the later one is found on the residual.

Two later steps would fail as well. Estimated at its true start, the later burst's frequency is 49 to 491 units off and its weights lean towards the first burst's gains, because the first burst's data overlaps its training sequence at equal strength. With these estimates a forced joint attempt decodes the later burst in 2 of the 27 correlated draws and the first in none. With each burst estimated on a history that holds it alone (``python3 pair_trace.py --clean --seed 1018 --random 0 --draws 27``, which repeats the 27 correlated draws), the joint attempt still fails for both bursts in all 27, because each user's combined sample carries the other user at 0.6 to 0.9 of its own strength and the phase loops, which take their error from that sample, lose the phase.

=====================================================  ==================  ==================  ===================
Step, ``python3 pair_trace.py`` (seed 1000, 45 draws)  18 random, decoded  18 random, failed   27 correlated
=====================================================  ==================  ==================  ===================
Draws                                                  11                  7                   27
First burst found at its start 61, metric              88 to 95            81 to 88            81 to 86
First burst's weight match, own gains                  1.00                1.00                1.00
First burst alone, CRC good                            11                  0                   0
Later burst's metric at its start under the first      23 to 44            26 to 64            43 to 56
Later burst a candidate before the first is cancelled  0                   0                   0
Later burst estimated at its start, frequency error    up to 547           up to 485           49 to 491
Later burst's weight match, own and first's gains      0.49-0.89, 0.53-0.84  0.78-0.92, 0.51-0.91  0.81-0.98, 0.11-0.95
Forced joint attempt, later and first CRC good         0 and 1             0 and 0             2 and 0
First fault                                            none                later not detected  later not detected
=====================================================  ==================  ==================  ===================

Three random draws have a frequency error near -7,700 units at the true start, where the overlap turns the estimate to the other polarity.

Fix
---

The fix, partner search, looks for the burst that broke a failed candidate on a spatial null of that candidate. It is the model option ``receiver.PARTNER_SEARCH`` (``--partner-search`` of both scripts), off by default. When a rescan gives no candidate and its dominant peak failed alone (excluded alone but not as second), the pass goes on:

#. The detector estimates the failed burst at its start as usual.
#. It removes the part along the failed burst's weights ``h`` from every word that the next steps read, ``x - h (h^H x) / E``, with ``E`` the weights' energy. The sum ``h^H x`` is taken to 12 bits, multiplied by a reciprocal of ``E`` found once, and the product with ``h`` is rounded into history LSBs (``detector.null_words``).
#. It rescans the window on the nulled words, 41 starts past the newest start, so that a partner that is entering the window does not put its sidelobes forward first. The strongest candidate inside the window at least four samples from the failed burst becomes candidate 0, estimated on the nulled words. The failed burst is candidate 1.
#. The demodulator runs the pair as it is. Candidate 0's weights are orthogonal to candidate 1's, so its combined sample holds nothing of the failed burst and the cross term is zero.
#. When candidate 0 decodes, its weights are estimated again over its first 32 symbols from its decided levels and its tracked frequency, on the history itself (``detector.decided_weights``), because the nulled weights lack the part along ``h``. The canceller takes these weights.

The canceller then subtracts the partner, the cancellation releases the failed burst, and the failed burst decodes alone on the residual in a later pass. In draw 20, for example, the partner search finds the later burst at 161 with metric 97, frequency -433 and a weight match of 0.01 to the first burst's gains. It decodes with the CRC good and is cancelled, and the first burst then decodes alone on the residual with a tracked frequency of 341.

The fix was chosen on the draws of seed 1000 by trials in a copy of the model. A zero-forcing combiner in the demodulator decoded both bursts of every draw when given each burst's estimate on its own history, but not with the estimates that the detector can make, and the partner's weight pass over 8 symbols left too much of the partner in the residual. The draws of seed 2000 were run only after the option was fixed.

Results
-------

=========================================  =========================  =========================
``python3 pair_probe.py --jobs 4``         Option off                 ``--partner-search``
=========================================  =========================  =========================
Seed 1000, 18 random draws                 11 both alone, 7 neither   11 both alone, 5 later joint and first alone, 2 neither
Seed 1000, 27 correlated draws             27 neither                 25 later joint and first alone, 2 neither
Seed 2000 (``--seed 2000``), 18 random     10 both alone, 8 neither   10 both alone, 8 later joint and first alone
Seed 2000, 27 correlated draws             27 neither                 22 later joint and first alone, 5 neither
=========================================  =========================  =========================

The probe's tally lines::

   probe: 45 draws from seed 1000, partner search off, both alone 11, neither 34
   probe: 45 draws from seed 1000, partner search on, both alone 11, joint 30, neither 4
   probe: 45 draws from seed 2000, partner search off, both alone 10, neither 35
   probe: 45 draws from seed 2000, partner search on, both alone 10, joint 30, neither 5

No draw decodes both bursts in one joint pass. The first burst is always decoded alone after the partner is cancelled, and the two bursts' messages carry ``joint`` 1 and 0.

With the option off the model's outputs are unchanged. ``python3 model/stimulus.py`` in a copy of the repository, whose root is a scratch folder, writes every case folder (``align_a``, ``align_b``, ``power``, ``resets``, ``spi``, ``workload``) byte for byte equal to ``tests/cases`` (``diff -r`` with no difference). The workload's model run in it decodes all 12 messages with ``pass_cycles`` 4,713.

Cost
----

The counts below are estimates from the unit pages' breakdowns, not a synthesis. The starting figures are ``make unit-counts`` of commit 2bfee5f as the specification's Size section gives them (87,688 cells).

================================  ==============  =============  ===============================================================
Unit                              Cells now       Added, about   What is added
================================  ==============  =============  ===============================================================
Burst detector (``u_det``)        10,493          4,300          antenna sum of ``h^H x``, shift, two 12-by-11 products for the
                                                                 reciprocal, rounding subtractors, held weights and pipeline
                                                                 registers (about 220 flops), serial divider, partner rule,
                                                                 wider weight accumulators and a level select from ``sym_levels``
Pass sequencer (``u_seq``)        4,844           300            partner pass state, reload of ``user_weight`` for user 0
Multiplier array (``u_cmul``)     9,872           0              two more issues a word, through the detector's operands
Joint demodulator (``u_dem``)     18,437          0              unchanged, ``sym_levels`` is read as it is
Canceller (``u_canc``)            10,158          0              unchanged
Total                             87,688          4,600          about 5 %, about 250 registers
================================  ==============  =============  ===============================================================

The model's latencies for the partner steps (``receiver.py``) are: 40 cycles of setup, one estimate of 225, two cycles a word for the nulled rescan, 551 for the partner's estimate on nulled words (three cycles a read), and 168 for the weight pass over 32 decided symbols. In the probe the partner pass runs while the history is still filling, with a window of 131 starts, and the longest pass is 4,687 cycles. With the full window of 961 starts the same pass reaches about 5,240 cycles before the cancellation, and the partner's cancellation (about 2,040 cycles by the sequencer's reckoning) no longer fits the 6,500-cycle pass of the statement of work. The sequencer would then report the partner without cancelling it, the failed burst would stay excluded, and the pair would be lost as before. The fix as modelled therefore works only early in the history. To fit, the search and the decode must be split over two passes: one pass of rescan, estimate and nulled rescan (about 3,800 cycles) that keeps the partner's start beside the failure entry, and one pass of the two estimates, the demodulation, the weight pass and the cancellation, without a rescan (about 3,750 cycles). That costs 11 more bits a failure entry (about 1,200 cells for 16 entries) and is not modelled.

=====================================  ==========================  ==========================
Pass, window of 961 starts             Cycles, as modelled         Cycles, split over two passes
=====================================  ==========================  ==========================
Rescan and sweep                       1,137                       1,137 (search pass only)
Failed burst's estimate, setup         265                         265 each pass
Nulled rescan                          2,420                       2,420 (search pass only)
Partner's estimate on nulled words     551                         551 (decode pass)
Demodulation, 282 steps                604                         604 (decode pass)
Weight pass over decided levels        168                         168 (decode pass)
Sequencing and report                  about 90                    about 90
Cancellation of the partner            about 2,040                 about 2,040 (decode pass)
Total against 6,500                    about 7,280                 about 3,820 and 3,750
=====================================  ==========================  ==========================

The change does not fit a functional ECO on the routed database. About 4,600 cells with two new multipliers, a divider and about 250 new scan flops are far beyond what an ECO script can place among the locked cells of a routed design at 57.2 % utilization, and the scan chains would have to be stitched again. The canceller change of row I4, 5,239 cells, needed a new layout and a larger die (run 15), and the die is now 11,676,709 um2 against the limit of 11,676,800 um2, so the outline cannot grow again. At the floorplan the cells take about 1.72 mm2 of the 3.98 mm2 used in the 7.24 mm2 core, so about 4,600 more cells of the same mean size would take a new layout inside the frozen outline from 54.9 % to about 56.2 % utilization. The change needs no new memory, port or pad. The path-metric loop is untouched, because the demodulator does not change, so its 7.9 ns compare-select stays as it is. The new path from the antenna sum through the shift, the reciprocal product and the array's second issue to the subtraction must be registered at each step, as the array's own outputs are, to meet 10 ns.

Not checked
-----------

* The fix is in the model only. No RTL, bench case or synthesis was made, and the cell counts and latencies above are estimates.
* The full window of 961 starts was never run. The probe's pair lies in the first slot of the history, where the window is short, and the cycle table shows that the modelled pass would be over budget in steady state.
* The bench's cases were regenerated only with the option off. The workload and power cases were not run with it on, so its effect on their other bursts (an extra pass for every burst that failed alone) is unknown.
* No draw decodes both bursts in one joint pass, and the joint bit of the first burst stays 0. The residual of the partner at its own start, with the first burst's gains, becomes a candidate after both are cancelled (metric 93 in draw 20), fails and takes a failure entry.
* Nine of the 90 draws still decode neither burst with the option on. Their cause was not traced.
* The partner search runs again on every pass while a failed burst is dominant and no partner is found, which costs about 2,700 cycles a pass. Its effect on the passes per slot was not measured.
