# Sokoto-CDE

Sokoto-CDE is the chromatic-dispersion estimator of one optical carrier in a
coherent DSP. It captures two 256-bin windows of the equalizer's block
spectrum one clock-tone spacing apart, forms their conjugate products in four
parallel lanes, accumulates them over a programmed number of blocks, takes a
256-point inverse FFT of the sums and reports the lag of the largest output
for each of 16 frequency offsets. It is a flat ASAP7 hard macro, `cde`, with
seven 64 × 256 SRAMs, closed at 1.0 GHz, as the speed grade `cde_1100` at
1.1 GHz, as the power-recovered layout `cde_lp` at 1.0 GHz, whose
memories are clocked only in the cycles in which they are accessed, and as
that layout with spare cells, `cde_spare`, on which ECO 2 is made in metal
only as `cde_eco2`. The area-recovered derivative `cde_compact` lays out
`cde_eco2`'s function anew in an outline of 80% of that die.

![layout](doc/layout.png)

**Status: release 1.5, the area-recovered derivative `cde_compact`, signed
off.** `cde_compact` (`runs/r18_compact.rst`) carries `cde_eco2`'s function
with `cde_spare`'s spare groups in a 211.356 × 124.200 um outline (26,250 um²
against the goal of 26,300 um²), with copy A of the accumulator on the north
edge, copy B on the south edge turned upside down and the high bank facing
the even low bank across the crossbar channel, at 44.06 mW (est.) on the
workload. It is not a drop-in: the integration notes (section Area-recovered
derivative) give its outline, pins, clocks and power. Releases 1.0 to 1.4
stay buildable and signed off. The releases are named by commit in
`runs/releases.rst`; the repository carries no tags.

* Release 1.0: the layout of commit `bd37e08` (RTL frozen at `dcb4ea5`),
  signed off with `make signoff` and `signoff run --release`
  (`runs/r11_release.rst`).
* Release 1.1: commit `dcbe4c8`, release 1.0 with ECO 1, which adds the
  register `CLIPPED` and sets the revision in `ID` to 1
  (`runs/r12_eco1.rst`, `runs/r13_release_1_1.rst`).
* Release 1.2: commit `49e9cde`, the speed grade (`runs/r14_speed_grade.rst`).
* Release 1.3: commit `3b4c28a`, the power-recovered layout
  (`runs/r15_power_recovery.rst`).
* Release 1.4: commit `89ac3a3`, the spare-cell base and ECO 2. A
  clean `make ci` (of commit `8a9ad14`) and `make signoff THREADS=8` (95.7
  minutes) gave SIGNOFF PASS for the six
  configurations `cde`, `cde_eco1`, `cde_1100`, `cde_lp`, `cde_spare` and
  `cde_eco2` with the project's own checks passing on the six layouts, and
  `signoff run --release` gave SIGNOFF PASS for each
  (`runs/r16_spare_cells.rst`, `runs/releases.rst`).
* Release 1.5: commit `d4b9113`, the area-recovered derivative. `bash
  .ci/run` in a clean clone of that commit passed its 38 checks in 25.3
  minutes, and `make signoff THREADS=8` in another clean clone of it (149
  minutes) gave SIGNOFF PASS for the seven configurations `cde`,
  `cde_eco1`, `cde_1100`, `cde_lp`, `cde_spare`, `cde_eco2` and
  `cde_compact` with the project's own checks passing on the seven layouts,
  the DEFs of releases 1.0 to 1.4 equal to their reference builds byte for
  byte, and `signoff run --release` gave SIGNOFF PASS for each of the seven
  (`runs/r18_compact.rst`, `runs/releases.rst`).

See [what is closed and what is open](#status).

## Targets

Figures of release 1.5 come from `signoff run signoff/cde_compact.toml
--record` on the layout of commit `1fbf217` and from the project's own checks
on that layout (`runs/r18_compact.rst`); the clean `make signoff` of the
release commit rebuilt the same layout (`runs/releases.rst`). Figures of
release 1.4 come from `signoff run signoff/cde_spare.toml
--record` on the layout of commit `14d8422` and `signoff run
signoff/cde_eco2.toml --record` on the layout of commit `8211f4a`, and from
the project's own checks on those layouts (`runs/r16_spare_cells.rst`); the
clean `make signoff` of the release commit rebuilt the same two layouts
(`runs/releases.rst`). Figures of the power-recovered layout (release 1.3) come from `signoff run
signoff/cde_lp.toml --record` on the layout of commit `37e7c5a` and the
project's own checks on it (`runs/r15_power_recovery.rst`); the clean `make
signoff` of commit `3b4c28a` rebuilt the same layout (`runs/releases.rst`).
Figures of the speed grade (release 1.2) come from the sign-off of
`cde_1100` and the project's own checks in the release run of commit
`49e9cde` (`runs/r14_speed_grade.rst`, `runs/releases.rst`). Those of
the ECO 1 layout (release 1.1) come from the sign-off of `cde_eco1` and the
project's own checks in the release run of commit `dcbe4c8`
(`runs/r13_release_1_1.rst`), and those of release 1.0 from the same run's
sign-off of `cde`. "est." marks a figure that rests on the SRAMs'
typical-only timing view or their power budget.

The grade's bench runs and the workload run that gives its power were
simulated with a core clock of 910 ps, not 909 ps. The testbench turns
`+period_ns` into a half period of `clk`, and at 0.909 ns the simulator's
time precision of 1 ps rounds that half period of 454.5 ps to 455 ps. The
power figure is therefore that of a 1.099 GHz clock, and its
activity-dependent part would be about 0.1% (under 0.05 mW) higher at 909 ps.
Timing analysis and the constraints use 909 ps.

| Target | Limit | Release 1.5 `cde_compact` (area recovered) | Release 1.4 `cde_eco2` (ECO 2 in metal) | Release 1.4 base `cde_spare` | Release 1.3 (power) | Release 1.2 (1.1 GHz) | Release 1.1 | Release 1.0 | Run |
|---|---| --- | --- | --- | --- |---|---|---|---|
| Core clock 1.0 GHz (1.1 GHz for release 1.2), setup at SS with 5% OCV and 30 ps uncertainty | slack ≥ 0 | +54.1 ps (est.) | +42.1 ps (est.) | +42.1 ps (est.) | +53.6 ps (est.) | +25.0 ps at 909 ps (est.) | +29.8 ps (est.) | +41.8 ps (est.) | sign-off |
| Register clock 250 MHz, 100 ps uncertainty | slack ≥ 0 | met, within the figure above | met, within the figure above | met, within the figure above | met, within the figure above | met, within the figure above | met, within the figure above | met | sign-off |
| Hold at SS and FF, 8 ps uncertainty | slack ≥ 0 | +25.9 ps SS, +9.5 ps FF (est.) | +10.3 ps SS, +4.7 ps FF (est.) | +9.4 ps SS, +4.2 ps FF (est.) | +28.5 ps SS, +9.0 ps FF (est.) | +28.0 ps SS, +7.9 ps FF (est.) | +15.6 ps SS, +0.9 ps FF (est.) | +18.3 ps SS, +6.5 ps FF (est.) | sign-off |
| Scan shift mode at 100 MHz | slack ≥ 0 | setup +704 ps, hold +9.5 ps | setup +698 ps, hold +4.7 ps | setup +702 ps, hold +4.2 ps | setup +694 ps, hold +9.0 ps | setup +538 ps, hold +7.9 ps | setup +703 ps, hold +0.9 ps | setup +620 ps, hold +6.5 ps | sign-off |
| Full scan, chains of at most 500 flops | ≤ 500 | 16 chains, longest 403, all shift | 16 chains, longest 403, all shift, the two used spare flops included | 16 chains, longest 403, all shift | 16 chains, longest 400, all shift | 16 chains, longest 400, all shift | 16 chains, longest 415, all shift | 16 chains, longest 399, all shift | `make scan-check` on the routed netlist |
| Clock gating throughout | | 97.4% of flops behind a clock gate | 97.4% of flops behind a clock gate | 97.4% of flops behind a clock gate | 97.4% of flops behind a clock gate, each memory clocked through its own gate | 97.4% of flops behind a clock gate | 97.4% of flops behind a clock gate | 97.4% | `scripts/gated_share.tcl` |
| Port budgets (stream 400 ps, result 550 ps, register 1.8 ns) | from the mean clock arrival | all met, port registers 45.0 ps from the mean (limit 50) | all met, port registers 34.5 ps from the mean (limit 50) | all met, port registers 34.5 ps from the mean (limit 50) | all met, input registers 30.1 ps ahead of the mean (limit 50) | all met, input registers 40.9 ps ahead of the mean (limit 45.5) | all met, port-register skew 11 ps | all met, 11 ps | sign-off |
| L outline in a 1.7:1 box, notch ¼ of the width by ⅖ of the height | die area ≤ 32,874 um² | 211.356 × 124.200 um = 26,250 um² (goal ≤ 26,300), notch 52.866 × 49.680 um, empty | `cde_spare`'s outline and base layers, kept | release 1.1's outline, kept | release 1.1's outline, kept | release 1.1's outline, kept | 236.412 × 139.050 um = 32,873 um², notch 59.130 × 55.620 um, empty | the same outline | floorplan check, sign-off goal |
| Utilization to start | 53% | 67.5% routed, the derivative's own figure | outline kept, 54.0% routed | outline kept, 54.0% routed | outline kept, 53.8% routed | outline kept, 53.8% routed | outline of 1.0 kept, 54.2% routed | 52.9% at synthesis, 53.8% routed | floorplan check |
| Pin edges | stream west, result and register south | release 1.1's edges and order, new places | as in 1.1, pins and pin order unchanged | as in 1.1, pins and pin order unchanged | as in 1.1, pins and pin order unchanged | as in 1.1, pins and pin order unchanged | as in 1.0, pins unchanged | none north, east or in the notch | floorplan check, sign-off `frozen` |
| Layers | signals M1 to M7, M8 and M9 power | signals M2 to M7, supply pins on M8 and M9 | ECO wiring on M1 (via landings) to M7; M8 and M9 unchanged | signals M2 to M7, supply pins on M8 and M9 | signals M2 to M7, supply pins on M8 and M9 | signals M2 to M7, supply pins on M8 and M9 | signals M2 to M7, supply pins on M8 and M9 | the same | sign-off |
| SLVT share | ≤ 28% of cells | 8.3% of 31,545 cells | 5.3% of 31,700 cells | 5.3% of 31,700 cells | 5.3% of 31,125 cells | 15.8% of 31,038 cells | 4.8% of 32,523 cells | 4.8% of 31,623 cells | floorplan check |
| Static IR drop per rail, each SRAM at 4 mW (4.4 mW at 1.1 GHz) | ≤ 2.5% | VDD 1.21%, VSS 1.66% (est.) | VDD 1.06%, VSS 1.04% (est.) | VDD 1.06%, VSS 1.04% (est.) | VDD 0.91%, VSS 1.00% (est.), every rail of every memory supply pin joined | VDD 1.10%, VSS 1.37% (est.) | VDD 0.99%, VSS 1.09% (est.) | VDD 0.99%, VSS 1.09% (est.) | sign-off |
| Spectrum read to lane operand register | ≤ 4 cycles | 2 cycles, both operands | 2 cycles, both operands | 2 cycles, both operands | 2 cycles, both operands | 2 cycles, both operands | 2 cycles, both operands | 2 cycles | RTL assertion in every bench run |
| Rotation crossbar | one registered stage | one | one | one | one | one | one | one | RTL |
| Slice registers within 1 um of their sites after routing | ≥ 95% per column | 100% in all 8 columns | 100% in all 8 columns | 100% in all 8 columns | 100% in all 8 columns | 100% in all 8 columns | 100% in all 8 columns (1,856 registers) | 100% | `scripts/check_slices.py` |
| Capture at block counts of six or more | one block in two | capture interval 2 | capture interval 2 | capture interval 2 | capture interval 2 | capture interval 2 | capture interval 2 | interval 2 at both lane counts | bench (`make lanes2` for 1.0) |
| Inverse FFT and peak search per offset | ≤ 1,400 cycles | 1,109 | 1,109 | 1,109 | 1,109 | 1,109 | 1,109 from the offset's last beat to its result at the port | 1,109 | bench |
| Results bit-exact against the reference model | | 12 runs of the ECO 2 bench and 4 runs with the enable probes pass | 12 runs of the ECO 2 bench and 4 runs with the enable probes pass | 12 runs of `cde_lp`'s bench pass | 12 runs of the bench with the clock-edge check pass | 12 runs of the grade's bench at 0.909 ns pass | 12 bench runs and the IFFT unit bench pass | 12 runs and both unit benches pass | bench |
| DRC and LVS | clean | 0 judged DRC markers on the sampled windows, LVS passes | 0 judged DRC markers on the sampled windows, LVS passes | 0 judged DRC markers on the sampled windows, LVS passes | 0 judged DRC markers on the sampled windows, LVS passes | 0 judged DRC markers on the sampled windows, LVS passes | 0 judged DRC markers on the sampled windows, LVS passes | the same | sign-off |
| Size | about 28,000 cells (planned, corrected from 48,000) | 27,469 cells in the synthesized netlist, 422 spares added in layout | 27,509 cells in the reference netlist (base and ECO logic) | 27,493 cells in the synthesized netlist, 422 spares added in layout | 27,493 cells in the synthesized netlist | 27,799 cells in the grade's synthesized netlist | 28,519 cells in the patched reference netlist | 27,648 cells | sign-off `size` |
| Power on the workload | | 44.1 mW at TT (est.), leakage 0.97 mW; goal ≤ 48.0 mW | 44.2 mW at TT (est.), leakage 0.95 mW; goal ≤ 48.0 mW | 44.2 mW at TT (est.), leakage 0.95 mW; goal ≤ 48.0 mW | 44.0 mW at TT (est.), leakage 0.95 mW; goal ≤ 48.0 mW | 64.4 mW at TT (est.), leakage 0.98 mW | 58.7 mW at TT (est.) | 58.6 mW at TT (est.) | sign-off |
| ECO: layout kept (ports, pins, pin order, outline, placement) | no change | | no change; base layers, M8 and M9 also unchanged |  | |  | no change; 77 removed cells listed | | sign-off `frozen` |
| ECO: cells added, cells resized, nets rerouted | ≤ 1,050, 0, ≤ 1,700 (ECO 1); 0, 0, ≤ 40 (ECO 2) | | 0, 0, 34; 17 spare cells used |  | |  | 977, 0, 1,565 | | sign-off goals |
| Grade, power-recovered and spare layouts: outline, ports, pins and pin order of release 1.1 | no change | ports and pin order of release 1.1 kept; outline and pin places new | no change | no change | no change | no change | | | sign-off `frozen` |
| Grade, power-recovered and spare layouts: mean register arrival against release 1.1 at SS and FF | within 10 ps | `clk` −5.7 and +8.6 ps, `reg_clk` −11.8 and −0.6 ps (bound: no later than +10 ps) | `clk` +7.2 and +0.8 ps, `reg_clk` +4.1 and +3.1 ps (flow's extraction corrected, `runs/r17_release_1_4_findings.rst`) | `clk` +7.2 and +0.8 ps, `reg_clk` +2.7 and +2.4 ps | `clk` +7.0 and +6.1 ps, `reg_clk` +1.6 and +0.9 ps | `clk` +2.1 and −1.0 ps, `reg_clk` +3.5 and +3.9 ps | | | `scripts/clock_report.tcl` on both layouts |
| Spare cells: every row site within reach of a spare cell | ≤ 30 um | 20.0 um worst; 26 groups, 422 cells | 26.9 um; 17 of the 422 spares used, 405 free | 26.9 um worst (in the accumulator channel), 24.9 um outside it; 26 groups, 422 cells | | | | | floorplan check, spare report |

## Status

Closed:

* Release 1.5 (`runs/r18_compact.rst`): the derivative `cde_compact` as a
  flow variant (`flow/cde_compact.mk`), its floorplan from three arrangements
  tried at global route (floorplan notes, section Compact derivative),
  signed off on the layout of commit `1fbf217` by `signoff run --record`
  with its die-area and power goals met, and every own check passing.
  `clk`'s mean register latency at FF, 2.1 ps over its bound on the earlier
  layout of commit `3ceaffd`, is 156.9 ps against 158.3 ps: the memory
  branch heads that loaded the far end of the clock root's 80 um wire take a
  driver of their own beside the root. Its hold buffers fell from
  `cde_spare`'s 756 to 444 (stream input 240 to 89, functional 425 to 88,
  memory 3 to 61), the scan class rose from 88 to 206.
* Design review rows A1 to A5 and the review of the chosen floorplan, C1 to
  C9, each with its covering run (`doc/design_review.rst`).
* Findings of the review of release 1.4 (`runs/r17_release_1_4_findings.rst`):
  the project's clock and ECO path reports time the flops behind a gate tied
  open; ECO 2's finish step reads the libraries before the layer resistances,
  so its extraction (and the README's drop-in figures above) are corrected;
  `cde_spare`'s hold buffers are traced class by class (`make hold-causes`);
  ECO 2's enable probes are armed at two lanes and in four states; the
  duplicate recipe is gone.

* Release 1.4 (`runs/r16_spare_cells.rst`). The spare-cell base
  `cde_spare`: 24 groups of 17 cells and two groups of 7 in the accumulator
  channel (`doc/floorplan.rst`, section Spare cells), placed fixed after
  global placement; the combinational spares and ties are kept from repair,
  the spare flops and gates are left to the tree builder. The floorplan
  check measures the reach (26.9 um worst against 30 um) and fails with group
  00 removed, as does the spare report (`make spare-group-removed`). Cost
  against `cde_lp`: 575 more cells, 69 um² more cell area, 44.18 against
  44.01 mW (est.), setup +42.1 against +53.6 ps, hold +4.2 against +9.0 ps.
* ECO 2 (`STATUS.ENDED`, `ID` revision 2): specification
  (`doc/interface.rst`, `doc/specification.rst`), RTL patch, and a bench
  patch written from the specification alone, apart from the RTL patch. The four wrong copies (set on BUSY rising, a clear winning over
  a set, no register reset, revision 1) fail the bench, and the three
  survivors of every release fail the enable probes
  (`make eco2-enable-checks`, run in CI), all seven as `[[fault]]` rows of
  `signoff/cde_eco2.toml`. `make eco2` maps the change onto 17 spares by
  function and distance, edits the routed `cde_spare` database, routes the 34
  changed nets with every other net held, and splices their wiring back;
  sign-off `frozen` finds no base-layer, M8, M9, port, pin or outline change
  and the goals hold cells added, removed, moved and resized at 0 and nets
  rerouted at 34 (≤ 40). The equivalence checker proves the routed ECO
  netlist equal to the patched RTL. The changed nets and masks (M1 to M7,
  VIA12 to VIA67) are listed by `make eco2-masks`, and the picture
  `runs/r16_eco2.png` marks the used spares.
* Findings of the review of release 1.3: the per-configuration Makefile
  rules are written once (`configuration_rules`, `layout_rules`,
  `memory_gate_rules`) and the released DEFs rebuild byte for byte; `make
  signoff` runs the six configurations one after another with each one's time
  and peak memory in `build/signoff-times.txt`; the release run took 95.7
  minutes, peak 7.4 GB (`runs/r16_spare_cells.rst`, section Release run).
* Design review rows S1 to S5 of the spare cells and ECO 2 are covered
  (`doc/design_review.rst`, section Spare cells and metal-only ECO 2).

* Release 1.3, the power-recovered layout `cde_lp`
  (`runs/r15_power_recovery.rst`): `eco/cde_lp_rtl.patch` gates each
  memory's clock in the wrapper by the `ce` that drives its `ce_in` (the
  reset does not open the gate), and the layout is synthesized and laid out
  anew at 1.0 ns on release 1.0's floorplan with release 1.1's outline, pins
  and pin order (sign-off `frozen`). The flow takes the memory gates' clock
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
  (`doc/design_review.rst`). No enable into a memory gate needed an SLVT gate
  or an earlier `ce`, so no further RTL patch was made.
* `cde_lp`'s bench is the locked bench with ECO 1's patch and
  `eco/cde_lp_tb.patch`: the SRAM model counts each memory's clock edges and
  a run fails on a rising edge while `ce_in` is not 1, armed once the bench
  starts its activity accounting after the core reset and never in scan
  shift. The memory gate planted always open (`tests/faults/`) fails it on
  the RTL and on the routed netlist (`make lp-gate-open`), while the locked
  bench alone passes that fault. Sign-off's gate-level runs use the patched
  copy's memory model.
* Findings of the review of release 1.2: the interface specification states
  the ABORT scan's window as the bench checks it; the ECO record names its
  equivalence target without the tool's name; `make clean` empties `build/`;
  `make signoff` reads the hand-off views of every release as a parent and
  fails when a read fails; the memory grid gaps of the released layouts are
  found and closed in `cde_lp` (`doc/floorplan.rst`, section Power grid); the
  grade's simulated period of 910 ps is stated here and in its record.
* Release 1.2, the speed grade `cde_1100` (`runs/r14_speed_grade.rst`):
  release 1.1's function synthesized and laid out at 909 ps on release 1.0's
  floorplan, with release 1.1's outline, pins and pin order (sign-off
  `frozen`) and its mean register arrivals within 4 ps at SS and FF, so it
  is a drop-in. The flow keeps release 1.0's LVT clock tree, clocks the
  stream's input registers and the spectrum banks ahead of the mean, gives
  SLVT clock gates to enables that come from a port, and pads hold by 2 ps in
  the ECO stage. Its hold buffers fell to 374 from release 1.0's 1,162, and
  those on the stream inputs to 40 from 546. No RTL change was needed.
* The grade's bench is the locked bench with ECO 1's patch and
  `eco/cde_1100_tb.patch`, which places the ABORT scan by core cycle at any
  ratio of the clocks (review row G1). It gives the ECO 1 bench's positions
  and counts at 1.0 ns, passes all 12 runs at 0.909 ns and still fails on
  the wrong copies of the ECO 1 RTL that the ECO 1 bench caught.
* Release 1.1 (ECO 1): the change is specified in `doc/specification.rst`
  (section Input clipping) and `doc/interface.rst`, reviewed against the
  requirements and the plan (`doc/design_review.rst`, section ECO 1), modelled
  in the reference model, and checked by the patched bench (`eco/`), whose 12
  runs catch a wrong bit order, a missed clear at START and a `CLIPPED` read
  while `CORE_RESET` is 1. `make eco1` edits the routed 1.0 database by
  script (`flow/eco1.tcl`, `scripts/eco_patch.py`), and the equivalence
  checker proves the routed ECO netlist equal to the patched RTL.
* Releases 1.0, 1.1 and 1.2 stay buildable and signed off by
  `signoff/cde.toml`, `signoff/cde_eco1.toml` and `signoff/cde_1100.toml`.
  The flow's changes for the grade and for `cde_lp` are off at the settings
  of the earlier releases, and their rebuilt DEFs are the same byte for byte.
* The specification, the reference model, the RTL at four lanes, the
  testbench and the unit benches. The RTL is frozen at commit `dcb4ea5`, and
  the outline frozen with it is 236.412 × 139.050 um with a notch of
  59.130 × 55.620 um. The locked limits hold the synthesized netlist to 56,000
  cells (twice the corrected plan) and the die to 32,874 um².
* Every collision row of the interface specification has a bench check,
  including ABORT against the last result, an out-of-range START during a
  sweep and overlapping resets, and STATUS is read at every edge around the
  reset bounds.
* The floorplan check holds the pin-face strips of the spectrum banks.
* Hold buffers by class (`runs/r09_hold_classes.rst`), zero global-route
  overflow before detailed routing (`runs/r10_overflow.rst`), the hand-off
  views for both releases (`make views`, `make eco1-views`), their
  parent-level read (`make parent-read`) and `doc/integration.rst`.
* Sign-off of the three configurations: coverage 99.9% of lines and 99.5%
  of branches; mutants 28 of 30 caught, 19 of 20 in control logic.
* Findings of the review of release 1.1: the equivalence targets are named
  by what they do (`make equivalence`, `make eco1-equivalence`), the
  floorplan check requires its layout and chain paths, and CI runs the
  patched copy's workload at two lanes (`eco1_lanes2`).

Open, or resting on estimates:

* `cde_compact`'s mean `clk` latency at FF meets its bound by 1.4 ps only,
  and the fix that brought it there cost 89 hold buffers and 319 repair
  buffers against the earlier layout; the trials that passed the bound by
  more made the repair add 860 to 1,840 hold buffers at global route, since
  the odd low bank's clock, on the port's net, cannot follow the earlier
  input registers (`runs/r18_compact.rst`, section Clock bound). Its port
  registers stand 45.0 ps from the mean at SS against the limit of 50 ps.
* CI took 25.3 minutes on commit `d4b9113`, against the aim of 25, while
  `make signoff` ran at eight threads beside it; it was not timed alone on
  that commit (21.6 minutes of checks alone on commit `335585f`).
* The hand-off views of release 1.4's `cde_eco2` were written from a
  database without via resistance in the flow's extraction; a rebuild now
  writes them correctly, and the released DEF is unchanged.
* `cde_compact`'s static drop (1.66% on VSS, est.) was analysed for one
  alignment of the parent's 50 um bump array; other alignments over the
  smaller die leave as few as 3 bumps on a rail and were not analysed
  (`doc/design_review.rst`, D2).
* `cde_compact`'s global route has little margin: layouts that moved a few
  cells left one to five edges a track over at copy A's channel or the lane
  columns, and five of the clock trials stopped at the route gate with one
  to three edges over. Its scan class of hold buffers (206) comes from chain
  links between gated branches that part near the root.

* The spare gates are enabled by the reset of their clock, as every gate of
  the block is, not tied off as the plan first said: with the tie, sign-off's
  `equiv` left 18 spare flops undecided.
* The three survivors are caught only by the enable probes, which the
  flattened mutant runs cannot bind, so sign-off's mutant count stays 28 of
  30.
* Sign-off's equivalence check of ECO 2 compares the layout with the base's
  synthesized netlist carrying the same logic, and the equivalence checker
  proves the routed netlist against the patched RTL only with the two spare
  flops named as their registers (`runs/r16_spare_cells.rst`).

* `cde_lp` routes without overflow only with a site of padding on each side
  of every cell in global placement: without it one edge of the accumulator
  channel, at the pin faces of copy B, stayed a track over
  (`runs/r15_power_recovery.rst`).
* The released layouts keep their memory grids, in which 12 rails of the six
  stacked memories have no via (1.6% of a supply pin's rails on VDD, up to
  3.3% on VSS). The review of release 1.2 saw the IR analysis warn on them.
  The sign-off command installed here reports every shape connected and
  prints no such warning, and `scripts/macro_grid_report.tcl` fails on those
  layouts.
* The capture's input register and the write-data logic of `u_spec_hi` keep
  toggling on blocks whose rows are never written (1.5 mW of switching at
  `u_spec_hi`'s pins). Gating them needs a further RTL change, which was not
  made.
* The bench's clock-edge check samples `ce_in` as it was before the edge,
  which holds while flop outputs settle after the memory clock net, as in
  both simulators and the gate-level runs of sign-off.

* The SRAMs have a typical-only timing view and no power model. Sign-off
  counts each memory at its Liberty power (about 2.8 mW) plus the 4 mW budget
  (4.4 mW for the grade), so power and IR drop are estimates and exceed the
  budget (`doc/integration.rst`, section Power and IR drop).
* The grade's input registers stand 40.9 ps ahead of the mean, against the
  45.45 ps that sign-off allows registers on port paths, and its route gate
  has little room in the accumulator channel: trials with other input leads
  stopped there with one or two edges over (`runs/r14_speed_grade.rst`).
* Sign-off's `rtl` check of the grade leaves 885 of 20,421 compare points
  to random simulation; the equivalence checker proves the placed and the
  routed netlists of the grade equal to its RTL.
* The ECO layout's hold slack at FF is +0.9 ps, on a new scan link. It meets
  the limit with no margin (`runs/r12_eco1.rst`).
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
  the footprint (`doc/integration.rst`, section Notch).
* The zero overflow of 1.0 is measured against a routing reserve of 0.1 on M3
  to M7, lowered from the platform's 0.25 (`runs/r10_overflow.rst`).
* About 550 hold buffers still delay the stream inputs of releases 1.0 and
  1.1 (`runs/r09_hold_classes.rst`); the grade has 40 and `cde_lp` 263, whose
  input lead is held to 30 ps by sign-off's port-register rule.
* The ABORT scan across the last result runs without input clipping, so the
  wrong RTL copy that keeps a clip event over ABORT passes the top bench at
  both periods and is caught by the FFT unit bench only.
* Three mutants survive without proof in sign-off's mutant runs of all
  releases: the IFFT top-row gate enable, the accumulator's `fft_running`
  stuck at 1 and its `read_pending_q` stuck at 1 (`runs/r07_mutants.rst`).
  From release 1.4 the specification states their enabled cycles and ECO 2's
  enable probes catch all three; the benches of releases 1.0 to 1.3 do not.
* No hand-off view is committed, so the sign-off check `rebuilt` has nothing
  to compare; the views are rebuilt from the repository.

## Building and testing

The test command is `make ci`; `.ci/run` installs the Debian packages it needs
and calls it. It runs, and prints one line per check:

| Check | What it runs |
|---|---|
| `model` | the reference model's self-checks and the check that every generated file (expected results, FFT vectors, twiddle ROM) matches its generator |
| `bench` | `signoff run signoff/cde.toml --only lock,design,bench,coverage,mutants` |
| `lanes2` | the workload run on a build with two lanes |
| `unit_accum`, `unit_ifft` | the accumulator and FFT unit benches |
| `four_state` | the core-reset run in four-state simulation (no unknown control output after reset) |
| `flow` | synthesis, the layout flow through global placement, and the equivalence proof of the placed, scan-stitched netlist against the RTL |
| `placed` | `scripts/check_placed.tcl`: unconstrained endpoints, constraints that match nothing, illegal macros, open supply pins |
| `early` | `signoff run --early` on the placed DEF |
| `floorplan` | `scripts/check_floorplan.py` on the placed DEF and the flow's settings (utilization, notch and keep-outs, pin sides, macros, chains, layers, SLVT share) |
| `scan` | scan shift of the placed netlist through all 16 chains |
| `gated` | the share of flops behind a clock gate |
| `eco1_bench` | `signoff run signoff/cde_eco1.toml --only lock,design,bench` on the patched copy |
| `eco1_unit_ifft` | the FFT unit bench of the patched copy |
| `eco1_lanes2` | the workload on the patched copy at two lanes |
| `grade_bench` | `signoff run signoff/cde_1100.toml --only lock,design,bench` on the grade's copy at 0.909 ns |
| `grade_lanes2` | the grade's workload at two lanes and 0.909 ns |
| `grade_flow`, `grade_placed`, `grade_early`, `grade_floorplan` | the grade's synthesis, flow through global placement and equivalence proof, and the placed, early and floorplan checks on it |
| `lp_bench` | `signoff run signoff/cde_lp.toml --only lock,design,bench` on the power-recovered copy, with the clock-edge check |
| `lp_gate_open` | the bench on a copy of that RTL with the memory gate planted always open, which must fail on the clock-edge check |
| `lp_lanes2` | the power-recovered copy's workload at two lanes |
| `lp_flow`, `lp_placed`, `lp_early`, `lp_floorplan` | `cde_lp`'s synthesis, flow through global placement and equivalence proof, and the placed, early and floorplan checks on it |
| `spare_flow`, `spare_placed`, `spare_early`, `spare_floorplan` | the same for the spare-cell base `cde_spare` |
| `eco2_bench` | `signoff run signoff/cde_eco2.toml --only lock,design,bench` on ECO 2's patched copy |
| `eco2_enables` | the four runs of ECO 2's bench with the enable probes bound and armed (`make eco2-enable-checks`) |
| `compact_flow`, `compact_placed`, `compact_early`, `compact_floorplan` | the area-recovered derivative's synthesis, flow through global placement and equivalence proof, and the placed, early and floorplan checks on it |

A check that fails while its name is listed in `signoff/pending` is printed
as a listed miss with its reason; any other failure fails CI.

`make signoff` builds the releases (1.0 to 1.3, release 1.4's
spare-cell base and ECO 2, and the area-recovered derivative) and signs them off, one configuration after
another. It rebuilds the 1.0 layout to GDS and its hand-off views, runs the whole
sign-off (`signoff run signoff/cde.toml`) and the project's own checks on the
routed layout (floorplan and scan targets, slice columns, scan shift of the
routed netlist, the four-state reset run, the gated share and the clock
report). It then applies ECO 1 to that database (`make eco1`), builds its
views, runs `signoff run signoff/cde_eco1.toml` and the same own checks on the
ECO layout, with the patched bench and the equivalence proof of the routed ECO
netlist against the patched RTL. Last it synthesizes and lays out the grade
(`make grade-final`), builds its views, runs `signoff run
signoff/cde_1100.toml` and the own checks on its layout, with the equivalence
proof of its routed netlist. Then it does the same for `cde_lp` (`make
lp-final`, `signoff run signoff/cde_lp.toml`), whose own checks add the
planted stuck-open memory gate on the RTL and the routed netlist (`make
lp-gate-open`) and the memory grid report. The spare-cell base follows in the
same way (`make spare-final`, `signoff run signoff/cde_spare.toml`), with the
own checks of `cde_lp` and the spare report, the reach and the planted
missing group (`make spare-group-removed`). Last, `make eco2` makes ECO 2 on
the routed spare-cell base, and `signoff run signoff/cde_eco2.toml` and the
own checks (`make eco2-own-checks`: the same as the base's, the enable
probes, and the equivalence of the routed ECO netlist with the patched RTL)
judge it. Then `make compact-final` lays out the area-recovered derivative,
and `signoff run signoff/cde_compact.toml` and its own checks (`make
compact-own-checks`: those of the spare-cell base, the enable probes, and the
clock report against its bound of release 1.1's mean plus 10 ps) judge it.
The own checks of every layout end with the parent
read of its hand-off views, which fails the run when a read fails. Build
results go to `build/`, which may be a link to a cache folder. Every layout
repeats exactly at the thread count of the release runs (`THREADS=8`). The
clean run of release 1.5 took 149 minutes for the seven configurations, the
peak memory 7.5 GB (`build/signoff-times.txt`).

Other targets: `make eco` redoes the ECO stage alone on the routed database,
`make views` and `make eco1-views` build and check the hand-off views of each
release, `make parent-read` reads them as a parent would, `make picture`
draws `doc/layout.png` from the final layout (`FLOW_VARIANT=eco1` for the
ECO layout), and `make eco1-picture` draws the ECO record's picture
with the added cells marked. The grade's targets are `make grade-TARGET`
(`grade-final`, `grade-views`, `grade-signoff`, `grade-clock-report`,
`grade-hold-buffers` and others), those of the power-recovered layout
`make lp-TARGET` (`lp-final`, `lp-views`, `lp-signoff`, `lp-clock-report`,
`lp-gate-open`, `lp-picture` and others) and those of the spare-cell base
`make spare-TARGET` with the same names, as are the derivative's
`make compact-TARGET` (and `make trial-picture FLOW_VARIANT=NAME` for the
picture of a trial arrangement). ECO 2's targets are `eco2` (the
metal-only edit), `eco2-reference`, `eco2-views`, `eco2-parent-read`,
`eco2-clock-report`, `eco2-routed-equivalence`, `eco2-enable-checks`,
`eco2-masks`, `eco2-picture` (`runs/r16_eco2.png`), `eco2-signoff`,
`eco2-own-checks`, and `eco2-sources`, `eco2-synth`, `eco2-bench`,
`eco2-ci-bench`, `eco2-lanes2` and `eco2-four-state` on its patched copy.
The own checks of each layout are listed in the Makefile's variable
`NAME_CHECKS` (`LP_CHECKS`, `SPARE_CHECKS`, `ECO2_CHECKS`), to
which a configuration can add its own. `make hold-buffers` counts a layout's
hold buffers by class, `scripts/power_by_unit.py` splits a sign-off power
report by unit and `make clean` empties `build/`.

## Tools

The project needs the `signoff` command (the project's sign-off, configured
in `signoff/cde.toml`, `signoff/cde_eco1.toml`, `signoff/cde_1100.toml`,
`signoff/cde_lp.toml`, `signoff/cde_spare.toml`, `signoff/cde_eco2.toml` and `signoff/cde_compact.toml`
with the locked limits in the `.limits.toml` file of each),
OpenROAD-flow-scripts with its ASAP7 platform at `$FLOW_HOME`, OpenROAD,
Verilator, Python 3 with NumPy and pytest, KLayout's Python module for the
ECO picture, and the team's synthesis,
place-and-route, simulation and equivalence tools, which `tools/` names and
describes (`tools/README.rst`).

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, floorplan, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file (frozen at release 1.0) |
| `eco/` | the RTL and bench changes of ECO 1, the grade's bench change, the power-recovered layout's RTL and bench changes and those of ECO 2, as patches on `rtl/` and `tb/` |
| `tb/` | testbench, unit benches, SRAM and clock-gate models |
| `model/` | Python reference model and the generators of the expected results |
| `tests/cases/` | test cases (parameters and generated expected results) |
| `tests/faults/` | planted faults that a check must catch |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | layout flow settings and scripts |
| `scripts/` | own checks and reports |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table and records |
| `tools/` | everything specific to the installed tools |
