Runs
====

One row per run that reached a layout stage. Slack is at the slow corner in
the functional mode, hold at the worse of the slow and fast corners, each with
one corner loaded. Overflow counts the global-route edges over the derated
capacity. Area is the die and the standard-cell area after the last stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - :doc:`r02_first_layout`
     - before 41a0f59
     - routed, GDS
     - +39.6
     - 0
     - not recorded
     - 216
     - 0 (router)
     - 240.084 × 141.210 um, 4,190 um² synthesized
   * - :doc:`r04_moved_spectrum`
     - 3d6deeb
     - routed, GDS
     - +26.0
     - 0
     - +4.8 (FF)
     - 180
     - 0 (router)
     - 236.412 × 139.050 um, 5,151 um²
   * - sign-off of r04
     - 3d6deeb
     - ``signoff run``, all checks
     - +33.8
     - 0
     - +4.8 (FF)
     - 180 (r04's layout)
     - 0 (sampled deck)
     - 236.412 × 139.050 um, 5,151 um²

   * - :doc:`r05_early_sram_clock`
     - 22e8ff1
     - routed, GDS (flow variant)
     - +45.4
     - 0
     - +6.0 (FF)
     - not recorded
     - 0 (router)
     - 236.412 × 139.050 um
   * - :doc:`r06_signoff`
     - cf07f8b
     - ``signoff run``, SIGNOFF PASS
     - +47.4
     - 0
     - +5.7 (FF)
     - not recorded
     - 0 (sampled deck)
     - 236.412 × 139.050 um, 5,128 um²
   * - base rebuilt for :doc:`r09_hold_classes` and :doc:`r10_overflow`
     - 77d1b55
     - ``signoff run``, SIGNOFF PASS
     - +47.4
     - 0
     - +5.7 (FF)
     - 162
     - 0 (sampled deck)
     - 236.412 × 139.050 um, 5,128 um²
   * - :doc:`r08_eco_stage`, planted miss
     - 5a37acf
     - routed, ECO, GDS (flow variant)
     - +0.3 (flow, 950 ps clock)
     - 0
     - +3.6 (FF, flow)
     - 162
     - 0 (router)
     - 236.412 × 139.050 um
   * - sign-off of the hold and overflow fixes
     - 423d25d
     - ``signoff run``, all but ``record``
     - +43.5
     - 0
     - +2.7 (FF)
     - 0
     - 0 (sampled deck)
     - 236.412 × 139.050 um, 4,987 um²
   * - :doc:`r11_release`, recorded
     - 586ef09
     - ``signoff run --record``, SIGNOFF PASS
     - +41.8
     - 0
     - +6.5 (FF)
     - 0
     - 0 (sampled deck)
     - 236.412 × 139.050 um, 5,038 um²
   * - :doc:`r11_release`, ``make signoff``
     - 1f785f5
     - ``make signoff``, SIGNOFF PASS, own floorplan check failed
     - +41.8
     - 0
     - +6.5 (FF)
     - 0
     - 0 (sampled deck)
     - 236.412 × 139.050 um, 5,038 um²
   * - :doc:`r11_release`, release
     - bd37e08
     - ``make signoff`` and ``signoff run --release``, SIGNOFF PASS
     - +41.8
     - 0
     - +6.5 (FF)
     - 0
     - 0 (sampled deck)
     - 236.412 × 139.050 um, 5,038 um²
   * - 1.0 rebuilt for :doc:`r13_release_1_1`
     - 158b9be
     - ``make base-signoff``, SIGNOFF PASS
     - +41.8
     - 0
     - +6.5 (FF)
     - 0
     - 0 (sampled deck)
     - 236.412 × 139.050 um, 5,038 um²
   * - :doc:`r12_eco1`, first layouts of the ECO
     - working tree between c1fe1b1 and f60efe9
     - ECO edit, routed, GDS; ``signoff run --only`` on parts
     - +12.0 to +26.4 (flow)
     - 0
     - −1.7 to +0.3 (FF, flow, before the ECO stage)
     - 91 edges in the first, then 0
     - 2,512 (router) in the first, then 0
     - 236.412 × 139.050 um
   * - :doc:`r12_eco1`, ECO 1
     - dc1ac12
     - ``make eco1-signoff``, all but ``record`` passed
     - +29.8
     - 0
     - +0.9 (FF)
     - 0
     - 0 (sampled deck)
     - 236.412 × 139.050 um, 5,137 um²
   * - :doc:`r13_release_1_1`, release 1.1
     - dcbe4c8
     - ``make signoff`` (both configurations) and ``--release`` of ``cde_eco1``, SIGNOFF PASS
     - +29.8 (ECO), +41.8 (1.0)
     - 0
     - +0.9 (ECO), +6.5 (1.0) (FF)
     - 0
     - 0 (sampled deck)
     - 236.412 × 139.050 um, 5,137 um² (ECO)
   * - :doc:`r14_speed_grade`, starting point at 909 ps
     - working tree of 7353a13
     - routed, GDS; ``signoff run --only slack,clocks,electrical``
     - +21.4
     - 0
     - +4.0 (FF)
     - 0
     - 0 (router)
     - 236.412 × 139.050 um
   * - :doc:`r14_speed_grade`, trial layouts of the grade
     - working trees between 7353a13 and ab0aa8c
     - global route or routed; ``signoff run --only`` on the routed ones
     - +21.6 to +24.7
     - 0
     - −0.2 to +5.5 (FF)
     - 0 to 2 edges
     - 0 (router)
     - 236.412 × 139.050 um
   * - :doc:`r14_speed_grade`, the grade
     - ab0aa8c
     - ``signoff run``, all but ``record`` passed; then ``--record``, SIGNOFF PASS
     - +25.0
     - 0
     - +7.9 (FF)
     - 0
     - 0 (sampled deck)
     - 236.412 × 139.050 um, 5,031 um²
   * - :doc:`r14_speed_grade`, release 1.2
     - 49e9cde
     - ``make signoff`` (three configurations) and ``--release`` of ``cde_1100``, SIGNOFF PASS
     - +25.0 (grade), +29.8 (ECO), +41.8 (1.0)
     - 0
     - +7.9 (grade), +0.9 (ECO), +6.5 (1.0) (FF)
     - 0
     - 0 (sampled deck)
     - 236.412 × 139.050 um, 5,031 um² (grade)
   * - :doc:`r15_power_recovery`, trial layouts without placement padding
     - working trees between 8ed65b9 and 7e5025a
     - global route; the route gate stopped each
     - not recorded
     - not recorded
     - not recorded
     - 1 or 2
     - not routed
     - 236.412 × 139.050 um
   * - :doc:`r15_power_recovery`, trial ``cde_lp_pad``
     - working tree before 7e5025a
     - ``signoff run``, all but ``record`` passed
     - +44.8
     - 0
     - +8.9 (FF)
     - 0
     - 0 (sampled deck)
     - 236.412 × 139.050 um
   * - :doc:`r15_power_recovery`, memory grids
     - 15db041
     - ``signoff run``, all but ``record`` passed
     - +60.4
     - 0
     - +9.3 (FF)
     - 0
     - 0 (sampled deck)
     - 236.412 × 139.050 um
   * - :doc:`r15_power_recovery`, trunk sized again
     - ca97c9a
     - routed, GDS; ``signoff run`` stopped after ``clocks`` failed
     - +37.0 (flow)
     - 0
     - +2.7 (FF, flow)
     - 0
     - 0 (router)
     - 236.412 × 139.050 um
   * - :doc:`r15_power_recovery`, ``cde_lp``
     - 37e7c5a
     - ``signoff run --record``, SIGNOFF PASS
     - +53.6
     - 0
     - +9.0 (FF)
     - 0
     - 0 (sampled deck)
     - 236.412 × 139.050 um, 5,009 um²
   * - :doc:`r16_spare_cells`, ``cde_spare``
     - 14d8422
     - ``signoff run --record``, SIGNOFF PASS
     - +42.1
     - 0
     - +4.2 (FF)
     - 0
     - 0 (sampled deck)
     - 236.412 × 139.050 um, 5,079 um²
   * - :doc:`r16_spare_cells`, ``cde_eco2``
     - 8211f4a
     - ECO in metal, ``signoff run --record``, SIGNOFF PASS
     - +42.1
     - 0
     - +4.7 (FF)
     - not run (ECO route of 34 nets, 0 violations)
     - 0 (sampled deck)
     - 236.412 × 139.050 um, 5,079 um²
   * - :doc:`r17_release_1_4_findings`, ``cde_eco2`` with the ECO's extraction corrected
     - e9965d2
     - ECO in metal, the same DEF; no sign-off run
     - +36.7 (flow)
     - 0
     - +4.6 (FF, flow)
     - not run (ECO route of 34 nets, 0 violations)
     - 0 (router)
     - 236.412 × 139.050 um, 5,079 um²
   * - :doc:`r18_compact`, trial ``cde_compact_high``
     - 40bec7b
     - global route (flow variant)
     - −47.0 (tree built)
     - not recorded
     - not recorded
     - 10
     - not run
     - 211.356 × 124.200 um
   * - :doc:`r18_compact`, trial ``cde_compact_aligned``
     - 40bec7b
     - global route (flow variant)
     - −58.2 (tree built)
     - not recorded
     - not recorded
     - 13
     - not run
     - 211.356 × 124.200 um
   * - :doc:`r18_compact`, trial ``cde_compact_unturned``
     - 40bec7b
     - global route (flow variant)
     - −214.4 (tree built)
     - not recorded
     - not recorded
     - 3
     - not run
     - 211.356 × 124.200 um
   * - :doc:`r18_compact`, trial ``cde_compact_channel20``
     - 40bec7b
     - global route (flow variant)
     - −197.8 (tree built)
     - not recorded
     - not recorded
     - 5
     - not run
     - 211.356 × 124.200 um
   * - :doc:`r18_compact`, ``cde_compact`` with the register pins in the
       crossbar channel
     - 04660ef
     - ``signoff run``, all checks but the record passed
     - +34.7
     - 0
     - +8.7 (FF)
     - 0
     - 0 (sampled deck)
     - 211.356 × 124.200 um, 5,048 um²
   * - :doc:`r18_compact`, ``cde_compact``
     - 3ceaffd
     - ``signoff run --record``, SIGNOFF PASS
     - +29.7
     - 0
     - +9.6 (FF)
     - 0
     - 0 (sampled deck)
     - 211.356 × 124.200 um, 5,025 um²
   * - :doc:`r18_compact`, ``cde_compact`` with the branch-head driver
     - 1fbf217
     - ``signoff run --record``, SIGNOFF PASS
     - +54.1
     - 0
     - +9.5 (FF)
     - 0
     - 0 (sampled deck)
     - 211.356 × 124.200 um, 5,050 um²
   * - :doc:`r19_supply`, trial ``cde_compact_g1`` (M8 and M9 straps of
       0.48 um)
     - b2e1531, settings not kept
     - global route
     - not timed
     - not timed
     - not timed
     - 1
     - not routed
     - 211.356 × 124.200 um
   * - :doc:`r19_supply`, trial ``cde_compact_branch`` (scan chains in the
       tree's order)
     - b2e1531
     - global route
     - not timed
     - not timed
     - not timed
     - 1
     - not routed
     - 211.356 × 124.200 um
   * - :doc:`r19_supply`, trial ``cde_compact_edge`` (M5 straps to the
       die's edge)
     - b2e1531
     - global route
     - not timed
     - not timed
     - not timed
     - 1
     - not routed
     - 211.356 × 124.200 um
   * - :doc:`r19_supply`, ``cde_compact`` with dense M9 straps
     - b2e1531
     - routed, sign-off ``ir`` at 24 alignments and the sweep of
       ``r19_sweep_compact.txt``
     - see the release run
     - see the release run
     - see the release run
     - 0
     - see the release run
     - 211.356 × 124.200 um

The releases, by commit, are listed in :doc:`releases`.

Records of runs that decided something without a layout:
:doc:`r01_trial_synthesis` (lane count), :doc:`r03_mutants` and
:doc:`r07_mutants` (mutant survivors), :doc:`r20_interface_bounds` (reset
edges and the cycle bounds of the clock crossings), :doc:`r21_scan_shift` (the
RTL's assertions in scan shift).

The base layout of commit 77d1b55 was rebuilt on this machine as the
reference for the hold and overflow work. Its sign-off run gave SIGNOFF PASS
with every figure equal to r06's, so the r06 layout had 162 overflowed
edges too. The planted-miss row of r08 gives the flow's own extraction.
The sign-off of commit 423d25d failed ``record`` only, because its cell area
and wire length moved by more than 2% from r06's; the figures were recorded
anew for the release (:doc:`r11_release`).

The sign-off run of r04 failed three checks: ``structure`` (the unread upper
write-data bits, now allowed with the register map as reason), ``electrical``
(two scan inputs without a port buffer, now buffered by the stitch) and
``record`` (no recorded figures yet). Its IR drop of 0.93% was fed over all
supply pins, not at modelled bumps.
