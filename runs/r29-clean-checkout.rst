r29: the current RTL from a clean checkout
==========================================

r29 lays out d8961a3, which holds the limits compared in two halves, TB's byte
order, the bounded sweep wait and the section streams' EB values (*tsmon
design review*, S10 to S13), together with the lane and ring root split of
the tree stage (021505a, run r28 through global route only).

How it was run
--------------

A fresh clone of d8961a3 (``/var/cache/tsmon-r29``), its ``build`` a link to
an empty folder, ran ``make signoff SIGNOFF_FLAGS=--record`` with the thread
counts that the Makefile pins (4, and 12 for both detailed routes). The locked
originals were reachable from the clone by a link outside the repository, so
that ``lock`` could compare them. For the first hour the bench, coverage and
mutant checks, the unit testbenches and a CI run of be1e024 ran beside it,
which changes the wall times and nothing else.

The ECO stage stopped on clock slew (below). The clone was then moved to the
commits that split such a net in the ECO stage, and ``make signoff
SIGNOFF_FLAGS=--record`` was started again in the same folder each time. The
stages up to the detailed route have the same input hashes at all of them, so
they did not rerun. The ECO stage and everything after it ran at a20d0eb.

Stages
------

Stage times from the build folder's file dates:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 1 min
     - 96,402 cells (r27: 98,044)
   * - floorplan
     - 1 min
     -
   * - placement and scan stitching
     - 10 min
     - 100,299 cells placed; chains of 400, 400, 400, 400, 151 and
       5,896, 5,896 and 5,897 flops
   * - tree and repairs
     - 12 min
     - all four lane roots split (rx_clk0 to rx_clk3 at 53.7, 53.3, 45.9 and
       48.7 ps on the estimates, 1, 4, 1 and 6 branches moved), no core tap
       split; setup -106.6 ps before repair (r27 -52.1), +0.2 after; 1,611
       hold buffers; shift hold -26.8 ps before its repair, +10.0 after
   * - global route
     - 24 min
     - 0 overflow; -28.3 ps before repair, +17.4 ps after, 114 drivers
       upsized; hold +8.0 ps
   * - detailed route
     - 27 min
     - 0 violations, 1,154,375 vias, 843,412 um, peak 19.2 GB

From synthesis to the routed database took 1 h 14 min on this machine, against
2 h 04 min for the same stages of r26.

ECO stop on clock slew
----------------------

The ECO stage read the extracted routed wires and stopped before any repair:

::

  eco: clock core_clk worst slew 60.2 ps at SS at clock_branch_100_3_7/A, 1 of 21435 pins over 60 ps
  eco: clock rx_clk0 worst slew 46.1 ps at SS at clock_root_rx_clk0_split/A, 0 of 504 pins over 60 ps
  eco: clock rx_clk1 worst slew 30.5 ps at SS at clock_root_rx_clk1_split/A, 0 of 500 pins over 60 ps
  eco: clock rx_clk2 worst slew 38.5 ps at SS at clock_root_rx_clk2_split/A, 0 of 497 pins over 60 ps
  eco: clock rx_clk3 worst slew 27.3 ps at SS at clock_leaf_macro_6/Y, 0 of 508 pins over 60 ps
  eco: clock ring_clk worst slew 32.6 ps at SS at clock_repeater_ring_clk_0_1/A, 0 of 182 pins over 60 ps
  eco: clock scan_clk worst slew 60.2 ps at SS at clock_branch_100_3_7/A, 1 of 23658 pins over 60 ps
  Error: eco.tcl, 100 eco: 2 clock pins over 60.0 ps of slew, which the clock tree stage must mend

The lane roots' split of 021505a holds: the worst lane pin is 46.1 ps, where
r27 had 63.4 ps on ``rx_clk1``. The one pin over the limit is a branch input
of the core tap ``clock_tap_100_3`` (BUFx24 at x 195, y 50), whose net
reaches eight branch inputs from x 187 to 210 and y 39 to 63 with 10.6 fF of
wire. On the routed wires the tap's output edge is 25.3 ps and its branch
inputs 32.8 to 59.0 ps (60.2 ps in the ECO's reading), so the wire sets the
edge. The tree stage's estimate on M6 gave that net 31.4 ps, under the 43 ps
at which it splits a tap. Over all 1,935 clock buffers the routed edge of
their nets lay within 10 ps of the estimate except for this tap (+27.6 ps)
and ``clock_branch_100_1_2`` (+17.6 ps, 54.6 ps routed), so no estimate
threshold of the tree stage would have caught it without splitting many
nets that route well.

The ECO stage now splits such a net on the routed database before its repair
round (``flow/eco_clock.tcl``): every buffer's net with a clock pin over
52 ps has the pins over that bound moved to a copy of the buffer at their
centre, fed from the same input net. The ECO check now also fails on any
routed clock pin over 60 ps.

The split first ran ahead of the repairs, in an incremental global route of
its own (35e7ac5) and then inside the first round's (9015e4c to 4496bd6).
Each time the next resizer command stopped with ``[ERROR EST-0104]
inconsistent parasitics state``, whether the copy was made in the database or
through the timer (``make_instance``, ``connect_pin``). A session of its own on
the routed database reproduced it: after the split, timing queries and
``detailed_placement`` ran, ``repair_design`` stopped with EST-0104, and
``global_route -end_incremental`` followed by timing ran clean. The cause
inside the estimator was not traced. a20d0eb therefore splits after the first
round's repairs and runs no further round after a split:

::

  eco: round 1 repair took 90 s
  eco: clock buffer clock_tap_100_3 split, 4 loads moved to clock_tap_100_3_eco at (201.0, 44.1)
  eco: clock buffer clock_branch_100_1_2 split, 2 loads moved to clock_branch_100_1_2_eco at (141.1, 57.2)
  eco: round 1 6 nets changed by clock splits
  eco: round 1 92 cells added, 22 resized, 0 removed
  eco: round 1 estimated hold func FF worst -8.2 ps, 2 endpoints failing
  eco: round 1 estimated setup func SS worst +18.3 ps, 0 endpoints failing
  eco: round 1 gained nothing, no further round

Routed setup before the round was -4.0 ps on one endpoint at SS, and hold in
``shift`` +2.5 ps at FF (10 delay cells added). The hold miss at FF on the
round's estimates comes after the split, which the hold repair ran before;
the split's clock nets are estimated from placement in that session.

The ECO's detailed route from the guides took 25 min (1,514 s, one attempt,
0 violations, 1,156,015 vias, peak 18.8 GB). Its check on the extracted wires:

::

  eco: routed clock core_clk worst slew 49.3 ps at SS at u_reg_file.g_rule[20].u_target_gate.gate/CLK, 0 of 21439 pins over 60 ps
  eco: routed clock rx_clk0 worst slew 46.1 ps at SS at clock_root_rx_clk0_split/A, 0 of 504 pins over 60 ps
  eco: routed clock scan_clk worst slew 49.3 ps at SS at u_reg_file.g_rule[20].u_target_gate.gate/CLK, 0 of 23662 pins over 60 ps
  eco: hold func FF before +1.1 after +0.7 ps, 0 -> 0 endpoints, met
  eco: output_setup func SS before +34.5 after +34.9 ps, 0 -> 0 endpoints, met
  eco: setup func SS before -4.0 after +9.8 ps, 1 -> 0 endpoints, fixed
  eco: hold shift FF before +2.5 after +8.7 ps, 0 -> 0 endpoints, met
  eco: 0 checks still failing after 1 rounds, 225 nets changed, and the route

The split took the worst core clock pin from 60.2 ps to under 49.3 ps, and
the hold miss of round 1's estimates did not come back on the routed wires.
Finish and GDS followed in 2 min.

Sign-off
--------

``signoff run -j 14 --record`` on the layout, 63 min:

::

  PASS  slack        39 of 39 items passed, 1754 s
  PASS  ir           2 of 2 items passed, 3419 s
  PASS  routing      6 of 6 items passed, 3764 s
  SIGNOFF PASS tsmon: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` wrote the run's 16 figures to ``runs/signoff.csv``, which is
committed with this record.

.. list-table::
   :header-rows: 1

   * - Figure
     - r26
     - r29
   * - setup at SS
     - +13.5 ps register to register, +33.7 ps at ``evt_tdata[12]``
     - +9.8 ps register to register (``u_engine.c4_d1_low[13]``), +32.8 ps
       at ``evt_tdata[22]``
   * - hold
     - ``func`` +4.4 ps at FF, +11.8 at TT, +18.1 at SS; ``shift`` +8.5,
       +15.5, +26.2
     - ``func`` +0.7 ps at FF (``u_engine.banks[3].timing_bank.macro/addr_in[0]``),
       +16.1 at TT, +26.5 at SS; ``shift`` +8.9, +16.1, +27.6
   * - timed endpoints, excepted
     - 78,544, 20,921 (18 exceptions)
     - 79,796, 21,234 (18 exceptions)
   * - ``core_clk`` port skew at SS
     - 19.7 ps against 44.4 ps
     - 21.4 ps against 44.4 ps
   * - routing, drc, lvs
     - passed; 1,163,326 vias
     - passed; 0 router violations, 1,156,015 vias, 843,340 um
   * - power, IR drop
     - 120.4 mW; 2.44% (17.1 mV) on VDD, 2.32% on VSS
     - 121.7 mW; 2.44% (17.1 mV) on VDD, 2.32% on VSS, both at the program
       table macro
   * - mutants, coverage
     - 28 of 30, 16 of 20 in control; 97.8% of lines, 95.2% of branches
     - 29 of 30, 16 of 20 in control; 98.0% of lines, 95.4% of branches
   * - cells
     - 96,291 at synthesis, 104,374 placed
     - 96,388 at synthesis, 104,455 placed (sign-off's counts)

The hold at FF, +0.7 ps at an SRAM address pin, is the thinnest of any
signed-off layout so far; the ECO's check read the same figure.

Own checks
----------

``make -k own_checks`` after the sign-off, 20 min, all 7 passed:

::

  reset_x: 48 passed, 0 failed
  RESULT skew_0: 0 errors (bench 0, ring 0, evt 0, cap 0) at 34884.2 ns
  RESULT skew_32: 0 errors (bench 0, ring 0, evt 0, cap 0) at 46879.8 ns
  check_chains: 7 checks, 0 failed
  scan_shift: PASS, 8 chains shifted from two random states, and again with scrambled SRAMs and functional inputs
  PASS utilization: 52.4% of the L (15833 um2 of cells and taps, 9712 um2 of macros, 48711 um2 of L), at most 53%
  PASS slvt_share: 3837 of 103981 cells in SLVT (3.7%), at most 35%

.. list-table::
   :header-rows: 1

   * - Check
     - r26
     - r29
   * - Gray buses at SS, worst bit and worst bus
     - 270.8 ps, 126.1 ps
     - 270.9 ps, 126.6 ps
   * - ``core_clk`` skew at SS, TT, FF
     - 51.0, 45.6, 43.7 ps
     - 45.4, 40.3, 38.2 ps
   * - ``core_clk`` insertion at SS, TT, FF
     - 322.0, 260.1, 228.7 ps
     - 319.0, 257.4, 226.0 ps
   * - lane clocks at SS, worst skew and insertion
     - 28.6 ps, 134.0 ps
     - 60.5 ps (``rx_clk3``), 156.7 ps
   * - clock-pin slew at SS
     - 53.8 ps
     - 49.3 ps (``u_reg_file.g_rule[20].u_target_gate.gate/CLK``)
   * - utilization over the L, SLVT share
     - 52.2%, 3.3%
     - 52.4%, 3.7%

The lane trees' skew rose from 28.6 to 60.5 ps at SS, under the 80 ps
bound, because the branches that the root split moves hang one BUFx16f below
the root (*tsmon specification*, Clock trees).

What was not done
-----------------

- The release bars (``signoff run --release``) did not run on this layout,
  and no fresh clone of a20d0eb or later ran the whole target: the stages up
  to the detailed route were made at d8961a3 and reused by their input
  hashes. The layout is therefore not a release.
- ``make views`` was not run on this layout. The integration notes give
  r29's port budgets, clock arrivals, clock trees, scan chains and power;
  their spare and shift sections still give the figures of the runs that
  they name.
- ``scripts/spare_report.tcl`` ran on r29's final database after this
  record was first written, and **failed** its distance check: all 987
  spares are free and tied, but the largest distance from a register to the
  nearest free spare is over the specification's 45 um for five gate kinds
  (Floorplan, spare cells). Largest distances in um: ``nand2`` 37.3,
  ``nor2`` 38.3, ``inv`` 37.8, ``aoi21`` 48.1, ``oai21`` 47.9, ``xor2`` 48.7,
  ``ao22`` 48.4, ``buf`` 49.6 and ``sdf`` 63.6 (bound 80). The cause was
  not traced in that session.
- CI was not run on the commits after 0f6912e, which change the ECO stage
  (outside CI), documents and records.

