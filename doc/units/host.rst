SPI port and registers
======================

The host reaches the chip through two units. The SPI port (``u_spi``) runs on ``spi_clk``, shifts the 48-bit frames of the interface page and holds each request stable behind a toggle. The register file (``u_regs``) runs on ``core_clk``, synchronizes the toggles, serves the registers and drives ``irq``. Read data returns to the SPI port behind a third toggle. The visible behaviour of the register file is modelled in ``model/registers.py``.

SPI port
--------

A 6-bit counter numbers the rising edges of ``spi_clk`` inside a frame, and a 32-bit register shifts ``spi_mosi`` in on every edge. Both are cleared while ``spi_cs_n`` is high, unless ``scan_en`` is high. The counter stops at 48, so extra edges after a full frame start nothing. Three edges of the frame do the work:

======  ====================  ================================================================================
Edge    Bits received         Action
======  ====================  ================================================================================
8       47 to 40              ``req_write`` and ``req_addr`` are loaded. For a read, ``read_toggle`` flips.
16      39 to 32              For a read whose response has arrived, the shift register loads the read data and
                              ``spi_miso`` starts with bit 31.
48      31 to 0               ``req_wdata`` is loaded and ``commit_toggle`` flips, for reads and writes alike.
======  ====================  ================================================================================

The response has arrived when the synchronized ``resp_toggle`` equals ``read_toggle``. From edge 16 on, ``spi_miso`` is bit 31 of the shift register, which moves one place on every rising edge, so the host samples bit 31 on edge 17 and bit 0 on edge 48. Before edge 16, throughout a write frame, and in a read whose response is late, ``spi_miso`` is 0.

``read_toggle``, ``commit_toggle``, ``req_write``, ``req_addr`` and ``req_wdata`` have no reset and sit outside the chip-select clear. The host may raise ``spi_cs_n`` 5 ns after edge 48, which is before the core has seen the new ``commit_toggle``. A toggle under the clear would fall back at that moment, and the core would see one request, none or two, depending on the phase.

Crossings
---------

Every signal that crosses between the two units is either a toggle, which passes a ``sync_bit`` synchronizer, or data that is held stable while its toggle is in flight and is sampled only once the synchronized toggle has changed.

===================  =============  ==============================  =========================================
Signal               Direction      Qualified by                    Held stable
===================  =============  ==============================  =========================================
``read_toggle``      SPI to core    two-flop synchronizer           until edge 8 of the next read frame
``commit_toggle``    SPI to core    two-flop synchronizer           until edge 48 of the next frame
``req_write``,       SPI to core    change of either toggle         from edge 8 to edge 8 of the next frame
``req_addr``
``req_wdata``        SPI to core    change of ``commit_toggle``     from edge 48 to edge 48 of the next frame
``resp_toggle``      core to SPI    two-flop synchronizer           until the next read event
``resp_rdata``       core to SPI    ``resp_toggle`` equal to        until the next read event
                                    ``read_toggle`` at edge 16
===================  =============  ==============================  =========================================

Each crossing runs from a flop to a flop with only that flop's load multiplexer in between, so the 5 ns ``set_max_delay`` of the crossings covers it.

Handshake timing
----------------

When the synchronized ``read_toggle`` differs from the core's last-seen copy, the core takes the new value, loads ``req_addr`` into its own address register, and in the next cycle loads the addressed register into ``resp_rdata`` and flips ``resp_toggle``. The toggle reaches the core's synchronizer output 10 to 20 ns after edge 8 and ``resp_toggle`` flips 20 ns later, so it flips at most 40 ns after edge 8. The SPI port needs it in the first synchronizer stage by edge 14, 240 ns after edge 8 at 25 MHz, which leaves about 200 ns of margin.

A change of ``commit_toggle`` loads ``req_write``, ``req_addr`` and ``req_wdata`` into the core's registers. The next cycle performs the write, or for a read pulses ``msg_pop`` if the read of ``MSG_DATA`` found a word in the FIFO. Reading ``MSG_DATA`` with an empty FIFO returns 0 and arms no pop, so a word that arrives later in the same frame stays in the FIFO. A frame aborted before edge 48 flips no ``commit_toggle`` and changes nothing. The write or pop comes 30 to 40 ns after edge 48, at least 100 ns before the next frame's first request.

Reset
-----

The core's last-seen copy of each toggle is loaded from its synchronizer on every cycle, and a difference between the two is a request. The register file holds off these requests while ``rst`` is high and for two more cycles. While held off, it sets ``resp_rdata`` to 0 and starts no read or write. ``resp_toggle`` keeps following the read toggle, so a read in this time returns 0 rather than stalling the handshake. The two extra cycles cover the synchronizer, because a toggle that changed in the last cycle of reset is still in it when ``rst`` falls. A frame whose toggle changes before the last clock edge of reset is therefore absorbed, and one whose toggle changes after that edge is served. The outcome can only differ from this within one core cycle of that edge, where the synchronizer may resolve either way.

The SPI side has no reset and needs none. Its frame logic starts clean at every frame, and its toggles may hold any value, because the core takes whatever they hold when it leaves reset as the value already seen.

In a four-state simulation the SPI toggles and held request start unknown, and a flipped unknown toggle stays unknown. The RTL is written so that an unknown toggle starts nothing, so every output of ``u_regs`` except ``resp_toggle`` is known after reset, and ``spi_miso`` is known while ``spi_cs_n`` is high. A gate-level four-state simulation is more pessimistic. There the unknown toggles reach ``pass_max_clear``, ``msg_pop`` and the writable registers. A four-state bench that runs SPI frames, and any gate-level four-state bench, must deposit a value on ``read_toggle`` and ``commit_toggle`` of ``u_spi`` at time zero, as the hardware holds some value.

Registers
---------

The registers, their addresses, access and reset values are those of the interface page. The reset values of ``RESAMP_GAIN`` and ``DET_THRESHOLD`` are ``RESAMP_GAIN_RESET`` and ``DET_THRESHOLD_RESET`` in ``heligoland_pkg``, and ``CHAN_SELECT`` resets to ``CHAN_SELECT_RESET``. The model reads the first two from the package.

=====================  =====================================================================================
Register               Implementation
=====================  =====================================================================================
``IRQ_STATUS``         Bit 0 is ``msg_level`` not zero. Bits 1 to 6 are sticky, set by the events below and
                       cleared by a write of 1. An event in the cycle of the clear wins.
``LANE_ERRORS``        four 8-bit counters of ``lane_frame_error`` pulses that stop at 255
``PASS_MAX``           reads ``pass_max``; any write pulses ``pass_max_clear`` for one cycle
``MSG_DATA``           ``msg_head`` when ``msg_level`` is not zero, else 0, taken at the read event
``CAPTURE_INDEX``      index and done bit; a write clears the done bit
``CAPTURE_LANE0..3``   ``vec_data`` of the first vector after a write, or after reset for index 0, whose ``vec_index`` equals the index, read
                       as 0 while the done bit is clear, so the 96 data flops need no reset
=====================  =====================================================================================

=================  ==========================================================================================
Status bit         Set by
=================  ==========================================================================================
1, lane lost       a rising edge of any bit of ``lane_lost``
2, framing error   a ``lane_frame_error`` pulse of any lane
3, overflow        a ``lane_overflow`` pulse of any lane
4, slot error      a ``slot_error`` pulse
5, alignment lost  an ``align_lost`` pulse
6, dropped         a change of bit 0 of ``msg_drops``, which the FIFO raises by one for each dropped message
=================  ==========================================================================================

``irq`` is registered from ``IRQ_STATUS & IRQ_ENABLE``, so it follows a status bit one cycle later and leaves the chip from a flop.

Tests
-----

The unit bench runs both units with ``core_clk`` at a random phase and every frame started at a random time, so the SPI edges fall at random points of the core cycle. The flops start from random values. Every frame is logged with the events and inputs around it, and the log is replayed through the register model, which checks each read value, the control outputs, ``irq``, and the number of pops and ``PASS_MAX`` clears. The bench checks the timing cases itself. What it covers is listed in the README beside it. Run it with::

   tests/units/host/run.sh

The run builds the bench with Verilator, runs it with four seeds and prints PASS or FAIL. ``SEEDS="5 6"`` selects other seeds.

Size
----

Synthesis for area gives 1,983 cells for ``registers`` (320 flops) and 279 cells for ``spi_port`` (83 flops), 2,262 in all against the 1,800 planned. The read multiplexer over about 860 register bits, the 96 capture flops and the 40 flops that hold the request in the core make up most of the difference.
