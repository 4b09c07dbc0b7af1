Hand-off of run 15
==================

The hand-off views of run 15 were remade from a copy of its final database, with one SPEF for each corner, a generated manifest and a closing check that reads every view together. The layout itself was not rebuilt. Make was given ``-o build/flow/final.def -o build/flow/final.gds``, since the copied layout files are older than the checkout's scripts:

.. code-block:: sh

   make -o build/flow/final.def -o build/flow/final.gds handoff

The run at commit 3630412 took 2 min 1 s on 4 threads, about 90 s of it in the check. The GDS was already up to date, and copying and checking it takes 7 s more.

Parasitics by corner
--------------------

Before, one ``heligoland.spef`` served every corner, on the grounds that the kit has one extraction rule file. The kit in fact has two sets for the router's extractor: the calibrated file that the flow uses, which both of the kit's own flow set-ups use for every corner, and minimum, nominal and maximum files made with open tools, which the kit's set-up leaves commented out. All four were run on ``9_final.odb`` in the router's extractor, about 6 s each, and the SPEF files were summed:

==========================  ===================  ====================
Rules                       Wire capacitance     Wire resistance
==========================  ===================  ====================
calibrated                  1,461 pF             5.65 MOhm
open-tool minimum           3,309 pF             5.02 MOhm
open-tool nominal           3,740 pF             5.69 MOhm
open-tool maximum           4,169 pF             6.37 MOhm
==========================  ===================  ====================

The calibrated extraction is byte for byte the final stage's ``final.spef``. Its 0.16 fF/um over 8.95 m of wire agrees with the platform's per-layer wire model (0.17 fF/um on Metal2), while the open-tool nominal file gives 2.56 times the capacitance. The open-tool set is therefore not a spread around the calibrated nominal, and using its minimum for the fast corner would load the fast corner's wires 2.3 times as heavily as the typical corner's. The hand-off keeps the calibrated extraction for every corner and writes it as ``heligoland_slow_1p08V_125C.spef``, ``heligoland_typ_1p20V_25C.spef`` and ``heligoland_fast_1p32V_m40C.spef``. The manifest gives the three the same checksum and states the reason. The rules have no temperature coefficient, so the wire resistance does not follow the corners' temperatures.

Check on the views
------------------

``flow/check_handoff.tcl`` (commit 6a2b6aa) reads the views into one OpenROAD session as six scenes of mode and corner. On the views of run 15 it printed::

   Hand-off check: heligoland.v read, 0 warnings, 8 allowed
   Hand-off check: netlist has 36 ports and 368759 cells
   Hand-off check: heligoland_slow_1p08V_125C.lib has 38 pins, 0 faults against the netlist ports
   Hand-off check: heligoland.lef has 36 pins, 0 faults against the netlist ports
   Hand-off check: func.sdc read, 0 warnings
   Hand-off check: shift.sdc read, 0 warnings
   Hand-off check: 6 scenes defined
   Hand-off check: heligoland_fast_1p32V_m40C.spef leaves 0 drivers unannotated
   Hand-off check: func at slow_1p08V_125C, worst setup slack 0.839 ns, hold 0.247 ns
   Hand-off check: func at fast_1p32V_m40C, worst setup slack 3.572 ns, hold 0.101 ns
   Hand-off check: shift at slow_1p08V_125C, worst setup slack 1.386 ns, hold 0.284 ns
   Hand-off check: PASS

The eight allowed warnings are those of the bond pad, the pad corner and the six pad fillers, which have LEF but no Liberty in the kit. The 38 Liberty pins are the 36 ports and the two buses as a whole.

Three bad copies of the views were made in ``/tmp``, each a folder of links to the real views with one file replaced, and checked with ``make handoff-check HANDOFF=FOLDER HANDOFF_WORK=FOLDER_work``. Each run ended with ``Hand-off check: FAIL`` and exit status 1, and make stopped with an error:

===========================================  =================================================================
Bad input                                    Lines printed
===========================================  =================================================================
slow timing view without pin ``spi_miso``    ``no pin for port spi_miso``, ``Liberty cell heligoland pin
                                             spi_miso missing from LEF macro``, and the typical and fast views
                                             reported as having ``port spi_miso not found`` in the slow one
                                             (5 faults)
``func.sdc`` with ``set_input_delay`` on     ``func.sdc read, 1 warnings``, ``port 'spi_sclk' not found``
the missing port ``spi_sclk``                (1 fault)
fast SPEF without the net of ``irq``         ``heligoland_fast_1p32V_m40C.spef leaves 1 drivers unannotated``
                                             (1 fault)
===========================================  =================================================================

Findings
--------

The pad table generator (``make pad-table``) found that the final DEF has no pin on two of the 38 supply bond pads, ``u_pad_dvdd_west9`` (``VDD``) and ``u_pad_dvss_west10`` (``VSS``), so the abstract lacks them too. Both bond pads are in the GDS and joined to their supply in the netlist, and LVS passes. The integration guide's pad table lists them. Adding their pins needs a new layout and was not done.

The kit's pad Liberty gives the output pads a ``max_capacitance`` of 2.1 pF (16 mA) and 0.66 pF (4 mA) at the slow corner, below the 10 pF that the constraints put on every output. The integration guide says so. It was not checked why the sign-off electrical check passes with that load.

Not run
-------

The views were not timed with the open-tool rule files beyond the sums above, and the GDS, abstract and timing views were judged only by their read-back checks and by this check. The layout itself is judged by sign-off, which this hand-off did not run.
