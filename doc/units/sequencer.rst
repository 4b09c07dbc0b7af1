Pass sequencer and message FIFO
===============================

The pass sequencer (``u_seq``) decides what the engine does. It runs passes over the four history channels in turn. In each pass the burst detector rescans the channel's window, the demodulator decodes up to two candidates jointly, and the canceller subtracts the bursts whose CRC is good. The sequencer keeps a failure table and a recent-message table, so that a candidate that failed is not retried without cause and a message is reported once. It writes each new message into the message FIFO (``u_msgq``), from which the host reads it over SPI.

Passes
------

A pass starts when ``run`` is set, the history is running and more than 1,072 samples have been written since reset. The channels follow each other strictly round-robin from channel 0 after reset, and a pass that finds nothing still counts as a pass. A pass goes through these steps:

#. An expiry sweep of both tables.
#. The detector rescans the window (``det_start`` to ``det_done``). It asks the failure table about each candidate. With no candidate the pass ends.
#. The demodulator runs over the candidates (``dem_start`` and ``dec_clear`` together, then ``dem_done``). The frame decoders' ``dec_done`` and ``dec_crc_ok`` arrive during this step, and the sequencer keeps the first report of each decoder after the cycle of ``dec_clear``, in which the decoders still show the last pass's reports.
#. Each candidate in turn, user 0 first: a failed one enters the failure table, and a good one is checked against the recent-message table and, if new, entered there and written to the FIFO.
#. The canceller subtracts the good users that fit in the pass (``canc_start`` to ``canc_done``).
#. A release sweep of the failure table for each cancelled user.

A candidate is good when its decoder reported done with a good CRC. A decoder that never reported done counts as a CRC failure.

Search window
-------------

The window is computed at the start of each pass from the newest history index ``T`` and the number of words written since reset ``F`` (``hist_newest`` and ``hist_filled``, taken together when ``hist_written`` is high, ``F`` saturating at 2,048). It holds every start ``s`` whose age ``a = (T - s) mod 2048`` satisfies

.. math::

   1040 \le a \le \min(2000,\ F - 33)

The canceller rewrites the 32 samples before a start (the ramp-up) and up to 1,040 samples from it, and about ten new samples arrive during a pass. The bounds keep that whole span clear of the words the resampler writes: the lower bound 1,040 keeps the end of the longest burst behind ``T``, and the upper bound 2,000 keeps the ramp-up ahead of the samples written during the pass. The bound ``F - 33`` keeps the whole burst and its ramp-up within the samples written since reset, so that a burst left in the history memories from before a reset is never reported. The detector gets ``det_win_first = T - min(2000, F - 33)`` and ``det_win_count = min(2000, F - 33) - 1039``, which is 961 once the history is full.

Failure table
-------------

The failure table has 16 entries over all channels. Each holds the channel, the start and two flags, failed alone and failed in a pair. The detector's query (``det_query_valid``, ``det_query_start``, ``det_query_second``) is answered on ``det_query_excluded`` in the same cycle. A query matches an entry of the pass's channel whose start is within one sample. A query for a first candidate (``det_query_second`` low) is excluded by a matching entry that failed alone, and a query for a second candidate by one that failed in a pair.

==================  ================  =================
Entry               As candidate 0    As candidate 1
==================  ================  =================
none                tried             tried
failed alone        excluded          tried
failed in a pair    tried             excluded
failed both ways    excluded          excluded
==================  ================  =================

The detector gives a first candidate that is excluded as second no second candidate (Burst detector and multiplier array, Candidate rule). Two collided bursts that each failed alone therefore get one joint attempt. A candidate whose only failures were joint attempts is tried alone in a later pass, and a pair that failed is never tried again, because neither of its candidates is taken into a pair any more. A candidate that failed both alone and in a pair stays excluded until a cancellation releases it or it leaves the window.

Take two collided bursts A and B, where A enters the window first and fails alone under B. When B enters, it is candidate 0 and A candidate 1. If the pair fails, B is tried alone in a later pass, while A is now excluded both ways. When B decodes, its cancellation releases A, which is tried alone on the residual. When B fails alone too, both stay excluded.

A failed candidate replaces any entry within one sample of it and enters as the newest, with the flags of the entries it replaces and the flag of its own failure. The sequencer takes the flags of the replaced entries in the cycle before the insertion sweep. When all 16 entries hold other candidates, the oldest is evicted and ``fail_evictions`` counts it. An entry is dropped when its start ages past 2,000 samples. When the canceller subtracts a burst, every entry of that channel whose start lies before the burst's end is released, because a failed candidate is taken to be up to 1,024 samples long and so overlaps the cancelled burst. The burst's end is ``start + 4 * end_symbol + 8``, as the canceller counts it.

Recent-message table
--------------------

The recent-message table has 16 entries of channel, start and CRC. A good candidate is a duplicate when an entry has the same channel, a start within eight samples and the same CRC. A duplicate is cancelled again but not reported.

A burst can decode again from its residual when its cancellation leaves enough of it, and again at its own start when its cancellation did not fit the pass. The residual's start can differ from the first decode's. At the window's newest edge the rescan does not yet reach the burst's own peak, so the first decode can come from a start a few samples early, and the residual of that imperfect cancellation then peaks at the burst's own start. Each decode starts within three samples of the burst's own start, because the demodulator forces the 32 known symbols from the candidate's start. Two decodes of one burst therefore lie up to six samples apart, and the match allows eight, two symbols.

=========================================================  ============================================================
Model run                                                  Result
=========================================================  ============================================================
``python3 model/residual_probe.py --span``                 200 bursts, each decoded alone from estimates 12 samples either side of its start, every good decode within -3 to +3 of it
``python3 model/residual_probe.py --span --seed 4000``     300 bursts, the same, every good decode within -3 to +3
``python3 model/residual_probe.py --draws 1000``           995 bursts decoded and cancelled, 74 decoded again on the residual, all within one sample of the first decode
=========================================================  ============================================================

The bound costs nothing measurable. Two real bursts that start within eight samples on one channel overlap over their whole training sequence, and only when both decode and their CRCs are equal, one time in 65,536, is the second one dropped. A new message enters as the newest entry, and when the table is full the oldest entry is dropped without a count. An entry is dropped when its start ages past 2,000 samples, so the same message at the same index a whole number of history spans later is reported again.

Both tables are swept by shifting their 16 rows through the entry point, one row per cycle, so a sweep takes 16 cycles. The rows sit behind their own clock gates (``u_cg_fail``, ``u_cg_recent``), which are open only during sweeps and during reset. While no pass runs, each history write is followed by an expiry sweep.

Cancellation budget
-------------------

A pass must stay within 6,500 cycles. Before starting the canceller the sequencer estimates its time as 17/8 cycles per history word plus 64, and keeps 40 cycles for the release sweeps. The words are the span that the canceller touches, from four samples before the first start to eight samples after the last end. The sequencer cancels both good users when they fit, else user 0 alone, else user 1 alone, else none. A good user that is not cancelled is still reported, and the next pass finds it again, decodes it as a duplicate and cancels it then. Two candidates up to 960 samples apart (the window's width) are demodulated over their union of up to 512 steps, and cancelling both of them can then exceed the limit.

Messages
--------

Every good candidate that is not a duplicate gives one message of four header words and ``ceil(len / 32)`` payload words, at most ten words. The sequencer pushes them on consecutive cycles with ``msg_first`` and ``msg_words`` on the first word.

======  ==========================================================================
Word    Content
======  ==========================================================================
0       ``{8'hA5, 6'd0, channel[1:0], 5'd0, start[10:0]}``
1       ``{slot_count[15:0], 8'd0, payload_len[7:0]}``
2       ``{freq[15:0], metric[15:0]}``, freq as tracked by the demodulator
3       ``{crc[15:0], 13'd0, joint, user[1:0]}``
4 to 9  payload bits in the order received, the first in bit 31 of word 4, unused bits 0
======  ==========================================================================

``slot_count`` counts ``slot_tick`` pulses since reset. ``user`` is 0 or 1 for the candidate's place in the pass, and ``joint`` is set when both users were demodulated together.

Counters
--------

==================  =====  ============================================================================
Output              Bits   Content
==================  =====  ============================================================================
``pass_max``        16     longest pass since reset or ``pass_max_clear``, from its first sweep cycle to its last cycle
``slot_passes``     4x16   passes completed by channel ``c`` (at ``[16c+15:16c]``) between the last two slot ticks
``msg_count``       32     messages written to the FIFO, including those the FIFO dropped
``fail_count``      16     candidates whose CRC failed
``fail_evictions``  16     failure-table entries evicted while valid
==================  =====  ============================================================================

``pass_max_clear`` wins over a pass that ends in the same cycle, and that pass is not counted. A pass that ends in the cycle of a slot tick counts in the slot that ends. Because the passes go round-robin, the sequencer keeps one total per slot and the channel that completed first, and derives the four counts from them. The counters wrap.

Message FIFO
------------

The FIFO holds 64 words of 32 bits in flops, each row behind its own clock gate. It takes whole messages only. On the first word (``push`` with ``first``) it admits the message if ``words`` does not exceed the free space, counted before a pop in the same cycle. Otherwise it drops all the message's words and counts the drop in ``drop_count``. The words of an admitted message become visible in ``level`` and ``head`` together, in the cycle after its last word. A new first word abandons a message that is still incomplete. ``pop`` removes the head word, and a pop of an empty FIFO does nothing. A push and a pop in the same cycle both take effect. ``head`` reads 0 while the FIFO is empty.

Engine interface
----------------

The sequencer drives the engine's clock-gate enables, each high from the cycle of its unit's start pulse to the cycle of its done pulse, so that each unit gets one clock edge after its done pulse. The core forces the enables on during reset. The demodulator and canceller get their channel on ``engine_chan``.

The candidate fields pass unchanged from the detector to the demodulator and the canceller (``user_start``, ``user_freq``, ``user_polarity``, ``user_weight``, and ``dem_user_valid`` from ``det_cand_valid``), except that the canceller takes the demodulator's tracked frequency ``dem_track_freq`` in place of ``user_freq``. The sequencer also reads the candidate fields and the decoders' outputs while it assembles messages and sizes the cancellation. The detector must therefore hold its candidate fields from ``det_done`` until its next start, and the frame decoders must hold their outputs from ``dec_done`` until the next ``dec_clear``. Their clocks are stopped in between, which holds them.

Verification
------------

The model (``model/sequencer.py``) keeps both tables row by row as the RTL shifts them and gives each pass's cycle count around the engine's latencies. The unit tests run with ``tests/units/sequencer/run.sh``. The FIFO bench checks every cycle against a reference queue. The sequencer bench drives the sequencer and the FIFO with behavioural stand-ins of the detector, demodulator and canceller on gated clocks. The detector's stand-in takes the strongest burst in the window that is not excluded alone and, unless it is excluded as second, the strongest other burst within 1,024 samples that is not excluded as second. A burst of the stand-in can be marked to fail, to fail without an end flag, to fail until another burst is cancelled or demodulated with it, or to decode only alone. Each stand-in checks that its clock runs in every cycle of its work. The bench's log of windows, candidates, cancellations, message words and counters must equal the model's, and each case also checks its own property.

====================  ======================================================================================
Case                  What it shows
====================  ======================================================================================
``evictions``         20 failing candidates evict entries and are counted, and the one good burst is reported once
``no_repeat``         three bursts, each reported once, over passes before and after the cancellations
``one_apart``         bursts one sample apart, the stronger failing, the other reported
``joint``             A fails alone, B arrives 100 samples later, and the pair is decoded jointly
``chain``             three overlapping bursts of falling strength all decode through a release
``expiry``            a message expires and the same message at the same index 150 slots later is reported
``reset``             a burst written before a reset is never reported, one written after it is
``sweep_write``       a sample written four cycles into a pass's expiry sweep leaves that pass's window at 33 + 128 starts and widens the next one to 33 + 129
``budget``            two users 920 samples apart fit demodulation but not a joint cancellation, so user 0 is cancelled and user 1 is cancelled as a duplicate in a later pass, within 6,500 cycles, and the duplicate is not reported again
``duplicates``        the budget case on channels 0 and 1 at once, with duplicates of CRC ``4C1D`` and ``B3E2``, neither reported again. A row of the recent-message table that never takes its CRC keeps its start value, which can equal at most one of them, so the other duplicate is reported again
``fifo_full``         messages beyond the FIFO's space are dropped whole and counted
``slots``             slot pass counts and the clearing of ``pass_max``
``failed_ahead``      a burst that failed alone is paired with the clean burst after it, the pair fails, and the clean burst is reported from its next pass alone
``decoded_ahead``     a residual candidate fails alone after the burst ahead of it is cancelled, is paired with the next clean burst, and that burst is reported after the pair fails
``own_sidelobe``      sidelobes fail ahead of their burst, the burst fails with the last of them and is then reported alone, and no pair is tried twice
``pair_fails``        A fails alone, B arrives 100 samples later, the pair fails, B decodes alone, and its cancellation releases A, which decodes
``residual_again``    a burst reported and cancelled decodes again from its residual three samples away and is not reported again, while two messages of different CRC three samples apart are both reported
``random_N``          random worlds of 40 bursts with failures, blockers and missing end flags, and from ``random_4`` on bursts that fail in every joint attempt
====================  ======================================================================================

The design review's example of a second burst 280 symbols after the first cannot occur within one window, which spans 961 samples, so the budget case uses 230 symbols.
