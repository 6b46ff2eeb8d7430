===============================
tsmon 1.0 release notes (draft)
===============================

These notes are a draft, and no release has been made. Release 1.0 will be
the commit whose ``make signoff`` from a clean checkout ends SIGNOFF PASS.
The draft is written from the routed database of run r16, which is **not
signed off**: its sign-off ended SIGNOFF FAIL with 24 checks passed. The README gives the targets against that run's figures, and
``runs/r16-eco-clock-and-shift.rst`` the run itself.

What 1.0 contains
=================

- The RTL of the block (``rtl/``), frozen at b6a1ac7 with the later changes
  that the README lists, and the SRAM simulation models (``macros/``).
- The top-level testbench (``tb/``), the unit benches (``tests/unit/``), the
  reference model and its generated cases (``model/``, ``tests/cases/``), the
  lane-skew runs and the four-state reset check.
- The constraints of both modes (``constraints/func.sdc`` and
  ``constraints/shift.sdc``), every port with its budget and every exception
  with its reason.
- The flow from synthesis to GDS (``flow/``) with its ECO stage, and the
  scripts that write and read back the hand-off views (``make views``).
- The sign-off configuration (``signoff/``): the locked limits, the
  configuration and the open items in ``signoff/pending``.
- The specification, interface, design review, unit documents and
  integration notes (``doc/``), and a record of each run that decided
  something (``runs/``).

What is met on run r16
======================

Read on r16's final layout by ``signoff run`` and by the project's own checks
(``make own_checks``):

- bench, coverage (98.2% of lines, 95.7% of branches), mutants (28 of 30, 18
  of 20 in control), equivalence, crossings, gate-level simulation, RTL
  match, structure and size;
- placement, grid, routing (0 violations), DRC, LVS, macros, power (120.9 mW
  on the workload) and static IR drop (2.44%, against 3%);
- slew, capacitance and fanout at every corner, corners, constraints,
  exceptions and the SDC;
- functional hold at every corner, and setup at TT and FF;
- utilization over the L (52.1%, against 53%), the SLVT share (3.4%), the
  Gray buses (every bus at SS, TT and FF), the lane-skew runs, the scan
  shift through all eight chains and the four-state reset check.

What is open, and why
=====================

Each item stands in ``signoff/pending`` with its figure.

- Setup at SS: -32.5 ps on one of 39,498 endpoints in the context engine, an
  AO32x1 on a long wire that the ECO's single repair pass left. A second ECO
  round was not run.
- Hold in shift at FF: -2.5 ps on five lane inputs, after the ECO's delay
  cells took it from -39.3 ps on 319 endpoints.
- ``core_clk`` port skew (55.5 ps against 44.4 ps at one port register), and
  in the own clock check the insertion (370.0 ps) and skew (89.8 ps) of
  ``core_clk`` and ``scan_clk`` at SS, and clock pins over 60 ps of slew (up to 79.2 ps):
  r16's routed clock nets came out slower than r14's on the same tree, and a
  leaf behind one of the ECO's tap repeaters sets the latest arrival.
- The size: 104,091 placed cells against the requirements' estimate of about
  50,000; the specification corrects the estimate to about 100,000.

Known weaknesses
================

These are limits of the design as built, not sign-off items.

- The EB leak is not split at a removal deadline, so an EB error can be
  missed in that interval. It is never falsely reported.
- The PCR jitter check needs milliseconds of traffic to train its drift
  estimate, so the engine's unit bench covers it and the top-level bench does
  not.
- The engine has no interlock on the program table for descriptors closer
  together than the parser sends them. The context engine document states the
  input rule for a faster source.
- Two mutants survive the top-level bench: the reset value of lane 0's
  write-pointer synchronizer and capture's read in the cycle of an overwrite.
  Neither can be reached from the ports. The lanes and capture unit benches
  kill them, and sign-off, which runs the top-level bench alone, counts them
  as survivors.
- A stop of a lane clock shorter than four blocks is seen only at the next
  marker.

What was not done
=================

- ``make signoff`` from a clean checkout of the release commit was not run:
  the run took the synthesis and placement of run r15, whose inputs are
  unchanged at the release commit, and ran the later stages with
  ``make BUILD=build/r16 gds`` and sign-off on its database with
  ``signoff run --record``. ``signoff run --release`` was not run, since
  sign-off has items open.
- The hand-off views were built from run r16 (``make views
  VIEWS_INPUT=build/r16``) and read back as the integration notes describe;
  they carry the misses above.
