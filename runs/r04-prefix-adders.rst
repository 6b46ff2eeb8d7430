r04: parallel-prefix adders and the event queue at 8
====================================================

Synthesis maps ``$lcu`` cells with Yosys's Kogge-Stone carry before ABC,
and EVENT_DEPTH is 8. The engine alone, unplaced, went from -106.5 ps to
+56.0 ps with the same RTL and from -766 ps (ripple) before the stage
rework; the whole design after placement:

.. list-table::
   :header-rows: 1

   * - Run
     - Cells at synthesis
     - Cell area (um2)
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
   * - r03, ripple adders, depth 16
     - 89,014
     - 11,933
     - -960.9
     - -448.6
     - 2,130
   * - r04, prefix adders, depth 8
     - 93,928
     - 12,433
     - -750.9
     - -355.4
     - 2,016

The worst path of r04 shows what is left:

.. code-block:: text

   u_engine.op[3] (SDFHx1) -> BUFx3 -> INVx3 -> 10 x BUFx2/BUFx3 (fanout 10 each)
     -> AO21x1 -> AO21x1 -> AOI221x1 -> u_engine.c4_tb[10]    1574.1 ps, slack -750.9

Twelve buffers in series carry one select to 120 loads: ABC's ``buffer``
builds a ladder that serves the most critical sink first, and on placed
wires each rung costs 90 to 170 ps. Grouping the failing endpoints
(``scripts/slack_groups.tcl``, worst slack per register group) gave the engine's
C3 to C4 registers first (-751 ps), then the register file read mux
(-595 ps), the engine's C9 record (-353 ps), the core reset fan-out
(-268 ps), ``evt_tready`` into the stream port (-221 ps) and the elastic
buffer read side (-209 ps).

A ``repair_timing`` on this database made no progress line in 15 minutes
and was stopped; a run that removed ABC's buffers first stopped in
``repair_design`` after 20 minutes. Neither is in the flow.
