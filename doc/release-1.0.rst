===============================
tsmon 1.0 release notes (draft)
===============================

These notes are a draft, and no release has been made. Release 1.0 will be
the commit whose ``make signoff`` from a clean checkout ends SIGNOFF PASS.
The draft is written from the routed database of run r20, whose sign-off
ended SIGNOFF PASS with 28 checks passed. r20 is r19's clean-clone build to
the detailed route with the ECO of 86e7dcd rerun on it, so it is not the
release run. The README gives the targets against that run's figures, and
``runs/r20-eco-last-wire.rst`` the run itself.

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

What is met on run r20
======================

Read on r20's final layout by ``signoff run`` and by the project's own checks
(``make own_checks``):

- bench, coverage (98.2% of lines, 95.7% of branches), mutants (28 of 30,
  18 of 20 in control), equivalence, crossings, gate-level simulation, RTL match,
  structure and size;
- setup (+13.3 ps at SS) and hold (+6.9 ps at FF) in both modes at every
  corner, port skew, slew, capacitance and
  fanout, corners, constraints, exceptions and the SDC;
- placement, grid, routing, DRC, LVS, macros, power (120.5 mW on the
  workload) and static IR drop (2.44%, against 3%);
- clock skew, insertion and clock-pin slew (at most 53.6 ps against 60 ps),
  utilization over the L, the SLVT share, the Gray buses, the lane-skew runs,
  the scan shift through all eight chains and the four-state reset check.

What is open, and why
=====================

The one item in ``signoff/pending`` is the project's own.

- The size: about 103,000 placed cells against the requirements' estimate of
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
- Two mutants of sign-off's control draw survive the top-level bench, both
  in the context engine's hazard logic: the same-context term of
  ``packet_blocked`` stuck at 0, which the engine unit bench kills, and the
  context compare of ``sweep_forward`` stuck at 1, which is equivalent at the
  engine's ports because a sweep never issues with a bank operation in C9
  (``sweep_issue.sby``). The context engine document gives both.
- A stop of a lane clock shorter than four blocks is seen only at the next
  marker.

What was not done
=================

- The run is not a clean ``make signoff`` of one commit: its stages to the
  detailed route are r19's (a clone at 8d6a85b and 3469bb5), kept by their
  input hashes, and make reran the ECO, finish and GDS at 6652554. Sign-off
  ran from the project's checkout at 3b83409 on that build. ``signoff run
  --release`` was not run on it.
- The hand-off views were built from run r20 (``make views
  VIEWS_INPUT=...``) and read back as the integration notes describe.
