========================
tsmon integration notes
========================

tsmon is a hard block with an L-shaped outline. The chip PLL fills the notch at
its north-east corner, and the chip carries two copies of the block, one for
each probe port. Each copy takes four lanes from the SerDes PHYs on its west
edge, sends events and captures to the capture DMA from its south edge and
joins the register ring on the north edge of its west arm. The behaviour at the
ports is specified in *tsmon interface*, and the design in *tsmon
specification*.

The current layout is that of run r30, a layout of the RTL of commit
e50547c made from a clean checkout of that commit. It passed sign-off
(SIGNOFF PASS), but the release bars have not run on it, so it is not a
release; section `After release 1.2`_ gives what it changes at the ports.
The port budgets, arrivals, clock trees, power, scan chains, spare cells and
shift slack below are r30's. The other figures give the run that they name,
mostly run r22 (release 1.1) and its ECO, run r25 (release 1.2).

Release 1.2 (commit a47aa2d, run r25) is a metal-only ECO on the layout of
release 1.1 (commit 31d0237, run r22). The ECO rewired eight spare gates in
deskew and rerouted 19 nets on M1 to M4; every cell, pin, the clock tree and
every wire and via from V4 up are those of release 1.1, and r25 rebuilt
release 1.1's layout equal byte for byte to r22's. Section Release 1.2 gives
what the ECO changed. Release 1.0 (commit 38121a4) is the layout of run r21.
What is still open is listed under `Known misses`_.

Outline and notch
=================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Bounding box
     - 256.824 x 223.560 um (57,415.6 um2)
   * - Notch
     - From x 171.234 um and y 134.190 um to the north-east corner
       (85.590 x 89.370 um)
   * - Area of the L
     - 49,766.4 um2
   * - Core margin
     - 1.35 um on every side
   * - Block layers
     - M1 to M7, with M8 and M9 left to the chip grid

Nothing of the block lies in the notch. The floorplan places a placement
blockage over it and routing obstructions on M1 to M7, and ends the standard
cell rows at its west face, so the notch is free for the PLL and its supplies.
The PLL output reaches ``core_clk`` on the notch's west face near its south
end, which keeps that route short.

Ports
=====

The budget is the external delay that the block's constraints leave to you.
The lane window counts from the lane clock edge at the block pin. Every other
budget counts from the mean arrival of the port's clock at the block's port
registers (see `Clocks`_). Each input is assumed
to be driven by a BUFx4_ASAP7_75t_R and each output to drive 10 fF, in both
modes. Pins on the west and east edges and on the notch face are on M4, and
pins on the south and north edges on M5.

.. list-table::
   :header-rows: 1
   :widths: 22 16 6 30 26

   * - Ports
     - Edge
     - Pins
     - ``func``
     - ``shift``
   * - ``rx_clkN``, ``rx_rst_nN``, ``rx_dataN[65:0]`` (N = 0 to 3)
     - West, lane 0 at the south
     - 272
     - Data valid from 2.9 ns after the ``rx_clkN`` edge at the pin until
       0.4 ns after the next edge
     - Inputs at 3.0 ns, resets held high
   * - ``evt_tdata[63:0]``, ``evt_tvalid``, ``evt_tlast``, and the same
       ``cap_`` outputs
     - South
     - 132
     - Output delay 490 ps on ``core_clk``
     - Output delay 3.0 ns
   * - ``evt_tready``, ``cap_tready``
     - South
     - 2
     - Input delay 445 ps on ``core_clk``
     - Input delay 3.0 ns
   * - ``ring_clk``, ``ring_rst_n``, ``ring_in_data[15:0]``,
       ``ring_in_valid``, ``ring_out_data[15:0]``, ``ring_out_valid``
     - North of the west arm
     - 36
     - 4.5 ns in and out on ``ring_clk``
     - 3.0 ns in and out, reset held high
   * - ``core_clk``, ``core_rst_n``
     - Notch face, south end
     - 2
     - Clock and asynchronous reset
     - Clock pin static, reset held high
   * - ``scan_clk``, ``scan_en``, ``test_mode``
     - Notch face, above ``core_rst_n``
     - 3
     - ``scan_clk`` unused, ``scan_en`` and ``test_mode`` held low
     - ``scan_clk`` at 100 MHz, ``scan_en`` and ``test_mode`` held high
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - East of the south arm
     - 16
     - 100 ps outside the pin in and out on the chain's clock (see `Scan`_)
     - 3.0 ns in and out on ``scan_clk``

The block meets every budget in its sign-off of run r30. The table gives the
mean arrival of each clock at its registers, from which the budgets count,
and the spread of the port registers' arrivals about that mean (sign-off's
port skew).

.. csv-table:: Clock arrival, run r30 sign-off
   :header: "Clock", "SS (ps)", "TT (ps)", "FF (ps)", "Port skew at SS (ps)", "Bound (ps)"
   :widths: 24 14 14 14 18 16

   "``core_clk``", 264.3, 210.4, 182.8, 20.5, 44.4
   "``rx_clk0``", 108.9, 85.4, 73.8, 14.7, 319.95
   "``rx_clk1``", 111.1, 87.2, 75.0, 16.8, 319.95
   "``rx_clk2``", 118.5, 92.4, 79.1, 21.7, 319.95
   "``rx_clk3``", 107.6, 84.1, 72.4, 13.9, 319.95
   "``ring_clk``", 129.5, 102.7, 89.1, 10.3, 500.0
   "``scan_clk`` in ``shift``", 268.8, 213.1, 184.6, 25.3, 500.0

The tightest port path for setup is a stream output, ``evt_tdata[5]``, with
32.3 ps of slack at SS within its 490 ps output delay (run r30). For hold the
tightest stream output is ``cap_tlast``, with 74.1 ps at FF.

Route each lane from its PHY as a group, with the clock beside its data,
because the lane window counts from the clock edge at the block pin. The block
absorbs the insertion of its own lane trees. In ``func`` the assertion of each
reset is bounded to 800 ps from its pin to the reset synchronizers, and
``core_rst_n`` also to the ring node's synchronizer. The release
is synchronized inside the block, so it needs no timing against any clock at
the chip level. The pin order view gives the position and layer of every pin.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Clock
     - Frequency
     - Source
   * - ``core_clk``
     - 1.125 GHz
     - Chip PLL
   * - ``rx_clk0`` to ``rx_clk3``
     - 156.25 MHz ±100 ppm
     - Recovered clock of each SerDes PHY lane
   * - ``ring_clk``
     - 100 MHz
     - Register ring of the chip
   * - ``scan_clk``
     - 100 MHz
     - Tester, in ``shift`` only

The functional clocks are asynchronous to each other, and the block constrains
its own crossings, so treat them as asynchronous at the chip level too. Each
domain clock passes a clock mux at its root, which selects ``scan_clk`` when
``test_mode`` is high.

The table gives the insertion delay from each clock pin to the register and
macro clock pins, and the skew between them, measured on the extracted layout
of run r30 (``make clock_tree``, late arrivals). Every tree meets its skew and
insertion bounds at every corner, and every clock pin its 60 ps slew limit
(at most 52.3 ps, at SS). The stream and ring budgets count from the mean
arrival at the clock's registers, and the hand-off SDC names the reference
register of each clock.

.. csv-table:: Clock insertion and skew, run r30
   :header: "Clock", "Corner", "Insertion min (ps)", "Insertion mean (ps)", "Insertion max (ps)", "Skew (ps)"
   :widths: 24 10 17 17 17 15

   "``core_clk``", SS, 264.5, 284.0, 314.3, 49.8
   "``core_clk``", TT, 209.4, 225.9, 251.4, 42.0
   "``core_clk``", FF, 180.6, 196.0, 219.4, 38.8
   "``rx_clk0``", SS, 110.8, 118.6, 135.1, 24.4
   "``rx_clk0``", TT, 85.3, 92.8, 106.6, 21.3
   "``rx_clk0``", FF, 72.7, 80.0, 92.5, 19.8
   "``rx_clk1``", SS, 101.7, 120.7, 137.3, 35.6
   "``rx_clk1``", TT, 78.3, 94.5, 108.5, 30.2
   "``rx_clk1``", FF, 66.2, 81.1, 94.0, 27.7
   "``rx_clk2``", SS, 101.7, 128.5, 138.4, 36.7
   "``rx_clk2``", TT, 78.7, 100.0, 108.4, 29.8
   "``rx_clk2``", FF, 66.8, 85.5, 93.3, 26.5
   "``rx_clk3``", SS, 107.2, 117.1, 133.8, 26.5
   "``rx_clk3``", TT, 82.6, 91.3, 105.2, 22.6
   "``rx_clk3``", FF, 70.2, 78.5, 91.1, 20.8
   "``ring_clk``", SS, 128.2, 139.8, 147.5, 19.3
   "``ring_clk``", TT, 100.7, 110.7, 117.9, 17.2
   "``ring_clk``", FF, 86.8, 96.0, 102.8, 16.0
   "``scan_clk`` in ``shift``", SS, 261.5, 289.0, 319.7, 58.2
   "``scan_clk`` in ``shift``", TT, 205.9, 228.7, 254.5, 48.6
   "``scan_clk`` in ``shift``", FF, 177.3, 197.9, 221.5, 44.2

Resets
======

``core_rst_n``, ``rx_rst_n0`` to ``rx_rst_n3`` and ``ring_rst_n`` are active
low and assert asynchronously, and the block synchronizes their release into
each clock that they reach. Hold each one low for at least the minimum length
given under Resets in *tsmon specification*, with the clocks of every domain
that it clears running, because the flip-flops behind the synchronizers have
synchronous resets. Each reset may be used alone.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Reset
     - Minimum
     - What it does alone
   * - ``core_rst_n``
     - 100 ns
     - Clears the core domain and both sides of every crossing into it. The
       stream ports hold ``tvalid`` low, and nothing is taken from the lanes
       until STATUS.ready is set (see Reset and ready in *tsmon interface*).
       Block lock in the lanes survives it.
   * - ``rx_rst_nN``
     - 64 ns
     - Clears lane N and both sides of its elastic buffer. The bond drops,
       one link-gap event is sent, and the bond returns at the first marker
       alignment after the lane locks again. The other lanes and the core run
       on.
   * - ``ring_rst_n``
     - 100 ns
     - Clears the ring node and its handshake with the core. An open access is
       dropped without an answer, and ``ring_out_valid`` is low.

The capture DMA's receive side of both streams, the logic that takes
``evt_*`` and ``cap_*`` and drives ``evt_tready`` and ``cap_tready``, must be
reset by ``core_rst_n``. A core reset can cut a record or a frame in the
middle, and the block then starts again with a new record at sequence number 0,
so a DMA that kept its partial record would join two records.

Power
=====

The block has one VDD and one VSS, with rails on M1 and M2 and straps on M5,
M6 and M7. Its supply pins are its M7 straps, and the chip grid on M8 and M9
must join every one of them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Supply pins
     - 24 VDD and 24 VSS straps on M7, vertical, 0.544 um wide
   * - Pitch
     - 10.8 um for each net, with the VSS strap 0.8 um west of its VDD strap
   * - Position
     - VDD centres at x = 3.15 + 10.8k um and VSS centres at
       x = 2.35 + 10.8k um, for k = 0 to 23
   * - Length
     - y 1.341 to 222.219 um west of the notch (16 pairs), and y 1.341 to
       134.118 um under it (8 pairs)

The static IR drop limit of the specification is 3% on each rail from the chip
supply to the cells, and the drops of the chip grid and of the block add. The
block takes 2.5% of each rail, run r11's worse rail rounded up to the next
half percent, which leaves 0.5% to the chip grid from the bumps down to the
block's M7 pins. The block's analysis holds every M7 strap at
the supply along its whole length, so the drop along M7 between your M8
crossings and in the M7 to M8 vias counts in the chip's 0.5%.

.. list-table:: Static IR drop, run r11 sign-off
   :header-rows: 1
   :widths: 16 22 32 30

   * - Rail
     - Block share
     - Measured in the block
     - Left to the chip grid
   * - VDD
     - 2.5%
     - 2.43% (17.0 mV)
     - 0.5% (3.5 mV)
   * - VSS
     - 2.5%
     - 2.31% (16.2 mV)
     - 0.5% (3.5 mV)

Run r14 measured 4.36% (30.5 mV) on VSS at a cell in the row under the notch,
whose upper ground rail lies on the notch's edge where the M5 straps end
without a via. The floorplan now ends that row at the notch's west face, and
run r22 on it measured 2.44% (17.1 mV) on VDD and 2.32% (16.2 mV) on VSS in
sign-off, inside the block's share, run r29 2.44% (17.1 mV) and 2.32%
(16.3 mV), and run r30 2.44% (17.1 mV) and 2.32% (16.2 mV), both at the program
table macro.

The analysis ran at 0.7 V with the power of the workload run at TT (120.2 mW
in run r30)
and the macro power of the specification, and the worst point is at the
program table macro. Because the macro figures are not from a model of the
macros, the drop is an estimate. The sign-off bar of the block is still the
whole 3%, so a later layout is held to its 2.5% share only by reading its
figure.

Scan
====

The block has eight scan chains, each inside one clock domain, with chain n
from ``scan_in[n]`` to ``scan_out[n]``. Every scan flop passes its inverted
output on, so a chain of odd length delivers its pattern inverted. The
lengths are those of run r30, as reordered after the clock tree.

.. list-table::
   :header-rows: 1
   :widths: 15 30 20 35

   * - Chain
     - Domain
     - Flip-flops
     - At ``scan_out``
   * - 0 to 3
     - ``rx_clk0`` to ``rx_clk3``
     - 400 each
     - True
   * - 4
     - ``ring_clk``
     - 151
     - Inverted
   * - 5 and 6
     - ``core_clk``
     - 5,896 each
     - True
   * - 7
     - ``core_clk``
     - 5,897
     - Inverted

To shift, the tester must hold these for the whole shift:

- ``test_mode`` and ``scan_en`` high,
- all six reset inputs high (deasserted), since ``test_mode`` passes them
  straight to the flip-flops behind the synchronizers,
- the functional clock pins static,

and run ``scan_clk`` at up to 100 MHz, with ``scan_in`` and ``scan_out``
within the 3.0 ns budgets above. The reset synchronizers keep their
asynchronous reset and are on no chain. A shift of all eight chains on the
final netlist of run r30 passed from two random states (``make
scan_shift``).

In ``func``, ``scan_in`` reaches only the unselected scan input of the first
flop of its chain, and ``scan_out`` shows the last flop, so neither carries
functional data. Each pair is still timed against its chain's clock with
100 ps outside the pin in and out, so the block takes nearly the whole cycle
and you can keep them on static test nets.

Spare cells
===========

The block holds spare gates and spare flip-flops for a metal-only fix. They
are placed and legalized among the logic of every unit, and their mix and
placement are given in *tsmon specification*, section Floorplan. Each spare is
named ``spare_<unit>_<cluster>_<kind>_<n>``, and its tie-low cell
``spare_<unit>_<cluster>_tie`` (for example ``spare_u_engine_12_nand2_1`` and
``spare_g_lane0_2_tie``).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Kind
     - Use
   * - ``nand2``, ``nor2``, ``inv``, ``aoi21``, ``oai21``, ``xor2``, ``buf``
     - The gate of that name
   * - ``ao22``
     - A 2-input mux, with an ``inv`` of the same cluster on the select,
       since the kit has no mux cell
   * - ``sdf``
     - A register, clocked already by the ungated clock of its domain, with
       SE and SI tied low

A free spare has its inputs on its tie-low cell and its output open. To use
one, find the nearest free spare of the kind you need with ``nearest_spare
KIND X Y`` from ``flow/spare_query.tcl``, move its inputs from the tie net to
your nets and connect its output. Leave SE and SI of a spare flip-flop tied
low, so that it stays off the scan chains. Then route the changed nets
incrementally. The gates and tie cells are dont_touch, so no repair removes,
resizes or buffers them.

``scripts/spare_report.tcl`` lists the free spares of each kind and the
largest distance from any register to the nearest free spare of each kind.
It fails when a kind has no free spare, when a distance exceeds 45 um for a
gate or 80 um for a flip-flop, or when an unused spare has an input that is
not tied low.

On the final layout of run r30 all 987 spares are free, and every register
lies within the distances below of a free spare of each kind
(``scripts/spare_report.tcl`` on r30's final database, passed). The last
column gives release 1.2's layout (the report run on r25's ECO database),
which uses 4 ``inv`` and 4 ``nand2`` (section Release 1.2) and leaves 236
and 156 of them free. On run r29's final database the same report failed:
five gate kinds lay 47.9 to 49.6 um from their farthest register.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Kind
     - Free spares (r30)
     - Largest distance, r30 (um)
     - Largest distance, release 1.2 (um)
   * - ``nand2``
     - 160
     - 36.6
     - 34.7
   * - ``nor2``
     - 160
     - 39.4
     - 34.0
   * - ``inv``
     - 240
     - 39.8
     - 33.0
   * - ``aoi21``
     - 80
     - 40.5
     - 33.1
   * - ``oai21``
     - 80
     - 40.7
     - 32.2
   * - ``xor2``
     - 80
     - 41.2
     - 32.2
   * - ``ao22``
     - 80
     - 42.6
     - 31.6
   * - ``buf``
     - 80
     - 43.0
     - 32.1
   * - ``sdf``
     - 27
     - 74.0
     - 61.5

Shift constraints
=================

``constraints/shift.sdc`` times the chains on ``scan_clk`` at 100 MHz. Case
analysis holds ``test_mode`` and the six reset inputs high, as the tester
does, and every other input, ``scan_en`` included, is a tester input with
3.0 ns (setup) and 0 ns (hold) from the mean clock arrival. Every output has
the same budget.

``scan_en`` is high for the whole shift, but it is timed as a tester input and
not held by case analysis. The kit's clock gates (``ICGx8DC``) pass no clock
edge in OpenSTA while their test enable is held at 1, so a case on
``scan_en`` leaves every register behind a clock gate without a clock. With
such a case, ``check_setup`` finds 4,616 unconstrained endpoints on run r21's
global-route database. Timed as a tester input, ``scan_en`` leaves the
gates open to ``scan_clk``, so every register is timed, and the test enable
pins of the scan flops and clock gates are checked against ``scan_clk``. You
need no extra command in any timer.

Freeing ``scan_en`` also times the paths into the data input (D) of every scan
flop and into the SRAM macros, which carry no test data in shift. Two false
paths remove them, each with its reason in the SDC.

.. list-table::
   :header-rows: 1
   :widths: 22 18 30 30

   * - False path to
     - Pins (run r22)
     - Reason
     - Proof
   * - D of every scan flop (``SDFH*``), spare flip-flops aside
     - 19,030
     - While ``scan_en`` is high the flop loads its scan input. The D checks
       in the kit's Liberty have no condition on the test enable, so a case
       would not remove them either.
     - Scrambled shift runs
   * - Every SRAM macro input except its clocks
     - 1,613 on 14 macros
     - No SRAM output reaches a scan input or ``scan_out``, so what the
       macros load in shift is never shifted out.
     - Netlist traversal and scrambled shift runs

The traversal follows every connected SRAM output bit of run r22's final
netlist through combinational cells to the next register, macro or port. The
1,134 output bits reach 1,016 D pins of scan flops and nothing else.

``make scan_shift`` shifts a pattern through all eight chains twice. The first
pair of runs uses the SRAM models in ``macros/``. The second pair (scrambled
runs) uses ``tests/scan/scrambled_macros.v``, whose models replace their read
data eight times and their whole contents once in every scan cycle, while the
bench drives every functional data input at random on both clock edges. Every
chain must flush unchanged in all four runs. On run r22's final netlist, all
four runs passed. With one scan input of chain 0 of run r21's netlist
connected to an SRAM read data bit instead, every run failed on chain 0 (about
2,700 of 5,462 bits wrong).

The table gives the shift slack of run r30's sign-off, which times the final
netlist and SPEF at each corner with these constraints. The worst setup path
in shift ends at a test enable pin, since ``scan_en`` has the 3.0 ns budget,
and the worst hold path at every corner ends at a scan input. The rows for
the scan inputs behind clock gates are run r22's, from a timing session that
was not repeated on r30.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Slack (ps)
     - SS
     - TT
     - FF
   * - Setup, every endpoint (r30)
     - 4,678.9
     - 5,048.0
     - 5,263.2
   * - Hold, every endpoint (r30)
     - 29.5
     - 15.6
     - 5.3
   * - Setup, scan inputs behind clock gates (r22)
     - 9,403.1
     - 9,489.6
     - 9,539.0
   * - Hold, scan inputs behind clock gates (r22)
     - 33.3
     - 17.5
     - 8.2

The ECO pads the scan inputs, test enables, D pins and SRAM inputs whose hold
in shift falls under its 8 ps target. On run r21's routed layout and
extraction, these constraints put 54 pins under that target (42 test enables,
12 scan inputs), against 406 with the constraints that run r21's flow used
(also 287 SRAM inputs and 65 D pins). The ECO of run r22 padded 43 pins (30
test enables, 13 scan inputs) with 44 delay cells, against 405 pins and 476
cells in run r21, and the hold repair of the clock tree stage inserted 3
buffers for shift, against 742. The ECO of run r30 added 53 delay cells for
hold in shift.

Hand-off views
==============

``make views`` writes the views from the final database of a run into
``build/flow/views/``.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - Contents
   * - GDS
     - Layout of the block on M1 to M7
   * - LEF
     - Abstract of the block with its signal pins, the M7 supply pins and
       the obstructions on M1 to M7, leaving M8 and M9 free. The kit's
       technology LEF has no OVERLAP layer, so the macro's size is the
       bounding box, and the obstructions cover the whole box, the notch
       included. Your floorplan must let the PLL overlap the notch.
   * - Liberty
     - Timing models of ``func`` at SS (0.63 V, 100 C) and at FF, each written
       in a session of its own
   * - Netlist
     - Verilog netlist of the routed block
   * - SPEF
     - Extracted parasitics of the routed block. The kit has one set of
       extraction rules, so one file serves SS and FF.
   * - SDC
     - Constraints of ``func`` and ``shift``. Each stands alone, with the
       reference register of each clock named on the routed block.
   * - Pin order
     - Every signal pin by edge and order, with its layer and position, and
       the supply straps

The SRAM macros inside the block have typical-only timing views, which are
derated by 10%, so the timing models and figures that rest on them are
estimates.

The ``shift`` constraints time every register in OpenSTA as they stand, and
the read-back of the views fails when ``check_setup`` finds an unconstrained
endpoint in either mode (section Shift constraints).

After release 1.2
=================

Commit 117f238 is a new layout (run r26) of the release 1.2 RTL with four
faults mended, run r29 lays out the RTL of d8961a3, and run r30 that of
e50547c, the current RTL; each keeps the mends before it. All three passed
sign-off, but the release bars have not run on any of them, so none is a
release. What you see at the ports changes as follows.

.. list-table:: Port behaviour, 117f238 against release 1.2
   :header-rows: 1
   :widths: 30 70

   * - Item
     - 117f238
   * - Buffer model
     - Every packet of a context enters TB whole, duplicates and packets
       without payload included, and MB and EB hold elementary stream bytes
       alone (*tsmon context engine*, Buffer model). TB_OVERFLOW gives the TB
       bytes with the whole packet in ``value_a`` and ``es_bytes`` in
       ``value_c``, and EB and MB figures no longer count PES header bytes.
   * - Sweep
     - A packet that waits in the parser for its last words no longer holds
       the sweep off or keeps its context from being visited. A descriptor
       can leave up to 4 cycles later than before when a packet's last words
       come after a pause, and the verdict still leaves within 20 cycles of
       the last word (*tsmon parser*, Descriptor timing).
   * - LANE_STAMP
     - The raw half [31:16] changes in the same cycle as the corrected half,
       when the serial multiply writes it, up to 56 core cycles after the
       marker group, so a ring read returns the old pair or the new pair.
   * - Core reset at the ring
     - The ring node takes ``core_rst_n`` through a two-flop synchronizer on
       ``ring_clk``. A header sampled at the first edge after the fall (also
       the second, close to an edge) is taken and answered with error = 1 one
       cycle later than a header sampled after that (registers, Reset
       behaviour). The SDC bounds ``core_rst_n`` to
       ``u_ring.u_core_reset_sync`` to 800 ps like the handshake toggles, and
       the hand-off SDC carries that line.

The RTL after 117f238 (commit d8961a3, laid out in run r29, and commit
e50547c, laid out in run r30) changes what you see at the ports further as
follows, and its ports, budgets and register map are those of release 1.2.

.. list-table:: Port behaviour of the RTL after 117f238
   :header-rows: 1
   :widths: 30 70

   * - Item
     - RTL after 117f238
   * - TB order
     - TB drains the bytes of a context's packets in arrival order, so
       header, adaptation field and PES header bytes leave ahead of the
       elementary stream bytes behind them. A packet that arrives while
       elementary stream bytes of the packet two before it are still in TB
       drops those bytes from the model and raises EB_MODEL_LIMIT with
       ``value_a`` 0 and the dropped quarter bytes in ``value_b``.
   * - EB_MODEL_LIMIT on a section stream
     - ``value_c`` is 0, since a section stream has no EB.
   * - Sweep records during a stall
     - A due sweep waits at most 4,096 cycles (3.6 us) for a free event
       queue entry and then goes on without one. While ``evt_tready`` stays
       low longer, sweep records are dropped and counted in
       COUNT_EVENT_DROPS like packet records, and every context is still
       visited within 3.9 ms.
   * - Limit writes
     - A ring write of RESIDENCE_LIMIT, INTERVAL_LIMIT or JITTER_LIMIT
       takes effect whole: each check compares with the whole old or the
       whole new value.
   * - Records and a full queue (e50547c)
     - No record is lost in a full event queue: a record that finds no
       free entry is dropped and counted in COUNT_EVENT_DROPS and flagged in
       the next record, so COUNT_EVENTS counts only records that the queue
       stores, and each capture frame carries its record's sequence number. A packet whose
       descriptor comes in the cycle after a link-gap descriptor gets its
       verdict one core cycle later (*tsmon specification*, Verdict
       deadline).

Release 1.2
===========

Release 1.2 lowers deskew's still limit from 32 to 24 core cycles (*tsmon
specification*, Lane receivers and deskew, Bond limits, as patched by
``eco/still_limit.patch``): a lane clock that stops for 3 words or more
drops the bond at most 33 core cycles after the lane's last clock edge, and
a stop of 2 words at the next marker group. The ports, their timing and the
register map are unchanged. Build it with ``make release_1.2`` at commit
a47aa2d; the ECO's layout is ``build/release-1.2/build/eco`` and its views
``build/release-1.2/build/flow/views``, in the same form as release 1.1's.

.. list-table:: What the ECO changed (run r25)
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Release 1.2 against release 1.1
   * - Cells
     - none added, removed, resized or moved; 4 spare ``inv`` and 4 spare
       ``nand2`` now in use (``spare_u_deskew_1_inv_0`` to ``_2``,
       ``spare_g_lane1_2_inv_0``, ``spare_u_deskew_1_nand2_0`` and ``_1``,
       ``spare_g_lane1_2_nand2_0``, ``spare_g_lane1_1_nand2_0``)
   * - Nets
     - 19 rerouted on M1 to M4 and V1 to V3, 8 of them new
       (``eco_still_count_<bit>_n`` and ``_d``); wire +218 um, vias +204
   * - Timing
     - setup and hold at every corner and mode equal to release 1.1's; the
       four changed registers' D pins +299.5 ps or more of setup at SS and
       +60.8 ps or more of hold at FF
   * - Hand-off views
     - rewritten from the ECO's layout, the netlist and SPEF with the eight
       spares connected. Against the views of run r22 (release 1.1), the
       LEF, the pin order and the SDCs hold the same lines (the LEF and pin
       order list the supply pins in another order); the timing models give
       an area of 24,920.3 um2 for 24,917.6 and some arc values that differ
       by up to about 0.02 ns. That difference was not traced.

The ECO's database is read back from DEF, which carries no dont_touch flag,
so its spare gates and tie cells are not dont_touch (release 1.1's are). An
ECO that starts from release 1.2's database must set dont_touch on every
cell named ``spare_*`` except the spare flip-flops before any repair, or a
repair may remove or resize a spare.

Known misses
============

Each miss below is open in the project's own checks, measured on run r22's
final layout after its ECO. The block's sign-off passed on that layout.

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - Miss
     - Figure (run r22)
     - What it means for you
   * - Size
     - 103,011 standard cells in the final layout, against about 50,000
       planned
     - The outline above already holds them, at 52.0% of the L.
