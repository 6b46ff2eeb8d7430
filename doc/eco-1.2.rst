=============================
Still-limit ECO (release 1.2)
=============================

Release 1.2 lowers the still limit of deskew from 32 to 24 core cycles, so
that a lane clock that stops for 3 words or more drops the bond at once and
not at the next marker group. The change is made in the metal layers of
release 1.1's final layout with four of its spare inverters and four of its
spare NAND gates. Every cell, the clock tree and the wires on M5 and above
stay as release 1.1 has them.

The patched specification gives the new limit and its margins (Lane
receivers and deskew, Bond limits): a healthy lane is seen writing at most 9
cycles apart, a lane at a 16 ns period at most 20, a stop of 2 words at most
23 and a stop of 3 words at least 27, and the limit trips at 25. The bond
drops at most 33 core cycles (29.3 ns) after the last lane clock edge before
the stop, against 41 in release 1.1.

Sources
=======

Release 1.1's RTL, testbench and flow stay in the repository as they are, so
that ``make`` still builds release 1.1. Release 1.2 is release 1.1 with
``eco/still_limit.patch`` applied. The patch changes:

- ``rtl/deskew.sv``: each lane's 6-bit still counter restarts at 8 in reset,
  in ALIGN and at every write, and still flags the lane at 32 (bit 5);
- the reference model, the ``lane_stop`` case and the top-level testbench,
  which gains stops of 2, 3 and 4 words on one lane and of 3 words on every
  lane, and checks the time from each stop to its link gap;
- the lanes unit testbench, whose scenario ``still_limit`` holds a write
  pointer for exactly 23 and exactly 24 cycles;
- the specification, the interface and design review notes and the README's
  known weaknesses;
- ``signoff/tsmon.toml``, which becomes the ECO's sign-off configuration
  (below), and ``runs/signoff.csv``, whose synthesis cell count follows the
  patched synthesis.

The patch also rewrites one item of the README's known weaknesses, so that
item and the lines around it must stay as they are for the patch to apply;
``make ci`` applies it on every landing (``make ci_eco``), and failed once
when a README edit had changed them.

The bench cases are not in the patch. ``make eco_copy`` applies the patch to a
copy of the repository in ``build/release-1.2`` and runs
``model/generate_cases.py`` there. The patch is the ``git diff`` of that copy
against release 1.1, without ``tests/cases``.

Logic change
============

Only bit 3 of each count changes its next state. With the count restarting
at 8, that bit is set rather than cleared whenever the count restarts. Release
1.1's netlist forms the bit's next state as
``D_old = (count[3] ^ carry) & clear_n``, where ``clear_n`` is low in reset,
in ALIGN and after a write. The new next state is
``clear | (count[3] ^ carry)``, which is ``NAND2(INV(D_old), clear_n)``.
Each lane therefore takes one spare inverter on the old next-state gate and
one spare NAND gate into the register's D pin.

``eco/rewire.tcl`` finds the four registers by name, checks that the old
next-state net drives only the register, and takes ``clear_n`` as the one net
that the next-state gates of count bits 0 to 3 share. It takes the nearest
free spares of each kind (``flow/spare_query.tcl``) and stops if one lies
more than 45 um from its register. Equivalence with the patched RTL's
synthesis is left to sign-off, which proves it register by register.

.. list-table:: Spares used (run r23)
   :header-rows: 1
   :widths: 22 28 25 25

   * - Lane
     - Register
     - Inverter, distance
     - NAND gate, distance
   * - 0
     - ``u_deskew.still_count[3]``
     - ``spare_u_deskew_1_inv_0``, 16.8 um
     - ``spare_u_deskew_1_nand2_1``, 18.1 um
   * - 1
     - ``u_deskew.still_count[9]``
     - ``spare_g_lane1_2_inv_0``, 15.7 um
     - ``spare_g_lane1_2_nand2_0``, 14.8 um
   * - 2
     - ``u_deskew.still_count[15]``
     - ``spare_u_deskew_1_inv_1``, 18.0 um
     - ``spare_u_deskew_1_nand2_0``, 16.2 um
   * - 3
     - ``u_deskew.still_count[21]``
     - ``spare_u_deskew_1_inv_2``, 14.0 um
     - ``spare_g_lane1_1_nand2_0``, 17.3 um

The three clusters that gave the gates hold 2 NAND gates and 3 inverters
each, so no spare was missing near deskew.

Routing
=======

Only the nets whose pins changed are routed, and every other wire is held
as it is. A changed net is one of the four per lane (the old next-state net,
``clear_n``, and the outputs of the two spares) or the tie net of a cluster
whose spares were taken off it. That bounds the nets rerouted at 16 plus one
tie net for each of the 8 spares, 24 in all.

``eco/route.sh`` runs these steps:

1. ``eco/route.py`` reads the rewired DEF in a session of its own, turns
   every other signal net into a special net whose wires and patches become
   special wires, and routes the changed nets globally and in detail on M2 to
   M4 (M1 only for pin access). The router then treats every held wire as an
   obstruction and cannot move it.
2. ``eco/splice.py`` copies the routed nets' wiring into the rewired DEF,
   after checking that each net still connects the same pins.
3. ``eco/finish.tcl`` reads the spliced DEF and runs the router's rule check
   around the changed nets. The router does not apply M3 corner spacing
   against a held wire, and the first route of r23 left three such markers.
   A marker on a changed net becomes a routing blockage for the next
   attempt, and the steps repeat, up to four times. With no marker left it
   writes the final database, netlist and SPEF. The L outline and the
   routing layers, which DEF does not carry, come from the start database.

In run r23 the third attempt was clean, with four blockages on M3.

.. list-table:: Nets rerouted (run r23)
   :header-rows: 1
   :widths: 40 20 40

   * - Nets
     - Count
     - Layers
   * - Old next-state nets of bit 3
     - 4
     - M1 to M4, V1 to V3
   * - ``clear_n`` of each lane
     - 4
     - M1 to M4, V1 to V3
   * - Spare outputs (``eco_still_count_*``)
     - 8
     - M1 to M4, V1 to V3
   * - Tie nets of the three clusters
     - 3
     - M1 to M4, V1 to V3
   * - Total
     - 19 of at most 24
     - 14.7 um on average, 24.9 um the longest

Sign-off configuration
======================

The patched ``signoff/tsmon.toml`` includes the same locked limits and
differs from release 1.1's only as follows:

- ``files.odb`` and ``files.gds`` name the ECO's layout in ``build/eco``, and
  ``files.synth`` is the patched copy's own synthesis;
- ``[frozen]`` starts from ``build/eco/start.odb``, a copy of release 1.1's
  final database, and keeps the ports, pins, pin order, outline, placement,
  base layers (the same cells in the same places, fill too) and the clock
  tree, and the wires and vias of V4 to M7;
- goals hold ``cells_added``, ``cells_moved``, ``cells_resized`` and
  ``cells_removed`` at 0 and ``nets_rerouted`` at 24 at most.

Sign-off runs in the copy, whose ``lock`` check has no lock to compare with
and reads N/A. The repository's own sign-off of release 1.1 runs the lock.

Building it
===========

``make release_1.2`` builds release 1.1's layout by ``make gds``, makes the
patched copy, synthesises it, runs the ECO on a copy of release 1.1's final
database and streams the GDS. It then runs, one after the other, the
project's own checks on the ECO's layout (``make own_checks
CHECKED=build/eco``), the hand-off views, the ECO's sign-off and the release
bars (``--release``, in ``build/signoff_release``). Each step can also be run alone in the copy
(``make -C build/release-1.2 eco_layout START_ODB=...``).

``runs/r23-eco-trial.rst`` gives the first ECO on release 1.1's layout, and
``doc/release-1.2.rst`` the release. Its clean run, r25
(``runs/r25-release-1.2.rst``), took the same spares and routed the same 19
nets on the same layers as r23, again in three attempts (3, 1 and 0 markers
on a changed net), the longest 24.89 um.
