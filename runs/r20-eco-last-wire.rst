r20: the ECO's shift hold padding by the last wire, on r19's routed layout
=========================================================================

Run r19 met every sign-off check but one: hold in shift at FF, -3.7 ps at
``u_ring.in_data[5]``, a pin that the ECO's round had read at +9.6 ps before
its route and that the route then shortened (``runs/r19-clean-checkout.rst``).
The ECO now reads shift hold pins up to 30 ps over its 8 ps target with the
delay of each path's last wire, and pads a pin by that wire too where the wire
is within 30 ps and functional setup keeps 15 ps after 35 ps a delay cell
(86e7dcd). r20 is that ECO on r19's routed layout.

How it was run
--------------

The build folder is a copy of r19's (``cp -a`` after r19's sign-off, to
``/var/cache/tsmon-r20-build``), linked as the project checkout's ``build``.
At 6652554 every stage up to the detailed route kept its input hashes
(``sha256sum -c`` on each stage's hash list: only the ECO's three scripts
differed), so ``make gds`` reran the ECO, the finish and the GDS and nothing
before them. Run r21, a clean checkout of the same commit, ran beside it from
synthesis on (``nice``), so the stage times below are not those of a machine
alone.

The ECO
-------

The measure of the routed, extracted layout before the round is r19's, since
the routed database is the same:

::

  eco: before hold func FF worst -3.3 ps, 12 endpoints failing
  eco: before setup func SS worst +4.0 ps, 0 endpoints failing
  eco: before hold shift FF worst -14.5 ps, 61 endpoints failing
  eco: before hold shift SS worst -10.9 ps, 3 endpoints failing
  eco: before hold shift TT worst -11.6 ps, 5 endpoints failing

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - ECO repair session
     - 11 min
     - one round: 476 delay cells for shift hold on 405 pins (255 on 227 in
       r19), 2 of them on ``u_ring.in_data[5]`` (+9.6 ps, last wire
       23.2 ps); 520 cells added, 30 resized, 0 removed; 1,022 nets to route
       again (626 in r19); on the estimates setup +19.2 ps, functional hold
       +7.2 ps at FF
   * - ECO route
     - 39 min
     - every wire laid again from the guides, 104,927 nets; 30,490
       violations after the first pass, 0 at the end in 1 attempt
       (2,315 s, r19 3,564 s), 1,149,022 vias, peak 18.5 GB
   * - ECO check, finish and GDS
     - 10 min
     -

The ECO's extraction after its route (``flow/eco_check.tcl``):

::

  eco: hold func FF before -3.3 after +5.5 ps, 12 -> 0 endpoints, fixed
  eco: hold func SS before +21.2 after +28.1 ps, 0 -> 0 endpoints, met
  eco: output_hold func FF before +53.5 after +53.9 ps, 0 -> 0 endpoints, met
  eco: output_setup func SS before +40.1 after +34.7 ps, 0 -> 0 endpoints, met
  eco: setup func SS before +4.0 after +17.5 ps, 0 -> 0 endpoints, met
  eco: hold shift FF before -14.5 after +3.8 ps, 61 -> 0 endpoints, fixed
  eco: hold shift SS before -10.9 after +28.1 ps, 3 -> 0 endpoints, fixed
  eco: hold shift TT before -11.6 after +14.5 ps, 5 -> 0 endpoints, fixed
  eco: routed clock core_clk worst slew 53.6 ps at SS at clock_tap_011_1/A, 0 of 20974 pins over 60 ps
  eco: 0 checks still failing after 1 rounds, 1022 nets changed, and the route

The worst shift hold endpoint at FF is now the scan enable of
``u_engine.mb_multiply.product[17]`` (+3.8 ps); ``u_ring.in_data[5]`` is no
longer among the pins under the 8 ps target.

Cost: 221 delay cells more than r19 (``make final_layout``: 103,119 standard
cells without taps and fill, against 102,900), at the same 51.9% of the L.

Own checks
----------

``make -k own_checks`` from the project's checkout on this layout, beside
sign-off: all 7 passed. ``reset_check`` (48 items), ``skew_runs``
(``skew_0`` and ``skew_32``, 0 errors), ``scan_check`` (8 chains, lengths
400 400 400 400 149 5760 5760 5761), ``scan_shift`` (8 of 8 chains from
seeds 1 and 2, 0 mismatches), ``gray_bus`` (worst bit 270.8 ps and worst bus
skew 161.2 ps at SS, ``g_lane[3].u_lane.tick_sync``; every bus met at SS, TT
and FF), ``clock_tree`` and ``final_layout`` (51.9% of the L; 3,216 of
103,119 cells in SLVT, 3.1%). The clock trees:

::

  SS  core_clk  all        17308    270.3    290.4    320.9     50.5   17156  pass
  TT  core_clk  all        17308    213.2    230.6    259.0     45.8   17156  pass
  FF  core_clk  all        17308    183.6    199.7    227.3     43.7   17156  pass
  SS  scan_clk  all        19081    275.3    295.2    325.8     50.5   18929  pass
  SS  core_clk   20974 pins     53.6 ps worst     0 over  pass  clock_tap_011_1/A

Worst clock pin slew: 53.6 ps at SS, 51.4 ps at TT, 51.9 ps at FF, at the
input of ``clock_tap_011_1``. Lanes at SS: insertion 121.6 to 129.8 ps, skew
at most 24.7 ps; ring 140.1 ps, 5.6 ps.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` from the project's checkout at
3b83409 (the shift hold row taken off ``signoff/pending``), its ``build``
linked to the copy (every stage's input hashes checked equal with
``sha256sum -c`` before), ``signoff run -j 14 --record``, 83 min, with run
r21's detailed route and ECO beside it:

::

  PASS  slack        39 of 39 items passed, 2652 s
  PASS  drc          3 of 3 items passed, 1082 s
  PASS  clocks       25 of 25 items passed, 4331 s
  PASS  routing      6 of 6 items passed, 4962 s
  SIGNOFF PASS tsmon: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff/pending`` held only the project's ``placed_instances`` row.

.. list-table::
   :header-rows: 1

   * - Class
     - r19
     - r20
   * - setup at SS
     - +18.4 ps (``u_engine.op[547]`` to ``u_engine.c4_cc_state_next[0]``);
       outputs +19.4 ps (``evt_tdata[4]``)
     - +17.5 ps (``u_engine.c3_source[0]`` to
       ``u_engine.c4_since_last_low[14]``); outputs +13.3 ps
       (``evt_tdata[0]``), the worst
   * - functional hold
     - +3.1 ps at FF
     - +6.9 ps at FF (``u_reg_file.profile_quarter[98]`` to the scan input
       of ``u_reg_file.g_profile[2].mb_size[11]``), +15.5 ps at TT, +28.1 ps
       at SS
   * - shift hold
     - -3.7 ps at FF at ``u_ring.in_data[5]``
     - +6.9 ps at FF, +15.5 ps at TT, +28.1 ps at SS
   * - ``core_clk`` port skew at SS
     - 17.0 ps against 44.4 ps
     - 16.3 ps against 44.4 ps
   * - drc, routing, lvs
     - passed
     - passed (0 router violations, 1,149,022 vias)
   * - power, IR drop
     - 120.5 mW; 2.44% on VDD
     - 120.5 mW; 2.44% (17.1 mV)
   * - cells (sign-off's count of placed cells)
     -
     - 103,489; cell area 15,363 um2

``runs/signoff.csv`` was written by ``--record``. The ECO's own extraction
read the outputs at +34.7 ps, against sign-off's +13.3 ps: the ECO's check
does not apply sign-off's output budgets, so it does not stand in for them.

Views
-----

``make views BUILD=build/r20v VIEWS_INPUT=build/flow`` rebuilt the hand-off
views from this layout and read every one back (abstract and timing models
as a macro, both modes' constraints alone on the hand-off netlist and SPEF at
SS: func worst setup +13.9 ps and hold +28.1 ps, shift hold +28.1 ps; the
FF timing model's build read hold +6.9 ps; the GDS in KLayout).

What this run is not
--------------------

r20 is not a run from a clean checkout: its stages up to the detailed route
are r19's, kept by their input hashes. Run r21 is the same commit's flow from
a fresh clone with an empty build folder.
