# Sokoto-CDE

Sokoto-CDE estimates the chromatic dispersion of one optical carrier in a coherent DSP.
It captures two 256-bin windows of the equalizer's block spectrum, one clock-tone
spacing apart, forms their conjugate products in four lanes, accumulates them over a
programmed number of blocks, and reports the lag of the largest output of a 256-point
inverse FFT for each of 16 frequency offsets. It is a flat ASAP7 hard macro, `cde`,
with seven 64 × 256 SRAMs at 1.0 GHz. Later releases lay it out as the 1.1 GHz grade
`cde_1100`, as `cde_lp` with each memory clocked only when accessed, as `cde_spare`
with spare cells, on which ECO 2 is made in metal as `cde_eco2`, and as `cde_compact`
in 80% of the die area.

![layout of cde_compact](doc/layout.png)

The picture shows `cde_compact` (standard cells coloured by unit, gates by the unit they
drive). Release 1.6 (commit `d99e6d7`) is the current release. It judges the static drop
of `cde_compact` at every alignment of the parent's bump array and gives it a layout with
denser M9 straps. Six configurations are signed off, and `cde_compact` is handed off as not
signed off, because at its worst alignment its drop is 2.51% on VDD and 2.53% on VSS
against 2.5% (`runs/r19_supply.rst`). Closed in 1.6: the drop of every layout judged at
its worst bump alignments, the grade's miss there listed, CI back within 20 minutes, the
README shortened with the history in `runs/releases.rst`, unique review ids, and release
1.5's paths, cells and repair buffers traced (`runs/r19_layout_reading.rst`).

Closed after the release: from commit `4e919bf` the sources of `cde_compact` hold the
RTL's assertions off in scan shift, and its bench has a scan shift run that fails without
that (`runs/r21_scan_shift.rst`). The netlist and layout are those of release 1.6. The
interface specification, the specification and the integration notes give the reset edges
and the cycle bounds of the clock crossings as the RTL has them, and the rules that were
missing (`runs/r20_interface_bounds.rst`). They also say that a core reset whose `rst_n`
falls within the last four `reg_clk` cycles before `CMD_BUSY` falls can leave the core's
answer as a command's outcome in place of `LOST`, a bound derived as the crossing bounds
were and not run by the bench.

## Targets

Each column names the commit of its layout and the run that measured it, either
`signoff run signoff/NAME.toml --record` on that layout or the release run of that
commit, and the clean `make signoff` of each release commit rebuilt the same layouts.
Timing, IR drop, power, cell count, DRC (on sampled windows), LVS and `frozen` are
sign-off's figures, and `runs/releases.rst` names the own check behind each other row.
Figures marked est. rest on the SRAMs' typical-only timing view or power budget. The
IR row gives each configuration's recorded alignment, and the row below it the worst
alignment of the parent's bump array, from the analysis configurations of
`signoff/bumps/`. The grade's bench and workload power ran at 910 ps, not 909 ps, for the
reason given in `runs/releases.rst`.

| Target | Limit | 1.6 `cde_compact` (b2e1531, --record), not signed off | 1.4 `cde_eco2` (8211f4a, --record) | 1.4 `cde_spare` (14d8422, --record) | 1.3 `cde_lp` (37e7c5a, --record) | 1.2 `cde_1100` (49e9cde, release run) | 1.1 `cde_eco1` (dcbe4c8, release run) | 1.0 `cde` (dcbe4c8, release run) |
|---|---|---|---|---|---|---|---|---|
| Setup at SS, 5% OCV, `clk` (est.) / `reg_clk` | ≥ 0 | +56.2 ps / met | +42.1 ps / met | +42.1 ps / met | +53.6 ps / met | +25.0 ps at 909 ps / met | +29.8 ps / met | +41.8 ps / met |
| Hold SS / FF (est.) | ≥ 0 | +25.9 / +9.5 ps | +10.3 / +4.7 ps | +9.4 / +4.2 ps | +28.5 / +9.0 ps | +28.0 / +7.9 ps | +15.6 / +0.9 ps | +18.3 / +6.5 ps |
| Scan shift 100 MHz, setup / hold | ≥ 0 | +704 / +9.5 ps | +698 / +4.7 ps | +702 / +4.2 ps | +694 / +9.0 ps | +538 / +7.9 ps | +703 / +0.9 ps | +620 / +6.5 ps |
| Longest of 16 scan chains | ≤ 500 flops | 403 | 403 | 403 | 400 | 400 | 415 | 399 |
| Flops behind a clock gate | | 97.4% | 97.4% | 97.4% | 97.4% | 97.4% | 97.4% | 97.4% |
| Port budgets, port registers to mean clock | ≤ 50 ps | met, 45.0 ps | met, 34.5 ps | met, 34.5 ps | met, 30.1 ps early | met, 40.9 ps early (≤ 45.5) | met, 11 ps skew | met, 11 ps skew |
| Die area, L with empty notch | ≤ 32,874 um² | 26,250 um² (goal ≤ 26,300) | 32,873 um² | 32,873 um² | 32,873 um² | 32,873 um² | 32,873 um² | 32,873 um² |
| Utilization, routed | 53% to start | 67.5% (own figure) | 54.0% | 54.0% | 53.8% | 53.8% | 54.2% | 53.8% |
| SLVT share | ≤ 28% of cells | 8.3% | 5.3% | 5.3% | 5.3% | 15.8% | 4.8% | 4.8% |
| Static IR drop VDD / VSS (est.), recorded alignment | ≤ 2.5% | 2.51 / 2.53%, open | 1.06 / 1.04% | 1.06 / 1.04% | 0.91 / 1.00% | 1.10 / 1.37% | 0.99 / 1.09% | 0.99 / 1.09% |
| Static IR drop at the worst bump alignment run | ≤ 2.5% | 2.51 / 2.53% (2 bumps) | not run | 2.12 / 2.33% (4 bumps) | not run | 2.57 / 3.23% (4 bumps), miss | not run | not run |
| Power on the workload, TT (est.) | ≤ 48.0 mW from 1.3 | 44.1 mW | 44.2 mW | 44.2 mW | 44.0 mW | 64.4 mW | 58.7 mW | 58.6 mW |
| Cells synthesized, + spares | about 28,000 | 27,469 + 422 | 27,509 | 27,493 + 422 | 27,493 | 27,799 | 28,519 | 27,648 |
| Slice registers within 1 um | ≥ 95% per column | 100% | 100% | 100% | 100% | 100% | 100% | 100% |
| Read to operand, crossbar | ≤ 4 cycles, 1 stage | 2, 1 | 2, 1 | 2, 1 | 2, 1 | 2, 1 | 2, 1 | 2, 1 |
| Bench: runs, capture interval, FFT cycles | bit-exact, 2, ≤ 1,400 | pass, 2, 1,109 | pass, 2, 1,109 | pass, 2, 1,109 | pass, 2, 1,109 | pass, 2, 1,109 | pass, 2, 1,109 | pass, 2, 1,109 |
| DRC and LVS | clean | clean | clean | clean | clean | clean | clean | clean |
| Base layout kept (`frozen`) | no change | ports and pin order | kept, base layers too | kept | kept | kept | kept, 77 cells removed | |
| ECO cells added, resized, nets rerouted | ≤ 1,050, 0, ≤ 1,700 (ECO 1), 0, 0, ≤ 40 (ECO 2) | | 0, 0, 34 | | | | 977, 0, 1,565 | |
| Mean arrival vs 1.1 at SS / FF, `clk`, `reg_clk` | ± 10 ps (1.5: ≤ +10 ps) | −5.5 / +8.7, −11.8 / −0.6 ps | +7.2 / +0.8, +4.1 / +3.1 ps | +7.2 / +0.8, +2.7 / +2.4 ps | +7.0 / +6.1, +1.6 / +0.9 ps | +2.1 / −1.0, +3.5 / +3.9 ps | | |
| Spare reach | ≤ 30 um | 20.0 um | 26.9 um | 26.9 um | | | | |

## Releases

* 1.0: `bd37e08`, `cde`, RTL frozen at `dcb4ea5` (`runs/r11_release.rst`)
* 1.1: `dcbe4c8`, `cde_eco1`, ECO 1 adds `CLIPPED` (`runs/r12_eco1.rst`, `runs/r13_release_1_1.rst`)
* 1.2: `49e9cde`, `cde_1100`, the speed grade (`runs/r14_speed_grade.rst`)
* 1.3: `3b4c28a`, `cde_lp`, the power-recovered layout (`runs/r15_power_recovery.rst`)
* 1.4: `89ac3a3`, `cde_spare` and `cde_eco2`, spare cells and `STATUS.ENDED` in metal (`runs/r16_spare_cells.rst`)
* 1.5: `d4b9113`, `cde_compact`, the area-recovered derivative (`runs/r18_compact.rst`)
* 1.6: `d99e6d7`, `cde_compact` with dense M9 straps, judged at every bump alignment and handed off as not signed off on its drop (`runs/r19_supply.rst`). Release 1.5's layout stays buildable from `d4b9113`. From `4e919bf` the sources of `cde_compact` also carry `eco/cde_compact_rtl.patch` (assertions held off in scan shift) and `eco/cde_compact_tb.patch` (the `scan_shift` run), with the same netlist and layout; the sources of releases 1.0 to 1.4 do not.

Each release is named by its commit, stays buildable from it and passed `signoff run
--release` for each configuration it signed off (release 1.6 hands `cde_compact` off as not signed off), and `runs/releases.rst` gives its run, what it closed and the figures of
superseded layouts. `cde_compact` is not a drop-in, and the integration notes (section
Area-recovered derivative) give its outline, pins, clocks and power.

## Open items

| Item | Record |
|---|---|
| `cde_compact` is not signed off: at its worst bump alignments (two bumps of a rail near y = 60 and 110 um) its drop is 2.51% on VDD and 2.53% on VSS (est.), listed in `signoff/pending`. The worst pins sit on a bottom rail with one via stack to M5 and on row ends beside the even low bank; the four grid changes that reached them or M8 moved the placement and left the global route an edge over. Every alignment run with three bumps or more of each rail meets 2.5% (2.44% at worst). | `runs/r19_supply.rst`, `doc/integration.rst` (Bump alignments) |
| The worst alignment is found by a rule (fewest bumps, then the farthest load) that missed the grade's worst by 0.38 points, so each layout was also run at other counts and at the offsets farthest from its worst pins. The compact's sweep of region corners ran 23 of its 60 corners (all with three bumps, 2.21% at worst) before it was stopped for time; the rest of each cell of offsets was not run. | `runs/r19_supply.rst`, `runs/r19_sweep_compact.txt` |
| The grade `cde_1100` (frozen) misses 2.5% where a rail keeps three or four bumps (up to 3.23% on VSS), and meets it with five or more (41.0% of offsets). `cde_spare` meets it at every alignment run (2.33% at worst); `cde_eco2` and releases 1.0, 1.1 and 1.3 were not run at other alignments. | `runs/r19_supply.rst`, `doc/integration.rst` (Bump alignments) |
| `cde_compact`'s `clk` latency at FF meets its bound by 1.3 ps and its port registers stand 43.3 ps from the mean at SS (limit 50). Its global route has 8 edges within one track of capacity. Ordering the scan chains by the clock tree's branches left the global route an edge over, so the scan class of hold buffers stays at 206. | `runs/r19_supply.rst`, `runs/r18_compact.rst` |
| No hand-off view is committed, so sign-off's `rebuilt` has nothing to compare. | `runs/r18_compact.rst` |
| The RTL assertions of releases 1.0 to 1.4 still fail in a scan shift, since only `cde_compact`'s sources carry the hold-off. Sign-off does not run `scan_shift`, because the bench already has its twelve runs, and no netlist runs it. | `runs/r21_scan_shift.rst` |
| `reg_reset` checks an access in the first cycle of a register reset, not in the second, which behaves alike. | `runs/r20_interface_bounds.rst` |
| Release 1.4's `cde_eco2` views came from a database without via resistance. A rebuild writes them correctly and the DEF is unchanged. | `runs/r17_release_1_4_findings.rst` |
| Spare gates are enabled by their clock's reset, because a tied-off enable left 18 spare flops undecided in `equiv`. ECO 2's `equiv` compares with the base's netlist carrying the same logic, and the equivalence checker proves the routed netlist only with the two spare flops named. | `runs/r16_spare_cells.rst` |
| Three mutants (FFT top-row enable, `fft_running`, `read_pending_q`) survive sign-off's mutant runs (28 of 30). ECO 2's enable probes catch them but cannot bind in the flattened runs, and the benches of 1.0 to 1.3 miss them. | `runs/r07_mutants.rst`, `runs/r16_spare_cells.rst` |
| `cde_lp` routes clean only with a site of padding beside every cell. Its capture input register and `u_spec_hi`'s write data toggle on unwritten blocks (1.5 mW), and its clock-edge check samples `ce_in` as it was before the edge. | `runs/r15_power_recovery.rst` |
| The memory grids of releases 1.0 to 1.2 leave 12 rails without a via, which `scripts/macro_grid_report.tcl` fails and sign-off does not report. The floorplan check judges the notch and keep-outs on legalized layouts only. | `runs/releases.rst` |
| The SRAMs have a typical-only timing view and no power model, so sign-off counts each at its Liberty power (about 2.8 mW) plus the 4 mW budget, and power and IR drop are estimates. The L rides on the OVERLAP layer, which the kit's technology LEF leaves undefined. | `doc/integration.rst`, Power and IR drop, Notch |
| The grade's input registers lead by 40.9 of 45.45 ps, and its route gate has little room (trials with other leads left one or two edges over). Sign-off's `rtl` check leaves 885 of 20,421 of its compare points to random simulation, and the equivalence checker proves its netlists. | `runs/r14_speed_grade.rst`, sign-off `rtl` of `cde_1100` |
| ECO 1's hold at FF is +0.9 ps, its `equiv` compares with the 1.0 netlist carrying the patch, and it copies 928 cells for about 20 flops. Its bench runs at four lanes only, no mutant lands on the clip logic, and the clip event kept over ABORT is caught by the FFT unit bench only. | `runs/r12_eco1.rst` |
| The DRC deck runs on 68 of 336 sampled windows. Release 1.0's zero overflow is measured with a routing reserve of 0.1 on M3 to M7. About 550 hold buffers delay the stream inputs of 1.0 and 1.1 (grade 40, `cde_lp` 263). | `runs/r11_release.rst`, `runs/r10_overflow.rst`, `runs/r09_hold_classes.rst` |

## Building and testing

The repository's test command is `make ci`, which `.ci/run` calls after installing the
Debian packages it needs. It prints one line per check. A failing check listed in
`signoff/pending` is printed as a listed miss with its reason, and any other failure
fails CI.

| Checks | What they run |
|---|---|
| `model` | the reference model's self-checks and the generated files against their generators |
| `bench`, `lanes2`, `unit_accum`, `unit_ifft`, `four_state` | `signoff run signoff/cde.toml --only lock,design,bench,coverage,mutants`, the workload at two lanes, the unit benches, the four-state reset run |
| `flow`, `placed`, `early`, `floorplan` | synthesis and the flow through global placement with the placed netlist's equivalence proof, then `scripts/check_placed.tcl`, `signoff run --early` and `scripts/check_floorplan.py` on the placed DEF |
| `scan`, `gated` | scan shift of the placed netlist through all 16 chains, the gated share |
| `eco1_*`, `grade_bench`, `grade_lanes2`, `lp_bench`, `lp_gate_open`, `lp_lanes2`, `eco2_*` | the benches of each patched copy, the always-open memory gate (which must fail) and ECO 2's enable probes |
| `compact_bench`, `compact_scan_shift`, `compact_scan_shift_lanes2`, `compact_scan_shift_unmended` | `cde_compact`'s sign-off bench, the scan shift run at four and two lanes, and the same run on its sources without the RTL patch, which must fail |
| `compact_flow`, `compact_placed`, `compact_early`, `compact_floorplan` | the four flow checks on `cde_compact` |
| `grade_flow` to `spare_floorplan` (12 checks) | the four flow checks on the grade, `cde_lp` and `cde_spare`, up to release 1.5 |

In release 1.6 the flow checks of the grade, `cde_lp` and `cde_spare` (`grade_flow`,
`grade_placed`, `grade_early`, `grade_floorplan`, `lp_flow`, `lp_placed`, `lp_early`,
`lp_floorplan`, `spare_flow`, `spare_placed`, `spare_early`, `spare_floorplan`) leave CI
to bring it within its 20-minute aim, and `make signoff` still rebuilds and signs those
configurations off. `cde` and `cde_compact` keep their flow, placed, early and
floorplan checks, and the placed equivalence proof and every bench stay. `bash .ci/run`
with an empty HOME, alone on the machine, passed the 26 checks in 15.1 minutes on a clean
clone of `d99e6d7`, and the 30 checks, with the compact's bench and scan shift runs, in
16.6 minutes on a clean clone of `48757f6`.

`make signoff` rebuilds the seven configurations one after another from a clean checkout
to GDS and hand-off views, and runs `signoff run signoff/NAME.toml` and the own checks
on each, ending with the parent read of its views. SIGNOFF PASS is the only signed-off
verdict. Results go to `build/`, and layouts repeat exactly at `THREADS=8`, at which
release 1.6 took 176 minutes beside its `--release` runs (`runs/r19_supply.rst`). The base layout uses plain targets (`make final`, `views`,
`picture`, `clock-report`, `hold-buffers`), the others a prefix (`make eco1`,
`eco1-signoff`, `grade-final`, `grade-signoff`, the same for `lp-`, `spare-` and
`compact-`, and `eco2`). `runs/releases.rst` lists them in full.

## Tools

The project needs the `signoff` command, configured in `signoff/NAME.toml` with the
locked limits in `signoff/NAME.limits.toml`, OpenROAD-flow-scripts with its ASAP7
platform at `$FLOW_HOME`, OpenROAD, Verilator, Python 3 with NumPy and pytest, and
KLayout's Python module. Synthesis, the router, the simulator and the equivalence
checker are the team's own tools, described in `tools/README.rst`.
