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
