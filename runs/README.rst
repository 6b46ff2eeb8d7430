Runs
====

Each row is one run of the flow on the full-size design. Slack is for
``core_clk`` at the slow corner (SS, 0.63 V, 100 C) with 5% derates and
26.7 ps of setup uncertainty, from placement estimates; the lane, ring and
scan clocks met in every placed run. Hold, overflow and DRC are given from
the stage that measures them on. A run that decided something has a record
beside this file.

.. list-table::
   :header-rows: 1
   :widths: 8 10 14 12 10 12 8 12 14

   * - Run
     - Commit
     - Stage reached
     - Cells
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow, DRC
     - Area
   * - r01
     - 35c4f5a
     - synthesis, placement failed (DPL-0033)
     - 86,255 at synthesis
     -
     -
     -
     -
     - 12,092 um2 of cells
   * - r02
     - 6717f07
     - global placement
     - 89,618 placed
     - -844.3
     - -409.3
     - met
     - not routed
     -
   * - r03
     - 2a7adf5
     - global placement
     - 89,014 at synthesis, 91,378 placed
     - -960.9
     - -448.6
     - met
     - not routed
     - 48.6% over the L
   * - r04
     - 2a7adf5 with the parallel-prefix adder map
     - global placement
     - 93,928 at synthesis, 95,952 placed
     - -750.9
     - -355.4
     - met
     - not routed
     -
   * - r05
     - ba6cda1
     - global placement
     - 98,381 at synthesis
     - -497.4
     - -199.2
     - met
     - not routed
     -
   * - r05, repaired
     - ba6cda1 with ``repair_timing``
     - global placement and setup repair
     - 100,812 placed
     - 0.0 (worst +0.1)
     - 0
     - met
     - not routed
     - 0.8% SLVT
   * - r06
     - 52908db
     - stopped in placement (the placement script was edited while it ran)
     - 98,641 at synthesis
     -
     -
     -
     -
     -
   * - r07
     - 76d8439
     - global placement and setup repair
     - 101,110 placed
     - -548.0 before repair, met after (worst +0.6)
     - 0 after repair
     - met
     - not routed
     - 50.8% over the L, 0.8% SLVT
   * - r08
     - 6ef56b9 (CI run from a clean clone)
     - global placement and setup repair
     - 97,635 at synthesis, 100,001 placed
     - met (worst +0.3)
     - 0
     - met
     - not routed
     - 0.5% SLVT
   * - r09
     - b6a1ac7 (CI run from a clean clone)
     - global placement and setup repair
     - 97,741 at synthesis, 100,024 placed
     - met (worst +0.3)
     - 0
     - met
     - not routed
     - 50.5% over the L, 0.3% SLVT
   * - r10
     - 999d52e, without scan stitching
     - tree and global route, detailed route stopped (DRT-0255)
     - about 104,700 after the tree
     - +0.1 after the tree and after global-route repair (-134.0 before)
     - 0 after repair
     - +10.0 ps at FF after repair, 2,779 hold buffers
     - 0 overflow, not detail routed
     -
   * - r11
     - 386bb75
     - GDS and full sign-off (SIGNOFF FAIL, 22 checks passed)
     - 110,775 standard cells routed
     - -15.8 (sign-off, SS)
     - -0.10
     - -0.9 ps at FF in func, -191.8 ps in shift
     - 0 overflow, 0 router violations, DRC passed
     - 52.9% over the L, 2.1% SLVT
   * - r11e
     - 5114dd1 on r11's routed database
     - timing ECO; detailed route stopped at 10% of its first pass, and killed out of memory (45 GB) at 20% in a second attempt
     - 36 hold buffers, 30 cells resized
     - -15.8 before, +6.2 estimated after repair
     -
     - func met after repair, estimated; shift not repaired
     - not routed
     -
   * - r12
     - d750b9e
     - tree and global route; repair stopped (GRT-0228), finished on a copy with the rule on every layer
     - 98,301 at synthesis, 100,709 placed, 111,851 after the tree
     - -116.8 at global route before repair, -18.5 after (copy)
     - -11.41 before, -0.07 after (copy)
     - +10.0 ps in func and shift after repair, 9,241 hold buffers
     - 0 overflow, not detail routed
     - 52.9% over the L after the tree, 2.2% SLVT
   * - r12b
     - 8dbf410
     - tree and global route; repair stopped again (GRT-0228)
     - 106,530 after the tree
     - -62.5 at global route before repair
     - -6.73 before repair
     - +7.1 ps in func (RSZ-0064), +10.0 ps in shift, 3,903 hold buffers
     - 0 overflow, not detail routed
     - 52.1% over the L after the tree, 2.3% SLVT
   * - r13
     - 73f6a58 (r12b's placement, by-level tree)
     - tree, global and detailed route, sign-off without ECO (SIGNOFF FAIL, 19 checks passed); ECO trials
     - 106,527 routed
     - -46.3 at global route before repair, +0.2 after; -25.6 at sign-off (SS)
     - -0.20 at sign-off
     - -4.3 ps at FF in func and shift (sign-off)
     - 0 overflow; 12 router violations (Rect Only on the trunk rule), 20 DRC markers of the same cause
     - 22.4% VSS drop under the notch
   * - r14
     - bc393c1 (synthesis, placement), 17c280d (tree, global route), ECO of 4cb77ab
     - GDS, sign-off before and after ECO (SIGNOFF FAIL, 24 checks passed each), views
     - 95,418 at synthesis, 102,856 standard cells after ECO
     - -38.3 before ECO, -3.7 after (sign-off, SS)
     - -0.21 before, -0.01 after
     - func met; shift -8.0 ps at FF on the ring inputs after ECO
     - 0 overflow, 0 router violations, DRC and LVS passed
     - 51.9% over the L, 3.4% SLVT; VSS drop 4.35% under the notch
   * - r16
     - a5cad5a (synthesis, placement, as r15), 4b1a67f (tree to detailed route), ECO of 638b8be
     - GDS after a second ECO attempt (the first stopped at its supply check); sign-off after ECO (SIGNOFF FAIL, 24 checks passed), views
     - 95,418 at synthesis, 104,091 placed after ECO
     - +15.9 at global route after repair; -31.8 after detailed route; -32.5 on 1 endpoint after ECO (sign-off, SS)
     - -0.03 after ECO
     - func met; shift -2.5 ps at FF on 5 lane inputs after ECO (sign-off)
     - 0 overflow, 0 router violations, DRC and LVS passed
     - 52.1% over the L, 3.4% SLVT; IR drop 2.44%
   * - r17
     - r15's synthesis and placement, 41271c0 (tree), 3124484 (global and detailed route), ECO of 36174b3 with its clock-slew stop off
     - GDS; sign-off after ECO (SIGNOFF FAIL on routing, drc and lvs; 25 checks passed, slack and clocks among them)
     - 95,418 at synthesis
     - -30.8 at global route before repair, +13.0 after; +6.1 after detailed route; +10.4 after ECO (ECO's extraction, SS)
     - 0 after ECO
     - met in both modes after ECO (+1.7 ps at FF in func and shift, ECO's extraction)
     - 0 overflow, 0 router violations before and after the ECO; drc failed (V1.M2.EN.2 and others after the ECO's route), lvs failed on 23 short wire ends missing from the GDS
     - 51.9% over the L, 3.2% SLVT
   * - r18
     - clean clone: 9d7dfd2 to detailed route, dc5fb4b from the ECO, with its clock-slew stop off
     - GDS; sign-off (SIGNOFF FAIL on drc alone, 1 V1.S.2 marker; 26 checks passed)
     - 95,418 at synthesis
     - -27.6 at global route before repair, +20.1 after; +13.1 after detailed route; +10.2 after ECO (sign-off, SS)
     - 0 after ECO
     - met in both modes at every corner after ECO (+1.9 ps, shift at FF, sign-off)
     - 0 overflow, 0 router violations before and after the ECO; routing and lvs passed, drc 1 marker
     - 51.9% over the L, 3.5% SLVT
   * - r19
     - clean clone: 8d6a85b to global route, 3469bb5 from detailed route; sign-off from the checkout at 72dc06e on that build
     - GDS; sign-off (SIGNOFF OPEN on one shift hold endpoint; 27 checks passed, drc, routing, lvs and lock among them)
     - 95,418 at synthesis
     - -30.5 at global route before repair, +17.3 after; +4.0 after detailed route (ECO's extraction); +18.4 after ECO (sign-off, SS)
     - 0 after ECO
     - functional met (+3.1 ps at FF); shift -3.7 ps at FF on ``u_ring.in_data[5]`` (sign-off)
     - 0 overflow, 0 router violations before and after the ECO; routing, drc and lvs passed
     - 51.9% over the L, 3.1% SLVT
   * - r20
     - r19's build to detailed route (input hashes equal at 6652554), ECO of 86e7dcd; sign-off from the checkout at 3b83409
     - GDS; sign-off (SIGNOFF PASS, 28 checks passed)
     - 95,418 at synthesis, 103,119 in the final layout without taps and fill
     - +4.0 after detailed route (ECO's extraction, as r19); +13.3 after ECO (sign-off, SS, output ``evt_tdata[0]``), +17.5 register to register
     - 0 after ECO
     - met in both modes at every corner after ECO (+6.9 ps at FF, sign-off)
     - 0 overflow (r19), 0 router violations after the ECO's route; routing, drc and lvs passed
     - 51.9% over the L, 3.1% SLVT
   * - r21
     - clean clone at 6652554 to GDS; sign-off and release bars in the clone at 38121a4 (no stage input changed)
     - GDS; sign-off (SIGNOFF PASS, 28 checks) and ``--release`` (SIGNOFF PASS, 29 checks); release 1.0
     - 95,418 at synthesis, 103,119 in the final layout without taps and fill
     - -30.5 at global route before repair, +17.3 after; +4.0 after detailed route (ECO's extraction); +13.3 after ECO (sign-off, SS), as r20
     - 0 after ECO
     - met in both modes at every corner after ECO (+6.9 ps at FF, sign-off)
     - 0 overflow, 0 router violations before and after the ECO; routing, drc and lvs passed
     - 51.9% over the L, 3.1% SLVT
   * - r22
     - clean clone at 31d0237: ``make signoff`` with ``--record``
     - GDS; sign-off (SIGNOFF PASS, 28 checks) and ``--release`` (SIGNOFF PASS, 29 checks); own checks passed; release 1.1
     - 95,418 at synthesis, 103,011 in the final layout without taps and fill (987 spares)
     - -24.7 at global route before repair, +16.8 after; -13.6 after detailed route (ECO's extraction); +4.8 after ECO (sign-off, SS, register to register), +27.8 at the outputs
     - 0 after ECO
     - met in both modes at every corner after ECO (+4.8 ps at FF, sign-off)
     - 0 overflow, 0 router violations before and after the ECO; routing, drc and lvs passed
     - 52.0% over the L, 3.1% SLVT
   * - r23
     - release 1.1's final layout (r22) with the release 1.2 patch, in a working copy before d493c9f
     - still-limit ECO (19 nets rerouted, no cell added or moved), GDS; sign-off of the patched copy (SIGNOFF PASS, 30 checks)
     - 97,903 at the patched synthesis, 103,011 in the final layout as r22
     - +4.8 (sign-off, SS) as r22; the four changed endpoints +299.5 to +316.2
     - 0
     - met in both modes at every corner, as r22 (+4.8 ps at FF)
     - 0 router violations; routing, drc and lvs passed after the third route
     - 52.0% over the L, as r22
   * - r24
     - clean clone at d493c9f: ``make release_1.2``
     - GDS of release 1.1 (equal to r22's) and of the ECO; release bars SIGNOFF PASS (29 checks); plain sign-off killed (memory); own checks failed ``final_layout`` (routing layers lost in DEF); views failed (outline property lost)
     - as r23
     - +4.8 (release bars, SS)
     - 0
     - met, +4.8 ps at FF
     - 0 router violations; routing, drc, lvs passed
     - 52.0% over the L, 3.1% SLVT
   * - r25
     - clean clone at a47aa2d: ``make release_1.2``
     - GDS of release 1.1 (equal to r22's) and of the ECO (19 nets rerouted, no cell added or moved); own checks 7 of 7; views read back; sign-off SIGNOFF PASS (29 checks) and release bars SIGNOFF PASS; release 1.2
     - 97,903 at the patched synthesis, 103,011 in the final layout as r22 (8 spares in use)
     - +4.8 (sign-off, SS) as r22; the four changed endpoints +299.5 to +316.2
     - 0
     - met in both modes at every corner, as r22 (+4.8 ps at FF)
     - 0 router violations; routing, drc and lvs passed
     - 52.0% over the L, 3.1% SLVT
   * - r26
     - clean clone at 117f238: ``make signoff SIGNOFF_FLAGS=--record``
     - GDS; sign-off SIGNOFF PASS (28 checks); own checks 7 of 7; views read back; release bars not run
     - 96,291 at synthesis, 104,374 placed by sign-off's count
     - +13.5 (sign-off, SS)
     - 0
     - met in both modes at every corner (+4.4 ps at FF)
     - 0 overflow, 0 router violations; routing, drc and lvs passed
     - 52.2% over the L, 3.3% SLVT
   * - r27
     - clean clone at 6b51871: ``make signoff SIGNOFF_FLAGS=--record``
     - ECO stage, stopped on clock-pin slew (``rx_clk1``, 63.4 ps at SS on 3 pins over 60 ps); no GDS, sign-off or own checks
     - 98,044 at synthesis
     - -16.3 (routed, before the ECO's repair, 4 endpoints)
     -
     - met before the ECO (+1.9 ps at FF)
     - 0 overflow, 0 router violations
     -
   * - r28
     - dd45d6f with the lane roots split in the tree stage, from r27's placement: ``make groute``
     - global route; detailed route not finished
     - as r27
     - +19.9 (global route, after repair)
     - 0.0
     - met (+8.6 ps)
     - 0 overflow
     -
   * - r29
     - clean clone at d8961a3: ``make signoff SIGNOFF_FLAGS=--record``; from the ECO stage on at a20d0eb
     - ECO stage, first stopped on clock-pin slew (``core_clk``, 60.2 ps at SS on 1 pin); then the ECO's clock split at a20d0eb: SIGNOFF PASS (28 checks), own checks 7 of 7
     - 96,388 at synthesis, 104,455 placed by sign-off's count
     - +9.8 (sign-off, SS)
     - 0
     - met in both modes at every corner (+0.7 ps at FF)
     - 0 overflow, 0 router violations; routing, drc and lvs passed
     - 52.4% over the L, 3.7% SLVT
   * - r30
     - clean clone at e50547c: ``make signoff SIGNOFF_FLAGS=--record``
     - SIGNOFF PASS (28 checks), own checks 7 of 7
     - 97,483 at synthesis, 105,460 placed by sign-off's count
     - +10.6 (sign-off, SS)
     - 0
     - met in both modes at every corner (+3.3 ps at FF)
     - 0 overflow, 0 router violations; routing, drc and lvs passed
     - 52.6% over the L, 3.3% SLVT
