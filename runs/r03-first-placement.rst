r03: first placement with timing
================================

Commit 2a7adf5, ``make timing``: timing-driven global placement on the L
(256.8 by 223.6 um bounding box, notch from x = 171.2 um, y = 134.2 um),
port buffers, electrical repair and detailed placement, then placed timing
at the slow corner with OCV derates and uncertainty.

.. code-block:: text

   core_clk   setup WNS    -960.9 ps  TNS   -448558 ps  failing endpoints 2130
   core_clk   hold  WNS       0.0 ps
   rx_clk0..3, ring_clk   setup and hold met
   scan_clk (shift)       setup and hold met
   utilization over the L: 48.6% (limit 53%)
   SLVT: 34 of 91,378 cells

Every one of the 20 worst paths started at the operation register of the
context engine's C3 and ended in the C4 registers (``c4_eb_size``,
``c4_mb``, ``c4_mb_rate``), about 1.9 ns against 862 ps. The floorplan
check passed 13 of 13 items and ``signoff run --early`` passed its sdc (28),
constrained (19), exceptions (3) and tap items.

Cause. Two things add up. Synthesis mapped every adder as a ripple chain
(a 32-bit add from register to register measured about 757 ps unplaced), and
the C3 profile lookup selects 77 bits from 16 profiles with a select that
depends on the bank data of the same cycle.

Fix. Adders are mapped to a parallel-prefix (Kogge-Stone) carry before ABC
(r04), and the C3 and C9 decision paths of the engine are restructured in
the RTL.
