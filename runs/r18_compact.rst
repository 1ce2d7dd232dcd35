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
trunk sized for the fast corner's mean chose the same cells. At commit
``3ceaffd`` ``clk`` stayed 2.1 ps over its bound at FF, listed in
``signoff/pending``.

The branch heads at the far end of the root's wire
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A later reading of the tree at FF on the layout of commit ``3ceaffd`` (the
flow's extraction) found where the time goes. The port stands at x = 146.7 um
in copy B's channel and the tree's first branch at (124, 57), some 80 um of
M6 and M7 away over ``u_acc_b0``. The root's buffer takes 22.7 ps to see the
edge (the port's driver into 10 fF and three loads), 14.4 ps to pass it, and
its wire 18.9 ps more, with a 59 ps edge at the far end. That net ends in the
tree's own buffer (2.3 to 2.8 fF) and seven branch heads that the memory and
input steps of ``flow/post_cts.tcl`` hung on the tree pins nearest their
gates, the far end: 9.2 to 11.5 fF more. Every register waits for the wire's
resistance (1.63 kOhm) into that load. In release 1.1 the first branch lies
24 um from the port, and its first branch is reached at 32.8 ps, against
56.0 ps here; below the first branch the derivative's tree is 11 ps faster.

Trials from the chosen placement (commit ``83bc90f``), the tree step onwards,
in a trial worktree whose code is not kept; each that reached the route was
timed on the flow's extraction. "Hold at route" counts the buffers that the
repair at global route added (177 for the layout of ``3ceaffd``):

.. list-table:: Clock trials at FF, mean register latency of ``clk`` (bound 158.3 ps)
   :header-rows: 1

   * - Trial
     - ``clk`` at FF
     - Hold at route
     - Route gate
   * - layout of ``3ceaffd``
     - 160.4
     - 177
     - clean
   * - port at x = 133 um (placement estimate, 162.6 for ``3ceaffd``)
     - 159.6 est.
     - 
     - not routed; the register pins would have to leave copy B's channel
   * - the accumulator branch taken from the first branch's buffer
     - 164.1 est.
     - 
     - not routed: the load moved onto the long wire
   * - root's wire two and three times as wide
     - 160.6, 160.8
     - 246, 271
     - clean; the extraction's resistance did not change (1.63 against
       1.67 kOhm)
   * - every head on the root's net moved beside the root, sized again
     - 154.1
     - 1,227
     - clean
   * - the same where a head keeps its arrival within 3 ps, else left
     - 155.1
     - 1,259
     - clean
   * - the root's net offers the memory and input steps one tap, beside the
       root
     - 
     - 294
     - 3 edges over
   * - the same for the memory step alone
     - 
     - 783
     - 2 edges over
   * - all nine heads on a driver on the port's net
     - 
     - 
     - 2 edges over
   * - the seven heads of the root's net on a BUFx12f driver on the port's
       net
     - 153.3
     - 1,843
     - clean
   * - the five memory heads on such a driver, BUFx6f
     - 156.8
     - 270
     - clean
   * - the same with a BUFx8 driver
     - 
     - 281
     - 1 edge over
   * - the same, the input heads sized to keep their arrival
     - 153.9
     - 1,536
     - clean
   * - the five memory heads on a driver on the root's net
     - 155.3
     - 1,257
     - clean (BUFx16f), 1 edge over (BUFx12f)
   * - SLVT cells for every memory head
     - 159.0
     - 864
     - clean
   * - the BUFx6f driver with SLVT cells for every memory head
     - 157.9
     - 236
     - clean
   * - BUFx6f driver, the odd low bank's head in SLVT (chosen)
     - 156.9
     - 210
     - clean
   * - the same, both low banks' heads in SLVT
     - 156.6
     - 1,589
     - clean

The hold count follows one relation. The spectrum banks' heads hang on the
port's net itself, the earliest point of the tree, since the banks lead the
register mean by 90 ps; the input registers' gate hangs on the root's far
end and leads it by 30 ps; the odd low bank takes its write data straight
from the input registers. In the layout of ``3ceaffd`` that bank's gate led
the input gate by 32.0 ps (nominal skew at FF) and its 256 write-data pins
had 15.2 ps of hold slack at least, the input registers' D pins 9.8 ps. A
trial that makes the registers earlier moves the input gate with them, while
the bank's head, already the fastest cell of its list on the earliest net,
cannot follow, and any load added to the port's net makes it later still:
with 24 to 25 ps of skew left, the repair put 130 to 1,040 buffers on those
bits (``make hold-causes`` on the finished trials). Moving the input heads as well broke the port budgets' relation
instead (the input class rose to 214 to 474).

The chosen settings (``flow/cde_compact.mk``, code in ``flow/post_cts.tcl``):
a BUFx6f SLVT driver beside the root, on the port's net, takes the heads of
the four accumulator memories and the high bank off the root's wire; each is
sized again, from LVT and SLVT cells, for the arrival that keeps its lead on
the register mean; the input gates' heads stay at the far end, so that the
input registers move with the mean as the port budgets do; and the odd low
bank's head takes the SLVT cell of its size, against the driver's load on
the port's net. The relation above is then 24.7 ps and the memory class 61
buffers (section Hold buffers).

.. list-table:: Mean register latency (midway), clock report on the chosen layout, ps
   :header-rows: 1

   * - Clock, corner
     - Bound
     - Layout of ``3ceaffd``
     - Chosen layout (commit ``1fbf217``)
   * - ``clk``, SS
     - 270.3
     - 256.6
     - 254.6
   * - ``clk``, FF
     - 158.3
     - 160.4
     - 156.9
   * - ``reg_clk``, SS
     - 149.8
     - 127.9
     - 128.0
   * - ``reg_clk``, FF
     - 83.5
     - 72.7
     - 72.9

``clk`` meets its bound at FF by 1.4 ps, which is little: a layout that
moves the tree again should be read against it before anything else. The
wider trials that passed the bound by more all paid for it in hold buffers.

Chosen layout
-------------

``signoff run signoff/cde_compact.toml --record`` on the layout of commit
``1fbf217`` (the branch-head driver of section Clock bound) gave SIGNOFF
PASS, 30 checks passed (antenna, rebuilt, levels and record not applicable).
The layout of commit ``3ceaffd`` had passed the same way before it; its
figures stand in the second column where they differ. The layout rebuilds
the same to the byte: the flow's DEF of the trial at seven threads and of
``make compact-final`` at eight, made twice, have the same hash
(``53b185ae…``; the exported ``build/cde/final_cde_compact/cde.def``,
``0ff28397…``).

.. list-table:: Sign-off of cde_compact against cde_spare (est. where the SRAMs count)
   :header-rows: 1

   * - Figure
     - cde_spare (release 1.4)
     - cde_compact, commit ``3ceaffd``
     - cde_compact, commit ``1fbf217`` (chosen)
   * - die (bounding box), goal ≤ 26,300 um²
     - 32,873 um²
     - 26,250 um²
     - 26,250 um²
   * - L-shaped core
     - 29,584 um²
     - 23,624 um²
     - 23,624 um²
   * - standard-cell area (sign-off)
     - 5,078.5 um²
     - 5,024.6 um²
     - 5,049.6 um²
   * - utilization of the L (floorplan check)
     - 54.0%
     - 67.4%
     - 67.5%
   * - setup at SS, functional
     - +42.1 ps (est.)
     - +29.7 ps (est.)
     - +54.1 ps (est.)
   * - hold, FF and SS
     - +4.2 and +9.4 ps (est.)
     - +9.6 and +24.8 ps (est.)
     - +9.5 and +25.9 ps (est.)
   * - scan shift, setup at SS and hold at FF
     - +702 and +4.2 ps
     - +705 and +9.6 ps
     - +704 and +9.5 ps
   * - port registers, farthest from the mean (limit 50 ps)
     - 34.5 ps
     - 44.8 ps
     - 45.0 ps
   * - clock slew at registers (limit 60 ps)
     - not recorded
     - 46.6 ps
     - 45.3 ps
   * - power on the workload at TT, goal ≤ 48.0 mW
     - 44.18 mW (est.)
     - 43.99 mW (est.)
     - 44.06 mW (est.)
   * - leakage
     - 0.95 mW
     - 0.96 mW
     - 0.97 mW
   * - static IR drop, VDD and VSS (limit 2.5%)
     - 1.06% and 1.04% (est.)
     - 1.20% and 1.77% (est.)
     - 1.21% and 1.66% (est.)
   * - SLVT share of the cells (limit 28%)
     - 5.3%
     - 5.7%
     - 8.3%
   * - DRC, LVS
     - 0 judged markers, passes
     - 0 judged markers on 58 sampled windows, passes
     - 0 judged markers on 58 sampled windows, passes
   * - wire length
     - 356,447 um
     - 380,190 um
     - 380,712 um

The own checks of ``make compact-signoff`` (``make compact-own-checks``) on
the layout of commit ``1fbf217``, 13 of 13 passed: the floorplan check
passes (the L, notch, pins in release 1.1's order, the arrangement, 16
chains of at most 403 flops, SLVT 8.3%, every spare group complete, worst
reach 20.0 um), as do the slice report
(100% of every column within 1 um), the scan shift of the routed netlist
through all 16 chains, the four-state reset run, the gated share (97.4%),
the equivalence of the routed netlist with the patched RTL, the parent read
with the derivative's outline and insertion delays (``clk`` 198.0 ps and
``reg_clk`` 80.6 ps at SS on the views, every port group within its budget),
the planted stuck-open memory gate on the RTL and the routed netlist, the
memory grid report, the spare report, its planted missing group, ECO 2's
enable probes, and the clock report with its bound (``clk`` 254.6 ps at SS
and 156.9 ps at FF). On the layout of commit ``3ceaffd`` the clock report
failed ``clk`` at FF (160.4 ps against 158.3 ps), and on the first layout
``reg_clk`` by 33.0 ps at SS and 19.1 ps at FF, so the bound is seen to fail
on a layout that misses it.

On the layout of commit ``3ceaffd`` the sign-off's own clock arrivals agreed
with the clock report to within a picosecond (``clk`` 255.6 ps at SS and
160.3 ps at FF). On the chosen layout the sign-off's port-skew check counts
from a mean arrival of 254.2 ps at SS and 157.1 ps at FF, against the
report's register means of 254.6 and 156.9 ps; the arrivals were not
compared register by register again.

Hold buffers and repair against cde_spare
-----------------------------------------

``make hold-buffers`` and ``scripts/hold_causes.tcl`` (``make hold-causes``)
on the layout of commit ``3ceaffd`` and on the chosen layout (commit
``1fbf217``), against ``cde_spare`` traced the same way
(``runs/r17_release_1_4_findings.rst``):

.. list-table:: Hold buffers by class
   :header-rows: 1

   * - Class
     - cde_spare
     - ``3ceaffd``
     - chosen
     - Cause in cde_compact
   * - stream input
     - 240
     - 29
     - 89
     - the input registers sit on the input strip and lead the mean as in
       ``cde_lp``; 27 buffers (87 in the chosen layout) on port paths into
       the input gate's branch, whose registers moved with the earlier mean
       by less than the port budgets did
   * - functional
     - 425
     - 110
     - 88
     - branch pairs with 3 to 11 ps of nominal skew that the 5% derates make
       22 to 38 ps at FF: the accumulator's product and sum gates (17), the
       FFT's pipeline gates (25), the crossbar's select and data gates (12),
       the lanes' gates against the ungated tree (20); in the chosen layout
       the largest chains are the same pairs (19, 5, 12 and 19)
   * - scan
     - 88
     - 208
     - 206
     - chain links between flops of different gated branches, 3.6 to 3.7 ps
       of nominal skew and 29 to 30 ps checked, over 131 to 135 pairs of
       branches
   * - memory
     - 3
     - 8
     - 61
     - write data of ``u_spec_lo_odd`` from the input registers, which lead
       its gate's branch by 32.0 ps, 24.7 ps in the chosen layout (section
       Clock bound)
   * - all
     - 756
     - 355
     - 444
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
     - ``3ceaffd``
     - chosen
   * - cells
     - 31,700
     - 31,140
     - 31,545
   * - from synthesis
     - 27,512
     - 27,412
     - not recounted
   * - repair buffers (``rebuffer``, ``load_slew``)
     - 1,977
     - 2,064
     - 2,383
   * - clock buffers
     - 640
     - 494
     - 495
   * - hold buffers
     - 756
     - 355
     - 444
   * - cells of synthesis upsized, and swapped in Vt
     - 1,017 and 1,350
     - 1,230 and 974
     - not recounted, and 1,387

The chosen layout's counts come from its DEF by instance name (commit
``1fbf217``); its cells from synthesis and upsized cells were not counted
the way the earlier two columns were. Against the layout of ``3ceaffd`` it
has 405 cells more, 89 of them hold buffers and 319 repair buffers, and 413
more cells of synthesis swapped in Vt. The setup repair at global route, which
found no violation on the layout of ``3ceaffd``, inserted 56 buffers on the
chosen one; the rest of the difference was not traced.

What failed or went unchecked
-----------------------------

* ``clk``'s mean latency at FF was 2.1 ps over release 1.1's plus 10 ps on
  the layout of commit ``3ceaffd``; the branch-head driver of commit
  ``1fbf217`` brings it 1.4 ps inside the bound (section Clock bound). The
  margin is small, and the fix cost 89 hold buffers (memory class 8 to 61,
  stream input 29 to 87) and 319 repair buffers against that layout.
* Of the clock trials run to the end, twelve reached a detailed route and
  five stopped at the route gate with one to three edges over; the code of the trials is not
  kept (section Clock bound). Giving the gate's full route 100 rounds against
  overflow, in place of the flow's 30, left the same edges over on two of
  them, and was not kept.
* The global route has no margin to speak of: runs that moved a few cells
  (other pin places, other spare rows, another chain order) left one to five
  edges a track over at copy A's channel, the corner of ``u_acc_a1`` or the
  lane columns. The settings of commit ``3ceaffd`` routed clean at four and
  eight threads, and those of commit ``1fbf217`` at seven and eight, to the
  same DEF; the clock trials show the same lack of margin.
* The scan class of hold buffers rose from 88 to 208, 206 in the chosen
  layout (section Hold buffers).
* The CI rehearsal of commit ``335585f`` (clean clone, empty HOME, ``bash
  .ci/run``) failed ``compact_placed``: the placed check allowed R0 and MY
  only and found copy B in R180 and MX. The check now takes the
  configuration's orientations (commit ``31f128d``), and the derivative's
  placed check passes in the same clone. The other 37 checks passed, in 21.6
  minutes of checks.
* The first release run was made at commit ``31f128d`` (section Rebuild of
  the seven configurations), without ``make ci`` in the same clone, while
  ``cde_compact`` kept the clock bound as a listed miss.
* The CI rehearsal of commit ``1fbf217`` (clean clone, empty HOME, ``bash
  .ci/run``) passed 38 of 38 checks in 25.0 minutes of wall time, the
  package installation included, with the sign-off of ``cde_compact`` and
  its own checks running beside it on the same machine; the aim is 25
  minutes.
* The arrangement trials ran at the settings of commit ``40bec7b``. The clock
  trials (register pins in the gap or in copy B's channel, SLVT buffers and
  gates, a small root buffer, larger sink clusters, clock wires estimated and
  routed on M5 or M6, the trunk sized for the fast corner) ran as variants
  between commits ``542bdf2`` and ``3ceaffd``; those not kept as variants
  are described here only. Only the chosen layout was signed off.

Rebuild of the seven configurations
-----------------------------------

Release 1.5 is the rebuild of commit ``d4b9113`` (the branch-head driver of
commit ``1fbf217``, the record of its layout and the picture rule mended).
A clean clone of it (empty HOME, a copy of the lock beside it for the later
runs) ran ``make signoff THREADS=8``, which exited 0 in 149 minutes of
configurations (``build/signoff-times.txt``: base 861 s, eco1 775 s, grade
831 s, lp 880 s, spare 1,089 s, eco2 2,032 s, compact 2,469 s; peak
7.5 GB), with the ``--release`` runs of the finished configurations made
beside it from the second hour. Every configuration gave SIGNOFF PASS:
``cde`` (29 checks), ``cde_eco1`` (30), ``cde_1100`` (30), ``cde_lp``
(30), ``cde_spare`` (30), ``cde_eco2`` (31) and ``cde_compact`` (31, its
record judged against the figures of commit ``1fbf217``). The own checks passed on all seven layouts (56 checks on the six released layouts, 13 on ``cde_compact``, its clock
bound among them),
with no listed miss.

The rebuilt DEFs of releases 1.0 to 1.4 equal the reference builds byte for
byte (SHA-256 ``ccc393e3…``, ``222c3009…``, ``c1a81a3e…``, ``7a0ffd5d…``,
``619a11cb…`` and ``450db7f5…``), and ``cde_compact``'s equals the layout
that ``--record`` judged (the flow's DEF, MD5 ``53b185ae…``).

A second clean clone of the same commit ran ``bash .ci/run`` with an empty
HOME beside the release run: 38 of 38 checks passed in 25.3 minutes of
checks and of wall time, the package installation included, over the aim of
25 minutes while ``make signoff`` ran at eight threads beside it. CI was not
timed alone on this commit; the last run alone, of commit ``335585f``, took
21.6 minutes of checks, and no check was added since.

``signoff run --release`` on the release build gave SIGNOFF PASS for
``cde``, ``cde_eco1``, ``cde_1100``, ``cde_lp``, ``cde_spare`` and
``cde_eco2``. The first ``--release`` run of ``cde_compact`` started while
``make signoff`` was still laying the derivative out (the wait for the end of
the make read its log wrongly) and failed every check that reads the final
DEF, which did not yet exist. Run again on the finished build, it gave
SIGNOFF PASS, 31 checks passed (antenna, rebuilt and levels not
applicable), so all seven configurations pass ``--release`` on the build of
commit ``d4b9113``.

The first rebuild, of commit ``31f128d`` while ``cde_compact`` still kept the
clock bound as a listed miss, ran ``make signoff THREADS=8`` in 153 minutes
of configurations, slowed by the ``--release`` runs made beside it (base
885 s, eco1 791 s, grade 894 s, lp 892 s, spare 1,544 s, eco2 2,139 s,
compact 2,033 s). Every configuration gave SIGNOFF PASS, the six released
DEFs were the same, and ``--release`` passed for all seven; the own checks
passed but ``compact_clocks``.
