=========================
tsmon 1.0 release notes
=========================

Release 1.0 is commit 38121a4. Its flow from a clean checkout, run r21, ended
SIGNOFF PASS in sign-off with ``--record`` (28 checks passed) and with the
release bars (``signoff run --release``, 29 passed, the record included), and
the project's own checks passed. ``runs/r21-clean-checkout.rst`` is the run,
and the README gives the targets against its figures. The commits after
38121a4 change only records and documents.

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

What is met on run r21
======================

Read on r21's final layout by ``signoff run`` and by the project's own checks
(``make own_checks``):

- bench, coverage (98.2% of lines, 95.7% of branches), mutants (28 of 30,
  18 of 20 in control), equivalence, crossings, gate-level simulation, RTL
  match, structure and size;
- setup (+13.3 ps at SS) and hold (+6.9 ps at FF) in both modes at every
  corner, port skew, slew, capacitance and fanout, corners, constraints,
  exceptions and the SDC;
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

- Sign-off ran in the clone after its ``make gds``, at 38121a4 where the
  flow ran at 6652554; the commits between change no stage's inputs, and
  every stage's input hashes were checked equal. The ``--record`` run and the
  release run ran side by side, so the release run compared its figures with
  the record of run r20, which the ``--record`` run left unchanged.
- The hand-off views were built from run r21 (``make views
  VIEWS_INPUT=...``) and read back as the integration notes describe. In
  OpenSTA the ``shift`` constraints leave 4,616 endpoints behind the clock
  gates unclocked, which sign-off times.
- The SRAM macros have typical-only timing views and abstract layouts, so
  the timing, power and IR drop figures that rest on them are estimates.
