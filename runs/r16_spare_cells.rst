Spare-cell base cde_spare and ECO 2 in metal
============================================

The spare-cell base lays out ``cde_lp``'s function afresh (the frozen RTL with
ECO 1's and ``cde_lp``'s patches, synthesized at 1.0 ns) with the spare groups
of the floorplan notes (section Spare cells), in the flow variant
``cde_spare`` (``flow/cde_spare.mk``, ``flow/spares.tcl``). ECO 2 is an edit
of its routed database in metal and vias (``make eco2``). Figures that rest on
the SRAMs' typical view or their power budget are estimates.

Spare-cell base
---------------

``signoff run signoff/cde_spare.toml --record`` on the layout of commit
``14d8422`` gave SIGNOFF PASS, 29 checks passed. The layout was not changed by
a later commit. The own checks below were run on the same layout, rebuilt
in the release run (section Release run).

.. list-table:: Cost against cde_lp (sign-off of each, and the flow's reports)
   :header-rows: 1

   * - Figure
     - cde_lp
     - cde_spare
   * - cells of the routed layout, without fill and taps
     - 31,132
     - 31,707 (422 spares)
   * - standard-cell area (sign-off)
     - 5,009.2 um²
     - 5,078.5 um²
   * - utilization of the L-shaped core (floorplan check; sign-off's figure of the whole box)
     - 53.8% (48.7%)
     - 54.0% (48.9%)
   * - power on the workload at TT (goal ≤ 48.0 mW)
     - 44.01 mW (est.)
     - 44.18 mW (est.)
   * - leakage
     - 0.95 mW
     - 0.95 mW
   * - setup at SS, hold (worst corner)
     - +53.6 ps, +9.0 ps
     - +42.1 ps, +4.2 ps
   * - hold buffers (``make spare-hold-buffers``)
     - 626 (142 scan, 263 input, 221 functional)
     - 756 (88 scan, 3 memory, 240 input, 425 functional)
   * - global-route overflow
     - 0
     - 0
   * - mean register latency (midway) against release 1.1 at SS and FF
       (clock report of the release run)
     - ``clk`` +7.0 and +6.1 ps, ``reg_clk`` +1.6 and +0.9 ps
     - ``clk`` +7.2 and +0.8 ps, ``reg_clk`` +2.7 and +2.4 ps

The floorplan check finds all 26 groups complete (24 of 17 cells and two of 7
in the accumulator channel, 422 cells) and the worst row site 26.9 um from a
spare cell, at (141.939, 88.425) in the channel, against the 30 um reach; out
of the channel the worst is 24.9 um. Without group 00 the south-west corner
is 51.8 um away and the check fails, as does the spare report
(``make spare-group-removed``). The spare report passes with every spare
fixed, held by its group's ties and on its planned clock. The clock report of the release run puts the spare flops' late arrival at
−3.4 to +12.1 ps (``clk``) and −0.9 to −0.7 ps (``reg_clk``) from the
register means at SS, and at −6.5 to +10.9 ps and −0.1 to +0.3 ps at FF. The equivalence checker proves
the placed netlist equal to the RTL.

What failed on the way:

* The first places, taken at the sample farthest from those chosen, sat on
  the die's edges and put a channel group at the channel's mouth. The global
  route then left one edge over at (129.4, 74.7). Rounds that move each place
  to the middle of its samples cleared it.
* A chain that ended on a spare flop left the hand-off timing views without
  an arc from ``clk`` to ``scan_out[0]``. No chain ends on a spare flop now.
* With the spare gates' enables tied low, sign-off's ``equiv`` left 18 spare
  flops undecided and ``constrained`` found the 18 scan inputs behind them
  untimed. The gates are now enabled by the reset of their clock, as every
  gate of the block is, so the spare flops are reset like every other flop.
* The hold buffers rose from 626 to 756 in the functional class. The cause was
  not traced.

ECO 2
-----

``scripts/eco2_patch.py`` finds the nets that the change needs by their
function, in a random simulation of the routed netlist: the register reset,
the synchronized ``BUSY`` in both polarities, the STATUS write, the STATUS
address decode, the request, ``reg_we``, ``reg_wdata[12]`` and the ID read. It
maps the new logic onto 17 spares (the two flops and the gate of group 08 on
``reg_clk``, and cells of groups 08, 16 and 22, by distance) and re-ties the
gate's enable high. ``flow/eco2_edit.tcl`` moves 46 pins between nets,
``flow/eco2_route.tcl`` routes the 34 changed nets with every other net held
as special wiring (0 routing violations) and ``scripts/def_splice.py`` takes
their wiring back into the edited layout.

Sign-off of cde_eco2
~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/cde_eco2.toml --record`` on the layout of commit
``8211f4a`` (the layout of ``a12205b``, rebuilt: the same DEF, SHA-256
``450db7f5…``) gave SIGNOFF PASS, 30 checks passed (antenna, rebuilt, levels
and record not applicable), in 23 minutes with nothing else running::

    PASS  frozen       7 of 7 items passed   base_layers, ports, pins, pin_order, outline, M8, M9: 0 changes
    PASS  goals        9 of 9 items passed   cells added, removed, moved, resized 0 (at most 0); nets rerouted 34 (at most 40); 44.177 mW (at most 48)
    PASS  equiv        6 of 6 items passed   6182 of 6182 registers' next states proved equal to the synthesised netlist
    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  faults       7 of 7 items passed
    SIGNOFF PASS cde_eco2: 30 passed; not applicable: antenna, rebuilt, levels, record

The four wrong copies of the patched register interface each fail the bench:
ENDED set on BUSY rising ("ENDED reads 1 at reg_clk edge 50 with BUSY = 1"),
a clearing write winning over a set at the same edge ("ENDED written 0 reg_clk
cycles after the edge that sets it: ENDED reads 0"), ENDED kept through a
register reset and the revision left at 1 ("ID reads 0xcde10014, revision 1
instead of 2"). The three survivors each fail ``make eco2-enable-checks``,
the four runs of the bench with the enable probes bound and
``+enable_checks``, at the first window that the specification gives for
their enable ("between sweeps: the FFT top-row gate enabled in 188 of cycles
70 to 257, expected 0", and the same for the copy B select and the read-data
gate). On the patched copy as it is, all four probe runs pass. Sign-off's
``mutants`` still counts 28 of 30 and 19 of 20: its runs use the flattened
design, where the probes do not bind, and the extra bench with the probes
does not count at a release.

Timing before and after the ECO, sign-off's worst slack in each mode and
corner (ps):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - cde_spare setup
     - cde_eco2 setup
     - cde_spare hold
     - cde_eco2 hold
   * - func, SS
     - +42.1
     - +42.1
     - +9.4
     - +10.3
   * - func, TT
     - +172.8
     - +172.8
     - +7.3
     - +7.3
   * - func, FF
     - +226.6
     - +227.1
     - +4.2
     - +4.7
   * - shift, SS
     - +701.6
     - +698.5
     - +9.4
     - +10.3
   * - shift, TT
     - +791.9
     - +790.5
     - +7.3
     - +7.3
   * - shift, FF
     - +840.4
     - +839.5
     - +4.2
     - +4.7

The worst paths are the base's (a lane product at SS, ``scan_in[12]`` into
the core reset synchronizer for hold). The worst shift-mode setup path moved
from ``cmd_snapshot_q[5]`` to ``cmd_snapshot_q[7]`` of the register
interface, 3.1 ps less. Sign-off's mean register arrival is unchanged on
``clk`` (268.6 ps at SS, 149.9 ps at FF) and 1.5 and 0.8 ps later on
``reg_clk``, whose registers now include the two used spare flops. It clocks
``spare_g08_sdfhx1_0`` (``ENDED``) at 102.9 ps against a mean of 99.5 ps at
TT and 78.5 against 75.7 ps at FF. Power on the workload is 44.18 mW (est.),
as for the base.

The own checks of ``make eco2-signoff`` (``make eco2-own-checks``) passed on
the same layout, 11 of 11: floorplan (reach), scan shift of the routed
netlist through every chain, the two used spare flops included, the
four-state reset run, gated share, the clock report, the equivalence of the
routed netlist with the patched RTL, the parent read of the views, the enable
probes, the spare report (17 spares used, as listed by the patch) and the
memory gate and grid checks. The clock report gives the project's means
(midway latency) within 10 ps of release 1.1's (table in
:doc:`releases` for the release run). It finds no arrival for the two used
spare flops, behind the gate whose enable the ECO ties high: its timer takes
that gate for a constant (the arc from CLK to GCLK is disabled with ENA = 1
and SE = 0), while sign-off's timer clocks them as above. The report now
names them; before commit ``9561a22`` it printed them as an infinite range
and still passed.

``scripts/eco_paths.tcl`` on the flow's extraction: the paths into
``reg_rdata_q[4]``, ``[5]`` and ``[12]`` keep at least +699 ps of setup at SS
and +37.0 ps of hold at FF. It finds no path into the two spare flops, for
the reason above; sign-off ``slack`` times them (hold at FF +4.7 ps worst over
the whole layout).

Changed nets and masks
~~~~~~~~~~~~~~~~~~~~~~

``make eco2-masks`` (``scripts/net_layers.py``) lists the wiring of the 34
nets that the ECO routed, in the ECO layout and in the base. Fourteen are new
(``eco2_*``), thirteen are nets of the base that the edit joins or cuts (the
register reset ``_11537_``, the synchronized BUSY ``_11932_`` and its
complement ``_00047_``, the STATUS write ``_12060_``, the ID read
``_12040_``, ``reg_wdata[12]`` as ``net214``, STATUS ``_11931_``, the
request ``_11529_``, ``reg_we`` as ``net227``, and ``_11979_``,
``_11987_``, ``_12030_`` and ``net3118``), and seven are the tie nets of the
used groups and the outputs of the two spare flops::

    nets 34, of which new 14
    mask M1: 34 nets       mask VIA12: 34 nets
    mask M2: 34 nets       mask VIA23: 32 nets
    mask M3: 32 nets       mask VIA34: 32 nets
    mask M4: 32 nets       mask VIA45: 25 nets
    mask M5: 25 nets       mask VIA56: 17 nets
    mask M6: 17 nets       mask VIA67: 4 nets
    mask M7: 4 nets

So the ECO changes the masks of M1 to M7 and of VIA12 to VIA67, where M1
carries only the landing of a VIA12 on a cell pin; M8, M9, V78, V89 and every
base layer are unchanged (sign-off ``frozen``). The ECO's nets are longer than
the base's wiring of the same nets (``_00047_``: 27.8 um on M2 to M6 against
6.0 um on M2 and M3), since they route around every held net.

.. figure:: r16_eco2.png

   The routed ``cde_eco2`` (``make eco2-picture``): standard cells grey,
   macros blue, spare cells yellow, the 17 spares that ECO 2 uses red (groups
   08 and 16 at the south edge under ``u_reg_if``, group 22 north of them).

What went unchecked:

* The project's own timing reports (clock report, ECO path report) do not
  time the two used spare flops; only sign-off does.
* The flow's extraction of the ECO layout (``flow/eco2_finish.tcl``) gives
  ``clk`` arrivals about 6 ps earlier at SS than the flow's extraction of the
  base, with no clock net changed; sign-off's own extraction gives the same
  arrival on both. The cause was not traced.
* The enable probes are not armed in the two-lane and four-state runs of the
  patched copy.

Release run
-----------

A clean clone of commit ``8a9ad14`` with an empty ``build/`` ran ``.ci/run``
(``make ci``) with an empty ``HOME`` and only ``PATH`` in the environment:
34 checks passed in 23 minutes, while the own checks of ``cde_eco2`` and two
short timing probes ran beside it for about ten minutes. ``make signoff
THREADS=8`` then ran in the same clone. Three minutes into it, before any
step read them, the clone was moved forward to commit ``89ac3a3``, whose
changes after ``8a9ad14`` are the clock report's handling of a register
without an arrival and the ``eco2-masks`` target; no flow or layout file
differs. The run took 95.7 minutes, with nothing else on the machine but
one clock report of ``cde_spare`` in the working tree (four threads, under
three minutes) near its start, within the two hours that the review of
release 1.3 set. Each configuration ran
alone, one after another (``build/signoff-times.txt``)::

    base 830.51 s, peak 6107556 KB
    eco1 762.86 s, peak 6185968 KB
    grade 807.59 s, peak 7163288 KB
    lp 932.01 s, peak 7358836 KB
    spare 963.62 s, peak 7186472 KB
    eco2 1444.11 s, peak 6303664 KB

    SIGNOFF PASS cde: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cde_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS cde_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS cde_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS cde_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS cde_eco2: 31 passed; not applicable: antenna, rebuilt, levels

The peak is the largest resident set of one process in each configuration's
run (7.4 GB at most, of the machine's 47 GB). The own checks passed on all
six layouts: 7 on ``cde``, 8 on ``cde_eco1`` and ``cde_1100``, 10 on
``cde_lp``, 12 on ``cde_spare`` (with the spare report and the planted
missing group) and 11 on ``cde_eco2`` (with the enable probes and the spare
report), each with the parent read of its views (9 of 9 checks per set).
``cde_eco2``'s ``record`` was judged against the figures recorded from commit
``8211f4a``.

The rebuilt DEFs of releases 1.0 to 1.3 equal the reference builds byte for
byte (SHA-256 ``ccc393e3…``, ``222c3009…``, ``c1a81a3e…`` and
``7a0ffd5d…``), and those of ``cde_spare`` (``619a11cb…``) and
``cde_eco2`` (``450db7f5…``) equal the layouts that ``--record`` judged.

The project's clock report of the release run gives the mean register
latency (midway) against release 1.1's:

.. list-table::
   :header-rows: 1

   * - Layout
     - ``clk`` at SS and FF
     - ``reg_clk`` at SS and FF
   * - Release 1.1 (``cde_eco1``)
     - 260.3 and 148.3 ps
     - 139.8 and 73.5 ps
   * - ``cde_lp``
     - +7.0 and +6.1 ps
     - +1.6 and +0.9 ps
   * - ``cde_spare``
     - +7.2 and +0.8 ps
     - +2.7 and +2.4 ps
   * - ``cde_eco2``
     - +1.8 and −5.0 ps
     - +3.0 and +1.8 ps

Every figure is within the 10 ps of the plan. ``cde_eco2``'s differ from
``cde_spare``'s by up to 5.9 ps with no clock net changed, because the two
rest on different extractions (What went unchecked, above).

``signoff run --release`` of the six configurations on that build, two at a
time (``cde_spare`` with ``cde_eco2``, ``cde_lp`` with ``cde_1100``,
``cde`` with ``cde_eco1``), took 61 minutes, each run 15 to 24 minutes with
a peak of 7.5 GB at most::

    SIGNOFF PASS cde_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS cde_eco2: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS cde_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS cde_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS cde: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cde_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

At the release, where the extra bench with the enable probes does not count,
``cde_eco2``'s ``mutants`` still passes with 28 of 30, the three survivors
named, and its ``faults`` passes 7 of 7. ``signoff lock`` passes in the
working tree.
