# Sokoto-CDE

Sokoto-CDE is the chromatic-dispersion estimator of one optical carrier in a
coherent DSP. It captures two 256-bin windows of the equalizer's block
spectrum one clock-tone spacing apart, forms their conjugate products in four
parallel lanes, accumulates them over a programmed number of blocks, takes a
256-point inverse FFT of the sums and reports the lag of the largest output
for each of 16 frequency offsets. It is a flat ASAP7 hard macro, `cde`, with
seven 64 × 256 SRAMs, closed at 1.0 GHz.

![layout](doc/layout.png)

**Status: release 1.0 (tag `v1.0`), signed off.** `make signoff` from a
clean checkout of commit `bd37e08` gave SIGNOFF PASS with the recorded figures
judged and the project's own checks passing, and `signoff run --release` on
that build gave SIGNOFF PASS (`runs/r11_release.rst`). The figures were
recorded from the same layout at commit `586ef09`. Later commits change only
documents and run records. See [what is closed and what is open](#status).

## Targets

Figures come from the release run of commit `bd37e08`
(`runs/r11_release.rst`) and the project's own checks on that layout, unless
the last column says otherwise. "est." marks a figure that rests on the SRAMs'
typical-only timing view or their power budget.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock 1.0 GHz, setup at SS with 5% OCV and 30 ps uncertainty | slack ≥ 0 | +41.8 ps (est.) | sign-off |
| Register clock 250 MHz, 100 ps uncertainty | slack ≥ 0 | met, within the figure above | sign-off |
| Hold at SS and FF, 8 ps uncertainty | slack ≥ 0 | +18.3 ps SS, +6.5 ps FF (est.) | sign-off |
| Scan shift mode at 100 MHz | slack ≥ 0 | setup +620 ps, hold +6.5 ps | sign-off |
| Full scan, chains of at most 500 flops | ≤ 500 | 16 chains, longest 399, all shift | `make scan-check` on the routed netlist |
| Clock gating throughout | | 97.4% of flops behind a clock gate | `scripts/gated_share.tcl` |
| Port budgets (stream 400 ps, result 550 ps, register 1.8 ns) | from the mean clock arrival | all met, port-register skew 11 ps | sign-off |
| L outline in a 1.7:1 box, notch ¼ of the width by ⅖ of the height | die area ≤ 32,874 um² | 236.412 × 139.050 um = 32,873 um², notch 59.130 × 55.620 um, empty | floorplan check, sign-off goal |
| Utilization to start | 53% | 52.9% at synthesis, 53.8% routed | floorplan check |
| Pin edges | stream west, result and register south | as required, none north, east or in the notch | floorplan check |
| Layers | signals M1 to M7, M8 and M9 power | signals M2 to M7, supply pins on M8 and M9 | sign-off |
| SLVT share | ≤ 28% of cells | 4.8% of 31,623 cells | floorplan check |
| Static IR drop per rail, each SRAM at 4 mW | ≤ 2.5% | VDD 0.99%, VSS 1.09% at modelled bumps (est.) | sign-off |
| Spectrum read to lane operand register | ≤ 4 cycles | 2 cycles, both operands | RTL assertion in every bench run |
| Rotation crossbar | one registered stage | one | RTL |
| Slice registers within 1 um of their sites after routing | ≥ 95% per column | 100% in all 8 columns (1,856 registers) | `scripts/check_slices.py` |
| Capture at block counts of six or more | one block in two | capture interval 2 at both lane counts | bench, `make lanes2` |
| Inverse FFT and peak search per offset | ≤ 1,400 cycles | 1,036 from start to result; 1,109 from the offset's last beat to its result at the port | unit bench, bench |
| Results bit-exact against the reference model | | 12 bench runs and both unit benches pass | bench |
| DRC and LVS | clean | 0 judged DRC markers on the sampled windows, LVS passes | sign-off |
| Global-route overflow before detailed routing | 0 | 0 edges (162 in r06's layout) | flow, `runs/r10_overflow.rst` |
| Size | about 28,000 cells (planned, corrected from 48,000) | 27,648 cells at four lanes | sign-off `size` |
| Power on the workload | | 58.6 mW at TT (est.) | sign-off |

## Status

Closed:

* The specification (`doc/specification.rst`, `doc/interface.rst`), the
  reference model, the RTL at four lanes, the testbench and the unit benches.
  The RTL is frozen at commit `dcb4ea5`, and the outline frozen with it is
  236.412 × 139.050 um with a notch of 59.130 × 55.620 um. The locked limits
  hold the synthesized netlist to 56,000 cells (twice the corrected plan) and
  the die to 32,874 um².
* The layout from synthesis to GDS, rebuilt by `make final`, with an ECO stage
  on the routed database (`flow/eco.tcl`, `make eco`) that reports what it
  changed; on the release layout it had nothing to repair.
* The flow stops before detailed routing when the last global route leaves an
  overflowed edge; the release layout has none (`runs/r10_overflow.rst`).
* Hold buffers by class (`runs/r09_hold_classes.rst`): scan links follow the
  clock tree's leaves, and met endpoints are no longer padded. The release
  layout has 1,162 hold buffers, against 2,463 in r06's layout.
* The hand-off views (`make views`: GDS, LEF abstract, Liberty at SS, TT and
  FF, netlist, SPEF, SDC), their parent-level read (`make parent-read`) and
  `doc/integration.rst`.
* Sign-off: SIGNOFF PASS with the recorded figures judged; coverage 99.9% of
  lines and 99.5% of branches; mutants 28 of 30 caught, 19 of 20 in control
  logic (`runs/r07_mutants.rst`).

Open, or resting on estimates:

* The SRAMs have a typical-only timing view and a power budget instead of a
  power model, so slack at the SRAM pins, power and IR drop are estimates.
* The DRC deck runs on windows that the sign-off command samples, 68 of 336
  in the recorded run.
* The L outline rides on the OVERLAP layer, which the kit's technology LEF
  leaves undefined. With that LEF a parent's placer drops the outline and
  takes the bounding box as the footprint; the routing obstructions already
  leave the notch free. A parent must read a technology LEF with the OVERLAP
  layer, or place only fixed blocks in the notch, as `doc/integration.rst`
  (section Notch) says.
* The zero overflow is measured against a routing reserve of 0.1 on M3 to M7,
  lowered from the platform's 0.25; at 0.15 two edges stayed one track over
  (`runs/r10_overflow.rst`).
* About 550 hold buffers still delay the stream inputs, whose register sits
  behind a clock gate that reaches it after the mean arrival; re-tapping the
  gate found no earlier clock net near it (`runs/r09_hold_classes.rst`).
* Three mutants survive without proof: the IFFT top-row gate enable, the
  accumulator's `fft_running` stuck at 1 and its `read_pending_q` stuck at 1.
  The equivalence checker gave no answer on them within its budget
  (`runs/r07_mutants.rst`).
* Three collision rows of the interface specification are unchecked by the
  bench: ABORT against the last result, an out-of-range START while a sweep
  runs, and overlapping resets. The bench reads STATUS every second cycle in
  the core-reset run, and checks memory access counts only on sweeps that run
  to their end.
* No hand-off view is committed, so the sign-off check `rebuilt` has nothing
  to compare; the views are rebuilt from the repository by `make views`.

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

A check that fails while its name is listed in `signoff/pending` is printed
as a listed miss with its reason; any other failure fails CI.

`make signoff` rebuilds the layout to GDS and the hand-off views, runs the
whole sign-off (`signoff run signoff/cde.toml`) and then the project's own
checks on the routed layout: floorplan and scan targets, slice columns, scan
shift of the routed netlist, the four-state reset run, the gated share and the
clock report. Build results go to `build/`, which may be a link to a cache
folder.

Other targets: `make eco` redoes the ECO stage alone on the routed database,
`make views` builds and checks the hand-off views, `make parent-read` reads
them as a parent would, and `make picture` draws `doc/layout.png` from the
final layout.

## Tools

The project needs the `signoff` command (the project's sign-off, configured
in `signoff/cde.toml` with the locked limits in `signoff/cde.limits.toml`),
OpenROAD-flow-scripts with its ASAP7 platform at `$FLOW_HOME`, OpenROAD,
Verilator, Python 3 with NumPy and pytest, and the team's synthesis,
place-and-route, simulation and equivalence tools, which `tools/` names and
describes (`tools/README.rst`).

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, floorplan, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench, unit benches, SRAM and clock-gate models |
| `model/` | Python reference model and the generators of the expected results |
| `tests/cases/` | test cases (parameters and generated expected results) |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | layout flow settings and scripts |
| `scripts/` | own checks and reports |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table and records |
| `tools/` | everything specific to the installed tools |
