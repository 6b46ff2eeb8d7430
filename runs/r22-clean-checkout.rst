r22: spare cells, shift constraints in one form, and the ECO timed as sign-off
==============================================================================

Release 1.0 (run r21) closed shift on constraints that only the flow could
time: ``constraints/shift.sdc`` held ``scan_en`` at 1, under which OpenSTA
passes no clock edge through a clock gate, so every shift session of the flow
freed ``scan_en`` again, and the integrator's hand-off SDC left 4,616
endpoints unconstrained. The flow's sessions also padded shift hold on paths
that carry no test data, the block had no spare cells, and the ECO read the
port budgets on other clock latencies than sign-off. r22 is the first run with
the changes of e2c0203 (shift constraints), 832dc05 (spare cells) and 31d0237
(ECO), made from a clean checkout.

How it was run
--------------

A fresh clone of 31d0237 (``/var/cache/tsmon-r22``), its ``build`` a link to
the empty ``/var/cache/tsmon-r22-build``, ran ``make signoff
SIGNOFF_FLAGS=--record``: the flow from synthesis to GDS, ``signoff run -j 14
--record``, then ``make -k own_checks``. The flow's thread counts are those
that the Makefile pins (4, and 12 for both detailed routes). Nothing heavy ran
beside it. The locked originals were reachable from the clone by a link
outside the repository, so that ``lock`` could compare them.

Stages
------

Stage times from the clone's file dates:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 2 min
     - 95,432 cells, equal to r21's netlist byte for byte
   * - floorplan
     - 1 min
     -
   * - placement and scan stitching
     - 11 min
     - 987 spare cells (27 of them flops) in 15 units; chains as r21
   * - tree and repairs
     - 13 min
     - setup -59.0 ps before repair (r21 -112.5), +0.2 after; 1,708 hold
       buffers in ``func``; shift hold -4.1 ps before its repair, 3 buffers
       (r21: 742)
   * - global route
     - 26 min
     - 0 overflow; -24.7 ps before repair, +16.8 ps after, 129 drivers
       upsized
   * - detailed route
     - 39 min
     - 0 violations, 1,145,826 vias, peak 18.7 GB
   * - ECO repair session
     - 11 min
     - one round: 44 shift delay cells on 43 pins, 120 cells added, 10
       resized
   * - ECO route
     - 38 min
     - 103,701 nets laid again from the guides, 0 violations in 1 attempt
       (2,264 s), 1,146,500 vias, peak 18.5 GB
   * - ECO check, finish and GDS
     - 11 min
     -

From synthesis to GDS took 2 h 32 min. The ECO's extraction before and after
its route:

::

  eco: hold func FF before -2.6 after +4.8 ps, 4 -> 0 endpoints, fixed
  eco: output_setup func SS before +29.5 after +29.3 ps, 0 -> 0 endpoints, met
  eco: setup func SS before -13.6 after +4.8 ps, 3 -> 0 endpoints, fixed
  eco: hold shift FF before -2.2 after +8.2 ps, 2 -> 0 endpoints, fixed
  eco: hold shift TT before +9.5 after +17.0 ps, 0 -> 0 endpoints, met
  eco: 0 checks still failing after 1 rounds, 238 nets changed, and the route

Shift constraints
-----------------

``scan_en`` is now a tester input in shift, with the tester's budget, and the
paths into the D pins of the scan flops and into the SRAM macros' inputs are
false paths, each with its reason and the scrambled scan shift runs as proof
(integration notes, section Shift constraints). Every flow session reads the
SDC as written. Sign-off's exceptions check passed, and noted that both false
paths lie inside one clock and need the project's proof.

The shift hold cells, classified from each run's ``eco.log`` and
``shift_hold.log`` (slack is each padded pin's worst shift hold before the
ECO, over SS, TT and FF):

.. list-table::
   :header-rows: 1

   * - Class
     - r21 pins
     - r21 cells
     - r22 pins
     - r22 cells
   * - SRAM inputs
     - 287
     - 303 (worst -3.3 ps)
     - 0
     - 0
   * - D of a scan flop
     - 65
     - 93 (worst -14.5 ps)
     - 0
     - 0
   * - SE
     - 42
     - 68 (worst -8.4 ps)
     - 30
     - 30 (worst +19.0 ps)
   * - SI
     - 11
     - 12 (worst +2.4 ps)
     - 13
     - 14 (worst -2.2 ps)
   * - ECO in all
     - 405
     - 476
     - 43
     - 44
   * - Tree stage's shift hold repair
     -
     - 742 buffers
     -
     - 3 buffers

The tree stage's repair in r21 freed ``scan_en`` without a tester budget, so it
saw the D and SRAM paths and not the SE pins, and the ECO then padded the SE
pins that its own session timed. Now both read one SDC. An SE pin is padded
where its hold falls under the ECO's 8 ps target plus its last wire, so a pin
with positive slack can still take a cell.

The functional setup of the paths that lost their pads, read at the 352
pins that r21's ECO padded at SRAM inputs and scan flops' D pins, at SS on
each final layout with its SPEF and ``constraints/func.sdc`` (an OpenROAD
session outside the repository, worst over every path group at the pin):

.. list-table::
   :header-rows: 1

   * - Class
     - Pins
     - r21 worst
     - r21 median
     - r22 worst
     - r22 median
   * - D of a scan flop
     - 65
     - +56.0 ps
     - +3,236.0 ps
     - +88.2 ps
     - +3,320.7 ps
   * - SRAM input
     - 287
     - +244.7 ps
     - +512.2 ps
     - +321.9 ps
     - +581.4 ps

In sign-off's shift session at SS (``timing/shift/SS/sta.tsv``), r21 timed
39,638 endpoints (19,040 D pins, 19,030 scan inputs, 120 clock gate enables,
1,291 SRAM inputs and 157 outputs), with ``scan_en`` held at 1 and sign-off's
own view of the clock gates. r22 times 38,473: 19,150 test enables (the scan
flops' and the clock gates'), 19,030 scan inputs, 120 clock gate enables,
16 D pins of registers that are not scan flops, and 157 outputs. On the scan
inputs of the 4,616 registers clocked through a clock gate:

.. list-table::
   :header-rows: 1

   * - Corner
     - r21 setup
     - r21 hold
     - r22 setup
     - r22 hold
   * - SS
     - +9,377.9 ps
     - +34.1 ps
     - +9,403.1 ps
     - +33.3 ps
   * - TT
     - +9,467.7 ps
     - +17.8 ps
     - +9,489.6 ps
     - +17.5 ps
   * - FF
     - +9,519.4 ps
     - +6.9 ps
     - +9,539.0 ps
     - +8.2 ps

The registers were found on each final database by walking every clock pin's
net back through buffers and inverters to its first other cell, an ICG for
these 4,616. Sign-off's report gives one row for each endpoint, so these are
the worst rows that it wrote.


Sign-off
--------

``signoff run -j 14 --record`` on the layout, 74 min:

::

  PASS  slack        39 of 39 items passed, 2175 s
  PASS  exceptions   3 of 3 items passed, 3644 s
          note: not proved here, and so in need of the project's proof or assertion: the multicycle paths, or false paths inside one clock, at constraints/shift.sdc:54, constraints/shift.sdc:60
  PASS  clocks       25 of 25 items passed, 3645 s
  PASS  routing      6 of 6 items passed, 4464 s
  SIGNOFF PASS tsmon: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The two false paths that the note names are the shift constraints' cuts to
the scan flops' D pins and to the SRAM inputs, whose proof is the scrambled
scan shift runs below. Structure, equivalence, crossings, placement and power
passed with the spares in, and none of them listed a spare.

.. list-table::
   :header-rows: 1

   * - Class
     - r21 (release 1.0)
     - r22
   * - setup at SS
     - +17.5 ps register to register, +13.3 ps at ``evt_tdata[0]``
     - +4.8 ps register to register (``u_engine.record_stored[239]``),
       +27.8 ps at ``evt_tdata[4]``
   * - hold
     - +6.9 ps at FF, +15.5 ps at TT, +28.1 ps at SS
     - ``func`` +4.8 ps at FF, +15.9 at TT, +23.0 at SS; ``shift`` +8.2,
       +17.2, +27.8
   * - timed endpoints (sign-off's figure)
     - 79,325
     - 78,160, with 20,825 excepted (510 in r21)
   * - ``core_clk`` port skew at SS
     - 16.3 ps against 44.4 ps
     - 21.6 ps against 44.4 ps
   * - drc, lvs, routing
     - passed; 1,149,022 vias
     - passed; 0 router violations, 1,146,500 vias
   * - power, IR drop
     - 120.5 mW; 2.44% on VDD, 2.32% on VSS
     - 120.6 mW; 2.44% (17.1 mV) on VDD, 2.32% on VSS
   * - mutants, coverage
     - 28 of 30, 18 of 20 in control; 98.2% of lines, 95.7% of branches
     - the same, with the same survivors
   * - cells
     - 103,489 placed by sign-off's count
     - 103,488, of which 987 spares and 107 spare tie cells

The setup margin fell from +17.5 ps to +4.8 ps. The ECO's check, which now
reads the budgets as sign-off does, saw the same +4.8 ps before the layout
went to sign-off, and the ECO stops its rounds when every check meets on its
own estimates, as in r21.

The ECO against sign-off
------------------------

On the final layout, the ECO's check (``flow/eco_check.tcl`` after the ECO's
route and extraction) and sign-off read:

.. list-table::
   :header-rows: 1

   * - Check at SS (FF for hold)
     - ECO check
     - sign-off
   * - worst output (setup)
     - +29.3 ps
     - +27.8 ps (``evt_tdata[4]``)
   * - worst register to register (setup)
     - +4.8 ps
     - +4.8 ps
   * - hold at FF, ``func``
     - +4.8 ps
     - +4.8 ps

r21's ECO read the worst output at +34.7 ps against sign-off's +13.3 ps.

Own checks
----------

``make -k own_checks`` in the clone after sign-off: all 7 passed.
``reset_check``; ``skew_runs`` with 0 errors at 0 and 32 blocks;
``scan_check`` (8 chains as stitched and reordered, the 27 spare flops on no
chain); ``scan_shift`` through 8 chains from seeds 1 and 2, and again with
scrambled SRAM models and random functional inputs; ``gray_bus`` worst bit
267.6 ps and worst bus 154.3 ps at SS; ``clock_tree`` core 322.5 ps and
53.1 ps at SS, clock pins at most 52.5 ps; ``final_layout`` 52.0% of the L
and 3.1% SLVT. 
Spare cells
-----------

``make spares`` on r22's placed database: 987 free spares, every input tied
low, and the largest distance from any of the 19,062 registers to the nearest
spare of each kind, against the bounds that the specification derives
(Floorplan, Spare cells):

.. list-table::
   :header-rows: 1

   * - Kind
     - Spares
     - Largest distance
     - Mean
     - Bound
   * - nand2
     - 160
     - 34.7 um
     - 11.4 um
     - 45 um
   * - nor2
     - 160
     - 34.0 um
     - 11.4 um
     - 45 um
   * - inv
     - 240
     - 33.0 um
     - 11.3 um
     - 45 um
   * - aoi21
     - 80
     - 33.1 um
     - 11.6 um
     - 45 um
   * - oai21
     - 80
     - 32.2 um
     - 11.6 um
     - 45 um
   * - xor2
     - 80
     - 32.2 um
     - 11.6 um
     - 45 um
   * - ao22
     - 80
     - 31.6 um
     - 11.6 um
     - 45 um
   * - buf
     - 80
     - 32.1 um
     - 11.6 um
     - 45 um
   * - sdf
     - 27
     - 61.5 um
     - 23.2 um
     - 80 um

The same report on the tree stage's database gave the same figures, so the
repairs after placement left every spare where it was. Utilization over the L
is 52.0%, against 51.9% in r21, with the spares in and far fewer shift hold
cells.

Views
-----

``make views BUILD=build/r22v VIEWS_INPUT=build/flow`` in the clone rebuilt
the hand-off views from r22 and read every one back. Each mode's SDC, read
alone on the hand-off netlist and SPEF at SS, left ``check_setup`` clean:
``func`` setup +4.8 ps and hold +22.9 ps, ``shift`` setup +4,355.7 ps and
hold +28.0 ps. The FF model's session read hold +4.8 ps.

What was not done
-----------------

The release bars (``signoff run -j 12 --release --out
build/signoff_release``) ran after the ``--record`` run, beside the own
checks, the views and a CI run, and ended SIGNOFF PASS with 29 checks,
the record of r22 included, in 72 min. r22's layout is release 1.1. The classification of padded pins, the setup at the
formerly padded pins and the shift figures on gated registers come from short
scripts run outside the repository on the two builds; they read the logs and
reports named above.
