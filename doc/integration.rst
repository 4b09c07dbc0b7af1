Integration notes
=================

Heligoland-AISRX sits on a payload board between four antenna digitizers and a host processor. Each digitizer drives one serial lane with its own forwarded clock, the payload synthesizer drives ``core_clk``, and the host reads decoded AIS and ASM messages over SPI and takes a level interrupt. This page gives what you need to place the chip on a board and bring it up. The registers, the SPI frame and the message format are specified in `Interface <interface.rst>`_, and the design itself in `Specification <specification.rst>`_.

Pins
----

Every signal pin has its own cell from the kit's I/O library, and all inputs and outputs are 3.3 V CMOS.

==============================================  ===  =====  =======================  ====================================================
Pin                                             Dir  Side   Pad cell                 Board connection
==============================================  ===  =====  =======================  ====================================================
``core_clk``                                    in   north  ``sg13g2_IOPadIn``       100 MHz from the payload synthesizer
``rst_n``                                       in   north  ``sg13g2_IOPadIn``       chip reset from the host or a supervisor, active low
``lane0_clk``, ``lane0_data``, ``lane0_frame``  in   west   ``sg13g2_IOPadIn``       digitizer of antenna 0
``lane1_clk``, ``lane1_data``, ``lane1_frame``  in   west   ``sg13g2_IOPadIn``       digitizer of antenna 1
``lane2_clk``, ``lane2_data``, ``lane2_frame``  in   east   ``sg13g2_IOPadIn``       digitizer of antenna 2
``lane3_clk``, ``lane3_data``, ``lane3_frame``  in   east   ``sg13g2_IOPadIn``       digitizer of antenna 3
``spi_clk``, ``spi_cs_n``, ``spi_mosi``         in   south  ``sg13g2_IOPadIn``       host SPI controller, mode 0
``spi_miso``                                    out  south  ``sg13g2_IOPadOut16mA``  host SPI controller, up to 10 pF
``irq``                                         out  south  ``sg13g2_IOPadOut16mA``  host interrupt input, level, active high
``scan_en``                                     in   south  ``sg13g2_IOPadIn``       tied low on the board, driven by the tester
``scan_in[7:0]``                                in   south  ``sg13g2_IOPadIn``       tied low on the board, driven by the tester
``scan_out[7:0]``                               out  south  ``sg13g2_IOPadOut4mA``   left open on the board, read by the tester
==============================================  ===  =====  =======================  ====================================================

The scan outputs follow the last flop of each chain and can toggle in functional operation. Leave them unconnected on the application board, or load them lightly, to keep switching noise off the I/O supply.

Pad ring
--------

For the planned 32,000 cells the die is about 3.15 mm square, with 31 pad sites of 80 um on each side between the corner cells. The exact side follows the first synthesis, as `Specification, Floorplan <specification.rst#floorplan>`_ derives it. The I/O cells are 180 um deep, and each has a 70 um square bond pad outside it. The signal pads sit in the following order, and the supply pads are spread between them.

====================  =====================================================================  ==================================
Side                  Signal pads, in order                                                  Supply pads in the first floorplan
====================  =====================================================================  ==================================
North, west to east   ``rst_n``, ``core_clk``                                                two core pairs, two I/O pairs
West, south to north  ``lane1_clk``, ``lane1_data``, ``lane1_frame``, then ``lane0_clk``,    three core pairs, three I/O pairs
                      ``lane0_data``, ``lane0_frame``
East, south to north  ``lane3_clk``, ``lane3_data``, ``lane3_frame``, then ``lane2_clk``,    three core pairs, three I/O pairs
                      ``lane2_data``, ``lane2_frame``
South, west to east   ``scan_in[0]`` to ``scan_in[7]``, ``scan_en``, ``spi_clk``,            two core pairs, one I/O pair
                      ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, ``irq``, ``scan_out[0]`` to
                      ``scan_out[7]``
====================  =====================================================================  ==================================

A core pair is one ``sg13g2_IOPadVdd`` and one ``sg13g2_IOPadVss``, and an I/O pair one ``sg13g2_IOPadIOVdd`` and one ``sg13g2_IOPadIOVss``. Bond every supply pad. The pad positions are final only with the routed layout.

Supplies
--------

====================  ==========  =======  ================  ================================================
Supply                Pads        Nominal  Range timed       Current
====================  ==========  =======  ================  ================================================
``VDD``, ``VSS``      core pairs  1.20 V   1.08 V to 1.32 V  about 42 mA at 1.20 V, typical corner (estimate)
``IOVDD``, ``IOVSS``  I/O pairs   3.3 V    3.0 V to 3.6 V    set by the board loads
====================  ==========  =======  ================  ================================================

The core current estimate rests on the typical Liberty and an SRAM power model that leaves out the array supply. Sign-off measures the power with the activity of the sustained workload. Hold ``rst_n`` low until both supplies are in range and ``core_clk`` runs.

Clocks
------

==============================  ============  ===========================  =====================================================================
Clock                           Frequency     Source                       Relation
==============================  ============  ===========================  =====================================================================
``core_clk``                    100 MHz       payload synthesizer          exactly 250 times the lane sample rate of 400 kS/s, locked to the
                                                                           payload reference
``lane0_clk`` to ``lane3_clk``  9.6 MHz       forwarded by each digitizer  exactly 24 times the sample rate, locked to the payload reference,
                                                                           with any phase, drifting
``spi_clk``                     up to 25 MHz  host                         asynchronous, low between frames, runs only while ``spi_cs_n`` is low
==============================  ============  ===========================  =====================================================================

The elastic buffers absorb the lanes' phase and up to 16 samples of difference in arrival, but not a difference in frequency. ``core_clk`` and the four lane clocks must therefore come from the same reference. Every reset in the core is synchronous, so ``core_clk`` must run while ``rst_n`` is low. A lane clock may be absent. That lane then stays out of the lockstep and the others work without it.

Pin timing
----------

The following is what the chip is timed for, at each pin, with input transitions of 0.5 ns.

===============================  ============================  ===================================================================
Pins                             Reference                     Requirement
===============================  ============================  ===================================================================
``laneK_data``, ``laneK_frame``  rising edge of ``laneK_clk``  change only between 20 ns and 52 ns after a rising edge, and are
                                                               captured on the next one
``spi_mosi``, ``spi_cs_n``       rising edge of ``spi_clk``    change only between 4 ns and 16 ns after a rising edge, and are
                                                               captured on the next one
``spi_miso``                     rising edge of ``spi_clk``    changes after a rising edge and is valid 20 ns after it into 10 pF,
                                                               for the host to sample on the next rising edge
``irq``                          none                          level, asynchronous to every host clock, valid within 10 ns of the
                                                               core clock edge that follows the event
``rst_n``                        none                          asynchronous, low for at least 2 us
===============================  ============================  ===================================================================

``spi_cs_n`` must stay high for at least 100 ns between frames and may rise from 5 ns after the last rising edge of a frame.

Note that a host that shifts ``spi_mosi`` on the falling edge of ``spi_clk`` changes it 20 ns plus its own output delay after the rising edge at 25 MHz, which is outside the window above. Such a host still leaves 20 ns less its output delay of setup before the next rising edge, against about 3 ns needed inside the chip (estimate), but that case is not the one that sign-off times. The chip changes ``spi_miso`` no earlier than the rising edge at the pin, and sign-off guarantees nothing more, so a host that needs hold time on its MISO input must get it from its own clock or from the board delay.

Board load
----------

=================  =====  ==========  ================================
Pin                Drive  Load timed  Delay into the load, slow corner
=================  =====  ==========  ================================
``spi_miso``       16 mA  10 pF       about 4.9 ns
``irq``            16 mA  10 pF       about 4.9 ns
``scan_out[7:0]``  4 mA   10 pF       about 8.6 ns
=================  =====  ==========  ================================

A heavier load on ``spi_miso`` eats directly into the 20 ns output budget.

Reset sequence
--------------

#. Bring up ``VDD`` and ``IOVDD`` with ``rst_n`` low, and start ``core_clk``.
#. Keep ``rst_n`` low for at least 2 us of running ``core_clk``. The lane clocks need not run.
#. Release ``rst_n``. The core leaves reset within four core cycles. The SPI port ignores every frame that ends while the core is in reset, so start the first frame at least 100 ns after ``rst_n`` rises.
#. The chip waits for the next epoch mark on the lanes, aligns the lanes that run and starts the history. This takes up to one epoch (80 ms) after the lanes run.

A soft reset of one lane (its bit in ``CTRL``) resets only that lane's receiver, buffer and read port. It must also last at least 2 us.

Start-up
--------

After the reset, the host should do the following:

#. Read ``ID`` and check for 0x48454C31.
#. Write ``CHAN_SELECT`` if the digitizers are not centred on 162.000 MHz, and ``RESAMP_GAIN`` and ``DET_THRESHOLD`` if the defaults do not suit the front end.
#. Write ``IRQ_ENABLE``. The usual set is message available, lane lost, lane overflow, slot error, alignment lost and message dropped (bits 0, 1, 3, 4, 5 and 6).
#. Leave ``CTRL`` at its reset value of 0x00000001, which runs the engine.
#. Poll ``STATUS`` until bit 8 (aligned) and bit 9 (history running) are set and bits 3 to 0 show every lane in the lockstep. ``LANE_OFFSET`` then gives each lane's arrival offset in samples.

The first messages can appear one slot (26.7 ms) after the history starts, because a burst is decoded only once it is wholly written.

Reading messages
----------------

When ``irq`` rises, read ``IRQ_STATUS``. While bit 0 is set, the FIFO holds at least one whole message. Read ``MSG_DATA`` four times for the header. Word 1 gives the payload length in bits in [7:0], and the payload follows in length/32 words, rounded up. Each read of ``MSG_DATA`` removes its word at the end of the frame. Clear the sticky bits by writing them back as 1.

At 25 MHz a frame takes 1.92 us plus the 100 ns gap, so a ten-word message takes about 20 us to read and the full FIFO of 64 words about 130 us. A message that finds the FIFO full is dropped whole, counted in ``DROP_COUNT[15:0]`` and flagged in ``IRQ_STATUS`` bit 6.

Lane loss and recovery
----------------------

A lane whose clock stops is found within 500 core cycles. It is shown in ``STATUS`` bits 7 to 4 and raises ``IRQ_STATUS`` bit 1, and it leaves the lockstep. Its samples then read as zero, and the other lanes go on, so reception continues with fewer antennas. To bring the lane back once its clock runs, set its soft-reset bit in ``CTRL`` (bit 4 + K, with bit 0 kept at 1), wait at least 2 us and clear it. The lane rejoins at its next epoch mark, exactly aligned with the others, within one epoch.

Scan
----

The chip has eight scan chains, each on one clock.

====================================================================  ======================================
Chains                                                                Clock
====================================================================  ======================================
``scan_in[0]`` to ``scan_in[2]``, ``scan_out[0]`` to ``scan_out[2]``  ``core_clk``
``scan_in[3]`` to ``scan_in[6]``, ``scan_out[3]`` to ``scan_out[6]``  ``lane0_clk`` to ``lane3_clk`` in turn
``scan_in[7]``, ``scan_out[7]``                                       ``spi_clk``
====================================================================  ======================================

To shift, hold ``scan_en`` high and run every clock at up to 25 MHz. Drive ``scan_in`` between 4 ns and 16 ns after the rising edge of the chain's clock. ``scan_out`` is valid from 24 ns after a rising edge until the next one, which gives the tester 16 ns of setup at 40 ns. Every clock gate is open while ``scan_en`` is high, and the SPI frame clear is blocked. To capture, hold ``scan_en`` low and pulse one clock at a time, because the paths between clock domains are bounded only for delay and are not timed as synchronous paths. Hold ``spi_cs_n`` low during capture, or the SPI frame logic is cleared, and hold ``rst_n`` high.

Hand-off views
--------------

``make handoff`` writes into ``build/flow/handoff/`` the views that you need to build the finished die into a larger design or a package. It starts from the final routed database and the files that the final stage writes beside it, and remakes every view whose source has changed. Each view is read back and checked as the table gives, and is moved into the folder only once its check has passed. A view that fails its check stays in ``build/flow/handoff_work/`` with its log.

======================  ==================================  =============================================  ============================================
View                    File                                How it is made                                 Checked with
======================  ==================================  =============================================  ============================================
GDS                     ``heligoland.gds``                  copy of the final GDS of ``make gds``, with    KLayout reads it, with one top cell,
                                                            the seal ring and fill                         ``heligoland``, whose outline is the die's
Abstract                ``heligoland.lef``                  ``write_abstract_lef -bloat_occupied_layers``  OpenROAD reads it with the technology LEF,
                                                            on the final database                          and the macro has the die's size and every
                                                                                                           pin of the final DEF, with its direction
Timing, one per corner  ``heligoland_slow_1p08V_125C.lib``  ``write_timing_model`` on the final database   OpenSTA reads it, with one cell whose signal
                        ``heligoland_typ_1p20V_25C.lib``    and SPEF, with the functional constraints,     ports and directions are the DEF's. On one
                        ``heligoland_fast_1p32V_m40C.lib``  one session a corner with only that            instance, the typical and fast views give a
                                                            corner's cell, pad and SRAM Liberty            shorter ``core_clk`` minimum period and
                                                                                                           ``core_clk`` to ``irq`` delay than the slow
                                                                                                           view
Netlist                 ``heligoland.v``                    copy of the final netlist                      OpenSTA links it with the slow Liberty, with
                                                                                                           the DEF's ports and cell count
Parasitics              ``heligoland.spef``                 copy of the final SPEF, extracted with the     OpenSTA reads it onto the netlist unwarned
                                                            kit's rule file
Constraints             ``func.sdc``                        copies of the two modes' constraints           OpenSTA reads each onto the netlist
                        ``shift.sdc``                                                                      unwarned, and each defines the six clocks
                                                                                                           of the design
======================  ==================================  =============================================  ============================================

The abstract blocks every metal layer in use across the die, since nothing may be routed across it. Its pins are the bond pads, 36 for signals and 38 for supplies, and ``VDD`` and ``VSS`` also have the core's top power straps.

The timing views describe functional mode, with ``scan_en`` held low, the built clock trees and the extracted wires. Each is written in a session that has read only its own corner's Liberty. With the slow corner's Liberty loaded as well, the fast view kept the slow corner's minimum period on ``core_clk``, 9.44 ns in place of 4.10 ns. Lines with ``set_driving_cell`` are taken out of the constraints before a view is written, because their cell would come from the slow library and its delay would be counted into every arc. The functional constraints have no such line today. Note the following limits of the timing views:

* The view writer leaves out exceptions that end at a port, so each ``scan_out`` pin has a clock-to-output arc, which functional mode does not time.
* The kit has no fast SRAM view at -40 C, so the fast view uses the SRAMs' -55 C one.
* Each view's ``voltage_map`` gives ``IOVDD`` the core voltage of its corner. Take the I/O supply from `Supplies`_.

The kit gives one extraction rule file for the layout tools' extractor, so one SPEF serves all three corners. The kit also has three rule files for minimum, nominal and maximum wires, but its own flow set-up leaves them out, and they are not used here.

The views of run 09, made from a copy of its final database with ``make handoff FLOW=build/handoff_dev`` on 4 threads, took 79 s in all:

==================================  ==============  ==================
File                                Size            Time
==================================  ==============  ==================
``heligoland.gds``                  192.4 MB        9 s
``heligoland.lef``                  30.7 kB         4 s
``heligoland_slow_1p08V_125C.lib``  84.5 kB         13 s
``heligoland_typ_1p20V_25C.lib``    82.4 kB         13 s
``heligoland_fast_1p32V_m40C.lib``  82.7 kB         12 s
``heligoland.v``                    22.7 MB         28 s for the four,
                                                    with their check
``heligoland.spef``                 176.3 MB
``func.sdc``, ``shift.sdc``         3.9 kB, 3.1 kB
==================================  ==============  ==================

Each check was seen to fail on a bad copy of its view:

===========  ====================================================  ====================================
Check        Bad input                                             Finding
===========  ====================================================  ====================================
GDS          a small layout whose top cell is ``heligoland_core``  wrong top cell and outline
Abstract     the LEF with its height cut to 3,300 um and pin       wrong height, ``irq`` missing
             ``irq`` taken out
Timing       the fast view written in a session with both the      minimum period of 9.44 ns, not below
             slow and the fast Liberty                             the slow view's 9.44 ns
Timing       the typical view with ``spi_miso`` renamed            ``spi_miso`` missing, an unknown pin
Netlist      the netlist without one filler cell                   352,893 cells against 352,894
Parasitics   the SPEF with one net renamed                         one warning, net not found
Constraints  ``shift.sdc`` without ``spi_clk``                     14 warnings, five clocks
===========  ====================================================  ====================================
