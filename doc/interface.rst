Interface
=========

Heligoland-AISRX takes complex baseband from four antenna digitizers over serial lanes, decodes AIS and ASM bursts on four channels, and hands the decoded messages to a host over SPI. This page gives everything that can be seen at the pins and in the registers. You can verify the chip from it alone.

Ports
-----

=================  ====  =====  ==========================================================
Port               Dir   Side   Function
=================  ====  =====  ==========================================================
``core_clk``       in    north  core clock, 100 MHz
``rst_n``          in    north  chip reset, active low, asynchronous, at least 2 us low
``laneK_clk``      in    W/E    forwarded clock of lane K, 9.6 MHz (K = 0, 1 west; 2, 3 east)
``laneK_data``     in    W/E    serial sample data of lane K
``laneK_frame``    in    W/E    word and epoch framing of lane K
``spi_clk``        in    south  SPI clock, mode 0, up to 25 MHz, runs only inside a frame
``spi_cs_n``       in    south  SPI chip select, active low
``spi_mosi``       in    south  SPI data from the host
``spi_miso``       out   south  SPI data to the host, 10 pF board load
``irq``            out   south  interrupt, active high level
``scan_en``        in    south  scan shift enable, 0 in functional operation
``scan_in[7:0]``   in    south  scan chain inputs
``scan_out[7:0]``  out   south  scan chain outputs
=================  ====  =====  ==========================================================

In functional operation ``scan_en`` is held at 0 and ``scan_in`` is ignored. ``scan_out`` carries no function outside scan mode.

Lanes
-----

Each lane carries one 24-bit word per sample at 400 kS/s, so exactly 24 lane clocks per sample. The word is I[11:0] then Q[11:0], two's complement, most significant bit first. Data and frame are captured on the rising edge of the lane's own clock. ``laneK_frame`` is high during the first bit of every word. On the first sample of each epoch (80 ms, 32,000 samples) the frame pin stays high for the first two bits of the word, which marks the epoch. Any other frame pattern is a framing error: the word is dropped and the lane's error count and ``IRQ_STATUS.frame_error`` are updated.

The four lane clocks are frequency-locked to ``core_clk`` (250 core cycles per sample), but their phases are unknown and drift. The lanes may arrive up to 16 samples apart. The chip finds each lane's epoch mark and from then on delivers the four antennas' samples of the same index together. The alignment is exact, which you can check with the capture registers.

SPI frame
---------

The port works in SPI mode 0: the host drives ``spi_mosi`` and samples ``spi_miso`` on the rising edge of ``spi_clk``, and the chip changes ``spi_miso`` on the rising edge. A frame is 48 bits, most significant bit first, while ``spi_cs_n`` is low:

=======  =====================================================
Bits     Content
=======  =====================================================
47       1 for a write, 0 for a read
46:40    word address
39:32    turnaround, ignored; ``spi_miso`` is 0
31:0     write data from the host, or read data to the host
=======  =====================================================

A write takes effect when the 48th bit has been received. A read returns the register's value as it was shortly after the address was received. A read of ``MSG_DATA`` removes the word from the message FIFO only when the 48th bit has been received, so a frame aborted by raising ``spi_cs_n`` early changes nothing. ``spi_miso`` stays 0 throughout a write frame. ``spi_cs_n`` must stay high for at least 100 ns between frames and may rise from 5 ns after the last rising edge of ``spi_clk``.

While the core is in reset the port accepts no transfer: reads return 0 and writes are ignored, including a write whose 48th bit arrives during the reset. The core leaves reset two or three core cycles after ``rst_n`` rises, so seen from the pins the rule is as follows. A frame has no effect when its 48th bit arrives before ``rst_n`` rises, and a read returns 0 when its eighth bit does. A bit that arrives 50 ns or more after ``rst_n`` rises is served normally. Between the two, either outcome can occur. A read that is under way when a reset starts may return the register's value, 0, or a mix of the two.

Registers
---------

All registers are 32 bits wide. Unused bits read 0. Addresses not listed read 0 and ignore writes.

=======  ==================  ======  ============  ==========================================================
Address  Name                Access  Reset         Content
=======  ==================  ======  ============  ==========================================================
0x00     ``ID``              RO      0x48454C31    chip identifier
0x01     ``CTRL``            RW      0x00000001    [0] run the engine; [7:4] soft reset of lane 3 to 0
0x02     ``STATUS``          RO      0             [3:0] lanes in lockstep; [7:4] lanes lost; [8] aligned; [9] history running, set until the next chip reset
0x03     ``IRQ_STATUS``      RO/W1C  0             [0] message available; [1] lane lost; [2] framing error; [3] lane overflow; [4] slot error; [5] alignment lost; [6] message dropped
0x04     ``IRQ_ENABLE``      RW      0             enables for the bits of ``IRQ_STATUS``
0x05     ``LANE_OFFSET``     RO      0             arrival offset of lane K in samples, at [8K+7:8K]
0x06     ``LANE_ERRORS``     RO      0             framing errors of lane K since the chip reset, saturating, at [8K+7:8K], kept by a soft lane reset
0x07     ``CHAN_SELECT``     RW      0x00000E1F    bin of history channel c at [4c+3:4c]
0x08     ``RESAMP_GAIN``     RW      0x00000004    [3:0] gain shift of the resampler
0x09     ``DET_THRESHOLD``   RW      0x00000040    [15:0] detection threshold
0x0A     ``PASS_MAX``        RO/W    0             [15:0] longest pass in core cycles; any write clears it
0x0B     ``SLOT_PASSES_01``  RO      0             passes completed in the last whole slot, channel 0 at [15:0], channel 1 at [31:16]
0x0C     ``SLOT_PASSES_23``  RO      0             the same for channels 2 and 3
0x0D     ``MSG_COUNT``       RO      0             messages reported since reset
0x0E     ``DROP_COUNT``      RO      0             [15:0] messages dropped at a full FIFO; [31:16] failure-table evictions
0x0F     ``HIST_INDEX``      RO      0             [10:0] newest history index; [16] history running
0x10     ``POWER_0``         RO      0             power of bin 0 summed over antennas; 0x11 to 0x1F for bins 1 to 15
0x20     ``MSG_DATA``        RO      0             head word of the message FIFO, removed at the end of the frame
0x21     ``MSG_LEVEL``       RO      0             [6:0] words in the message FIFO
0x22     ``SCRATCH``         RW      0             free for the host
0x23     ``FAIL_COUNT``      RO      0             [15:0] candidates whose CRC failed
0x24     ``CAPTURE_INDEX``   RW      0             [14:0] sample index within the epoch to capture; [31] capture done, read only
0x25     ``CAPTURE_LANE0``   RO      0             captured sample of lane 0: [23:0] I and Q; 0x26 to 0x28 for lanes 1 to 3
=======  ==================  ======  ============  ==========================================================

A history sample is the channel's filter output divided by 2 to the power ``RESAMP_GAIN + 4``, so at the reset value a full-scale tone at the digitizer reaches 64 of the 127 that a history sample holds. A burst is a candidate when its detection metric, which runs from 0 to 144, reaches ``DET_THRESHOLD``.

``LANE_OFFSET`` gives, for each lane in the lockstep, the whole number of sample times by which its epoch mark arrived after the reference lane's mark, rounded down. The reference lane is the one whose epoch mark started the lockstep while no lane was in it, and it reads 0. A lane that rejoins with its mark ahead of the reference lane's also reads 0, and the other lanes keep their offsets from the reference lane. ``SLOT_PASSES`` counts the passes between two slot boundaries, so it reads 0 until the history has run through one whole slot.

A framing error drops the word and marks the lane lost in ``STATUS`` and ``IRQ_STATUS`` before the next word can be delivered. The lane leaves the lockstep, or does not join it if the error came while it waited for its epoch mark, and stays lost until its soft reset.

``IRQ_STATUS.message_available`` follows the FIFO (set while it holds a word) and cannot be cleared by a write. The other status bits are sticky and cleared by writing 1. ``irq`` is high while any bit of ``IRQ_STATUS`` is set together with its enable, and follows the bits one core cycle later.

Reset arms a capture of index 0, so the first epoch vector after reset is captured without a write. A write to ``CAPTURE_INDEX`` clears the done bit. When the aligner next delivers the sample with that index within an epoch, the four lanes' samples are stored in ``CAPTURE_LANE0`` to ``CAPTURE_LANE3`` and the done bit is set. Lanes that are out of the lockstep read as 0. ``CAPTURE_LANE0`` to ``CAPTURE_LANE3`` read 0 while the done bit is clear. Once it is set, later samples with the same index are not stored until the next write to ``CAPTURE_INDEX``.

Messages
--------

Every decoded burst whose CRC is good and that was not reported before is written to the message FIFO as one whole message of four header words and up to six payload words. A message that does not fit is dropped whole and counted in ``DROP_COUNT``. A burst alone on its channel is written within 13 history samples (340 us) after history index start + 1,040 is written, the time of five passes of at most 6,500 core cycles each. You read the FIFO one word at a time through ``MSG_DATA``.

======  ==========================================================================================
Word    Content
======  ==========================================================================================
0       [31:24] 0xA5; [17:16] channel; [10:0] history index of the burst's first training sample
1       [31:16] slot count since the history started; [7:0] payload length in bits
2       [31:16] frequency estimate (signed, 2π/65536 per history sample; for a lone burst at 10 dB per antenna, 1.4 Hz rms at 150 payload bits or more, 5.9 Hz rms under 50); [15:0] detection metric
3       [31:16] received CRC; [2] both users demodulated together; [1:0] candidate of the pass
4 to 9  payload bits in the order received, first bit in bit 31 of word 4, unused bits 0
======  ==========================================================================================

Channel 0 is AIS 1, channel 1 AIS 2, channel 2 ASM 1 and channel 3 ASM 2 with the default ``CHAN_SELECT``. The payload is the burst's data field after bit destuffing, without the CRC. The frequency figures come from the bit-true model of the whole receiver, lanes to messages, with every register at its reset value (``python3 model/freq_probe.py --draws 250 --jobs 6``: 1,000 lone bursts at 10 dB per antenna in the channel, offsets within 4 kHz of the bin centre, 999 reported). The rms and largest errors are 1.4 and 5.8 Hz at 150 to 192 payload bits, 2.6 and 9.0 Hz at 100 to 149, 4.3 and 13.0 Hz at 50 to 99, and 5.9 and 20.0 Hz under 50. The time to a message comes from the same model fed in the history samples (``python3 model/message_figures.py``, 40 lone 168-bit bursts), which writes every one of those messages within 4.2 history samples with its estimated pass times.

Resets
------

======================  ==============================  =========================================================
Reset                   Minimum length                  Effect
======================  ==============================  =========================================================
``rst_n`` low           2 us                            everything, including every lane, is reset
``CTRL`` lane bit set   2 us                            that lane's receiver, buffer and read port are reset
``spi_cs_n`` high       100 ns                          the SPI frame logic (bit counter and shift register)
======================  ==============================  =========================================================

A lane in soft reset leaves the lockstep and its samples read as zero, while the other lanes go on undisturbed. When the bit is cleared, the lane rejoins at its next epoch mark, exactly aligned with the others. A lane whose clock stops is found by a watchdog, flagged in ``STATUS`` and ``IRQ_STATUS.lane_lost`` within 505 core cycles of the lane clock edge that wrote its last word, and taken out of the lockstep in the same way. It rejoins after a soft reset. ``irq`` rises within 506 core cycles of that edge. These bounds count 500 cycles of the watchdog, two synchronizer stages with one cycle for late resolution, and one cycle each for the watchdog's compare register, ``IRQ_STATUS`` and ``irq``.

``IRQ_STATUS.alignment_lost`` is set only when the lockstep itself fails: when a lane in the lockstep delivers its epoch mark at another sample index than the others, or when every lane has left the lockstep. A lane that is lost or held in soft reset sets its own bits and not this one. When the latest lane leaves the lockstep, the others no longer wait for it, so their samples reach the channelizer up to 16 sample times earlier than before, and stay that much earlier until a later lane rejoins at an epoch mark. Allow for this when you arm a capture while a lane is out of the lockstep: arm it for an index that lies at least 16 samples beyond the one you would arm with every lane in.

After ``rst_n`` rises the chip waits for the next epoch mark on the lanes before it aligns them and starts the history. Bursts that were in the history memories before the reset are never reported.

Where requests meet
-------------------

=============================================  ===========================================================
Requests                                       Outcome
=============================================  ===========================================================
Resampler write and engine access, one macro   The resampler's write goes first and the engine's access follows in a later cycle. No sample is lost.
SPI read of ``MSG_DATA`` and a FIFO write      Both take effect. The read returns the head word that was there when the address arrived. If the FIFO was empty then, the read returns 0 and nothing is removed at the end of the frame.
Lane soft reset and lane traffic               Words in flight in the lane are discarded. The other lanes are not disturbed.
Write to ``PASS_MAX`` and a pass ending        The clear wins and the ending pass is not counted.
Clear and event, one ``IRQ_STATUS`` bit        In the same cycle, the event wins and the bit stays set.
Write to ``CAPTURE_INDEX`` and a capture       In the same cycle, the write wins. The sample with the old index is not stored and the done bit stays clear.
SPI frame and chip reset                       As in `SPI frame`_: a frame whose 48th bit arrives before ``rst_n`` rises has no effect, and one whose bits arrive 50 ns or more after it is served.
=============================================  ===========================================================
