Sokoto-CDE floorplan
====================

The block is an L-shaped hard macro. Its bounding box is 236.412 um wide and
139.050 um high, and the north-east corner is cut away for the carrier-recovery
block. Data enters on the west edge, is written into the spectrum macros, passes
the crossbar and the product lanes from west to east, and is summed in the
accumulator cluster, whose macros then serve the inverse FFT in the south-east.
The result and register ports leave on the south edge.

All sizes below follow from the settings of the layout flow and are placed by
its scripts, which find every object by master or instance name.

.. list-table:: Regions (um, origin at the south-west corner)
   :header-rows: 1

   * - Region
     - x
     - y
     - Contents
   * - input strip
     - 0 to 8.046
     - 0 to 139.050
     - stream pins, input and previous-beat registers
   * - spectrum column
     - 8.046 to 41.296
     - 0 to 93.696
     - ``u_spec_lo_even``, ``u_spec_lo_odd``
   * - capture strip
     - 0 to 41.296
     - 95.696 to 139.050
     - input and previous-beat registers, high-window rotation
   * - high bank
     - 43.308 to 76.558
     - 92.208 to 139.008
     - ``u_spec_hi``
   * - lane region
     - 43.296 to 88.720
     - 0 to 90.208, and beside ``u_spec_hi`` east of 78.558
     - crossbar, operand, partial and product columns, register interface in
       the south part
   * - accumulator cluster
     - 90.720 to 177.268
     - 43.200 to 136.896
     - copy A above copy B, with the accumulator channel from 123.970 to
       144.018
   * - FFT region
     - 90.720 to 177.282, and 177.282 to 236.412
     - 0 to 43.200, and 0 to 83.430
     - IFFT engine, peak search, result FIFO beside the result pins
   * - notch
     - 177.282 to 236.412
     - 83.430 to 139.050
     - nothing

Outline
-------

The outline is computed in the flow settings from the synthesized cell area,
the number of flops, the macro area, the target utilization and the aspect
ratio. The RTL was frozen at commit dcb4ea5, and the outline with it: the die
is 236.412 × 139.050 um, the notch 59.130 × 55.620 um and the L-shaped core
29,584 um². The figures below are those of the frozen netlist. An RTL change
after the freeze needs a reason from a report, a review or a failing test.

The netlist has 4,210.5 um² of cells and 6,138 flops. Each flop grows by
0.0875 um² when it is swapped for its scan twin (SDFHx1 against DFFHQNx1), so
the cells take 4,747 um² with scan. The seven macros take 7 × 33.25 × 46.8 =
10,892.9 um². At 53% utilization the L-shaped core needs 29,510 um², and since
the notch removes a quarter of the width over two-fifths of the height, the
bounding box needs 29,510 / 0.9 = 32,789 um². At 1.7:1 this gives 236.1 ×
138.9 um.

The height is rounded up to whole rows, 515 rows of 0.27 um or 139.050 um, and
the width keeps the aspect ratio and is rounded up to whole sites, 4,378 sites
of 0.054 um or 236.412 um. The notch is a quarter of the width rounded up to
sites (59.130 um) by two-fifths of the height rounded up to rows (55.620 um),
so the L-shaped core is 29,584 um² and the utilization at synthesis is 52.9%.

The core fills the die. No ring is used, so no margin is needed, and the rows
start at the die edge.

Notch
-----

The notch holds no cells, pins or metal. It carries a placement blockage, its
rows are removed, and every routing layer from M1 to Pad has an obstruction
over it, which also clips the power grid. The row just below the notch is
removed too, because its upper rail would reach into the notch by half a rail
width.

Macros
------

.. list-table:: Macro positions (um, lower-left corner)
   :header-rows: 1

   * - Instance
     - x
     - y
     - Orientation
     - Pins face
   * - ``u_spec_lo_even``
     - 8.046
     - 0
     - MY
     - east, lane region
   * - ``u_spec_lo_odd``
     - 8.046
     - 46.896
     - MY
     - east, lane region
   * - ``u_spec_hi``
     - 43.308
     - 92.208
     - MY
     - east, lane region
   * - ``u_acc_b0``
     - 90.720
     - 43.200
     - MY
     - east, channel
   * - ``u_acc_b1``
     - 144.018
     - 43.200
     - R0
     - west, channel
   * - ``u_acc_a0``
     - 90.720
     - 90.096
     - MY
     - east, channel
   * - ``u_acc_a1``
     - 144.018
     - 90.096
     - R0
     - west, channel

Only R0 and MY are used, so every macro keeps bit 0 of its data pins lowest,
in the order of the slice columns.

The three spectrum macros no longer fit one above another. Stacked 0.096 um
apart they need 140.592 um, and the die is 139.050 um high. The two low banks
therefore stack from the south edge in the spectrum column, beside the stream
pins, and ``u_spec_hi`` stands beside the top of the pair, east of the column
and against the north edge. Its lower edge is the die height less the macro
height, lowered to the M4 pitch of 0.048 um so that its pins stay on tracks,
which leaves 0.042 um above it. All three banks face east, so the read pins of
the low pair face the lane bands from the west and those of ``u_spec_hi``
(92.3 to 104.5 um) lie just north of them. The strip above the low pair,
43 um of rows beside the stream pins, is left to the capture logic that
writes ``u_spec_hi``. The rotated high row reaches the write pins of
``u_spec_hi`` over the macro, whose obstructions cover M1 to M4 only.

``u_spec_hi`` stands one halo east of the column, rounded up to a site,
because the clock, chip-enable and write-enable pins of ``u_spec_lo_odd`` sit
46.5 um up its east edge, at 93.4 um, which is 1.2 um above the lower edge of
``u_spec_hi``. They leave through the 2.012 um gap between the two macros.

The spectrum column starts at the input strip's width of 8 um rounded up to a
site. The input strip keeps 6 um of rows beside the low pair (about 570 um²),
and the capture strip above the pair 41.3 × 43.2 um (about 1,780 um²), for
the previous-beat register, part of the input register and the rotation of the
high window. The placer splits the input register between the two strips (160
of its 256 flops beside the low pair in the routed layout), and the capture
strip ends up about 17% full, so its capacity is not at risk.

Stacked macros stand 0.096 um (two M4 tracks) apart. When they abut exactly,
the lowest read pin of the upper macro lies 0.048 um above the obstruction of
the lower one, and the router left spacing and short violations at each such
joint.

The cluster is pushed against the notch. Its right column ends at the notch
edge, rounded down to a site, and its left column stands the channel width of
20 um further west. Copy B sits at the highest position that leaves room for
copy A below the north edge and that is a multiple of 2.16 um, the least
common multiple of the row height and the M4 pitch, so that its lower edge
meets a row boundary and every pin of both copies lies on an M4 track.

The channel is 20.048 um wide, which leaves 16 um of rows between the halos.
It carries the accumulator path: 664 flops (about 250 um² as scan flops), the
eight 32-bit saturating adders and the copy muxes, about 670 um² of cells after
routing, in about 1,500 um² of rows beside the cluster and more below it. Its
width gives about 1,280 vertical tracks on M3, M5 and M7 for the 1,024 read
and write bits of each copy. The lane region between the spectrum column and
the cluster is 45.4 um wide.

Halos and keep-outs
-------------------

Rows are cut 2 um around every macro. Rows are also removed, and a hard
placement blockage is laid, in every gap under 5 um between a macro and
another macro, the notch or the die edge. Here these are the 2.154 um strips
above both columns of the cluster and the 2.012 um gap between
``u_spec_lo_odd`` and ``u_spec_hi``, which lies within their halos.

A strip 1 um wide beyond the halo, rounded up to a site, is kept free in the
same way in front of the pin face of every spectrum bank. Each bank brings its
512 data pins to its east edge on M4, and the write data reaches them from the
input register over the bank on M5 and M6, so the vias and escape wires there
need room that placed cells would otherwise take. The strip runs over the
bank's height and halo and ends at the halo of a memory in its way. In front
of the low pair it lies from x 43.296 to 44.334 um, from the south edge up to
the halo of ``u_spec_hi`` at y 90.208 um, and in front of ``u_spec_hi`` from
x 78.558 to 79.596 um, from y 90.208 um to the north edge. The accumulator
memories get no strip, because the channel between them holds the accumulator
path.

Gaps thinner than a row, such as those between stacked macros, the 0.042 um
above ``u_spec_hi`` and the 0.014 um between the cluster and the notch, hold
no row anyway. Tap cells (TAPCELL_ASAP7_75t_L) stand every 25 um in every row,
with one at each row end.

Pins
----

Every signal pin lies on the nearest routing track of its layer, 0.2 um long
and of the layer's minimum width. The south pins are on M3 and the west pins on
M4, which carry no supply straps.

.. list-table:: Pin placement
   :header-rows: 1

   * - Group
     - Pins
     - Edge and layer
     - Span (um)
   * - ``spec_valid``, ``spec_sob``, ``spec_data[0]`` to ``[255]``
     - 258
     - west, M4, in that order from south to north
     - y 1.0 to 138.05
   * - ``reg_*``, including ``reg_clk`` and ``reg_rst_n``
     - 85
     - south, M3
     - x 44.296 to 88.720, under the lane region, east of the strip in
       front of the low banks' pins
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - 35
     - south, M3, 0.9 um apart
     - x 102.456 to 133.956, centred on the die
   * - ``res_*``
     - 66
     - south, M3
     - x 177.282 to 235.412, below the notch

No signal pin lies on the north or east edge or in the notch.

Power grid
----------

.. list-table:: Supply grid
   :header-rows: 1

   * - Layer
     - Shape
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - rails on the row boundaries
     - 0.018
     - 0.54
   * - M5
     - straps, north-south
     - 0.12
     - 5.4
   * - M6
     - straps, east-west
     - 0.288
     - 5.4
   * - M7
     - straps, north-south
     - 0.288
     - 10.8
   * - M8
     - straps, east-west, supply pins
     - 1.6
     - 5.4
   * - M9
     - straps, north-south, supply pins
     - 1.6
     - 5.4
   * - M5 over each macro
     - straps over the macro's M4 rails
     - 0.12
     - 2.7

The pitch is that of a VDD and VSS pair. M6 and M8 both run east-west, so the
thin M7 straps join them. The via arrays from M6 to M7 have a cut pitch of
0.34 by 0.08 um and those from M8 to M9 one of 0.114 um, which keep the V6 and
V8 spacing rules of the kit's deck that the default arrays break. The platform
gives M8 and M9 no resistance, so the flow sets them to the values of the
extraction rules, without which its own drop analysis stops.

The flow's own drop analysis runs at the slow corner on the flow's power
estimate and feeds the grid over every M9 strap. On the layout of commit
586ef09 (``make views``) it took 61.9 mW and gave 9.7 mV on VDD and 8.1 mV on
VSS, at most 1.54% of the 0.63 V supply.
This is an estimate, since the memories have a typical view only, and it is
not the sign-off figure, which feeds the grid at the parent's bumps with each
memory at 4 mW.

Two memories stacked 0.096 um apart share a gap that lies inside the halo of
each one's memory grid, and a grid keeps its straps out of every other grid's
halo. In the released layouts the M5 straps of the six stacked memories
therefore stop short of the rails within 0.9 um of the gap: the top VDD and
VSS rails of ``u_spec_lo_even``, ``u_acc_b0`` and ``u_acc_b1`` and the bottom
VDD rail and two bottom VSS rails of ``u_spec_lo_odd``, ``u_acc_a0`` and
``u_acc_a1`` have no via, 1.6% of the pin's rails on VDD and up to 3.3% on
VSS. The memory's own metal joins them to the other rails. The power-recovered
layout gives each memory a grid of its own with no halo toward a memory
stacked below or above it (``MACRO_GRID_JOIN_STACKED``), so that every rail
of every memory supply pin is joined. ``scripts/macro_grid_report.tcl``
prints the share of each pin's rails that a via joins and fails below 100%.

Only the M8 and M9 straps are supply pins. The core fills the die, so the grid
meets the die edge on every layer, and the lower layers' edge shapes are
removed from the pins after the grid is built.

Supply feed and drop
~~~~~~~~~~~~~~~~~~~~

The block has no bumps of its own. The parent's flip-chip bumps land on its M9
straps, and sign-off feeds each rail at points that model them. The parent is
not designed yet, so the bump array below is the team's integration assumption
and not a property of a real parent. If the parent differs, the feed points are
generated again and the drop is analysed again.

The bumps form a square array at a pitch of 50 um, usual for fine-pitch copper
pillars at this node, with VDD and VSS alternating in both directions. Each
rail then has one bump per 5,000 um², and the nearest bumps of one rail are
70.7 um apart. Each bump sits on a 20 um square pad in the Pad layer, which is
joined by V9 vias to every M9 strap of its rail that lies wholly under it. The
centres of such straps fall within 18.4 um across the pad, against the 5.4 um
pitch of one rail's straps, so each pad feeds three or four straps.

The array is centred on the die, with as many columns and rows as keep every
pad inside it. There are 5 columns, since (236.412 − 20) / 50 = 4.3 spaces,
and 3 rows, since (139.050 − 20) / 50 = 2.4 spaces. The first column is then at
(236.412 − 4 × 50) / 2 = 18.206 um and the first row at
(139.050 − 2 × 50) / 2 = 19.525 um, and the south-west bump is VDD. The bump at
(218.206, 119.525) lies over the notch and serves the carrier-recovery block,
which leaves seven bumps on each rail.

.. list-table:: Bumps (rail, and M9 straps under the pad, final DEF of commit 586ef09)
   :header-rows: 1

   * - y (um)
     - x 18.206
     - x 68.206
     - x 118.206
     - x 168.206
     - x 218.206
   * - 119.525
     - VDD, 4
     - VSS, 3
     - VDD, 3
     - VSS, 3
     - notch
   * - 69.525
     - VSS, 3
     - VDD, 3
     - VSS, 4
     - VDD, 4
     - VSS, 3
   * - 19.525
     - VDD, 4
     - VSS, 3
     - VDD, 3
     - VSS, 3
     - VDD, 4

A pad is modelled by source points along each strap under it, one strap width
(1.6 um) apart, 12 to a strap, so that the strap is held at the supply over the
whole 20 um. This gives 300 points on VDD and 264 on VSS. They are generated
from the routed DEF by ``scripts/power_sources.py``, which finds the M9 straps
and the notch by query, and they stand in the sign-off configuration as the
power sources. They must be generated again whenever the grid changes.

The specification allows a static drop of 2.5% per rail from the bumps to any
cell. The parent keeps 0.5% for its pads, its own Pad-layer routing and the
vias into the block's straps, and the block is held to 2.0%. Sign-off analyses
the drop at the typical supply of 0.7 V, so the block's share is 14 mV.

.. list-table:: Static drop at the bumps, 58.6 mW (workload activity, each memory at 4 mW), sign-off of commit 586ef09 (``signoff run signoff/cde.toml --record``)
   :header-rows: 1

   * - Rail
     - Worst drop (mV)
     - Share of supply
     - Worst point (um)
   * - VDD
     - 6.95 (est.)
     - 0.99% (est.)
     - supply pin of ``u_acc_a1`` (160.6, 113.6)
   * - VSS
     - 7.65 (est.)
     - 1.09% (est.)
     - supply pin of ``u_spec_lo_even`` (24.7, 23.1)

These are the power and ir checks of that sign-off on the routed layout. Both
rails meet the block's share of 14 mV, VSS by 6.4 mV. Each worst point is a
memory with no bump of its rail above it, so its current reaches it across
the M8 and M9 mesh from the nearest pads of its rail. The figures are
estimates, since the memories have a typical view only and draw the power
budgeted for them.

Scan
----

After the floorplan, every flop is rebuilt as the scan flop of the same drive
and threshold voltage (SDFHx1 for DFFHQNx1), under the same name. The scan flop
has QN only, so each chain inverts at every stage. The test enable of every
clock gate is joined to ``scan_en``, so that every gate passes the clock in
shift.

After global placement the flops are stitched into 16 chains of at most 500
flops, none mixing ``clk`` and ``reg_clk``. Each clock gets chains in
proportion to its flops. Each chain takes a vertical stripe of its clock's
flops, ordered by x, and runs north through the stripe's west half and back
south through its east half, so that both ends lie near the scan pins. The
chains are numbered from west to east and joined to ``scan_in[i]`` and
``scan_out[i]``, and every SE pin is joined to ``scan_en``, which placement
then buffers.

Once the clock tree is built, each chain is ordered again by the leaf nets of
the tree. It keeps its flops, its first and its last, and takes the flops
between them leaf net by leaf net, the latest leaf first and each leaf in its
previous order, with a synchronizer's two stages kept together. A link then
stays on one leaf or runs from a later leaf to an earlier one. Ordered by
location alone, consecutive flops often hung on different branches, so that
their hold check carried the derates of both branches below the point where
they part, and hold repair padded the link. In the layout of commit 586ef09
(``make views``) the new order relinked 2,732 scan inputs, with 13 to 65 leaf
nets to a chain.

The last flop of a chain drives ``scan_out[i]`` through a buffer placed beside
it. Its QN also drives functional logic, and joined directly, the port's load
left a butterfly path of the IFFT 32 ps short at global placement.

A synchronizer's first stage (``stage1_q``) is always followed directly by its
own second stage. No chain ends on a first stage or on a stage of a reset
synchronizer, since the scan output would then load a stage that must feed
only its successor.

.. list-table:: Chains
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
   * - 15
     - ``clk``
     - 399 (the last one 395)
   * - 1
     - ``reg_clk``
     - 157

The chain report lists each chain with its clock, its length, and its first
and last flop.

Clock tree
----------

The flow's tree builder balances the registers of ``clk`` and ``reg_clk``.
The seven memories are taken off the ``clk`` net before the tree is built, so
that they take no part in its balance, and each gets a branch of its own
afterwards, ahead of timing repair. A BUFx12f beside the memory's clock pin is
driven by a second buffer that stands at a pin of the tree ahead of every
clock gate. The flow tries the ten tree nets that suit best by arrival and
distance, then every buffer size from BUFx2 to BUFx12f on the three closest of
them, and keeps the choice that clocks the memory nearest to 60 ps ahead of the
mean register arrival at the slow corner. No two memories tap the same net, so
each tree net carries at most one extra buffer input.

The lead follows from hold into the memories at the fast corner, where it is
hardest to meet. The memory view, which is typical only, asks for 50 ps of hold
at every corner, and the constraints add 8 ps of hold uncertainty. The fastest
launch into a memory input, a scan flop's clock-to-output and one inverter,
takes about 39 ps at the fast corner with the 5% early derate. With the
memories clocked like the registers, 19 ps of hold would be missing, and the
5% derates on the clock paths below their common point widen that by up to
about 10 ps. The memories therefore need about 30 ps of lead at the fast
corner. The lead is made of tree delay, which is 1.8 times longer at the slow
corner (260 ps of mean register latency against 148 ps), so 30 ps at the fast
corner is 53 ps at the slow one. The target is 60 ps there, which leaves room
for the spread between the branches.

The lead is taken from the write paths into the memories and given to their
read paths. A write path has 1,000 ps less 30 ps of setup uncertainty, 50 ps
of memory setup and the lead. In the routed layout of commit 586ef09 the
tightest path into a memory (to the chip enable of ``u_spec_hi``) keeps
120 ps (est.) of slack at the slow corner. A read path starts with 240 ps of
access time (218 ps with the 10% derate of the typical-only view) and gains
the lead.

After routing, the branches clock the memories 39 to 66 ps (est.) ahead of
the mean register arrival at the slow corner and 20 to 40 ps (est.) ahead at
the fast corner, in the layout of commit 586ef09 (``make views``) with the
flow's extraction. Four branches thus end short of the 30 ps estimated above
at the fast corner, and still no memory input misses hold before hold repair.

Hold repair runs with a margin just under zero (``HOLD_SLACK_MARGIN``), so
that it repairs only endpoints that miss hold. With a margin of zero or more,
the repair padded every endpoint that met hold by less than the router's own
allowance for coupling and variation, which no limit asks for and which filled
the lanes and the channel with delay cells. In the layout of commit 586ef09,
263 endpoints missed hold before repair, 253 of them at input ports and 10 at
scan inputs, and the repair added 740 buffers (``flow/hold_classes.tcl``).

``make clock-report`` prints, for each corner and clock, the insertion delay
and skew at the registers, the spread of the registers at the ports and each
memory's arrival against the register mean, from the routed layout and the
flow's extraction.

The speed grade ``cde_1100`` keeps this tree and adds three steps
(``flow/cde_1100.mk``), which are off at release 1.0's settings:

* The tree builder is given the LVT buffers of release 1.0's tree
  (``CTS_BUF_LIST``). At 909 ps it took the SLVT buffers by itself, which
  clocked the registers 30 ps earlier at the slow corner and moved the
  insertion delay that the parent balances to.
* The clock gates of the input register and of the previous-beat register
  are moved to an earlier pin of the ungated tree, through a buffer at that
  pin, and sized among the SLVT gates, so that their registers are clocked
  38 ps ahead of the register mean at the slow corner (``INPUT_CLOCK_LEAD``,
  ``flow/input_clock.tcl``). A stream bit's hold check counts from the
  register nearest the mean, whose early clock path parts from the input
  register's late one near the root, so without the lead every bit needed
  delay cells. The three spectrum banks, whose write data comes from these
  registers, are clocked ahead by the memory lead plus this lead. The lead
  is bounded by sign-off's rule that registers on port paths lie within 5% of
  the period (45.45 ps) of the mean.
* A clock gate whose enable misses its check from an input port once the
  tree is built is swapped for its SLVT twin (``PORT_GATE_VT``,
  ``flow/gate_vt.tcl``), because the platform bars clock gates from timing
  repair. These are the result FIFO's slot and output gates, whose enables
  come from ``res_ready`` with 359 ps inside the block.

The power-recovered layout ``cde_lp`` (``flow/cde_lp.mk``) gates each
memory's clock and takes the grade's first two steps at 1.0 GHz, with an
input lead of 30 ps (``INPUT_CLOCK_LEAD``) against sign-off's limit of 50 ps.
Its own steps are off at the settings of the released layouts:

* The memory gate in each wrapper takes the place of the buffer beside the
  memory's clock pin (``MEMORY_CLOCK_GATED``). Its clock input leaves the net
  before the tree is built, and after the tree a buffer at a pin of the
  ungated tree drives it, tried over taps and sizes until the memory's pin
  keeps the memory lead, as for the ungated branches. The gate is sized,
  smallest first, until the edge at the memory's pin is at most 60 ps at the
  slow corner (``MEMORY_CLOCK_GATES``, ``MEMORY_CLOCK_SLEW``), since the
  platform keeps clock gates from repair. ICGx5 is the first to meet it,
  with edges of 52 to 56 ps.
* A gated branch is longer than the buffered one, because the gate is slower
  than the buffer it replaces, so it needs an earlier tap, and the early nets of
  the tree near the memories are few. The spectrum banks, which are clocked
  furthest ahead, choose first, and branches may share a net of the tree
  (``MEMORY_CLOCK_SHARED_TAPS``). With a net of its own for each branch, the
  accumulator memories were clocked only 0 to 19 ps ahead.
* The branches and the input gates then hang on the first nets of the tree,
  whose buffers the tree builder sized for the registers alone. In the first
  layout they made the register mean 11 ps later at SS than release 1.1's, so
  each tree buffer that drives a branch is sized again for the earliest
  register mean. The input gates take no tap on a memory branch, because a
  load there moves the memory's clock after its tap was chosen.
* Global placement pads every cell by one site on each side
  (``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT``). Without it one vertical edge of
  the accumulator channel, beside the memories' pin faces, stayed a track over
  the routing reserve after every global route.

Each chip enable into a memory gate is checked at the gate's clock input,
which runs ahead of the memory's pin by the gate's delay, so it loses the
memory lead and the gate's delay against a register-to-register path. The
flow reports every such enable, and the memory's own ``ce_in``, at placement
with an ideal clock, once the tree is built and after repair
(``flow/memory_enables.tcl``).

Slice columns
-------------

The bins of one pass travel from west to east. The low banks and
``u_spec_hi`` read eight bins each toward the lane region, the crossbar picks
each lane's low partner and high bin, the lanes multiply and sum them, and the
products pass the left accumulator macros into the accumulator channel, where
they are added to the row read from the copy being accumulated and written
back. Every crossbar, lane and accumulator-path register of this path is
placed and fixed at a computed site before global placement, and the placer
fills the logic in between around them. Each pipeline stage is a column, and
the columns stand in the order of the pipeline.

.. list-table:: Slice columns, from west to east (sites as placed in the layout of commit 586ef09, ``make views``)
   :header-rows: 1

   * - Column
     - Registers
     - x (um)
     - Flops per lane
   * - select
     - ``u_xbar.low_select_q``, ``low_inside_q``, ``high_select_q``
     - 49.248
     - 6
   * - crossbar
     - ``u_xbar.low_q``, ``high_q``
     - 51.246
     - 64
   * - operand
     - ``operand_low_q``, ``operand_high_q`` of each lane
     - 57.294
     - 64
   * - partial
     - ``partial_q`` of each lane, two flops abreast
     - 71.280
     - 128
   * - product
     - ``product_q`` of each lane
     - 85.266
     - 36
   * - accumulate
     - ``u_accum.product_q``, two flops abreast
     - 126.954
     - 36
   * - read
     - ``u_accum.read_data_q``, two flops abreast
     - 130.950
     - 64
   * - sum
     - ``u_accum.sum_q``, two flops abreast
     - 136.944
     - 66

The lane columns are measured from the west edge of the lane region less the
halo (43.296 um), and the accumulator columns from that of the channel
(125.970 um). The select copies, one per lane so that each drives only its
own lane's multiplexers, sit just east of the low banks' pins, with the
crossbar's multiplexers between them and the macros. The widest gap, between
the operand and partial columns, holds the 8 × 8 multipliers, and the gap
after it is left to the adders of the conjugate product. In the channel the
accumulate column takes the lanes' products, the read column the row read
from the copy, and the sum column the 33-bit sums, whose saturated values go
back to the copy's write pins. Every channel column stands at least two flops
abreast (``SLICE_CHANNEL_ABREAST``), so that it takes at most every other row
of its band, because a column of one flop in every row formed a wall of pins
across the channel that the global route overflowed (see the run record on
global-route overflow).

Each lane is a horizontal band through every column, lane 0 lowest. With four
lanes the accumulator row holds one bin per lane, so bin k of the row lies in
band k in the channel as well, and a product keeps its band from the lane to
the sum. A register that holds all lanes (``u_xbar`` and ``u_accum``) is split
into bands by its index, a lane's share of bits after another's. Within a
band the slots are numbered from south to north, register after register in
the order of the table, component after component and bit after bit, with
bit 0 lowest:

.. list-table:: Slot order within a band
   :header-rows: 1

   * - Column
     - Slots, from south to north
   * - select
     - low partner select (4), inside flag (1), high row select (1)
   * - crossbar
     - low partner bin (32), then high bin (32)
   * - operand
     - low operand (32), then high operand (32)
   * - partial
     - the eight 16-bit byte products, X I·X I, X Q·X Q, Y I·Y I, Y Q·Y Q,
       then the four cross products, two flops abreast
   * - product, accumulate
     - in-phase sum (18), then quadrature sum (18)
   * - read
     - in-phase sum read back (32), then quadrature (32)
   * - sum
     - in-phase (33), then quadrature (33), two flops abreast

A bin's 32 bits hold X I, X Q, Y I and Y Q from the low byte, as in the
stream. The crossbar and operand columns have one flop per row and put slot j
in row j of the band, so the crossbar and operand registers of the same bit
share a row, and the wire between them runs straight east. The memories
stand in R0 or MY only, so their data pins also run bit 0 lowest, in the
order of the bands.

A band is half the widest column, 64 rows or 17.28 um, and no column stacks
more than two flops abreast. A column with fewer flops spreads them evenly over
the band, so that slot s of a column with n slots a band lies about s/n of the
way up. The four bands take 69.12 um and are centred on the read pins of
``u_spec_lo_odd``, from y 18.63 to 87.75 um. They must end below the halo of
any macro over the lane region, here ``u_spec_hi`` at 90.208 um, and are moved
south if they would reach it. A site that falls on a tap cell moves to the
nearest free site in its row. The scripted sites are kept in the flow's
results, and ``flow/slice_report.tcl`` reports per column how many registers
lie within 1 um of their site, at placement and again after routing. At least
95% of them must, which ``scripts/check_slices.py`` holds the routed report
to.

.. list-table:: Slice columns after routing (views of commit 586ef09, ``make views``, routed slice report of the layout flow)
   :header-rows: 1

   * - Column
     - Registers
     - Within 1 um
     - Share
     - Worst displacement (um)
   * - select
     - 24
     - 24
     - 100%
     - 0.000
   * - crossbar
     - 256
     - 256
     - 100%
     - 0.000
   * - operand
     - 256
     - 256
     - 100%
     - 0.000
   * - partial
     - 512
     - 512
     - 100%
     - 0.000
   * - product
     - 144
     - 144
     - 100%
     - 0.000
   * - accumulate
     - 144
     - 144
     - 100%
     - 0.000
   * - read
     - 256
     - 256
     - 100%
     - 0.000
   * - sum
     - 264
     - 264
     - 100%
     - 0.000
   * - all
     - 1,856
     - 1,856
     - 100%
     -

The registers are fixed at their sites before global placement, so a
displacement shows only where a later step has moved or replaced one. None
was missing from the routed layout.

Spare cells
-----------

The spare-cell base ``cde_spare`` carries groups of unused cells spread over
the standard-cell rows, so that a later functional change can be made in metal
and vias alone. The groups are generic: they are planned from the netlist and
the floorplan before any such change is known. Releases 1.0 to 1.3 carry none,
and the flow adds them only for the ``cde_spare`` variant (``flow/cde_spare.mk``).

The mix follows the control logic, where late fixes land. In the synthesized
netlist of ``cde_lp``, the 977 combinational cells in the fan-in of the
registers of ``u_reg_if`` and ``u_sweep`` are 32% inverters, 23% NAND and AND,
17% AND-OR, 15% NOR and OR, 11% OR-AND and 2% XOR
(``scripts/control_histogram.py``). A group therefore holds the cells below.
Its two-input NAND and NOR and its AND-OR-invert and OR-AND-invert build the
AND, OR and AND-OR terms of that logic with the inverters, and the XNOR serves
a compare. The buffer and the delay cell can pad a hold path, which a
metal-only change can fix in no other way.

.. list-table:: Cells of a spare group
   :header-rows: 1

   * - Cell
     - Count
     - Inputs held at
   * - INVx1
     - 3
     - 0
   * - NAND2x1
     - 2
     - 1
   * - NOR2x1
     - 2
     - 0
   * - AOI21x1
     - 1
     - 1
   * - OAI21x1
     - 1
     - 0
   * - XNOR2x1
     - 1
     - 0
   * - BUFx2
     - 1
     - 0
   * - HB1xp67 (delay cell)
     - 1
     - 0
   * - SDFHx1
     - 2
     - D at 0, scan from the chain
   * - ICGx1
     - 1
     - enable at the reset of its clock, test enable at ``scan_en``
   * - TIEHIx1, TIELOx1
     - 1 each
     -

A group has 17 cells in about 7.8 um of row. The base carries 24 such groups
and two small groups in the accumulator channel (below), 422 spare cells or
1.5% of the 27,493 cells of the synthesized netlist. Every input of a spare
is held by the group's own tie cells and every output is left open. The cells are named ``spare_gNN_CELL_K`` (for example
``spare_g07_nand2x1_1``), and the flow lists each group's place, clock and
cells in the report ``spare_groups.rpt``.

The two scan flops of a group are clocked by its own clock gate, whose
functional enable is held low. As at every other gate of the block, the
synchronous reset of the gate's clock forces the enable, so the flops load
their held-low input while the reset lasts and then keep it, unclocked. They
take no functional clock after the reset, but they shift in their chains like
every other flop, so a flop that a change uses is already scanned and reset.
No chain ends on a spare flop, so that every scan output keeps a timing arc
from its clock in the functional mode. The three groups nearest the registers of ``u_reg_if`` take
``reg_clk`` and the others ``clk``. Each gate hangs on the tree as a sink of
its clock, and the clock report gives the arrival of its flops against the
register mean.

The groups are placed after global placement, before the chains are stitched.
Their places are chosen so that every row site outside the notch, the macros
and their halos lies within 30 um of a cell of a group. A group starts at the
free site nearest its place, in the row segment with the most free area
around it, and fills that row and the next. The groups' places are spread
over the rows by taking each next place at the site farthest from every place
chosen so far. Every spare cell is then fixed. The combinational spares and
the tie cells are also kept from repair, while the flops and the gates are
left to the tree builder, which can't build a tree through a cell that is
kept from repair.

The accumulator channel between the cluster's columns runs from x 125.97 to
142.02 um and from y 43.2 um to the north edge. Its rows hold the
accumulator path at every other row, so its groups are small: an inverter, a
NAND2, a NOR2, an AOI21, a delay cell and the two tie cells, with no flop. The
channel counts for the reach like every other row, and the global route must
stay at zero overflow with its groups in place.

The floorplan check measures the reach on the layout. A separate report reads
the routed layout and fails when the count, type, place or clock of a spare
differs from the plan, or when a spare of the base drives a load.

Compact derivative
------------------

The area-recovered derivative ``cde_compact`` carries the function of
``cde_eco2`` and the spare groups of ``cde_spare`` in an outline of 80% of
release 1.1's die. Its settings are those of ``flow/cde_compact.mk``, which
adds to the spare-cell base's, and every script keeps release 1.0's
behaviour where the variant's settings are absent.

Outline
~~~~~~~

The die is 460 rows by 3,914 sites, 124.200 × 211.356 um (26,250 um², 1.702:1).
The notch is a quarter of the width rounded up to sites (979 sites, 52.866 um)
by two-fifths of the height rounded up to rows (184 rows, 49.680 um), so
276 rows (74.520 um) lie under it and 158.490 um of the width west of it. The
L-shaped core is 23,624 um². The seven memories take 10,893 um² of it and the
routed standard cells 5,048 um², so the core is 67.5% full and the rows
outside the memories and their halos about 46%. This is the derivative's own
figure: release 1.0 started at 53% with the logic still unplaced, and the
derivative is laid out knowing that its cells fill about a quarter of the
rows that release 1.1's outline gave them.

Arrangement
~~~~~~~~~~~

Release 1.1's arrangement does not fit. A column holds two memories at most
(three need 140.4 um of the 124.2 um height), and the region under the notch
holds one (two need 93.6 um of its 74.5 um). The accumulator cluster with its
channel is 86.5 um wide, so against the notch it leaves 70 um west of it,
where the input strip, the low-bank column and the high bank need 74.5 um
before any crossbar or lane. Three arrangements were laid out to global
route (``runs/r18_compact.rst``):

.. list-table:: Arrangements tried
   :header-rows: 1

   * - Arrangement
     - Memories
     - Global route
   * - high bank under the notch
     - release 1.1's cluster against the notch, ``u_spec_hi`` in the corner
       under the notch facing west
     - the 26.6 um lane region between the low banks and the cluster
       overflows on M2
   * - copies split between the rows
     - copy A on the north edge against the notch, copy B on the south edge
       east of ``u_spec_hi``, which faces ``u_spec_lo_even`` across the
       crossbar channel
     - no overflow with copy B turned upside down and a 22 um channel
   * - copies aligned across a band
     - the cluster of the first opened by a band between copy A and copy B,
       ``u_spec_hi`` under the notch
     - the lane region overflows on M2 as in the first

The second is the layout. Its regions are below.

.. list-table:: Regions of the compact derivative (um)
   :header-rows: 1

   * - Region
     - x
     - y
     - Contents, and cells in its rows after routing
   * - input strip
     - 0 to 8.046
     - 0 to 124.200
     - stream pins and input register, 30%
   * - low banks
     - 8.046 to 41.296
     - 0 to 93.696
     - ``u_spec_lo_even``, ``u_spec_lo_odd``, pins east
   * - capture strip
     - 8.046 to 41.296
     - 95.696 to 124.200
     - previous-beat register and high-window rotation, 42%
   * - crossbar channel
     - 41.296 to 61.344
     - 0 to 46.800
     - crossbar, 44%
   * - high bank
     - 61.344 to 94.594
     - 0 to 46.800
     - ``u_spec_hi``, R0, pins west into the crossbar channel
   * - lane region
     - 43.296 to 67.930
     - 48.8 to 124.200
     - slice columns of the crossbar and the lanes, 56%
   * - copy A
     - 69.930 to 158.476
     - 77.376 to 124.176
     - ``u_acc_a0`` (MY) and ``u_acc_a1`` (R0) around a 22 um channel that
       holds the accumulator columns, 46%
   * - copy B
     - 98.604 to 187.150
     - 0.024 to 46.824
     - ``u_acc_b0`` (R180) and ``u_acc_b1`` (MX) around a 22 um channel
       that holds the register interface, with the register, clock, reset
       and scan pins, 44%
   * - band
     - 67.930 to 189.150
     - 48.8 to 75.4 (to 74.520 under the notch)
     - products, accumulator path, inverse FFT and peak search, 48%
   * - east strip
     - 189.150 to 211.356
     - 0 to 74.520
     - result FIFO beside the result pins, 40%

Copy B is turned upside down (R180 and MX), so that its read pins, 12.3 um of
each macro's edge, face the band rather than the south edge. Turned the usual
way, copy B's data climbed 35 um through its channel and crossed under the
corner of ``u_acc_a1`` into copy A's channel, and the global route left two to
four edges a track over at that corner. Release 1.1's floorplan uses R0 and MY
only; the compact derivative departs from that for copy B alone, and the
floorplan check allows R180 and MX for copy B of this variant only. A turned
memory mirrors its pins about its middle, so its lower edge stands 0.024 um
off the M4 pitch (the M4 tracks start at 0.012 um) and its pins stay on
tracks. Bit 0 of copy B's pins is then highest. The slice rule concerns the
registers, whose bit order is unchanged: no register stands between a
memory's read pins and the copy muxes in front of the read column, and the
write data leaves the sum column through the same muxes. Turning copy B moved
its chip-enable, write-enable and clock pins from the band side to the south
edge. At placement, before the tree, the enables of its memory gates kept
424.1 and 442.1 ps of slack (``u_acc_b0``, ``u_acc_b1``), against 260.8 and
420.3 ps with copy B the usual way up.

Copy A's channel is 22 um, 2 um wider than release 1.1's, because at 20 um its
southern mouth, where copy A's read and write bits turn into the band, was a
track over at one to four edges from run to run.

.. list-table:: Tracks across each channel and the band
   :header-rows: 1

   * - Channel
     - Width (um)
     - Tracks
     - Bits crossing
   * - crossbar channel, north-south
     - 20.048
     - 556 M3, 417 M5, 313 M7
     - the 512 data pins of each of ``u_spec_lo_even`` and ``u_spec_hi``,
       whose write data comes from the capture strip over the low banks or
       down the channel, the 256 read bits of ``u_spec_lo_odd`` at its north
       mouth
   * - copy A's and copy B's channels, north-south
     - 22.046
     - 612 M3, 459 M5, 344 M7
     - the 1,048 nets at the copy's pin faces (256 read, 256 write and 12
       address and control pins of each memory), which leave at the mouth on
       the band; the inverse FFT and the accumulator use the same pins
   * - band, east-west
     - 30.552
     - 848 M2, 636 M4, 477 M6
     - 144 product bits, 512 FFT bits and the copies' muxed 256 read and
       256 write bits

The counts are of the tracks across the whole width, so they bound a cut
only where every net crosses it. Across the crossbar channel the bits named
(1,280) exceed the tracks left after the 10% reserve (1,156), so the channel
holds them only because part of the write data crosses over the low banks. The read pins of each memory stand at the
mouth on the band, so only the write, address and control nets run the
channel's length, and wires also cross the memories on M5 to M7, whose
obstructions stop at M4: the write data of ``u_spec_hi`` reaches it from the
capture strip over the low banks, and copy A's read data reaches the inverse
FFT east of its channel over ``u_acc_a1``. The global route, not the counts,
is the measure: with the settings above it leaves no edge over
(``runs/r18_compact.rst``). The band is the block's busiest routing.

The lane columns keep release 1.1's order (select, crossbar, operand,
partial, product) at 2, 4, 9, 15 and 22 um from the west edge of the lane
region, and the lanes are bands of 43 rows from the top of the high bank at
48.9 um up to 95.3 um. A column stands as many flops abreast as its lane's
bits need in 43 rows: one for the select and product columns, two for the
crossbar and operand columns and three for the partial column, which ends
about 19 um from the region's west edge. The accumulator columns stand in
copy A's channel at release 1.1's offsets. Columns one and three um from the
low banks' pins crowded their escape, and columns pressed into the band alone
(six abreast, or the partial column in two halves) left a dozen edges over.

Pins
~~~~

The pins keep release 1.1's edges and its order along each edge, at new
places. The stream's 258 pins run up the west edge from 1.0 to 123.2 um, each
on the M4 track nearest its share of the edge, about 0.48 um apart. On the
south edge, which the low banks, the high bank and copy B cover for most of
their width, the groups stand in the gaps between memories, west to east as
in release 1.1:

.. list-table:: South pins of the compact derivative
   :header-rows: 1

   * - Group
     - Pins
     - Span (um)
   * - ``reg_*``
     - 85
     - x 133.9 to 146.3, in the west part of copy B's channel, each on the M3
       track nearest its share, about 0.15 um apart
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - 35
     - x 146.7 to 151.8, in the east part of copy B's channel
   * - ``res_*``
     - 66
     - x 189.150 to 210.356, east of copy B, under the notch

Each group lists its ports in the same order as release 1.1, ``reg_clk`` and
``reg_rst_n`` among the ``reg_*`` pins as there. The register port stands in
copy B's channel, east of the middle of the edge, where release 1.1 had it in
the west half and the clock, reset and scan pins in the middle third. The
placer puts the register interface in copy B's channel, beside its pins. With the register pins in the crossbar channel, 18 of its flops
stood by the pins and the rest 85 um away in the band, and the tree of
``reg_clk`` took a level more, 43 ps later than release 1.1's at SS (run
record, section Clock bound). The floorplan check therefore holds the compact
derivative to the order of the groups along the south edge, and sign-off's
``frozen`` check compares the order of every pin along each edge with release
1.1's layout.

Power grid
~~~~~~~~~~

The grid is release 1.0's (section Power grid), with a grid of its own over
each memory as in ``cde_lp``. Sign-off counts each memory at its Liberty power
plus the budget of 4 mW, about 4.8 mW for a memory clocked through its gate,
and the block at about 44 mW on the workload, the same as ``cde_spare``,
whose drop on this grid was 1.06% on VDD and 1.04% on VSS. The compact
derivative draws that power from 80% of the die. The memories and their grids
are unchanged, so their drop is too. The cells' 10.6 mW stand in rows about
1.7 times as full, and the drop along a rail between two M5 straps grows with
that density. The parent's bump array at 50 um leaves 6 bumps on VDD and 5 on
VSS over the L, against 7 and 7 over release 1.1's, so each bump carries up to
1.4 times the current. Scaling the whole of ``cde_spare``'s drop by the worse
of the two factors gives about 1.8%, inside 2.5%, so the strap pitches are
kept for the lower layers. Sign-off's analysis of the compact derivative gave
1.21% on VDD and 1.66% on VSS (est.) on the layout of release 1.5, with the
bump array centred on the die (6 VDD and 5 VSS bumps over the L).

The parent may place the block at any offset of its array, and over the
compact L 2.1% of the offsets leave a rail two bumps and 72.4% leave three
(run record of the supply at every bump alignment). The grid is therefore
derived from the worst alignment, where each rail has two bumps at (108.5,
49.8) and (58.5, 99.8) um and the farthest dense rows stand about 100 um
away. There release 1.5's grid dropped 2.62% on VDD and 2.55% on VSS. The drop
grew from under 0.6% beneath the pads to 1.7% on average 60 to 80 um away,
and M8 and M9 carried nearly all of the sideways current, so the M9 straps
were made denser.

.. list-table:: M9 straps
   :header-rows: 1

   * - Layout
     - Width
     - Spacing between the rails
     - Pitch of a pair
     - Share of the layer a rail
     - Straps a rail
   * - release 1.5, and releases 1.0 to 1.4
     - 1.6 um
     - 1.0 um
     - 5.4 um
     - 30%
     - 39 (compact)
   * - ``cde_compact`` from release 1.6
     - 0.48 um
     - 0.06 um
     - 1.08 um
     - 44%
     - 195 VDD, 196 VSS

M8 and M9 allow straps of 2.0 um at most, and from 1.0 um wide they need 1.0
um of spacing, so at the 5.4 um pitch a strap can only grow to 1.7 um. Under
0.5 um the spacing is 0.04 um, which lets narrow straps cover more of the
layer. M8 keeps its 1.6 um straps, because dense M8 straps, with five times
as many vias to the M7 straps, moved the placement and left the global route
an edge over. With only M9 changed, the
placement and the route are release 1.5's.

The worst alignments found drop 2.51% on VDD and 2.53% on VSS (est.), 0.01
and 0.03 points over the limit, where a rail's two bumps stand near (109, 60)
and (59, 110) um. Every alignment run with three bumps or more met it, at
2.44% at worst. The worst pins of both rails are local. VSS's lie on the
bottom rail of the row segment between ``u_acc_b0`` and ``u_acc_b1``, which
has a single via stack to M5 because the M5 straps end at the lowest M6
strap, 0.37 um above the die's edge, and read about 1.1 points above the pins
around them. VDD's lie at the west ends of the rows beside the even low bank,
whose first M5 strap falls in the bank's halo, 0.6 points above their
surroundings. M5 straps carried on to the die's edge, a VSS strap on M6 along
the south edge and a VDD strap on M5 inside the row ends each moved the
placement and left the global route an edge over, so both causes remain and
``cde_compact`` is handed off as not signed off on its drop.

An M8 strap that ends on the north edge gets a supply pin along the whole
edge from the grid builder, across the notch, where the strap itself is cut.
That part of the pin is dropped with the lower layers' edge shapes.

Spare cells
~~~~~~~~~~~

The spare groups are those of ``cde_spare``: 24 groups of 17 cells and two
groups of 7 in copy A's channel, 422 cells, placed by the same script. The full
groups are spread over every row outside copy A's channel, so the crossbar
channel and copy B's channel hold some too (groups 07 and 11 at x 50.1 um,
groups 03 and 15 at x 143.6 and 140.5 um, on ``reg_clk`` beside the register
interface). A full group that meets a slice column in the band goes on in the
next row rather than past the column, where one had strayed 14 um from its
place. In the compact outline the worst row site lies 20.0 um from a spare
cell, and the worst in copy A's channel 18.0 um, against the reach of 30 um.
The floorplan check measures every row site.

Clock tree
~~~~~~~~~~

The tree is built as release 1.0's, with the memory branches and the input
lead of ``cde_lp``, but of SLVT buffers: the derivative's bound on the mean
register latency is release 1.1's plus 10 ps at SS and FF, and an earlier
arrival is allowed. On the layout of commit ``3ceaffd`` the clock report
gave ``clk`` 256.6 ps at SS and 160.4 ps at FF against release 1.1's 260.3
and 148.3 ps, 2.1 ps over the bound at FF. The port stands some 80 um from
the tree's first branch, and the memory and input branch heads that hung at
the far end of the root's wire loaded it about four times over the tree's
buffer there. With ``CLOCK_HEAD_DRIVER`` the accumulator and high-bank heads
take a buffer of their own beside the root, on the port's net, and are sized
again for their lead on the register mean; the input gates' heads stay, so
that the input registers keep to the port budgets, and the odd low bank's
head takes the SLVT cell of its size. The layout of commit ``1fbf217`` gives
``clk`` 254.6 ps at SS and 156.9 ps at FF, 1.4 ps inside the bound, and
``reg_clk`` 128.0 and 72.9 ps against 139.8 and 73.5 ps. The trials and the
hold buffers that the earlier registers cost are in the run record of the
derivative.

Checks
------

A script in CI holds the placed layout and the flow settings to this plan. It
reads the placed DEF, the flow settings and the chain report, and fails when
any of these does not hold:

* the die is the outline of the settings, at 1.7:1,
* the cells and macros fill no more than 3 points over the planned
  utilization of the L-shaped core (53%, and 67.6% for the compact
  derivative),
* the notch has a blockage on M1 to M9 and for placement, and holds no row,
  cell, pin or wire,
* no row lies in a hard placement blockage, and no cell either once the cells
  are legalized,
* every signal pin lies on its edge and part of it, on M2 to M7,
* every macro lies at its position and orientation, on the site grid and the
  M4 pitch, with no row (and, once legalized, no cell) in its halo (in the
  compact derivative: the low pair on the input strip, each copy's memories
  level and facing across the channel width, every memory inside the L, and
  no memory within two halos of another's pin edge),
* every gap under 5 um holds no row, and a gap wide enough for a row carries a
  placement blockage,
* the strip in front of the pins of each spectrum bank carries a placement
  blockage and, once the cells are legalized, holds no cell,
* the strip above the low pair holds rows across its width and no blockage,
* signals route on M2 to M7,
* there are 16 chains of at most 500 flops, each on one clock, holding every
  flop, joined to their scan pins, and none ending on a synchronizer stage,
* SLVT cells are at most 28% of the cells,
* in a layout with spare cells, every group holds exactly the cells of its
  mix, by instance name and master, and every row site lies within the
  planned reach of a spare cell, measured from the centre of the site to the
  centre of the cell (the worst site in the accumulator channel is also
  reported on its own).

A globally placed layout still has cells over a keep-out beside a macro pin,
such as the driver of the chip enable of ``u_spec_lo_odd``, which
legalization moves to the nearest row. The cell rules therefore apply only
when every cell stands on a row.
