r14: current RTL routed with the slew-held tree, ECO and sign-off
===================================================================

Synthesis and placement ran at bc393c1 (the lane-stamp change), the tree and
global route at 17c280d (the tree that holds clock-pin slew) with the trunk
rule of 97e6fed, all with ``make BUILD=build/r14``. The stages before the tree
were not run again for 17c280d, whose ``settings.tcl`` change touched only the
clock block. Detailed route and the ECO ran as the stage scripts directly
(``FLOW_BUILD=build/r14``), because later commits had changed the floorplan
and constraints that make would have rebuilt from. The floorplan of this run
still has the row under the notch (cut in a5cad5a).

Synthesis gave 95,418 cells. The tree built 31 taps, 18 gate taps, 250
branches and 1,322 leaves for 12,797 core sinks (120 of them clock gates);
its 61 branches spread from 321.2 to 346.6 ps after balancing, against the
latest at 355.9 ps (estimates).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, SS (ps)
     - Hold (ps)
     - Notes
   * - tree, before and after repair (estimates)
     - -76.0, +0.2
     - -49.8, +9.4
     - shift hold -32.9 to +10.0
   * - global route, before and after repair
     - -74.0, -0.5
     - -5.2, +10.0
     - 0 overflow, 1,024,283 um
   * - detailed route, sign-off without ECO (``build/r14r``)
     - -38.3 (26 endpoints)
     - func met (+5.1 at FF); shift -8.8 at FF (14 endpoints)
     - 0 violations, 833,345 um, 1,129,599 vias
   * - ECO, its own extracted timing (``build/r14``)
     - -3.7 (6 endpoints)
     - func +4.6 at FF; shift -11.1 at FF
     - 24 cells added, 36 resized, 176 nets changed

Detailed route ran 33 min at 12 threads with a peak of 18.6 GB and ended
with no violation. The trunk rule with double width on M7 only cleared the
Rect Only markers that r13 kept. A first attempt was killed by the kernel for
memory 47 min in, when an incremental ECO route tried on r13's database beside
it grew past 22 GB.

Sign-off of the routed database without ECO
-------------------------------------------

``build/r14r``, ``signoff run`` on a copy of ``signoff/tsmon.toml`` that names
it, from the checkout at d991ded: SIGNOFF FAIL with 24 checks passed, among them
lock, bench, equiv, crossings, placement, lvs, drc, gatesim, power, sdc,
constrained, exceptions, rtl and mutants.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clocks
     - every item met; skew 60.1 ps, mean core arrival 291.4 / 232.1 / 201.4
       ps at SS / TT / FF, lanes at most 109.2 ps, ring 131.4 ps, scan_clk
       294.3 ps at SS; fails only on the pending row for clock slew, which
       must go
   * - slack
     - setup -38.3 ps at SS on 26 endpoints; shift hold -8.8 ps at FF on the
       ring inputs (``ring_in_data`` to ``u_ring.in_data``), -3.6 at TT, -0.6
       at SS; func hold met at every corner
   * - electrical
     - 72 pins over the slew limit at SS (4 at TT, 3 at FF), worst 0.46 ns at
       the new mux select buffers, which test_mode reaches unbuffered
   * - ir
     - VSS 4.36% (30.5 mV) at a cell in the row under the notch
   * - record
     - figures of r11 in ``runs/signoff.csv``
   * - power
     - 120.7 mW on the workload, of which 77.4 mW are the SRAMs' estimate

The ECO
-------

``flow/eco.tcl`` on ``build/r14/routed.odb``: extraction and slack in both
modes, slew and capacitance repair with test_mode and scan_en free, setup and
hold repair on placement estimates for the changed nets, legalization with
every other cell locked, a global route for new guides and a full detailed
route from them (47 min, no violation, 22.3 GB in the session).

::

  eco: setup func SS before -38.3 after -3.7 ps, 26 -> 6 endpoints, still failing
  eco: hold func FF before +5.1 after +4.6 ps, 0 -> 0 endpoints, met
  eco: hold shift FF before -11.8 after -11.1 ps, 9 -> 9 endpoints, still failing
  eco: hold shift SS before -14.3 after -13.5 ps, 1 -> 1 endpoints, still failing

The ECO repairs in the functional mode only, so the shift hold misses on the
ring inputs stay; they need a repair pass with the shift constraints ahead of
the route. Setup is repaired without a second pass after the reroute.

Own checks and views on the final layout after ECO
--------------------------------------------------

``finish.tcl`` and ``gds.sh`` ran on the ECO's database in ``build/r14e``, and
the own checks ran there by their scripts:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``clock_tree``
     - FAIL on slew only: 11 core clock pins over 60 ps at SS, 4 at TT, 5 at
       FF, worst 82.5 ps at the input of ``clock_branch_011_1_5``, all branch
       inputs on one tap's net. Insertion max 342.6 / 280.2 / 249.0 ps and
       skew 57.2 / 52.7 / 51.4 ps (SS / TT / FF); lanes at most 135.7 ps, ring
       144.4 ps; ``scan_clk`` 347.4 ps and 65.7 ps at SS
   * - ``gray_bus``
     - PASS at SS, TT and FF: worst bit 263.7 ps, worst bus 154.1 ps at SS
   * - ``scan_check``, ``scan_shift``
     - PASS: chains match the list in order and inversion, 8 chains shifted
       from two random states on the final netlist
   * - ``final_layout``
     - PASS: 51.9% of the L, 3.4% SLVT (3,479 of 102,856 cells)
   * - ``reset_check``, ``skew_runs``
     - PASS (48 of 48; skew_0 and skew_32)

``make views VIEWS_INPUT=build/r14e`` wrote the abstract (272 pins west, 134
south, 36 north, 5 on the notch's west face, 16 east, 24 VDD and 24 VSS
straps on M7), SS and FF timing models (the SS session's worst slack -3.7 ps
setup, +22.0 ps hold), the stand-alone SDCs, the pin order, netlist, SPEF and
GDS, and read each back: the abstract and models as a macro in OpenROAD, each
SDC alone on the netlist, the GDS in KLayout. The SPEF was read only at SS,
and the models were not compared with flat timing of the block.

Sign-off after the ECO
----------------------

``signoff run --record`` on a copy of ``signoff/tsmon.toml`` that names
``build/r14e``, from the main checkout at d991ded: SIGNOFF FAIL with 24 checks
passed, failed ir, slack and clocks, open electrical.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, bench, equiv, coverage, placement,
       crossings, grid, lvs, gatesim, mutants, drc, power, rtl, parasitics,
       corners, exceptions, constrained, sdc, macros, routing, goals
     - PASS
   * - clocks
     - every item met; failed only on the pending row for clock slew, which
       that checkout still carried (removed since)
   * - slack
     - setup -3.7 ps at SS on 6 endpoints (``u_engine.c9_tb_zero`` to
       ``u_engine.record_stored``); shift hold -8.0 ps at FF on 13 ring
       inputs, -3.7 at TT, -2.0 at SS; func hold met
   * - electrical
     - 39 pins over the slew limit at SS, worst 0.365 ns; TT and FF met
   * - ir
     - VSS 4.35% (30.5 mV) in the row under the notch
   * - record
     - 16 figures written to ``runs/signoff.csv`` (``--record``): setup -3.7
       ps, hold -8.0 ps, 120.7 mW, 833,151 um of wire, 95,418 cells at
       synthesis, 15,336 um2 of cells
