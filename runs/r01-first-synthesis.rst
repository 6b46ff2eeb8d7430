r01: first synthesis at full size
=================================

The first synthesis of the whole RTL, with EVENT_DEPTH at 16, mapped to the
LVT and RVT cells of the slow corner with ripple adders, gave far more cells
than the specification's estimate of about 47,000:

.. code-block:: text

       Chip area for module '\tsmon': 12092.141700
       86255 cells
       20656   DFFHQNx1_ASAP7_75t_L

A hierarchical count of the same RTL (generic gates, before mapping) showed
where the cells are:

.. list-table::
   :header-rows: 1

   * - Unit
     - Generic cells
     - Flip-flops
   * - context_engine with its three multipliers
     - 24,004
     - 5,530
   * - event_queue (16 records)
     - 12,522
     - 4,211
   * - reg_file
     - 11,718
     - 2,983
   * - pid_filter
     - 3,853
     - 122
   * - deskew
     - 2,980
     - 454
   * - four lane_rx
     - 5,123
     - 836

Cause. The engine carries whole operation records down its eleven stages,
the event queue holds 256-bit records in flip-flops, and the register map
keeps 32 PID rules and 16 profiles (2,704 bits) in flip-flops with their
read-back multiplexers.

Action. EVENT_DEPTH was set to 8, the lowest value the specification
accepts and the nearest to the planned size (3,614 cells for the queue
against 7,343 at 16). The engine was then made faster rather than smaller
(see r04 to r07), which brought the synthesized design to 98,641 cells and
101,110 placed instances (r07). The planned size of about 50,000 placed
instances is missed by a factor of two;
the design is still inside the locked ceiling of 100,000 cells. The miss
stands in ``signoff/pending``.

Not run here: placement (it stopped at DPL-0033, taps beside the macros,
which the flow then fixed by removing the pin-edge blockages before detailed
placement).
