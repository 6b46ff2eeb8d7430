r16: setup on global-route estimates against the extracted wires
=================================================================

In run r16, setup at SS went from 0.0 ps after the tree (placement estimates)
to -204.1 ps at global route, +15.9 ps after the repair there with its 20 ps
margin, and -31.8 ps on the extracted wires of the routed database
(``u_engine.c4_size_profile_id[1]`` to ``u_engine.c5_eb_size[10]``, two
endpoints failing; after the ECO the miss moved to ``c5_mb_size[7]``). The
r16 databases were read again with the flow's session set-up
(``read_kit_corners``, ``set_kit_rules``, ``read_built_constraints``, M2 to M7,
``scan_en`` at 0), and the 300 worst setup endpoints on the extracted wires
(``routed.odb`` with ``eco_routed.spef``) were compared with their slack on
each estimate. No database of the run was written.

Cause
-----

The layer RC of the kit's ``setRC.tcl`` is not the cause. A least-squares fit
of each routed net's extracted wire capacitance and summed resistance against
its routed length per layer and its via count (all 104,958 nets) gives the
same capacitance per micron within 8% on M2 to M6, and a lower resistance on
M2 and M3 than the estimate uses:

.. list-table::
   :header-rows: 1

   * - Layer
     - R, setRC.tcl (ohm/um)
     - R, extraction
     - C, setRC.tcl (fF/um)
     - C, extraction
   * - M2
     - 46.2
     - 29.7
     - 0.185
     - 0.179
   * - M3
     - 36.3
     - 31.3
     - 0.154
     - 0.161
   * - M4
     - 20.3
     - 18.0
     - 0.189
     - 0.189
   * - M5
     - 19.3
     - 19.0
     - 0.172
     - 0.160
   * - M6
     - 11.9
     - 11.9
     - 0.176
     - 0.174
   * - M7
     - 12.5
     - 12.5
     - 0.147
     - 0.162

Vias match (17.5 to 17.8 ohm per V1 to V3 cut against 17.2). Detours are not
the cause either: the detailed router followed the guides, and on the 1,500
nets of the worst 300 paths it laid 28,618 um against 31,588 um of global
route (per net, median 0.945 and at most 1.016 of the global-route length).
Over the block the estimate is pessimistic (162,741 fF of wire against
143,178 fF extracted, 49.8 against 41.2 Mohm), mostly on nets under 5 um,
and on the worst 300 paths the estimate puts the launch 28.0 ps and the
capture 30.2 ps later than the extraction, which cancels to 2.2 ps.

The paths that lose carry a weak driver with a slow edge on a long upper-layer
net whose coupling is above the layer's mean. Extracted, 56% of the signal
wire capacitance is coupling, and on nets over 30 um the extracted capacitance
is up to 27% over the estimate at the 90th percentile (M6), while the median
ratio is 0.93 to 1.0 on M2 to M6. Timed pin for pin, the 1,699 stages of the worst 300 extracted
paths changed by -0.04 ps on average, but the 11 stages whose estimated output
slew exceeded 200 ps lost 10.7 ps each on average and the 36 between 150 and
200 ps lost 2.9 ps, against nothing below 100 ps. The largest is on the
failing path: ``_138587_`` (AO32x1) drives ``_076473_``, 71.25 um of M6 in the
guides and 71.02 um routed on M6, estimated at 12.51 fF and extracted at
15.48 fF (0.218 fF/um, 52% coupling). Its edge went from 202.6 to 250.3 ps and
the stage lost 24.3 ps. Four of the next five losing stages also drive 48 to
72 um mostly on M6, at 0.21 to 0.26 fF/um with 48 to 87% coupling, and the
fifth 55 um of M3 at 0.18 fF/um with 71%. On the failing path the cell arcs
lost 37.2 ps and the net arcs 10.5 ps, while the launch arrival moved by
-27.3 ps and the required time by -33.1 ps. The repair at global route bounds slew only
at 256 ps (a 20% margin on 320 ps), so these drivers stood.

Fix
---

Hold the data edges near critical paths well under the limit at global route,
so that the capacitance the estimate cannot see costs little delay. Tried on
``routed.odb`` in timing only: the 246 drivers whose estimated slew exceeded
150 ps on a path with under 100 ps of slack were replaced by the next drive
strength of the same function (17 had none), the cells were neither legalized
nor rerouted, and the extracted wires were read again. In the flow this is a
step in ``flow/groute.tcl`` ahead of ``repair_timing -setup``, followed by the
existing incremental route. ``repair_design -slew_margin 53`` (150 ps over the
block, 1,365 drivers) would do the same by stock commands but was not tried.

.. list-table::
   :header-rows: 1

   * - Extracted wires, setup at SS
     - Before
     - Drivers upsized
   * - worst slack
     - -31.8 ps
     - +3.1 ps
   * - failing endpoints, total
     - 2, -32.1 ps
     - 0
   * - largest loss from the estimate, worst 300
     - -52.1 ps
     - -41.1 ps
   * - spread of the loss, worst 300
     - 12.5 ps
     - 11.8 ps

Hold read -5.1 ps in that session (the ECO read -0.4 ps at FF before its
repair), which the hold repair after it would take up.

Keep ``setRC.tcl`` as it is. With the fitted resistance, or resistance and
capacitance, the estimate of the worst 300 grew 6.6 ps more optimistic with
the same spread. Raising the M5 and M6 capacitance to the 90th percentile
(0.202 and 0.224 fF/um) finds the failing path (-21.9 ps) but fails 29
endpoints at global route for 2 on the extracted wires. Judge global route
from the guides that the database keeps (``estimate_parasitics
-global_routing`` reads them back): they give the flow's +15.9 ps, while
``pin_access`` and ``global_route`` run again on ``groute.odb`` with the same
settings gave -10.6 ps.

Correlation
-----------

``ODB=build/r16/routed.odb SPEF=build/r16/eco_routed.spef openroad -exit
-no_splash -threads 4 scripts/correlation.tcl`` (3.7 GB) printed the first
two rows and the extracted row. Change is extracted minus estimate over the
300 worst extracted endpoints.

::

  Setup at SS, worst 300 endpoints on the extracted wires (ps)
  estimate           worst  estimate      mean       std     worst    corr    losing
                   overall  of these    change    change    change           over 20
  placement           +6.5     +12.2     -13.5      20.3     -98.7    0.11       118
  global route       +15.9     +15.9      +0.9      12.5     -52.1    0.36        15
  extracted          -31.8

The other rows came from sessions of their own on the same databases.

.. list-table::
   :header-rows: 1

   * - Estimate
     - Worst
     - Mean change
     - Spread
     - Worst change
     - Correlation
     - Losing over 20 ps
   * - placement
     - +6.5
     - -13.5
     - 20.3
     - -98.7
     - 0.11
     - 118
   * - global route run again on ``groute.odb``
     - -10.6
     - -1.3
     - 15.3
     - -70.1
     - 0.30
     - 19
   * - global route from the stored guides
     - +15.9
     - +0.9
     - 12.5
     - -52.1
     - 0.36
     - 15
   * - the same, fitted layer R
     - +18.3
     - -5.7
     - 12.7
     - -60.0
     - 0.36
     - 37
   * - the same, fitted layer R and C
     - +16.1
     - -5.7
     - 12.9
     - -60.4
     - 0.34
     - 36
   * - the same, M5 and M6 C at the 90th percentile
     - -27.3
     - +13.7
     - 15.2
     - -20.3
     - 0.37
     - 1

The stage and net in the extracted timing (``report_checks
-format full_clock_expanded``) and its route (``report_wire_length``):

::

  Fanout    Cap   Slew  Delay   Time   Description
       1    6.3   99.6   62.5  891.8 ^ _138580_/Y (OR3x1_ASAP7_75t_R)
                 100.0    3.8  895.6 ^ _138587_/B1 (AO32x1_ASAP7_75t_R)
       1   16.0  250.3  162.5 1058.1 ^ _138587_/Y (AO32x1_ASAP7_75t_R)
                 251.8   12.0 1070.1 ^ _138588_/A (BUFx2_ASAP7_75t_R)
                             -31.8   slack (VIOLATED)

  [INFO GRT-0237] Net _076473_ global route wire length: 71.25um
          Layer M6   : 71.25um
  [INFO GRT-0240] Net _076473_ detailed route wire length: 71.02um

Not checked
-----------

No changed route was judged: the fix, a global route with
``-resistance_aware`` or ``-critical_nets_percentage``, and another layer
adjustment all need a new detailed route and extraction (36 min at 12 threads
and 18.8 GB in r16), which did not run. The sizing test did not legalize,
reroute or repair hold, and the larger cells' pins were read on the old wires.
Hold, the FF corner, shift mode and run r14's databases were not measured.
The per-layer figures are a fit over whole nets, not the extraction rules'
own patterns.
