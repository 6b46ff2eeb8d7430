r27: the current RTL from a clean checkout, stopped at the ECO
==============================================================

r27 lays out the RTL of 6b51871, which adds two changes to r26's: the upper
half of the residence, interval and jitter limits registered with the lower
half's compare (b4afb8c, *tsmon design review*, S10), and TB keeping every
byte of a packet and draining in order (8011cdb, S11). The constraints and
the flow are those of r26. The run stopped at the ECO stage, because three
clock pins of ``rx_clk1`` were over the 60 ps slew limit on the routed
layout. Nothing after that stage ran: no final layout, no sign-off and no own
checks.

How it was run
--------------

A fresh clone of 6b51871 (``/var/cache/tsmon-r27``), its ``build`` a link to
an empty folder, ran ``make signoff SIGNOFF_FLAGS=--record`` with the thread
counts that the Makefile pins (4, and 12 for the detailed route). The commits
after 8011cdb change a bench case, its generator and a document, not an input
of the flow. From its 21st to its 48th minute a CI run of the same commit ran
beside it, which changes the wall times and nothing else. An earlier start of
the same flow inputs at 8011cdb reached the detailed route with the same
figures as the table below, and then ended with its machine, so it left no
result.

Stages
------

Stage times from the build folder's file dates:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 4 min
     - 98,044 cells, 12,879.7 um2 (r26: 96,305 cells)
   * - floorplan
     - 1 min
     - 19,418 scan flops (r26: 19,127)
   * - placement and scan stitching
     - 22 min
     - chains of 400, 400, 400, 400, 151 and 3 x 5,889 flops
   * - tree and repairs
     - 19 min
     - setup -52.1 ps before repair (r26 -42.0), -0.1 ps after (TNS
       -0.1 ps); hold +9.5 ps; shift hold -10.4 ps before its repair,
       +10.0 after
   * - global route
     - 46 min
     - 0 overflow; -28.2 ps before repair (r26 -35.0), +19.9 ps after, 88
       drivers upsized, hold +8.7 ps
   * - detailed route
     - 57 min
     - 0 violations, 1,176,597 vias, 856,957 um, peak 19.4 GB
   * - ECO
     - 10 min, stopped
     - extraction and slack before repair, then the clock slew stop

The ECO read the extracted routed layout before any repair:

::

  eco: before hold func FF worst +1.9 ps, 0 endpoints failing
  eco: before output_setup func SS worst +28.4 ps, 0 endpoints failing
  eco: before setup func SS worst -16.3 ps, 4 endpoints failing
  eco: before hold shift FF worst +4.0 ps, 0 endpoints failing
  eco: clock rx_clk1 worst slew 63.4 ps at SS at clock_branch_rx_clk1_1/A, 3 of 504 pins over 60 ps
  eco: clock scan_clk worst slew 63.4 ps at SS at clock_branch_rx_clk1_1/A, 3 of 23559 pins over 60 ps
  Error: eco.tcl, 100 eco: 6 clock pins over 60.0 ps of slew, which the clock tree stage must mend

The six pins are three, counted once in ``func`` and again in ``shift``,
where ``scan_clk`` reaches them through lane 1's clock mux. Every other tree
met the limit (``core_clk`` 50.3 ps, the other lanes at most 54.7 ps,
``ring_clk`` 33.3 ps). The ECO changes no clock net, so it stops here by
design, and the setup of -16.3 ps on 4 endpoints was left unrepaired.

Cause
-----

``clock_branch_rx_clk1_1/A`` is a load of ``clock_root_rx_clk1_net``, the
first level of lane 1's tree below its clock mux at the west edge (x 2.1 um,
y 84.2 um). A session on the routed database with the ECO's SPEF
(``report_net``) gives that net as follows:

::

  Driver pins
   clock_root_rx_clk1/Y output (BUFx16f_ASAP7_75t_SL) (5, 84)
  Load pins
   clock_branch_rx_clk1_0/A input (BUFx24_ASAP7_75t_SL) 1.77-2.35 (13, 40)
   clock_branch_rx_clk1_1/A input (BUFx24_ASAP7_75t_SL) 1.77-2.35 (9, 50)
   clock_branch_rx_clk1_2/A input (BUFx24_ASAP7_75t_SL) 1.77-2.35 (27, 41)
   clock_branch_rx_clk1_3/A input (BUFx24_ASAP7_75t_SL) 1.77-2.35 (32, 57)
   clock_branch_rx_clk1_4/A input (BUFx24_ASAP7_75t_SL) 1.77-2.35 (13, 82)
   clock_branch_rx_clk1_5/A input (BUFx24_ASAP7_75t_SL) 1.77-2.35 (32, 80)
   clock_branch_rx_clk1_6/A input (BUFx24_ASAP7_75t_SL) 1.77-2.35 (7, 90)
   clock_branch_rx_clk1_7/A input (BUFx24_ASAP7_75t_SL) 1.77-2.35 (19, 90)
   Wire capacitance: 13.30-13.30
   Total capacitance: 27.46-32.07

One BUFx16f drives eight BUFx24 inputs spread over 50 um in y, four of them
27 to 44 um south of the root, so the root net carries 32.1 fF at SS, 13.3 fF
of it wire. The tree stage built this net on placement, and with the routed
wire the worst branch input reaches 63.4 ps.
The other lanes' trees met the limit with the same stage. r26's build was
not kept, so this net was not compared with r26's.

.. list-table::
   :header-rows: 1

   * - Figure
     - r26 (117f238)
     - r27 (6b51871)
   * - cells at synthesis
     - 96,305
     - 98,044
   * - setup after the tree's repair
     - +0.0 ps
     - -0.1 ps
   * - setup after the global route's repair
     - +20.2 ps
     - +19.9 ps
   * - detailed route
     - 0 violations, 1,163,107 vias, 841,762 um
     - 0 violations, 1,176,597 vias, 856,957 um
   * - routed setup before the ECO
     - -20.7 ps on 2 endpoints
     - -16.3 ps on 4 endpoints
   * - worst clock-pin slew before the ECO
     - 60 ps or less on every pin
     - 63.4 ps on 3 pins of ``rx_clk1``

What was not done
-----------------

- The ECO, finish, GDS, sign-off, own checks and views did not run, so the
  RTL of 8011cdb has no layout and no sign-off. r26's layout of 117f238 stays
  the last signed-off one.
- The clock tree stage was not changed or rerun. A mend must go into the
  tree stage (a stronger root buffer, or the root split when its branch
  inputs lie far apart), since the ECO leaves clock nets as they are, and
  then the flow must run again from the tree: about 5 h 20 min with the
  sign-off, by r26's stage times.
  ``runs/r28-lane-root-split.rst`` takes the second of these through global
  route.
- The slew of each of the three pins was not read one by one; the ECO
  reports the worst pin and the count.
