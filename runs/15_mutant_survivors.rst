Mutant survivors of release 1.0
===============================

Release 1.0 left nine mutants that no test caught: 4, 23, 25, 28 and 30 of round 3's whole draw, 27 of the tenth whole run's draw (the same mutant as round 3's 28), and 104, 105 and 106 of the control draw in both. Each now has a test that catches it, or for mutant 4 an argument that it changes no output. The RTL is unchanged.

No existing top-level case reaches these lines with a short addition. The sequencer reads the detector's candidates only after ``det_done`` and only where valid, so 25 and 27/28 never reach a pin. The workload already compares every message's metric with the model, and 30 survived it, so its messages do not show the changed sign count. ``filled``, the detection window and the canceller's last refused write are not visible at the pins, and no top-level case holds a duplicate message. A new top-level run would lengthen every gate-level and mutant run of sign-off, so the tests went into the units' own benches. Because sign-off's mutant check runs only the top-level bench, it still lists these mutants as survivors.

Tests
-----

Each test is a line of ``tests/mutants/*.list``: the mutant's number, a patch that plants it in ``rtl/`` exactly as sign-off's ``mutants.csv`` describes it, and the unit test that must fail on it. ``make mutant-tests`` (``tests/mutants/run.py``) runs each test once on an unchanged copy of the tree, where it must pass, and once on a patched copy for each mutant, where it must fail. It was seen to fail on a patch that changes nothing, a patch that does not apply, an unparsed line, a failing baseline and a mutant that the test does not catch.

======  ====================================================  =============================================  ============================================================
Mutant  Change (sign-off's ``mutants.csv``)                    Test                                           Line of the failing run
======  ====================================================  =============================================  ============================================================
23      bit 1 of a constant write address of ``rt_crc``       sequencer bench, case ``budget``: the          ``budget FAIL``, ``M line 20: bench 'M a5000460', model
        inverted (recent-message table)                       duplicate is not reported again                '(none)'``
25      ``state == IDLE`` stuck at 0 in the logic of          detector bench, new case ``two_passes``:       ``FAIL candidate 1 valid without candidate 0``
        ``second_reg``                                        ``cand_valid[1]`` never set without
                                                              ``cand_valid[0]``, checked in every cycle
27, 28  ``second_reg`` stuck at 1 as the condition of         detector bench, every case: candidate 1's      ``FAIL candidate 1 fields not zero while it is not valid``
        candidate 1's start                                   fields are zero while it is not valid          (case ``single``)
30      ``term_sign_im[26]`` stuck at 0 in the imaginary      detector bench, cases ``weak_burst`` and       ``FAIL RTL differs from the model`` (metric 72 against 71)
        sign count                                            ``random_0``: every candidate field equals
                                                              the model's
104     bit 9 of ``filled`` inverted at each block end        resampler bench: ``filled`` equals the         ``filled 513 at write 1 (cycle 2042), expected 1``
        (resampler)                                           number of writes, up to 2,048, at every
                                                              write
105     ``slot_full == 2'b00`` inverted in the canceller's    canceller bench: 2W + 8 cycles without         ``MISS one burst alone mask 1 cycles: got 1911, want 1912``
        ``finish``                                            refusals and the order of written words
                                                              under refusals
106     the case match of ``if (pass_ready)`` stuck at 1 in   sequencer bench, new case ``sweep_write``: a   ``D line 0: bench 'D 0 33 129', model 'D 0 33 128'``
        ``det_win_count``                                     write during the expiry sweep widens only
                                                              the next pass's window
======  ====================================================  =============================================  ============================================================

``make mutant-tests THREADS=4`` at commit 5e57697 ended ``MUTANT TESTS PASS``: all five baselines passed and all eight lines were caught, in about 90 s. The new checks cite the detector's "Ports and handshake" and "Rescan" sections, the sequencer's "Recent-message table", "Passes" and "Search window" sections, the front end's "History index" section and the canceller's section of its unit page. The unit benches' times hardly changed: the detector's from 19.4 s to 18.9 s with one more case, the sequencer's from 32.3 s to 32.4 s, the resampler's from 7.5 s to 7.7 s.

The detector bench now drives ``start`` between rising edges. Raised at the edge, it raced the detector's flops, and with two passes in one run Icarus Verilog missed the start of the four-state case. The cycle counts of cases without refused reads are unchanged, and cases with refusals differ by 1 to 7 cycles, because the random refusals fall on other cycles.

The eleventh whole run (release 1.0.1, ``runs/17_release_1_0_1.rst``) drew as round 3 did, and its survivors are 4, 23, 25 and 28 of all mutants and 104, 105 and 106 of the control draw, 86.7 % and 85 % caught. Each of them is in the table above or is mutant 4 below, so no survivor of that run is left without a test or an argument.

Mutant 4
--------

Mutant 4 moves the shift ``square_stage[8] <= square_stage[7]`` out of the reset branch of the channelizer, so that it also happens in reset. It changes no output, by the following argument over the channelizer's reachable states. It is not a tool proof. The equivalence checker, run on the mutated channelizer against the original with a 15-minute budget, gave no answer.

#. ``square_stage[8]`` differs between the two designs only in the cycle after a reset cycle in which ``square_stage[7]`` was 1. Every other register, and ``square_stage[8]`` from then on, is loaded the same way in both.
#. ``square_stage[8]`` is read only by the sum ``power_sum``, which is read only by ``power_delta``, which is read only by ``power_step``, which is written only into the bins' ``power`` registers, which drive ``bin_power``.
#. After that reset, ``init_busy`` is 1 for 256 cycles, and ``arrival`` needs ``init_busy`` and ``running`` to be 0. So ``power_sum`` may differ (by one product) only while ``running`` is 0, until the next arrival clears it in both designs.
#. ``power_delta`` is ``power_sum`` one cycle later, so it may differ only while ``running`` is 0 or in step 0 of a run.
#. A ``power`` register is written only in reset (to 0 in both) or when ``running`` is 1 and ``step`` is 118. There ``power_delta`` is equal, so every ``power`` register, and with it ``bin_power``, stays equal.

Each step of the design keeps these four conditions, so no output differs. ``tests/mutants/m4.patch`` keeps the mutant for a later tool proof, and ``tests/mutants/others.list`` gives the argument in short.

Weaknesses
----------

* Sign-off's mutant check runs only the top-level bench, so these mutants stay survivors in its count. The bars are met without them.
* Mutant 23 is caught by one case, and only because row 5's CRC starts from a random value under Verilator (``--x-initial unique``). The case would pass if that value equalled the duplicate's CRC.
* Mutant 25 is caught only by ``two_passes``, because it shows only after a pass that left two valid candidates.
* Mutant 30 shows only when the sign of soft value 26 does not match the pattern, and 15 of the detector's 41 cases pass with it.
* The runner picks the line that it prints for each mutant by pattern. Read the log for the cause.
* The detector bench cannot check that the results hold from ``done`` to the next ``start``, because its clock runs freely, and the specification promises the hold only with the detector's clock stopped.
