r25: release 1.2, make release_1.2 from a clean checkout
=======================================================

r25 ran ``make release_1.2`` in a fresh clone of a47aa2d with an empty build
folder. Every step passed, so a47aa2d is release 1.2. The ECO is described
in ``doc/eco-1.2.rst``; r23 was its trial on r22's layout and r24 the first
clean run, which failed in its own checks and views.

How it was run
--------------

The clone was ``/var/cache/tsmon-r25``, its ``build`` a link to the empty
``/var/cache/tsmon-r25-build``, and the target ran with ``FLOW_HOME`` set and
nothing else heavy on the machine. The flow's thread counts are those that
the Makefile pins. The patched copy is ``build/release-1.2`` in the clone;
it has no lock to compare with, so sign-off's ``lock`` reads N/A there, as
in r24. The repository's own sign-off of release 1.1 (run r22) compares the
lock.

Stages
------

Times from the log and the file dates:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - release 1.1's flow, synthesis to GDS (``make gds``)
     - 2 h 34 min
     - final DEF equal byte for byte to r22's (``cmp``), so release 1.1's
       sign-off figures of r22 stand for the start database; the flow's
       ECO check read +4.8 ps setup at SS and +4.8 ps hold at FF, as in r22
   * - patched copy and its synthesis
     - 3 min
     - 97,917 cells (97,903 by sign-off's count), as in r23
   * - rewire
     - 1 min
     - the same four inverters and four NAND gates as r23, 14.0 to 18.1 um
       from their registers
   * - route, splice, check, final database
     - 10 min
     - 19 nets routed on M1 to M4 in three attempts; the rule check after
       splicing found 3, 1 and 0 markers on a changed net (M3 corner
       spacing), as in r23; 13 markers lie near the changed nets on nets the
       ECO did not touch
   * - GDS of the ECO
     - 2 min
     -
   * - own checks on the ECO's layout
     - 26 min
     - 7 of 7 passed
   * - views of the ECO's layout
     - 12 min
     - every view read back
   * - sign-off of the ECO (``-j 14``)
     - 32 min
     - SIGNOFF PASS, 29 checks passed; lock, antenna, rebuilt, levels and
       faults not applicable
   * - release bars (``--release``, ``-j 14``)
     - 32 min
     - SIGNOFF PASS, 29 checks passed, the same not applicable; the
       report marks it a release run

Before and after
----------------

Before is release 1.1's final layout, whose sign-off figures are r22's (the
layout of r25 is equal to it). After is the ECO's sign-off in r25
(``build/release-1.2/build/signoff/tsmon/report.json``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (release 1.1, r22)
     - After (release 1.2, r25)
   * - Placed cells (sign-off's count)
     - 103,488
     - 103,488; 0 added, removed, resized or moved
   * - Spares in use
     - 0 of 987
     - 8 (4 ``inv``, 4 ``nand2``)
   * - Cells at synthesis (sign-off's count)
     - 95,418
     - 97,903 (the patched RTL, mapped anew; equivalence passed)
   * - Nets rerouted
     -
     - 19 (bound 24), on M1 to M4 and V1 to V3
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
     - +4.356 / +4.760 / +5.005 ns
   * - Hold, ``shift`` SS / TT / FF
     - +27.8 / +17.2 / +8.2 ps
     - +27.8 / +17.2 / +8.2 ps
   * - The four changed D pins, setup at SS
     - +422.4 to +440.5 ps
     - +299.5 to +316.2 ps
   * - The four changed D pins, hold at FF
     - +39.6 to +42.2 ps
     - +60.8 to +72.0 ps
   * - Static IR drop (VDD)
     - 2.44% (17.1 mV)
     - 2.44% (17.1 mV)
   * - Power on the workload
     - 120.557 mW
     - 120.560 mW
   * - DRC markers judged; router violations
     - 0; 0
     - 0; 0
   * - Coverage; mutants
     - 98.2% / 95.7%; 28 of 30, 18 of 20
     - 98.2% / 95.7%; 28 of 30, 18 of 20 (the same four survivors)

Sign-off's ``frozen`` check passed all 13 items against ``build/eco/start.odb``
(ports, pins, pin order, outline, placement, base layers, clock tree, and
the wires and vias of V4 to M7), and its goals all 7.

Bench: the patched ``lane_stop`` run in the ECO's sign-off measured the time
from each stop to its link gap (limit 26.13 ns from the bench's stop point):

.. list-table::
   :header-rows: 1

   * - Stop
     - Stop to link gap
   * - lane 0, 3 words
     - 24.60 ns
   * - lane 3, 4 words
     - 24.87 ns
   * - every lane, 3 words (lane 0 first)
     - 24.43 ns
   * - lane 3, 12 words; lane 2, 28 and 1,000 words
     - 25.05, 24.39 and 24.92 ns
   * - every lane, 100 words (lane 0 first)
     - 25.14 ns
   * - lane 1, 2 words
     - 6,598 ns, 222.1 ns after lane 0 sent the next marker
   * - lane 2 slowed to a 16 ns period
     - 609.44 ns after the change

The run counted 9 link gaps and 4 errored drops; the bench does not check
the errored-drop counter in this case.

Own checks on the ECO's layout
------------------------------

``make own_checks CHECKED=build/eco`` in the patched copy passed all 7:

- four-state reset check: 48 of 48;
- lane-skew runs ``skew_0`` and ``skew_32``: 0 errors each;
- chains: 7 of 7 (8 chains, 19,030 scan flops, the 27 spare flops off the
  chains);
- scan shift: 8 of 8 chains from two random states, and again with
  scrambled SRAMs and functional inputs;
- Gray buses: every bus met at SS, TT and FF (worst bit 267.6 ps, worst bus
  154.3 ps at SS);
- clock trees: core insertion 322.5 ps and skew 53.1 ps at SS, clock-pin
  slew at most 52.5 ps (``clock_tap_011_1``), lane insertion at most
  128.8 ps;
- final layout: 14 of 14, utilization 52.0% of the L, SLVT 3.1% (3,219 of
  103,011 cells), routing layers M2 to M7 in the database.

These equal r22's figures on release 1.1's layout.

Views of the ECO's layout
-------------------------

``make views VIEWS_INPUT=build/eco`` in the patched copy wrote
``build/release-1.2/build/flow/views``: the LEF abstract (256.824 x
223.560 um, 463 signal pins and the M7 straps of VDD and VSS), SS and FF
timing models (worst slack +4.8 ps setup at SS, +4.8 ps hold at FF), the
stand-alone SDCs (``func`` +4.8 ps and +22.9 ps, ``shift`` +4,355.7 ns and
+28.0 ps on the hand-off netlist and SPEF at SS, ``check_setup`` clean in
both), the pin order, netlist, SPEF and GDS. Every view read back.

The spare report
----------------

``scripts/spare_report.tcl`` run by hand on the ECO's final database: 979
free spares (``nand2`` 156, ``inv`` 236, the other kinds as in release 1.1),
every register within 34.7 um of a free spare gate of each kind and 61.5 um
of a free spare flop. It failed one item, ``spare_dont_touch``: the
database that ``eco/finish.tcl`` reads from the spliced DEF carries no
dont_touch flags, so the 1,067 spare gates and tie cells of the ECO's
database are not dont_touch, where release 1.1's final database has them
all (the same script passed all 6 items there). The GDS, the netlist and
sign-off are not affected. A later ECO that starts from release 1.2's
database must set dont_touch on the spares again before any repair; the
integration notes say so. The report is not among the release's own checks
and was not run by ``make release_1.2``.
