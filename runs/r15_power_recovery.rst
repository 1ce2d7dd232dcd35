Power recovery cde_lp at 1.0 GHz
================================

The power-recovered layout lays out release 1.1's function afresh from
synthesis at 1.0 ns, with one more RTL patch (``eco/cde_lp_rtl.patch``) that
gates each memory's clock by its own chip enable inside the wrapper
``cde_sram_64x256``. ``make lp-final`` builds it in the flow variant
``cde_lp`` with the settings of ``flow/cde_lp.mk``, on release 1.0's
floorplan and slice columns and release 1.1's outline, pins and pin order.
Trial layouts went by other variant names (``cde_lp_NAME``, with settings on
make's command line) and are not kept. Figures that rest on the SRAMs'
typical view or their power budget are estimates.

Release 1.1's power
-------------------

Sign-off power of release 1.1 on the workload at TT (``signoff run
signoff/cde_eco1.toml`` on the clean build of commit 49e9cde), split by
``scripts/power_by_unit.py`` from the report's ``power/instances.tsv`` and the
routed netlist. Logic that synthesis flattened is given to the unit of the
first named register or memory pin that it drives, so a memory's row also
holds the write-data and address logic in front of its pins, and logic shared
by several memories goes to the first one found.

.. list-table:: Release 1.1 by kind (mW)
   :header-rows: 1

   * - Kind
     - Internal
     - Switching
     - Leakage
     - Total
   * - memories, Liberty
     - 18.85
     - 0.14
     - 0.90
     - 19.90
   * - memories, budget (7 × 4 mW)
     -
     -
     -
     - 28.00
   * - sequential
     - 2.95
     - 0.52
     - 0.02
     - 3.49
   * - clock gates
     - 0.08
     - 0.01
     - 0.00
     - 0.09
   * - combinational, clock tree included
     - 2.32
     - 4.84
     - 0.03
     - 7.18
   * - total
     - 24.20
     - 5.51
     - 0.95
     - 58.66

.. list-table:: Release 1.1 and cde_lp by unit (mW, total of internal, switching and leakage)
   :header-rows: 1

   * - Unit
     - Release 1.1
     - cde_lp
   * - the seven memories with the logic at their pins
     - 22.43
     - 8.13
   * - of which the memories' own Liberty power
     - 19.90
     - 5.53
   * - ``u_ifft``
     - 2.53
     - 2.44
   * - the four lanes
     - 1.19
     - 1.19
   * - ``u_capture``
     - 1.15
     - 1.14
   * - ``u_accum``
     - 0.60
     - 0.61
   * - ``u_peak``
     - 0.38
     - 0.40
   * - ``u_xbar``
     - 0.30
     - 0.30
   * - ``u_sweep``, ``u_result_fifo``, ``u_reg_if``, synchronizers, scan ports
     - 0.14
     - 0.13
   * - clock tree
     - 1.37
     - 1.43
   * - memory clock branches
     - 0.21
     - 0.09
   * - hold buffers
     - 0.37
     - 0.16
   * - memory budget
     - 28.00
     - 28.00
   * - total
     - 58.66
     - 44.01

In release 1.1 each memory's clock pin draws about 2.69 mW, on every cycle,
and the workload enables the memories in 23.8% of their cycles. The memories'
own power is the only large term that a change of the layout alone can move.

Changes
-------

Memory gates (P1, P2). The RTL patch puts a clock gate in front of each
memory's ``clk``, enabled by the ``ce`` that drives ``ce_in``. The flow's memory
branches (``MEMORY_CLOCK_GATED``) take the gates' clock inputs off the net
before the tree is built, place each gate beside its memory's clock pin, size
it to the first of ICGx2 to ICGx8DC whose edge at the pin is at most 60 ps at
SS (ICGx5 for all seven, 52 to 56 ps) and tap it to the ungated tree so that
the memory keeps its lead. The first layout, with a net of its own for each
branch as in release 1.0, clocked ``u_spec_lo_odd`` only 14.9 ps and
``u_acc_b1`` 38.0 ps ahead of the mean, because the gated branch is longer and
the early nets near the memories had been taken. With the spectrum banks
choosing first, the accumulator memories were 16.6 to 50.9 ps ahead. With
shared nets (``MEMORY_CLOCK_SHARED_TAPS``) every memory kept its lead, 57.6 to
60.8 ps for the accumulator memories and 91.5 to 92.5 ps for the spectrum
banks in the final layout, against targets of 60 and 90 ps.

Enable paths (P2). ``flow/memory_enables.tcl`` reads the worst setup path into
each gate's enable and into the memory's ``ce_in``, at placement with an ideal
clock, once the tree is built and after the flow's repair (final layout,
placement parasitics, slow corner, ps):

.. list-table:: Enable slack into the memory gates
   :header-rows: 1

   * - Memory
     - Placed
     - Tree built
     - Repaired
   * - ``u_spec_hi``
     - +206.6
     - −4.3
     - +74.4
   * - ``u_spec_lo_even``
     - +299.7
     - +111.1
     - +156.7
   * - ``u_spec_lo_odd``
     - +246.7
     - +30.1
     - +116.7
   * - ``u_acc_a0``
     - +257.9
     - +93.2
     - +174.7
   * - ``u_acc_a1``
     - +224.9
     - +53.2
     - +167.0
   * - ``u_acc_b0``
     - +255.7
     - +126.1
     - +178.4
   * - ``u_acc_b1``
     - +234.0
     - +106.2
     - +188.3

The built tree takes 128 to 172 ps from the accumulator memories' enables and
189 to 217 ps from the spectrum banks', as the plan estimated (about 160 and
200 ps). The chip enable of ``u_spec_hi`` missed by 4.3 ps before repair, and
the repair of its logic gave it 74.4 ps; the gate itself is kept from repair.
No enable needed an SLVT gate or an earlier ``ce``, so no RTL retiming patch
and no review of one were made. Sign-off's worst setup slack at SS, +53.6 ps,
bounds every enable.

Routing. Every layout without placement padding stopped at the route gate
with one vertical gcell edge of the accumulator channel a track over the
reserve, beside the pin faces of copy B's memories (at x = 129.4 to 140.8 um
and y = 62 to 83 um, where the write-data and address pins of ``u_acc_b0`` and
``u_acc_b1`` face the channel), also after a full route and with 100 congestion iterations instead
of 30. The channel held 120 more cells than release 1.0's. A site of padding
on each side of every cell in global placement
(``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT``) routed without overflow, and so did
a placement density of 0.58 (trial ``cde_lp_d2``), which also made the tree
11 ps late and lost the input lead. Padding was kept.

Memory grids. The stacked memories' grids kept their straps off 12 rails of
the six stacked memories (``doc/floorplan.rst``, section Power grid), in every
released layout. ``MACRO_GRID_JOIN_STACKED`` gives each memory a grid with no
halo toward its stacked neighbour, and ``scripts/macro_grid_report.tcl`` reads
every rail of every supply pin joined on the final layout. The released
layouts keep their grids; the report fails on them with the 12 rails. The
sign-off IR analysis installed here reports every shape connected on all
layouts and prints no warning about these rails.

Clock arrival (as G3). With the branches on the first nets of the tree, the
register mean of ``clk`` came 10.9 ps later at SS than release 1.1's (clock
report). ``clkbuf_0_clk``, which drove one buffer in release 1.1, now drove
three, and its output came 6.2 ps later with a 30.7 ps edge against 18.5 ps.
Each tree buffer that drives a branch is now sized again for the earliest
register mean (``flow/post_cts.tcl``, trunk of the tree), and the input gates
take no tap on a memory branch. The mean is then 7.0 ps later at SS and
6.1 ps at FF.

Stream-input hold class. The input registers are clocked ahead of the mean
as in the grade (``INPUT_CLOCK_LEAD``). At 38 ps the farthest input register
stood 51.1 ps ahead in sign-off's extraction, over the 50 ps of the clocks
check, so the lead is 30 ps, which leaves it 30.1 ps ahead. The input class
fell from 546 to 263 hold buffers, and all classes from 1,162 to 626. Of
the 626, 198 are added after the tree (180 on the stream inputs), 188 by the
ECO stage, which pads hold to 2 ps as in the grade, and the rest by the
repair after global routing.

Before and after
----------------

Sign-off figures where a sign-off was run, else the flow's. Clock arrival is
the mean register arrival of ``clk`` against release 1.1's by
``scripts/clock_report.tcl`` (flow extraction, SS and FF).

.. list-table::
   :header-rows: 1

   * - Layout
     - Power (mW, TT)
     - Setup SS (ps)
     - Hold FF and SS (ps)
     - Worst gate enable, built / repaired (ps)
     - Hold buffers (input)
     - Clock arrival (ps)
   * - Release 1.1 (sign-off of 49e9cde)
     - 58.66
     - +29.8
     - +0.9, +15.6
     -
     - 1,162 (546)
     - 0, 0
   * - Gated memories with shared taps and padding, trial ``cde_lp_pad`` on the flow of commit 7e5025a without the memory grids (sign-off, only ``record`` failed)
     - 43.90
     - +44.8
     - +8.9, +25.7
     - not read
     - 302 at the tree, 382 more in the ECO stage
     - +10.9, +6.8
   * - Memory grids, the flow of commit 15db041 (sign-off, only ``record`` failed)
     - 43.99
     - +60.4
     - +9.3 FF
     - not read
     - 34 at the tree, 397 more in the ECO stage
     - not read
   * - Trunk sized again, input lead 38 ps, commit ca97c9a (sign-off stopped)
     - not read
     - +37.0 (flow)
     - +2.7 FF (flow)
     - −5.2 / +73.6
     - 41 at the tree, none in the ECO stage
     - +9.4, +7.5
   * - Input lead 30 ps, final, commit 37e7c5a (sign-off, SIGNOFF PASS)
     - 44.01
     - +53.6
     - +9.0, +28.5
     - −4.3 / +74.4
     - 626 (263)
     - +7.0, +6.1

The sign-off of the trunk trial failed ``clocks`` on the input lead
(``port_skew/func/SS/clk``: 51.1 ps, at most 50) and was stopped.

Result
------

``signoff run signoff/cde_lp.toml --record`` on the layout of commit 37e7c5a
gave SIGNOFF PASS (29 passed; antenna, rebuilt, levels and faults not
applicable, record written)::

    PASS  frozen       4 of 4 items passed
    PASS  clocks       16 of 16 items passed
    PASS  goals        4 of 4 items passed
    figures: ... power_mw=44.012 period_ns=1 setup_slack_ns=0.053561 hold_slack_ns=0.009002 ...
    SIGNOFF PASS cde_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Power on the workload at TT (est.) is 44.01 mW against 58.66 mW, 14.64 mW
less and 4.0 mW under the goal of 48.0 mW: internal 9.64 mW, switching
5.42 mW, leakage 0.952 mW; clock 1.61 mW, sequential 3.48 mW, combinational
5.40 mW and memories 33.53 mW, 28.0 mW of it the budget. The memories' own
power fell from 19.90 to 5.53 mW. Leakage is unchanged (0.953 mW in release
1.1), with 5.3% of the 31,125 placed cells in SLVT against 4.8%.

Setup is +53.6 ps at SS, +164.2 ps at TT and +217.0 ps at FF, hold +9.0 ps at
FF, +16.2 ps at TT and +28.5 ps at SS, and scan shift keeps +694 ps of setup.
The clock pins' edge is at most 30.3 ps at TT, and the port registers lie
within 30.1 ps of the mean. IR drop is 1.00% (est.). The bench, coverage
(99.9% of lines, 99.5% of branches), mutants (93.3%, 95.0% in control
logic) and the gate-level runs of the synthesized and the final netlist with
the patched memory model pass. ``frozen`` holds ports, pins, pin order and
outline equal to release 1.1's.

.. list-table:: Mean register arrival against release 1.1 (clock report, ps)
   :header-rows: 1

   * - Clock, corner
     - Release 1.1
     - cde_lp
     - Difference
   * - ``clk``, SS
     - 260.3
     - 267.3
     - +7.0
   * - ``clk``, FF
     - 148.3
     - 154.4
     - +6.1
   * - ``reg_clk``, SS
     - 139.8
     - 141.4
     - +1.6
   * - ``reg_clk``, FF
     - 73.5
     - 74.4
     - +0.9

Every difference is within the 10 ps of the plan, so the layout is a drop-in
for release 1.1. Sign-off's own clock arrival of ``clk`` at SS reads 267.8 ps
against 259.3 ps, 8.5 ps later.

The own checks on the final layout passed: floorplan and scan targets (16
chains, longest 400), slice columns (100% within 1 um), scan shift of the
routed netlist through every chain, the four-state reset run, gated share
(97.4%), the clock report, the equivalence of the placed and the routed
netlists with the patched RTL, the parent read of the views, the memory grid
report, and the planted stuck-open gate (``make lp-gate-open``), which fails
the ``single_bin`` run on the RTL and on the routed netlist with "clock edge
at u_spec_lo_even while ce_in is 0" while the routed netlist as it is passes
the same run.

The 446 pin blocks of the abstract (``make lp-views``) are the same as those
of release 1.1's abstract. The picture of the README (``doc/layout.png``,
``make lp-picture``) shows this layout.

Release run
-----------

A clean clone of commit 3b4c28a with an empty ``build/`` ran ``make signoff
THREADS=8`` in 74 minutes, beside a rehearsal of CI on the same machine. It
gave SIGNOFF PASS for ``cde`` (29 passed), ``cde_eco1`` (30), ``cde_1100``
(30) and ``cde_lp`` (30, ``frozen``, ``goals`` with ``power_mw`` and
``record`` judged), and the own checks passed on the four layouts (7, 8, 8
and 10, each with the parent read of its views; ``cde_lp``'s with
``gate_open`` and ``macro_grid``)::

    SIGNOFF PASS cde: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cde_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS cde_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS cde_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

The rebuilt 1.0, 1.1 and 1.2 DEFs equal those of release 1.2's build byte for
byte, and ``cde_lp``'s DEF equals the one that ``--record`` judged. ``signoff
run --release`` of the four configurations on that build gave SIGNOFF PASS
for each. ``make ci`` in another clean clone, with an empty ``HOME`` and only
``PATH`` in the environment, passed 28 checks in 25 minutes while the release
run shared the machine, and again in 13 minutes alone on commit aa01edf. ``signoff lock`` passes in the working tree.

The bench patch
---------------

``eco/cde_lp_tb.patch`` was written from the specification (section Memory
clocks) without the RTL patch at hand. The SRAM model counts each macro's
rising clock edges and records an edge while ``ce_in`` is not 1 once the bench
has armed the check, which ``start_activity`` does after the core reset.
Only the top-level bench arms it, so the scan shift bench never does. All 12
runs pass in the simulator and in Verilator (sign-off ``bench``). The locked
bench with ECO 1's patch alone passes the workload and ``core_reset`` runs on
the patched RTL, and also on the RTL with the gate stuck open, which this
check exists to catch. With the planted fault every run fails.

What failed or went unchecked
-----------------------------

* Layouts without placement padding stopped at the route gate (one edge a
  track over), with nets of their own per branch also with two edges.
* The trunk trial failed sign-off's port-register rule on the input lead.
* The check of clock edges samples ``ce_in`` as it was before the edge, which
  holds while flop outputs settle after the memory clock net. A simulator that
  updated the enable flops before the gated clock would see false errors.
  Both simulators and the gate-level runs of sign-off behave as required.
* The capture keeps its input register running on every valid beat of a
  sweep, also in odd and skipped blocks whose rows are never written, and the
  write-data logic of ``u_spec_hi`` (1.5 mW of switching) toggles with it.
  Gating that is a further RTL change, outside this job's patch, and was not
  made.
* The placed enable slack is read with an ideal clock and no tree, so it is
  only the starting point of the losses above.
* The sign-off power and IR drop rest on the memories' Liberty view and the
  4 mW budget (est.).
