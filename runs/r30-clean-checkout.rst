r30: the S14 mend from a clean checkout
=======================================

r30 lays out commit e50547c, whose context engine never issues an operation
without a reserved event queue entry in the cycle after another one (*tsmon
design review*, S14). Its flow is that of a20d0eb: no flow, constraint or
script file changed between a20d0eb and e50547c.

How it was run
--------------

A fresh clone of e50547c (``/var/cache/tsmon-r30``), its ``build`` a link to
an empty folder, ran ``make signoff SIGNOFF_FLAGS=--record`` once, from
synthesis to the own checks, with the thread counts that the Makefile pins
(4, and 12 for both detailed routes). The locked originals were reachable
from the clone by a link outside the repository, so that ``lock`` could
compare them. In the first 40 minutes the top-level bench, coverage and
mutant checks of the new RTL (``make ci_bench``), the unit testbenches and a
CI run of d5fbd24 ran beside it, which changes the wall times and nothing
else.

Stages
------

Stage times from the build folder's file dates:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 3 min
     - 97,497 cells (``synth_stat.txt``)
   * - floorplan
     - 1 min
     -
   * - placement and scan stitching
     - 14 min
     - chains of 400, 400, 400, 400, 151 and 5,896, 5,896 and 5,897 flops
   * - tree and repairs
     - 18 min
     - all four lane roots and the ring root split (rx_clk0 to rx_clk3 at
       55.2, 48.7, 48.0 and 52.6 ps on the estimates, ring_clk 52.7 ps),
       two core taps split; setup -69.8 ps before repair, -0.1 after; 1,619
       hold buffers; shift hold -8.2 ps before its repair, +10.0 after
   * - global route
     - 36 min
     - 0 overflow; -33.2 ps before repair, +8.7 ps after, 106 drivers
       upsized; hold +10.0 ps
   * - detailed route
     - 61 min
     - 0 violations after 8 iterations (29,528 after the first), 1,163,815
       vias, 844,071 um, peak 19.5 GB

The detailed route took 61 min, against 27 min in r29, since its first
iteration left 29,528 violations; the cause of the difference was not
traced.

ECO
---

The ECO stage read the extracted routed wires. Every clock pin was under
60 ps (worst ``core_clk`` pin 55.2 ps at SS at ``clock_leaf_110_4_0_3/A``),
and one register endpoint missed setup at SS by 7.1 ps:

::

  eco: before hold func FF worst +4.0 ps, 0 endpoints failing
  eco: before setup func SS worst -7.1 ps, 1 endpoints failing
  eco: before hold shift FF worst +5.1 ps, 0 endpoints failing
  eco: round 1 53 delay cells for hold in shift
  eco: clock buffer clock_branch_110_4_0 split, 5 loads moved to clock_branch_110_4_0_eco at (163.5, 84.8)
  eco: round 1 122 cells added, 10 resized, 0 removed
  eco: round 1 estimated hold func FF worst -5.3 ps, 2 endpoints failing
  eco: round 1 estimated setup func SS worst +18.3 ps, 0 endpoints failing
  eco: round 1 split clock nets, no further round

As in r29, the estimates after the split show a hold miss at FF that the
routed wires do not. The ECO's detailed route took 59 min (3,560 s, one
attempt, 0 violations; 29,582 violations after its first iteration, peak
19.5 GB). Its check on the extracted wires:

::

  eco: routed clock core_clk worst slew 52.3 ps at SS at clock_tap_001_4/A, 0 of 21183 pins over 60 ps
  eco: routed clock scan_clk worst slew 52.3 ps at SS at clock_tap_001_4/A, 0 of 23412 pins over 60 ps
  eco: hold func FF before +4.0 after +3.3 ps, 0 -> 0 endpoints, met
  eco: output_setup func SS before +30.4 after +33.8 ps, 0 -> 0 endpoints, met
  eco: setup func SS before -7.1 after +10.6 ps, 1 -> 0 endpoints, fixed
  eco: hold shift FF before +5.1 after +5.3 ps, 0 -> 0 endpoints, met
  eco: 0 checks still failing after 1 rounds, 205 nets changed, and the route

Finish and GDS followed in 2 min.

Sign-off
--------

``signoff run -j 14 --record`` on the layout, 105 min (from 02:35 UTC, with
the own checks running beside it for the first 32 min):

::

  PASS  slack        39 of 39 items passed, 4203 s
  PASS  routing      6 of 6 items passed, 6307 s
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF PASS tsmon: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` wrote the run's figures to ``runs/signoff.csv``, which is
committed with this record.

.. list-table::
   :header-rows: 1

   * - Figure
     - r29
     - r30
   * - setup at SS
     - +9.8 ps register to register, +32.8 ps at ``evt_tdata[22]``
     - +10.6 ps register to register (``u_engine.c4_cc_state_next[1]``),
       +32.3 ps at ``evt_tdata[5]``
   * - hold
     - ``func`` +0.7 ps at FF, +16.1 at TT, +26.5 at SS; ``shift`` +8.9,
       +16.1, +27.6
     - ``func`` +3.3 ps at FF (``u_engine.banks[3].timing_bank.macro/wd_in[47]``),
       +15.3 at TT, +23.6 at SS; ``shift`` +5.3, +15.6, +29.5
   * - timed endpoints, excepted
     - 79,796, 21,234 (18 exceptions)
     - 79,796, 21,234 (18 exceptions)
   * - ``core_clk`` port skew at SS
     - 21.4 ps against 44.4 ps
     - 20.5 ps against 44.4 ps
   * - routing, drc, lvs
     - passed; 0 router violations, 1,156,015 vias, 843,340 um
     - passed; 0 router violations, 1,164,958 vias, 844,026 um
   * - power, IR drop
     - 121.7 mW; 2.44% (17.1 mV) on VDD, 2.32% on VSS
     - 120.2 mW; 2.44% (17.1 mV) on VDD, 2.32% (16.2 mV) on VSS, both at
       the program table macro
   * - mutants, coverage
     - 29 of 30, 16 of 20 in control; 98.0% of lines, 95.4% of branches
     - 28 of 30, 16 of 20 in control; 98.0% of lines, 95.4% of branches
   * - cells
     - 96,388 at synthesis, 104,455 placed
     - 97,483 at synthesis, 105,460 placed (sign-off's counts)

The new survivor of the all-module draw is bit 16 of the program table's
held arrival stuck at 1 (survivor 11), which e50547c's hold of a packet
after a gap descriptor makes reachable in the block (*tsmon context engine*,
Mutants).

Own checks
----------

A second ``make -k own_checks`` was started in the same folder when the final
database, SPEF and GDS were written, beside the sign-off, and passed all 7
in 31 min 39 s:

::

  reset_x: 48 passed, 0 failed
  RESULT skew_0: 0 errors (bench 0, ring 0, evt 0, cap 0) at 34884.2 ns
  RESULT skew_32: 0 errors (bench 0, ring 0, evt 0, cap 0) at 46879.8 ns
  check_chains: 7 checks, 0 failed
  scan_shift: PASS, 8 chains shifted from two random states, and again with scrambled SRAMs and functional inputs
  PASS utilization: 52.6% of the L (15890 um2 of cells and taps, 9712 um2 of macros, 48711 um2 of L), at most 53%
  PASS slvt_share: 3497 of 104986 cells in SLVT (3.3%), at most 35%

.. list-table::
   :header-rows: 1

   * - Check
     - r29
     - r30
   * - Gray buses at SS, worst bit and worst bus
     - 270.9 ps, 126.6 ps
     - 268.2 ps, 113.3 ps; every bus met at SS, TT and FF
   * - ``core_clk`` skew at SS, TT, FF
     - 45.4, 40.3, 38.2 ps
     - 49.8, 42.0, 38.8 ps
   * - ``core_clk`` insertion at SS, TT, FF
     - 319.0, 257.4, 226.0 ps
     - 314.3, 251.4, 219.4 ps
   * - lane clocks at SS, worst skew and insertion
     - 60.5 ps (``rx_clk3``), 156.7 ps
     - 36.7 ps (``rx_clk2``), 138.4 ps
   * - ``scan_clk`` at SS, skew and insertion
     - 64.3 ps, 336.9 ps
     - 58.2 ps, 319.7 ps
   * - clock-pin slew at SS
     - 49.3 ps
     - 52.3 ps (``clock_tap_001_4/A``)
   * - utilization over the L, SLVT share
     - 52.4%, 3.7%
     - 52.6%, 3.3%

``scripts/spare_report.tcl`` passed on both the placed and the final
database: 987 spares free and tied, largest distance from a register 43.0 um
for ``buf`` (bound 45 um) and 74.0 um for ``sdf`` (bound 80 um), the same on
both.

What was not done
-----------------

- The release bars (``signoff run --release``) did not run, so r30 is not a
  release.
- ``make views`` was not run on this layout.
- The own checks ran in a second ``make -k own_checks`` beside the sign-off;
  the ``make signoff`` call then ran them again after the sign-off, and that
  second pass had not ended when this record was written.
