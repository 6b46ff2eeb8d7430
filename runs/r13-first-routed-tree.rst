r13: by-level tree routed, sign-off on the routed database, ECO trials
======================================================================

Commit 73f6a58, run with ``make cts``, ``make groute`` and ``make droute`` in
``build/flow`` on r12b's placement (RTL before the lane-stamp change of
bc393c1). The stages before the tree were not run again: the only change to
their inputs was in ``settings.tcl``'s clock block, which only the tree reads.

Global route
------------

``groute.tcl`` had opened the router's incremental mode around
``repair_timing``, which opens it again itself when the parasitics come from
global routing. Every net that the repair changed was then ripped up twice and
the edge usage wrapped below zero (GRT-0228, usage 65535, runs r12 and r12b).
With the repair between two brackets (f8a4934) the stage runs through.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, SS (ps)
     - Hold (ps)
     - Notes
   * - tree, before and after repair (estimates)
     - -80.3, +0.1
     - -50.4, +8.5
     - shift hold -78.3 to +10.0
   * - global route, before and after repair
     - -46.3, +0.2
     - -2.7, +7.0
     - 0 overflow, 1,042,005 um, 106,527 cells
   * - sign-off on the routed database, no ECO
     - -25.6 (21 endpoints)
     - -4.3 at FF in func, -4.3 at FF in shift
     - extracted

Detailed route took 1 h 15 min at 12 threads with a peak of 19.5 GB (r11:
1 h 43 min and 41.1 GB). It started at 31,129 violations and ended after 64
iterations with 12, all Rect Only on M5 on trunk nets. The trunk's rule had
double width on every layer, and M2 to M6 take rectangles only; sign-off's
DRC also found 20 markers of the rule that a width may not be an even multiple
of the minimum on M4, M5 and M6, and two bends on M5. The rule now doubles the
width on M7 only (97e6fed).

Sign-off without ECO
--------------------

``finish.tcl`` and ``gds.sh`` ran on the routed database in ``build/r13r``,
and ``signoff run`` on a copy of ``signoff/tsmon.toml`` that names it, in a
checkout of 73f6a58 (so ``lock`` was not applicable). SIGNOFF FAIL, 19 checks
passed, among them bench, gatesim, equiv, placement, lvs, power, corners,
exceptions and rtl. The failures, each with its cause and what now answers it:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause and answer
   * - slack
     - setup -25.6 ps at SS (21 endpoints), hold -4.3 ps at FF in both modes
     - no ECO was run; shift removal and output hold now pass
   * - electrical
     - 112 pins over the slew limit at SS, worst 0.74 ns at the clock mux
       selects; one output at 23.9 fF against 23.0
     - test_mode reached the muxes unbuffered, and the timer skips a
       constant's nets; the tree now buffers each select and the ECO repairs
       slew with test_mode free
   * - ir
     - VSS 22.4% (157 mV) at a buffer in the row under the notch
     - that row's upper ground rail lies on the notch's edge, where the M5
       straps end without a via; the floorplan now ends that row at the
       notch's west face (a5cad5a)
   * - sdc
     - scan_in and scan_out budgets in func of 0 ns
     - a budget must be above zero: 100 ps outside the pin
   * - crossings
     - the shift-only entry for the raw resets matched nothing
     - sign-off does not search shift; the entry is dropped
   * - drc, routing
     - the trunk rule's markers above
     - width doubled on M7 only
   * - clocks (open)
     - 3 core clock pins at 65.5 ps at TT; skew 76.4 ps; mean core arrival
       277.4 ps at SS
     - the tree of 17c280d leaves 2 core pins over at TT on estimates (63.0
       ps)
   * - record
     - figures differ from ``runs/signoff.csv`` (r11's)
     - written again from the run that is signed off

ECO trials
----------

The ECO stage was tried on this routed database in ``build/eco_t13``. It
measured the same slack as sign-off. ``repair_timing`` then stopped twice with
RSZ-0074, because after ``global_route -start_incremental`` the router holds
routes read back from the database, incomplete for some nets, and builds
buffer trees from them (``-skip_buffering`` did not avoid it). Without the
bracket the repair ran: 24 slew and one capacitance violation repaired (39
buffers), 21 setup and 22 hold endpoints repaired, 61 cells added and 16
resized, 157 nets to route. The incremental detailed route of those nets grew
to 22 GB within 90 s of its first pass. Before it was stopped, the kernel had
killed run r14's detailed route, which ran beside it, for memory. The ECO now
routes every net again from the guides after any change; that version has not
yet run to the end.
