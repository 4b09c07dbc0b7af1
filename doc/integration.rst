Integration guide
=================

Heligoland-AISRX is a single die that sits on a payload board between four antenna digitizers and a host processor. Each digitizer drives one serial lane with its own forwarded clock, the payload synthesizer drives ``core_clk``, and the host programs the chip and reads decoded AIS and ASM messages over SPI, with a level interrupt. This page is for you if you bond the die into a package, lay out the board or write the tester program. Every figure comes from the final layout of run 19, release 1.2 (built at commit a0fd023), unless the text or a table names another run. The registers, the SPI frame and the message format are specified in `Interface <interface.rst>`_, and the design itself in `Specification <specification.rst>`_.

Die and pads
------------

The die is 3,296.16 um square, with a core of 2,630.88 um inside a ring of I/O cells from the kit's I/O library. Every pad is an I/O cell 180 um deep with a 70 um square bond pad on TopMetal2 outside it. On the south and west sides the I/O cells lie 129.265 um from the die edge, so the bond pads span 59.265 um to 129.265 um from it and their centres lie 94.265 um from it. On the north and east sides the ring ends 0.63 um further in, at 129.895 um, and the bond pad centres lie 94.895 um from the edge. The ring holds 74 pads: 36 signal pads and 38 supply pads. Every signal is 3.3 V CMOS on the I/O supply.

The table below is generated from ``build/flow/final.def`` by ``make pad-table`` (``scripts/pad_table.py``), so rerun that target after a new layout rather than editing it. Pads are numbered counterclockwise from the south-west corner, with the die face up. X and Y are the bond-pad centres from the die's lower-left corner, on the 0.005 um grid. Drive is the output current of the pad cell, and input pads have none.

.. Pad table begins, written by scripts/pad_table.py

===  =====  =====  ===============  ======  ========  ========  =======================  =====
Pad  Side   Order  Signal           Dir     X, um     Y, um     Cell                     Drive
===  =====  =====  ===============  ======  ========  ========  =======================  =====
1    south  1      ``VDD``          power   357.265   94.265    ``sg13g2_IOPadVdd``
2    south  2      ``VSS``          ground  453.265   94.265    ``sg13g2_IOPadVss``
3    south  3      ``scan_in[0]``   in      548.265   94.265    ``sg13g2_IOPadIn``
4    south  4      ``scan_in[1]``   in      644.265   94.265    ``sg13g2_IOPadIn``
5    south  5      ``scan_in[2]``   in      740.265   94.265    ``sg13g2_IOPadIn``
6    south  6      ``scan_in[3]``   in      835.265   94.265    ``sg13g2_IOPadIn``
7    south  7      ``scan_in[4]``   in      931.265   94.265    ``sg13g2_IOPadIn``
8    south  8      ``scan_in[5]``   in      1026.265  94.265    ``sg13g2_IOPadIn``
9    south  9      ``scan_in[6]``   in      1122.265  94.265    ``sg13g2_IOPadIn``
10   south  10     ``scan_in[7]``   in      1218.265  94.265    ``sg13g2_IOPadIn``
11   south  11     ``scan_en``      in      1313.265  94.265    ``sg13g2_IOPadIn``
12   south  12     ``spi_clk``      in      1409.265  94.265    ``sg13g2_IOPadIn``
13   south  13     ``spi_cs_n``     in      1505.265  94.265    ``sg13g2_IOPadIn``
14   south  14     ``spi_mosi``     in      1600.265  94.265    ``sg13g2_IOPadIn``
15   south  15     ``spi_miso``     out     1696.265  94.265    ``sg13g2_IOPadOut16mA``  16 mA
16   south  16     ``irq``          out     1792.265  94.265    ``sg13g2_IOPadOut16mA``  16 mA
17   south  17     ``IOVDD``        power   1887.265  94.265    ``sg13g2_IOPadIOVdd``
18   south  18     ``IOVSS``        ground  1983.265  94.265    ``sg13g2_IOPadIOVss``
19   south  19     ``scan_out[0]``  out     2078.265  94.265    ``sg13g2_IOPadOut4mA``   4 mA
20   south  20     ``scan_out[1]``  out     2174.265  94.265    ``sg13g2_IOPadOut4mA``   4 mA
21   south  21     ``scan_out[2]``  out     2270.265  94.265    ``sg13g2_IOPadOut4mA``   4 mA
22   south  22     ``scan_out[3]``  out     2365.265  94.265    ``sg13g2_IOPadOut4mA``   4 mA
23   south  23     ``scan_out[4]``  out     2461.265  94.265    ``sg13g2_IOPadOut4mA``   4 mA
24   south  24     ``scan_out[5]``  out     2557.265  94.265    ``sg13g2_IOPadOut4mA``   4 mA
25   south  25     ``scan_out[6]``  out     2652.265  94.265    ``sg13g2_IOPadOut4mA``   4 mA
26   south  26     ``scan_out[7]``  out     2748.265  94.265    ``sg13g2_IOPadOut4mA``   4 mA
27   south  27     ``VDD``          power   2843.265  94.265    ``sg13g2_IOPadVdd``
28   south  28     ``VSS``          ground  2939.265  94.265    ``sg13g2_IOPadVss``
29   east   1      ``VDD``          power   3201.265  384.265   ``sg13g2_IOPadVdd``
30   east   2      ``VSS``          ground  3201.265  532.265   ``sg13g2_IOPadVss``
31   east   3      ``IOVDD``        power   3201.265  681.265   ``sg13g2_IOPadIOVdd``
32   east   4      ``IOVSS``        ground  3201.265  830.265   ``sg13g2_IOPadIOVss``
33   east   5      ``lane3_clk``    in      3201.265  979.265   ``sg13g2_IOPadIn``
34   east   6      ``lane3_data``   in      3201.265  1127.265  ``sg13g2_IOPadIn``
35   east   7      ``lane3_frame``  in      3201.265  1276.265  ``sg13g2_IOPadIn``
36   east   8      ``VDD``          power   3201.265  1425.265  ``sg13g2_IOPadVdd``
37   east   9      ``VSS``          ground  3201.265  1574.265  ``sg13g2_IOPadVss``
38   east   10     ``IOVDD``        power   3201.265  1722.265  ``sg13g2_IOPadIOVdd``
39   east   11     ``IOVSS``        ground  3201.265  1871.265  ``sg13g2_IOPadIOVss``
40   east   12     ``lane2_clk``    in      3201.265  2020.265  ``sg13g2_IOPadIn``
41   east   13     ``lane2_data``   in      3201.265  2169.265  ``sg13g2_IOPadIn``
42   east   14     ``lane2_frame``  in      3201.265  2317.265  ``sg13g2_IOPadIn``
43   east   15     ``VDD``          power   3201.265  2466.265  ``sg13g2_IOPadVdd``
44   east   16     ``VSS``          ground  3201.265  2615.265  ``sg13g2_IOPadVss``
45   east   17     ``IOVDD``        power   3201.265  2764.265  ``sg13g2_IOPadIOVdd``
46   east   18     ``IOVSS``        ground  3201.265  2913.265  ``sg13g2_IOPadIOVss``
47   north  1      ``IOVSS``        ground  2853.265  3201.265  ``sg13g2_IOPadIOVss``
48   north  2      ``IOVDD``        power   2585.265  3201.265  ``sg13g2_IOPadIOVdd``
49   north  3      ``VSS``          ground  2317.265  3201.265  ``sg13g2_IOPadVss``
50   north  4      ``VDD``          power   2050.265  3201.265  ``sg13g2_IOPadVdd``
51   north  5      ``core_clk``     in      1782.265  3201.265  ``sg13g2_IOPadIn``
52   north  6      ``rst_n``        in      1514.265  3201.265  ``sg13g2_IOPadIn``
53   north  7      ``IOVSS``        ground  1246.265  3201.265  ``sg13g2_IOPadIOVss``
54   north  8      ``IOVDD``        power   979.265   3201.265  ``sg13g2_IOPadIOVdd``
55   north  9      ``VSS``          ground  711.265   3201.265  ``sg13g2_IOPadVss``
56   north  10     ``VDD``          power   443.265   3201.265  ``sg13g2_IOPadVdd``
57   west   1      ``IOVSS``        ground  94.265    2913.265  ``sg13g2_IOPadIOVss``
58   west   2      ``IOVDD``        power   94.265    2764.265  ``sg13g2_IOPadIOVdd``
59   west   3      ``VSS``          ground  94.265    2615.265  ``sg13g2_IOPadVss``
60   west   4      ``VDD``          power   94.265    2466.265  ``sg13g2_IOPadVdd``
61   west   5      ``lane0_frame``  in      94.265    2317.265  ``sg13g2_IOPadIn``
62   west   6      ``lane0_data``   in      94.265    2169.265  ``sg13g2_IOPadIn``
63   west   7      ``lane0_clk``    in      94.265    2020.265  ``sg13g2_IOPadIn``
64   west   8      ``IOVSS``        ground  94.265    1871.265  ``sg13g2_IOPadIOVss``
65   west   9      ``IOVDD``        power   94.265    1722.265  ``sg13g2_IOPadIOVdd``
66   west   10     ``VSS``          ground  94.265    1574.265  ``sg13g2_IOPadVss``
67   west   11     ``VDD``          power   94.265    1425.265  ``sg13g2_IOPadVdd``
68   west   12     ``lane1_frame``  in      94.265    1276.265  ``sg13g2_IOPadIn``
69   west   13     ``lane1_data``   in      94.265    1127.265  ``sg13g2_IOPadIn``
70   west   14     ``lane1_clk``    in      94.265    979.265   ``sg13g2_IOPadIn``
71   west   15     ``IOVSS``        ground  94.265    830.265   ``sg13g2_IOPadIOVss``
72   west   16     ``IOVDD``        power   94.265    681.265   ``sg13g2_IOPadIOVdd``
73   west   17     ``VSS``          ground  94.265    532.265   ``sg13g2_IOPadVss``
74   west   18     ``VDD``          power   94.265    384.265   ``sg13g2_IOPadVdd``
===  =====  =====  ===============  ======  ========  ========  =======================  =====

.. Pad table ends

Bond every supply pad. The core supply pads feed a ring on TopMetal1 and TopMetal2 and the grid of the core, and the I/O supply pads feed the pad ring. The scan outputs follow the last flop of their chains and toggle in functional operation, so leave them open on the application board or load them lightly to keep switching noise off the I/O supply.

Supplies
--------

====================  ===========  =======  ================  =========================================================
Supply                Pads         Nominal  Range timed       Load in the final run
====================  ===========  =======  ================  =========================================================
``VDD``, ``VSS``      10 and 10    1.20 V   1.08 V to 1.32 V  42.7 mW at the typical corner, about 36 mA, in the bench's
                                                              power case (run 19, release 1.2, sign-off power check)
``IOVDD``, ``IOVSS``  9 and 9      3.3 V    3.0 V to 3.6 V    set by the board loads
====================  ===========  =======  ================  =========================================================

The power figure comes from the sign-off power check, which takes the activity of the bench's power case (decoding on all four channels) and the typical Liberty. The SRAM Liberty puts no power on the array supply, so the figure leaves that part out. The activity comes from a run without cell delays, so glitch power is left out as well. The static IR drop of run 19 is 0.35 % on ``VDD`` and 0.37 % on ``VSS`` (0.353 % and 0.366 % in the ``ir`` check of the thirteenth whole sign-off run), against 3 % allowed.

Clocks
------

==============================  ============  ===========================  ==============================================================
Clock                           Frequency     Source                       Relation
==============================  ============  ===========================  ==============================================================
``core_clk``                    100 MHz       payload synthesizer          250 times the lane sample rate of 400 kS/s, locked to the
                                                                           payload reference
``lane0_clk`` to ``lane3_clk``  9.6 MHz       forwarded by each digitizer  24 times the sample rate, locked to the payload reference,
                                                                           with any phase, drifting
``spi_clk``                     up to 25 MHz  host                         asynchronous, low between frames, runs only while ``spi_cs_n``
                                                                           is low
==============================  ============  ===========================  ==============================================================

The elastic buffers absorb the lanes' phase and up to 16 samples of difference in arrival, but not a difference in frequency. ``core_clk`` and the four lane clocks must therefore come from the same reference. Every reset in the core is synchronous, so ``core_clk`` must run while ``rst_n`` is low. A lane clock may be absent, and that lane then stays out of the lockstep while the others work without it.

Board timing
------------

The chip is timed at each pin for the windows in the first table, with 0.5 ns input transitions and 10 pF on every output. The windows are those of the statement of work and are what sign-off checks. The margin is how much of the window is left at the pin in the final layout, at the worst corner. A setup margin tells you how much later an input may become valid, or how much earlier an output is valid than required. A hold margin tells you how much earlier an input may change, or how much later an output changes than required.

===============================  ============================  =============================================================
Pins                             Reference                     Window the chip is timed for
===============================  ============================  =============================================================
``laneK_data``, ``laneK_frame``  rising edge of ``laneK_clk``  change only between 20 ns and 52 ns after a rising edge, and
                                                               are captured on the next one
``spi_mosi``, ``spi_cs_n``       rising edge of ``spi_clk``    change only between 4 ns and 16 ns after a rising edge, and
                                                               are captured on the next one
``spi_miso``                     rising edge of ``spi_clk``    changes after the rising edge and is valid 20 ns after it,
                                                               for the host to sample on the next rising edge
``irq``                          rising edge of ``core_clk``   valid within one core cycle of the edge that follows the event
``rst_n``                        none                          asynchronous, reaches the reset synchronizer within 5 ns
``scan_in[7:0]``                 rising edge of chain's clock  change only between 4 ns and 16 ns after a rising edge
``scan_out[7:0]``                rising edge of chain's clock  valid 24 ns after a rising edge and held until the next one
===============================  ============================  =============================================================

The margins below come from ``make pin-timing`` (``flow/pin_timing.tcl``), which reads the hand-off views into OpenSTA with each corner's Liberty and parasitics and each mode's constraints, including the 10 pF on every output. Both tables come from the views of run 19's final database (``make handoff``, see `Parasitics`_). The first compares the margins at the pins with the slacks of the thirteenth whole sign-off run on the same layout. Each margin is the worst of the three corners, and for the scan outputs the worst of the eight pins. At every corner the margins of ``spi_miso`` and ``irq`` agree with sign-off's slacks to within 0.01 ns, and those of the scan outputs to within 0.025 ns. The hold margins of the scan outputs at the pins are up to 0.023 ns larger than sign-off's, so take the sign-off figure where a board needs that last margin.

=================  ===============  ==========================  =========================
Pins               Corner           Setup, pins / sign-off, ns  Hold, pins / sign-off, ns
=================  ===============  ==========================  =========================
``spi_miso``       slow_1p08V_125C  11.275 / 11.284             6.117 / 6.111
``spi_miso``       typ_1p20V_25C    14.189 / 14.194             3.542 / 3.539
``spi_miso``       fast_1p32V_m40C  15.670 / 15.672             2.325 / 2.324
``irq``            slow_1p08V_125C  1.727 / 1.731               6.870 / 6.865
``irq``            typ_1p20V_25C    4.797 / 4.798               4.029 / 4.028
``irq``            fast_1p32V_m40C  6.338 / 6.338               2.642 / 2.642
``scan_out[7:0]``  slow_1p08V_125C  8.686 / 8.704               10.020 / 9.997
``scan_out[7:0]``  typ_1p20V_25C    14.053 / 14.061             6.068 / 6.054
``scan_out[7:0]``  fast_1p32V_m40C  16.874 / 16.890             4.142 / 4.133
=================  ===============  ==========================  =========================

=================================  ======  ============  ===========  ==========================================
Interface                          Mode    Setup margin  Hold margin  What it means at the pin
=================================  ======  ============  ===========  ==========================================
lane inputs                        func    48.75 ns      18.99 ns     inputs may change from about 1.0 ns after
                                                                      the rising edge
SPI inputs                         func    20.68 ns      4.12 ns      inputs may change at the rising edge
``spi_miso``                       func    11.28 ns      2.33 ns      valid about 8.7 ns after the rising edge
                                                                      at the slow corner, changes no earlier
                                                                      than about 2.3 ns after it at the fast
                                                                      corner
``irq``                            func    1.73 ns       2.64 ns      valid about 8.3 ns after the core clock
                                                                      edge at the slow corner
``rst_n``                          func    3.59 ns       not timed    asynchronous, hold is not checked
``scan_in[7:0]``                   shift   19.72 ns      4.24 ns      inputs may change at the rising edge
``scan_out[7:0]``                  shift   8.69 ns       4.14 ns      valid about 15.3 ns after the rising edge
                                                                      at the slow corner
=================================  ======  ============  ===========  ==========================================

Sign-off guarantees the windows of the first table and no more. The margins show how far the board may stray from them before the chip's own timing fails in this layout, and they shrink for any layout that follows. Note that a host that shifts ``spi_mosi`` on the falling edge of ``spi_clk`` changes it 20 ns plus its own output delay after the rising edge at 25 MHz, which is outside the window. The setup margin covers that case at this layout, but sign-off does not time it.

Output pads at 10 pF
~~~~~~~~~~~~~~~~~~~~

``spi_miso`` and ``irq`` leave the chip through the kit's 16 mA output pad (``sg13g2_IOPadOut16mA``) and the scan outputs through its 4 mA pad (``sg13g2_IOPadOut4mA``), as the final netlist gives. The 10 pF that the statement of work puts on every output lies beyond the ``max_capacitance`` of the pads' ``pad`` pin at every corner, but inside their delay and transition tables, which reach 15 pF for the 16 mA pad and end at exactly 10 pF for the 4 mA pad. The sign-off settings therefore list the ten ``pad`` pins as pins that face the board (``[[timing.macro_pin]]`` in ``signoff/heligoland.toml``). Sign-off holds the load on such a pin to the range of its tables instead of to ``max_capacitance``, and does not judge its transition, so the electrical check passes. Note that the transitions at the pads lie far above the 1.2 ns default limit of the pad Liberty.

In the first table below, the pad's delay from ``c2p`` to ``pad`` and the transition at ``pad`` are interpolated in the pads' own Liberty tables at 10 pF and at the transition that ``c2p`` sees in the routed layout, the worse of the two modes. Sign-off adds its 5 % derate to the delay. The margins are sign-off's output setup and hold slacks at the pin, which is the room left in the windows of the first table of `Board timing`_. Each mode's constraints take the other mode's outputs out of timing, so ``spi_miso`` and ``irq`` are not timed in shift mode and the scan outputs are not timed in functional mode.

.. Pad load tables begin, written by scripts/pad_load_table.py

The tables are generated by ``scripts/pad_load_table.py`` at 10 pF from run 19, release 1.2 (commit a0fd023). Input and output are the transitions at the pad's core-side pin and at the pad, rise / fall, and the margins are setup / hold. The row of the scan outputs gives the worst of the eight pins, and the limits are given for slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C in turn.

=================  ===============  ===========  ===========  =============  ===============  ================
Pins               Corner           Input, ns    Delay, ns    Output, ns     Margin func, ns  Margin shift, ns
=================  ===============  ===========  ===========  =============  ===============  ================
``spi_miso``       slow_1p08V_125C  0.73 / 0.61  4.56 / 4.09  3.75 / 3.55    11.28 / 6.11     not timed
``spi_miso``       typ_1p20V_25C    0.45 / 0.37  2.77 / 2.29  2.45 / 2.26    14.19 / 3.54     not timed
``spi_miso``       fast_1p32V_m40C  0.29 / 0.26  1.92 / 1.51  1.73 / 1.61    15.67 / 2.32     not timed
``irq``            slow_1p08V_125C  0.44 / 0.43  4.42 / 4.07  3.75 / 3.55    1.73 / 6.87      not timed
``irq``            typ_1p20V_25C    0.29 / 0.28  2.69 / 2.28  2.45 / 2.26    4.80 / 4.03      not timed
``irq``            fast_1p32V_m40C  0.21 / 0.21  1.88 / 1.51  1.73 / 1.61    6.34 / 2.64      not timed
``scan_out[7:0]``  slow_1p08V_125C  1.11 / 1.04  9.13 / 8.67  14.17 / 13.33  not timed        8.70 / 10.00
``scan_out[7:0]``  typ_1p20V_25C    0.72 / 0.67  5.70 / 5.25  9.19 / 8.48    not timed        14.06 / 6.05
``scan_out[7:0]``  fast_1p32V_m40C  0.47 / 0.46  3.91 / 3.62  6.43 / 6.01    not timed        16.89 / 4.13
=================  ===============  ===========  ===========  =============  ===============  ================

=======================  =====================  ===================  ==============================
Pad cell                 Pins                   max_capacitance, pF  Largest load in its tables, pF
=======================  =====================  ===================  ==============================
``sg13g2_IOPadOut16mA``  ``spi_miso``, ``irq``  2.10 / 4.21 / 6.50   15
``sg13g2_IOPadOut4mA``   ``scan_out[7:0]``      0.66 / 1.11 / 1.69   10
=======================  =====================  ===================  ==============================

.. Pad load tables end

To remake the tables for a new layout, run ``python3 scripts/pad_load_table.py BUILD --run "..." --doc doc/integration.rst``, where ``BUILD`` holds the layout in ``flow/`` and its sign-off run in ``signoff/heligoland/``. The script times the final netlist with sign-off's parasitics of each corner in OpenSTA (``scripts/pad_load_table.tcl``) and checks every lookup against the timer's own delay and transition of the pad, within 2 ps. It fails if the sign-off run judged another final DEF, on a missing cell, pin or table, and on an input transition or load outside a table, rather than extrapolate. It was seen to fail on a slow pad Liberty without the 4 mA pad's ``rise_transition`` table and on a build whose final DEF was not the one that sign-off had judged. A sign-off run that is given the layout folder (``-D layout=``) lists no final DEF among its inputs. The script then takes the DEF that the run's export log read, and accepts it only if it is this build's final DEF, older than the run and equal to the checksum that the final stage logged. That path was seen to fail on a copy of run 18's final DEF in another folder.

Note the following limits:

* The net from each pad to its bond pad has no wire, because the pad cell's ``pad`` pin abuts its bond pad. Sign-off's extraction leaves the net out, so the tables above take the board load alone. The bond pad has a capacitance of its own, 0.02 pF in the hand-off parasitics and at most about 0.1 pF as a plate on Metal2, so a scan output with 10 pF on the board lies just past the end of the 4 mA pad's tables, where the timer extrapolates (10.02 pF in ``make pin-timing``).
* A heavier load on ``spi_miso`` eats directly into its setup margin, and a load above 10 pF on a scan output lies beyond the 4 mA pad's tables, where nothing times it. Keep the traces and the receivers' input capacitance small on ``spi_miso``, ``irq`` and the scan outputs.

The input pads present about 0.22 pF each in the typical Liberty.

Power-up and reset
------------------

#. Bring up ``VDD`` and ``IOVDD`` with ``rst_n`` low, and start ``core_clk``.
#. Keep ``rst_n`` low for at least 2 us of running ``core_clk``. The lane clocks need not run.
#. Release ``rst_n``. The core leaves reset two or three core cycles after ``rst_n`` rises. A frame whose 48th bit arrives before ``rst_n`` rises has no effect, and a bit that arrives 50 ns or more after it is served, so start the first frame at least 50 ns after ``rst_n`` rises.
#. The chip waits for the next epoch mark on the lanes, aligns the lanes that run and starts the history. This takes up to one epoch (80 ms) after the lanes run.

Each reset has its own minimum length, long enough for the clocks, pipelines and handshakes that it clears:

======================  ==============  ==============================================================================
Reset                   Minimum length  What it resets
======================  ==============  ==============================================================================
``rst_n`` low           2 us            the core and, through their own clocks, every lane receiver, buffer and read
                                        port
``CTRL`` lane bit set   2 us            that lane's receiver, buffer and read port, while the other lanes run on
``spi_cs_n`` high       100 ns          the SPI frame logic (bit counter and shift register)
======================  ==============  ==============================================================================

The 2 us is 200 core cycles and 19 lane clock periods, more than four times the longest handshake that a lane reset needs. While the core is in reset the SPI port accepts no transfer. Reads return 0 and writes are ignored. The core holds each lane's reset request until the lane acknowledges it, so a lane whose clock starts only after the reset is still reset once its clock runs. Until then that lane stays out of the lockstep and the others work without it.

Programming sequence
--------------------

From the release of ``rst_n`` to the first message, the host does the following:

#. Read ``ID`` (0x00) and check for 0x48454C31.
#. Write ``CHAN_SELECT`` if the digitizers are not centred on 162.000 MHz, and ``RESAMP_GAIN`` and ``DET_THRESHOLD`` if the reset values do not suit the front end.
#. Write ``IRQ_ENABLE``. The usual set is message available, lane lost, lane overflow, slot error, alignment lost and message dropped (bits 0, 1, 3, 4, 5 and 6).
#. Leave ``CTRL`` at its reset value of 0x00000001, which runs the engine.
#. Poll ``STATUS`` until bit 8 (aligned) and bit 9 (history running) are set and bits 3 to 0 show every lane in the lockstep. ``LANE_OFFSET`` then gives each lane's arrival offset in samples.
#. Wait for ``irq``. The first messages can appear one slot (26.7 ms) after the history starts, because a burst is decoded only once it is wholly written.

When ``irq`` rises, read ``IRQ_STATUS``. While bit 0 is set, the FIFO holds at least one whole message. Read ``MSG_DATA`` four times for the header. Word 1 gives the payload length in bits in [7:0], and the payload follows in that length divided by 32 words, rounded up. Each read of ``MSG_DATA`` removes its word at the end of the frame, so a frame cut short by raising ``spi_cs_n`` early removes nothing. Clear the sticky bits by writing them back as 1.

At 25 MHz a frame takes 1.92 us plus the 100 ns gap, so a ten-word message takes about 20 us to read and the full FIFO of 64 words about 130 us. A message that finds the FIFO full is dropped whole, counted in ``DROP_COUNT[15:0]`` and flagged in ``IRQ_STATUS`` bit 6.

Lane loss and rejoin
--------------------

A lane whose clock stops is found by a watchdog. It is shown in ``STATUS`` bits 7 to 4, raises ``IRQ_STATUS`` bit 1 within 505 core cycles and ``irq`` within 506 of the lane clock edge that wrote its last word, and leaves the lockstep. Its samples then read as zero and the other lanes go on, so reception continues with fewer antennas. A framing error drops the word and leaves the lane lost in the same way at once.

To bring the lane back once its clock runs, set its soft-reset bit in ``CTRL`` (bit 4 + K, with bit 0 kept at 1), wait at least 2 us and clear it. The lane rejoins at its next epoch mark, exactly aligned with the others, within one epoch. ``IRQ_STATUS.alignment_lost`` is set only when the lockstep itself fails, not when a lane is lost or held in soft reset.

While a lane is out of the lockstep the others no longer wait for it, so their samples reach the channelizer up to 16 sample times earlier until a later lane rejoins. Arm a capture in that state at least 16 samples beyond the index you would arm with every lane in.

Scan
----

Every flop is a mux-D scan flop, and the flops of each clock form their own chains, so no chain crosses a clock domain. The chains were stitched by location after global placement, and the lengths below are those that the stitching step printed for run 19. The three core chains hold 81 spare flops and each lane chain holds its pocket's one (`Spare cells`_). The ten SRAMs are on no chain.

=====  ===============  ===============  ================  ========================  =====================
Chain  Clock            Scan input pin   Scan output pin   Flops                     Shift at 40 ns
=====  ===============  ===============  ================  ========================  =====================
0      ``core_clk``     ``scan_in[0]``   ``scan_out[0]``   3,544                     141.8 us
1      ``core_clk``     ``scan_in[1]``   ``scan_out[1]``   3,544                     141.8 us
2      ``core_clk``     ``scan_in[2]``   ``scan_out[2]``   3,542                     141.7 us
3      ``lane0_clk``    ``scan_in[3]``   ``scan_out[3]``   857                       34.3 us
4      ``lane1_clk``    ``scan_in[4]``   ``scan_out[4]``   857                       34.3 us
5      ``lane2_clk``    ``scan_in[5]``   ``scan_out[5]``   857                       34.3 us
6      ``lane3_clk``    ``scan_in[6]``   ``scan_out[6]``   857                       34.3 us
7      ``spi_clk``      ``scan_in[7]``   ``scan_out[7]``   83                        3.3 us
=====  ===============  ===============  ================  ========================  =====================

To shift, hold ``scan_en`` high and run all six clocks at up to 25 MHz, each with a 40 ns period. Drive ``scan_in`` between 4 ns and 16 ns after the rising edge of the chain's clock, and sample ``scan_out`` from 24 ns after a rising edge until the next one, which leaves the tester 16 ns of setup. Every clock gate is open while ``scan_en`` is high, and the SPI frame clear is blocked. A full load or unload takes 3,544 cycles, 141.8 us.

The tester must hold the following:

* ``rst_n`` high throughout, in shift and in capture.
* The lane data and frame pins, ``spi_mosi`` and ``spi_cs_n`` steady while shifting, because the shift constraints do not time them.
* ``spi_cs_n`` low during capture, or the SPI frame logic is cleared.
* ``scan_en`` steady while any clock runs. Both modes hold it constant, so sign-off does not time it. ``make pin-timing`` times it alone and finds it at the last scan flop 12.8 ns after the pin at the slow corner (run 19). Change it only while the clocks are stopped, and leave at least one 40 ns period before the next edge.

To capture, hold ``scan_en`` low and pulse one clock at a time, because the paths between clock domains are bounded only for delay and are not timed as synchronous paths. The scan shift simulation (``make scan-shift``) checks the shift through all eight chains on the final netlist. Capture and fault coverage are not checked.

Spare cells
-----------

The die holds 935 spare cells for a change in the metal layers alone, in 85 groups of eleven cells in one row each. A group has a tie pair (``sg13g2_tielo``, ``sg13g2_tiehi``), two ``sg13g2_inv_1``, two ``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, one ``sg13g2_a21oi_1``, one ``sg13g2_mux2_1`` and one scan flop with reset (``sg13g2_sdfrbpq_1``). The count is 1 % of the 93,818 logic cells at global placement in run 19. The instances are named ``spare_G_N_CELL``, with ``G`` the group and ``N`` the cell's place in the row, and the reports of the global placement stage list the groups by region and cell.

============  ======  ===  =====  ====  =====  ====  ========  ====  =====
Region        Groups  INV  NAND2  NOR2  AOI21  MUX2  Tie pair  Flop  Cells
============  ======  ===  =====  ====  =====  ====  ========  ====  =====
Whole core    45      90   90     90    45     45    45        45    495
Detector      9       18   18     18    9      9     9         9     99
Demodulator   9       18   18     18    9      9     9         9     99
Sequencer     9       18   18     18    9      9     9         9     99
Registers     9       18   18     18    9      9     9         9     99
Lane 0        1       2    2      2     1      1     1         1     11
Lane 1        1       2    2      2     1      1     1         1     11
Lane 2        1       2    2      2     1      1     1         1     11
Lane 3        1       2    2      2     1      1     1         1     11
Total         85      170  170    170   85     85    85        85    935
============  ======  ===  =====  ====  =====  ====  ========  ====  =====

The map below (``make spare-map``, ``scripts/spare_map.py``, from the final DEF of run 19) shows each group as a square over the die, with the core and the lane pockets outlined and the macros in grey: the grid's groups in red, the detector's in blue, the demodulator's in green, the sequencer's in purple, the register file's in orange and the lane pockets' in brown. Each pocket holds its one group near its centre. The grid keeps out of the pockets, which are fenced for the lane logic.

.. image:: ../runs/spare_cells.png
   :width: 400
   :alt: Spare cell groups over the core

Every gate input is tied to its group's low tie, and every gate output is open. The gates and ties are ``dont_touch``, so repair has left them as placed. Each spare flop has its data input tied low, its reset input tied high and its scan enable on ``scan_en``. A flop in a lane pocket is clocked by that lane's clock and sits in the lane's scan chain, and every other spare flop is clocked by ``core_clk`` and sits in one of the three ``core_clk`` chains. Each is driven from a leaf of its clock's tree, so a flop taken into a fix keeps its clock and stays testable. A fix in a lane receiver that needs a register must take the pocket's flop, because no other spare flop runs on the lane clock. To use a spare, disconnect the pins you need from the tie net, connect them and the output to the fix's nets, and route only the changed nets again. Note that a group's low tie also holds the flop's data input, and its high tie the flop's reset.

Figures of the final run
------------------------

The figures below are those of release 1.2 as the README reports them: run 19's layout, built from a clean checkout of commit a0fd023 and judged by the thirteenth whole sign-off run, with the project's own checks on the same build. Release 1.1's figures are given beside them. Clock and Gray figures of release 1.2 are timed on each corner's parasitics with the kit's via resistance, and those of release 1.1 on the final stage's extraction with vias at a tenth of it. The design is not signed off, because of the open items in the next section.

======================================  ======================================  ======================================  ========================================
Figure                                  Release 1.2 (run 19)                    Release 1.1 (run 18)                    Source
======================================  ======================================  ======================================  ========================================
setup slack, every mode and corner      +0.078 ns                               +0.548 ns                               whole sign-off run, ``slack``
hold slack, slow and fast corners       +0.114 ns (fast corner)                 +0.079 ns (fast corner)                 whole sign-off run, ``slack``
power, power case at 100 MHz            42.7 mW, typical corner                 41.7 mW, typical corner                 whole sign-off run, ``power``
static IR drop                          0.35 % ``VDD``, 0.37 % ``VSS``          0.47 % ``VDD``, 0.37 % ``VSS``          whole sign-off run, ``ir``
core clock skew, insertion              0.298 ns, 2.338 ns (slow)               0.265 ns, 2.036 ns (slow)               ``make clock-report``
lane clock skew, insertion              0.045 to 0.061 ns, at most 1.415 ns     0.190 to 0.626 ns, at most 1.889 ns     ``make clock-report``
Gray bits into the core                 at most 1.041 ns, spread at most 0.505  at most 0.56 ns, spread at most 0.18    ``make gray-routed``
                                        ns                                      ns, timed without wires
die                                     3,296.16 um square                      3,265.92 um square                      whole sign-off run, ``goals``
utilization, routed                     57.8 %                                  58.4 %                                  whole sign-off run, ``placement``
spare cells                             935 in 85 groups                        902 in 82 groups                        global placement stage
DRC, LVS                                clean (extra rule decks run apart)      clean (extra rule decks run apart)      whole sign-off run
======================================  ======================================  ======================================  ========================================

Sign-off times every mode at the slow and fast corners with its own extraction and reports only the worst figures. The hand-off check reads the hand-off views of run 19 and times each mode at each corner on the hand-off's own parasitics of that corner:

================  ===================  ===================  ===================
Mode              Slow, setup / hold   Typical              Fast
================  ===================  ===================  ===================
``func``          0.052 / 0.470 ns     3.220 / 0.222 ns     3.926 / 0.097 ns
``shift``         1.884 / 0.388 ns     3.210 / 0.226 ns     3.921 / 0.117 ns
================  ===================  ===================  ===================

The hand-off check gives 0.026 ns less setup margin at the slow corner than sign-off's +0.078 ns and 0.017 ns less hold margin at the fast corner than sign-off's +0.114 ns, because it reads the final stage's database with its own extraction. The ECO stage's own reports give 0.230 ns of setup and 0.119 ns of hold. Take the smaller of the hand-off check's and sign-off's figures as the design's margins.

Open items and known weaknesses
-------------------------------

The open items are those of ``signoff/pending``:

=====================  ===============================================================================================
Item                   State
=====================  ===============================================================================================
routing, top layer     A fault of the check (``tool:``): it counts the 36 signal bond pads on TopMetal2 as nets above
                       Metal5, and ``make signal-layers`` checks the signal wiring in its place.
goals, die area        10,864,671 um2 against release 1.1's target of 10,500,000 um2, missed after three attempts.
logic area             1,559,161 um2 of cells, 9.5 % below release 1.0.1 against the 20 % asked.
=====================  ===============================================================================================

Every other check of the whole run passes: the bench, the gate-level runs on both netlists from all four start states, coverage, mutants and the locked goals among them. The bench's six runs take about 146 s, over the 40 s that the sign-off command asks of a bench and reports as a note. Two of the 30 mutants drawn over all modules and three of the 20 in control logic survive the top-level bench, and the unit benches catch four of them, with an argument that the fifth changes no output (Verification, Mutants that the top-level bench misses).

Of the hand-off's findings on release 1.0, the two supply pads without a pin of their own have their pins in release 1.0.1, and the output pads at 10 pF are explained in `Output pads at 10 pF`_. ``make pin-timing`` now times the outputs at the board load on per-corner parasitics, and in release 1.1 its ``spi_miso`` margin agrees with sign-off's within 0.014 ns (Pin margins).

The receiver itself has the following known weaknesses, found in the bit-true model's traces and the bench:

* Two overlapping bursts whose antenna gains are nearly orthogonal are decoded one after the other, not jointly, because the earlier burst decodes alone before the later one enters the pass window. The model does the same, and the specification's pass order asks for it.
* Collided bursts are resolved only when the later one is detected under the earlier one and the detector's estimates of both hold. For two 168-bit bursts within 3 dB with independent antenna gains, about 100 or 280 samples apart, the model reports both in 12 of 16 draws at one seed and 14 of 16 at another, and with gains correlated at 0.6 to 0.9 far fewer. Two equal bursts 100 samples apart with such gains are still never decoded (``python3 model/pair_probe.py``: of 45 draws, 13 decode both alone and 32 neither; design-review rows I5 and F4, Demodulator, Collisions).
* A burst that failed alone can spend its one joint attempt on a later burst that it does not overlap, since the detector knows no end of a failed burst. Its real collider is then decoded only if it decodes alone.
* At the newest edge of the pass window the detector cannot see a main peak just beyond it, so sidelobes 8 to 24 samples before a burst become candidates while the burst enters the window. Each fails once and takes a failure-table entry. A sidelobe paired with its own burst costs one pass, after which the burst is tried alone.
* A weaker user more than about 6 dB below the stronger one loses precision in the joint trellis and is decoded only on the residual after the stronger one is cancelled. The stronger burst of the workload's AIS 2 pair, one sample ahead of a burst 8 dB weaker, decodes alone only narrowly.

The unit pages of the detector and the demodulator give the causes, and the Verification page gives the bench's results.

Hand-off views
--------------

``make handoff`` writes into ``build/flow/handoff/`` the views that you need to build the finished die into a package or a larger design. It starts from the final routed database and the files that the final stage writes beside it, and remakes every view whose source has changed. Each view is read back and checked as the table gives, and is moved into the folder only once its check has passed. A view that fails its check stays in ``build/flow/handoff_work/`` with its log.

================================  ===============================================  ============================================
File                              How it is made                                   Checked with
================================  ===============================================  ============================================
``heligoland.gds``                copy of the final GDS of ``make gds``, with the  KLayout reads it, with one top cell,
                                  seal ring, fill and bond pads                    ``heligoland``, whose outline is the die's
``heligoland.lef``                ``write_abstract_lef -bloat_occupied_layers``    OpenROAD reads it with the technology LEF,
                                  on the final database                            and the macro has the die's size and every
                                                                                   pin of the final DEF, with its direction
``heligoland_CORNER.lib``         ``write_timing_model`` on the final database     OpenSTA reads it, with one cell whose signal
                                  and SPEF, with the functional constraints, in    ports and directions are the DEF's. On one
                                  one session a corner with only that corner's     instance, the typical and fast views give a
                                  cell, pad and SRAM Liberty                       shorter ``core_clk`` minimum period and
                                                                                   ``core_clk`` to ``irq`` delay than the slow
                                                                                   view
``heligoland_CORNER.spef``        extraction of the final database, one copy for   no pad net without parasitics or above
                                  each corner (see `Parasitics`_)                  0.1 pF, and the hand-off check
``heligoland.v``                  copy of the final netlist                        OpenSTA links it with the slow Liberty, with
                                                                                   the DEF's ports and cell count
``func.sdc``, ``shift.sdc``       copies of the two modes' constraints             the hand-off check
``MANIFEST.csv``                  ``scripts/handoff_manifest.py``                  every other file listed with its checksum
================================  ===============================================  ============================================

``CORNER`` stands for each of ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``.

The abstract blocks every metal layer in use across the die, since nothing may be routed across it. Its pins are the bond pads, 36 for signals and 38 for supplies, each a port of its own. Up to release 1.0 the power grid had pins of its own on its top straps, and the grid generator took one bond pad pin of ``VDD`` and of ``VSS`` into that port, so two supply pads had no pin of their own. The grid now has no pins.

The timing views describe functional mode, with ``scan_en`` held low, the built clock trees and the extracted wires. Each is written in a session that has read only its own corner's Liberty, because with the slow corner's Liberty loaded as well the fast view kept the slow corner's minimum period on ``core_clk``. Lines with ``set_driving_cell`` are taken out of the constraints before a view is written, because their cell would come from the slow library and its delay would be counted into every arc. The functional constraints have no such line today. Note the following limits of the timing views:

* The view writer leaves out exceptions that end at a port, so each ``scan_out`` pin has a clock-to-output arc, which functional mode does not time.
* The kit has no fast SRAM view at -40 C, so the fast view uses the SRAMs' -55 C one.
* Each view's ``voltage_map`` gives ``IOVDD`` the core voltage of its corner. Take the I/O supply from `Supplies`_.

Manifest
~~~~~~~~

``MANIFEST.csv`` is generated by ``scripts/handoff_manifest.py`` at every ``make handoff`` and says so in its first line. It lists every other file of the folder with what it is, its corner and mode, the file it was made from, the layout's run and commits, the commit at which the views were made, its size and its SHA-256 checksum. The run is the last row of the run table unless ``--run`` names another, because the layout folder does not record its run. The script fails if the folder holds a file it cannot describe or lacks a view, and if the final DEF does not match the checksum that the final stage logged when it wrote it. For each constraint file it notes whether the file changed after the layout's last commit.

Parasitics
~~~~~~~~~~

The kit gives two sets of extraction rules for the router's extractor. The first is a single calibrated file, made with a reference extractor, which both of the kit's own flow set-ups use for every corner. The second is a set of minimum, nominal and maximum files made with open tools, which the kit's set-up leaves commented out. On run 15's final database the two sets disagree by far more than a corner spread:

==========================  ===================  ====================
Rules                       Wire capacitance     Wire resistance
==========================  ===================  ====================
calibrated                  1,461 pF             5.65 MOhm
open-tool minimum           3,309 pF             5.02 MOhm
open-tool nominal           3,740 pF             5.69 MOhm
open-tool maximum           4,169 pF             6.37 MOhm
==========================  ===================  ====================

The figures are the sums over the 106,596 extracted nets. The calibrated file gives about 0.16 fF/um over the 8.95 m of routed wire, close to the platform's own per-layer wire model, while the open-tool nominal gives 2.56 times as much. Taking the open-tool minimum and maximum for the fast and slow corners would give the fast corner 2.3 times the typical corner's wire load, so the hand-off extracts with the calibrated file alone and takes only the spread of the open-tool set from it. The slow corner's SPEF is that extraction with its capacitance unit at 1.12 pF, the typical corner's at 1 pF and the fast corner's at 0.88 pF, so every ground and coupling capacitance scales and the resistance does not, which is also how sign-off makes its corners. The manifest says so. Note that the rules have no temperature coefficient, so the wire resistance is the same at -40 C and at 125 C.

The extraction takes each via's resistance from the cut layers of the database, where the flow's layer estimates leave a tenth of the technology LEF's value (2 ohm a cut on Via1 to Via4 instead of 20). ``flow/handoff_parasitics.tcl`` therefore sets every cut layer to its LEF resistance before it extracts. On run 17 the resistance of each net then agreed with sign-off's to within 1 %, where it had been a median 5.8 times lower. On run 18 the total capacitance over all nets is 1,283.9 pF against sign-off's 1,245.7 pF at the typical corner.

The hand-off extracts the final database in a session of its own (``flow/handoff_parasitics.tcl``), without the timing libraries. With them loaded, the extractor gives each of the 36 nets from a pad cell to its bond pad 1.62 pF, inputs and outputs alike. Those nets have no wire, because each pad cell's ``pad`` pin, a 70 by 3 um strip on Metal2 to TopMetal2, abuts its bond pad, and their other shapes are the bond pad's 70 um square and the port on it. Extracted without the libraries, each of them has 0.02 pF and every other net the same capacitance as with them. On run 18 the sum over all nets is 1,283.9 pF against 1,341.4 pF with the libraries loaded, the net of ``spi_miso`` 0.023 pF against 1.620 pF, and the pin capacitance of ``spi_miso`` in the slow timing view is 0.026 pF. Each timing view reads its own corner's SPEF.

The flow's own routed measurements read the same SPEFs, each corner in an OpenSTA session of its own with only that corner's libraries: ``make clock-report`` takes skew and insertion from the slow and fast SPEFs, and ``make gray-routed`` times every Gray pointer bit on the slow SPEF into ``reports/9_gray.txt``, from which ``make gray-excerpt`` writes deliverable (a). Both fail when a SPEF is missing, when a driver with a load has no parasitics in it, or when a line of their reports cannot be read.

``make handoff`` checks each corner's SPEF with ``scripts/check_pad_parasitics.py``, which finds the signal nets of the final DEF that reach a bond pad and fails when one of them has no parasitics or more than 0.1 pF, about the capacitance of a 70 um square of Metal2 over the substrate. It passes on the three hand-off SPEFs of run 18 (0.026 pF at most, ``spi_mosi`` at the slow corner). On run 17 it failed on that run's ``final.spef``, with 36 nets at 1.62 pF.

Hand-off check
~~~~~~~~~~~~~~

At the end, ``make handoff`` reads all the views together once in OpenROAD (``flow/check_handoff.tcl``, also ``make handoff-check``): the technology and kit LEF with the abstract, each corner's kit Liberty and timing view, the netlist, each corner's SPEF and each mode's constraints, as six scenes of mode and corner. It fails on any warning while reading a view, on a netlist port without a pin in a timing view or the abstract, on a pin without a port, on a pad without a pin of its own on its bond pad in the final DEF or the abstract, on a net left without parasitics, and on a mode that lacks one of the design's six clocks. A pin of its own is a port whose one shape is the 70 um bond pad, at the bond pad's place in the final DEF. An output that drives no net, such as a spare gate's, needs no parasitics. The bond pads, pad fillers and pad corners have no Liberty in the kit, and their eight warnings are allowed by name. It prints each step, the worst setup and hold slack of each scene, and ends with ``Hand-off check: PASS`` or exits non-zero. The check confirms that the views belong together. The layout itself is judged by sign-off.

Each check was seen to fail on a bad copy of its view:

===========================  =====================================================  ===============================================
Check                        Bad input                                              Finding
===========================  =====================================================  ===============================================
GDS                          a small layout whose top cell is ``heligoland_core``   wrong top cell and outline
Abstract                     the LEF with its height cut to 3,300 um and pin        wrong height, ``irq`` missing
                             ``irq`` taken out
Timing                       the fast view written in a session with both the       minimum period of 9.44 ns, not below the slow
                             slow and the fast Liberty                              view's 9.44 ns
Timing                       the typical view with ``spi_miso`` renamed             ``spi_miso`` missing, an unknown pin
Netlist                      the netlist without one filler cell                    352,893 cells against 352,894
Hand-off check               the slow timing view without pin ``spi_miso``          no pin for port ``spi_miso``, and the views
                                                                                    of the other corners and the abstract disagree
Hand-off check               ``func.sdc`` with a delay on a missing port            ``port 'spi_sclk' not found``
                             ``spi_sclk``
Hand-off check               the fast SPEF without the net of ``irq``               one driver left unannotated
Bond pad pins                the release 1.0 build, whose final DEF and abstract    4 faults, ``u_pad_dvdd_west9`` and
                             have no pin of its own on two supply pads              ``u_pad_dvss_west10`` in both
===========================  =====================================================  ===============================================

The first five rows were seen on the views of run 09, and the hand-off check rows on those of run 15. The views of run 15, made from a copy of its final database with ``make handoff`` on 4 threads, took about 2 minutes in all, of which about 90 s are the hand-off check.
