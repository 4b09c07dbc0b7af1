Specification
=============

Heligoland-AISRX receives AIS and ASM bursts from four antennas and hands the decoded messages to a host over SPI. Four digitizers send complex baseband at 400 kS/s, each over its own serial lane with a forwarded clock. The chip aligns the four lanes to the sample, splits every antenna into 16 channels of 25 kHz, and keeps two slots of history for four of those channels. A pass loop then works on the history one channel at a time. It detects bursts across the four antennas, demodulates up to two collided bursts jointly, checks their CRC, reports every new good message and subtracts the burst from the history, so that a weaker burst underneath can be found on a later pass. The design is one flat level, ``heligoland``, in IHP SG13G2. A pad ring surrounds a square core that holds about 32,000 cells and ten SRAM macros, with the logic in ``heligoland_core``. The core runs on ``core_clk`` at 100 MHz. The four lane clocks and ``spi_clk`` are asynchronous to it and to each other.

What you see at the pins and in the registers is specified in `Interface <interface.rst>`_, and the number formats between units in `Datapath formats <datapath.rst>`_. Figures marked as estimates rest on a typical-only or abstract model, or on a cell count that synthesis has not yet measured.

Signal chain
------------

Each lane receiver deserializes 24-bit words in its own lane clock domain and writes them, with the epoch flag, into a 32-word elastic buffer. The read port beside it brings the Gray write pointer into the core domain and presents the oldest word. The aligner finds each lane's epoch mark and then pops the four buffers in lockstep, so that the four antennas' samples of one index reach the channelizer as one vector. Vectors come once every 250 core cycles on average and never closer than 200 cycles.

The channelizer's polyphase bank and 16-point FFT give 16 channels per antenna at 25 kS/s. The resampler takes the four channels named in ``CHAN_SELECT`` up to 38.4 kS/s, which is four samples per symbol, and writes one 64-bit word per channel and sample time into the history. The pass sequencer then drives the engine (detector, multiplier array, demodulator, frame decoders and canceller) over the history, one channel per pass, and pushes each new message into the message FIFO.

===========================  ================================  ==================  ==================================  ======================================================================
Unit                         Instance                          Clock               Storage                             Function
===========================  ================================  ==================  ==================================  ======================================================================
Lane receiver, four copies   ``u_lane0`` to ``u_lane3``        ``laneK_clk``       32 x 25 bits of flops each          deserializer, epoch mark, framing errors, buffer write side with Gray
                                                                                                                       write pointer
Lane read port, four copies  ``u_lane_rd0`` to ``u_lane_rd3``  ``core_clk``        none                                pointer synchronizers, read word register, lost-clock watchdog
Aligner                      ``u_align``                       ``core_clk``        none                                epoch hunt, lockstep pop, arrival offsets, lane removal and rejoin
Channelizer                  ``u_chan``                        ``core_clk``        ``u_dline0``, ``u_dline1``          16-branch polyphase bank with 16 taps a branch, 16-point FFT per
                                                                                                                       antenna, power meters
Resampler                    ``u_resamp``                      ``core_clk``        flops                               four channels from 25 kS/s to 38.4 kS/s (192/125), 8-bit I and Q,
                                                                                                                       history index
History                      ``u_hist``                        ``core_clk``        ``u_ram_c0_s0`` to ``u_ram_c3_s1``  two slots per channel, resampler writes ahead of engine accesses
Pass sequencer               ``u_seq``                         ``core_clk``        flops                               round robin, window, failure table, recent-message table, pass
                                                                                                                       counters
Burst detector               ``u_det``                         gated ``core_clk``  flops                               differential detection, 32-symbol correlation over four antennas,
                                                                                                                       estimation
Complex multiplier array     ``u_cmul``                        ``core_clk``        none                                four complex multipliers shared by estimation, combiner and canceller
Joint demodulator            ``u_dem``                         gated ``core_clk``  flops                               16-state joint trellis, ``ACS_COUNT`` add-compare-select units,
                                                                                                                       traceback
Frame decoders, two copies   ``u_dec0``, ``u_dec1``            gated ``core_clk``  none                                NRZI decoding, flag search, destuffing and CRC-16 of each user
Canceller                    ``u_canc``                        gated ``core_clk``  none                                rebuilds each good burst per antenna and subtracts it from the history
Message FIFO                 ``u_msgq``                        ``core_clk``        64 x 32 bits of flops               whole messages only, drops counted
SPI port                     ``u_spi``                         ``spi_clk``         flops                               48-bit frames, request and response toggles
Registers                    ``u_regs``                        ``core_clk``        flops                               register file, interrupt, sample capture
===========================  ================================  ==================  ==================================  ======================================================================

The joint demodulator keeps four states per user. The trellis alone needs 16/``ACS_COUNT`` cycles a step. The spatial combiner forms eight complex products (two users on four antennas) on the four multipliers and the history gives one word a cycle, so a step takes two cycles at any ``ACS_COUNT`` from 8 to 16. ``ACS_COUNT`` is therefore chosen by cell count alone.

Two collided bursts are resolved when the later one is detected under the earlier one and the detector's estimates of both hold. For two 168-bit bursts within 3 dB of each other with independent antenna gains, about 100 or 280 samples apart, the bit-true model reports both bursts in 12 of 16 draws at one seed and in 14 of 16 at another. Bursts 6 dB apart, and antenna gains correlated at 0.6 to 0.9, are resolved less often. `Demodulator <units/demodulator.rst>`_ (Collisions) gives the rates by separation, power ratio and gain correlation, and the causes of the losses.

Memories
--------

==================================  ====================================  ===============  ======================================================================
Instances                           Macro                                 Size, um         Content
==================================  ====================================  ===============  ======================================================================
``u_ram_c0_s0`` to ``u_ram_c3_s1``  ``RM_IHPSG13_1P_1024x64_c2_bm_bist``  784.48 x 336.46  one slot of channel c, one word per sample time with 8-bit I and Q of
                                                                                           four antennas, addressed by history index bits [9:0], bit 10 selecting
                                                                                           ``s0`` or ``s1``
``u_dline0``, ``u_dline1``          ``RM_IHPSG13_1P_256x48_c2_bm_bist``   596.48 x 118.78  channelizer delay line of 16 branches with 16 taps, one 24-bit sample
                                                                                           each of antennas 0 and 1 (``u_dline0``) or 2 and 3 (``u_dline1``) per
                                                                                           word, and in ten of the 15 words that no tap reads, the bin
                                                                                           accumulators of the same two antennas
==================================  ====================================  ===============  ======================================================================

The ten macros cover 8 x 263,946 + 2 x 70,850 = 2,253,269 um2. Every macro is single ported and gives its read data 7.3 ns after the clock at the slow corner, so the read data goes straight into a register at the macro pins. The resampler writes four words, one per channel, every 2,604 core cycles. An engine access that meets such a write on the same macro waits one cycle, which costs the engine less than 0.05% of its cycles.

The lane buffers (4 x 32 x 25 bits) and the message FIFO (64 x 32 bits) are flops, clock-gated by word or row so that only the word being written sees a clock edge.

Epoch and history index
-----------------------

An epoch is 80 ms, which is 32,000 lane samples, 2,000 channelizer samples and 3,072 resampled samples, or exactly three slots of 1,024. The history holds 2,048 resampled samples per channel, two slots. Because 3,072 is not a multiple of 2,048, the history index cannot restart at every epoch mark. If it did, the third slot of one epoch and the first slot of the next would share macro words, and one slot in three would be overwritten before the engine reached it. The history index is therefore a free-running 11-bit count of resampled samples. The first epoch mark after the lanes are aligned starts it. Every later mark must find it at a multiple of 1,024, and a mark that does not raises ``IRQ_STATUS.slot_error``. The resampler's phase is reset at each mark, so that every slot holds exactly 1,024 samples.

The resampler also counts the samples written since reset, saturating at 2,048. A pass accepts only bursts that lie wholly inside those samples, so words left in the macros from before a reset are never decoded or reported.

Pass schedule
-------------

The sequencer visits the four channels in turn. A pass on a channel looks for bursts whose first sample s satisfies both of the following, where T is the newest history index written and both are compared modulo 2,048:

* s + 1,040 <= T, so that a burst of up to one slot (256 symbols and the canceller's tail, 1,040 samples) is wholly written, and
* s >= T - 2,000, so that neither the burst nor its 32-sample ramp-up is overwritten while the pass works on it.

The window holds 961 starts. A resampled sample takes 100 MHz / 38.4 kHz = 2,604.2 core cycles, so a pass of at most 6,500 cycles sees at most three new samples. The canceller rewrites the 32 samples before a start as well as the burst, so the plan's guard of eight samples was not enough: with a start 2,040 samples old, the ramp-up would land on the newest words. The bounds above keep the whole rewritten span clear of the words that the resampler writes, with room to spare. Two overlapping candidates both start inside the window, so they are at most 960 samples (240 symbols) apart, and their union spans at most 240 + 256 = 496 symbols. The trellis therefore runs over the union of the two bursts, up to 512 steps. The union ends before T, so it always lies inside the two slots of history.

A rescan that finds no candidate ends the pass. Otherwise the detector estimates up to two candidates, the demodulator decodes them jointly over their union, and the canceller subtracts every burst whose CRC is good. The sequencer keeps two tables over all four channels, each entry tagged with its channel:

* The failure table (16 entries) holds candidates that failed, each flagged as failed alone, in a pair or both. An entry is matched within one sample. A candidate that failed alone is skipped as candidate 0 on later passes but can be tried once more as the second of a pair with a new candidate. A candidate that failed in a pair is tried alone on a later pass and never again as the second of a pair. A candidate that failed both ways is skipped. Cancelling a burst releases every entry that overlaps it, so that the candidate is tried again on the residual. An entry is deleted when its start leaves the window. When the table is full, the oldest entry is evicted and counted in ``DROP_COUNT[31:16]``.
* The recent-message table (16 entries) holds the start and CRC of every burst decoded. A later decode on the same channel with its start within eight samples and the same CRC is cancelled but not reported again. An entry is deleted when its start leaves the window. A station that repeats a message an even number of slots later lands on the same history index, and that message is reported again.

Cycle budget
~~~~~~~~~~~~

A slot lasts 26.667 ms, which is 2,666,667 core cycles. With a pass of at most 6,500 cycles, round robin gives every channel at least 2,666,667 / (4 x 6,500) = 102 passes per slot, against the 64 required. A channel is visited at least every 26,000 cycles, which is ten sample times, so every start stays in the window for about 100 passes.

===============================  =============================  ==================================  ================================
Step                             History words                  Cycles, pair within 272 steps       Cycles, pair over 512 steps
===============================  =============================  ==================================  ================================
Rescan                           1,152 reads                    1,250                               1,250
Estimation of two candidates     2 x 259 reads                  648                                 648
Joint demodulation               one read a step                about 600                           about 1,100
Cancellation and release sweeps  one read and one write a word  2,442, both users over 1,100 words  2,306, one user over 1,036 words
Sequencing and report            none                           200                                 200
Total, limit 6,500                                              5,140                               5,504
===============================  =============================  ==================================  ================================

The table holds for the RTL of release 1.1, whose area changes add no cycle to any step. The detector's rescan takes 1,155 cycles over 1,017 starts and its estimation 227 cycles a candidate in the detector's unit bench, two and one cycles fewer than before. The demodulator takes exactly 1,060 cycles over a 512-step pair in its unit bench, and the canceller still takes two cycles a word. The cycle counts hold at every ``ACS_COUNT`` from 8 to 16, because a trellis step takes two cycles either way. The estimation reads each candidate's pattern twice, 259 reads a candidate. The sequencer reckons a cancellation at 17/8 cycles a word plus 64, over the span that the canceller touches (four samples before the first start to eight after the last end), and keeps 40 cycles for the release sweeps. Cancelling both users of a 512-step union would touch up to 2,052 words, take about 4,465 cycles and bring the pass to about 7,660. After the other steps of such a pass, 6,500 - 3,198 = 3,302 cycles are left. The sequencer therefore cancels both users when they fit in the cycles left, else user 0 alone, else user 1 alone. A good user that is not cancelled is still reported, and the next pass finds it again, cancels it and does not report it twice. The bench reports the longest pass as ``FIGURE pass_cycles`` and the fewest passes that any channel completed in a whole slot as ``FIGURE slot_passes``.

Clocks, resets and crossings
----------------------------

==============================  ================  =================  ===============================  ==================================================================
Clock                           Period, ``func``  Period, ``shift``  Sinks                            Tree
==============================  ================  =================  ===============================  ==================================================================
``core_clk``                    10 ns             40 ns              about 9,000 flops and 10 macros  pad at the middle of the north edge, trunk down the north channel,
                                                                                                      H-tree from the core centre
``lane0_clk`` to ``lane3_clk``  104.167 ns        40 ns              about 850 flops each             local tree in the lane's corner pocket
``spi_clk``                     40 ns             40 ns              about 80 flops                   local tree at the south channel
==============================  ================  =================  ===============================  ==================================================================

``core_clk`` is 250 times the lane sample rate and the lane clocks are 24 times it, all locked to the payload reference. The lane clocks' phases are unknown and drift, so every lane clock is timed as asynchronous to the core and to the other lanes. ``spi_clk`` runs only inside a frame.

Resets
~~~~~~

Every functional reset is synchronous, and every clock-gate enable is forced on while its domain is in reset, so that flops behind a closed gate still see the reset. ``rst_n`` passes a two-flop synchronizer and one more register into the core domain. Each lane domain is reset by a level request from the core, raised by the chip reset or by that lane's soft-reset bit in ``CTRL``, synchronized into the lane domain and acknowledged back. The core holds the lane's read port and the aligner's view of that lane in reset until the acknowledgement has risen and fallen. A lane whose clock is absent therefore stays out of the lockstep and never stalls the others.

The SPI frame logic (bit counter and shift register) is cleared while ``spi_cs_n`` is high. This is the design's one asynchronous clear. It is timed as recovery and removal against ``spi_clk`` and is blocked while ``scan_en`` is high. The request toggles and the held address and data have no reset and are outside the clear, because ``spi_cs_n`` may rise 5 ns after the last edge, before the core has seen the toggle. While the core is in reset, it loads its last-seen copy of each toggle from the synchronizer on every cycle, so a frame that ended before or during the reset is never carried out afterwards.

The minimum lengths are given in `Interface, Resets <interface.rst#resets>`_ and are derived here. The core reset needs three core cycles to pass its synchronizer and register, and the SPI toggles need three more to reload their last-seen copies. A lane reset needs up to three lane clocks to synchronize the request, one lane clock in reset and three core cycles to return the acknowledgement, about 0.45 us in all. The 2 us minimum for ``rst_n`` and for a soft lane reset is 200 core cycles and 19 lane clock periods, more than four times the longest of these.

A lane clock that stops in mid-traffic is caught by the read port's watchdog when the write pointer has not moved for 500 core cycles, two sample times. The lane is flagged, the interrupt is raised and the lane leaves the lockstep. The other buffers have room for 32 words and hold at most 19 at that point (16 samples of arrival spread, two sample times of stall and one in flight).

Lane rejoin
~~~~~~~~~~~

A lane rejoins after its soft reset, at an epoch mark. When the running lanes reach their own epoch mark first, they hold there for up to 17 sample times (16 samples of arrival spread and one of synchronization) until the rejoining lane's mark arrives, so that the lane joins exactly aligned. The earliest lane's buffer then holds at most 18 words and the head, within its 32. The aligner pops no faster than one vector every 200 core cycles, against one sample every 250 cycles, so a backlog of 17 vectors drains in 17 x 250 / 50 = 85 sample times and the channelizer never sees vectors closer than it can take. The same spacing applies when a lane leaves the lockstep and the others are released with a backlog.

Crossings
~~~~~~~~~

======================================  ================================  ===========================================================
Crossing                                From, to                          Scheme
======================================  ================================  ===========================================================
Write pointer, 6-bit Gray               lane, core                        two-flop synchronizer beside the lane buffer
Read pointer, 6-bit Gray                core, lane                        two-flop synchronizer
Buffer word, 25 bits                    lane storage, core read register  read only behind the synchronized write pointer
Lane reset request and acknowledgement  core, lane and back               level synchronizers
Lane framing error and overflow         lane, core                        toggle synchronizers
SPI request, write data and read data   SPI, core and back                toggle handshake, data held stable until the toggle is seen
``rst_n``                               pad, core                         reset synchronizer
======================================  ================================  ===========================================================

Every crossing is bounded by ``set_max_delay`` of 5 ns with ``-ignore_clock_latency``, and its hold check is false. The first synchronizer stages and the read word register sit in the lane's corner pocket, next to the buffer.

Scan and clock gating
---------------------

Every flop is a mux-D scan flop. Synthesis keeps plain flops, they are swapped for their scan twins (``sg13g2_sdfrbpq_1`` and its relatives) after the floorplan, and the chains are stitched by location after the first global placement. Each chain holds flops of one clock only, so no lockup latches are needed. The chain lengths below are the plan's and are estimates until the chains are stitched.

======  ==============================  ================  ===================
Chain   Clock                           Flops             Shift time at 40 ns
======  ==============================  ================  ===================
0 to 2  ``core_clk``                    about 3,000 each  about 120 us
3 to 6  ``lane0_clk`` to ``lane3_clk``  about 850 each    about 34 us
7       ``spi_clk``                     about 80          about 3 us
======  ==============================  ================  ===================

Clock gates are ``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper, with ``scan_en`` on the test enable, so every gate is open during shift. They gate the elastic-buffer words, the message FIFO rows, the sequencer's tables, and the detector, demodulator and canceller while the sequencer does not use them. Smaller gates hold the read ports' head registers and the aligner's vector, in place of a hold multiplexer on each flop. SRAMs, clock gates, synchronizers and pads are instantiated only through their wrappers.

Floorplan
---------

Core and die
~~~~~~~~~~~~

The core is square and sized for 56% utilization, counting cells and macros over the core area. Until the first synthesis the cell area is an estimate. Flops are about 40% of 32,000 cells, and each becomes a scan flop (``sg13g2_sdfrbpq_1``) of 63.5 um2. The other 19,200 cells are taken at 10 um2, the size of a typical small gate in the library (``sg13g2_nand2_1`` 7.3 um2, ``sg13g2_a21oi_1`` 9.1 um2, ``sg13g2_a22oi_1`` 10.9 um2, ``sg13g2_xor2_1`` 14.5 um2).

=====================================================  ==============================================================
Quantity                                               Value
=====================================================  ==============================================================
Macro area, eight 1024x64 and two 256x48               2.253 mm2
Cell area, 12,800 scan flops and 19,200 other cells    0.813 + 0.192 = 1.005 mm2 (estimate)
Core side for 56%                                      sqrt(3.258 / 0.56) = 2,412 um
Core step with whole rows and sites                    30.24 um, which is 8 rows of 3.78 um and 63 sites of 0.48 um
Core side                                              80 steps = 2,419.20 um at 55.7% (estimate)
Seal ring, die edge to its inner edge                  25 + 4.2 + 3 + 4.2 = 36.4 um
Bond pad opening to the seal ring                      25 um
Bond pad, outside the I/O cell                         70 um, with its opening 2.135 um inside its edge
I/O cells from the die edge                            36.4 + 25 - 2.135 + 70 = 129.265 um
I/O cell height and pitch                              180 um and 80 um (``sg13g2_io``)
Core ring, core edge to its outer edge                 4.5 + 5 + 2 + 5 = 16.5 um
Margin, core to die edge                               129.265 + 180 + 16.5 = 325.765 um, 11 steps = 332.64 um
Die side                                               core + 2 x 332.64 = core + 665.28 um
Pad row between the corner cells                       die - 2 x (129.265 + 180) = core + 46.75 um
Die and pad sites per side, core of 84 steps           2,540.16 + 665.28 = 3,205.44 um, 2,586.91 / 80 = 32 sites
Die and pad sites per side, core of 85 steps           2,570.40 + 665.28 = 3,235.68 um, 2,617.15 / 80 = 32 sites
Cells of release 1.1, scan twins counted               1,524,349 um2 (``make area-report``, run 18)
Core of release 1.1                                    sqrt(3.778 / 0.56) = 2,597 um, 86 steps = 2,600.64 um at 55.9%
Die of release 1.1                                     2,600.64 + 665.28 = 3,265.92 um, 10,666,234 um2, 33 sites a side
=====================================================  ==============================================================

The step of 30.24 um is the smallest on which a square core has whole rows and whole sites. The core side is the step count nearest the exact side, which keeps the utilization within half a point of 56%. The macro cross alone needs 2 x (784.48 + 40 + 336.46 + 40) = 2,401.88 um, and the longest pad row is the south one with 22 signal pads and three supply pairs, which is 28 pads in 32 sites. The utilization therefore sets the core, and the core sets the die. The first synthesized netlist, with every flop counted as its scan twin, replaces the estimate. The outline of release 1.1 is frozen at the core and die above. Its die misses the target of 10,500,000 um2, which needs a core of 85 steps and so at most 1,446,626 um2 of cells.

The margin is built up from the die edge. The kit's seal ring is drawn over the whole die with a 25 um edge box, a Passiv ring of 4.2 um, a space of 3 um and a ring of 4.2 um on every layer, so its inner edge lies 36.4 um from the die edge. The opening of each bond pad keeps 25 um from the seal ring, the space that the SG13G2 Layout Rules recommend for wire bonding (Pad.dR, section 6.9 Pad Dimensions). The rule itself asks for 7.5 um (Pad.d), and both values give the same margin step. The opening lies 2.135 um inside the 70 um bond pad, and the bond pad abuts the outer edge of its I/O cell, where the cell's pad pin is. The seal ring's own widths and spaces meet section 6.10 Sealring.

The core ring lies 4.5 um off the core, two rings of 5 um at 2 um spacing on TopMetal1 and TopMetal2. It needs no space of its own towards the I/O cells. The cells keep their TopMetal1 2 um and their TopMetal2 47.5 um inside their inner edge, which meets the top-metal spacings. The pad ring's own supplies are rails inside the cells, joined by abutment, and the core ring reaches the supply pads' pins through straps on the top metals. Signals leave the pad pins on Metal2 and Metal3 and pass under the ring.

The margin is rounded up to the core step because it places the core's origin. The routing tracks start at the die origin and the macros are snapped to whole sites and rows counted from it, while the rows start at the core edge. The 6.875 um gained by the rounding lies between the core ring and the I/O cells, which keeps the pad rows as long as possible. The I/O cells and bond pads need only the 0.005 um manufacturing grid. The west and east rows hold 18 pads each and the north row 10, all well inside their 32 sites.

Note that the bond pad's opening lies 2.135 + 6 = 8.135 um from the active ring at the outer edge of the I/O cell, under the 11.2 um that the rules recommend (Pad.d1R), because the kit's bond pad abuts the kit's I/O cell. The pad spacing rules (Pad.d, Pad.dR and Pad.d1R) belong to the kit's extra rules, which whole sign-off runs leave out. ``make drc-extra`` ran them on run 18's layout, and they found no marker, Pad.d1R included, although the sum above falls short of it. Why the deck does not flag that active ring was not traced.

Macro cross
~~~~~~~~~~~

The history macros sit in a cross, two on each side of the core, each pair either side of an 80 um channel on the core's centre line. Every pin edge faces the centre, where the engine is. With the core centre at 1,209.60 um, each pair spans 2 x 784.48 + 80 = 1,648.96 um, from 385.12 um to 2,034.08 um along its side, and reaches 336.46 um into the core.

==========================  ===========  ===============================================================  =========  ==============
Macros                      Orientation  Place                                                            Pins face  Supply stripes
==========================  ===========  ===============================================================  =========  ==============
``u_ram_c0_s*`` (AIS 1)     R0           north edge, either side of the north channel                     south      vertical
``u_ram_c1_s*`` (AIS 2)     R270         east edge, either side of the east channel                       west       horizontal
``u_ram_c2_s*`` (ASM 1)     MX           south edge, either side of the south channel                     north      vertical
``u_ram_c3_s*`` (ASM 2)     R90          west edge, either side of the west channel                       east       horizontal
``u_dline0``, ``u_dline1``  MX           just south of the core centre, either side of the vertical axis  north      vertical
==========================  ===========  ===============================================================  =========  ==============

Slot 0 is the western macro of the north and south pairs and the northern macro of the east and west pairs. The delay-line macros sit below the centre, so that the centre and the north channel stay free for the clock trunk.

Each history macro keeps a halo of 40 um along its pin edge, which is ten rows for its 64 read-data registers and for the hold buffers that its inputs need. The other edges keep 10 um. The inner region between the pin-edge halos is 2,419.20 - 2 x (336.46 + 40) = 1,666.28 um square, about 2.78 mm2, and holds the engine, channelizer, resampler, sequencer, FIFO and registers.

Channels and corner pockets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each channel is 80 um wide and 336.46 um deep. The north channel carries the ``core_clk`` trunk from its pad to the centre. The south channel carries the SPI, interrupt and scan signals from the south pads. The east and west channels carry general routing from the middle of those sides.

The four corners stay free for the lanes. Each corner pocket is 385.12 um square, about 0.15 mm2. Each pair ends 385.12 um from the corner, clear of the 376.46 um that the perpendicular pair and its pin-edge halo reach into the core. A lane receiver and its read port are about 1,400 cells, of which about 850 are flops, which is about 0.06 mm2, so the pocket is filled to about 40% (estimate). Lane 0 sits in the north-west pocket, lane 1 in the south-west, lane 2 in the north-east and lane 3 in the south-east. Each lane's three pads sit on its own side in the pad sites nearest its corner. The first 428 um of a pad row, which is five sites, face the pocket, which leaves room for the lane's pads and a supply pair. The first synchronizer stages and the read word register sit in the pocket next to the buffer, so every Gray bit crosses less than 100 um.

The ``core_clk`` pad faces the north channel, and the ``rst_n`` pad sits beside it so that the reset synchronizer is near the trunk. The SPI pads face the south channel.

Routing layers
~~~~~~~~~~~~~~

Signals use Metal1 to Metal5. TopMetal1 (vertical) and TopMetal2 (horizontal) carry only the core ring, the grid and the pad connections. The macros block Metal1 to Metal4, so over a macro only Metal5 is open to signals, between the straps of the macro grid.

Spare cells
~~~~~~~~~~~

Spare gates are placed in the base layers so that a later fix can be made in the metal layers alone. They are added after global placement, in groups of eleven cells in one row: a tie pair (``sg13g2_tielo``, ``sg13g2_tiehi``), two ``sg13g2_inv_1``, two ``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, one ``sg13g2_a21oi_1``, one ``sg13g2_mux2_1`` and one scan flop with reset (``sg13g2_sdfrbpq_1``). The number of groups is 1% of the logic cells at global placement, divided by the group size, which gives 82 groups and 902 cells for the 90,643 logic cells of release 1.1 (89 groups and 979 cells in release 1.0.1). Two fifths of the groups are split evenly over the middle of the detector, demodulator, sequencer and register file, where a fix is most likely. Each unit's share lies on a regular grid over the box that holds the middle 60% of its cells in each direction. Each lane pocket holds one group at its centre, which is about 1% of the pocket's 963 cells. The remaining groups lie on a regular grid over the whole core, off the macros, their halos and the lane pockets. A pocket's group joins the lane's region, so that legalization keeps it inside the pocket. The grid stays out of the pockets because legalization would push a grid group there out to the pocket's edge.

============  ======  ===  =====  ====  =====  ====  ========  ====  =====
Region        Groups  INV  NAND2  NOR2  AOI21  MUX2  Tie pair  Flop  Cells
============  ======  ===  =====  ====  =====  ====  ========  ====  =====
Whole core    46      92   92     92    46     46    46        46    506
Detector      8       16   16     16    8      8     8         8     88
Demodulator   8       16   16     16    8      8     8         8     88
Sequencer     8       16   16     16    8      8     8         8     88
Registers     8       16   16     16    8      8     8         8     88
Lane 0        1       2    2      2     1      1     1         1     11
Lane 1        1       2    2      2     1      1     1         1     11
Lane 2        1       2    2      2     1      1     1         1     11
Lane 3        1       2    2      2     1      1     1         1     11
Total         82      164  164    164   82     82    82        82    902
============  ======  ===  =====  ====  =====  ====  ========  ====  =====

Every gate input is tied to the group's low tie and every gate output is left open. The gates and ties are ``dont_touch``, so that repair neither removes nor resizes them. The flops are not ``dont_touch``, because the tree builder must connect them. Each flop's data input is tied low, its reset input high and its scan enable to ``scan_en``. A flop in a lane pocket is clocked by that lane's clock (``lane0_clk`` to ``lane3_clk``), and every other flop by ``core_clk``. A fix in a lane receiver that needs a register needs one on the lane clock, and no other spare flop has that clock, while the grid's ``core_clk`` groups lie just outside every pocket for the read port. The clock tree builder takes each spare flop into the tree of its clock, and the stitching puts it into a chain of that clock, the grid and unit flops into the three ``core_clk`` chains and each pocket's flop into its lane's chain. A spare flop is therefore tested like any other. The stitch stage's log gives the count in each chain. The table gives release 1.1's counts (run 18, ``reports/3_spares.txt``).

Power grid
----------

The core ring is on TopMetal1 and TopMetal2, 5 um wide with 2 um spacing, and is fed from core supply pads (``sg13g2_IOPadVdd`` and ``sg13g2_IOPadVss``) on every side. The I/O supply pads (``sg13g2_IOPadIOVdd`` and ``sg13g2_IOPadIOVss``) sit on every side too. The cell rows have Metal1 rails, and a mesh of TopMetal1 and TopMetal2 straps, 2.2 um wide every 75.6 um for each net, crosses the whole core, macros included. Stacked vias join the rails to the TopMetal1 straps.

The SRAMs' supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) are Metal4 stripes that run away from the pin edge. Of the 68 ``VDD!`` stripes of a history macro, 64 reach only 38.8 um from the pin edge, and ``VDDARRAY!`` starts 45.5 um from it. Each orientation therefore gets its own macro grid:

* On R0 and MX macros the stripes are vertical. Horizontal Metal5 strap pairs, 2 um wide every 40 um, cross them and rise to the TopMetal1 mesh.
* On R90 and R270 macros the stripes are horizontal and parallel to Metal5. Vertical TopMetal1 strap pairs, 2 um wide every 40 um, cross them with stacked vias down to Metal4 and join the TopMetal2 mesh.
* On every macro one strap pair lies inside the 38.8 um band at the pin edge, so that every ``VDD!`` stripe gets vias.

IR-drop budget
~~~~~~~~~~~~~~

The static drop must stay within 3% of the supply on each rail, which is 36 mV on ``VDD`` and 36 mV on ``VSS`` at 1.20 V. The design is flat, so the whole budget belongs to this level. The estimate below rests on a core power of about 50 mW at the typical corner, which is 42 mA. About 25 mW of that is the clock of about 9,000 core flops before gating, about 10 mW is one SRAM access every cycle (92 pJ a read and 111 pJ a write in the typical Liberty) and the rest is logic. The SRAM Liberty puts all macro power on ``VDD!`` and none on ``VDDARRAY!``, and the analysis runs at the typical corner, so every figure in this table is an estimate.

================================  ======  ======================================================================  ============
Part                              Budget  Derivation                                                              Estimate
================================  ======  ======================================================================  ============
Core ring between supply pads     8 mV    4.3 uA/um drawn along a 5 um TopMetal1 side of 4.2 mOhm/um, about 1 mm  2.3 mV
                                          between pads
TopMetal1 and TopMetal2 mesh      12 mV   0.72 and 0.50 Ohm/sq effective, 42 mA spread over the core, fed from    2 to 4 mV
                                          all four sides
Metal1 rails and via stacks       6 mV    75.6 um between feeds, three times the mean current density             below 0.2 mV
Macro grid of the accessed macro  10 mV   about 8 mA into one macro, straps fed every 75.6 um                     below 0.5 mV
Total per rail                    36 mV                                                                           about 7 mV
================================  ======  ======================================================================  ============

Static drop does not size this grid. The ring and strap widths follow the kit's usual values, and the supply pads are spread around the ring. Sign-off measures the drop on the routed design with the activity of the bench's sustained workload.

Timing budgets
--------------

All setup budgets are at the slow corner (1.08 V, 125 C) with 5% OCV, and hold is also checked at the fast corner. In the core domain a cycle gives 10 - 0.3 = 9.7 ns after setup uncertainty. Delays below come from the slow Liberty files at nominal loads. Those of gates and wires that are not yet placed are estimates.

==========================  ======================================================================  =================================
Path                        Derivation                                                              Margin
==========================  ======================================================================  =================================
History read                The macro gives its data 7.3 to 7.6 ns after the clock, 7.67 to 7.96    1.1 to 1.4 ns
                            ns with derate, which leaves 1.7 to 2.0 ns of 9.7 ns. The read
                            register of a pair sits between the matching pins of its two macros,
                            which are 864 um apart, behind one two-way select. About 430 um of
                            wire and the select take about 0.6 ns, the register needs 0.3 ns of
                            setup, and local skew between the macro and its register is kept under
                            0.3 ns.
Path-metric update          0.45 ns clock to output, 12-bit add in about 6 levels, six modulo       2.7 ns at the target
                            compares in parallel in about 6 levels, decision and four-way select
                            in about 4 levels, 0.3 ns setup. About 5.6 ns, 5.9 ns with derate
                            (estimate). The target after placement is 7 ns.
Engine to history           Address, control and write data are registered in the centre. The far   about 6.8 ns
                            end of a north pin edge is (1,209.60 - 336.46) + (40 + 784.48) = 1,698
                            um away. A buffered 1.7 mm wire on Metal4 and Metal5 takes about 1.5
                            ns (estimate), the macro's enable setup is 0.32 ns, and skew takes up
                            to 0.6 ns.
History hold                Address hold is 0.85 ns and data hold 1.05 ns at the slow corner, 0.34  met with buffers
                            ns and 0.41 ns at the fast. A launch from the centre covers it with
                            wire, and a launch near the pins needs hold buffers in the halo.
Gray bits and buffer words  A Gray bit is one flop of 0.45 ns clock to output and under 100 um of   2.9 ns, and 1.3 ns of spread
                            wire, about 0.5 ns against 5 ns, with a spread under 0.2 ns against
                            1.5 ns. A buffer word passes a 32-to-1 mux and takes about 2.1 ns
                            against 5 ns.
Lane inputs                 Data and frame are valid 52 ns after the rising lane clock at the pin   about 47 ns setup and 16 ns hold
                            and are captured on the next rising edge, 104.167 ns later, less 3.125
                            ns of uncertainty and about 2 ns of pad and wire. For hold, 20 ns of
                            minimum input delay stands against at most 3.5 ns of clock insertion.
SPI inputs                  ``spi_mosi`` and ``spi_cs_n`` are valid 16 ns after the rising edge     about 21 ns setup and 0.6 ns hold
                            and captured 40 ns after it, less 1.2 ns of uncertainty, 1.1 ns of pad
                            and 0.3 ns of setup. For hold, 4 ns of minimum input delay stands
                            against at most 3.5 ns of clock insertion.
SPI output                  Up to 3.5 ns of insertion, 0.5 ns clock to output, 0.3 ns of wire and   about 9 ns
                            4.9 ns for the 16 mA pad into 10 pF, 9.2 ns or 9.7 ns with derate,
                            against 40 - 1.2 - 20 = 18.8 ns.
SPI read turnaround         The read request toggles at edge 8 and reaches the core 10 to 20 ns     about 200 ns
                            later, and the response toggle flips at most 40 ns after edge 8. It
                            must be in the SPI port's first synchronizer stage by edge 14, 240 ns
                            after edge 8 at 25 MHz, for the shift register to load at edge 16.
Interrupt                   One core cycle, 9.7 ns. Up to 3.5 ns of insertion, 0.5 ns clock to      about 0.2 ns, or about
                            output, about 0.6 ns of wire to the south edge and about 4.9 ns for     1.6 ns at the tree's
                            the 16 mA pad into 10 pF.                                               2.1 ns of insertion
Clock insertion             Pad 0.2 ns, a trunk of about 1.3 mm down the north channel 0.6 ns, an   about 0.5 ns
                            H-tree of five levels to the macros and flops 2.2 ns, about 3.0 ns
                            against 3.5 ns (estimate).
Clock skew                  The limits are 0.6 ns in the core, macros included, and 0.5 ns in each  set by the trees
                            lane. A lane tree has about 850 sinks in one pocket and needs two or
                            three levels.
==========================  ======================================================================  =================================

The SPI input hold margin shrinks one for one with the ``spi_clk`` insertion delay, so the SPI tree is kept short and local to the south channel.

Size
----

The plan's estimate by unit adds up to about 36,000 cells with ``ACS_COUNT`` at 16, against about 32,000 for the chip. ``ACS_COUNT`` moves the total by about 3,000 cells between 8 and 16, and trial synthesis sets it to come nearest 32,000. If the design is still over with ``ACS_COUNT`` at 8, the planned size is corrected rather than the function cut.

The first synthesis with every unit filled in (run 00 of the run table, ``make unit-counts``, slow corner, units kept apart, registers kept) gives the counts below with ``ACS_COUNT`` at 8. The demodulator had 21,351 cells at 16 units and 18,561 at 8 in a synthesis of the unit alone, with the same demodulation time at both, so ``ACS_COUNT`` is 8.

===================================  ===========  ======================
Unit                                 Plan, cells  First synthesis, cells
===================================  ===========  ======================
Lane receivers and read ports        5,600        8,681
Aligner                              800          774
Channelizer                          3,200        6,725
Resampler                            2,300        3,876
History interface                    1,200        2,098
Burst detector                       4,500        10,493
Complex multiplier array             3,000        9,872
Joint demodulator                    6,000        18,437
Frame decoders                       800          2,174
Canceller                            1,200        4,598
Sequencer and its tables             2,000        4,844
Message FIFO                         3,200        4,605
SPI port and registers               1,800        2,317
Top, pads and reset synchronizer     400          356
Total                                36,000       79,850
``ACS_COUNT``                        16           8
===================================  ===========  ======================

The design is about 2.2 times the plan's estimate even with ``ACS_COUNT`` at 8, so the planned size is corrected to about 80,000 cells rather than the function cut. The estimate was low on every arithmetic unit. Twelve 12-bit real multipliers of the shared array take about 8,000 cells alone, and the demodulator's 16-state array with its branch metrics takes about 18,000, of which the twelve states that no path can reach (only two phase quadrants per user are reachable at any step) cost about three quarters of the compare-select array. The flops are 20% of the cells, not 40%. With scan flops the core grows from the plan's 2.5 mm to 2.66 mm at 56% starting utilization, and the die from 3.15 mm to 3.39 mm.

The canceller's change after the RTL freeze (design-review row I4) takes it from 4,598 to 10,158 cells in the same synthesis (``make unit-counts`` on commit 2bfee5f), and the total to 87,688. The flat synthesis of the flow gives 86,918 cells, and at 56% starting utilization the core is 2.69 mm and the die 3.42 mm.


Area by unit and kind
~~~~~~~~~~~~~~~~~~~~~

Die cost follows the core, and the core follows the cell area that the floorplan counts. The table below splits that area for release 1.0.1 (run 17) by unit and by kind. It is generated by ``scripts/area_report.py`` (``make area-report``) from the flow's flat synthesis, with every flop counted as its scan twin, as the floorplan counts it, and from the placed netlist for the cells that the flow adds. The total, 1,722,793 um2, equals the floorplan's figure.

The flat netlist names only its registers, so a gate is given to the units whose registers its input cone feeds, and shared evenly where it feeds several. Kinds are found in this order. Flops of the storage arrays (lane buffers, message FIFO, channelizer ring, resampler rows, sequencer tables, decided levels and detector buffers) are register files, and the gates that their outputs feed up to the next register or sum are their read logic. Clock gates are the latch cells. Gates in the cone of a register that holds a product, sum or accumulation are multipliers and adders. Synthesis builds most multiplexers from AND-OR cells, which land in read logic or other logic, so the column of multiplexer cells counts only the few mux cells themselves.

.. include:: area_release_1_0_1.rst

Flops, with their scan twins, take 1.05 mm2 of the 1.72 mm2, which is 61%. Over half of that is storage: the lane buffers alone are 0.20 mm2 and the message FIFO 0.13 mm2. The five largest items are the lane buffers' flops, the FIFO's flops, the demodulator's branch-metric and path-metric arithmetic (0.12 mm2), the demodulator's other flops (0.11 mm2) and the products of the multiplier array (0.10 mm2). The flow adds 0.115 mm2 of buffers and inverters in repair and the clock trees, 0.013 mm2 of spare cells and 0.012 mm2 of tie cells, which the floorplan's figure does not include.

Release 1.1 takes the same receiver to 1,524,349 um2 of cells, 11.5 % less, with its outputs unchanged bit for bit. The table below is generated in the same way from the build of run 18. The demodulator, detector, channelizer and canceller give most of the saving. The flat netlist gives each gate to the units whose registers it feeds, so the multiplier array, whose operands are now registered as the users drive them, takes over gates that sat in its users' cones before, and its total moves little although its own synthesis lost 15,000 um2.

.. include:: area_release_1_1.rst

The storage of the lane buffers and the message FIFO is now 0.33 mm2 of the 1.52 mm2. The FIFO's depth is seen through ``MSG_LEVEL``, and the lane buffers' 32 words hold the 16 samples of arrival spread and the rejoin hold of the Lane rejoin section. The cells need a core of 86 steps, 2,600.64 um, at 55.7 % (Core and die).

Release 1.2 adds 34,812 um2 for the receiver mends, 1,559,161 um2 in all, most of it in the demodulator's joint phase error: its flops and the read logic of the kept terms. The table below is generated in the same way from the build of run 19.

.. include:: area_release_1_2.rst
