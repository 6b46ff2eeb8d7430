===============================
tsmon 1.0 release notes (draft)
===============================

These notes are a draft, and no release has been made. Release 1.0 will be
the commit whose ``make signoff`` from a clean checkout ends SIGNOFF PASS.
The draft is written from the routed database of run r18, the flow from a
clean clone, which is **not signed off**: its sign-off ended SIGNOFF FAIL with
26 checks passed and one DRC marker. The README gives the targets against that
run's figures, and ``runs/r18-clean-checkout.rst`` the run itself.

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

What is met on run r18
======================

Read on r18's final layout by ``signoff run`` and by the project's own checks
(``make own_checks``):

- bench, coverage (98.2% of lines, 95.7% of branches), mutants (18 of 20 in
  control), equivalence, crossings, gate-level simulation, RTL match,
  structure and size;
- setup (+10.2 ps at SS) and hold (+1.9 ps) in both modes at every corner,
  port skew, slew, capacitance and fanout, corners, constraints, exceptions
  and the SDC;
- placement, grid, routing, LVS, macros, power (120.4 mW on the workload) and
  static IR drop (2.44%, against 3%);
- utilization over the L, the SLVT share, the Gray buses, the lane-skew runs,
  the scan shift through all eight chains and the four-state reset check.

What is open, and why
=====================

Each item stands in ``signoff/pending`` with its figure.

- DRC: one ``V1.S.2`` marker, where the router put a VIA12 18.4 nm corner to
  corner from the end cut of a clock gate's CLK pin (ICGx8DC), against the
  kit's 23 nm; the tech LEF gives the router 18 nm.
- Clock-pin slew: five branch inputs of one tap up to 63.8 ps at SS, against
  60 ps. The tap's group stood over the fill banks and legalization moved its
  buffer to one side. The tree now splits such groups and any tap over 43 ps
  on its estimates; that change has not been routed.
- The size: about 104,000 placed cells against the requirements' estimate of
  about 50,000; the specification corrects the estimate to about 100,000.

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

- The run is not a clean ``make signoff`` of one commit: the clone ran the
  stages to detailed routing at 9d7dfd2 and the rest at dc5fb4b, whose changes
  leave the earlier stages' inputs as they were, and the ECO ran with its stop
  on clock slew turned into a warning. ``signoff run --release`` was not run,
  since sign-off has items open.
- The hand-off views were built from run r18 (``make views
  VIEWS_INPUT=...``) and read back as the integration notes describe; they
  carry the misses above.
