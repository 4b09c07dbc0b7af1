Receiver front end
==================

The front end turns the four serial lanes into history words. Each lane has a receiver in its own clock domain (``u_lane0`` to ``u_lane3``) and a read port in the core domain (``u_lane_rd0`` to ``u_lane_rd3``). The aligner (``u_align``) pops the four elastic buffers in lockstep, the channelizer (``u_chan``) splits every antenna into 16 bins of 25 kHz, the resampler (``u_resamp``) brings the four selected channels to 38.4 kS/s, and the history (``u_hist``) keeps two slots of every channel. The bit-true model of the chain is ``model/front.py``. The formats between the units are those of the datapath formats page.

====================  ==================================  ============================================
Unit                  Input                               Output
====================  ==================================  ============================================
lane receiver         data and frame pins, 9.6 Mbit/s     buffer words ``{epoch, I, Q}``, Gray pointer
lane read port        buffer rows, write pointer          head word, ``lost``, error pulses
aligner               four head words                     one vector per sample time, 400 kS/s
channelizer           vectors                             16 channel words per 16 vectors
resampler             channel words, 25 kS/s              history rows, 38.4 kS/s, history index
history               history rows, engine requests       engine read data, two cycles after a grant
====================  ==================================  ============================================

Lane receiver
-------------

The receiver registers the data and frame pins on the rising lane clock and works from those registers. A rise of the frame pin starts a word. The receiver counts the bits of the open word and shifts them into a 24-bit register. After the 24th bit the word stays whole in that register for one more lane cycle, in which the buffer row loads ``{epoch, I[11:0], Q[11:0]}`` from it. ``epoch`` is set when the frame pin is still high on the second bit.

Any other frame pattern is a framing error. The receiver then flips ``frame_error_toggle`` and drops the open word.

========================================  =================================================
Pattern                                   Action
========================================  =================================================
frame rises before 24 bits are in         error, the old word is dropped, a new word starts
frame high on a third consecutive bit     error, the receiver waits for the next rise
frame low after 24 bits                   error, the receiver waits for the next rise
========================================  =================================================

The elastic buffer holds 32 words of 25 bits in flops, one clock gate per row. The write pointer is six bits and is kept in Gray code only. The row select and the increment use its binary value, decoded with a chain of exclusive-ORs, and the pointer moves in the same lane cycle as the row is written. The read pointer from the core passes through one ``sync_bit`` per bit. The buffer is full when the two Gray pointers differ only in their top two bits. A word that meets a full buffer is dropped and ``overflow_toggle`` flips.

The lane reset is the core's request after ``sync_bit``, and it is also returned as ``rst_ack``. While it is high every row gate is open and the shift register that feeds the rows is zero from the second cycle on, so the whole buffer is cleared without a reset term on its 800 flops. Every lane reset lasts at least two lane clocks, because the core holds the request until the acknowledgement has risen. The pointers and the error toggles are cleared too.

Lane read port
--------------

The read port synchronizes the Gray write pointer, the acknowledgement and the two error toggles with ``sync_bit``. It reads the row behind its own read pointer into the head register whenever the buffer is not empty and the head is free or being popped. Like the write pointer, the read pointer is kept in Gray code only, and the head register and the pointer sit behind one clock gate that opens on a read and in reset. Because a row is written in the lane cycle in which the pointer moves, and the pointer takes two core cycles through its synchronizer, the row has been stable for at least two core cycles when it is read. The row bus is timed as a crossing with its own maximum delay. The head register is loaded in the cycle after the synchronized pointer shows a new word, and after a pop the next word is in the head one cycle later.

``rst_req`` is ``rst | soft_reset``, and it stays high after both have fallen until the acknowledgement has been seen, so a short request, or a request sent while the lane clock is stopped, still resets the lane once its clock runs. ``lane_reset`` rises with the request and falls only when the acknowledgement has risen and then fallen with the request low. The read pointer, the head register and the watchdog are held in reset while ``lane_reset`` is high. An error toggle that flips during the reset is absorbed, so no error pulse leaves a reset.

The watchdog counts core cycles in which the synchronized write pointer does not move. At 500 cycles, two sample times, ``lost`` rises and stays high until the lane's next reset. That is the 503rd core edge after the lane clock edge that wrote the last word, counting the two synchronizer stages and the watchdog's compare register. The watchdog is armed by the first word after a lane reset, because a lane may need up to two word times to find its first word. While ``lost`` is high the port reads and drops the lane's words, so a lost lane whose clock still runs never reports an overflow.

A framing error pulse sets ``lost`` in the next cycle, whether the lane is in the lockstep or hunting. The word it drops leaves the write pointer still for two word times, just the watchdog's limit, and a lane that stayed in would deliver the next sample in place of the dropped one. The lane then needs a soft reset, as after a stopped clock.

Aligner
-------

A lane takes part when it is out of reset and not lost. It is in the lockstep (``lane_active``) or out of it. A lane out of the lockstep hunts: it pops and drops every head word that is not an epoch mark, and it stops at a mark that may join. Lanes join only together with an epoch vector, so every lane in the lockstep delivers the sample of the same index.

The aligner pops one vector when every lane in the lockstep has a head word and at least 200 cycles have passed since the last vector. The vector carries ``vec_index``, counted from the epoch vector (0) to 31,999, and ``vec_epoch`` on index 0. Lanes out of the lockstep read as zero in ``vec_data``. The vector registers sit behind a clock gate that opens on a pop and in reset. ``aligned`` is high while any lane is in the lockstep.

Reference count and join window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The aligner keeps a reference count of sample times, 250 core cycles each, modulo 32,000. It starts at 0 in the cycle after the first epoch mark reaches the head of a read port while no lane is in the lockstep, and it then runs freely. A mark may join while the reference count is 31,984 or more, or 17 or less, and only before the lanes in the lockstep have popped their own epoch vector (``vec_index`` at 16,000 or more). A mark at a head outside those bounds is dropped and the lane hunts for the next epoch. When no lane is in the lockstep and the count passes 17 without a join, the reference is dropped and the next mark starts a new one.

Hold at the epoch mark
~~~~~~~~~~~~~~~~~~~~~~

A lane that rejoins after its reset, or that starts after the others, has its epoch mark up to 16 sample times after the marks of the running lanes. When the next vector is the epoch vector, and a lane that is not lost is out of the lockstep without a mark at its head, the aligner holds the running lanes while the reference count is below 17 (or at 31,984 and above). Lanes in reset count as well, because a lane whose clock starts late leaves its reset only a little before its mark arrives. A lane whose clock never starts therefore holds the others for 17 sample times at every epoch mark, and never longer. The epoch vector then pops as soon as the late mark is at its head, or at count 17 at the latest. The lanes whose marks are at their heads join with it, and a lane that is still late tries again at the next epoch.

The hold costs the earliest lane at most 17 sample times of extra buffer, so it holds at most 18 words plus the head, within its 32 rows. After the hold the lanes are popped at one vector per 200 cycles until the backlog is gone, 50 cycles a vector faster than the lanes deliver, so the channelizer never sees vectors closer than 200 cycles. The same rule forms the first lockstep after a chip reset. The first mark starts the reference, and the others join if they arrive by count 17.

Arrival offset
~~~~~~~~~~~~~~

``lane_offset`` of a lane is the reference count in the cycle before its epoch mark reached the head of its read port, taken when the lane joins, and 0 when that count was 32 or more (a mark that arrived before the reference). The lane that started the reference reads 0. For lanes whose marks are sent ``D`` sample times after the reference lane's mark, the offset is ``floor(D)``, to within the synchronizer and drift jitter of about two core cycles (0.01 sample time). Read it while the lane is in the lockstep, because the field follows the reference count while the lane hunts.

Leaving the lockstep
~~~~~~~~~~~~~~~~~~~~

A lane leaves the lockstep when its lane reset rises, when it is flagged lost by its watchdog or a framing error, or when a popped head word disagrees with the vector index (an epoch mark where ``vec_index`` is not 31,999, or no mark where it is). The other lanes go on, and the departed lane reads as zero. A lost lane stays out until its soft reset. It then hunts, and it rejoins at the next epoch mark inside the join window.

``align_lost`` pulses for one cycle only when the lockstep itself fails. That is the case when a popped head word disagrees with the vector index, or when the last lane leaves the lockstep for any reason. A lane that leaves because it is lost or in reset does not raise it, since its own ``lost`` bit or the soft reset already tells you why it left.

A lane clock that stops while the lane is in the lockstep (design-review finding 8) stalls the pops for at most 500 cycles, until the watchdog flags the lane. The other buffers gain two or three words in that time, which they shed at one vector per 200 cycles.

The vectors are paced by the latest lane in the lockstep. When that lane leaves, the others' backlog is shed in the same way, so from then on every sample index is delivered up to 16 sample times earlier than before. When a later lane joins, the running lanes wait for it at the epoch mark and the delivery moves back.

Channelizer
-----------

The channelizer is a 16-branch polyphase filter bank with 16 taps per branch, followed by a 16-point transform per antenna. It filters every branch as soon as the branch's newest sample arrives, so the delay line needs only the last 241 samples and a new sample never overwrites one that is still in use. Ten of the other 15 words of each delay line hold the bin accumulators of its two antennas.

Prototype and bins
~~~~~~~~~~~~~~~~~~

The prototype is a 256-tap low-pass filter, a sinc with its cutoff at 12.5 kHz (1/32 of the sample rate) under a Kaiser window with β = 8. Its taps are scaled to a DC gain of 2^18, rounded to 16 bits and made exactly symmetric, so the RTL holds 128 of them. ``model/front.py --write-rtl rtl/channelizer.sv`` writes the table into the channelizer. The response is flat to within 0.01 dB up to 8 kHz and at least 81 dB down from 17 kHz, which keeps the aliases of the neighbouring channels out of the ±8 kHz that an AIS burst occupies.

Bin ``k`` is centred at ``k x 25 kHz`` above the digitizer centre for ``k`` of 0 to 7 and at ``(k - 16) x 25 kHz`` for ``k`` of 8 to 15. With the digitizer at 162.000 MHz, the default ``CHAN_SELECT`` (0x0E1F) puts AIS 1 (161.975 MHz, bin 15) in channel 0, AIS 2 (162.025 MHz, bin 1) in channel 1, ASM 1 (161.950 MHz, bin 14) in channel 2 and ASM 2 (162.000 MHz, bin 0) in channel 3.

Arithmetic
~~~~~~~~~~

Every vector has a phase ``q`` within its block, 0 for the first vector of a block, and a vector with ``vec_epoch`` always has phase 0. The vector is written to the delay line, then for each antenna the branch ``r = 15 - q`` is filtered and rotated into five bins: the four channels' bins, latched from ``chan_select`` at phase 0, and the metered bin, which is the block count modulo 16.

=================  =========================================================================================
Quantity           Rule
=================  =========================================================================================
branch output      ``u = (2048 + sum over t of h[16t + r] x[n - 16t]) >> 12`` for I and Q, 16 bits
twiddle            ``c, s = round(2048 cos, sin(2π k q / 16))``, limited to ±2047
bin sum, phase 0   ``y = 4 + u``
bin sum, phase q   ``y_I += (u_I c + u_Q s) >> 11`` and ``y_Q += (u_Q c - u_I s) >> 11``, 21 bits
channel word       ``(y >> 3)`` saturated to 16 bits
=================  =========================================================================================

Shifts are arithmetic and round toward minus infinity. The branch sum stays below 2^26 for any input, so neither the branch output nor the bin sums need saturation. A tone of amplitude ``A`` (lane LSBs) at a bin centre gives a channel word of about ``8A``, 16,376 at full scale.

Power meter
~~~~~~~~~~~

When a block is finished, the meter of its metered bin ``b`` is updated with the block's four antennas. With ``v`` each of the eight channel words of that bin (I and Q of four antennas), ``s = (sum of v (v >> 4)) >> 8`` and ``P_b = P_b + ((s - P_b) >> 3)``. Every bin is therefore updated once every 16 blocks (640 us), and the average settles with a time constant of about eight updates (5 ms). The meters are 24 bits and cleared by reset. A full-scale tone at a bin centre on all four antennas reads about 262,000.

Schedule and timing
~~~~~~~~~~~~~~~~~~~

A vector takes 119 cycles. The 64 filter steps read one delay-line word each, the 40 transform steps each form one half of one bin of one antenna on the two 16 x 12 multipliers, and the power update follows once the last square is summed. Vectors must therefore be at least 120 cycles apart, and the aligner keeps them at 200 or more. In the first vector of a block every twiddle is one, so the branch output passes multiplier 0 unscaled. The finished block's 40 bin sums are read from the delay lines during that vector. The 16 channel words come out one every second cycle, starting 77 cycles after the vector, and multiplier 1 squares the metered bin. A block's words therefore leave with the first vector of the next block, and ``out_epoch`` marks the first word of a block that began with an epoch mark. A block cut short by an epoch mark is dropped.

=================  ======================================================================
Memory             Content
=================  ======================================================================
``u_dline0``       antennas 0 (bits 23:0) and 1 (bits 47:24), one sample time per word,
                   and the bin accumulators of antennas 0 and 1
``u_dline1``       antennas 2 and 3, and their bin accumulators
=================  ======================================================================

An accumulator word holds the I sum of one bin and antenna in bits 41:21 and the Q sum in bits 20:0. The word of bin slot ``b`` (0 to 4) and antenna ``a`` is number ``w = 2b + (a mod 2)`` of its delay line. A transform step reads it from address ``newest + 12 - w`` two cycles before the I half is summed, and the word is written back to ``newest + 13 - w`` after the Q half, where ``newest`` is the address of the vector just written. The ten words therefore move up one address with every vector and always lie between ``newest + 3`` and ``newest + 13``, clear of the 241 samples in use and of the next vector's word. Each write lands on the address that the previous word of the same delay line was read from, and that read comes first. Between the read and the Q half the macro sees no other access, so its read register still holds both sums.

After reset the channelizer writes zeros to all 256 words of both delay lines, which takes 256 cycles. The model starts from the same zeros, so the first outputs after reset match it. Vectors that arrive in those 256 cycles are dropped, which cannot happen behind the aligner.

Resampler
---------

The resampler interpolates each of the 16 channel and antenna streams linearly from 25 kS/s to 38.4 kS/s. One block advances the input time by 192 phase steps and an output falls every 125 steps, so a block gives one or two outputs. The phase ``p`` (0 to 191) is the position of the next output after the previous block's sample.

=================  =========================================================================================
Quantity           Rule
=================  =========================================================================================
level              ``(word + 2^(g+1)) >> (g + 2)`` saturated to 10 bits, where ``g`` is ``gain_shift``
outputs            at ``p``, and at ``p + 125`` when that is below 192
weight             ``w = (p x 683) >> 9``, 0 to 254
interpolated       ``y = prev + (((cur - prev) w) >> 8)``
history sample     ``(y + 2) >> 2`` saturated to 8 bits
next phase         ``p + 58`` after two outputs, ``p - 67`` after one
=================  =========================================================================================

A history sample is therefore the channel word divided by ``2^(g + 4)``. The reset default of ``gain_shift`` is 4, so a full-scale tone at the digitizer gives a sample of 64, half of the 8-bit range, which leaves 6 dB for two colliding bursts.

The resampler starts at the first block with ``out_epoch`` (the first epoch after alignment). That block gives no output, sets ``running`` and sets the phase to 0. At every later epoch block the outputs are formed with the old phase first, which completes the old epoch's 3,072nd sample, and then the phase is set to 0. In normal operation the phase is 0 there already, because 2,000 blocks give exactly 3,072 outputs.

History index
~~~~~~~~~~~~~

The history index counts written samples modulo 2,048 from the first output after the start. No epoch mark clears it (design-review finding 4), so consecutive epochs start at indices 0, 1,024, 0 and so on, and every epoch fills exactly three slots. At every epoch block after the start the index of the next sample must be a multiple of 1,024, and ``slot_error`` pulses for one cycle if it is not. ``slot_tick`` pulses with the write of index 1,023 or 2,047, the last sample of a slot. ``filled`` counts the samples written since reset and stops at 2,048, so the sequencer never looks at words written before a reset. ``wr_index`` holds the last written index between writes and is 0 before the first.

If the lockstep is lost on every lane and formed again, the vectors stop and restart at an epoch vector, so the history index usually stands off a slot boundary at that epoch block. ``slot_error`` then pulses, and the index runs on without a correction, so the slots no longer match the AIS slots until the next chip reset.

A block's rows are written in the cycles after its last word, the second row (when there is one) in the next cycle. Both rows are collected in one 512-bit shift register. Each word shifts in its first sample and then its second, and the first write shifts once more, which moves the second row into the fields that ``wr_data`` takes. Channel words may come at most one every second cycle, as the channelizer sends them, and the first word of a block must come at least three cycles after the last word of the one before. The channelizer sends blocks more than a thousand cycles apart.

History
-------

The history holds eight ``sram_1024x64`` macros, ``u_ram_c0_s0`` to ``u_ram_c3_s1``, for channel ``c`` and slot ``s``, where ``s`` is bit 10 of the history index and bits 9 to 0 address the word. A resampler write goes to the ``s`` macro of all four channels in one cycle.

The engine's request is granted in the cycle it is made unless the resampler writes the same slot in that cycle (``eng_grant`` low). A refused request is simply repeated. A granted read returns ``eng_rvalid`` with ``eng_rdata`` exactly two cycles later. The two macros of a channel share one 64-bit read register, which takes the ``s1`` macro's output in the cycle after a granted read of ``s1`` and the ``s0`` macro's output otherwise. The engine is granted at most one macro a cycle, so the two never compete for the register. ``eng_rdata`` is the register of the channel last read, zero while ``eng_rvalid`` is low. A granted write takes effect at the end of its cycle. The canceller's read-modify-write is an engine read followed by an engine write of the same word. The pass window keeps the engine eight samples away from the resampler's newest word, so no resampler write lands between the two.

Reference model
---------------

``model/front.py`` holds the model as plain Python. ``Channelizer.push`` takes one vector and returns the channel words of a finished block, ``Resampler.push_block`` takes those 16 words and returns the history writes, and ``run_front`` runs a list of vectors through both. ``align_lanes`` gives the vectors that exact alignment must produce from per-lane word lists, ``alignment_lost`` tells whether a change of the lockstep raises ``align_lost``, and ``lane_bits`` gives the data and frame pin values of one lane word. From the command line, ``python3 model/front.py --vectors FILE`` reads vectors as lines of ``epoch hexdata`` and prints every history write with its index, then the power meters and the count of slot errors.

Verification
------------

The unit tests compare the RTL with the model in the simulator (Verilator, ``--binary --timing``). Each builds its own testbench under ``build/front`` and takes well under a minute. Run them all with ``python3 tests/units/front/run_all.py``.

==================  =============================================================  ==============================
Test                Cases                                                          Checks
==================  =============================================================  ==============================
``run_lanes.py``    three random sets of lane offsets 0 to 16 with random phases   every vector carries one
                    and drifting lane clocks, a lane clock stopped for 300 us in   sample index in order, joins
                    the lockstep and restarted with a soft reset (finding 8), a    at index 0, spacing of 200
                    lane released 16 and 12 samples after the others (rejoin),     cycles, offsets, the hold,
                    a lane clock that starts 37 us after the reset, a framing      no overflow on running lanes,
                    error, one framing error in the lockstep at eight lane         every ``align_lost`` pulse
                    phases and one while the lane hunts, a lane that leaves out    against the model, ``lost``
                    one sample so that its mark comes early, all four lanes in     on a framing error's pulse
                    soft reset at once                                             and on the 503rd core edge
                                                                                   after the last write
``run_chan.py``     a tone in every one of the 16 bins on every antenna, levels    every channel word and every
                    from 40 to 2,047, vectors 200 and 250 cycles apart, an epoch   power meter equal to the
                    mark mid-run, the default bin selection, a rejoin (a hold of   model, selectivity
                    17 sample times before an epoch mark, then 128 vectors 200
                    cycles apart, and a second run of 128 in mid-epoch)
``run_resamp.py``   channel words across three epoch marks, one run with a block   every history write and index,
                    missing in the second epoch, random engine reads and writes    ``filled`` at every write, slot
                                                                                   ticks and errors, every engine
                                                                                   read, the final memory
==================  =============================================================  ==============================

Each test was seen to fail on broken RTL. Without the hold at the epoch mark, the alignment runs fail, the late lanes never join and the stopped lane does not rejoin. When lanes in reset do not hold the others, the lane whose clock starts late misses the first lockstep. When ``align_lost`` also pulses for a lane that leaves lost or in reset, the stopped-clock and framing-error cases fail. When a framing error does not set ``lost``, every framing-error case fails and at one of the eight phases the lane stays in the lockstep a sample ahead. With a watchdog of 501 cycles the stopped-clock case fails. Without the pulse for a mark at the wrong index the early-mark case fails, and without the pulse for the last lane leaving the four-lane reset fails. With one twiddle entry off by one LSB, every channelizer case reports a wrong word. With the accumulators written back one address low, every channelizer case fails, and with a schedule of 205 cycles a vector, the rejoin case and every case at 200 cycles lose vectors. With the history index cleared at each epoch mark, the resampler runs report the index jump.

The rejoin case is longer than any backlog. A rejoin leaves at most 17 vectors of backlog, which the aligner sheds at 200 cycles a vector over 17 x 250 / 50 = 85 vectors, and the case keeps that spacing for 128.

Two formal checks cover what the simulations cannot. Run them from the top of the repository with ``sby -f -d build/formal/NAME tests/formal/NAME.sby``.

====================  ==================================================================  ========================================
Check                 Property, proved by induction                                       Seen to fail
====================  ==================================================================  ========================================
``history_pair``      the history grants the engine at most one macro in any cycle,       with the slot bit left out of the grant
                      which the shared read registers rely on
``chan_block_gap``    channel words are at least two cycles apart, and no word follows    with the metered bin's words sent too
                      a block's last word within three cycles, which the resampler's
                      single row register relies on
====================  ==================================================================  ========================================

``chan_block_gap`` replaces the delay-line macros by free read data and the clock gates by the plain clock. No gated register feeds the output strobes, so the gating does not change the result. A check that ends without a proof counts as failed.

The lane testbench uses epochs of 100 samples (the aligner's ``EPOCH_SAMPLES`` parameter) to keep the runs short. The chip uses 32,000.

Size
----

Cell counts from a first synthesis of each unit alone, before scan insertion. The core-clock units were synthesized against a 10 ns clock at the slow corner, and the slack is the synthesis tool's estimate of the layout.

==========================  =========  ==========  ==============  ==========
Unit                        Cells      Flops       Plan            Slack
==========================  =========  ==========  ==============  ==========
lane receiver, each         1,144      886         1,400 per lane  (lane clock, not timed)
lane read port, each        977        80                          5.90 ns
aligner                     732        170         800             4.25 ns
channelizer                 6,486      1,946       3,200           0.10 ns
resampler                   3,493      1,028       2,300           0.84 ns
history                     2,038      524         1,200           2.44 ns
==========================  =========  ==========  ==============  ==========

The channelizer is about twice its plan. The 40 bin accumulators (840 flops), the 16 power meters (384 flops with their 16-way read multiplexer), the two 16 x 12 multipliers (about 700 cells each) and the operand multiplexers make up most of it. Its slowest path is the branch filter's 28-bit accumulate. The resampler and the history are over their plans by the 512 flops of the two row registers and the 512 read registers that the plan itself asks for, and by the multiplexers in front of ``wr_data`` and the macros' data inputs.

These counts predate release 1.1, which keeps the bin accumulators in the delay lines, decodes the channelizer's pipeline stages from the step count, collects the resampler's two rows in one shift register without the ``wr_data`` multiplexer, and gives each pair of history macros one read register.
