Area-recovered derivative cde_compact
=====================================

The derivative lays out ``cde_eco2``'s function (release 1.1's RTL with ECO
1's, ``cde_lp``'s and ECO 2's patches, ``ID`` revision 2) afresh at 1.0 ns in
an outline of 460 rows by 3,914 sites, 124.200 × 211.356 um (26,250 um²),
with the spare groups of ``cde_spare``. The flow variant is ``cde_compact``
(``flow/cde_compact.mk``), the floorplan is in the floorplan notes (section
Compact derivative), and every run below used the netlist of ``make
compact-synth`` (27,469 cells, 4,210.5 um²). Figures that rest on the SRAMs'
typical view or their power budget are estimates.

Arrangements tried
------------------

Release 1.1's cluster with its 20 um channel fits against the notch only if
the high bank leaves the west, since a column holds two memories and the
region under the notch one. Three arrangements were laid out to global route,
each through the flow's placement, clock tree, repair and global route at the
settings of commit ``40bec7b`` (register pins in the crossbar channel,
release 1.1's LVT tree). The route gate makes one full route when the
incremental routes leave an edge over; the figure is that of the full route.
"Tree built" is the flow's setup report once the tree is built and before
repair; every trial had no failing setup endpoint after repair. The enables
are the worst slack into the memory gates at placement with an ideal clock.

.. list-table::
   :header-rows: 1

   * - Arrangement (variant)
     - Edges over
     - Where
     - Tree built, worst setup
     - Enables at placement
     - Picture
   * - high bank under the notch, release 1.1's cluster (``cde_compact_high``)
     - 10
     - the 26.6 um lane region between the low banks and the cluster, M2
     - −47.0 ps, 46 endpoints
     - 163.4 ps (``u_spec_hi``)
     - ``r18_cde_compact_high.png``
   * - copies aligned across a band, high bank under the notch
       (``cde_compact_aligned``)
     - 13
     - the crossbar column's wall in the lane region, M2 and M4
     - −58.2 ps, 73 endpoints
     - 152.3 ps (``u_spec_hi``)
     - ``r18_cde_compact_aligned.png``
   * - copies split between the rows, copy B the usual way up
       (``cde_compact_unturned``)
     - 3
     - the corner of ``u_acc_a1`` over the band, and the input strip
     - −214.4 ps, 131 endpoints
     - 184.8 ps (``u_spec_hi``), 260.8 ps (``u_acc_b0``)
     - ``r18_cde_compact_unturned.png``
   * - copies split, copy B turned, 20 um channel
       (``cde_compact_channel20``)
     - 5
     - copy A's channel where it opens on the band
     - −197.8 ps, 126 endpoints
     - 250.7 ps (``u_spec_lo_odd``)
     - ``r18_cde_compact_channel20.png``
   * - copies split, copy B turned, 22 um channel (``cde_compact``)
     - 0
     -
     - −52.3 ps, 38 endpoints
     - 237.7 ps (``u_spec_hi``), 433.3 ps (``u_acc_b1``)
     - ``r18_cde_compact.png``

The high bank under the notch leaves the lanes a region 26.6 um wide beside
the low banks, against 59 um in release 1.1, and its crossbar and operand
columns crowd M2 there. Opening the cluster by a band between the copies does
not widen that region. Splitting the copies between the north and south
edges gives the lanes the region between the low banks and copy A, 24.6 um
wide but open to the band, and puts the high bank beside the even low bank.
With copy B the usual way up, its read pins lie at the south edge and its data
crossed under the corner of ``u_acc_a1`` into copy A's channel, two to four
edges over there. Turned upside down, its pins face the band. Copy A's channel
at 20 um was a track over at one to five edges where it opens south, and at
22 um it routes clean.

On the way, columns of the lanes one and three um from the low banks' pin
faces crowded their escape (one edge over inside ``u_spec_lo_odd``'s pin
edge), and the lanes pressed into the band alone, six flops abreast or with
the partial column split in two, left 13 and 16 edges over at the walls of
those columns. Spreading the cells (a density of 0.52 or two sites of
padding) routed clean but more than doubled the hold buffers (1,205 and
1,713, of which 657 and 1,170 on the stream inputs).

Clock bound
-----------

The parent balances its tree to the block's mean register latency, which the
derivative may undercut but not pass by more than 10 ps of release 1.1's at SS
and FF. The clock report of the first routed layout (register pins in the
crossbar channel, release 1.1's LVT tree) failed the bound:

.. list-table:: Mean register latency (midway), clock report, ps
   :header-rows: 1

   * - Clock, corner
     - Release 1.1 (bound)
     - crossbar pins, LVT tree
     - copy B's channel, SLVT tree (chosen)
   * - ``clk``, SS
     - 260.3 (270.3)
     - 268.1
     - 256.6
   * - ``clk``, FF
     - 148.3 (158.3)
     - 160.1
     - 160.4
   * - ``reg_clk``, SS
     - 139.8 (149.8)
     - 182.8
     - 127.9
   * - ``reg_clk``, FF
     - 73.5 (83.5)
     - 102.6
     - 72.7

With the register pins in the crossbar channel, 18 of the register
interface's flops sat by the pins and the rest in the band 85 um away, so
``reg_clk``'s tree went up to the band and back with a level more than
release 1.1's. With the pins in copy B's channel, where the placer puts the
interface, the tree is local. The pins in the gap between the high bank and
copy B left the interface in copy B's channel all the same (177.9 ps
estimated at placement) and the global route one edge over. SLVT buffers
took ``clk`` 11.5 ps earlier at SS but not at FF, where the wire's delay,
which does not scale with the corner, weighs more: the derivative's tree
holds most flops a level deeper than release 1.1's (3,667 at eight cells
from the pin, against 1,033). Larger sink clusters (30 and 40), SLVT clock
gates, a small root buffer and clock wires estimated and routed on M5 or M6
left the fast corner's mean at 160 to 167 ps in the placed estimate, and a
trunk sized for the fast corner's mean chose the same cells. ``clk`` stays
2.1 ps over its bound at FF, listed in ``signoff/pending``.

Chosen layout
-------------

``signoff run signoff/cde_compact.toml --record`` on the layout of commit
``3ceaffd`` gave SIGNOFF PASS, 30 checks passed (antenna, rebuilt and levels
not applicable). The layout rebuilds the same to the byte at eight threads:
the DEF of ``make compact-final`` under the trial name ``cde_compact_slcb``
and under its own name have the same hash.

.. list-table:: Sign-off of cde_compact against cde_spare (est. where the SRAMs count)
   :header-rows: 1

   * - Figure
     - cde_spare (release 1.4)
     - cde_compact
   * - die (bounding box), goal ≤ 26,300 um²
     - 32,873 um²
     - 26,250 um²
   * - L-shaped core
     - 29,584 um²
     - 23,624 um²
   * - standard-cell area (sign-off)
     - 5,078.5 um²
     - 5,024.6 um²
   * - utilization of the L (floorplan check)
     - 54.0%
     - 67.4%
   * - setup at SS, functional
     - +42.1 ps (est.)
     - +29.7 ps (est.)
   * - hold, FF and SS
     - +4.2 and +9.4 ps (est.)
     - +9.6 and +24.8 ps (est.)
   * - scan shift, setup at SS and hold at FF
     - +702 and +4.2 ps
     - +705 and +9.6 ps
   * - port registers, farthest from the mean (limit 50 ps)
     - 34.5 ps
     - 44.8 ps
   * - clock slew at registers (limit 60 ps)
     - not recorded
     - 46.6 ps
   * - power on the workload at TT, goal ≤ 48.0 mW
     - 44.18 mW (est.)
     - 43.99 mW (est.)
   * - leakage
     - 0.95 mW
     - 0.96 mW
   * - static IR drop, VDD and VSS (limit 2.5%)
     - 1.06% and 1.04% (est.)
     - 1.20% and 1.77% (est.)
   * - SLVT share of the cells (limit 28%)
     - 5.3%
     - 5.7%
   * - DRC, LVS
     - 0 judged markers, passes
     - 0 judged markers on 58 sampled windows, passes
   * - wire length
     - 356,447 um
     - 380,190 um

The own checks of ``make compact-signoff`` (``make compact-own-checks``) on
the same layout: the floorplan check passes (the L, notch, pins in release
1.1's order, the arrangement, 16 chains of at most 403 flops, SLVT 5.7%,
every spare group complete, worst reach 20.0 um), as do the slice report
(100% of every column within 1 um), the scan shift of the routed netlist
through all 16 chains, the four-state reset run, the gated share (97.4%),
the equivalence of the routed netlist with the patched RTL, the parent read
with the derivative's outline and insertion delays (``clk`` 203.5 ps and
``reg_clk`` 80.5 ps at SS on the views, every port group within its budget),
the planted stuck-open memory gate on the RTL and the routed netlist, the
memory grid report, the spare report, its planted missing group, and ECO 2's
enable probes. The clock report fails on ``clk`` at FF (160.4 ps against the
bound of 158.3 ps), listed in ``signoff/pending``. The same report failed
``reg_clk`` by 33.0 ps at SS and 19.1 ps at FF on the first layout, so the
bound is seen to fail on a layout that misses it.

The sign-off's own clock arrivals agree with the clock report to within a
picosecond: ``clk`` 255.6 ps at SS and 160.3 ps at FF, ``reg_clk`` 126.5 and
72.1 ps.

Hold buffers and repair against cde_spare
-----------------------------------------

``make hold-buffers`` and ``scripts/hold_causes.tcl`` (``make hold-causes``)
on the chosen layout, against ``cde_spare`` traced the same way
(``runs/r17_release_1_4_findings.rst``):

.. list-table:: Hold buffers by class
   :header-rows: 1

   * - Class
     - cde_spare
     - cde_compact
     - Cause in cde_compact
   * - stream input
     - 240
     - 29
     - the input registers sit on the input strip and lead the mean as in
       ``cde_lp``; 27 buffers on port paths into the input gate's branch
   * - functional
     - 425
     - 110
     - branch pairs with 3 to 11 ps of nominal skew that the 5% derates make
       22 to 38 ps at FF: the accumulator's product and sum gates (17), the
       FFT's pipeline gates (25), the crossbar's select and data gates (12),
       the lanes' gates against the ungated tree (20)
   * - scan
     - 88
     - 208
     - chain links between flops of different gated branches, 3.7 ps of
       nominal skew and 30.1 ps checked, over 131 pairs of branches
   * - memory
     - 3
     - 8
     - write data of ``u_spec_lo_odd`` from the input registers, which lead
       its gate's branch by 32 ps
   * - all
     - 756
     - 355
     -

The stream-input class fell at its cause: the input registers stand beside
the stream pins, and their branch leads the mean as in ``cde_lp``, so the
ports' minimum delay of 0 needs few buffers. The functional class fell
because the lanes' products reach the accumulator within one band and the
crossbar sits beside the low banks, and the branches that remain part near
the root, where the derates count in full. The scan class rose: the restitch
orders each chain leaf by leaf by the slow corner's late arrival, and links
between gated leaves that part early in the tree still carry 26 to 30 ps of
derate. Ranking the leaves by the fast corner's early arrival
(``cde_compact_early``) changed the global route, which then left an edge
over, so it was not taken. Ordering the chains by where their branches part
is left for a later layout.

.. list-table:: Cells against cde_spare (routed layouts, without fill and taps)
   :header-rows: 1

   * - Figure
     - cde_spare
     - cde_compact
   * - cells
     - 31,700
     - 31,140
   * - from synthesis
     - 27,512
     - 27,412
   * - repair buffers (``rebuffer``, ``load_slew``)
     - 1,977
     - 2,064
   * - clock buffers
     - 640
     - 494
   * - hold buffers
     - 756
     - 355
   * - cells of synthesis upsized, and swapped in Vt
     - 1,017 and 1,350
     - 1,230 and 974

What failed or went unchecked
-----------------------------

* ``clk``'s mean latency at FF is 2.1 ps over release 1.1's plus 10 ps
  (section Clock bound). A parent that balances its tree to release 1.1's
  insertion delay at FF must allow 12.1 ps more on ``clk``.
* The global route has no margin to speak of: runs that moved a few cells
  (other pin places, other spare rows, another chain order) left one to five
  edges a track over at copy A's channel, the corner of ``u_acc_a1`` or the
  lane columns. The chosen settings route clean at four and eight threads.
* The scan class of hold buffers rose from 88 to 208 (section Hold buffers).
* The CI rehearsal of commit ``335585f`` (clean clone, empty HOME, ``bash
  .ci/run``) failed ``compact_placed``: the placed check allowed R0 and MY
  only and found copy B in R180 and MX. The check now takes the
  configuration's orientations (commit ``31f128d``), and the derivative's
  placed check passes in the same clone. The other 37 checks passed, in 21.6
  minutes of checks.
* The release run was made at commit ``31f128d`` (section Rebuild of the
  seven configurations), without ``make ci`` in the same clone; CI was
  rehearsed apart. Release 1.5 is not declared, since ``cde_compact`` keeps
  a listed miss.
* The arrangement trials ran at the settings of commit ``40bec7b``. The clock
  trials (register pins in the gap or in copy B's channel, SLVT buffers and
  gates, a small root buffer, larger sink clusters, clock wires estimated and
  routed on M5 or M6, the trunk sized for the fast corner) ran as variants
  between commits ``542bdf2`` and ``3ceaffd``; those not kept as variants
  are described here only. Only the chosen layout was signed off.

Rebuild of the seven configurations
-----------------------------------

A clean clone of commit ``31f128d`` (empty HOME, a copy of the lock beside it
for the later runs) ran ``make signoff THREADS=8``, which exited 0 in 153
minutes of configurations, slowed by the ``--release`` runs made beside it
(``build/signoff-times.txt``: base 885 s, eco1 791 s, grade 894 s, lp
892 s, spare 1,544 s, eco2 2,139 s, compact 2,033 s; peak 7.1 GB). Every
configuration gave SIGNOFF PASS: ``cde`` (28 checks), ``cde_eco1`` (29),
``cde_1100`` (29), ``cde_lp`` (29), ``cde_spare`` (30), ``cde_eco2`` (31)
and ``cde_compact`` (31, its record judged against the figures of commit
``3ceaffd``). The own checks passed on the six released layouts (56
checks) and on ``cde_compact`` (12), with ``compact_clocks`` a listed miss.

The rebuilt DEFs of releases 1.0 to 1.4 equal the reference builds byte for
byte (SHA-256 ``ccc393e3…``, ``222c3009…``, ``c1a81a3e…``, ``7a0ffd5d…``,
``619a11cb…`` and ``450db7f5…``), and ``cde_compact``'s equals the layout
that ``--record`` judged (MD5 ``01929236…``).

``signoff run --release`` on that build gave SIGNOFF PASS for ``cde``,
``cde_eco1``, ``cde_1100``, ``cde_lp``, ``cde_spare`` and ``cde_eco2``.
``signoff run signoff/cde_compact.toml --release`` on the same build gave
SIGNOFF PASS, 31 checks passed. The sign-off command does not judge the
clock bound, which the project's clock report holds, so the derivative's
listed miss stands beside that verdict.

