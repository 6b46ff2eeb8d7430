r16: the row cut under the notch, ECO repairs for clock slew and shift hold
===========================================================================

Synthesis and placement ran at a5cad5a (the floorplan that ends the row under
the notch) in ``build/r15``; their inputs are unchanged at every later commit:
``build/r16`` is a copy of it, whose floorplan stage ran again at 07e25d8 and
gave a database with the same SHA-256 as r15's. The tree and every later
stage ran with ``make BUILD=build/r16 gds`` from a checkout of 4b1a67f.

Tree stage: three attempts
--------------------------

The tree stage ran three times before the one that stands; the first two were
stopped there, and the third failed.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Outcome
   * - 07e25d8
     - split every level's group whose centre lies on an SRAM or its halo
     - 80 taps and 314 branches (32 and 250 without it); latest branch 372.5 ps
       against 357.2 ps, ``scan_clk`` insertion 363.8 ps against 354.2 ps
       (estimates): rejected, reverted in 70b8bf0
   * - the same, taps only, when the group straddles an SRAM
     - run beside the next one, not committed
     - 78 taps, latest branch 372.5 ps, ``scan_clk`` 363.8 ps: rejected
   * - 59c5931 (shift hold margin 30 ps of 1947249)
     - the tree of 17c280d; shift hold repair with 30 ps of margin
     - the shift repair found 23,605 endpoints under 30 ps and stopped with
       RSZ-0060 after 22,021 buffers; the margin went back to 10 ps (4b1a67f)
   * - 4b1a67f
     - the tree of 17c280d, shift margin 10 ps
     - 32 taps, 18 gate taps, 250 branches, 1,317 leaves; 61 branches, 323.0
       to 350.6 ps after balancing against the latest at 357.2 ps;
       ``scan_clk`` skew 50.2 ps and insertion 354.2 ps (estimates); setup
       -73.9 ps before repair, 0.0 after; shift repair 712 hold buffers for
       347 endpoints, to +10.0 ps

The far-channel clock slew of r14 is instead repaired by the ECO (below).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, SS (ps)
     - Hold (ps)
     - Notes
   * - tree, before and after repair (estimates)
     - -73.9, 0.0
     - -48.4, +7.9
     - shift hold -28.0 to +10.0
   * - global route, before and after repair
     - -204.1, +15.9
     - -31.8, +9.7
     - 0 overflow, 1,029,365 um; 20 ps setup margin and 20% slew margin in the
       repair (r14: -0.5 after repair)
   * - detailed route
     - -31.8 (2 endpoints; the ECO's extracted timing)
     - func -0.4 at FF (2 endpoints); shift -39.3 at FF (319 endpoints),
       -35.8 at SS (33)
     - 0 violations, 838,329 um, 1,131,941 vias; 35 min 54 s at 12 threads,
       peak 18.8 GB

First ECO attempt
-----------------

``flow/eco.tcl`` of 4b1a67f: before its repairs it found slow clock inputs on
four taps' nets (up to 117.0 ps at SS on ``clock_tap_011_1``'s far branches,
101.9 ps on ``clock_tap_001_3``'s) and put a repeater on each; it found 365
register pins under 3 ps of hold slack in shift (253 ``rx_current`` lane
inputs, 20 lane read-pointer synchronizer inputs, 51 ring inputs, 39 SE pins
in the context engine, one SI pin and one SRAM data pin) and put 454 delay
cells on them. Repair added 571 cells in all and resized 42; the full reroute
took 43 min and ended with no violation. The session then stopped at
``check_supplies``: ``global_connect`` skips a dont_touch instance, and the
delay cells' 908 supply pins were unconnected. It had written no database, so
the route was lost. 638b8be releases the cells after the repairs and writes
``eco_route.odb`` right after the route; the ECO ran again from the same routed
database.

Why shift hold got worse than in r14
------------------------------------

Read on the routed databases of r14 and r16 with their extracted wires, in a
shift-mode session (``report_checks -path_delay min -corner FF``): on the path
from ``rx_data1[57]`` to ``g_lane[1].u_lane.rx_current[57]``, the scan clock's
route to lane 1 took 49.9 ps at ``scan_clock_route_5`` in r16 against 27.3 ps
in r14, with the same buffers, so lane 1's registers clock 25 ps later; and
the hold repair after the tree left one hold buffer on that input where r14's
left two. Slack went from +23.4 ps (r14) to -17.4 ps (r16). The ring inputs
lose in the same way.

The ECO
-------

``make BUILD=build/r16 gds`` at 638b8be ran the ECO again on the same routed
database: the same four tap repeaters and 454 shift delay cells, 571 cells
added and 42 resized in all, a full reroute of 48 min with no violation, and a
peak of 21.6 GB in the session. Its own extracted timing:

::

  eco: hold func FF before -0.4 after +2.1 ps, 2 -> 0 endpoints, fixed
  eco: hold func SS before +23.4 after +27.0 ps, 0 -> 0 endpoints, met
  eco: output_hold func FF before +59.4 after +60.3 ps, 0 -> 0 endpoints, met
  eco: output_setup func SS before +39.5 after +18.8 ps, 0 -> 0 endpoints, met
  eco: setup func SS before -31.8 after -32.5 ps, 2 -> 1 endpoints, still failing
  eco: hold shift FF before -39.3 after -2.6 ps, 319 -> 11 endpoints, still failing
  eco: hold shift SS before -35.8 after +10.5 ps, 33 -> 0 endpoints, fixed
  eco: output_hold shift FF before +57.7 after +60.3 ps, 0 -> 0 endpoints, met

The setup miss that stays, read on the ECO's database with its extracted
wires (``report_checks`` at SS): ``u_engine.c4_size_profile_id[1]`` to
``u_engine.c5_mb_size[7]``, -32.5 ps (the next endpoint has +10.9 ps), where an AO32x1 drives
16.7 fF with a slew of 261.8 ps (172.2 ps of delay), after a BUFx2 and an
INVx1 that each drive nine or ten loads. The repair left the AO32x1 as it
was. At global route after repair every path had at least +15.9 ps on the
estimates, so this one lost at least 48 ps to the extracted wires. The ECO's single
repair pass estimates the nets that it changes from placement, so a second
ECO round, or a repair of this cone before routing, is what remains to try.
Finish and GDS followed (709,345 fill cells, 105,531 nets extracted).

Own checks and views on the final layout
----------------------------------------

``make -k own_checks BUILD=build/r16`` from the run's checkout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``clock_tree``
     - FAIL at SS: ``core_clk`` insertion 370.0 ps and skew 89.8 ps,
       ``scan_clk`` 375.3 ps and 89.8 ps, at
       ``u_parser.u_pid_filter.out_context[6]``, whose leaf
       ``clock_leaf_011_1_7_2`` hangs on branch ``clock_branch_011_1_7``
       behind the ECO's repeater on ``clock_tap_011_1`` and has a 77.8 ps
       input edge (leaf delay 51.0 ps against a budget of 25 ps). Slew over
       60 ps at 1 core pin, 3 ``rx_clk3`` pins (up to 64.1 ps) and 5
       ``scan_clk`` pins (up to 79.2 ps, at the input of the scan clock's
       route buffer to the lanes) at each corner. TT and FF meet insertion
       and skew (``core_clk`` 301.3 / 76.8 ps and 265.7 / 69.8 ps)
   * - ``gray_bus``
     - PASS at SS, TT and FF: worst bit 282.7 ps, worst bus 163.0 ps at SS
   * - ``scan_check``, ``scan_shift``
     - PASS: 8 chains as listed, shifted from two random states
   * - ``final_layout``
     - PASS: 52.1% of the L, 3.4% SLVT (3,488 of 103,721 cells)
   * - ``reset_check``, ``skew_runs``
     - PASS (skew_0 and skew_32 with 0 errors)

``make views BUILD=build/r16v VIEWS_INPUT=build/r16`` wrote every view and
read each back (``views: every view read back``): the abstract with 465 pins
and 24 VDD and 24 VSS straps on M7, SS and FF timing models, the stand-alone
SDCs, pin order, netlist, SPEF and GDS.

Sign-off
--------

``signoff run build/r16/tsmon.toml -j 8 --record`` (a copy of
``signoff/tsmon.toml`` that names ``build/r16``), from the main checkout at
09759ab: SIGNOFF FAIL with 24 checks passed, in 93 min.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, bench, coverage, equiv, placement, lvs,
       gatesim, mutants, drc, power, crossings, rtl, grid, parasitics,
       corners, exceptions, constrained, sdc, macros, routing, goals
     - PASS
   * - electrical
     - every limit met; failed only on r14's pending row, since removed
   * - ir
     - 2.44% (17.1 mV); failed only on r14's pending row for VSS, since removed
   * - slack
     - setup -32.5 ps at SS on 1 endpoint; shift hold -2.5 ps at FF on 5
       endpoints (``rx_data0[51]`` to ``g_lane[0].u_lane.rx_current[51]``);
       func hold met (+2.1 ps at FF); open on the pending rows
   * - clocks
     - port skew of ``core_clk`` 55.5 / 50.7 / 48.2 ps (SS / TT / FF)
       against 44.4 ps at ``u_parser.u_pid_filter.out_context[6]``; now a
       pending row
   * - record
     - 16 figures written to ``runs/signoff.csv``: setup -32.5 ps, hold
       -2.5 ps, 120.9 mW, 838,258 um of wire, 15,417 um2 of cells

What r16 decided
----------------

The row cut ended the IR miss and the ECO's margins ended the slew misses.
The ECO's shift delay cells repair what routing takes from shift hold, to
within 2.5 ps. The ECO's tap repeaters cut the tap nets' slow edges, but this
run's routed clock nets were slower than r14's, and the clock targets that
r14 met are missed at SS. What remains to try: a second ECO round for the
setup endpoint and the last shift hold endpoints, a repeater or resizing at
the slow leaf, and a routing rule for the scan clock's route to the lanes.
