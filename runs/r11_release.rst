Sign-off and release 1.0
========================

Three rounds of runs, each on a clean clone with an empty ``build/``, signed off
the layout that the hold (r09), overflow (r10) and ECO (r08) work produced,
under the locked limits of the RTL freeze (56,000 cells, die area at most
32,874 um²).

1. ``make final views`` and ``signoff run signoff/cde.toml --record`` on
   commit 586ef09. SIGNOFF PASS; the figures went to ``runs/signoff.csv``.
2. ``make signoff`` on commit 1f785f5, which adds the recorded figures and
   the layout picture: the whole flow from synthesis, the views, the sign-off
   command and the project's own checks. The flow and RTL are those of
   586ef09, and the layout came out the same.
3. ``make signoff`` and then ``signoff run signoff/cde.toml --release`` on
   commit bd37e08, the release. Its layout has the cells, nets and wires of
   586ef09. The commits after bd37e08 change documents and run records only.

Run 2 (``make signoff`` on 1f785f5) took 11 minutes for the sign-off
command and gave::

    PASS  slack        36 of 36 items passed, 106 s
    PASS  clocks       16 of 16 items passed, 294 s
    PASS  power        4 of 4 items passed, 318 s
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed, 139 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cde: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Of the project's own checks after it, five passed (slice columns, scan shift
of the routed netlist, four-state reset run, gated share 97.4%, clock report)
and the floorplan check failed::

    FAIL  keep-outs    7 blockages, legalized
          u_spec_hi.u_ram lies in the keep-out (43.296, 44.896, 44.334, 95.696)

The strip kept free in front of ``u_spec_lo_odd``'s pins ran up to that
bank's halo and so into the corner of ``u_spec_hi``. Commit bd37e08 ends the
strip at the halo of a memory in its way. The rows there were already cut by
the halo, and the layout rebuilt with the change has the same cells, nets and
wires; the floorplan check passed on it.

Run 3 (``make signoff`` on bd37e08) gave SIGNOFF PASS with the same 29
checks passed, and every own check passed::

    SIGNOFF PASS cde: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  floorplan  (6 s)
    PASS  slices  (0 s)
    PASS  scan  (10 s)
    PASS  four_state  (0 s)
    PASS  gated  (2 s)
    PASS  clocks  (92 s)

The release run (``--release``, 7.5 minutes) on the same build::

    PASS  slack        36 of 36 items passed, 100 s
    PASS  lvs          7 of 7 items passed, 132 s
    PASS  drc          3 of 3 items passed, 407 s
    PASS  power        4 of 4 items passed, 388 s
    PASS  ir           2 of 2 items passed, 449 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cde: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Excerpts of its report::

    setup/func/SS   0.041778 ns, u_lane[0].u_lane.partial_q[96] to u_lane[0].u_lane.product_q[34]/D
    hold/func/SS    0.018311 ns, scan_in[1] to u_xbar.low_select_q[0]/SI
    setup/func/FF   0.21401 ns, res_ready to u_result_fifo.g_slot[2].u_slot_gate.u_icg/ENA
    hold/func/FF    0.006517 ns, u_result_fifo.g_slot[9].data_q[33]/QN to u_result_fifo.g_slot[12].data_q[27]/SI
    setup/shift/SS  0.62023 ns
    port_skew/func/SS/clk  0.011017 ns (at most 0.05), 0 of 349 port registers over
    drop/VDD        0.99271 % (at most 2.5), 6.95 mV at u_acc_a1.u_ram (160.643, 113.568)
    drop/VSS        1.0924 % (at most 2.5), 7.65 mV at u_spec_lo_even.u_ram (24.671, 23.088)
    drc deck        ran 258 rules on 68 of 336 windows; 51618 markers in 12 stock rule classes, not judged
    lvs             0 shorts, 0 of 36216 nets open, 0 of 446 ports without their label
    power total     58.57 mW on the run test=workload, mode func, corner TT

Slice columns after routing, from the flow's report of run 3::

    column       flops   within  missing  worst_um
    select          24       24        0     0.000
    crossbar       256      256        0     0.000
    operand        256      256        0     0.000
    partial        512      512        0     0.000
    product        144      144        0     0.000
    accumulate     144      144        0     0.000
    read           256      256        0     0.000
    sum            264      264        0     0.000
    all           1856     1856             100.0%

The release is named by its commit, bd37e08 (:doc:`releases`); the repository carries no tag.

Figures against r06
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r06, commit cf07f8b
     - Release, commit 586ef09
   * - setup slack, func, SS
     - +47.4 ps
     - +41.8 ps
   * - hold slack, func, SS / FF
     - +18.3 / +5.7 ps
     - +18.3 / +6.5 ps
   * - setup slack, shift, SS
     - +624 ps
     - +620 ps
   * - clock skew / port skew
     - 30.0 / 14.2 ps
     - 33.5 / 11.0 ps
   * - cell area
     - 5,128.2 um²
     - 5,037.6 um²
   * - hold buffers (``flow/hold_classes.tcl``)
     - 2,463
     - 1,162
   * - global-route overflow before detailed routing
     - 162 edges (not recorded then)
     - 0
   * - wire length
     - 330,920 um
     - 341,469 um
   * - IR drop, VDD / VSS
     - 1.04 / 1.27%
     - 0.99 / 1.09%
   * - power on the workload, TT
     - 58.4 mW
     - 58.6 mW
   * - coverage, lines / branches
     - 99.6 / 99.3%
     - 99.9 / 99.5%
   * - mutants, all / control
     - 28 of 30 / 17 of 20
     - 28 of 30 / 19 of 20

The r06 column comes from the rebuilt layout of commit 77d1b55, whose
sign-off gave every figure of r06 again.

The setup slack fell by 5.6 ps and now ends in a lane's product adder
(``u_lane[0].u_lane.partial_q[96]`` to ``product_q[34]``), and the wire length
rose by 3%, because the channel's slice columns now take every other row and
global routing no longer weighs timing. Hold at the fast corner gained
0.8 ps although the hold buffers fell by more than half.

Checks that had nothing to judge
--------------------------------

* ``frozen``: the configuration names no frozen start, because no change was
  made as an ECO on a frozen design; the ECO stage is part of the flow.
* ``antenna``: the kit has no antenna rules.
* ``rebuilt``: no hand-off view is committed to compare with the rebuilt one;
  ``make views`` builds and checks them from the repository.
* ``levels``: the block has no hardened sub-block.
* ``faults``: no fault special to this project is listed; the general ones
  are the command's own.

``record``, N/A in r06, is judged in run 2 against ``runs/signoff.csv`` from
run 1.

Notes the runs printed, and what they leave out
-----------------------------------------------

* Paths through the SRAMs rest on their typical-only view with a 10% derate,
  and their power on the 4 mW budget, so those figures and the IR drop are
  estimates.
* The DRC deck ran on 68 of the die's 336 windows, which the command draws;
  its 51,618 markers lie in the 12 rule classes that stock blocks break too
  and are not judged.
* LVS: the kit has no LVS deck. The command traced the GDS's metal and vias to
  the cells' pins, with the SRAMs as black boxes at their LEF pins.
* Power comes from a run without cell delays, so glitch power is left out.
