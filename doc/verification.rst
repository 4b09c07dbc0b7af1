Verification
============

The top-level testbench ``heligoland_tb`` (``tb/heligoland_tb.sv``) checks the chip at its pins against the `Interface <interface.rst>`_ page. It instantiates ``heligoland`` as ``dut``, drives every input pin and reads only ``spi_miso`` and ``irq``. It never looks inside the design, so the same bench runs on the RTL and on every netlist. It was written from the interface page and the unit pages, not from the RTL.

Each run reads one case folder under ``tests/cases``, written by ``model/stimulus.py``. The folder holds the lane samples, the run's parameters and the expected messages. The bench prints a progress line for every step and ends with ``BENCH PASS`` or ``BENCH FAIL``. A watchdog ends every run that hangs, with ``BENCH FAIL``.

Running the bench
-----------------

The sign-off command builds the bench with Verilator (``--binary --timing``) and runs it from the project's root once for each plusargs entry. To build and run it yourself:

.. code-block:: sh

   P=$PDK_ROOT/ihp-sg13g2/libs.ref
   verilator --binary --timing -Wno-fatal -Wno-ASSIGNIN -DFUNCTIONAL --timescale 1ns/1ps \
     -j 2 --top-module heligoland_tb -Mdir build/bench/obj \
     rtl/heligoland_pkg.sv $(ls rtl/*.sv | grep -v pkg) \
     $P/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
     $P/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
     $P/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
     $P/sg13g2_io/verilog/sg13g2_io.v $P/sg13g2_stdcell/verilog/sg13g2_udp.v \
     $P/sg13g2_stdcell/verilog/sg13g2_stdcell.v tb/heligoland_tb.sv
   build/bench/obj/Vheligoland_tb +test=workload +period_ns=10

``+period_ns`` sets the core clock period, 10 ns unless given. The lane clocks follow it at 250 core cycles per sample. ``python3 model/stimulus.py`` writes all case folders again from fixed seeds. ``python3 model/stimulus.py workload --model 33000`` also runs the workload's lanes through the whole-receiver model and lists what the model decodes.

Runs
----

==================================================  ===============  ===============================================================
Plusargs                                            Simulated time   Content
==================================================  ===============  ===============================================================
``+test=workload``                                  62 ms            traffic on all four channels for two slots, the pass figures,
                                                                     the design-review collision cases, an equal pair that decodes
                                                                     only jointly, lane 2's clock stopped and restarted, and soft
                                                                     resets of lanes 2 and 1
``+test=align +case=align_a``                       2.7 ms           four-lane alignment, offsets 0, 16, 5 and 11 samples
``+test=align +case=align_b``                       2.7 ms           four-lane alignment, offsets 16, 3, 0 and 9 samples
``+test=resets``                                    1.8 ms           ``rst_n`` and lane soft resets at their minimum length, alone
                                                                     and together, across SPI transfers, from a random state
``+test=spi``                                       1.1 ms           register reset values and bits, chip-select timing, aborted
                                                                     frames, a framing error, reads and writes in reset
``+test=workload +case=recent +power_ns=53200000``  53 ms            on each channel a burst and a stronger one 860 samples later.
                                                                     On channels 0 and 3 the pair is decoded together, cancelling
                                                                     both does not fit the pass budget, and the earlier burst is
                                                                     decoded again alone, so the recent-message table must hold back
                                                                     two repeats with different CRCs
==================================================  ===============  ===============================================================

The workload run ends once the last expected burst is due, 40 history samples after it has entered the pass window (history index 2,357, 62 ms). Lane 2 is stopped and the lanes are soft-reset after the last burst is in the history, so the loss touches no burst that the bench judges.

The workload case holds these bursts. Starts are first training samples in history samples from the first epoch mark, amplitudes are at the lanes, and lane 2 arrives 16 samples after lane 0.

=======  ==========================================  ================================================
Channel  Bursts (start: amplitude)                   Decoding
=======  ==========================================  ================================================
AIS 1    40: 150, 140: 90, 260: 55                   the three overlapping bursts of falling
                                                     strength of design-review row 2
AIS 2    100: 150, 101: 60                           two bursts one sample apart, the second 8 dB
                                                     weaker (rows 3 and I4)
ASM 1    50: 120, 150: 120, 1,070: 120, 1,266: 120   the pair 100 apart each alone, and the pair 196
                                                     apart only together, with ``joint``
ASM 2    30: 140, 310: 100, 1,150: 140               the bursts of design-review row S2, each once
=======  ==========================================  ================================================

The ASM 1 pair 100 samples apart is decoded alone, one burst after the other. The specification's pass order tries a candidate alone before any joint attempt. The two bursts' antenna gains are nearly orthogonal, so the earlier one decodes alone in the passes before the later one enters the window, and the later one decodes alone on the residual. The bit-true model gives the same, so the bench expects ``joint`` clear on both. The case was written to exercise joint demodulation, but with these gains it exercises successive cancellation. The pair 196 samples apart is the power case's pair, from the same generator seed. Each of its bursts fails alone, and when the later one enters the window the detector offers both as one candidate pair, which the trellis decodes in one pass. This is the run that shows the joint demodulator at work at the top level, on the RTL and on both netlists.

The workload run prints ``FIGURE pass_cycles`` (``PASS_MAX`` at the end of the run, the joint pass included), ``FIGURE slot_passes`` (the fewest passes of any channel in slot 1, from ``SLOT_PASSES_01`` and ``SLOT_PASSES_23`` read just after it ends) and ``FIGURE workload_end_ns``. Slot 1 is the first slot with bursts to decode, and also the first that the registers can show, because the sequencer counts the passes between two slot ticks. Both ``SLOT_PASSES`` registers must read 0 in the middle of slot 0, before the history has run through a whole slot. The last figure marks the end of the sustained traffic, so you can end the power window there and keep the lane tests that follow out of the activity.

Power run
~~~~~~~~~

``+test=workload +case=power +power_ns=35700000`` is the run that the sign-off power check takes its activity from, on the routed netlist. The ``[power]`` table of the sign-off configuration names this run and its two window figures. It is the workload test on the case ``power``, cut short at 35.7 ms, the end of its activity window, because the workload of that time needed 84 ms of simulated time and on the routed netlist gave no verdict within the check's 40 minutes. The bench stops with an error if you give it the case ``power`` without ``+power_ns``.

The power check takes its activity only from a run that passes. The case ``power`` holds only traffic that the receiver is specified to decode, and the bench expects a message for every burst in it. In the table, starts are first training samples in history samples from the first epoch mark, and amplitudes are at the lanes.

=======  ==========================================  ================================================
Channel  Bursts (start: amplitude)                   Decoding
=======  ==========================================  ================================================
AIS 1    40: 150, 140: 90, 260: 55, 1,190: 130       the three overlapping bursts of falling strength
                                                     of design-review row 2, each weaker one on the
                                                     residual of the stronger, then one alone
AIS 2    90: 140, 1,010: 120                         each alone
ASM 1    40: 120, 236: 120, 1,180: 110               the equal pair together, with ``joint``, then
                                                     one alone
ASM 2    30: 140, 310: 100, 1,150: 140               the bursts of design-review row S2, each once
=======  ==========================================  ================================================

The earlier burst of the ASM 1 pair enters the pass window first and fails alone under the later one, so the failure table excludes it alone. When the later burst enters, the detector takes it as candidate 0 and the excluded burst as candidate 1, since the two peaks are more than 128 samples apart and both above the threshold (the Burst detector and multiplier array page, section Candidate rule). The joint trellis then decodes both in one pass, and the bench expects ``joint`` on both messages.

Such a pair is seldom decoded jointly. Of 24 draws of the pair's antenna gains, frequencies and payloads, the model decoded two jointly in time. The generator therefore draws the pair from a seed of its own, one of the two. Of 16 seeds for the other bursts, 9 have every burst that the power run judges reported in time by the model, and most of the others miss the weak AIS 1 burst. The case uses one of the nine. With the model's engine latencies moved by up to 60 cycles for the rescan, 35 for each estimate and 80 for the demodulation and the cancellation, the model still reports every burst that the power run judges in time, and the pair jointly. ``python3 model/stimulus.py power --model 26000`` decodes all twelve bursts, the pair with ``joint``, and reports nothing else.

At the given time the bench stops the lanes at the end of a word and ends the test wherever it is. It then reads the FIFO, compares the messages and reads ``MSG_COUNT`` as the whole run does, but it judges a message only once it is due. A message is due when its burst has been inside the pass window for 40 history samples, which is four visits of its channel at the slowest round robin. A joint message is due when the later burst of its pair is. A message that arrives before it is due is compared all the same, and one that has not arrived is listed as not judged. With the end at 35.7 ms the lanes stop after history index 1,355, and the bench judges the seven messages with first samples up to 264. The second ASM 2 burst arrives before it is due and is compared. The four bursts from index 1,010 on are on the lanes during the window, but they enter the pass window only after it, and the bench lists them as not judged.

The run prints ``FIGURE power_from_ns`` and ``FIGURE power_to_ns``, which the power check takes as its window. The first is the time by which history index 1,072 is written (28.3 ms). The first start then enters the pass window, since a start needs its 32-sample ramp-up written before it and 1,040 samples after it, and from then on the sequencer runs passes back to back on all four channels. The second is the time at which the lanes stop. The 7.4 ms between the two hold the decoding and cancellation of eight bursts on all four channels, the joint pass of the ASM 1 pair among them, while the lanes carry bursts on all four channels for nearly all of it. ``PASS_MAX`` reads 3,905 at the end, from the joint pass.

The window of starts is not yet full in the power run. It grows from one start to about 280 of its 961, and it is full only 53 ms after the history starts, which is more simulated time than the power check can afford. A rescan therefore covers fewer starts than in sustained traffic, and the sweeps between passes come more often, so the power figure is somewhat below that of steady traffic.

=====================================  ==============================================================
Run                                    Result
=====================================  ==============================================================
RTL, with the build command above      ``BENCH PASS`` in 79 s, window 28,319,000 to 35,700,000 ns,
                                       the seven judged messages and the second ASM 2 message
sign-off power check, routed netlist   ``BENCH FAIL`` after 1,498 s of simulation, in 2,234 s for the
of ``build/snap10``                    check (``build/signoff/power2_try``): neither message of the
                                       ASM 1 pair is reported, so no power or IR drop figure
=====================================  ==============================================================

On the routed netlist the six other messages have the RTL's channels, starts and CRCs, and the first four arrive at the same times as on the RTL. The ASM 1 pair is not reported, and ``PASS_MAX`` reads 3,186 against the RTL's 3,905. The routed netlist therefore does not decode this traffic as the RTL and the model do. Its RTL predates the demodulator's change to rotate its second-half terms by ``(p + 2) % 4``, an index that synthesis had read differently from the simulator, and the check has not yet been run on a layout made after that change. Until the routed netlist decodes the pair, the power check reports the failed run and gives no power figure, and the IR drop check, which needs that figure, gives none either.

Stimulus
--------

Lanes
~~~~~

Each lane sends one 24-bit word per sample, I then Q, most significant bit first, with the frame pin high on the first bit and on the first two bits of an epoch mark. The lane clock is 250/24 core periods (104.167 ns at 10 ns). It is high for 45 ns, and data and frame change as it falls, so the data leave 45 ns after the rising edge, inside the 20 to 52 ns window of the pin timing.

Every stream begins a few samples before an epoch mark (8 samples, or 400 and 600 in the register and reset runs). Lane ``K`` starts its stream ``offset_K`` samples after the earliest lane, plus a random phase. The earliest lane's phase is 0 to 100 ns. Every other lane's phase is 250 to 750 ns, a tenth to three tenths of a sample, so that its arrival offset in whole samples is unambiguous. On top of that each lane clock drifts as ``A sin(2 pi t / P)``, with ``A`` of 100 to 600 ns (600 to 1,500 ns in the alignment runs) and ``P`` of 1.5 to 4 ms. The clocks therefore stay frequency-locked to the core on average.

In the workload, register and reset runs all four lane clocks start together, four samples before the earliest stream, and a late lane first sends the samples that precede its stream, as a digitizer that runs all along would. In the alignment runs each lane's clock starts with its own stream instead, so a late lane also starts its clock late, which is the harder case for the aligner.

Samples
~~~~~~~

A burst is made by ``model/ais.py``: ramp-up, training sequence, start flag, the stuffed payload and FCS, and the end flag, NRZI coded from a level of +1 and GMSK modulated with BT 0.4 at 9,600 symbols/s. It is synthesized directly at 400 kS/s, shifted to its channel's bin (AIS 1 at -25 kHz, AIS 2 at +25 kHz, ASM 1 at -50 kHz, ASM 2 at 0 Hz) plus its own frequency offset, and given a complex gain on each antenna. Outside the bursts every lane carries small noise, I and Q from -4 to 3, which the bench computes from the lane and sample index with the same hash as the stimulus writer. The workload writes ``RESAMP_GAIN`` = 1, so a burst of amplitude 150 at the lanes reaches the history at about 37 LSBs while all four channels together stay inside the lanes' 12 bits. Burst strengths run from 55 to 150, at least 30 dB above the noise.

Case files
~~~~~~~~~~

======================  ====================================================================================
File                    Content
======================  ====================================================================================
``params.hex``          a check word, the lead before the mark, each lane's offset, phase, drift amplitude
                        and period, the start latency and the tolerances, the seed, the gain shift and
                        whether the lane clocks start together
``lanes.hex``           pieces of lane samples: a count, then per piece its first sample and length and its
                        rows of four 24-bit lane words, lane 0 in the low bits
``expected.hex``        a count, then per message its ten FIFO words as sent and a flag word (bit 0: the
                        message must show ``joint``, bit 1: the model's estimates follow, bits 15 to 8:
                        the model's metric, bits 31 to 16: the model's frequency)
======================  ====================================================================================

Checks
------

Messages
~~~~~~~~

The bench reads the FIFO whenever ``irq`` shows a message, one whole message at a time, and lets chip select rise 5, 20 and 40 ns after the last edge in turn. At the end every expected message must have been received exactly once, and no other message may arrive. ``MSG_COUNT`` must equal the number received.

==============================  ===================================================================
Field                           Check
==============================  ===================================================================
header, channel                 exact
start                           the sent first training sample plus 11, within 2 samples
payload length, payload words   exact
CRC                             exact, the sent FCS with its first bit on the air in bit 0
slot count                      the slot after the burst's own, or the one after that
frequency                       the sent offset, within 256 units (150 Hz, the detector's limit),
                                and in the workload exactly the model's estimate
metric                          not zero, and in the workload exactly the model's
joint                           as the model gives it: set for the two bursts on ASM 1 that
                                decode only together (starts 1,070 and 1,266), clear for every
                                other message
==============================  ===================================================================

The workload case carries the whole-receiver model's frequency and metric for every message, written by ``python3 model/stimulus.py workload``, which runs the model over the case's lanes. The RTL gives both exactly, which checks the detector's estimation, the history contents and the pass order that the model follows. The start latency of 11 history samples is what the front-end model and the detector model give for an isolated burst. The slot count window follows from the pass window, which first holds a burst one slot after its start and keeps it for just under one more.

Alignment
~~~~~~~~~

The alignment runs arm ``CAPTURE_INDEX`` for sample 0 before the lanes start, then capture ten more samples 50 to 140 samples apart while the lane phases drift. Every captured lane word must equal the word that lane sent with that index. ``STATUS`` must show four lanes in the lockstep, none lost and the chip aligned, and ``IRQ_STATUS`` must show no lane trouble. This is the four-lane alignment result of the statement of work.

``LANE_OFFSET`` is checked against the bench's own timing. For every lane the bench takes the time at which the lane starts to send the epoch mark where it joined, subtracts the time at which the earliest lane starts to send its mark of the same epoch, and divides by the sample time. The field must hold the whole part of that distance. Within 0.02 of a whole number either neighbour is accepted, which covers the synchronizers. The captures allow for the hold of up to 17 sample times at an epoch mark.

While a lane is out of the lockstep, the others no longer wait for the latest lane, so their samples can reach the channelizer up to 16 sample times earlier until a later lane rejoins at an epoch mark. The bench then arms each capture 16 samples further ahead than it would with every lane in, as the Interface page (Resets) asks. The comparison stays exact for every lane, with 0 for a lane out of the lockstep.

Resets
~~~~~~

==============================================  ============================================================
Case                                            Expected
==============================================  ============================================================
random register writes, then ``rst_n`` for      ``SCRATCH`` reads 0 and ``CTRL`` reads 1 in the first frame
2 us falling 0 to 55 ns after a write's last    after the reset
edge
a write whose last edge falls in a 2 us reset   ``SCRATCH`` reads 0 after it
a write ending 20 ns before to 70 ns after      no effect before the rise, the write from 50 ns on, one of
``rst_n`` rises                                 the two between, and the next write takes effect
a read of ``ID`` whose eighth edge falls        0 before the rise, ``ID`` from 50 ns on, one of the two
20 ns before to 70 ns after ``rst_n`` rises     between
each lane's soft reset for 2 us, then           ``CTRL`` reads 1 after each, and every lane joins at the
``rst_n`` during one                            epoch mark with its offset
==============================================  ============================================================

Register port
~~~~~~~~~~~~~

The register run reads every register's reset value before the first epoch mark (``RESAMP_GAIN`` 4, ``DET_THRESHOLD`` 64, and 0 for ``STATUS``, ``LANE_OFFSET``, ``SLOT_PASSES_01``, ``SLOT_PASSES_23`` and ``HIST_INDEX`` among the others), writes all ones to every writable register and checks the bits that stick, and checks that ``ID``, ``MSG_COUNT`` and four unlisted addresses ignore writes. It writes and reads ``SCRATCH`` with chip select rising 5, 20 and 40 ns after the last edge, aborts write frames after 47, 40, 9 and 1 bits, and runs twelve write and read pairs at the minimum gap of 100 ns. ``spi_miso`` must be 0 in the turnaround and throughout every write frame. A read of ``ID`` inside a reset returns 0. A framing error on lane 3 (frame high for three bits) must add exactly one to ``LANE_ERRORS`` and set ``IRQ_STATUS.frame_error`` and ``irq``. The dropped word must then leave lane 3 lost, in ``STATUS`` and in ``IRQ_STATUS.lane_lost``. The run soft-resets lane 3, clears the bits and checks that all four lanes align at the mark.

Design-review cases
~~~~~~~~~~~~~~~~~~~

=====  ==================================================================  =========================================
Row    Case                                                                Run
=====  ==================================================================  =========================================
1      chip select rising 5, 20 and 40 ns after the last edge, for         ``+test=spi``, message reads in
       writes and for every ``MSG_DATA`` read, each with exactly one       ``+test=workload``, ``+test=resets``
       effect. Writes ending during and just after a reset, and an
       access at once after each reset
2      three overlapping bursts of falling strength on AIS 1 (0, -4.4      ``+test=workload``
       and -8.7 dB, starts 40, 140 and 260), all three decoded
3      two bursts one sample apart on AIS 2, the second 8 dB down, both    ``+test=workload``
       decoded, no message twice, ``FAIL_COUNT`` not 0 and no message
       dropped. The full failure table moved to the sequencer's unit
       test (below)
8      lane 2's clock stopped for 0.4 ms in mid-traffic. Lanes 0, 1 and    ``+test=workload``
       3 keep their captured samples exact and no buffer overflows,
       and ``STATUS`` and ``irq`` show the lost lane. The clock
       restarts at a random bit and lane 2 is soft-reset, then lane 1.
       ``IRQ_STATUS.alignment_lost`` stays clear through the loss and
       both soft resets. Rejoining at the next mark moved to the
       front-end unit test (below)
9      resets from a random start state                                    ``+test=resets``
S1     an equal pair 196 samples apart on ASM 1 that decodes only          ``+test=workload``
       together, with ``joint``
S2     a burst 280 samples (70 symbols) after another on ASM 2, and a      ``+test=workload``
       third 280 symbols after the first, each decoded once
S3     four lanes joining at the first mark, lane 2 sixteen samples        ``+test=workload``, ``+test=align``
       after lane 0, with exact captures and offsets
=====  ==================================================================  =========================================

Checks moved to the unit benches
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Until commit a28828a the workload run went on for 84 ms, past the second epoch mark at 80 ms and through a third slot of history. The bench now ends it once every message of its case is judged, at 62 ms, because the bench's runs together should take about 40 s and the gate-level and mutant runs repeat them many times. The checks that needed the later time moved to unit benches that already made them, with shorter epochs or an engine stand-in. None was dropped.

==================================================  ==========================================  ===========================================
Check in the former workload run                    Unit bench, case                            Why it needed the longer run
==================================================  ==========================================  ===========================================
the history index running through the second        ``tests/units/front/run_resamp.py``,        the second mark comes 80 ms after the
epoch mark, no slot error (row 4)                   channel words across three epoch marks      first
lanes 1 and 2 rejoining at the second mark, lane 2  ``tests/units/front/run_lanes.py``,         the same mark
sixteen samples late, offsets and captures (rows    scenarios ``rejoin16`` and ``rejoin12``
8 and S3)
eighteen failing candidates, ``FAIL_COUNT`` at      ``tests/units/sequencer/run.sh``, case      candidates in slot 1 are tried only in
least 17 and an eviction counted (row 3)            ``evictions`` (twenty failing candidates)   slot 2, 80 ms in
the same message again two slots later at the same  ``tests/units/sequencer/run.sh``, case      the repeat is decoded in the third slot
index, reported twice (row S4)                      ``expiry``
``rst_n`` with a burst due in the history, never    ``tests/units/sequencer/run.sh``, case      the burst was due in the third slot, and
reported, the chip waiting for the next mark (row   ``reset``                                   the window restarts only at the next mark
S5)
==================================================  ==========================================  ===========================================

Receiver faults of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Five faults of release 1.1 are covered in the unit benches, where each case fails on the earlier RTL (design review, rows F1 to F5). The top-level cases carry no such burst, and their expected messages changed only in the tracked frequency of four jointly decoded bursts, two in the workload case and two in the case ``recent``.

=========================================  ======================================================================
Fault                                      Unit bench, case
=========================================  ======================================================================
a clean burst lost after a joint attempt   ``tests/units/sequencer/run.sh``, cases ``failed_ahead``,
that failed, never tried alone             ``decoded_ahead``, ``own_sidelobe`` and ``pair_fails``; the
                                           detector's bench, ``pair_failure_tried_alone``,
                                           ``pair_failure_not_second`` and ``sidelobe_failed_alone``
a residual decoded three samples away      ``tests/units/sequencer/run.sh``, case ``residual_again``
and reported twice
one framing error leaving a lane a         ``tests/units/front/run_lanes.py``, scenarios ``frame`` at eight lane
sample ahead in the lockstep               phases and ``hunt``
a collided pair of comparable power lost   ``tests/units/demod/test_joint_demod.py``, the two collisions 100 and
by the phase loops or under the guard      280 samples apart; the detector's bench, ``later_under_failed_first``
=========================================  ======================================================================

The clock and Gray figures on the kit's via resistance are checked by ``make clock-report`` and ``make gray-routed`` on each layout, which fail on a driver without parasitics.

Mutants that the top-level bench misses
---------------------------------------

Sign-off's mutant check runs only the top-level bench. Where a mutant survives it, the unit's own bench gets a check that catches it, and ``tests/mutants/`` holds the mutant as a patch of the RTL with the unit test that must fail on it. ``make mutant-tests`` runs each listed test once on an unchanged copy of the tree, where it must pass, and once on a copy with each mutant planted, where it must fail, and CI runs it. It covers mutants 23, 25, 27, 28, 30, 104, 105 and 106 of the release 1.0 draws, and mutant 4 has an argument that it changes no output instead. The tests, the failing lines and that argument are in the run record (Mutant survivors of release 1.0: run 15). Mutant 23 leaves row 5 of the recent-message table with the CRC that the simulator gave it at the start. The sequencer case ``duplicates`` catches it whatever that value is, because its two duplicates have different CRCs, and it failed with the row preloaded to either CRC (design review, row R6).

In release 1.1 the check draws survivors 4, 26 and 30 over all modules and 104, 105 and 109 in control logic, and catches 27 of 30 and 17 of 20. Each survivor has its patch and unit test in ``tests/mutants/``, 30 (the frame decoder's ``ones`` left out of reset and clear) with a new one. The bench run of the case ``recent`` catches mutant 23 at the top level, since no start value of row 5 can match both of its repeats.

Proofs
------

Release 1.1 removed registers and logic whose values the rest of the design never needs. Where a change rests on a value that cannot occur, a proof stands beside it in ``tests/formal/``, and ``make formal`` runs them all (about 4 minutes, in CI). ``detector_peaks`` proves that two peaks never come in back-to-back cycles, and ``chan_block_gap`` that the channelizer leaves the resampler at least three cycles before a block's first word. ``run_canceller.sh`` proves the canceller equal at every port to release 1.0.1's, taken from commit 3507983. Each was seen to fail on a wrong property or a planted fault. The other changes keep every register's next state, and the unit benches, the bench, sign-off's equivalence checks and the exhaustive check of the demodulator's projections cover them.

``sequencer_fail_sweep`` proves that the pass sequencer's failure sweep holds a deletion only in state FAIL, so that a sweep's last step with a deletion is FAIL's last step, where the failure table loads the new entry. Mutant 93 (``tests/mutants/m93.patch``) changes ``ft_from_next`` only at such a step and so changes no output. That ``ft_from_next`` and ``ft_drop`` are read only by the table input's other branches is read from the RTL and not proved. The proof fails its base case when ``ft_delete`` is not limited to FAIL.

``chan_power_reset`` models mutant 4's ``square_stage[8]``, ``power_sum`` and ``power_delta`` beside the channelizer and proves that they differ from the original's only until the first arrival after a reset clears ``power_sum``, that no run starts before it, and that every meter write takes the same ``power_delta``. The model is read from the patch, and that these registers reach ``bin_power`` only through the meter writes is read from the RTL. With ``scan_en`` high every meter gate opens, so the mutant does change ``bin_power`` in scan mode. The proof fails its base case when the meters are enabled by ``init_busy`` instead of reset.

Both proofs take their clock from a Verilog module that toggles on every solver step, so that the gated clocks are built from a real clock.

What is not checked
-------------------

- The top-level bench sees no second epoch mark, no burst left in the history across ``rst_n`` and no full failure table. The unit benches above check them.
- The candidate number is only read. The frequency and metric are compared with the model only in the workload, whose case carries the model's values.
- ``POWER_0`` to ``POWER_15`` are read once in the workload, in the middle of slot 0. The twelve bins without bursts must read exactly 0, since the lane noise gives words below 16 in such a bin and each update then adds 0. Each channel's bin must read above 0 and within the lowest and highest value that the channelizer model gives within three blocks of the read, which the case carries. The exact block of the read is not pinned down, so a fault that moves a meter by less than that spread passes; the channelizer's unit test compares every meter with the model exactly.
- ``scan_en`` stays 0 and ``scan_in`` at 0 in every run. Scan is checked by the scan shift simulation (``make scan-shift``), which runs a stitched netlist in four states from ``X``, so an unknown value on a shift path fails it.
- Framing errors are sent only before the first epoch mark. A word dropped inside the lockstep takes the lane out of it, which the front-end unit test covers.

Results
-------

The runs below are those of the bench check in the ninth whole sign-off run, from a clean checkout of commit da26579 (``build/signoff/heligoland``), with the build command above. The wall times are Verilator's, with the other checks of the run beside them.

================================  ========  =======
Run                               Wall      Result
================================  ========  =======
``+test=spi``                     1.0 s     pass
``+test=resets``                  1.6 s     pass
``+test=align +case=align_a``     3.4 s     pass
``+test=align +case=align_b``     2.2 s     pass
``+test=workload``                60.1 s    pass
================================  ========  =======

The workload run receives all twelve expected messages, with exact payloads, lengths and CRCs, start and slot in their windows, and frequency and metric equal to the model's. The three AIS 1 bursts of falling strength (row 2), the AIS 2 pair one sample apart (rows 3 and I4) and the two ASM 2 bursts of slot 1 come out in slot 1, the ASM 1 pair 100 samples apart each alone with ``joint`` clear, and the later pair 196 samples apart both with ``joint`` set (messages 10 and 11, starts 1,277 and 1,081), after the third ASM 2 burst. It prints ``FIGURE slot_passes 1234`` (1,235, 1,235, 1,235 and 1,234 passes in slot 1), ``PASS_MAX 3210`` after slot 1 and ``FIGURE pass_cycles 4664`` at the end, which the joint pass sets, counts 42 failed candidates and no drop or eviction, and reads 0 from both ``SLOT_PASSES`` registers in the middle of slot 0. The power meters read 1,193, 752, 1,175 and 1,278 in the four channel bins and 0 in the other twelve, within the model's range. All four captures while lane 2 or lane 1 is out of the lockstep complete and match, and ``IRQ_STATUS.alignment_lost`` stays clear through the loss and both soft resets.

The same five runs pass on the synthesized and the final netlist from all four start states in the gate-level check of that run. The workload run took 338 to 355 s on the synthesized netlist and 1,253 to 1,310 s on the final one, under the check's 30 minutes with ``patience = 1.5``.

Each check was seen to fail on broken RTL or broken expected data. With lane 2's samples replaced by lane 1's in the aligner, the first alignment run reports every capture of lane 2. With the register file taking the SPI request toggles after reset without reloading them, the reset run reports a write that ended in reset being carried out afterwards. With ``irq`` ignoring ``IRQ_ENABLE``, the register run reports a masked framing error on ``irq``. With one payload bit flipped in the expected data, the workload run reports that word of the ASM 2 message. Of the checks added with the shortened workload, the pass count of at least 64 and the estimates equal to the model's caught mutants of the second mutant round, and the channel meters one of the third (``runs/13_verification_closure.rst``). The joint bit's new direction was seen to fail on a copy of the case with ``joint`` expected clear on message 10, where the run reported ``ERROR message 10 shows joint, where the pass order decodes it alone`` and failed.

The checks added for the lane rules were seen to fail on a copy of the bench with each expectation broken. With captures armed without the 16 extra samples, the workload run reports the three captures that never complete. With ``alignment_lost`` expected set, it reports all five checks of that bit. With each rejoined lane's offset expected one higher, it reports lanes 1 and 2, and with ``SLOT_PASSES`` expected at 1 inside slot 0 it reports both registers. With 1 expected from ``STATUS``, ``LANE_OFFSET``, both ``SLOT_PASSES`` registers and ``HIST_INDEX`` at reset, and lane 3 expected not lost after its framing error, the register run reports all seven.

Run time
--------

The bench needs about 70 ms of simulated time, 62 ms of it in the workload run, which needs two whole slots for the pass figures and a little more for the joint pair of slot 1. The sign-off command measured 64 s for the five runs in the third mutant round's bench check (bench of commit 0446b3b, folder ``build/signoff/mut3``) 68 s in the ninth whole run and 93 s in the tenth, each beside other jobs, and 55 s in an earlier check, against the 40 s that it asks of a bench. Before the workload was shortened it measured 93 s.

A profile of the shortened workload on the frozen RTL (instruction counts from callgrind, with wall-time shares from perf in agreement) puts about 77 % of the time in the 213 gated clocks of the elastic-buffer rows (128), the FIFO rows (64) and the other gated units. Verilator evaluates every latch model on every time step, and a simulated microsecond holds about 277 steps, the core clock's and both edges of the four lane clocks. The testbench's own work, the drifting lane clocks included, is under 6 %. The figures below come from copies of the frozen RTL (d5d1a1a), each built as the sign-off command builds the bench and run on the shortened workload, the best of two to five runs:

============================================================  ============
Change                                                        Workload
============================================================  ============
a plain latch in the clock-gate wrapper, no kit cell          1.4 x faster
one clock gate per lane buffer and for the FIFO, row enables  2.6 x faster
the same, and the detector's soft-value window packed         3.1 x faster
testbench changes (scan inputs as constants, clock drives)    none
============================================================  ============

Only a change of the design itself brings the bench under 40 s. Gating each buffer as a whole costs about 5,250 multiplexers and clocks every row of a buffer on every write, against the requirements' clock gating and the plan's row gates, on a die whose cost dominates. The design keeps its row gates, and the bench stays over 40 s, which the sign-off command reports as a note and not as a failure. An earlier estimate of 2.7 times for the plain latch was not reproduced.
