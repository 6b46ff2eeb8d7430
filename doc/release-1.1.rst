=========================
tsmon 1.1 release notes
=========================

Release 1.1 is commit 31d0237. Its flow from a clean checkout, run r22,
ran ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone with an empty
build folder and ended SIGNOFF PASS (28 checks passed), and the project's own
checks passed. The release bars (``signoff run --release``) on that layout
then passed with 29 checks, the record of r22 included.
``runs/r22-clean-checkout.rst`` is the run, and the README gives the targets
against its figures. The commits after 31d0237 change only records and
documents, among them ``runs/signoff.csv`` as the ``--record`` run wrote it.
Release 1.0 is commit 38121a4 (run r21).

What changed since 1.0
======================

The RTL, the testbench and the function are those of release 1.0. The layout
is new, from the changes below, and the figures of 1.1 come from run r22.

- Spare cells. 987 spare gates and flip-flops are placed after global
  placement among the logic of every unit, about 1% of the cells, so that a
  logic fix after tape-out can be made in the metal layers alone. The
  specification (Floorplan, Spare cells) gives the mix and the placement, and
  the integration notes (Spare cells) tell an ECO how to find and use one.
- Shift constraints in one form. ``constraints/shift.sdc`` no longer holds
  ``scan_en`` by case analysis, which left 4,616 endpoints behind the clock
  gates without a clock in OpenSTA. ``scan_en`` is a tester input, and the D
  inputs of the scan flops and the SRAM inputs, which carry no test data in
  shift, are false paths with their reasons and a testbench proof. Every flow
  session reads the SDC as written, and the read-back of the hand-off views
  fails on an unconstrained endpoint in either mode. The shift hold cells fell
  from 1,218 (742 at the tree, 476 in the ECO) to 47 (3 and 44).
- The ECO times the ports as sign-off does. It reads its constraints after
  its extraction and the SPEF once for each corner, so that the port budgets
  count from the clock latencies that sign-off measures. On r22's final
  layout the ECO's check read the worst output at +29.3 ps and the worst
  register path at +4.8 ps at SS, against sign-off's +27.8 ps and +4.8 ps.

What is met on run r22
======================

Read on r22's final layout by ``signoff run`` and by the project's own checks
(``make own_checks``):

- bench, coverage (98.2% of lines, 95.7% of branches), mutants (28 of 30,
  18 of 20 in control), equivalence, crossings, gate-level simulation, RTL
  match, structure and size, with the spares in;
- setup (+4.8 ps at SS, +27.8 ps at the outputs) and hold (+4.8 ps at FF) in
  both modes at every corner, port skew, slew, capacitance and fanout,
  corners, constraints, exceptions and the SDC;
- placement, grid, routing, DRC, LVS, macros, power (120.6 mW on the
  workload) and static IR drop (2.44%, against 3%);
- clock skew (core 53.1 ps at SS), insertion (322.5 ps) and clock-pin slew
  (at most 52.5 ps against 60 ps), utilization over the L (52.0%), the SLVT
  share (3.1%), the Gray buses (worst bit 267.6 ps, worst bus 154.3 ps), the
  lane-skew runs, the scan shift through all eight chains with and without
  scrambled SRAMs, and the four-state reset check.

What is open, and why
=====================

The one item in ``signoff/pending`` is the project's own.

- The size: 103,011 standard cells in the final layout, 987 of them
  spares, against the requirements' estimate of
  about 50,000; the specification corrects the estimate to about 100,000.

Known weaknesses
================

These are limits of the design as built, not sign-off items. They are those
of release 1.0, and the README lists them.

- A stop of a lane clock shorter than four blocks is seen only at the next
  marker.
- The EB leak is not split at a removal deadline, so an EB error can be
  missed in that interval. It is never falsely reported.
- The PCR jitter check needs milliseconds of traffic to train its drift
  estimate, so the engine's unit bench covers it and the top-level bench does
  not.
- Four mutants of sign-off's draws survive the top-level bench, each named
  in the README with the unit bench or proof that covers it.

What was not done
=================

- The release bars ran after the ``--record`` run, beside the own checks, the
  views and a CI run, not alone.
- The setup margin is +4.8 ps at SS, against +17.5 ps in release 1.0. The
  ECO stops once every check meets on its own estimates, and its check read
  the same margin as sign-off.
- The spare flip-flops are clocked, so an ECO that uses one keeps its clock
  and rewires only its data and scan pins. No metal-only fix has been made
  with the spares yet.
- The SRAM macros have typical-only timing views and abstract layouts, so
  the timing, power and IR drop figures that rest on them are estimates.

Building either release
=======================

Check out the release's commit in a fresh clone, link ``build`` to an empty
folder, and run ``make signoff``. Release 1.0 is commit 38121a4 and release
1.1 is commit 31d0237. Each builds from its own files and the installed
tools.
