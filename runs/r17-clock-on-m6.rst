r17: clock and critical nets on M6 and M7
=========================================

Run r16 missed four classes: clock slew, insertion and port skew under one
slow leaf, setup by 32.5 ps at SS on one endpoint, and shift hold by 2.5 ps at
FF. Three of them had one cause. The global router put the clock trunk and tap
nets on M4 and M5 and the scan clock's route to the lanes on M3 (263 um of
36 ohm/um), and the long data nets of the worst paths lost what the estimate
could not see on the thin layers. r17 routes the clock nets and the most
critical tenth of the signal nets on M6 and M7, builds the tree for that, and
sizes up the slow drivers of near-critical paths at global route.

Synthesis and placement are r15's (``build/r16``'s ``scanned.odb``, whose
input hashes are unchanged at every later commit). The tree stage ran with
``make BUILD=build/r17 droute`` at 41271c0, global and detailed routing at
3124484 (the files of the tree stage are the same at both). The ECO ran at
ad519e3 and, after a fix, at 36174b3, each time from a copy of
``flow/eco.tcl`` whose stop on clock slew was turned into a warning (see
below).

Causes
------

Global routing with ``-resistance_aware -critical_nets_percentage 10``, tried
on r16's ``cts.odb`` and judged on its own estimates:

.. list-table::
   :header-rows: 1

   * - Global route of r16's tree
     - Stock layer assignment
     - Resistance-aware
   * - trunk and tap guides on M6 and M7
     - 8%
     - 80%
   * - ``core_clk`` arrivals at SS
     - 307.0 to 403.0 ps
     - 289.7 to 340.1 ps
   * - setup at SS before repair
     - -204.1 ps (TNS -18.1 ns)
     - -29.0 ps (TNS -2.2 ns)
   * - run time of ``global_route``
     - 253 s
     - 495 s

The tree built on M6 estimates of r16's tree gave 288.0 to 336.4 ps at SS,
within 4 ps of the resistance-aware global route, where M5 estimates had
given 357.2 ps. The scan clock's route nets were signal nets, so the router
kept them off the clock layers: they are now clock nets under the trunk rule.
The setup loss to the extracted wires is traced in
``runs/r16-correlation.rst``: weak drivers with slow edges on long M6 nets
whose coupling is above the layer's mean.

Tree trials
-----------

Trees built on r15's placement before repair, wires estimated on M6, latest
``core_clk`` sink at SS:

.. list-table::
   :header-rows: 1

   * - Trial
     - Trunk span, head span
     - Latest (ps)
     - Skew (ps)
     - Worst slew (ps)
     - ``scan_clk`` insertion, skew (ps)
   * - A
     - 90, 50 (r16's)
     - 336.4
     - 48.4
     - 53.8
     - 337.7, 49.9
   * - B
     - 130, 70; lanes 50
     - 307.8
     - 44.4
     - 59.7
     - 329.8, 70.3
   * - C
     - 115, 70; scan route 100
     - 307.8
     - 44.4
     - 59.7 (``clock_trunk_0/A``)
     - 309.9, 49.0
   * - D
     - 100, 70; scan route 100
     - 324.9
     - 47.4
     - 56.5
     - 330.0, 47.4

D was taken: it keeps 25 ps of the 350 ps limit on the estimates, and the
trunk segment of C, whose 59.7 ps edge left no room for routing, gets its
repeater back. A tap weight of 500 registers instead of 1,100 (48 taps
instead of 32) took the latest sink to 330.7 ps and was not used.

Global and detailed routing
---------------------------

::

  global route:
  worst slack max -30.8
  tns max -2745.5
  worst slack min 0.7
  global route: 124 slow drivers upsized
  global route after repair:
  worst slack max 13.0
  tns max 0.0
  worst slack min 9.5

Global routing left no overflow (1,021,934 um, 23.3% of the resources, M7 at
6.0%). Detailed routing ended with no violation after 43 min at 12 threads
(833,254 um, 1,146,215 vias). Stage times: tree and repairs 15 min, global
route 41 min, detailed route 43 min.

Correlation
-----------

``scripts/correlation.tcl`` on the routed database and its extraction, worst
300 endpoints at SS (change is extracted minus estimate):

.. list-table::
   :header-rows: 1

   * - Estimate
     - r16 worst change
     - r16 losing over 20 ps
     - r17 worst change
     - r17 mean change
     - r17 losing over 20 ps
   * - placement
     - -98.7
     - 118
     - -48.5
     - +4.8
     - 24
   * - global route
     - -52.1
     - 15
     - -28.7
     - +8.3
     - 2
   * - extracted worst slack
     - -31.8
     -
     - +6.1
     -
     -

Clocks on the routed wires
--------------------------

``make clock_tree``'s report at SS on the routed database before the ECO:
``core_clk`` 268.3 to 311.1 ps (skew 42.9 ps), ``scan_clk`` 270.3 to 316.4 ps
(46.1 ps), lanes at most 127.7 ps, ``ring_clk`` 140.0 ps. Four branch inputs
on the net of ``clock_tap_001_0`` reached 62.7 to 64.7 ps of slew: that tap
drives 16 branches (37.6 fF of pins and 16.8 fF of wire, up to 1.0 kohm from
the driver in the extraction). Every other clock pin stays at or under 47.7 ps
outside the core tree.

ECO
---

The ECO's first check found the four pins over 60 ps and would have stopped.
To measure the rest of the run, the ECO ran from a copy with that stop turned
into a warning; the run is therefore not a flow result, and the tree gets a
fanout limit for the next run (below).

The first attempt stopped after its repair round:
``eco: round 1 changed clock net clock_leaf_111_1_6_3_net``. The repair had
swapped the threshold voltage of a register on that leaf, which changed the
net's signature but none of its pins; the check now compares the pins of a
clock net only. The second attempt measured the routed database first:

::

  eco: before hold func FF worst -2.8 ps, 2 endpoints failing
  eco: before hold func SS worst +22.9 ps, 0 endpoints failing
  eco: before setup func SS worst +6.1 ps, 0 endpoints failing
  eco: before hold shift FF worst -8.3 ps, 25 endpoints failing
  eco: before hold shift SS worst +13.2 ps, 0 endpoints failing
  eco: before hold shift TT worst +4.3 ps, 0 endpoints failing
  eco: clock core_clk worst slew 64.7 ps at SS at clock_branch_001_0_2/A, 4 of 20924 pins over 60 ps
  eco: clock scan_clk worst slew 64.7 ps at SS at clock_branch_001_0_2/A, 4 of 23121 pins over 60 ps

Round 1 put 188 delay cells on the shift-mode pins under the 8 ps target,
added 227 cells and resized 10 in all, and read setup +15.9 ps and hold
+5.2 ps at FF on its estimates. The full detailed route followed.

The full route took 38 min at 12 threads with no violation (peak 22.1 GB in
the session), and the ECO's own extraction then read:

::

  eco: hold func FF before -2.8 after +1.7 ps, 2 -> 0 endpoints, fixed
  eco: hold func SS before +22.9 after +28.5 ps, 0 -> 0 endpoints, met
  eco: setup func SS before +6.1 after +10.4 ps, 0 -> 0 endpoints, met
  eco: hold shift FF before -8.3 after +1.7 ps, 25 -> 0 endpoints, fixed
  eco: hold shift SS before +13.2 after +21.8 ps, 0 -> 0 endpoints, met
  eco: hold shift TT before +4.3 after +14.8 ps, 0 -> 0 endpoints, met
  eco: routed clock core_clk worst slew 64.3 ps at SS at clock_branch_001_0_2/A, 4 of 20924 pins over 60 ps
  eco: 0 checks still failing after 1 rounds and the route

The shift hold target of 8 ps cost 188 delay cells on the pins under it, for
25 endpoints that failed. No second round ran, since nothing failed after the
first on its estimates. The incremental detailed route was not used: on run
r16's database it passed 24 GB a fifth into its first pass, so the ECO routes
every net again once after its rounds.

Finish and the tree stage run again by mistake
----------------------------------------------

To let make take the ECO's database, ``make build/r17/eco.sha`` was run after
the clock tree script had gained its fanout limit (8739559). make therefore
ran the tree stage again before it was stopped in global routing: it replaced
``build/r17/cts.odb`` and the chain list of the tree stage
(``reports/scan_chains_cts.txt``) with those of the new tree. The routed
databases (``routed.odb``, ``eco.odb``) were not touched. Finish and GDS then
ran directly (``flow/finish.tcl`` and ``flow/gds.sh`` with
``FLOW_BUILD=build/r17``), not through make. The tree stage of 41271c0 ran
again into ``build/r17cts`` to give back the chain list of r17's tree.
Its chain list is identical to the chains traced on ``final.odb`` from each
scan-in buffer through the SI pins to its scan-out buffer, and it replaced the
overwritten list before the scan checks.

Own checks on the final layout
------------------------------

Run from ``/work/main`` with the commands of the Makefile's recipes, not
through make (see above), on ``final.odb`` and ``final.spef``:

.. list-table::
   :header-rows: 1

   * - Check
     - r16
     - r17
   * - ``clock_tree``
     - FAIL: ``core_clk`` 370.0 ps and 89.8 ps at SS, 9 pins over 60 ps
     - FAIL on slew only: 4 pins up to 64.3 ps at SS (1 at TT, 2 at FF), all
       on ``clock_tap_001_0``'s net. ``core_clk`` 267.8 to 313.8 ps (46.0 ps)
       at SS, 211.7 to 252.5 ps at TT, 182.6 to 223.5 ps at FF;
       ``scan_clk`` 319.0 ps and 49.4 ps at SS
   * - ``gray_bus``
     - PASS, worst bit 282.7 ps
     - PASS at SS, TT and FF, worst bit 266.2 ps, worst bus 157.7 ps
   * - ``final_layout``
     - PASS, 52.1%, 3.4% SLVT
     - PASS, 51.9% of the L, 3.2% SLVT (3,301 of 102,732 cells)
   * - ``scan_check``, ``scan_shift``
     - PASS
     - PASS, 8 chains in order, shifted from two random states
   * - ``reset_check``, ``skew_runs``
     - PASS
     - PASS (48 checks; ``skew_0`` and ``skew_32`` with 0 errors)

Layout checks after the ECO's route
-----------------------------------

Sign-off's ``lvs`` and ``drc`` failed on the GDS. Two causes:

- KLayout's DEF reader joined 26 paths on M2 ("Joining path (or parts of it)
  because of short-edged begin or end segments" in ``gds.log``, none in
  r16's): each ends in a segment of 3 nm with no extension that the router
  wrote at a via. Sign-off found 23 database shapes missing from the GDS
  (``gds/wires``). ``flow/gds_stubs.py`` draws those ends back into the GDS,
  48 in r17, and ``signoff run --only lvs`` on the patched GDS then passed
  7 of 7 (281 s).
- The deck flagged rules that r16 never broke, in 120 of the 598 windows:
  ``V1.M2.EN.2`` (28,698), ``M3.S.6`` (2,106), ``M2.S.6`` (308),
  ``V1.S.3`` (9), ``M4.S.2`` (2) and ``M7.W.3`` (2). At the first
  ``V1.M2.EN.2`` marker the GDS holds only the M2 pads of a V1 and a V2 cut
  stacked at one point (28 by 18 nm), with no M2 wire. The ECO's database
  writes its wires as chained paths, with 35,422 places where a VIA23
  directly follows a VIA12, while the detailed-route stage's ``routed.odb``
  of the same run, written to DEF the same way, holds none and keeps every
  segment apart, as r16's final layout did. The ECO's full route ran in the
  session of its incremental global route, where the stage's route ran from
  the guides in a session of its own; that this difference causes the stacks
  is a guess that no run has tested. The deck was not run on ``routed.odb``.

Sign-off
--------

``signoff run build/r17/tsmon.toml -j 12 --record`` from the checkout of
773bc71 (104 min) ended ``SIGNOFF FAIL``, 25 checks passed, with ``routing``,
``drc`` and ``lvs`` failed:

::

  PASS  slack        39 of 39 items passed, 2849 s
  PASS  clocks       25 of 25 items passed, 4641 s
  PASS  electrical   13 of 13 items passed, 2842 s
  PASS  ir           2 of 2 items passed, 5354 s
  FAIL  lvs          6 of 7 items passed, 653 s
  FAIL  drc          2 of 9 items passed, 1191 s
  FAIL  routing      5 of 21 items passed, 6245 s
  figures: ... power_mw=120.4 period_ns=0.8888 setup_slack_ns=0.010407 hold_slack_ns=0.003176 timed_endpoints=79325 ...

.. list-table::
   :header-rows: 1

   * - Class
     - r16 sign-off
     - r17 sign-off
   * - setup, SS
     - -32.5 ps on 1 endpoint
     - +10.4 ps
   * - hold, every mode and corner
     - shift -2.5 ps at FF on 5 endpoints
     - +3.2 ps
   * - ``clocks`` (port skew and the rest)
     - ``core_clk`` port skew 55.5 ps against 44.4 ps
     - 25 of 25 passed
   * - ``make clock_tree``
     - insertion 370.0 ps, skew 89.8 ps, 9 pins over 60 ps at SS
     - insertion 313.8 ps, skew 46.0 ps; 4 pins up to 64.3 ps at SS
   * - ``routing``, ``drc``, ``lvs``
     - passed
     - failed, see below

The ``routing`` check found router-rule violations in the ECO's database
that its own router report did not hold: 22,812 ``Min_Area`` on M2,
corner spacing on M2 to M7 (919, 6,999, 1,649, 220, 45 and 38) and a few
end-of-line rules on M3 and M4. They match the ``drc`` markers: the M2 pads
of stacked V1 and V2 cuts carry no patch. The ECO's full route has to be
repaired before its layout can pass, and the first thing to try is the
detailed-route stage's own session (``flow/droute.tcl``) on the ECO's
database and guides.
