Hold repair by class
====================

The early memory clock (r05) took the memory inputs out of hold repair, but
the layout still carried about a tenth of its cells as hold buffers. Rebuilt
on commit 77d1b55, it had 2,463 of them: 1,380 from the repair after the clock
tree and 1,083 from the repair at global route. ``flow/hold_classes.tcl`` now
reports, around the repair after the clock tree, the failing endpoints by
class with the worst path of each, and the hold buffers by the class of the
pins they feed, following chains of them. A path belongs to ``scan`` when it
ends at a scan flop's SI pin, to ``memory`` at a memory pin, to ``input``
when it starts at an input port, and to ``functional`` otherwise. The same
script counted the buffers of the finished layouts below.

Before repair, base layout (failing endpoints at either corner)::

    hold classes: before repair: 447 endpoints below 0 ps hold slack
      scan          198 endpoints, worst -10.3 ps from u_ifft.top_row_q[114]/QN to u_accum.sum_q[207]/SI
      memory          0 endpoints
      input         248 endpoints, worst -13.4 ps from spec_data[163] to u_capture.in_data_q[163]/D
      functional      1 endpoints, worst -0.3 ps

Scan links
----------

The stitch after global placement orders each chain by location only, so
neighbouring flops on different branches of the clock tree were linked. In
the worst path above, the launching flop hangs two clock gates deep under the
FFT's row gate and the capturing one under the accumulator's sum gate. The
paths part right after the root buffer, so the hold check carried the early
derate on one branch and the late derate on the other over some 120 ps of
latency, about 12 ps, on top of 6 ps of real skew.

``flow/scan_restitch.tcl`` runs after the tree is built, before timing
repair. Each chain keeps its flops, its first and its last flop, and with
them its scan ports and the stitch report. The flops between are taken leaf
net by leaf net, the latest leaf first, each leaf in its old order. A link
then stays on one leaf, where the two clock paths share all but the last
wire, or runs from a later leaf to an earlier one. Failing scan endpoints
before repair fell from 198 to 8, and the 8 left start at a scan input port.
Ordering by clock arrival alone, in bins of 10 ps, left 212: arrival was the
wrong key, since the derates on the parted branches caused the misses, not
the nominal skew.

Padding of met endpoints
------------------------

The repair at global route found 26 to 32 endpoints below zero in the layouts
built here, yet inserted some 1,000 buffers. The router's repair pads every
endpoint that meets hold by less than its own allowance for coupling and
variation, 914 endpoints in one layout (the router's own message is in the
tool notes' log excerpts). No limit of the specification asks for that margin, and the
sign-off times hold without coupling. ``HOLD_SLACK_MARGIN`` is now -0.01 ps,
which the router reads as "repair misses only". A miss of under 0.01 ps at the
flow's extraction could pass through, and the ECO stage (r08) times the routed
layout again with the same margin.

Input ports
-----------

The stream's input register sits behind the clock gate ``u_capture.u_in_gate``,
whose branch reaches the register about 30 ps after the register that the
input budgets count from (the one nearest the mean arrival), with the derates
at the fast corner. With a minimum input delay of 0, every stream bit needs
about 15 to 20 ps of delay, two buffers a bit. A script that moved the gate's
clock input to an earlier net of the ungated tree was tried: none of the
candidate nets near the gate clocked the register earlier once the wire to it
was counted, so it changed nothing and was not kept. The class stays, at
about 500 buffers.

Before and after
----------------

.. list-table:: Hold buffers in the finished layout
   :header-rows: 1

   * - Class
     - Base, commit 77d1b55
     - Commit 423d25d
   * - scan
     - 1,547
     - 102
   * - memory
     - 22
     - 4
   * - input
     - 545
     - 518
   * - functional
     - 349
     - 191
   * - all
     - 2,463
     - 815
   * - area (um²)
     - 198.7
     - 71.8

Failing endpoints before repair on commit 423d25d: 259, of which scan 8
(worst -10.2 ps, from ``scan_in[5]``), input 251 (worst -17.8 ps), memory and
functional none. Hold at the fast corner on the flow's extraction of the
routed layout is +3.2 ps, against +5.7 ps in r06's sign-off. The sign-off
figures of the new layout are in the sign-off record.

Not done: the input class is unchanged in kind. The functional buffers after
global route were not split further by cause.
