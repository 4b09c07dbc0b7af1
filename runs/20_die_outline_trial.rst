Die outline trial: run 20
=========================

Release 1.2's die, 10,864,671 um2, misses the die target of 10,500,000 um2, which needs a core of 85 steps (Specification, Core and die). Run 20 laid release 1.2's netlist of run 19 into a core of 85 steps, 2,570.40 um, with the floorplan's utilization target raised from 0.56 to 0.58, to see whether the cells fit and close there.

They did. The floorplan counted the same 1,559,161 um2 of cells and 2,253,269 um2 of macros, 57.7 % of the smaller core, and the layout routed with no violations. Sign-off's slack and electrical checks (``signoff run --only slack,electrical``) passed on the final DEF:

=========================================  ==================  ==================
Figure                                     Run 19, 87 steps    Run 20, 85 steps
=========================================  ==================  ==================
Die                                        3,296.16 um         3,235.68 um
Die area                                   10,864,671 um2      10,469,625 um2
Starting utilization                       55.1 %              57.7 %
Global route, edges over adjusted          2,311 tracks        2,565 tracks
capacity (none over the tracks)
Flow's ECO stage, setup / hold             +0.231 / +0.134 ns  +0.295 / +0.122 ns
Sign-off ``slack``, setup / hold           +0.078 / +0.114 ns  +0.122 / +0.077 ns
=========================================  ==================  ==================

The outline was not taken. The statement of work sets the starting utilization at 56 % on a square core, and the floorplan check holds it there:

::

    FAIL  starting utilization 57.7 % is at most 56.0 %

Meeting the die target by packing the same cells tighter would trade one target for another, so the die target still needs the cells at or below 1,446,626 um2 and stays in ``signoff/pending``. The settings went back to 87 steps at 56 %. The trial ran from a copy of run 19's synthesis in a scratch build, with no GDS and no whole sign-off run, and the sign-off slack figures are from that partial run only.
