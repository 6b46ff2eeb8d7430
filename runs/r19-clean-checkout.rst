r19: the split tree and the V1 keep-outs, from a clean checkout
================================================================

Run r18 met setup, hold, clocks, routing and lvs in sign-off, and missed drc
on one ``V1.S.2`` marker and the project's clock-pin slew at five pins of one
tap. r19 is the whole flow from a fresh clone with the fixes for both: the
tree that splits a group standing off the rows and a tap over 43 ps on its
estimates (4225fff, d185ead), and V1 keep-outs at the clock gate's cuts for
the detailed route and the ECO's route (``flow/cut_keepout.tcl``, 3469bb5).

The clone (``/var/cache/tsmon-r19``, build folder ``build/flow``, a link to
``/var/cache/tsmon-r19-build``) ran ``make groute`` at 8d6a85b and was brought
to 3469bb5 before global routing ended. The changes between the two touch only
``flow/droute.tcl``, ``flow/eco_route.tcl``, the new ``flow/cut_keepout.tcl``,
the hash lists of those two stages in the Makefile and ``signoff/pending``, so
every stage up to global routing kept its input hashes, and ``make gds`` went
on from there at 3469bb5. Nothing was changed by hand in the clone.

Keep-out trial
--------------

``flow/droute.tcl`` with the keep-outs was tried first on r18's
``groute.odb`` (build ``/var/cache/kotrial``, 12 threads, beside r19's
placement, tree and global route): 2,280 keep-outs on 120 clock gates,
29,752 violations after the first pass against r18's 29,750, 0 at the end,
1,146,289 vias against r18's 1,146,286, 57 min, peak 18.8 GB. A probe of the
routed database (each VIA12 cut on a net of a clock gate against that gate's
V1 cuts, corner to corner) found r18's three places under 23 nm on r18's
``routed.odb`` and none under 27 nm on the trial's.

Stages
------

Stage times from the clone's file dates. The keep-out trial ran beside the
tree and global routing, so those two took longer than alone:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 4 min
     -
   * - floorplan
     - 1 min
     -
   * - placement and scan stitching
     - 19 min
     - as r18
   * - tree and repairs
     - 28 min
     - 2 taps split (``clock_tap_000_2`` at 49.5 ps, ``clock_tap_011_1`` at
       43.3 ps), 37 taps; setup -112.5 ps before repair, +0.1 ps after
   * - global route
     - 44 min
     - no overflow; -30.5 ps before repair, +17.3 ps after, 124 drivers
       upsized
   * - detailed route
     - 63 min
     - 0 violations, 1,146,301 vias, peak 19.0 GB; the probe found no router
       cut under 27 nm of a clock gate's cut

The tree on the estimates of ``groute.odb`` (``scripts/clock_report.tcl``
with ``ESTIMATE=1``): ``core_clk`` 281.9 to 326.9 ps at SS, skew 45.0 ps,
worst clock pin slew 50.9 ps. The ECO's measure of the routed, extracted
database before its round:

::

  eco: before hold func FF worst -3.3 ps, 12 endpoints failing
  eco: before setup func SS worst +4.0 ps, 0 endpoints failing
  eco: before hold shift FF worst -14.5 ps, 61 endpoints failing
  eco: before hold shift SS worst -10.9 ps, 3 endpoints failing
  eco: before hold shift TT worst -11.6 ps, 5 endpoints failing
  eco: clock core_clk worst slew 53.6 ps at SS at clock_tap_011_1/A, 0 of 20974 pins over 60 ps
  eco: clock scan_clk worst slew 53.6 ps at SS at clock_tap_011_1/A, 0 of 23175 pins over 60 ps

Against r18 (65.4 ps routed at ``clock_branch_001_4_0/A``), the worst routed
clock pin is now 53.6 ps, and no pin is over 60 ps, so the ECO's stop on
clock slew did not fire.

The ECO
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - ECO repair session
     - 19 min
     - one round: 255 shift delay cells, 301 cells added, 30 resized;
       0 functional endpoints failing on the estimates, setup +19.2 ps
   * - ECO route
     - 62 min
     - every wire removed and laid again from the guides: 104,708 nets,
       0 violations in 1 attempt, 1,148,007 vias, peak 18.9 GB; the probe
       found no router cut under 27 nm of a clock gate's cut
   * - ECO check, finish and GDS
     - 13 min
     -

The ECO's extraction after its route (``flow/eco_check.tcl``):

::

  eco: hold func FF before -3.3 after +0.6 ps, 12 -> 0 endpoints, fixed
  eco: setup func SS before +4.0 after +18.4 ps, 0 -> 0 endpoints, met
  eco: hold shift FF before -14.5 after -3.7 ps, 61 -> 1 endpoints, still failing
  eco: hold shift SS before -10.9 after +12.3 ps, 3 -> 0 endpoints, fixed
  eco: hold shift TT before -11.6 after +4.1 ps, 5 -> 0 endpoints, fixed
  eco: routed clock core_clk worst slew 54.0 ps at SS at clock_tap_011_1/A, 0 of 20974 pins over 60 ps
  eco: 1 checks still failing after 1 rounds, 626 nets changed, and the route

The one shift hold endpoint left is ``u_ring.in_data[5]$_DFF_P_/D`` at
-3.7 ps at FF. The round's list of shift hold pins under its 8 ps target,
read before the route, did not name it (its neighbours ``in_data[6]`` at
+7.4 ps and ``in_data[4]`` at +0.5 ps got one delay cell each), so it fell
below zero when the route laid every wire again. The ECO repairs before its
one route and only measures after it, so nothing in the run could mend it.

V1 cuts on the whole layout
---------------------------

The same probe as on r18's GDS (every router V1 cut against every cell V1
cut, corner to corner, on ``final.gds``) found no pair under 23 nm, against
three on r18.

Cause of the shift hold miss, and the change for the next run
-------------------------------------------------------------

``u_ring.in_data[5]`` in shift at FF, read with OpenSTA on this run's
``routed.odb`` with the ECO's SPEF and on ``final.odb`` with ``final.spef``
(``report_checks -path_delay min``): the data comes from ``ring_in_data[5]``
through the hold buffer ``hold5125`` and the port buffer ``input393``, whose
net to the register is long. Before the ECO that net had 15.0 fF, 82.8 ps of
slew at the register and 23.5 ps of wire delay; after the ECO's route it has
10.3 fF, 50.6 ps and 13.4 ps. The slack goes from +10.1 ps to -3.1 ps on
``final.spef`` (-3.7 ps in the ECO's own extraction): the data arrives 9.2 ps
earlier, the clock 2.2 ps later, and the register's hold time grows by 1.8 ps
with the sharper slew.

The ECO now reads shift hold pins up to 30 ps over the 8 ps target, with the
delay of each path's last wire, and pads a pin by that wire as well, where
the wire is within those 30 ps and the pin's functional setup keeps the 15 ps
setup margin after 35 ps a delay cell (``flow/eco_shift.tcl``,
``flow/eco.tcl``, ``flow/eco_slack.tcl``). The first try padded every such
wire and stopped in the repairs with RSZ-3006: a delay cell is dont_touch, and
the repairs wanted to buffer the 40.3 ps wire of ``scan_in_buffered_5`` ahead
of one. With the window, the repair session on this run's routed database
(build ``/var/cache/ecotrial``) put 476 delay cells on 405 pins, against 255
on 227 in the run, 2 of them on ``u_ring.in_data[5]`` (+9.6 ps before, last
wire 23.2 ps); 520 cells added, 30 resized; on the estimates setup +19.2 ps
and functional hold +7.2 ps at FF, as in the run. It has not been routed.

Own checks
----------

``make -k own_checks`` from the project's checkout on this layout (its
``build`` linked to the clone's build folder, every stage hash equal), beside
sign-off: ``reset_check``, ``skew_runs`` (``skew_0`` and ``skew_32``, 0
errors), ``scan_check``, ``scan_shift`` (8 chains from two random states),
``gray_bus`` (worst bit 267.9 ps and worst bus 158.2 ps at SS, every bus met
at SS, TT and FF), ``clock_tree`` and ``final_layout`` (51.9% of the L, 3,217
of 102,900 cells in SLVT, 3.1%) passed. The clock trees at SS:

::

  core_clk  all        17308    271.0    291.0    322.2     51.2   17156  pass
  scan_clk  all        19081    275.8    295.8    327.0     51.2   18929  pass
  core_clk   20974 pins     54.0 ps worst     0 over  pass  clock_tap_011_1/A

Worst clock pin slew: 54.0 ps at SS, 51.8 ps at TT, 52.4 ps at FF, all at
the input of ``clock_tap_011_1``.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` from the project's checkout at
72dc06e, its ``build`` linked to the clone's build folder (every stage's
input hashes were checked equal with ``sha256sum -c`` before), so that
``lock`` could run (``signoff run -j 14 --record``, 109 min, with the own
checks, a CI run, the ECO trial and the views beside it in parts). A first
try with ``--record --release`` together was refused by sign-off ("CI and
releases compare figures with the record; write it in a run of your own").

::

  OPEN  slack        38 of 39 items passed, 3613 s
        fail hold/shift/FF: -0.0037 ns (at least 0), ring_in_data[5] to u_ring.in_data[5]$_DFF_P_/D; 1 of 39481 endpoints miss, by 0.0037 ns in all
  PASS  drc          3 of 3 items passed, 4736 s
  PASS  clocks       25 of 25 items passed, 5827 s
  PASS  routing      6 of 6 items passed, 6522 s
  SIGNOFF OPEN tsmon (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Against r18's sign-off:

.. list-table::
   :header-rows: 1

   * - Class
     - r18
     - r19
   * - setup at SS
     - +10.2 ps
     - +18.4 ps (``u_engine.op[547]`` to ``u_engine.c4_cc_state_next[0]``)
   * - functional hold
     - met
     - +3.1 ps at FF (``u_engine.write_fill[84]`` to a fill bank's ``wd_in[84]``)
   * - shift hold
     - +1.9 ps at FF
     - -3.7 ps at FF, +4.2 ps at TT, +11.7 ps at SS, all at ``u_ring.in_data[5]``
   * - ``core_clk`` port skew at SS
     - 18.0 ps against 44.4 ps
     - 17.0 ps against 44.4 ps
   * - drc
     - V1.S.2 1
     - passed
   * - routing, lvs, lock
     - passed, passed, N/A
     - passed
   * - power, IR drop
     - 120.4 mW; 2.44% on VDD, 2.32% on VSS
     - 120.5 mW; 2.44% on VDD, 2.32% on VSS

``runs/signoff.csv`` was written by ``--record``. ``signoff run --release``
was not run, since an item is open.

Views
-----

``make views BUILD=build/r19v VIEWS_INPUT=build/flow`` rebuilt the hand-off
views from this layout and read every one back (abstract and timing models
as a macro, both modes' constraints alone on the hand-off netlist and SPEF at
SS: func worst setup +18.4 ps and hold +30.4 ps, shift hold +11.5 ps; the GDS
in KLayout).

What was not done
-----------------

The ECO change for the shift hold miss was tried only up to the ECO's repair
session; no run has routed it. ``signoff run --release`` was not run.
