Global-route overflow
=====================

The layouts up to r04 started detailed routing with 216 and 180 overflowed
global-route edges, and r05 and r06 did not record the figure. Rebuilt on
commit 77d1b55, the base layout's last global route (after power recovery)
left 162 overflowed edges, 110 of them listed in its congestion report. Every
edge was short by one to three tracks, and detailed routing still finished
with no violation.

.. figure:: r10_congestion_base.png

   Overflowed edges of the base layout (red, drawn a gcell larger) over the
   placed cells (grey), slice registers (blue) and memories (green), from
   ``scripts/congestion_map.py``.

Where it sat, and why
---------------------

* A vertical line along the read column of the accumulator channel, from
  y = 30 to 75 um, and at the channel's mouth below ``u_acc_b0``. The read
  column stood one flop in every row, so it formed a wall of flop pins that
  every horizontal wire between the two column halves of the cluster had to
  cross on M2 (67 of the 162 edges were on M2).
* The pin faces of the memories: the edges of the gcells that straddle a
  memory's pin edge, where only M6 runs horizontally over the macro. At
  ``u_spec_lo_even`` these are its write pins, whose data comes from the input
  register west of the bank, over the bank.
* M5 to M7 edges above the channel and the pin faces (50 edges), where the
  platform's uniform reserve of a quarter of the tracks applied although no
  cell pin is reached there.

Fixes
-----

Each change was judged at global route, on flow variants built side by side
from the working tree between commits 6af30fb and 423d25d, with the setting
under trial given on make's command line; their databases were not kept. The
figures are the overflowed edges of the last global route (GRT-0096 table),
and in brackets those listed in its congestion report. The rows up to the
timing weights ran with a hold margin of -0.5 ps, the later ones with the
-0.01 ps now set.

.. list-table::
   :header-rows: 1

   * - Layout
     - Overflow
     - Wire length (um)
   * - base, commit 77d1b55
     - 162 (110)
     - 408,313
   * - scan chains ordered by clock leaf (r09)
     - 181 (125)
     - 422,959
   * - + channel columns two flops abreast, 1 um kept free in front of the
       spectrum banks' pins
     - 92 (74)
     - 425,325
   * - + no padding of met hold endpoints (r09)
     - 59 (49)
     - 425,277
   * - + reserve 0.15 on M5 to M7
     - 13 (10)
     - 413,735
   * - + global route without timing weights
     - 4
     - 415,590
   * - + reserve 0.15 on M3 and M4 (M2 keeps 0.25)
     - 2
     - 416,506
   * - + reserve 0.1 on M3 to M7
     - 0
     - 417,160

The two edges left at a reserve of 0.15 sat at the same two places in three
layouts: beside the south-east corner of ``u_acc_b0``, where its read pins
lead down to the copy multiplexers in the FFT region, and in the channel at
y = 72 to 75 um, between the read and sum columns. Both were vertical edges
one track over, with free tracks left.

The channel's columns now stand two flops abreast in every other row, which
cleared M2. Global routing no longer weighs timing, because it drew the
accumulator path's critical nets into the channel's last tracks. M2 keeps its
reserve of 0.25 for access to the cells' pins on M1. M3 to M7 reach no cell
pin, and over the memories only M5 to M7 are open at all, so their reserve is
0.1. This last change moves the yardstick rather than the wires, and the run
that gave 0 overflow is the evidence that detailed routing can use it: it
routed with 0 violations.

Tried and not kept:

.. list-table::
   :header-rows: 1

   * - Change
     - Overflow
     - Why not
   * - partial placement blockages (60% in the channel, 50% at the pin faces)
     - 993 to 1,097
     - the router made them exclusion zones, which emptied the channel and
       added 25% of wire length
   * - channel 24 um wide
     - 66
     - the product column then collides with the lane region's edge
   * - 1 um kept free in front of the accumulator memories' pins too
     - 104
     - worse than without
   * - memory pin edges on the gcell grid
     - 191
     - the straddling gcells were not the cause
   * - channel columns centred between copy A and copy B
     - 24
     - worse than the lane bands' height
   * - placement density 0.56 or 0.52, or one site of cell padding
     - 6 to 17
     - more wire, no fewer overflowed edges
   * - M5 rail straps at 10.8 um instead of 5.4
     - 6 to 12
     - the straps' via stacks take about 2% of M3 and M4 only

The gate
--------

``flow/route_gate.tcl`` runs at the end of the global-route stage. The router
writes a congestion report only for a route that overflows, so the gate
removes the reports of earlier runs as the stage starts and stops the stage,
before its database is written, when the report of the last route exists and
lists an edge. It stopped every variant above with overflow, and a report that
exists but lists no edge is an error. With the stage stopped, the flow never
reaches detailed routing.

Not done: the overflow of the final layout at the sign-off commit is recorded
in the runs table from the sign-off run itself. No layout was routed with the
reserves of 0.1 and a deliberately crowded channel, so the margin of detailed
routing under the new reserve rests on the layouts built here.
