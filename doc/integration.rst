===========================
tsmon integration notes
===========================

tsmon is a hard block with an L-shaped outline that leaves a notch at its
north-east corner for the chip PLL. The chip carries two copies, one for each
probe port. Each copy takes four lanes from the SerDes PHYs on its west edge,
sends events and captures to the capture DMA from its south edge and joins the
register ring on the north edge of its west arm. Its core clock comes from the
PLL in the notch. The behaviour at the ports is specified in *tsmon
interface*, and the design in the specification.

Views
=====

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Contents
   * - GDS
     - Layout on M1 to M7
   * - LEF
     - Abstract of the L outline, with an OVERLAP shape for the L, the pins and
       the obstructions on M1 to M7
   * - Liberty, SS and FF
     - Timing models of both modes at the slow corner (SS, 0.63 V, 100 C) and
       at the fast corner
   * - Netlist
     - Verilog netlist of the routed block
   * - SPEF
     - Parasitics of the routed block
   * - SDC
     - Constraints of the ``func`` and ``shift`` modes
   * - Pin order
     - Pin order along each edge

The SRAM macros inside the block have typical-only timing views, which are
derated by 10%. The timing figures of the block that rest on them are
estimates.

Outline and notch
=================

The notch takes one third of the width and 40% of the height of the bounding
box, and the chip PLL is placed in it. The block carries hard placement and
routing blockages on M1 to M7 over the notch, and the LEF describes the L, so
you can place the PLL and route its supplies there. The PLL output reaches
``core_clk`` on the west face of the notch, at its south end, which keeps the
clock route from the PLL short.

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 26 54 20

   * - Edge
     - Pins, in order
     - Count
   * - West
     - Lanes 0 to 3 from the south in the PHY's order. Each lane's
       ``rx_clkN`` sits in the middle of its ``rx_dataN`` bits, and
       ``rx_rst_nN`` is in the same group.
     - 272
   * - South
     - ``evt_*`` and ``cap_*``
     - 134
   * - North edge of the west arm
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_*`` and ``ring_out_*``
     - 36
   * - West face of the notch
     - ``core_clk`` and ``core_rst_n`` at the south end, then ``scan_clk``,
       ``scan_en`` and ``test_mode``
     - 5
   * - East edge of the south arm
     - ``scan_in[7:0]`` and ``scan_out[7:0]``
     - 16

The pin order view gives the position of each pin. Route each lane from its
PHY as a group, clock with data, because the lane input window counts from the
clock edge at the block pin.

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
     - Recovered clock of each SerDes PHY lane, asynchronous to all other
       clocks
   * - ``ring_clk``
     - 100 MHz
     - Register ring of the chip, asynchronous
   * - ``scan_clk``
     - 100 MHz
     - Tester, in ``shift`` only

Each clock passes a clock mux at its root inside the block, and in
``test_mode`` all of them are replaced by ``scan_clk``. The insertion delay
of each domain is bounded under Clocking in the specification. Hold
``test_mode`` and ``scan_en`` low in functional operation.

Resets
======

``core_rst_n``, ``rx_rst_n0`` to ``rx_rst_n3`` and ``ring_rst_n`` are active
low and assert asynchronously. The block synchronizes their release in each
clock. Hold each one low for at least the minimum length given under Resets in
the specification. The clocks of the domains that a reset clears must run
while it is low, because the flip-flops behind the synchronizers have
synchronous resets.

The capture DMA's inputs for both streams must be reset by ``core_rst_n``. A
core reset can cut a record or a frame in the middle, and after it the block
starts again with a new record at sequence number 0. A DMA that kept its
partial record would join two records.

After ``core_rst_n`` is released the block clears its context state and then
sets STATUS.ready, at the time given under Reset and ready in *tsmon
interface*. Nothing is taken from the lanes before that, and the link is
bonded at the next alignment marker after it. Allow for this before you expect
events.

Power
=====

The block has one VDD and one VSS, with M1 rails and straps up to M7. M8 and M9
belong to the chip grid, which must join the block's M7 straps over the whole
L. The block's IR-drop analysis takes its supply at those crossings, with the
chip strap pitch to be set with the grid. The IR-drop limit of the
specification is the block's own share, and the drop in the chip grid comes on
top of it, so the chip budget must allow for both.

Scan
====

The block has eight scan chains, each inside one clock domain, with chain n
from ``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 3 hold lanes 0 to 3, chain
4 the ring domain and chains 5 to 7 the core. To shift, hold ``test_mode`` and
``scan_en`` high and run ``scan_clk`` at up to 100 MHz. In ``test_mode`` the
reset inputs reach the flip-flops without synchronization, so the tester
controls them directly.

The scan flops have only an inverting output, so each flop inverts the bit
that it passes on, and a chain of odd length delivers the pattern inverted.
The chain list, with each flop's position, is written by the scan stage to
``build/flow/reports/scan_chains.txt``. The flip-flops with an asynchronous
reset (the reset synchronizers) are not on any chain.

.. list-table::
   :header-rows: 1
   :widths: 15 25 20

   * - Chain
     - Domain
     - Flip-flops
   * - 0 to 3
     - ``rx_clk0`` to ``rx_clk3``
     - 396 each
   * - 4
     - ``ring_clk``
     - 149
   * - 5 to 7
     - ``core_clk``
     - 5,722 each

Timing model assumptions
========================

The Liberty and SDC of the block assume the external delays below. Each input
is driven by a BUFx4_ASAP7_75t_R and each output drives 10 fF in both modes.
The stream and ring delays count from the mean arrival of the clock at the
block's port registers, and the lane window counts from the clock edge at the
block pin.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Ports
     - Mode
     - External delay
   * - ``rx_dataN``
     - ``func``
     - Valid from 2.9 ns after the ``rx_clkN`` edge until 0.4 ns after the
       next edge
   * - ``evt_tdata``, ``evt_tvalid``, ``evt_tlast`` and the ``cap_`` outputs
     - ``func``
     - Output 490 ps
   * - ``evt_tready`` and ``cap_tready``
     - ``func``
     - Input 445 ps
   * - ``ring_in_*`` and ``ring_out_*``
     - ``func``
     - 4.5 ns in and out
   * - ``scan_in`` and ``scan_out``
     - ``shift``
     - 3.0 ns in and out

The clock domains are asynchronous to each other, and the block constrains its
own crossings. Treat the clocks as asynchronous at the chip level too.

Hand-off views
==============

``make views`` writes the block's views into ``build/flow/views/``: the
abstract (``tsmon.lef``), a timing model for each corner
(``tsmon_SS.lib``, ``tsmon_TT.lib``, ``tsmon_FF.lib``, each written in a
session of its own so that one corner's delays never leak into another's),
the final netlist, the extracted parasitics, the GDS and both SDC files. The
timing models are written with the functional SDC, whose input drivers are
counted into each input arc.
