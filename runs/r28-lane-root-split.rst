r28: lane roots split, through global route
===========================================

r27 stopped at the ECO on three branch inputs of ``rx_clk1`` at 63.4 ps of
slew at SS (``runs/r27-clean-checkout.rst``). On r27's routed database with
its SPEF, ``clock_root_rx_clk1`` swapped from BUFx16f to BUFx24 still gave
62.2 ps at ``clock_branch_rx_clk1_1/A`` (root output 26.6 ps against 30.6 ps),
so the wire of the root net sets that edge, not its driver.

The tree stage now applies the core taps' split to the lane and ring roots:
a root whose slowest branch input is over 43 ps on the estimates is split at
the widest gap between its loads. The root stays beside its mux, and the far
part's new buffer hangs below the root (*tsmon specification*, Clock trees).

How it was run
--------------

A clone of dd45d6f with the changed ``flow/clock_tree.tcl``, its build folder
a copy of r27's synthesis, floorplan, placement and scan stages (their input
hashes matched, so they did not rerun), ran ``make groute`` with the pinned
thread counts. The tree stage took 16 min and the global route 43 min.

::

  clock_tree: clock_tap_011_1 split, 46.1 ps at the slowest of 10 branch inputs, 5 moved to clock_tap_011_1_split
  clock_tree: clock_root_rx_clk0 split, 55.9 ps at the slowest of 9 branch inputs, 1 moved to clock_root_rx_clk0_split
  clock_tree: clock_root_rx_clk1 split, 66.3 ps at the slowest of 8 branch inputs, 4 moved to clock_root_rx_clk1_split
  clock_tree: clock_root_rx_clk2 split, 49.1 ps at the slowest of 8 branch inputs, 6 moved to clock_root_rx_clk2_split
  clock_tree: clock_root_rx_clk3 split, 53.0 ps at the slowest of 8 branch inputs, 2 moved to clock_root_rx_clk3_split

The core tree is unchanged: the same tap split and the same balance passes
as r27.

.. list-table::
   :header-rows: 1

   * - Figure
     - r27
     - r28
   * - lane roots split
     - none
     - all four lanes; ``ring_clk`` not split
   * - setup after the tree's repair
     - -0.1 ps (TNS -0.1 ps), hold +9.5 ps
     - -0.1 ps (TNS -0.1 ps), hold +9.5 ps
   * - shift hold before and after its repair
     - -10.4 ps, +10.0 ps
     - -15.2 ps, +10.0 ps
   * - global route
     - 0 overflow; -28.2 ps before repair, +19.9 ps after, 88 drivers
       upsized, hold +8.7 ps
     - 0 overflow; -28.3 ps before repair, +19.9 ps after, 83 drivers
       upsized, hold +8.6 ps

What was not done
-----------------

- The detailed route and the ECO did not finish in this run, so the routed
  slew of the split lane trees was not measured. Whether the mend holds on
  routed wires is open until a full run reads it.
- No sign-off or own check ran on this layout, and the lane skew and
  insertion after the split were not read.
