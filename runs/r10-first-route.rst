r10: first clock trees and routing
==================================

Commit 999d52e, run on the placed database of r09's flow without scan
stitching, to try the new tree, global-route and detailed-route stages
before the full pass. The tree was built in SLVT buffers with level
balancing, the SRAM clock pins hung on the leaf nets of their nearest
registers after the build, and the SDC read again with the tree.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Setup TNS (ns)
     - Hold WNS at FF (ps)
     - Hold buffers
   * - tree, before repair
     - -60.4
     - -5.8
     - -49.5
     -
   * - tree, after repair
     - +0.1
     - 0
     - +10.0
     - 2,425
   * - global route, before repair
     - -134.0
     - -10.3
     - -28.1
     -
   * - global route, after repair
     - +0.1
     - 0
     - +10.0
     - 354 more

Global routing on M2 to M7 with a quarter of each layer held back ended
without overflow, at 22.9% of the resources (M2 38.9%, M3 39.8%) and
1,007,825 um of wire. Pin access took about 20 minutes of the 35.

The core tree reached its registers between 260 and 340 ps at TT, with the
clock wires estimated on M5, and the lane trees between 100 and 125 ps.
The core registers behind the 120 clock gates arrive up to 40 ps later than
the others, and the tree is ten levels deep from the port. At SS the core
insertion is about 410 ps on average, over the 350 ps budget.

Detailed routing stopped in its first iteration:

.. code-block:: text

   [WARNING DRT-0418] Term u_engine.banks\[0\].timing_bank.macro/rd_out[5] has no pins on routing grid
   Failed to find a path between pin u_engine.banks\[0\].timing_bank.macro/rd_out[5] and source aps:
   [ERROR DRT-0255] Maze Route cannot find path of net u_engine.banks\[0\].timing_bank.rdata\[5\] in worker of routeBox ( 71820 39900 ) ( 75810 43890 ).

Cause. The macros were placed by setLocation on the manufacturing grid,
which left the M4 pins of every macro between the M4 tracks (1,000 DRT-0418
warnings before the message limit). The router reaches such pins only off
grid, and 17 pins of engine bank 0 not at all. Fix: the floorplan places
each macro with place_macro, which snaps it so that its pins lie on the
tracks (the macros move up by 5 to 48 nm). The full pass r11 runs with it.
