r21: the whole flow from a clean checkout, sign-off and release bars
=====================================================================

Run r20 met every sign-off check on r19's routed layout with the ECO of
86e7dcd rerun on it (``runs/r20-eco-last-wire.rst``). r21 is the same RTL,
constraints and flow from a fresh clone with an empty build folder, so that
the sign-off rests on one ``make`` from committed files.

How it was run
--------------

The clone (``/var/cache/tsmon-r21``, its ``build`` a link to the empty
``/var/cache/tsmon-r21-build``) ran ``make gds`` at 6652554 under ``nice``,
beside run r20's ECO, sign-off and own checks. The commits that followed, up
to 38121a4, change only ``signoff/pending``, the records and the documents,
so every stage hash stayed equal (``sha256sum -c`` on each stage's list), and
the clone was brought to 38121a4 before sign-off. Nothing was changed by hand
in the clone or its build.

Stages
------

Stage times from the clone's file dates, with other runs beside it:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 3 min
     - 95,418 cells
   * - floorplan
     - 1 min
     -
   * - placement and scan stitching
     - 12 min
     -
   * - tree and repairs
     - 16 min
     - 2 taps split (``clock_tap_000_2`` at 49.5 ps, ``clock_tap_011_1`` at
       43.3 ps); setup -112.5 ps before repair, +0.1 ps after
   * - global route
     - 37 min
     - 0 overflow; -30.5 ps before repair, +17.3 ps after, 124 drivers
       upsized
   * - detailed route
     - 47 min
     - 0 violations, 1,146,301 vias, peak 19.0 GB
   * - ECO repair session
     - 10 min
     - one round: 476 shift delay cells on 405 pins, 520 cells added, 30
       resized
   * - ECO route
     - 42 min
     - 104,927 nets laid again from the guides, 0 violations in 1 attempt
       (2,523 s), 1,149,022 vias, peak 18.6 GB
   * - ECO check, finish and GDS
     - 9 min
     -

From synthesis to GDS took 2 h 57 min. Every stage log of r21 equals r19's
(to the detailed route) and r20's (the ECO) apart from times and memory, and
``final.v`` and ``final.def`` are byte for byte those of r20, so the layout
is r20's. The ECO's extraction after its route:

::

  eco: hold func FF before -3.3 after +5.5 ps, 12 -> 0 endpoints, fixed
  eco: setup func SS before +4.0 after +17.5 ps, 0 -> 0 endpoints, met
  eco: hold shift FF before -14.5 after +3.8 ps, 61 -> 0 endpoints, fixed
  eco: hold shift SS before -10.9 after +28.1 ps, 3 -> 0 endpoints, fixed
  eco: hold shift TT before -11.6 after +14.5 ps, 5 -> 0 endpoints, fixed
  eco: 0 checks still failing after 1 rounds, 1022 nets changed, and the route

Sign-off
--------

In the clone at 38121a4, with the locked originals reachable from the
clone so that ``lock`` could compare them with the project's copy, two
sign-off runs side by side on the same layout:

- ``make signoff SIGNOFF_FLAGS=--record`` (``signoff run -j 14 --record``,
  87 min, then ``make -k own_checks``);
- ``signoff run signoff/tsmon.toml -j 14 --release --out
  build/signoff_release`` (88 min), which compares the figures with the
  committed ``runs/signoff.csv``.

::

  PASS  slack        39 of 39 items passed, 2789 s
  PASS  drc          3 of 3 items passed, 3002 s
  PASS  clocks       25 of 25 items passed, 4399 s
  PASS  routing      6 of 6 items passed, 5338 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS tsmon: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

That is the release run. The ``--record`` run ended ``SIGNOFF PASS tsmon: 28
passed`` and left ``runs/signoff.csv`` byte for byte as r20 wrote it. Every
figure in the two reports equals r20's, apart from the RTL simulation's wall
time. ``signoff/pending`` held only the project's ``placed_instances`` row.

.. list-table::
   :header-rows: 1

   * - Class
     - r21 (sign-off and release bars)
   * - setup at SS
     - +17.5 ps register to register, +13.3 ps at the output ``evt_tdata[0]``
       (worst)
   * - hold
     - +6.9 ps at FF, +15.5 ps at TT, +28.1 ps at SS, in both modes
   * - ``core_clk`` port skew at SS
     - 16.3 ps against 44.4 ps
   * - drc, lvs, routing
     - passed; 0 router violations, 1,149,022 vias
   * - power, IR drop
     - 120.5 mW on the workload; 2.44% (17.1 mV) on VDD, 2.32% on VSS
   * - mutants, coverage
     - 28 of 30 (2 more proved equivalent), 18 of 20 in control; 98.2% of
       lines, 95.7% of branches
   * - cells
     - 95,418 at synthesis; 103,489 placed by sign-off's count

Own checks
----------

``make -k own_checks`` in the clone, beside the sign-off runs: all 7 passed,
with output equal to r20's line for line apart from paths and times
(``reset_check``, ``skew_runs`` with 0 errors at 0 and 32 blocks,
``scan_check``, ``scan_shift`` through 8 chains from seeds 1 and 2,
``gray_bus`` worst bit 270.8 ps and worst bus 161.2 ps at SS,
``clock_tree`` core 320.9 ps and 50.5 ps at SS with clock pins at most
53.6 ps, ``final_layout`` 51.9% of the L and 3.1% SLVT).

Views
-----

``make views BUILD=build/r21v VIEWS_INPUT=build/flow`` in the clone rebuilt
the hand-off views and read every one back, with the same figures as r20's
(``func`` at SS: setup +13.9 ps, hold +28.1 ps; the FF model's session read
hold +6.9 ps). Read back in OpenSTA, ``shift`` leaves 4,616 endpoints
unconstrained: a probe (``check_setup -unconstrained_endpoints`` on the
hand-off netlist, not committed) found 4,614 scan inputs, 4,572 of them on
registers clocked through a clock gate and the rest on registers that follow
such a register on a chain, and ``scan_out[5]`` and ``scan_out[6]``. OpenSTA
passes no edge through a clock gate whose test enable is held at 1. Sign-off
times those registers, and the integration notes tell the integrator.

What was not done
-----------------

Sign-off ran in the clone after ``make gds`` rather than as one ``make
signoff`` from the first stage, with the commits in between changing no
stage's inputs. The two sign-off runs ran side by side, so the release run
compared with the record that r20 wrote, which the ``--record`` run then
left unchanged.
