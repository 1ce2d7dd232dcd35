Releases
========

A release is named by the commit whose clean checkout was rebuilt and signed
off. Commits after it change documents and run records only, unless a later
row or the note below says otherwise. The repository carries no tags.

After release 1.1 the Makefile exports ``FLOW_HOME`` to the project's own
check scripts, which had read it from the environment only. No built result
changes with it.

After release 1.2 the floorplan check judges cells in the notch only once
they are legalized, as it already did at the keep-outs, because the grade's
global placement in CI left one inverter over the notch's blockage. On the
routed layouts of the three releases it judges every cell as before, and it
still fails on a routed layout with a cell moved into the notch.
The route gate then read its two congestion reports through one procedure;
the grade rebuilt from that commit gave the same DEF byte for byte.

The layouts of releases 1.0, 1.1 and 1.2 keep their memory grids, in which
the straps of the six stacked memories stop short of the rails nearest the
0.096 um gap between each pair: 12 supply pins have one or two rails with no
via, 1.6% of a pin's rails on VDD and up to 3.3% on VSS, worst on
``u_acc_a0``, ``u_acc_a1`` and ``u_spec_lo_odd``. The review of release 1.2
saw the IR analysis warn on both nets that these pins have metal that no wire
or via joins, and take it as joined to the pin's nearest metal inside the
macro. The sign-off command installed here reports every shape connected on
these layouts, and ``scripts/macro_grid_report.tcl`` fails on them. Release
1.3 joins every rail (``doc/floorplan.rst``, section Power grid).

.. list-table::
   :header-rows: 1
   :widths: 8 14 40 38

   * - Release
     - Commit
     - Sign-off
     - Change
   * - 1.0
     - ``bd37e08`` (RTL of ``dcb4ea5``)
     - ``make signoff`` and ``signoff run signoff/cde.toml --release``:
       SIGNOFF PASS (:doc:`r11_release`). Rebuilt from a clean clone of
       ``158b9be`` with the same RTL and flow: SIGNOFF PASS, own checks pass
       (:doc:`r13_release_1_1`).
     - First release: the layout of the frozen RTL at four lanes.
   * - 1.1
     - ``dcbe4c8``
     - ``make signoff`` (SIGNOFF PASS for ``cde`` and ``cde_eco1``, own
       checks on both layouts), ``signoff run signoff/cde_eco1.toml
       --record`` and ``--release`` (:doc:`r13_release_1_1`)
     - Release 1.0 with ECO 1 (:doc:`r12_eco1`): register ``CLIPPED`` and
       ``ID`` revision 1, made on the routed 1.0 database.
   * - 1.2
     - ``49e9cde``
     - ``make signoff`` from a clean clone with ``THREADS=8`` (SIGNOFF PASS
       for ``cde``, ``cde_eco1`` and ``cde_1100``, own checks on the three
       layouts), ``signoff run signoff/cde_1100.toml --record`` on the same
       layout before it, and ``--release`` of ``cde``, ``cde_eco1`` and
       ``cde_1100`` after it, each SIGNOFF PASS (:doc:`r14_speed_grade`).
       The rebuilt 1.0 and 1.1 DEFs equal those of release 1.1's build byte
       for byte.
     - The speed grade ``cde_1100``: release 1.1's function laid out anew at
       909 ps (1.1 GHz) with release 1.1's outline, pins and pin order.
   * - 1.3
     - ``3b4c28a``
     - ``make signoff`` from a clean clone with ``THREADS=8`` (SIGNOFF PASS
       for ``cde``, ``cde_eco1``, ``cde_1100`` and ``cde_lp``, own checks on
       the four layouts, parent reads of the four sets of views),
       ``signoff run signoff/cde_lp.toml --record`` on the same layout
       before it (commit 37e7c5a), and ``--release`` of the four
       configurations after it, each SIGNOFF PASS
       (:doc:`r15_power_recovery`). The rebuilt 1.0, 1.1 and 1.2 DEFs equal
       those of release 1.2's build byte for byte.
     - The power-recovered layout ``cde_lp``: release 1.1's function at
       1.0 GHz with each memory's clock gated by its chip enable, laid out
       anew with release 1.1's outline, pins and pin order, 44.01 mW (est.)
       on the workload against 58.66 mW.
   * - 1.4
     - ``89ac3a3``
     - ``make ci`` from a clean clone of ``8a9ad14`` (34 passed), then
       ``make signoff THREADS=8`` in the same clone moved to ``89ac3a3``
       (SIGNOFF PASS for ``cde``, ``cde_eco1``, ``cde_1100``, ``cde_lp``,
       ``cde_spare`` and ``cde_eco2``, own checks on the six layouts, parent
       reads of the six sets of views, 95.7 minutes),
       ``signoff run --record`` of ``cde_spare`` (commit 14d8422) and of
       ``cde_eco2`` (commit 8211f4a) on the same layouts before it, and
       ``--release`` of the six configurations after it, each SIGNOFF PASS
       (:doc:`r16_spare_cells`). The rebuilt 1.0 to 1.3 DEFs equal those of
       release 1.3's build byte for byte.
     - The spare-cell base ``cde_spare``: release 1.3's function laid out
       anew with 422 spare cells in 26 groups; and ECO 2 on its routed
       database in metal and vias only, ``cde_eco2``: ``STATUS.ENDED`` and
       ``ID`` revision 2 from 17 spares, 34 nets routed, no cell added,
       removed, moved or resized.
   * - 1.5
     - ``d4b9113``
     - ``bash .ci/run`` from a clean clone of ``d4b9113`` (38 passed), and
       ``make signoff THREADS=8`` from another clean clone of it (SIGNOFF
       PASS for ``cde``, ``cde_eco1``, ``cde_1100``, ``cde_lp``,
       ``cde_spare``, ``cde_eco2`` and ``cde_compact``, own checks on the
       seven layouts, parent reads of the seven sets of views, 149
       minutes), ``signoff run signoff/cde_compact.toml --record`` on the
       same layout before it (commit 1fbf217), and ``--release`` of the
       seven configurations on that build, each SIGNOFF PASS
       (``cde_compact``'s made again once its layout was finished,
       :doc:`r18_compact`). The rebuilt 1.0 to 1.4 DEFs equal those of
       release 1.4's build byte for byte.
     - The area-recovered derivative ``cde_compact``: ``cde_eco2``'s
       function with ``cde_spare``'s spare groups, synthesized and laid out
       anew at 1.0 GHz in a 211.356 × 124.200 um L (26,250 um², 80% of the
       earlier die), 44.06 mW (est.) on the workload. Not a drop-in: new
       outline and pin places, release 1.1's pin order.
   * - 1.6
     - ``d99e6d7``
     - ``bash .ci/run`` from a clean clone of ``d99e6d7`` alone on the machine
       (26 passed, 15.1 minutes), and ``make signoff THREADS=8`` from another
       clean clone of it (exit 0, 176 minutes beside the ``--release`` runs:
       SIGNOFF PASS for ``cde``, ``cde_eco1``, ``cde_1100``, ``cde_lp``,
       ``cde_spare`` and ``cde_eco2``, SIGNOFF OPEN for ``cde_compact`` with
       ``ir`` listed, 69 own checks passing on the seven layouts), ``--release``
       of the six signed-off configurations on that build, each SIGNOFF PASS,
       and ``signoff lock`` passing. The rebuilt 1.0 to 1.4 DEFs equal those of
       release 1.5's build byte for byte. ``signoff run
       signoff/cde_compact.toml --record`` on the same layout before it
       (commit ``b2e1531``) ended in SIGNOFF OPEN with ``ir`` open
       (:doc:`r19_supply`).
     - ``cde_compact`` with M9 straps of 0.48 um at 1.08 um, judged at every
       alignment of the parent's bump array and handed off as not signed off:
       2.51% and 2.53% (est.) at its worst alignments, listed in
       ``signoff/pending``. Same outline, signal pins, pin order and clock
       bound as release 1.5, whose layout stays buildable from ``d4b9113``.
       CI without the flow checks of the grade, ``cde_lp`` and
       ``cde_spare``. The grade misses 2.5% where a rail keeps three or four
       bumps, which the README and the integration notes list. After
       ``d99e6d7``, ``scripts/bump_sweep.py`` learned to tabulate existing
       runs and ``tools/README.rst`` gained the route margin's row; no built
       result changes with them. From ``4e919bf`` the sources of
       ``cde_compact`` hold the RTL's assertions off in scan shift and its
       bench has the ``scan_shift`` run, with the netlist and layout of the
       release (:doc:`r21_scan_shift`).

Release 1.5's ``cde_compact`` places copy A of the accumulator on the north
edge, copy B on the south edge turned upside down, and the high bank facing the
even low bank across the crossbar channel. It is not a drop-in, and the
integration notes (section Area-recovered derivative) give its outline, pins,
clocks and power.

Figures of the releases
-----------------------

Figures of release 1.6 come from ``signoff run signoff/cde_compact.toml
--record`` on the layout of commit ``b2e1531``, rebuilt by the release run,
and from the own checks in that run (:doc:`r19_supply`); release 1.5's
``cde_compact`` column, now superseded, stays in the tables below. Figures of
release 1.5 come from ``signoff run signoff/cde_compact.toml
--record`` on the layout of commit ``1fbf217`` and from the project's own checks
on that layout (:doc:`r18_compact`). Figures of release 1.4 come from ``signoff
run signoff/cde_spare.toml --record`` on the layout of commit ``14d8422`` and
``signoff run signoff/cde_eco2.toml --record`` on the layout of commit
``8211f4a``, with the own checks on those layouts (:doc:`r16_spare_cells`).
Figures of release 1.3 come from ``signoff run signoff/cde_lp.toml --record`` on
the layout of commit ``37e7c5a`` and the own checks on it
(:doc:`r15_power_recovery`). In each case the clean ``make signoff`` of the
release commit rebuilt the same layouts. Figures of the speed grade (release
1.2) come from the sign-off of ``cde_1100`` and the own checks in the release
run of commit ``49e9cde`` (:doc:`r14_speed_grade`). Those of release 1.1 come
from the sign-off of ``cde_eco1`` and the own checks in the release run of
commit ``dcbe4c8`` (:doc:`r13_release_1_1`), and those of release 1.0 from the
same run's sign-off of ``cde``. "est." marks a figure that rests on the SRAMs'
typical-only timing view or their power budget.

The grade's bench runs and the workload run that gives its power were simulated
with a core clock of 910 ps, not 909 ps. The testbench turns ``+period_ns`` into
a half period of ``clk``, and at 0.909 ns the simulator's time precision of 1 ps
rounds that half period of 454.5 ps to 455 ps. The power figure is therefore
that of a 1.099 GHz clock, and its activity-dependent part would be about 0.1%
(under 0.05 mW) higher at 909 ps. Timing analysis and the constraints use
909 ps.

Release 1.5's ``cde_compact``, superseded by release 1.6, had these figures
(``signoff run signoff/cde_compact.toml --record`` on the layout of commit
``1fbf217`` and the own checks on it, :doc:`r18_compact`), with the array of
bumps centred on the die. At its worst bump alignment it drops 2.62% on VDD
and 2.55% on VSS (:doc:`r19_supply`).

.. list-table:: Release 1.5 ``cde_compact``
   :header-rows: 1

   * - Target
     - Limit
     - Figure
   * - Setup at SS, 5% OCV, ``clk`` (est.) / ``reg_clk``
     - ≥ 0
     - +54.1 ps / met
   * - Hold SS / FF (est.)
     - ≥ 0
     - +25.9 / +9.5 ps
   * - Scan shift 100 MHz, setup / hold
     - ≥ 0
     - +704 / +9.5 ps
   * - Longest of 16 scan chains
     - ≤ 500 flops
     - 403
   * - Flops behind a clock gate
     - -
     - 97.4%
   * - Port budgets, port registers to mean clock
     - ≤ 50 ps
     - met, 45.0 ps
   * - Die area, L with empty notch
     - ≤ 32,874 um²
     - 26,250 um² (goal ≤ 26,300)
   * - Utilization, routed
     - 53% to start
     - 67.5% (own figure)
   * - SLVT share
     - ≤ 28% of cells
     - 8.3%
   * - Static IR drop VDD / VSS (est.)
     - ≤ 2.5%
     - 1.21 / 1.66%
   * - Power on the workload, TT (est.)
     - ≤ 48.0 mW from 1.3
     - 44.1 mW
   * - Cells synthesized, + spares
     - about 28,000
     - 27,469 + 422
   * - Slice registers within 1 um
     - ≥ 95% per column
     - 100%
   * - Read to operand, crossbar
     - ≤ 4 cycles, 1 stage
     - 2, 1
   * - Bench: runs, capture interval, FFT cycles
     - bit-exact, 2, ≤ 1,400
     - pass, 2, 1,109
   * - DRC and LVS
     - clean
     - clean
   * - Base layout kept (``frozen``)
     - no change
     - ports and pin order
   * - Mean arrival vs 1.1 at SS / FF, ``clk``, ``reg_clk``
     - ± 10 ps (1.5: ≤ +10 ps)
     - −5.7 / +8.6, −11.8 / −0.6 ps
   * - Spare reach
     - ≤ 30 um
     - 20.0 um

The README's targets table gives one short figure per cell. The checks behind
its rows are these.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Target
     - Check
   * - Setup, register clock, hold, scan shift, port budgets
     - sign-off
   * - Scan chains
     - ``make scan-check`` on the routed netlist
   * - Clock gating
     - ``scripts/gated_share.tcl``
   * - Outline and die area
     - floorplan check, sign-off goal
   * - Utilization, SLVT share
     - floorplan check
   * - Pin edges
     - floorplan check, sign-off ``frozen``
   * - Layers, IR drop, DRC and LVS, power
     - sign-off
   * - Spectrum read to lane operand register
     - RTL assertion in every bench run
   * - Rotation crossbar
     - RTL
   * - Slice registers within 1 um
     - ``scripts/check_slices.py``
   * - Capture interval, FFT cycles, bit-exact results
     - bench (``make lanes2`` for the other lane count of 1.0)
   * - Size
     - sign-off ``size``
   * - Layout kept against the base (ports, pins, pin order, outline, placement)
     - sign-off ``frozen``
   * - ECO cells added and resized, nets rerouted
     - sign-off goals
   * - Mean register arrival against release 1.1
     - ``scripts/clock_report.tcl`` on both layouts
   * - Spare reach
     - floorplan check, spare report

The limits not repeated in full in the README are these. Setup is judged at SS
with 5% OCV and 30 ps of uncertainty (at 1.1 GHz for release 1.2), the register
clock at 250 MHz with 100 ps, and hold at SS and FF with 8 ps. The port budgets
are 400 ps on the stream, 550 ps on the result port and 1.8 ns on the register
port, from the mean clock arrival. The outline is an L in a 1.7:1 box with a
notch a quarter of the width by two-fifths of the height. Pins stand on the
west edge for the stream and on the south edge for the result and register
ports. Signals may use M1 to M7, and M8 and M9 carry power. Each SRAM is budgeted
at 4 mW (4.4 mW at 1.1 GHz) in the IR drop. The planned size is about 28,000
cells, corrected from 48,000.

The figures that the README's short cells leave out are these.

* All layouts: the register clock meets setup within the core clock's figure,
  every one of the 16 chains shifts, the slice registers are within 1 um in all
  8 columns, signals use M2 to M7 with the supply pins on M8 and M9, both
  operands reach the lane operand register two cycles after their read, the
  crossbar is one registered stage, and sign-off judges 0 DRC markers on the
  windows that it samples and passes LVS.
* ``cde_compact``: outline 211.356 × 124.200 um (26,250 um² against the goal of
  26,300 um²), notch 52.866 × 49.680 um, empty. Its utilization of 67.5%
  routed is the derivative's own figure. Release 1.1's pin edges and order at
  new places, so the ports and pin order of release 1.1 are kept while the
  outline and pin places are new. SLVT 8.3% of 31,545 cells, leakage 0.97 mW,
  26 spare groups of 422 cells. The bench is the 12 runs of the ECO 2 bench and
  4 runs with the enable probes. Port registers stand 45.0 ps from the mean
  (limit 50). Its mean arrivals are bound only to be no later than release
  1.1's plus 10 ps.
* ``cde_eco2``: ``cde_spare``'s outline and base layers kept, with ECO wiring on
  M1 (via landings) to M7 and M8 and M9 unchanged. The 16 chains include the two
  used spare flops. SLVT 5.3% of 31,700 cells, 27,509 cells in the reference
  netlist (base and ECO logic), leakage 0.95 mW, 17 of the 422 spares used and
  405 free. Its arrivals are those of the corrected extraction
  (:doc:`r17_release_1_4_findings`).
* ``cde_spare``: release 1.1's outline kept, spare reach 26.9 um at worst (in
  the accumulator channel) and 24.9 um outside the channel, 26 groups of 422
  cells. SLVT 5.3% of 31,700 cells, leakage 0.95 mW. The bench is the 12 runs of
  ``cde_lp``'s bench.
* ``cde_lp``: each memory is clocked through its own gate, and every rail of
  every memory supply pin is joined. Input registers stand 30.1 ps ahead of the
  mean (limit 50). SLVT 5.3% of 31,125 cells, leakage 0.95 mW. The bench is the
  12 runs with the clock-edge check.
* ``cde_1100``: setup at a period of 909 ps, each SRAM at 4.4 mW in the drop,
  input registers 40.9 ps ahead of the mean (limit 45.5). SLVT 15.8% of 31,038
  cells, 27,799 cells in the grade's synthesized netlist, leakage 0.98 mW. The
  bench is the 12 runs of the grade's bench at 0.909 ns.
* ``cde_eco1``: release 1.0's outline kept, 236.412 × 139.050 um = 32,873 um²
  with a notch of 59.130 × 55.620 um, empty, and release 1.0's pins. Utilization
  54.2% routed. SLVT 4.8% of 32,523 cells, 28,519 cells in the patched reference
  netlist, 1,856 slice registers. The 1,109 FFT cycles run from the offset's
  last beat to its result at the port. The bench is 12 runs and the IFFT unit
  bench. The layout is kept with its 77 removed cells listed, and the ECO
  added 977 cells, resized none and rerouted 1,565 nets.
* ``cde``: 52.9% utilization at synthesis and 53.8% routed, no pin on the north
  or east edge or in the notch, SLVT 4.8% of 31,623 cells, 27,648 cells.
  Capture interval 2 at both lane counts. The bench is 12 runs and both unit
  benches.

What each release closed
------------------------

The items are grouped by the release that closed them.

Release 1.5
~~~~~~~~~~~

* Release 1.5 (:doc:`r18_compact`): the derivative ``cde_compact`` as a
  flow variant (``flow/cde_compact.mk``), its floorplan from three arrangements
  tried at global route (floorplan notes, section Compact derivative),
  signed off on the layout of commit ``1fbf217`` by ``signoff run --record``
  with its die-area and power goals met, and every own check passing.
  ``clk``'s mean register latency at FF, 2.1 ps over its bound on the earlier
  layout of commit ``3ceaffd``, is 156.9 ps against 158.3 ps: the memory
  branch heads that loaded the far end of the clock root's 80 um wire take a
  driver of their own beside the root. Its hold buffers fell from
  ``cde_spare``'s 756 to 444 (stream input 240 to 89, functional 425 to 88,
  memory 3 to 61), the scan class rose from 88 to 206.
* Design review rows A1 to A5 and the review of the chosen floorplan, C1 to
  C9, each with its covering run (``doc/design_review.rst``).
* Findings of the review of release 1.4 (:doc:`r17_release_1_4_findings`):
  the project's clock and ECO path reports time the flops behind a gate tied
  open; ECO 2's finish step reads the libraries before the layer resistances,
  so its extraction (and the drop-in figures of ``cde_eco2``) are corrected;
  ``cde_spare``'s hold buffers are traced class by class (``make hold-causes``);
  ECO 2's enable probes are armed at two lanes and in four states; the
  duplicate recipe is gone.

Release 1.4
~~~~~~~~~~~

* Release 1.4 (:doc:`r16_spare_cells`). The spare-cell base
  ``cde_spare``: 24 groups of 17 cells and two groups of 7 in the accumulator
  channel (``doc/floorplan.rst``, section Spare cells), placed fixed after
  global placement; the combinational spares and ties are kept from repair,
  the spare flops and gates are left to the tree builder. The floorplan
  check measures the reach (26.9 um worst against 30 um) and fails with group
  00 removed, as does the spare report (``make spare-group-removed``). Cost
  against ``cde_lp``: 575 more cells, 69 um² more cell area, 44.18 against
  44.01 mW (est.), setup +42.1 against +53.6 ps, hold +4.2 against +9.0 ps.
* ECO 2 (``STATUS.ENDED``, ``ID`` revision 2): specification
  (``doc/interface.rst``, ``doc/specification.rst``), RTL patch, and a bench
  patch written from the specification alone, apart from the RTL patch. The
  four wrong copies (set on BUSY rising, a clear winning over a set, no
  register reset, revision 1) fail the bench, and the three
  survivors of every release fail the enable probes
  (``make eco2-enable-checks``, run in CI), all seven as ``[[fault]]`` rows of
  ``signoff/cde_eco2.toml``. ``make eco2`` maps the change onto 17 spares by
  function and distance, edits the routed ``cde_spare`` database, routes the 34
  changed nets with every other net held, and splices their wiring back;
  sign-off ``frozen`` finds no base-layer, M8, M9, port, pin or outline change
  and the goals hold cells added, removed, moved and resized at 0 and nets
  rerouted at 34 (≤ 40). The equivalence checker proves the routed ECO
  netlist equal to the patched RTL. The changed nets and masks (M1 to M7,
  VIA12 to VIA67) are listed by ``make eco2-masks``, and the picture
  ``runs/r16_eco2.png`` marks the used spares.
* Findings of the review of release 1.3: the per-configuration Makefile
  rules are written once (``configuration_rules``, ``layout_rules``,
  ``memory_gate_rules``) and the released DEFs rebuild byte for byte; ``make
  signoff`` runs the six configurations one after another with each one's time
  and peak memory in ``build/signoff-times.txt``; the release run took 95.7
  minutes, peak 7.4 GB (:doc:`r16_spare_cells`, section Release run).
* Design review rows K1 to K5 of the spare cells and ECO 2 are covered
  (``doc/design_review.rst``, section Spare cells and metal-only ECO 2).

Release 1.3
~~~~~~~~~~~

* Release 1.3, the power-recovered layout ``cde_lp``
  (:doc:`r15_power_recovery`): ``eco/cde_lp_rtl.patch`` gates each
  memory's clock in the wrapper by the ``ce`` that drives its ``ce_in`` (the
  reset does not open the gate), and the layout is synthesized and laid out
  anew at 1.0 ns on release 1.0's floorplan with release 1.1's outline, pins
  and pin order (sign-off ``frozen``). The flow takes the memory gates' clock
  inputs off the tree before it is built, places each gate beside its
  memory's pin as an ICGx5 (edge at most 56 ps at SS) and taps it so that the
  memory keeps its lead, sizes again the tree buffers that the branches load,
  clocks the stream's input registers 30 ps ahead, pads the cells in global
  placement and gives each stacked memory a grid that joins every rail of its
  supply pins. Power on the workload fell from 58.66 to 44.01 mW (est.),
  under the goal of 48.0 mW, the memories' own from 19.90 to 5.53 mW. Hold
  buffers fell from 1,162 to 626 and those on the stream inputs from 546 to
  263. The mean register arrivals are within 7.0 ps of release 1.1's at SS and
  FF, so the layout is a drop-in. Review rows P1 to P4 are covered
  (``doc/design_review.rst``). No enable into a memory gate needed an SLVT gate
  or an earlier ``ce``, so no further RTL patch was made.
* ``cde_lp``'s bench is the locked bench with ECO 1's patch and
  ``eco/cde_lp_tb.patch``: the SRAM model counts each memory's clock edges and
  a run fails on a rising edge while ``ce_in`` is not 1, armed once the bench
  starts its activity accounting after the core reset and never in scan
  shift. The memory gate planted always open (``tests/faults/``) fails it on
  the RTL and on the routed netlist (``make lp-gate-open``), while the locked
  bench alone passes that fault. Sign-off's gate-level runs use the patched
  copy's memory model.
* Findings of the review of release 1.2: the interface specification states
  the ABORT scan's window as the bench checks it; the ECO record names its
  equivalence target without the tool's name; ``make clean`` empties ``build/``;
  ``make signoff`` reads the hand-off views of every release as a parent and
  fails when a read fails; the memory grid gaps of the released layouts are
  found and closed in ``cde_lp`` (``doc/floorplan.rst``, section Power grid); the
  grade's simulated period of 910 ps is stated here and in its record.

Release 1.2
~~~~~~~~~~~

* Release 1.2, the speed grade ``cde_1100`` (:doc:`r14_speed_grade`):
  release 1.1's function synthesized and laid out at 909 ps on release 1.0's
  floorplan, with release 1.1's outline, pins and pin order (sign-off
  ``frozen``) and its mean register arrivals within 4 ps at SS and FF, so it
  is a drop-in. The flow keeps release 1.0's LVT clock tree, clocks the
  stream's input registers and the spectrum banks ahead of the mean, gives
  SLVT clock gates to enables that come from a port, and pads hold by 2 ps in
  the ECO stage. Its hold buffers fell to 374 from release 1.0's 1,162, and
  those on the stream inputs to 40 from 546. No RTL change was needed.
* The grade's bench is the locked bench with ECO 1's patch and
  ``eco/cde_1100_tb.patch``, which places the ABORT scan by core cycle at any
  ratio of the clocks (review row G1). It gives the ECO 1 bench's positions
  and counts at 1.0 ns, passes all 12 runs at 0.909 ns and still fails on
  the wrong copies of the ECO 1 RTL that the ECO 1 bench caught.
* Releases 1.0, 1.1 and 1.2 stay buildable and signed off by
  ``signoff/cde.toml``, ``signoff/cde_eco1.toml`` and ``signoff/cde_1100.toml``.
  The flow's changes for the grade and for ``cde_lp`` are off at the settings
  of the earlier releases, and their rebuilt DEFs are the same byte for byte.
* Sign-off of the three configurations: coverage 99.9% of lines and 99.5%
  of branches; mutants 28 of 30 caught, 19 of 20 in control logic.
* Findings of the review of release 1.1: the equivalence targets are named
  by what they do (``make equivalence``, ``make eco1-equivalence``), the
  floorplan check requires its layout and chain paths, and CI runs the
  patched copy's workload at two lanes (``eco1_lanes2``).

Releases 1.0 and 1.1
~~~~~~~~~~~~~~~~~~~~

* Release 1.1 (ECO 1): the change is specified in ``doc/specification.rst``
  (section Input clipping) and ``doc/interface.rst``, reviewed against the
  requirements and the plan (``doc/design_review.rst``, section ECO 1), modelled
  in the reference model, and checked by the patched bench (``eco/``), whose 12
  runs catch a wrong bit order, a missed clear at START and a ``CLIPPED`` read
  while ``CORE_RESET`` is 1. ``make eco1`` edits the routed 1.0 database by
  script (``flow/eco1.tcl``, ``scripts/eco_patch.py``), and the equivalence
  checker proves the routed ECO netlist equal to the patched RTL.
* The specification, the reference model, the RTL at four lanes, the
  testbench and the unit benches. The RTL is frozen at commit ``dcb4ea5``, and
  the outline frozen with it is 236.412 × 139.050 um with a notch of
  59.130 × 55.620 um. The locked limits hold the synthesized netlist to 56,000
  cells (twice the corrected plan) and the die to 32,874 um².
* Every collision row of the interface specification has a bench check,
  including ABORT against the last result, an out-of-range START during a
  sweep and overlapping resets, and STATUS is read at every edge around the
  reset bounds.
* The floorplan check holds the pin-face strips of the spectrum banks.
* Hold buffers by class (:doc:`r09_hold_classes`), zero global-route
  overflow before detailed routing (:doc:`r10_overflow`), the hand-off
  views for both releases (``make views``, ``make eco1-views``), their
  parent-level read (``make parent-read``) and ``doc/integration.rst``.

Open at release 1.5
-------------------

These are the open items and estimates as stated at release 1.5. The README
keeps each one, shortened, with its record.

* ``cde_compact``'s mean ``clk`` latency at FF meets its bound by 1.4 ps only,
  and the fix that brought it there cost 89 hold buffers and 319 repair
  buffers against the earlier layout; the trials that passed the bound by
  more made the repair add 860 to 1,840 hold buffers at global route, since
  the odd low bank's clock, on the port's net, cannot follow the earlier
  input registers (:doc:`r18_compact`, section Clock bound). Its port
  registers stand 45.0 ps from the mean at SS against the limit of 50 ps.
* CI took 25.3 minutes on commit ``d4b9113``, over its 20-minute aim, while
  ``make signoff`` ran at eight threads beside it; it was not timed alone on
  that commit (21.6 minutes of checks alone on commit ``335585f``).
* The hand-off views of release 1.4's ``cde_eco2`` were written from a
  database without via resistance in the flow's extraction; a rebuild now
  writes them correctly, and the released DEF is unchanged.
* ``cde_compact``'s static drop (1.66% on VSS, est.) was analysed for one
  alignment of the parent's 50 um bump array; other alignments over the
  smaller die leave as few as 3 bumps on a rail and were not analysed
  (``doc/design_review.rst``, D2).
* ``cde_compact``'s global route has little margin: layouts that moved a few
  cells left one to five edges a track over at copy A's channel or the lane
  columns, and five of the clock trials stopped at the route gate with one
  to three edges over. Its scan class of hold buffers (206) comes from chain
  links between gated branches that part near the root.

* The spare gates are enabled by the reset of their clock, as every gate of
  the block is, not tied off as the plan first said: with the tie, sign-off's
  ``equiv`` left 18 spare flops undecided.
* The three survivors are caught only by the enable probes, which the
  flattened mutant runs cannot bind, so sign-off's mutant count stays 28 of
  30.
* Sign-off's equivalence check of ECO 2 compares the layout with the base's
  synthesized netlist carrying the same logic, and the equivalence checker
  proves the routed netlist against the patched RTL only with the two spare
  flops named as their registers (:doc:`r16_spare_cells`).

* ``cde_lp`` routes without overflow only with a site of padding on each side
  of every cell in global placement: without it one edge of the accumulator
  channel, at the pin faces of copy B, stayed a track over
  (:doc:`r15_power_recovery`).
* The released layouts keep their memory grids, in which 12 rails of the six
  stacked memories have no via (1.6% of a supply pin's rails on VDD, up to
  3.3% on VSS). The review of release 1.2 saw the IR analysis warn on them.
  The sign-off command installed here reports every shape connected and
  prints no such warning, and ``scripts/macro_grid_report.tcl`` fails on those
  layouts.
* The capture's input register and the write-data logic of ``u_spec_hi`` keep
  toggling on blocks whose rows are never written (1.5 mW of switching at
  ``u_spec_hi``'s pins). Gating them needs a further RTL change, which was not
  made.
* The bench's clock-edge check samples ``ce_in`` as it was before the edge,
  which holds while flop outputs settle after the memory clock net, as in
  both simulators and the gate-level runs of sign-off.

* The SRAMs have a typical-only timing view and no power model. Sign-off
  counts each memory at its Liberty power (about 2.8 mW) plus the 4 mW budget
  (4.4 mW for the grade), so power and IR drop are estimates and exceed the
  budget (``doc/integration.rst``, section Power and IR drop).
* The grade's input registers stand 40.9 ps ahead of the mean, against the
  45.45 ps that sign-off allows registers on port paths, and its route gate
  has little room in the accumulator channel: trials with other input leads
  stopped there with one or two edges over (:doc:`r14_speed_grade`).
* Sign-off's ``rtl`` check of the grade leaves 885 of 20,421 compare points
  to random simulation; the equivalence checker proves the placed and the
  routed netlists of the grade equal to its RTL.
* The ECO layout's hold slack at FF is +0.9 ps, on a new scan link. It meets
  the limit with no margin (:doc:`r12_eco1`).
* Sign-off's equivalence check of the ECO compares the layout with the 1.0
  netlist carrying the same patch, not with the patched RTL's own synthesis,
  against which 68 multiplier registers stayed undecided; the equivalence
  checker proves the routed netlist against the patched RTL instead.
* The ECO copies 928 cells of the patched netlist for about 20 new flops and
  their decode, so it adds more cells than a hand-made patch would.
* The patched bench runs at four lanes only, and no mutant of the draw lands
  on the new clip logic; four wrong copies of the patched RTL were caught
  instead.
* The DRC deck runs on windows that the sign-off command samples, 68 of 336.
* The floorplan check judges cells in the notch and at the keep-outs only on
  legalized layouts. The grade's global placement in CI leaves one inverter
  over the notch's blockage, which legalization moves out.
* The L outline rides on the OVERLAP layer, which the kit's technology LEF
  leaves undefined. With that LEF a parent's placer takes the bounding box as
  the footprint (``doc/integration.rst``, section Notch).
* The zero overflow of 1.0 is measured against a routing reserve of 0.1 on M3
  to M7, lowered from the platform's 0.25 (:doc:`r10_overflow`).
* About 550 hold buffers still delay the stream inputs of releases 1.0 and
  1.1 (:doc:`r09_hold_classes`); the grade has 40 and ``cde_lp`` 263, whose
  input lead is held to 30 ps by sign-off's port-register rule.
* The ABORT scan across the last result runs without input clipping, so the
  wrong RTL copy that keeps a clip event over ABORT passes the top bench at
  both periods and is caught by the FFT unit bench only.
* Three mutants survive without proof in sign-off's mutant runs of all
  releases: the IFFT top-row gate enable, the accumulator's ``fft_running``
  stuck at 1 and its ``read_pending_q`` stuck at 1 (:doc:`r07_mutants`).
  From release 1.4 the specification states their enabled cycles and ECO 2's
  enable probes catch all three; the benches of releases 1.0 to 1.3 do not.
* No hand-off view is committed, so the sign-off check ``rebuilt`` has nothing
  to compare; the views are rebuilt from the repository.

Building and checking in full
-----------------------------

Up to release 1.5 ``make ci`` ran the checks below. In release 1.6 the flow
checks of the grade, ``cde_lp`` and ``cde_spare`` leave it, while ``make
signoff`` still rebuilds and signs those configurations off.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Check
     - What it runs
   * - ``model``
     - the reference model's self-checks and the check that every generated file (expected results, FFT vectors, twiddle ROM) matches its generator
   * - ``bench``
     - ``signoff run signoff/cde.toml --only lock,design,bench,coverage,mutants``
   * - ``lanes2``
     - the workload run on a build with two lanes
   * - ``unit_accum``, ``unit_ifft``
     - the accumulator and FFT unit benches
   * - ``four_state``
     - the core-reset run in four-state simulation (no unknown control output after reset)
   * - ``flow``
     - synthesis, the layout flow through global placement, and the equivalence proof of the placed, scan-stitched netlist against the RTL
   * - ``placed``
     - ``scripts/check_placed.tcl``: unconstrained endpoints, constraints that match nothing, illegal macros, open supply pins
   * - ``early``
     - ``signoff run --early`` on the placed DEF
   * - ``floorplan``
     - ``scripts/check_floorplan.py`` on the placed DEF and the flow's settings (utilization, notch and keep-outs, pin sides, macros, chains, layers, SLVT share)
   * - ``scan``
     - scan shift of the placed netlist through all 16 chains
   * - ``gated``
     - the share of flops behind a clock gate
   * - ``eco1_bench``
     - ``signoff run signoff/cde_eco1.toml --only lock,design,bench`` on the patched copy
   * - ``eco1_unit_ifft``
     - the FFT unit bench of the patched copy
   * - ``eco1_lanes2``
     - the workload on the patched copy at two lanes
   * - ``grade_bench``
     - ``signoff run signoff/cde_1100.toml --only lock,design,bench`` on the grade's copy at 0.909 ns
   * - ``grade_lanes2``
     - the grade's workload at two lanes and 0.909 ns
   * - ``grade_flow``, ``grade_placed``, ``grade_early``, ``grade_floorplan``
     - the grade's synthesis, flow through global placement and equivalence proof, and the placed, early and floorplan checks on it
   * - ``lp_bench``
     - ``signoff run signoff/cde_lp.toml --only lock,design,bench`` on the power-recovered copy, with the clock-edge check
   * - ``lp_gate_open``
     - the bench on a copy of that RTL with the memory gate planted always open, which must fail on the clock-edge check
   * - ``lp_lanes2``
     - the power-recovered copy's workload at two lanes
   * - ``lp_flow``, ``lp_placed``, ``lp_early``, ``lp_floorplan``
     - ``cde_lp``'s synthesis, flow through global placement and equivalence proof, and the placed, early and floorplan checks on it
   * - ``spare_flow``, ``spare_placed``, ``spare_early``, ``spare_floorplan``
     - the same for the spare-cell base ``cde_spare``
   * - ``eco2_bench``
     - ``signoff run signoff/cde_eco2.toml --only lock,design,bench`` on ECO 2's patched copy
   * - ``eco2_enables``
     - the four runs of ECO 2's bench with the enable probes bound and armed (``make eco2-enable-checks``)
   * - ``compact_flow``, ``compact_placed``, ``compact_early``, ``compact_floorplan``
     - the area-recovered derivative's synthesis, flow through global placement and equivalence proof, and the placed, early and floorplan checks on it

``make signoff`` builds the releases (1.0 to 1.3, release 1.4's
spare-cell base and ECO 2, and the area-recovered derivative) and signs them off, one configuration after
another. It rebuilds the 1.0 layout to GDS and its hand-off views, runs the whole
sign-off (``signoff run signoff/cde.toml``) and the project's own checks on the
routed layout (floorplan and scan targets, slice columns, scan shift of the
routed netlist, the four-state reset run, the gated share and the clock
report). It then applies ECO 1 to that database (``make eco1``), builds its
views, runs ``signoff run signoff/cde_eco1.toml`` and the same own checks on the
ECO layout, with the patched bench and the equivalence proof of the routed ECO
netlist against the patched RTL. Last it synthesizes and lays out the grade
(``make grade-final``), builds its views, runs ``signoff run
signoff/cde_1100.toml`` and the own checks on its layout, with the equivalence
proof of its routed netlist. Then it does the same for ``cde_lp`` (``make
lp-final``, ``signoff run signoff/cde_lp.toml``), whose own checks add the
planted stuck-open memory gate on the RTL and the routed netlist (``make
lp-gate-open``) and the memory grid report. The spare-cell base follows in the
same way (``make spare-final``, ``signoff run signoff/cde_spare.toml``), with the
own checks of ``cde_lp`` and the spare report, the reach and the planted
missing group (``make spare-group-removed``). Last, ``make eco2`` makes ECO 2 on
the routed spare-cell base, and ``signoff run signoff/cde_eco2.toml`` and the
own checks (``make eco2-own-checks``: the same as the base's, the enable
probes, and the equivalence of the routed ECO netlist with the patched RTL)
judge it. Then ``make compact-final`` lays out the area-recovered derivative,
and ``signoff run signoff/cde_compact.toml`` and its own checks (``make
compact-own-checks``: those of the spare-cell base, the enable probes, and the
clock report against its bound of release 1.1's mean plus 10 ps) judge it.
The own checks of every layout end with the parent
read of its hand-off views, which fails the run when a read fails. Build
results go to ``build/``, which may be a link to a cache folder. Every layout
repeats exactly at the thread count of the release runs (``THREADS=8``). The
clean run of release 1.5 took 149 minutes for the seven configurations, the
peak memory 7.5 GB (``build/signoff-times.txt``).

Other targets: ``make eco`` redoes the ECO stage alone on the routed database,
``make views`` and ``make eco1-views`` build and check the hand-off views of each
release, ``make parent-read`` reads them as a parent would, ``make picture``
draws ``doc/layout.png`` from the final layout (``FLOW_VARIANT=eco1`` for the
ECO layout), and ``make eco1-picture`` draws the ECO record's picture
with the added cells marked. The grade's targets are ``make grade-TARGET``
(``grade-final``, ``grade-views``, ``grade-signoff``, ``grade-clock-report``,
``grade-hold-buffers`` and others), those of the power-recovered layout
``make lp-TARGET`` (``lp-final``, ``lp-views``, ``lp-signoff``, ``lp-clock-report``,
``lp-gate-open``, ``lp-picture`` and others) and those of the spare-cell base
``make spare-TARGET`` with the same names, as are the derivative's
``make compact-TARGET`` (and ``make trial-picture FLOW_VARIANT=NAME`` for the
picture of a trial arrangement). ECO 2's targets are ``eco2`` (the
metal-only edit), ``eco2-reference``, ``eco2-views``, ``eco2-parent-read``,
``eco2-clock-report``, ``eco2-routed-equivalence``, ``eco2-enable-checks``,
``eco2-masks``, ``eco2-picture`` (``runs/r16_eco2.png``), ``eco2-signoff``,
``eco2-own-checks``, and ``eco2-sources``, ``eco2-synth``, ``eco2-bench``,
``eco2-ci-bench``, ``eco2-lanes2`` and ``eco2-four-state`` on its patched copy.
The own checks of each layout are listed in the Makefile's variable
``NAME_CHECKS`` (``LP_CHECKS``, ``SPARE_CHECKS``, ``ECO2_CHECKS``), to
which a configuration can add its own. ``make hold-buffers`` counts a layout's
hold buffers by class, ``scripts/power_by_unit.py`` splits a sign-off power
report by unit and ``make clean`` empties ``build/``.

The project needs the ``signoff`` command, configured in ``signoff/cde.toml``,
``signoff/cde_eco1.toml``, ``signoff/cde_1100.toml``, ``signoff/cde_lp.toml``,
``signoff/cde_spare.toml``, ``signoff/cde_eco2.toml`` and
``signoff/cde_compact.toml`` with the locked limits in the ``.limits.toml`` file
of each, OpenROAD-flow-scripts with its ASAP7 platform at ``$FLOW_HOME``,
OpenROAD, Verilator, Python 3 with NumPy and pytest, KLayout's Python module for
the ECO picture, and the team's synthesis, place-and-route, simulation and
equivalence tools, which ``tools/`` names and describes (``tools/README.rst``).

The repository holds these folders.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Folder
     - Contents
   * - ``doc/``
     - specification, interface, floorplan, integration notes, design review
   * - ``rtl/``
     - SystemVerilog, one module per file (frozen at release 1.0)
   * - ``eco/``
     - the RTL and bench changes of ECO 1, the grade's bench change, the
       power-recovered layout's RTL and bench changes and those of ECO 2, as
       patches on ``rtl/`` and ``tb/``
   * - ``tb/``
     - testbench, unit benches, SRAM and clock-gate models
   * - ``model/``
     - Python reference model and the generators of the expected results
   * - ``tests/cases/``
     - test cases (parameters and generated expected results)
   * - ``tests/faults/``
     - planted faults that a check must catch
   * - ``constraints/``
     - SDC for the functional and scan-shift modes
   * - ``flow/``
     - layout flow settings and scripts
   * - ``scripts/``
     - own checks and reports
   * - ``signoff/``
     - sign-off configuration, locked limits, open items
   * - ``runs/``
     - run table and records
   * - ``tools/``
     - everything specific to the installed tools
