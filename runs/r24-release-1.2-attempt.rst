r24: first clean run of make release_1.2
========================================

r24 ran ``make release_1.2`` in a fresh clone of d493c9f with an empty build
folder, to make release 1.2. It did not pass, so release 1.2 is not made.

How it was run
--------------

The clone was ``/var/cache/tsmon-r24``, its ``build`` a link to the empty
``/var/cache/tsmon-r24-build``. The target ran 3 h 38 min. For its first
50 minutes the trial sign-off of r23 ran beside it. The copy in
``build/release-1.2`` had no lock to compare with, so ``lock`` read N/A there.

Results
-------

- Release 1.1's layout: the flow from synthesis to GDS took 2 h 21 min and
  gave a final DEF equal byte for byte to r22's.
- The ECO gave the same 19 routed nets, with the same lengths, as r23, again
  in three route attempts (3, 1 and 0 markers on a changed net).
- The release bars (``signoff run --release``) on the ECO's layout ended
  SIGNOFF PASS with 29 checks, ``lock`` N/A. Setup +4.8 ps at SS, hold +4.8
  ps at FF, IR drop 2.44%, 0 DRC markers judged, 19 nets rerouted, 0 cells
  added, removed, resized or moved, as in r23.
- The plain sign-off run was killed by the kernel while it ran beside the
  release bars, the views and the own checks, after 16 passed checks.
- Own checks: the reset check, the lane-skew runs, the chains, the scan
  shift (all 8 chains), the Gray buses and the clock trees passed.
  ``final_layout`` failed one item: the database read from the spliced DEF
  had no routing layers (levels 2 to -1). Utilization (52.0% of the L) and
  the SLVT share (3.1%) passed.
- The views failed: the abstract needs the block's ``outline_polygon``
  property, which DEF does not carry. The SS and FF timing models and the
  SDCs were written (worst slack +4.8 ps).

Fixes after r24
---------------

``eco/finish.tcl`` now copies the outline property and the routing layers
from the start database. On r24's spliced DEF it gave a database on which
``make final_layout`` passed all 14 items. The target now runs the own
checks, the views, the sign-off and the release bars one after the other,
each sign-off at ``-j 14``. Neither change has had a clean run yet.
