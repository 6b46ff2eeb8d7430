r23: the still-limit ECO on release 1.1's layout
================================================

Release 1.1 drops the bond only when a lane's write pointer stands still for
32 core cycles, so a lane clock stop of 3 words or fewer is found only at the
next marker group, up to 13.1 us later. r23 is the first run of the release
1.2 ECO (``doc/eco-1.2.rst``), which lowers the limit to 24 cycles in the
metal layers of r22's final layout, the layout of release 1.1.

How it was run
--------------

The patch was written in a clone of 1aa8128 outside the repository, and the
ECO's scripts (those of d493c9f, with one step of ``eco/route.py`` written
again without a change of result) ran by hand on a copy of r22's final
database. Sign-off ran in that clone with the patched configuration, ``-j
8``, after the patched bench groups had passed there on their own. The
locked originals were reachable from the clone by a link outside the
repository, so ``lock`` compared them. The patched synthesis ran once. A
second ECO from ``make -C build/release-1.2 synth eco_gds`` on the same start
gave the same 19 routed nets with the same lengths.

Stages
------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - synthesis of the patched copy
     - 2 min
     - 97,917 cells (97,903 by sign-off's count), against 95,432 for
       release 1.1. ABC maps the netlist anew, so the count moves by 2.6%
       for a change of four next-state functions; equivalence passed.
   * - rewire
     - 1 min
     - four inverters and four NAND gates from three spare clusters, 14.0 to
       18.1 um from their registers
   * - route, splice, check
     - 9 min in three attempts
     - 19 nets routed on M1 to M4, 0 router violations in each attempt.
       The rule check after splicing found 3 M3 corner-spacing markers
       between a changed net and a held wire after the first route, 1 after
       the second, none after the third.
   * - final database, SPEF, GDS
     - 5 min
     -

The first route went to sign-off once before the check step existed, and
``routing`` failed on the three corner-spacing markers; every other check of
that run passed. The router keeps held wires only as obstructions and does
not apply M3 corner spacing against them. ``eco/finish.tcl`` now runs the
router's rule check around the changed nets with every wire in, and
``eco/route.sh`` routes again with a blockage on each marker that names a
changed net.

Results
-------

``signoff run signoff/tsmon.toml`` in the patched clone: SIGNOFF PASS, 30
checks passed, antenna, rebuilt, levels and faults not applicable. ``frozen``
passed all 13 items, and the goals read 0 cells added, removed, resized or
moved and 19 nets rerouted (bound 24). The record passed against the patch's
``runs/signoff.csv``, whose ``synth_cells`` row was written by ``signoff run
--only size --record`` on the patched synthesis.

.. list-table:: Before (r22 sign-off) and after (r23 sign-off)
   :header-rows: 1

   * - Figure
     - r22
     - r23
   * - Placed cells (sign-off's count)
     - 103,488
     - 103,488
   * - Wire length
     - 828,019 um
     - 828,237 um (M2 +49.5, M3 +128.3, M4 +40.0 um; M5 to M7 equal)
   * - Vias
     - 1,146,500
     - 1,146,704
   * - Setup, ``func`` SS / TT / FF
     - +4.8 / +115.8 / +167.1 ps
     - +4.8 / +115.8 / +167.1 ps
   * - Hold, ``func`` SS / TT / FF
     - +23.0 / +15.9 / +4.8 ps
     - +23.0 / +15.9 / +4.8 ps
   * - Setup, ``shift`` SS / TT / FF
     - +4.356 / +4.760 / +5.005 ns
     - the same
   * - Hold, ``shift`` SS / TT / FF
     - +27.8 / +17.2 / +8.2 ps
     - the same
   * - Changed D pins, setup at SS
     - +422.4 to +440.5 ps
     - +299.5 to +316.2 ps
   * - Changed D pins, hold at FF
     - +39.6 to +42.2 ps
     - +60.8 to +72.0 ps
   * - IR drop
     - 2.44%
     - 2.44%
   * - Power on the workload
     - 120.557 mW
     - 120.560 mW
   * - DRC markers judged, router violations
     - 0, 0
     - 0, 0
   * - Coverage, mutants
     - 98.2% / 95.7%, 28 of 30 and 18 of 20
     - the same, with the same four survivors

The patched bench gave these times from a stop to its link gap (the bench run
``lane_stop``, limit 26.1 ns): 24.39 to 25.14 ns for every stop of 3 words or
more, and 6.60 us for the stop of 2 words, at the next marker group.

Not run here: the project's own checks and the views on this layout, which
``make release_1.2`` runs. The release run is a clean checkout of d493c9f.
