=========================
tsmon 1.2 release notes
=========================

Release 1.2 is commit a47aa2d. Its clean run, r25, ran ``make release_1.2``
in a fresh clone of that commit with an empty build folder: it rebuilt
release 1.1's layout, applied ``eco/still_limit.patch`` to a copy, made the
still-limit ECO on release 1.1's final database and streamed its GDS. The
project's own checks and the hand-off views on the ECO's layout passed, the
ECO's sign-off ended SIGNOFF PASS (29 checks passed) and the
release bars (``signoff run --release``) ended SIGNOFF PASS (29
checks passed, ``lock`` not applicable in the copy). ``runs/r25-release-1.2.rst`` is the run. The commits after
a47aa2d change only records and documents. Release 1.1 is commit 31d0237
(run r22), release 1.0 commit 38121a4 (run r21).

What changed since 1.1
======================

Deskew's still limit falls from 32 to 24 core cycles, so that a lane clock
that stops for 3 words or more drops the bond at once, at most 33 core cycles
(29.3 ns) after the lane's last clock edge, where release 1.1 waited up to
13.1 us for the next marker group. A stop of 2 words still leaves the bond up
until the next marker group, as the patched specification gives (Lane
receivers and deskew, Bond limits). A healthy lane and a lane slowed to a
16 ns period do not trip the limit.

The change is metal-only. ``doc/eco-1.2.rst`` describes it: four spare
inverters and four spare NAND gates of release 1.1's layout form bit 3 of
each lane's still count anew, 19 nets are routed again on M1 to M4, and
every cell, the clock tree and every wire and via from V4 up stay as in
release 1.1. The sources of 1.2 are release 1.1's with the patch applied.

What is met on run r25
======================

Read on the ECO's layout by its own sign-off configuration and by the
project's own checks (``make own_checks CHECKED=build/eco`` in the patched
copy):

- bench with the patched ``lane_stop`` (every stop of 3 words or more
  dropped the bond 24.39 to 25.14 ns after the bench's stop point, against
  26.13 ns; the stop of 2 words at the next marker group), coverage (98.2%
  of lines, 95.7% of branches), mutants (28 of 30, 18 of 20 in control),
  equivalence of the ECO's netlist with the patched synthesis and RTL,
  crossings, gate-level simulation, RTL match, structure and size;
- ``frozen`` (13 of 13: ports, pins, pin order, outline, placement, base
  layers, clock tree, and the wires and vias of V4 to M7 equal to release
  1.1's) and the goals (0 cells added, removed, resized or moved; 19 nets
  rerouted, bound 24);
- setup (+4.8 ps at SS) and hold (+4.8 ps at FF) in both modes at every
  corner, equal to release 1.1; the four changed registers' D pins +299.5 to
  +316.2 ps of setup at SS and +60.8 to +72.0 ps of hold at FF; port skew,
  slew, capacitance and fanout, corners, constraints, exceptions and the
  SDC;
- placement, grid, routing, DRC (0 markers judged), LVS, macros, power
  (120.56 mW on the workload) and static IR drop (2.44%, against 3%);
- the record of ``runs/signoff.csv`` as patched (18 of 18);
- own checks: the four-state reset check, the lane-skew runs, the chains,
  the scan shift through all eight chains with and without scrambled SRAMs,
  the Gray buses (worst bit 267.6 ps, worst bus 154.3 ps), the clock trees
  (core skew 53.1 ps, insertion 322.5 ps, clock-pin slew 52.5 ps at SS),
  utilization over the L (52.0%) and the SLVT share (3.1%);
- the hand-off views of the ECO's layout, each read back.

What is open, and why
=====================

The one item in ``signoff/pending`` is the project's own, as in 1.1.

- The size: 103,011 standard cells in the final layout, 987 of them
  spares (8 now in use), against the requirements' estimate of about 50,000;
  the specification corrects the estimate to about 100,000.

Known weaknesses
================

These are limits of the design as built, not sign-off items.

- A stop of a lane clock of 2 words is seen only at the next marker group,
  up to 13.1 us later.
- The EB leak is not split at a removal deadline, so an EB error can be
  missed in that interval. It is never falsely reported.
- The PCR jitter check needs milliseconds of traffic to train its drift
  estimate, so the engine's unit bench covers it and the top-level bench does
  not.
- Four mutants of sign-off's draws survive the top-level bench, each named
  in the README with the unit bench or proof that covers it.

What was not done
=================

- ``lock`` reads N/A in the ECO's sign-off, since the patched copy has no
  lock to compare with; the repository's own configuration compares it.
- The ECO's final database is read from the spliced DEF, which carries no
  dont_touch flags: its 1,067 spare gates and tie cells are not dont_touch,
  where release 1.1's are (``scripts/spare_report.tcl`` on the ECO's
  database, run by hand after r25, failed that one item). A later ECO that
  starts from it must set them again before any repair.
- The patched bench does not check the errored-drop counter after the stop
  of 2 words (4 null packets dropped in ``lane_stop``).
- The spare flip-flops are still unused; the ECO used only gates.
- The SRAM macros have typical-only timing views and abstract layouts, so
  the timing, power and IR drop figures that rest on them are estimates.

Building each release
=====================

Clone the repository, check out the release's commit, link ``build`` to an
empty folder, and run the target:

- release 1.0: commit 38121a4, ``make signoff``;
- release 1.1: commit 31d0237, ``make signoff`` (from a47aa2d on,
  ``make signoff`` still builds release 1.1);
- release 1.2: commit a47aa2d, ``make release_1.2``, which builds release
  1.1's layout first. The ECO's layout is ``build/release-1.2/build/eco``
  and its views ``build/release-1.2/build/flow/views``.

Each builds from its own files and the installed tools.
