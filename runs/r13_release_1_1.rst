Sign-off and release 1.1
========================

Release 1.1 is release 1.0 with ECO 1 (:doc:`r12_eco1`). Before the release
the review findings of 1.0 were closed: every collision row of the interface
specification got a bench check, the floorplan check holds the pin-face
strips, the power breakdown was stated from the report, and releases are
named by commit (:doc:`releases`).

Runs, each on a clean clone with an empty ``build/``:

1. ``make base-signoff`` on commit 158b9be, with the new bench checks and the
   floorplan check of the pin faces, on the RTL and flow of release 1.0.
   SIGNOFF PASS for ``cde`` with the recorded figures of 1.0 judged, and all
   six own checks passed; the layout and every recorded figure were those of
   release 1.0.
2. ``make eco1-signoff`` on commit dc1ac12 in the same clone. Every check
   passed but ``record``, which had no figures for ``cde_eco1`` yet; the own
   checks passed but the floorplan check, whose chain table fault is
   described in :doc:`r12_eco1`.
3. ``signoff run signoff/cde_eco1.toml --record`` on the same build: SIGNOFF
   PASS (28 passed, ``record`` written to ``runs/signoff.csv``), committed as
   74dd0a0.
4. ``make signoff`` on commit dcbe4c8, the release, and then ``signoff run
   signoff/cde_eco1.toml --release`` on the same build.

Run 4 built 1.0 from synthesis and ECO 1 on its database, in 24 minutes
for both with sign-off. It gave::

    SIGNOFF PASS cde: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  floorplan  PASS  slices  PASS  scan  PASS  four_state  PASS  gated  PASS  clocks
    SIGNOFF PASS cde_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    PASS  floorplan  PASS  slices  PASS  scan  PASS  four_state  PASS  gated  PASS  clocks  PASS  equivalence

The release run (``--release``, 10 minutes) on the same build, in which the
patched bench counts without any extra bench::

    PASS  frozen       6 of 6 items passed, 131 s
    PASS  slack        36 of 36 items passed, 135 s
    PASS  power        4 of 4 items passed, 544 s
    PASS  drc          3 of 3 items passed, 562 s
    PASS  mutants      2 of 2 items passed, 583 s
    PASS  ir           2 of 2 items passed, 608 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cde_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

``lock`` is not applicable in a clean clone, which has no lock beside it; the
lock was compared in the working tree (``signoff lock``: 18 of 18 locked
files equal). ``frozen`` is not applicable to ``cde``, which has no start
database; for ``cde_eco1`` it judged ports, pins, pin order, outline and
placement against the 1.0 DEF built in the same run.

Excerpts of the ``cde_eco1`` report::

    setup/func/SS   0.029784 ns, u_ifft.a_raw_q[31] to u_ifft.input_clipped_q/D
    hold/func/SS    0.015617 ns, u_ifft.u_butterfly.imag_sin_q[7]/QN to u_ifft.input_clipped_q/SI
    setup/func/FF   0.21427 ns, res_ready to u_result_fifo.g_slot[2].u_slot_gate.u_icg/ENA
    hold/func/FF    0.000906 ns, u_ifft.u_butterfly.imag_sin_q[7]/QN to u_ifft.input_clipped_q/SI
    setup/shift/SS  0.70308 ns
    port_skew/func/SS/clk  0.011142 ns (at most 0.05), 0 of 349 port registers over
    drop/VDD        0.99271 % (at most 2.5), 6.95 mV at u_acc_a1.u_ram (160.643, 113.568)
    drop/VSS        1.0923 % (at most 2.5), 7.65 mV at u_spec_lo_even.u_ram (24.671, 23.088)
    lvs             0 shorts, 0 of 37116 nets open, 0 of 446 ports without their label
    frozen          ports, pins, pin_order, outline, placement: 0 changes; 77 removed cells listed
    goals           cells_added 977 (at most 1050), cells_resized 0 (at most 0), nets_rerouted 1565 (at most 1700)
    coverage        lines 99.881 % (838 of 839), branches 99.517 % (412 of 414)
    mutants         28 of 30 caught, 19 of 20 in control logic
    power total     58.66 mW on the run test=workload, mode func, corner TT

CI (``bash .ci/run`` with an empty ``HOME`` on a clean clone of commit
dcbe4c8) passed its 14 checks in 6 minutes, among them ``eco1_bench`` (the
patched bench, 67 s) and ``eco1_unit_ifft``.

Bench, coverage and mutants after the review fixes
--------------------------------------------------

The three collision rows that 1.0 left unchecked are folded into existing
runs, so the bench keeps its 12 runs: an out-of-range START during a sweep
(``random_window``), ABORT moved cycle by cycle across the entry of offset
15's result into the FIFO (``block_count_1``, 15 results from six cycles to
three cycles before the result reaches the port, 16 from two before on), and a
core reset and a register reset overlapping a START in flight, in both orders
(``core_reset``). STATUS is read at every ``reg_clk`` edge around the reset
bounds, so a fall one cycle late fails; the design sits exactly on each
bound. Each new check was seen to fail on a wrong expectation and on altered
copies of the RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 bench at release 1.0
     - 1.0 bench now
     - Patched bench (ECO 1)
   * - Lines covered
     - 99.9% (814 of 815)
     - 99.9% (814 of 815)
     - 99.9% (838 of 839)
   * - Branches covered
     - 99.5% (406 of 408)
     - 99.5% (406 of 408)
     - 99.5% (412 of 414)
   * - Mutants caught, all
     - 28 of 30
     - 28 of 30
     - 28 of 30
   * - Mutants caught, control
     - 19 of 20
     - 19 of 20
     - 19 of 20
   * - Simulated time of the 12 runs
     - 1.3 s
     - 2.2 to 3.7 s
     - 2.8 s

The same three mutants survive in all three columns (runs/r07_mutants.rst).
The ABORT sweep makes ``block_count_1`` the longest run, at 198,742 cycles.

What was not run
----------------

* The bench of the patched copy at two lanes.
* A parent-level read of the ECO views (``make parent-read`` reads the 1.0
  views); the ECO views passed ``make eco1-views``' own checks.
