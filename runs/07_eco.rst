ECO on the routed database
==========================

Run 09 passed its routed timing but failed two sign-off checks. At the slow
corner 15 pins were over their slew limit (worst 2.718 ns against 2.507 ns)
and 2 drivers over their load limit (worst 311.9 fF against 300 fF). At the
typical corner two leaf clock pins of lane 1 had a slew of 150.34 ps against
the bar of 150 ps. The ECO stage ``flow/eco.tcl`` mends such pins on the
routed database and routes the touched nets again. This record tells you how
it works, how you run it and what it did to runs 09 and 10.

Cause
-----

The route stage leaves out the router's limit repair, because
``repair_routed_timing`` with design repair stops with an internal error
(LPN-0009, an index out of bounds in its buffer site code). It still does so
on run 09's database. ``repair_design`` called directly on the routed
database works, so the ECO stage uses it.

The flow's own extraction reads less than sign-off's. On run 09 it read 0.86
to 1.0 of sign-off's slew on the 271 data pins over 1.5 ns, and 0.87 to 1.0
of its load on the 1,202 drivers over 150 fF, so the pins just over their
limits at sign-off read 10 to 14 % under them in the flow. On clock leaf
wires the gap is wider. The lane 1 leaf that failed has 1,052 um of wire,
and sign-off's extraction gives it 1,169 ohms against the flow's 529, most of
the difference in the vias. With sign-off's parasitics loaded, the flow's
timer reads 150.4 ps on the failing pin, so the timers agree and the
extraction does not.

The long leaf wires come from the lane trees. Their leaf buffers stand in
full rows along the outside of the lane regions, up to 700 um from their
registers, while the regions around the registers are 17 to 35 % full.

The ECO stage
-------------

The stage reads ``8_route.odb``, extracts with ``-for_timing`` and times at
both corners. Without ``-for_timing`` the extraction reaches the timer only
through a SPEF file (LPN-0014), and the timing that follows sees no wires.
The stage then works in up to three rounds. Each round does this:

#. It lists the pins within 15 % of their slew or load limit at the slow
   corner, leaving out ports, pads and SRAM outputs, and the register and
   memory clock pins whose slow-corner slew is over 100 ps.
#. ``repair_design`` mends the limit pins with the same margins. Pins that
   it leaves get their driver sized up by one step.
#. A clock leaf driver more than 100 um from the middle of its sinks moves
   there and joins their group, so that the legalizer may place it inside
   the lane region. A nearer driver is sized up.
#. Where worst hold has dropped under the hold margin (0.1 ns) or under its
   value before the ECO, ``repair_timing -hold -hold_missed_only`` restores
   it.
#. The new, resized and moved cells are legalized with all other cells
   locked. A resized cell that moves more than 5 um gets its old size and
   place back.
#. The wires of every net on a changed cell are destroyed, and incremental
   global routing, detailed routing and extraction follow.

A first version sized the lane leaf drivers up in place. The rows around
them are full, so the legalizer moved 60 of them by up to 100 um, and
sign-off then read 158 ps on a lane 2 leaf that the flow read as 97 ps. That
is why a resized cell may move only 5 um, and why a far leaf driver moves to
its sinks instead.

After the rounds the stage repairs antennas if any rule breaks, puts the
filler back, runs ``global_connect`` and routes once more. It writes
``8_eco.odb`` only if the router and the antenna check leave no violation
and no timing check fails that met before. Every step prints a line that
begins with ``ECO:``.

The slow-corner clock bar of 100 ps stands for sign-off's 150 ps at the
typical corner. On run 09 the flow's slow reading of a clock pin came to as
little as 0.68 of sign-off's typical one (747 pins over 80 ps), and 150 ps
times 0.68 is 102 ps. The figure is empirical, so sign-off stays the judge
of clock slew.

Running it
----------

``make eco`` builds ``$(FLOW)/8_eco.odb`` from ``8_route.odb`` on the
routing thread count, and ``make final`` now reads it. To try the stage on a
saved routed database, copy ``8_route.odb`` into a folder of its own and run
``make FLOW=FOLDER -o FOLDER/8_route.odb final``. The settings are in the ECO
block of ``flow/backend_settings.tcl``.

Results on run 09
-----------------

The stage ran on a copy of run 09 in ``build/eco_dev`` in 52 s on 8 threads.
It resized 52 cells, added 7 buffers and 219 hold buffers, and moved 104
clock leaf drivers, which landed within 15 um of the middle of their sinks.
Area rose from 4,066,889 to 4,068,783 um\ :sup:`2`.

==============================================  ============  ============
Flow figure (``build/eco_dev/8_eco.log``)       Before        After
==============================================  ============  ============
Slew pins within 15 % of the limit              28            0
Load pins within 15 % of the limit              5             0
Clock pins over 100 ps at the slow corner       431           2
Router violations                               0             0
Antenna violations                              0             0
Worst hold slack                                0.102 ns      0.101 ns
Failing setup checks (irq output, see below)    1             1
==============================================  ============  ============

The two clock pins left over the flow's bar are ``u_canc.waiting``, whose
driver is already the largest inverter, and one lane 0 register.

Sign-off judged the result with ``--only slack,electrical,clocks`` on a
snapshot in ``build/eco_dev/snap``. Run 09 cannot be judged with today's
constraints: commit 79cda60 drives ``irq`` from a 16 mA pad that run 09 does
not have, so electrical stops on the pad name and slack fails the ``irq``
output by 3.45 ns (``build/signoff/eco_check``). The table therefore compares
runs with the constraints that run 09 was built with, which commit c9ab082
still holds (``build/signoff/snap2_timing`` before,
``build/signoff/eco_check09`` after, the latter run from an export of that
commit).

==================================  ==============================  ==============================
Sign-off item                       Run 09                          Run 09 with the ECO
==================================  ==============================  ==============================
slew, slow corner                   15 pins over, worst 2.718 ns    0 pins over
capacitance, slow corner            2 pins over, worst 311.9 fF     0 pins over
clock slew, typical corner          2 of 16,290 over, 150.34 ps     0 over, worst 126.14 ps
setup                               0.527 ns                        0.518 ns
hold, fast corner                   0.084 ns                        0.062 ns
clock skew figure                   0.310 ns                        0.356 ns
slack check                         36 of 36                        36 of 36
electrical check                    15 of 19                        19 of 20
clocks check                        38 of 40                        40 of 41
==================================  ==============================  ==============================

The one item that fails in electrical and in clocks after the ECO is the
pending list's row for that check, which nothing fails under any more. The
sign-off reports say to remove those rows.

Results on run 10
-----------------

Run 10 adds 15 % margins to the repair on global routes. The stage ran on a
copy of its routed database in ``build/eco_dev/run10`` and passed in 48 s on
4 threads. It mended 2 slew pins, moved 125 clock leaf drivers and added 196
hold buffers. Sign-off judged both databases with today's constraints
(``build/signoff/eco_run10_before`` and ``build/signoff/eco_run10``).

==================================  ==============================  ==============================
Sign-off item                       Run 10                          Run 10 with the ECO
==================================  ==============================  ==============================
slew, slow corner                   2 pins over, worst 2.572 ns     0 pins over
capacitance, slow corner            0 pins over                     0 pins over
clock slew, typical corner          0 over, worst 121.7 ps          0 over, worst 119.5 ps
setup                               0.188 ns                        0.189 ns
hold, fast corner                   0.074 ns                        0.047 ns
clock skew figure                   0.473 ns                        0.527 ns
==================================  ==============================  ==============================

Run 10's clock slew already passed, so the moves that the 100 ps bar asked
for cost 27 ps of hold and gained nothing. The flow read 0.415 ns of setup on
both databases where sign-off reads 0.19 ns.

Failed, open and unchecked
--------------------------

* Hold at the fast corner fell at sign-off, from 0.084 to 0.062 ns on run 09
  and from 0.074 to 0.047 ns on run 10, while the flow reads 0.101 ns. The
  flow's extraction under-reads the moved leaf wires, so its hold margin
  covers less than it seems.
* The 100 ps clock bar rests on one run's ratio. It moves far more leaf
  drivers than sign-off asks for, and a leaf wire with more vias than run
  09's could still pass the flow and fail sign-off.
* Moving leaf drivers is a repair after the fact. The lasting fix is to build
  the lane trees with their leaf buffers inside the lane regions.
* A timing check that failed before the ECO may get worse by a little. On run
  09 under today's constraints the ``irq`` output moved from -4.233 to -4.243
  ns in the flow.
* ``repair_routed_timing`` with design repair still stops with LPN-0009.
* Not run on the ECO results: the whole sign-off, with DRC, LVS, antennas,
  routing, placement, frozen and equivalence, and the GDS.
