r05: timing repair after placement
==================================

Commit ba6cda1, with the engine's C3 profile path, the register read and
the elastic buffer read side shortened in the RTL (98,381 cells at
synthesis). Placement as in r04 gave

.. code-block:: text

   core_clk   setup WNS    -497.4 ps  TNS   -199155 ps  failing endpoints 1578

The worst groups were the engine's C9 record (-497 ps), the C3 profile
lookup (-484 ps), the program table's drift array read (-348 ps), the event
queue's reset (-332 ps) and ``evt_tready`` into the event port (-284 ps).

Two ways of mapping with ABC were tried on the same RTL beside it, each
with its own build folder, and neither is kept:

.. list-table::
   :header-rows: 1

   * - ABC script
     - Cells at synthesis
     - Placed WNS (ps)
     - Placed TNS (ns)
   * - area mapping, ``buffer -c`` (the flow's)
     - 98,381
     - -497.4
     - -199.2
   * - ``map -D 888``, ``buffer -c -N 24``
     - 82,608
     - -979.8
     - -651.2
   * - ``map -D 888``, no buffering
     - 79,702
     - stopped in placement's electrical repair after 40 minutes
     -

``repair_timing -setup`` on the placed database of the first row then
resized 863 gates, inserted 9 buffers and removed 6, in about ten minutes:

.. code-block:: text

   core_clk   setup WNS       0.0 ps  TNS         0.0 ps  failing endpoints 0
   worst path u_engine.c4_since_last_low[14] -> u_engine.mb_multiply.partial_high_high[13]  slack 0.1 ps
   SLVT: 815 of 100,812 cells (0.8%, at most 35%)

Cause. ABC sizes gates without wires, so drivers of long nets were left at
x1 and its buffer ladders at x2; on placed wires each such stage costs 100
to 170 ps. Resizing them on the placed netlist recovers nearly all of it.

Fix. ``flow/place.tcl`` now runs ``repair_timing -setup`` after detailed
placement, then legalizes again, so the placed timing that the flow reports
includes the repair. The margin of 0.1 ps is too thin for the clock tree
and routing, so the RTL work on the remaining groups goes on (r07).

The earlier attempt in r04 ran ``repair_timing`` with a 10 ps margin and
without pin swapping and printed no progress in 15 minutes; it was stopped.

A later run from a clean clone (864c708) asked ``repair_timing`` for 40 ps of
margin. Placement ended at -291 ps, and the repair printed nothing after its
first line for seven minutes, as in r04 with a 10 ps margin. The run was
stopped and the margin taken out again; the flow repairs to zero slack, and
the margin for the clock tree is left to that stage.
