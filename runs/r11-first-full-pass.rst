r11: first full pass
====================

Commit 386bb75 and its flow (the macros snapped onto the routing tracks,
the scan chains stitched), run with ``make place scan cts groute droute
finish gds`` in ``build/flow``. Setup is reported at SS and hold at FF, with
5% derates and the uncertainties of the specification, from the flow's own
parasitic estimates up to global routing.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
     - Hold buffers
   * - placement and setup repair
     - 100,047
     - met
     - 0
     - not repaired yet
     -
   * - tree, before repair
     -
     - -94.6
     - -9.2
     - -71.9
     -
   * - tree, after repair
     -
     - +0.1
     - 0
     - -37.1
     - 1,358
   * - global route, before repair
     -
     - -135.9
     - -8.6
     - -41.0
     -
   * - global route, after repair
     - 110,777
     - -8.1 (one endpoint)
     - -0.008
     - +10.0
     - 446 more

Stitching put 5,622 endpoints into the hold repair after the tree, against
1,763 in r10 without chains: the shift paths run from one flop's output to
the next flop's scan input with almost no logic, and a chain passes between
registers behind clock gates, which the tree reaches later, and free
registers. The repair after the tree stopped at -37.1 ps
(``RSZ-0064 Unable to repair all hold checks within margin``); the repair at
global route closed hold with 446 more buffers.

Global routing ended without overflow, at 23.7% of the resources (M2 40.1%,
M3 41.3%, M4 20.7%, M5 11.8%, M6 16.7%, M7 1.4%), with 1,049,128 um of wire
over 110,773 nets.

Detailed routing on M2 to M7 with twelve threads took 1 hour 43 minutes and
41 GB at its peak, and converged without a violation:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 31931.     (0th iteration)
   [INFO DRT-0199]   Number of violations = 3007.      (2nd iteration)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   Total wire length = 851143 um.
   Total number of vias = 1189382.

The wire is 196,399 um on M2, 337,174 on M3, 157,435 on M4, 76,193 on M5,
77,663 on M6 and 6,276 on M7. The final database holds 110,775 standard
cells besides fill and taps, 52.9% of the L (limit 53%) with the macros, and
2,361 of them (2.1%) are SLVT. Extraction with the kit's rules annotated
111,848 nets.

Full sign-off
-------------

``signoff run signoff/tsmon.toml -j 8 --record`` ran every check in both
modes at SS, TT and FF on this layout in 55 minutes and ended with

.. code-block:: text

   SIGNOFF FAIL tsmon (not signed off): 22 passed; failed: rtl, crossings, slack, clocks, electrical, constrained

Passed: lock, design, size, bench, structure, coverage, equiv, placement,
grid, lvs, gatesim, power (113.3 mW), parasitics, corners, mutants, drc,
sdc, ir (2.43%, 17.0 mV), macros, exceptions, routing (no router marker) and
goals. Antenna, frozen, rebuilt, levels and faults had nothing to judge, and
record wrote ``runs/signoff.csv``. The misses fall in these classes:

.. list-table::
   :header-rows: 1

   * - Class
     - Figure
     - Cause as read from the reports
   * - functional setup at SS
     - -15.8 ps, 15 of 39,229 endpoints
     - register file status paths, left at -8.1 ps by the global-route
       repair; no ECO round yet
   * - functional hold at FF
     - -0.9 ps, one endpoint
     - parser data into the staging SRAM's write data
   * - shift-mode hold and removal
     - -191.8 ps hold (85 to 89 endpoints), -62.0 ps removal, -38.2 ps
       output hold
     - in shift ``scan_clk`` clocks the ring, lane and core trees, whose
       insertions differ by up to 300 ps, and the functional D pins between
       domains and the bypassed resets are timed against it
   * - signal slew
     - 12.06 ns against 0.32 ns on 211 pins at SS
     - one tie-high cell drives the set and data pins of the reset
       synchronizers across the die
   * - clock-pin slew at TT
     - 75.0 ps against 60 ps on 5 of 18,931 clock pins
     - leaves of the tree builder's clusters
   * - constraints
     - ``scan_in`` and ``scan_out`` unconstrained in ``func``
     - the ports were tied off when the functional SDC was written
   * - RTL match
     - 36 of 19,287 registers in the register file differ from the RTL or
       have no partner
     - not yet diagnosed; equiv and gatesim pass
   * - crossings
     - the merged read-pointer bit unlisted
     - the entry named it with a bit index; listed by register name it
       passes 10 of 10 (``--only crossings`` on the same layout)

Each is a row of ``signoff/pending``. The project's own checks
(``make own_checks``) passed the reset check, both lane-skew runs, the chain
check and the scan shift of all eight chains on the final netlist, the Gray
buses at every corner and the utilization and SLVT share, and missed the core
and ``scan_clk`` tree bounds (see the README).
