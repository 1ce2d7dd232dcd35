Sokoto-CDE integration
======================

``cde`` is a flat ASAP7 hard macro with an L-shaped outline. Its bounding box
is 236.412 um wide and 139.050 um high, and the north-east corner is left to
the carrier-recovery block. The spectrum stream enters on the west edge, the
result and register ports leave on the south edge, and the supply is taken
from M8 and M9 straps that cover the L. This document gives the chip
integrator what is needed to place, connect, power and time the block.

Unless a table names another run, every figure here comes from the views of
commit 586ef09 (``make views``), read by ``make parent-read``. The sign-off of
commit 586ef09 (``signoff run signoff/cde.toml --record``) judged the same
final DEF and GDS as those views.

Revisions
---------

Five releases of the block exist. Release 1.0 is revision 0 of the register
map. Release 1.1 is release 1.0 with ECO 1, revision 1: it adds the read-only
register ``CLIPPED`` at 0x2C and sets bits 7:4 of ``ID`` to 1, so ``ID`` reads
0xCDE10014 at four lanes (interface specification, section Registers). Ports,
pins, outline, supply straps and the placement of every 1.0 cell are the same
in both, so a parent can take either without a change of its floorplan. The
ECO layout adds 977 cells in free sites and removes 77 cells of the logic it
replaces. Its timing at the ports and its clock arrivals differ from 1.0 by a
few picoseconds, and its own views must be used for timing.

Release 1.2 is the speed grade ``cde_1100``: release 1.1's function, with
revision 1 of the register map, laid out anew from synthesis with ``clk`` at
909 ps (1.1 GHz). ``reg_clk`` stays at 4 ns, and the port budgets keep their
absolute values, so 509 ps of the stream's cycle and 359 ps of the result
port's are left inside the block. Its views are those of its own layout
(section Speed grade below).

Release 1.3 is the power-recovered layout ``cde_lp``: release 1.1's function
and register map at 1.0 GHz, laid out anew from synthesis, with each memory's
clock gated by its own chip enable. It draws less power on the same workload
and replaces the 1.1 macro without a change in the parent (section
Power-recovered layout below).

Release 1.4 is the spare-cell base ``cde_spare`` with ECO 2 made on it in
metal and vias only, ``cde_eco2``: ``cde_lp``'s function laid out anew with
422 spare cells in 26 groups, and then ``STATUS.ENDED`` (bit 12) and ``ID``
revision 2 wired from 17 of those spares (section Spare cells and ECO 2
below). ``ID`` reads 0xCDE10024 at four lanes. Both replace the 1.3 macro
without a change in the parent.

The figures in the sections below are those of release 1.0 unless a table
names the ECO layout, the speed grade, the power-recovered layout or release
1.4.

Views
-----

Every view is rebuilt from the repository by ``make views``, which writes them
to ``build/cde/views/`` from the final database of the layout flow. ``make
eco1-views`` writes those of the ECO 1 layout to ``build/cde/views_eco1/``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Source
   * - Layout
     - ``cde.gds``
     - copy of the GDS of ``make final``
   * - Abstract
     - ``cde.lef``
     - abstract of the final database, with the obstructions of every layer
       cut to the L by ``scripts/lef_notch.py`` and the L outline added on
       the OVERLAP layer
   * - Timing
     - ``cde_ss.lib``, ``cde_tt.lib``, ``cde_ff.lib``
     - timing model of one corner, each written in a session of its own with
       that corner's parasitics and the functional constraints
   * - Netlist
     - ``cde.v``
     - post-route netlist without supply ports, taps, fill or decap cells
   * - Parasitics
     - ``cde_ss.spef``, ``cde_tt.spef``, ``cde_ff.spef``
     - extraction with the platform's RC rules
   * - Constraints
     - ``cde.sdc``
     - functional mode as read for the slow view, written out in full

.. list-table:: Corners
   :header-rows: 1

   * - Corner
     - Cell libraries
     - Supply
   * - SS
     - LVT and SLVT, SS
     - 0.63 V
   * - TT
     - LVT and SLVT, TT
     - 0.70 V
   * - FF
     - LVT and SLVT, FF
     - 0.77 V

The kit's RC rules have one corner, so the three parasitic files are the same
extraction under each corner's name. The views carry the same 5% derate on
cells and wires as the block's own sign-off. Each corner's model is written
with only that corner loaded, because with several corners in one session the
fast model can take the slow corner's clock-to-output and hide hold misses at
the parent. The constraints of the views leave out the driving cell of the
block's own sign-off, which would add its delay to every arc, so every
model counts from the clock edge at the block's own clock pin.

``make views`` ends with ``scripts/check_views.py``, which fails when any of
these does not hold:

* the abstract has the die's size and exactly the DEF's pins, with the same
  direction, layer, shape and edge,
* no obstruction or pin of the abstract lies in the notch, every obstructed
  layer covers exactly the L, and the OVERLAP outline is the last obstruction,
* every model has every signal port with its direction, flags ``clk`` and
  ``reg_clk`` as clocks, and times every output from the clock of its
  constraint,
* the clock-to-output of every output falls from SS to TT to FF,
* the netlist has the DEF's signal ports and no physical-only cell,
* the GDS equals the final one and holds no shape of the kit's layers in the
  notch.

``make parent-read``, run after ``make views``, reads the views as a parent
does, with a parent's standard open tool (OpenROAD) rather than the router of
the block's own flow, and with nothing of the project beyond the views and
``scripts/parent_read.sdc``. It reads the kit's technology, cell and SRAM
LEFs and ``cde.lef``, places the block as a fixed instance 21.6 um inside a
larger parent die with rows over the whole parent core, and reads
``cde_ss.lib`` under the parent constraints described below. It fails when a
view cannot be read, when a shape of the block lies in the notch or an
obstruction leaves part of the L open on a routing layer, when the notch
lacks parent rows or holds a placement blockage, when a parent macro placed
in the notch touches a shape of the block, when a timed port of the model is
left unconstrained, or when a port group misses its budget. It then reads
everything again with the OVERLAP layer restored in a copy of the technology
LEF, and fails if the placer then moves a parent cell out of the notch or
leaves one on the L. Its reports are in ``build/cde/views/parent_read/``.

Placement and orientation
-------------------------

The block is placed as a fixed instance in orientation R0. Any other
orientation moves the notch out of the north-east corner and the stream pins
off the west edge, which the equalizer abuts. The block is 4,378 sites of
0.054 um wide and 515 rows of 0.27 um high, and its pins lie on the M3 and M4
tracks of its own origin. Its origin should therefore stand at a multiple of
0.108 um in x (site and M3 pitch) and of 2.16 um in y (row and M4 pitch) from
the parent's row and track origin, so that the parent's rows run on above and
below it and its tracks meet the pins.

Shapes of the block reach up to 23 nm beyond its south and north edges (M5
straps), and the supply pins up to 9 nm. The obstructions include this, so a
block abutting these edges keeps its spacing from the obstruction, not from the
bounding box.

Notch
-----

The notch is the part of the bounding box at x ≥ 177.282 um and
y ≥ 83.430 um from the block's origin (59.130 × 55.620 um). The block places
no cell, pin or metal there, and its own layout carries a routing obstruction
from M1 to Pad over it. The GDS also holds the notch's placement blockage as a
box on layer 31/0, which the kit's layer map does not name and which carries no
mask data. The notch belongs to the parent, which may place the
carrier-recovery block or its own cells there and route across it on every
layer.

The abstract's ``SIZE`` is the bounding box. On every layer the block uses,
from the threshold-voltage layers to Pad, its obstructions cover the L and end
at the notch edges, so a parent router sees the notch free on every layer. The
L is also given as a polygon on the OVERLAP layer, the LEF form that tells a
placer the footprint of a non-rectangular block.

The kit's technology LEF has its OVERLAP layer commented out. OpenROAD then
reads ``cde.lef`` with one warning (``ODB-0176 error: undefined layer
(OVERLAP) referenced``), drops the polygon and keeps every other obstruction.
The polygon stands last among the obstructions on purpose, because the reader
drops every obstruction that follows an undefined layer. Without the
polygon, the placer takes the bounding box as the block's footprint. In the
parent read of the views of commit 586ef09, four flops placed at the corners
of the notch were all moved out of it by ``detailed_placement``, the one at
the inner corner by 55.6 um. No form of the block's own LEF can carry the L
past this. The reader ignores a layer defined in a macro LEF, so the
footprint needs the layer in the technology. A parent that places cells in
the notch must therefore do one of these:

* read a copy of the kit's technology LEF with its three commented OVERLAP
  lines restored. The placer then takes the L, and in the parent read the four
  flops at the notch's corners kept their places.
* place only fixed blocks there, such as the carrier-recovery block as a hard
  macro. The legalizer allows one block over another's bounding box, and in
  the parent read a fakeram7_64x256 placed fixed in the notch passed
  ``check_placement`` and touched no shape of ``cde``.

Two OpenROAD commands take the bounding box even with the OVERLAP layer
defined. ``cut_rows`` cuts the parent's rows around the whole box, notch
included, so the notch's rows must be made again after it or left uncut.
``check_placement`` reports ``cde`` in its padding check whenever a cell stands
in the notch, since that check walks the bounding box, and such a report is
not an overlap.

Pins
----

Every signal pin is a 0.2 um stub of its layer's minimum width at the die edge,
on a routing track. No pin lies on the north or east edge or on an edge of the
notch.

.. list-table:: Signal pins, centres in um from the block's origin (views of commit 586ef09, ``make views``)
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Ports, in order
     - Span
   * - west
     - M4
     - 258
     - ``spec_valid``, ``spec_sob``, ``spec_data[0]`` to ``[255]``, from south
       to north, about 0.53 um apart
     - y 1.260 to 137.772
   * - south
     - M3
     - 85
     - ``reg_ack``, ``reg_addr``, ``reg_clk``, ``reg_rdata``, ``reg_req``,
       ``reg_rst_n``, ``reg_wdata``, ``reg_we``, from west to east, about
       0.52 um apart
     - x 44.541 to 88.461
   * - south
     - M3
     - 35
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in[0]`` to ``[15]``,
       ``scan_out[0]`` to ``[15]``, from west to east, 0.9 um apart
     - x 102.897 to 133.497
   * - south
     - M3
     - 66
     - ``res_data[0]`` to ``[63]``, ``res_ready``, ``res_valid``, from west to
       east, below the notch
     - x 177.705 to 234.981

Supply straps
-------------

``VDD`` and ``VSS`` are pins on M8 (east-west) and M9 (north-south) only.
In the views of commit 586ef09 the straps are 1.6 um wide, and each rail has
a strap every 5.4 um on both layers, the VSS straps 2.6 um from the VDD ones.
They cover the L and stop 1 um short of the notch. The M9 straps over the
notch's columns end at y = 82.430 um, and the M8 straps in the notch's rows
end at x = 176.282 um.
The parent joins them from above through V9 and its Pad layer. The block
obstructs every layer from M1 to Pad over the L, so parent signals never cross
it.

Power and IR drop
-----------------

The static drop may reach 2.5% of the supply on each rail, and the drops of
the block and of the parent add, so the limit holds for their sum. The
block's power was analysed at TT and the typical supply of 0.7 V with the
activity of the workload run (26.3 us of the bench's ``workload`` test),
58.57 mW in all (est.). The sign-off report breaks it down as follows.

.. list-table:: Power on the workload, sign-off of the 1.0 layout rebuilt at commit d882008 (``signoff run signoff/cde.toml``), mW
   :header-rows: 1

   * - Part
     - Power
   * - Memories, 7 (est.)
     - 47.89
   * - Clock network
     - 1.67
   * - Sequential cells
     - 3.49
   * - Combinational cells
     - 5.52
   * - Total
     - 58.57
   * - of the total: leakage
     - 0.95

The memories have no power model, so their figure is formed from two parts.
The Liberty view of ``fakeram7_64x256`` gives each memory about 2.84 mW at
the workload's activity: 2.69 mW of internal power, up to 0.04 mW of
switching power on its pins and 0.13 mW of leakage. The sign-off
configuration then adds the budget of 4 mW that the specification sets for
each memory. Each memory is therefore counted at 6.83 to 6.86 mW, 2.8 mW
over its budget of 4 mW, and the seven together at 47.89 mW instead of the
28 mW that the budget alone gives. The IR analysis takes the same per-cell
figures, so the drops below rest on 6.8 mW a memory. They are pessimistic
against the budget, and every memory figure is an estimate. The standard
cells draw 10.68 mW, of which 0.95 mW is leakage (the leakage figure covers
the memories' 0.90 mW as well).

.. list-table:: Static drop in the block, sign-off of commit 586ef09 (``signoff run signoff/cde.toml --record``)
   :header-rows: 1

   * - Rail
     - Worst drop
     - Share of 0.7 V
     - Worst point (um)
   * - VDD
     - 6.95 mV (est.)
     - 0.99% (est.)
     - supply pin of ``u_acc_a1`` (160.6, 113.6)
   * - VSS
     - 7.65 mV (est.)
     - 1.09% (est.)
     - supply pin of ``u_spec_lo_even`` (24.7, 23.1)

The parent's share is therefore 1.41% (est.) at most, for its bumps, pads,
Pad-layer routing and the vias into the block's M9 straps. The feed points
generated from the final DEF of commit 586ef09 equal those of the sign-off
configuration.

The drop assumes the parent's flip-chip bumps that follow. They form a square
array at a pitch of 50 um, centred on the block, 5 columns by 3 rows, with
VDD and VSS alternating in both directions and the south-west bump on VDD. The
bump over the notch at (218.2, 119.5) um serves the carrier-recovery block,
which leaves 7 bumps on each rail. Each bump sits on a 20 um square pad that
is joined by V9 vias to every M9 strap of its rail lying wholly under it,
three or four straps. A pad is modelled by 12 feed points along each such
strap, 300 points on VDD and 264 on VSS, which ``scripts/power_sources.py
--pitch 50 --pad 20`` generates from the final DEF. The same array at other
offsets is covered in section Bump alignments, where the grade misses the
limit at some of them. A parent whose bumps differ in pitch or pad must
analyse the block's drop again with feed points at its own bumps.

Clocks
------

.. list-table:: Clocks, with insertion delays at SS from the block's clock pin (views of commit 586ef09, ``make views``, then ``scripts/clock_report.tcl`` with the views' SS parasitics and constraints)
   :header-rows: 1

   * - Port
     - Function
     - Period
     - Uncertainty (setup, hold)
     - Mean register arrival
     - Register arrivals
   * - ``clk``
     - core clock
     - 1.000 ns (1.0 GHz), 10.000 ns in scan shift
     - 30 ps, 8 ps
     - 215.4 ps
     - 204.6 to 239.2 ps, skew 34.7 ps
   * - ``reg_clk``
     - register clock, asynchronous to ``clk``
     - 4.000 ns (250 MHz), 10.000 ns in scan shift
     - 100 ps, 8 ps
     - 87.9 ps
     - 80.4 to 91.4 ps, skew 11.0 ps

Every crossing between the two clocks lies inside the block, so the parent
needs no relation between them and treats them as asynchronous. Each arrival
is midway between the early and late arrival of a register, and the port
budgets count from the mean of them. The models give the insertion delay as
clock-tree-path arcs. At an ideal edge on the pin they span 155.0 to 249.1 ps
on ``clk`` and 76.9 to 95.5 ps on ``reg_clk``, before the 5% derate. The
shortest on ``clk`` lies among the early arrivals of the memory branches
(147.2 to 167.5 ps), below every register's (186.4 ps and later).

The seven memories are clocked ahead of the registers on their own branches
of the ``clk`` tree, so that their 50 ps hold is met without delay cells and
their read paths gain the time. At SS their late arrivals lie 39.4 to 66.1 ps
(est.) ahead of the mean late register arrival. These are estimates, because
the load of each memory's clock pin comes from its typical-only view. The
lead is internal and asks nothing of the parent.

In scan shift both clocks run at 100 MHz. The views model the functional
mode only, so shift mode is timed at the parent from the block's own
sign-off. It gave +620 ps (est.) of setup slack in shift mode (sign-off of
commit 586ef09, ``signoff run signoff/cde.toml --record``), with the scan
ports budgeted at 2.0 ns in and out. The slack is an estimate, because the
worst of all paths includes those through the memories.

Resets
------

Both resets are active low and asynchronous to the clocks. Each enters a
two-flop synchronizer on its own clock, and every other flop of its domain is
reset synchronously behind it, because no ASAP7 scan flop has an asynchronous
reset. A reset therefore acts only on edges of its own clock. That clock must
run while the reset is asserted, and the reset must stay low for at least two
of its cycles, since the first synchronizer stage may miss one edge.

A core reset alone (``rst_n``) aborts a running sweep, empties the result FIFO
and clears the counters. ``res_valid`` is 0 from the second rising edge of
``clk`` after ``rst_n`` falls to the end of the first cycle after the reset,
and the stream is ignored while the reset lasts. The register domain keeps
every register. A command whose handshake it cuts is withdrawn and reported as
``LOST``, unless the core had answered in the handshake's last cycles
(Sokoto-CDE interface, section Resets). After the reset the core takes no command until it has seen the
command request low and 32 core cycles have passed, and ``STATUS.CORE_RESET``
stays 1 until then, so a command written in that time is refused.

A register reset alone (``reg_rst_n``) returns every register to its reset
value and clears the sticky status bits. ``reg_ack`` is 0 from the second
rising edge of ``reg_clk`` after ``reg_rst_n`` falls until the reset ends, and
a request made then waits and is served after it. A running sweep, the result
FIFO and the counters are left alone, and a command already in flight
completes its handshake without setting an outcome flag.

At power-up both resets must be asserted together, with both clocks running,
so that the command request between the domains starts from a known state.
The testbench holds both low for six cycles of ``reg_clk``, and the parent
must hold them at least as long. Either reset may later be asserted alone with
the outcomes above (Sokoto-CDE interface, section Resets).

The models time each reset against its clock only as the bound of one core
period (1 ns) on the wire to the first synchronizer stage, with no hold check.
The parent read of the views of commit 586ef09 bounds each at 1 ns from the
parent's port in the same way, with 934.3 ps of slack.

Scan
----

Full scan uses 16 chains, each joined to ``scan_in[i]`` and ``scan_out[i]``.
A chain holds flops of one clock only and shifts on that clock.

.. list-table:: Chains (views of commit 586ef09, chain report of the layout flow that ``make views`` builds)
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
   * - 0 to 2, 4 to 14
     - ``clk``
     - 399
   * - 15
     - ``clk``
     - 395
   * - 3
     - ``reg_clk``
     - 157

The chains hold all 6,138 flops. ``scan_en`` at 1 selects shift, and it also
opens every clock gate through its test enable, so every flop shifts. The scan
flops have an inverting output only, so a chain inverts at every stage. All
lengths are odd, so each ``scan_out[i]`` gives the bit shifted into
``scan_in[i]`` a chain length of cycles earlier, inverted. ``scan_en`` is a
static mode input that the block's sign-off holds constant in each mode and
times no path from, so the tester must change it only while both clocks are
stopped. In the functional mode ``scan_en`` must be 0. After a shift every flop
holds shifted data, the command request between the domains included, so both
resets are asserted together, as at power-up, before the functional mode is
used.

Port timing
-----------

The block's sign-off budgets the time outside the block at each port, counted
from the mean arrival of the port's clock at the block's own registers. The
smallest delays outside are 0. The block was closed with a BUFx2_ASAP7_75t_L
driving every input and 10 fF on every port.

The parent read times the SS model under these budgets with
``scripts/parent_read.sdc``. There the clocks reach the block's pins straight
from the parent's ports with an ideal edge, the parent's registers at the
ports are clocked at the block's mean register arrival of the table above,
each port gets its budget as the largest and 0 as the smallest delay outside,
and the drivers, loads and clock uncertainties are those of the block's
sign-off. The slacks below are what remains when the parent takes its whole
budget.

.. list-table:: SS model against the budgets (views of commit 586ef09, ``make views``, then ``make parent-read``), worst port of each group, ps
   :header-rows: 1

   * - Ports
     - Clock
     - Budget
     - Setup or clock-to-output
     - Hold or earliest clock-to-output
     - Setup slack
     - Hold slack
   * - ``spec_valid``, ``spec_sob``, ``spec_data``
     - ``clk``
     - 400 in
     - setup 105.0
     - hold 191.4
     - 245.9
     - 27.4
   * - ``res_ready``
     - ``clk``
     - 550 in
     - setup 91.0
     - hold 147.7
     - 105.3
     - 67.3
   * - ``res_valid``, ``res_data``
     - ``clk``
     - 550 out
     - 404.5
     - 312.6
     - 230.9
     - 89.2
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata[15:0]``
     - ``reg_clk``
     - 1,800 in
     - setup 517.1
     - hold 68.5
     - 1,493.6
     - 12.7
   * - ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - 1,800 out
     - 306.7
     - 202.2
     - 1,881.2
     - 106.3
   * - ``scan_in`` (functional mode)
     - the chain's
     - a fifth of the period, in
     - setup −16.7
     - hold 199.4
     - 630.0
     - 9.4
   * - ``scan_out`` (functional mode)
     - the chain's
     - a fifth of the period, out
     - 401.2
     - 214.5
     - 584.2
     - 95.7

Every figure is the model's own, counted from an ideal clock edge at the
block's pin. A parent tree's real slew at the pin moves them along the
model's clock transition axis. The model has no arc for ``reg_wdata[31:16]``,
which the register map ignores, or for ``scan_en``, which is held by case
analysis. No port path starts or ends at a memory, so none of these figures
rests on the memories' typical-only view.

Memory timing
-------------

The seven fakeram7_64x256 memories have one timing view, at the typical
corner, and it stands for them at every corner. Their cell delays carry a 10%
derate (0.90 early, 1.10 late), twice that of the cells, so every figure on a
memory path is an estimate in all three models. The block's internal slack on
memory paths rests on that view, and its port timing does not.

Constraints for the parent
--------------------------

The parent applies these to the block, and ``scripts/parent_read.sdc``
writes them for OpenSTA:

* ``clk`` at 1.000 ns and ``reg_clk`` at 4.000 ns, asynchronous to each other,
  with at most 30 ps and 100 ps of setup uncertainty and 8 ps of hold
  uncertainty at the block's pins,
* the port budgets above, counted from the block's mean register arrival,
  with 0 as the smallest delay outside,
* no input driven more weakly than by a BUFx2_ASAP7_75t_L, and no more than
  10 fF on any port, or else the port is timed again with the model,
* ``rst_n`` and ``reg_rst_n`` within one core period (1 ns) of the parent's
  reset source, with no hold check, and asserted as the section Resets
  requires,
* ``scan_en`` at 0 in the functional mode, and in scan shift both clocks at
  10 ns with 2.0 ns in and out at the scan ports,
* the block in orientation R0 on the grid of the section Placement and
  orientation, with the notch handled as the section Notch requires,
* the parent's own static drop within 2.5% less the block's.

Figures and their runs
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit
     - Command
   * - notch, obstructions, pins, supply straps, reader's handling of
       OVERLAP, placement in the notch, port timing, reset slack
     - 586ef09
     - ``make views``, then ``make parent-read``
   * - clock insertion delays, memory clock lead (est.)
     - 586ef09
     - ``make views``, then ``scripts/clock_report.tcl`` at SS on the final
       DEF with the views' SS parasitics and ``timing.sdc``
   * - scan chains
     - 586ef09
     - the chain report of the layout flow (``make views``)
   * - IR drop (est.), power (est.), scan shift slack (est.)
     - 586ef09
     - ``signoff run signoff/cde.toml --record`` on the same final DEF and
       GDS as the views
   * - bump feed points
     - 586ef09
     - ``scripts/power_sources.py --pitch 50 --pad 20`` on the final DEF

Speed grade
-----------

``make grade-views`` writes the views of the grade to
``build/cde/views_cde_1100/``, in the same set and form as those of release
1.0, with the timing views and constraints at 909 ps. The outline, the
notch, every pin's shape and place, the pin order and the supply straps equal
release 1.1's: sign-off's ``frozen`` check compares the grade's DEF with
release 1.1's, and the pin blocks of the two abstracts are the same. The
parent read (``make parent-read FLOW_VARIANT=cde_1100``) passes as for
release 1.0.

The mean register arrival, which the parent balances its tree to, is within
4 ps of release 1.1's on both clocks at SS and FF (clock report on both
layouts, ``runs/r14_speed_grade.rst``), so the grade replaces the 1.1 macro
without a change in the parent's tree. The parent still uses the grade's own
timing views, because its port timing and insertion-delay arcs differ by a
few picoseconds.

.. list-table:: Speed grade at sign-off (``signoff run signoff/cde_1100.toml``, layout of commit ab0aa8c; est. where the SRAMs count)
   :header-rows: 1

   * - Figure
     - Grade
     - Release 1.1
   * - Core clock
     - 909 ps, setup +25.0 ps at SS (est.)
     - 1,000 ps, setup +29.8 ps
   * - Hold, worst corner
     - +7.9 ps at FF (est.)
     - +0.9 ps at FF
   * - Mean register arrival of ``clk`` at SS and FF
     - 261.7 and 147.2 ps
     - 259.3 and 148.1 ps
   * - Mean register arrival of ``reg_clk`` at SS and FF
     - 142.3 and 77.0 ps
     - 138.0 and 72.7 ps
   * - Port registers, farthest from the mean
     - 40.9 ps (limit 45.5 ps)
     - 11.1 ps
   * - Power on the workload at TT
     - 64.39 mW (est.), leakage 0.978 mW
     - 58.66 mW, leakage 0.953 mW
   * - Static IR drop, VDD and VSS
     - 1.10% and 1.37% (est.)
     - 0.99% and 1.09%

The stream's input register and the register of the previous beat are
clocked about 40 ps ahead of the mean at SS (21 ps at FF), so that the hold of
the stream inputs needs few delay cells, and the spectrum banks keep their
lead on them. The stream's budget still counts from the mean arrival, and
the input register's own offset is inside the block's timing: the parent
keeps the budgets of the port table. Each memory counts 4.4 mW of budget at
this period, on top of its Liberty power, so power and IR drop are
pessimistic estimates as in release 1.0.

Power-recovered layout
----------------------

``make lp-views`` writes the views of ``cde_lp`` to
``build/cde/views_cde_lp/``, in the same set and form as those of release
1.0, with the timing views and constraints at 1.0 ns. The outline, the
notch, every pin's shape and place, the pin order and the supply straps equal
release 1.1's (sign-off ``frozen`` against release 1.1's DEF), and the parent
read (``make lp-parent-read``) passes as for release 1.0. Its own views must
be used for timing, because its port timing and insertion-delay arcs differ
from release 1.1's by a few picoseconds.

Each memory is clocked through a clock gate beside its clock pin, enabled by
its chip enable, so a memory sees a clock edge only in a cycle with an access.
Every register, result and cycle count is that of release 1.1. In scan shift
the gates are open, as every clock gate of the block is, so the memories are
clocked during a shift, and their contents are not valid after it. The gates
and their branches are internal and ask nothing of the parent.

The mean register arrival, which the parent balances its tree to, is within
7.0 ps of release 1.1's on both clocks at SS and FF (clock report on both
layouts, ``runs/r15_power_recovery.rst``), so the layout is a drop-in.

.. list-table:: Power-recovered layout at sign-off (``signoff run signoff/cde_lp.toml --record``, layout of commit 37e7c5a; est. where the SRAMs count)
   :header-rows: 1

   * - Figure
     - cde_lp
     - Release 1.1
   * - Core clock
     - 1,000 ps, setup +53.6 ps at SS (est.)
     - 1,000 ps, setup +29.8 ps
   * - Hold, worst corner
     - +9.0 ps at FF (est.)
     - +0.9 ps at FF
   * - Mean register arrival of ``clk`` at SS and FF (clock report)
     - 267.3 and 154.4 ps
     - 260.3 and 148.3 ps
   * - Mean register arrival of ``reg_clk`` at SS and FF (clock report)
     - 141.4 and 74.4 ps
     - 139.8 and 73.5 ps
   * - Port registers, farthest from the mean
     - 30.1 ps (limit 50 ps)
     - 11.1 ps
   * - Power on the workload at TT
     - 44.01 mW (est.), memories 33.53 mW of it, leakage 0.952 mW
     - 58.66 mW, memories 47.89 mW of it, leakage 0.953 mW
   * - Static IR drop, VDD and VSS
     - 0.91% and 1.00% (est.)
     - 0.99% and 1.09%

The memories still count 28 mW of budget, 4 mW each, on top of their Liberty
power, which falls from 19.90 to 5.53 mW because each memory's clock pin now
draws its energy only on the 17.5% to 35.0% of cycles in which the workload
accesses it. The stream's input register and the register of the previous
beat are clocked about 25 to 30 ps ahead of the mean at SS, and the
stream's budget still counts from the mean, so the parent keeps the budgets of
the port table.


Spare cells and ECO 2
---------------------

``make spare-views`` and ``make eco2-views`` write the views of ``cde_spare``
and ``cde_eco2`` to ``build/cde/views_cde_spare/`` and
``build/cde/views_cde_eco2/``, in the same set and form as those of release
1.0, with the timing views and constraints at 1.0 ns. The outline, the notch,
every pin's shape and place, the pin order and the supply straps equal release
1.1's (sign-off ``frozen`` of ``cde_spare`` against release 1.1's DEF, and of
``cde_eco2`` against ``cde_spare``'s, which also keeps every base layer and M8
and M9). The parent read of each set of views passes (``make
spare-parent-read``, ``make eco2-parent-read``). Their own views must be used
for timing: the port timing and insertion-delay arcs differ from release
1.3's by a few picoseconds.

.. list-table:: Release 1.4 against release 1.3 (sign-off of each, ``--record`` runs of commits 14d8422 and 8211f4a; est. where the SRAMs count)
   :header-rows: 1

   * - Figure
     - cde_eco2
     - cde_spare
     - Release 1.3 (cde_lp)
   * - Register map
     - revision 2: ``STATUS.ENDED``, ``ID`` 0xCDE10024
     - revision 1, as release 1.3
     - revision 1
   * - Core clock, setup at SS
     - 1,000 ps, +42.1 ps (est.)
     - 1,000 ps, +42.1 ps (est.)
     - 1,000 ps, +53.6 ps (est.)
   * - Hold, worst corner
     - +4.7 ps at FF (est.)
     - +4.2 ps at FF (est.)
     - +9.0 ps at FF (est.)
   * - Mean register arrival of ``clk`` at SS and FF (sign-off)
     - 268.6 and 149.9 ps
     - 268.6 and 149.9 ps
     - 267.8 and 155.0 ps
   * - Mean register arrival of ``reg_clk`` at SS and FF (sign-off)
     - 141.9 and 75.7 ps
     - 140.4 and 74.9 ps
     - 139.3 and 73.5 ps
   * - Port registers, farthest from the mean (sign-off, SS)
     - 34.5 ps (limit 50 ps)
     - 34.5 ps
     - 30.1 ps
   * - Power on the workload at TT
     - 44.18 mW (est.), leakage 0.95 mW
     - 44.18 mW (est.), leakage 0.95 mW
     - 44.01 mW (est.), leakage 0.95 mW
   * - Static IR drop, VDD and VSS
     - 1.06% and 1.04% (est.)
     - 1.06% and 1.04% (est.)
     - 0.91% and 1.00% (est.)
   * - Cells of the layout, without fill and taps
     - 31,707, 17 of the 422 spares in use
     - 31,707, 422 spares
     - 31,132

The spare cells sit in 24 groups of 17 cells (inverters, NAND2, NOR2, AOI21,
OAI21, XNOR2, a buffer, a delay cell, two scan flops, a clock gate and two
ties) spread over the rows, and two small groups in the accumulator channel
(floorplan notes, section Spare cells). Every row site lies within 30 um of a
spare cell. The 48 spare flops are scan flops in the chains: there are
still 16 chains, the longest of 403 flops against 400 in release 1.3, and the
scan patterns must be generated from the release's own netlist. The unused
spares draw only leakage.

ECO 2 changes no port and no pin, and no timing arc at a port beyond a few
tenths of a picosecond. A parent that reads ``STATUS`` ignores bit 12 at
revisions 0 and 1, where it reads 0. Software that waits for a sweep to end
may poll ``ENDED`` instead of ``BUSY``: it clears ``ENDED`` by writing 1 to
bit 12 before START and waits for ``ENDED`` = 1 (interface specification,
section Registers, STATUS). ``cde_eco2`` is therefore a drop-in for release
1.3 and for ``cde_spare``, and the only change that a parent sees is the
register map's revision 2.

Area-recovered derivative
-------------------------

``cde_compact`` carries the function of ``cde_eco2`` (``ID`` revision 2,
``STATUS.ENDED``) with the spare groups of ``cde_spare`` in an outline of 80%
of release 1.1's die. It is not a drop-in: the parent must place it anew and
change its wiring to the new pin places, while the ports, the order of the
pins along each edge, the port budgets, the clocks and the supplies stay as in
release 1.1. ``make compact-views`` writes its views to
``build/cde/views_cde_compact/``, in the same set and form as those of
release 1.0, and ``make compact-parent-read`` reads them as a parent does
with the derivative's outline and insertion delays.

.. list-table:: Outline and pins of cde_compact against release 1.1 (views and sign-off of commit 1fbf217; the outline and pins are those of commit 3ceaffd)
   :header-rows: 1

   * - Figure
     - cde_compact
     - Release 1.1
   * - bounding box
     - 211.356 × 124.200 um, 3,914 sites by 460 rows
     - 236.412 × 139.050 um
   * - notch, from the block's origin
     - x ≥ 158.490 um, y ≥ 74.520 um (52.866 × 49.680 um)
     - x ≥ 177.282 um, y ≥ 83.430 um
   * - stream pins, west edge, M4
     - y 1.260 to 122.940 um
     - y 1.260 to 137.772 um
   * - ``reg_*``, south edge, M3
     - x 133.929 to 146.277 um
     - x 44.541 to 88.461 um
   * - ``clk``, ``rst_n``, scan, south edge, M3
     - x 146.709 to 151.821 um
     - x 102.897 to 133.497 um
   * - ``res_*``, south edge, M3
     - x 189.297 to 210.213 um
     - x 177.705 to 234.981 um
   * - supply straps
     - M8 1.6 um every 5.4 um; M9 0.48 um every 1.08 um from release 1.6
       (1.6 um every 5.4 um in release 1.5); 1 um short of the notch
     - M8 and M9 1.6 um every 5.4 um

Every group keeps release 1.1's order of ports, and sign-off's ``frozen``
check holds the order of every pin along each edge to release 1.1's layout.
The register port now stands east of the middle of the south edge. The
origin should stand on the same grid as release 1.0's (section Placement and
orientation), and the notch rules of that section apply to the new corner.

.. list-table:: Timing and power of cde_compact (sign-off and clock report of the layout of commit b2e1531, release 1.6; est. where the SRAMs count)
   :header-rows: 1

   * - Figure
     - cde_compact
     - Release 1.1
   * - mean register latency of ``clk``, SS and FF (clock report)
     - 254.8 and 157.0 ps
     - 260.3 and 148.3 ps
   * - mean register latency of ``reg_clk``, SS and FF (clock report)
     - 128.0 and 72.9 ps
     - 139.8 and 73.5 ps
   * - mean insertion delay at SS on the views (clock report, views' SS
       parasitics and ``timing.sdc``)
     - ``clk`` 198.0 ps, ``reg_clk`` 80.6 ps
     - ``clk`` 215.4 ps, ``reg_clk`` 87.9 ps
   * - port registers, farthest from the mean
     - 45.0 ps (limit 50 ps)
     - 11.1 ps
   * - power on the workload at TT
     - 44.05 mW (est.), leakage 0.97 mW
     - 58.66 mW, leakage 0.953 mW
   * - static IR drop, VDD and VSS
     - 2.51% and 2.53% (est.) at the worst bump alignment, over the limit
       (next section); 1.21% and 1.66% in release 1.5 with the array centred
     - 0.99% and 1.09%, array centred

The clocks arrive earlier than release 1.1's at SS on both clocks and at FF
on ``reg_clk``, which a parent tree balanced to release 1.1 may take as it
is. ``clk`` arrives 8.7 ps later than release 1.1's at FF, within the 10 ps
that the derivative was to keep, with 1.3 ps to spare; a parent balanced to
release 1.1 keeps its hold margin at the ports less those 8.7 ps, or
balances its tree to the derivative's own insertion delay, which the views
give. The port budgets count from the derivative's own mean, as before, and
the parent read passes with every port group inside its budget. The static
drop is judged at the worst alignment of the parent's bump array for each
rail, as the next section gives.

Bump alignments
~~~~~~~~~~~~~~~

The drop assumes the bump model of section Power and IR drop: a 50 um array
with VDD and VSS in a checkerboard, each bump on a 20 um pad that lies inside
the die and is joined to every M9 strap of its rail lying wholly under it,
and no bump whose centre is over the notch. The parent may place the block at
any offset of that array. An offset below is the place of a VDD bump measured
from the block's origin, and the VDD bumps repeat every 100 um in x and at
(50, 50) um, so every alignment is an offset in a 100 × 50 um cell.

.. list-table:: Drop at the worst alignments (sign-off ``ir``, est., run record of the supply at every bump alignment)
   :header-rows: 1

   * - Layout
     - Fewest bumps of a rail
     - Worst offset, VDD and VSS
     - Drop there, VDD and VSS
     - Alignments that meet 2.5%
   * - ``cde_compact`` from release 1.6, not signed off
     - 2 (1.1% of offsets for each rail)
     - (59.999, 9.999) and (8.490, 9.999) um
     - 2.51% and 2.53%
     - every alignment run with three bumps or more of each rail (2.44% at
       worst), and the two-bump alignments whose bumps stand near y = 50
       and 100 um or 25 and 75 um, but not those near y = 60 and 110 um
   * - ``cde_compact`` of release 1.5
     - 2
     - the same
     - 2.62% and 2.55%
     - those run with three bumps or more, and the far end of the two-bump
       region
   * - ``cde_1100`` (release 1.2)
     - 3 (17.4% of offsets for each rail)
     - (27.282, 33.430) and (77.282, 33.430) um
     - 2.73% and 2.85%; 2.57% and 3.23% at four bumps
     - those run with five bumps or more of each rail (41.0% of offsets)
   * - ``cde_spare`` and ``cde_eco2`` (release 1.4)
     - 3
     - (27.282, 33.430) and (77.282, 33.430) um
     - 1.75% and 1.82%; 2.12% and 2.33% at four bumps
     - every alignment run

``signoff/cde_compact.toml`` feeds each rail from its own worst offset, where
release 1.6's layout misses the limit by 0.01 points on VDD and 0.03 on VSS,
so ``cde_compact`` is handed off as not signed off with both drops listed in
``signoff/pending``. A parent that uses it should keep three bumps of each
rail over the L, as all but 2.1% of the offsets do, or at least place the array so that no rail is left with two bumps near y = 60 and
110 um (offsets x from 58.49 to 60 um with y under 10 um for VDD, x from 8.49
to 10 um with y under 10 um for VSS). The grade misses the limit where a rail
keeps three or four bumps, so a parent that uses it must align its bumps so that each rail keeps five or more over
the L (for instance the centred alignment of section Power and IR drop, 7
and 7). Release 1.5's layout misses at its two-bump alignments and is
superseded by release 1.6's, which keeps its outline, signal pins, pin order
and clock bound, so that a parent that placed release 1.5 takes it
unchanged. Its supply pins on M9 are now 195 VDD and 196 VSS straps of 0.48
um at a pitch of 1.08 um, in place of 39 a rail of 1.6 um at 5.4 um, over the
same area, and a parent's pad of 20 um lands on 18 or 19 straps of its rail.
