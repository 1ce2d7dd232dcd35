ECO stage after routing
=======================

The finish stage now starts with an ECO stage on the routed database
(``flow/eco.tcl``, run by the stock flow after its fill step). The stage
extracts the routed wires with the flow's rules, reads the same parasitics at
the slow and the fast corner, reads the constraints again with the tree built
and measures setup and hold at each corner and the slew, capacitance and
fanout limits. When every check is met it copies ``5_route.odb`` unchanged to
``6_1_fill.odb`` and repairs nothing. Otherwise it removes the fill cells,
repairs design rules and then setup and hold with the flow's margins,
legalizes the new and resized cells with every other cell locked, routes again
every net whose pins changed or moved, fills the rows and writes
``6_1_fill.odb``. The final report, the GDS and the hand-off views are built
from that database. The report ``6_eco.rpt`` gives the figures before and after
and lists every added, removed, resized and moved cell and every rerouted net.
Because the router also moves wires of other nets to make way, each wire is
compared with its state before the stage, and such nets are listed as
displaced. Routing violations, an open net or an antenna violation stop the
stage without a database.

The stage has its own stamp in the Makefile over ``flow/eco.tcl`` and
``flow/eco.mk``. A change there clears only the finish stage and the final and
hand-off folders, and ``make final`` redoes the finish stage from
``5_route.odb``. A change to any other flow file still restarts the flow.
``make eco`` redoes the stage alone. ``ECO_TEST_SDC`` gives the stage other
constraints and serves only to test it.

Current design
--------------

On the layout built from commit 77d1b55 with the stage added, every check was
met, and the stage changed nothing::

    setup WNS slow                      +39.1      +39.1
    hold WNS slow                       +18.3      +18.3
    setup WNS fast                     +213.8     +213.8
    hold WNS fast                        +5.7       +5.7
    slew violations                         0          0
    repair: none, every check was met
    changes: none, 6_1_fill.odb is a copy of 5_route.odb

``6_1_fill.odb`` was byte for byte equal to ``5_route.odb``. DEF files written
from ``5_route.odb`` and ``6_final.odb`` had equal components and equal wiring
on every signal net. They differed only in the supply pins of 35 cells (the 32
scan port buffers, one setup repair buffer and two hold buffers), which the final
report's global connection moves from the ordinary to the special VDD and VSS
nets, so that the NETS section shrinks from 37,441 to 37,439 entries.

Planted miss
------------

A copy of the constraints with a core clock of 950 ps and a hold uncertainty of
16 ps was given to the stage alone::

    sed -e 's/\$shift ? 10000 : 1000}/$shift ? 10000 : 950}/' \
        -e 's/set_clock_uncertainty -hold 8 \[get_clocks clk\]/set_clock_uncertainty -hold 16 [get_clocks clk]/' \
        constraints/cde.sdc > build/eco_test/cde_tight.sdc
    ECO_TEST_SDC=$PWD/build/eco_test/cde_tight.sdc make final THREADS=4

The stage found 26 setup ends at the slow corner and 60 hold ends at the fast
corner, and repaired both. Excerpt of ``6_eco.rpt``::

    repair: for setup WNS slow, hold WNS fast
    changes: 1218 added, 0 removed, 408 resized, 1 moved, 3284 rerouted, 79 displaced
    fill and decap cells: 63165 before, 63147 after
    routing: 0 violations, 0 antenna violations, every net routed
    added hold5813 BUFx2_ASAP7_75t_L 157.896 23.220
    resized _37511_ AO32x1_ASAP7_75t_SL AO32x2_ASAP7_75t_SL
    moved _49960_ 64.530 85.590 64.098 85.590

.. list-table:: Planted miss, flow extraction, slacks in ps
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - setup WNS / TNS at slow
     - −10.9 / −86.9
     - +0.3 / 0
   * - hold WNS / TNS at fast
     - −2.3 / −41.9
     - +3.6 / 0
   * - hold WNS at slow
     - +10.3
     - +24.3
   * - setup WNS at fast
     - +163.8
     - +163.9
   * - slew, capacitance and fanout violations
     - 0
     - 0
   * - cells without fill and taps
     - 32,857
     - 34,075
   * - SLVT cells among them
     - 1,476
     - 1,515

Setup repair resized 48 cells, most of them to SLVT, and hold repair added
1,218 buffers and resized 364 cells. The repair placed its buffers on free
sites itself, so the legalization moved nothing, and the one moved cell was
shifted 0.432 um by setup repair. The router started from 124 violations and
had none left from its fifth iteration on. In three such runs ``make final``
took 28 to 39 s, and the stage 13 to 19 s of it. Each run gave the same
database.

The report was checked against DEF files written from ``5_route.odb`` and the
repaired ``6_final.odb``: 1,218 cells added, 408 resized, one moved and none
removed, as listed, and all 3,065 nets whose wiring differs are listed. Another
298 listed nets were routed again into their old wiring.

The check on the router's result was seen to fail. A copy of the script whose
detailed routing was cut to its first iteration ended the stage with
``eco: detailed routing left violations`` (13 of them) and left no
``6_1_fill.odb``, and the next ``make final`` redid the stage from
``5_route.odb``.

Reruns and times
----------------

Every run used four threads. An added line in ``flow/eco.tcl`` made
``make final`` rerun only ``6_1_fill`` (the stage), the GDS merge and
``6_report``, in 27 s, and so did its removal. An added line in
``flow/timing.tcl`` restarted the flow from floorplan, in 117 s. After
``make clean``, ``make ci-flow`` (synthesis, placement and the equivalence
proof) took 50 s and then ``make final`` 98 s, with these stages:

.. list-table:: Stage times from a clean build (s)
   :header-rows: 1

   * - Floorplan
     - Placement
     - Clock tree
     - Global route
     - Detailed route
     - ECO stage
     - GDS merge
     - Final report
   * - 3
     - 15
     - 27
     - 9
     - 15
     - 5
     - 8
     - 5

``make views`` passed on the current design with the stage in place. Not run:
the sign-off command, and the hand-off views on the repaired database of the
planted miss, whose constraints differ from the project's. The stage judges with the flow's extraction, which reads setup at the
slow corner 8.3 ps worse than sign-off did on the layout of cf07f8b, built from
the same flow inputs (+39.1 against +47.4 ps), and hold at the fast corner the
same (+5.7 ps). A miss that only sign-off sees is not repaired. Removed cells, design-rule repair and antenna
repair were not exercised, because the planted miss needed none of them.
