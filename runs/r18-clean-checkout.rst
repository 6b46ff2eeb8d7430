r18: the flow from a clean checkout, and the ECO's route in sessions of its own
================================================================================

Run r17 ended with three classes of sign-off misses after its ECO (routing,
drc and lvs), and one clock tap whose branch inputs were over the slew limit.
r18 is the first run of the whole flow from a clean clone since then, with
the tree's fanout limit, the M7 trunk width of 2.5 times the minimum and the
ECO's new route.

The clone (``/var/cache/tsmon-r18``, build folder ``build/flow``) ran
``make droute`` at 9d7dfd2 and was then brought to dc5fb4b, whose changes
after 9d7dfd2 touch only the ECO's scripts, the CI targets and the README, so
every stage before the ECO kept its input hashes. ``make signoff
SIGNOFF_FLAGS=--record`` went on from there. The ECO stopped on clock slew as
it should (below), so it ran again from the clone with that stop turned into
a warning, and ``signoff/pending`` in the clone was brought to fc2aee5 before
sign-off. The run is therefore not a release candidate.

The ECO's route
---------------

r17's ECO routed every net in the session of its repair rounds and wrote its
database after extracting it. Extraction drops the router's patches from the
wires, which ``flow/finish.tcl`` had already noted for the final database.
Sign-off's routing check on r17's ``eco_route.odb``, written before
extraction, found nothing; on its ``eco.odb`` it found 22,812 M2 minimum-area
misses and the bare V1 and V2 stacks that drc flagged.

The ECO now ends its repair session with the database and its guides
(``eco_groute.odb``), routes it in a session of its own
(``flow/eco_route.tcl``, as the detailed-route stage does), and writes
``eco.odb`` before extracting it (``flow/eco_check.tcl``). Tried first on
r17's ECO database, all wires removed and routed again from their guides at
8 threads (``build/ecort``):

::

  eco_route: detailed route took 4229 s in 1 attempts, 0 routing violations
  eco_route: peak memory 18.0 GB
  eco: routed setup func SS worst +10.4 ps, 0 endpoints failing
  eco: routed hold func FF worst +1.7 ps, 0 endpoints failing
  eco: routed hold shift FF worst +1.7 ps, 0 endpoints failing

The slack equals r17's ECO to the tenth of a picosecond. After finish and GDS,
``signoff run --only routing,drc`` on it: routing passed every rule; drc found
only ``M7.W.3`` twice, at the M7 trunk width of twice the minimum, which r18
already has at 2.5 times.

Stages
------

Stage times from the clone's file dates. The route trial above (8 threads)
ran beside placement, the tree and global routing, and a CI run and the
trial's DRC beside the ECO's route, so the times are longer than the run
alone would take:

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
     - 18 min
     - as r15 (final placement area 18,076 um2)
   * - tree and repairs
     - 16 min
     - latest ``core_clk`` sink 323.3 ps at SS on the estimates; setup +0.2 ps
   * - global route
     - 36 min
     - no overflow; -27.6 ps before repair, +20.1 ps after, 111 drivers upsized
   * - detailed route
     - 58 min
     - 0 violations, 830,655 um, 1,146,286 vias, peak 18.8 GB
   * - ECO repair session
     - 17 min
     - one round: 201 shift delay cells, 240 cells added, 5 resized
   * - ECO route
     - 65 min
     - 0 violations, peak 18.9 GB

The ECO's measure of the routed, extracted database before its round:

::

  eco: before hold func FF worst -5.0 ps, 22 endpoints failing
  eco: before setup func SS worst +13.1 ps, 0 endpoints failing
  eco: before hold shift FF worst -6.8 ps, 45 endpoints failing
  eco: before hold shift TT worst +4.3 ps, 0 endpoints failing
  eco: clock core_clk worst slew 65.4 ps at SS at clock_branch_001_4_0/A, 5 of 20926 pins over 60 ps
  eco: clock scan_clk worst slew 65.4 ps at SS at clock_branch_001_4_0/A, 5 of 23123 pins over 60 ps

Clock slew
----------

The fanout limit took the tap that r17 missed (``clock_tap_001_0``) from 16
branches to 8, and its branch inputs to 27.5 ps. The five pins over the limit
now hang on ``clock_tap_001_4``, a BUFx24 driving 9 branches up to 50.6 um
away on a net with no non-default rule, 47.3 um of it on M6 and 29.1 um on
M7. The tree's M6 estimate of that net gives 48.8 ps at its worst branch
input; the routed, extracted net gives 65.4 ps. ``clock_tap_001_3`` (47.9 to
55.4 ps) and ``clock_tap_100_1`` (35.2 to 52.1 ps) lose as much, while taps
whose branches lie within about 35 um lose under 5 ps. So the far spread of a
tap, not its fanout or its layers, is what the estimate misses.

The ECO's extraction after its route (``flow/eco_check.tcl``):

::

  eco: hold func FF before -5.0 after +3.1 ps, 22 -> 0 endpoints, fixed
  eco: setup func SS before +13.1 after +10.2 ps, 0 -> 0 endpoints, met
  eco: hold shift FF before -6.8 after +3.1 ps, 45 -> 0 endpoints, fixed
  eco: hold shift TT before +4.3 after +15.2 ps, 0 -> 0 endpoints, met
  eco: routed clock core_clk worst slew 63.8 ps at SS at clock_branch_001_4_0/A, 5 of 20926 pins over 60 ps
  eco: 0 checks still failing after 1 rounds, 438 nets changed, and the route

The round put 201 delay cells on the shift-mode hold pins under the 8 ps
target, and every shift hold endpoint met at SS, TT and FF after the route.

Cause in the tree, and the change for the next run
--------------------------------------------------

Per tap, the tree's own figure (before legalization), the M6 estimate on
``cts.odb`` and the extracted figure on ``routed.odb``, worst branch input at
SS:

.. list-table::
   :header-rows: 1

   * - Tap
     - Branches
     - Tree (ps)
     - Estimate (ps)
     - Routed (ps)
   * - ``clock_tap_001_4``
     - 9
     - 40.1
     - 48.8
     - 65.4
   * - ``clock_tap_001_3``
     - 9
     - 39.0
     - 47.9
     - 55.4
   * - ``clock_tap_100_1``
     - 8
     - 34.4
     - 35.2
     - 52.1
   * - ``clock_tap_011_1``
     - 8
     - 43.3
     - 43.1
     - 47.4

The groups of ``clock_tap_001_3`` and ``clock_tap_001_4`` each span the engine
channels on both sides of two fill banks, and each tap was built at its
group's centre, in the 2 um gap between the banks, where no row runs.
Legalization moved each one about 20 um into one channel, 42 um of wire from
six branches in the other, and the routed net of ``clock_tap_001_4`` crosses
the banks with 1,912 ohm in all (about 23 ohm/um against the 11.9 ohm/um of
the M6 estimate, through its via stacks and short lower-layer runs).

``flow/clock_tree.tcl`` now splits a group whose centre is more than 10 um
from every row, and, once the core taps stand, splits a tap whose slowest
branch input is over 43 ps on the estimates (60 ps less the 17 ps that
routing added in r18) at the widest gap between its loads. Tree-only trial on
a copy of r18's ``scanned.odb``, estimates (``make clock_tree`` with
``ESTIMATE=1``):

.. list-table::
   :header-rows: 1

   * - Tree
     - ``core_clk`` at SS, min / max / skew (ps)
     - Worst clock pin slew, SS / TT / FF (ps)
     - Worst tap branch input (ps)
     - Taps
   * - r18
     - 277.5 / 324.9 / 47.4
     - 56.5 / 50.5 / 49.6
     - 48.8
     - 33
   * - with the change
     - 281.7 / 326.6 / 44.9
     - 50.9 / 41.6 / 40.5
     - 40.7
     - 37

``scan_clk`` went from 330.0 to 331.7 ps at SS with skew 44.9 ps. The change
has not been routed. Setup before the tree stage's repair moved from -99.2 to
-112.5 ps, and the latest sink now hangs behind a repeater ahead of its tap.

DRC marker beside a clock gate
------------------------------

Sign-off's ``drc`` found one ``V1.S.2`` marker at (136.62, 213.74), the same
spot as on r17's ``routed.odb``, since both runs have the same placement. The
router's VIA12 at (136.629, 213.759) lies 4 nm across and 18 nm up from a V1
cut inside the layout of ``u_reg_file.g_rule[18].u_target_gate.gate``
(ICGx8DC_ASAP7_75t_SL at 136.350, 213.570, its cut at 0.248, 0.144 in the
cell). That cut is the end cut of the clock gate's CLK pin, and the router's
via sits on the pin's M1 finger beside it. (An earlier version of this record
said that the cell's abstract hid the cut; the abstract shows it, as a pin
cut.) V1.S.2 asks 23 nm corner to corner between two V1 cuts with M2
end-caps; the tech LEF gives the router 18 nm, and the router does not space a
via from its own pin's cuts. A probe of this run's whole GDS (router V1 cuts
against cell V1 cuts, corner to corner) found three such places under 23 nm,
at 18.4, 20.6 and 20.6 nm, all at ICGx8DC CLK end cuts, and none at another
master; sign-off's sampled windows held one of them. It stands in
``signoff/pending`` until a run routes with the fix (``flow/cut_keepout.tcl``,
3469bb5).

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` in the clone (``signoff run -j 14
--record``, 141 min, with the route trial's DRC, a CI run and the project's
own checks beside it in parts):

::

  FAIL  drc          3 of 4 items passed, 1973 s
        fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances—both with a 5 nm M2 end-cap : 23nm' at (136.62, 213.74) in tsmon; stock blocks have none
  PASS  lvs          7 of 7 items passed, 1140 s
  PASS  slack        39 of 39 items passed, 5466 s
  PASS  clocks       25 of 25 items passed, 8170 s
  PASS  routing      6 of 6 items passed, 8442 s
  SIGNOFF FAIL tsmon (not signed off): 26 passed; failed: drc; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` was not applicable because the clone lies outside the project's
folder, where the locked limits are found. Before and after, against r17's
sign-off:

.. list-table::
   :header-rows: 1

   * - Class
     - r17
     - r18
   * - setup at SS
     - +10.4 ps
     - +10.2 ps (``u_engine.c3_source[1]`` to ``u_engine.c4_mb[1]``)
   * - hold, every mode and corner
     - +3.2 ps
     - +1.9 ps (shift at FF, ``rx_data1[61]``)
   * - ``core_clk`` port skew at SS
     - passed
     - 18.0 ps against 44.4 ps
   * - routing
     - 22,812 M2 minimum-area misses and about 9,900 corner spacings
     - passed
   * - drc
     - V1.M2.EN.2 28,698 and five other rules
     - V1.S.2 1
   * - lvs
     - 23 wire ends missing from the GDS
     - passed
   * - power, IR drop
     - 120.4 mW, passed
     - 120.4 mW; 2.44% on VDD, 2.32% on VSS

Own checks
----------

``make -k own_checks`` in the clone on the final layout: ``reset_check``,
``skew_runs`` (``skew_0``, ``skew_32``), ``scan_check``, ``scan_shift``
(8 chains from two random states), ``gray_bus`` (worst bit 264.6 ps, worst
bus 164.1 ps at SS, every bus met at SS, TT and FF) and ``final_layout``
(51.9% of the L, 3.5% SLVT) passed. ``clock_tree`` failed on slew alone:

::

  core_clk  all        17308    269.5    288.3    313.9     44.3   17156  pass
  scan_clk  all        19081    269.0    292.8    318.7     49.7   18929  pass
  core_clk   20926 pins     63.8 ps worst     5 over  FAIL  clock_branch_001_4_0/A

The same five pins are over at TT (62.2 ps) and FF (64.6 ps). The hand-off
views were rebuilt from this layout (``make views BUILD=build/r18v
VIEWS_INPUT=...``) and every view was read back.

What was not done
-----------------

The tree change above was not routed, and the ``V1.S.2`` marker had no fix in
the flow at the end of this run. ``signoff run --release`` was not run, since sign-off failed.
