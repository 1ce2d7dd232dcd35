Speed grade cde_1100 at 909 ps
==============================

The grade lays out release 1.1's function (the frozen RTL with ECO 1's
patch) afresh from synthesis with the core clock at 909 ps, on release 1.0's
floorplan, outline and pins. ``make grade-final`` builds it in the flow
variant ``cde_1100``, with the grade's settings in ``flow/cde_1100.mk``.
Trial layouts went by other variant names (``cde_1100_NAME``) and are not
kept. Sign-off figures are estimates where they rest on the SRAMs' typical
view.

Starting point
--------------

Release 1.0's flow at 909 ps, on the patched RTL synthesized as for release
1.1 (1,000 ps, 27,463 cells), trial variant ``g1100_start`` on the working
tree of commit 7353a13. ``flow/setup_classes.tcl`` reports the failing
setup endpoints by class once the tree is built, before the flow's repair
(placement parasitics, slow corner)::

    tree_built: 143 failing setup endpoints
      class             wns_ps     tns_ps  count  worst path
      ports              -54.3     -908.7     26  res_ready -> u_result_fifo.slot_count_q[3]/D
      clip detection     -13.6      -13.6      1  u_reg_if.cfg_shift_q[4]/QN -> u_ifft.b_clipped_q/D
      lanes             -106.1     -832.2     40  u_lane[0].u_lane.operand_high_q[31]/QN -> u_lane[0].u_lane.partial_q[110]/D
      accumulator        -43.6     -161.5     10  u_accum.product_q[143]/QN -> u_accum.sum_q[263]/D
      butterfly          -69.4     -318.6     32  u_ifft.u_butterfly.imag_sin_q[34]/QN -> u_ifft.u_butterfly.t_real_q[15]/D
      fft control        -34.3     -452.5     30  u_reg_if.cfg_shift_q[4]/QN -> u_ifft.b_point_q[15]/D
      peak search        -13.1      -27.0      4  u_ifft.u_butterfly.top_q[15]/QN -> u_peak.real0_q[31]/D

The crossbar, result FIFO, register port and register interface classes,
the sweep and the capture had no failing endpoint. The flow's repair closed
every class: no endpoint failed after the repair that follows the tree, and
the global route read +14.0 ps with no overflow. The routed layout passed
sign-off's ``slack``, ``clocks`` and ``electrical`` with setup +21.4 ps at
SS and hold +4.0 ps at FF. It missed the plan elsewhere:

* the tree builder took the SLVT buffers at this period (346 of 518 clock
  buffers), so the mean register arrival of ``clk`` at SS was 229.5 ps
  against release 1.1's 259.3 ps, 29.8 ps early (G3);
* the layout had 1,043 hold buffers, 733 of them on the stream inputs.

What was changed
----------------

Synthesis at 909 ps. The grade's netlist is synthesized at its own period
(``make grade-synth``, 27,806 cells against 27,463, of which 27,799 count at
sign-off). Synthesis estimated the clock missed by 7 ps. Once the tree was
built, 73 endpoints failed at -69.8 ps worst, against 143 at -106.1 ps, and
the lanes' worst fell from -106.1 to -47.4 ps. The first route of this
netlist left one gcell edge of the accumulator channel a track over, which
the route gate stopped.

Clock tree of release 1.0. ``CTS_BUF_LIST`` names the LVT buffers that
release 1.0's tree used. The register mean at the tree step came back to
289.3 ps at the slow corner (release 1.0: 284.3 ps). The slower tree cost
the enables of the result FIFO's slot gates their margin (below).

Input registers. The hold check of a stream bit counts from the register
nearest the mean arrival. Its early clock path and the input register's late
one part after the first tree buffers, so at FF the input register's clock
(late, 152.8 ps) stood 12 ps behind the reference's (early, 140.4 ps),
although their nominal arrivals differed by 4 ps. With 8 ps of uncertainty
and a 6.6 ps hold time every bit needed about 5 ps of delay, two buffers.
``flow/input_clock.tcl`` now takes the clock gates of the input register
and of the previous-beat register to an earlier pin of the ungated tree and
sizes them, so that their registers are clocked ``INPUT_CLOCK_LEAD`` ahead
of the mean. Three effects of that lead needed fixes of their own:

* The input register writes the low spectrum banks directly. Clocked 30 ps
  early, it broke hold at their write-data pins (47 endpoints, 169 buffers).
  The spectrum banks are now clocked ahead by the memory lead plus the input
  lead.
* Hung on a far leaf net by its own wire, the input gate saw a slow edge
  that the placement estimate missed: its delay rose from 32.8 to 50.2 ps at
  FF once the global route's parasitics were read, and the repair at global
  route put 1,152 hold buffers into the layout. A buffer at the tap now
  drives the wire to each gate.
* The gates' enables from ``spec_valid`` lose what the gates gain, and a
  later swap to SLVT gates moved the registers some 8 ps further ahead than
  measured. The search now chooses among the SLVT gates.

Sign-off allows registers on port paths 5% of the period (45.45 ps) from the
mean. A lead of 40 ps with LVT gates gave 48.3 ps there and one of 35 ps
45.8 ps. With SLVT gates, 38 ps gave 40.9 ps.

Clock gates on port-timed enables. The result FIFO's slot gates take their
enable from ``res_ready``, which keeps 359 ps inside the block, and the
platform bars clock gates from repair. At global route the worst gating
check was -0.3 ps (``res_ready`` through five gates to
``u_result_fifo.g_slot[0].u_slot_gate.u_icg/ENA``, with the ICGx1's setup
time of 47.8 ps). Swapped by hand to its SLVT twin the same gate read
+8.9 ps. ``flow/gate_vt.tcl`` now swaps each clock gate whose enable check
fails from an input port once the tree is built: the 15 slot gates and the
output gate.

Route gate. The incremental routes after repair reroute only the changed
nets. In some trials they left one or two edges of the accumulator channel a
track over the reserve, with free tracks beside them. The gate now routes
every net once more before it stops. In two trials the full route kept one
edge over at the read column (x 132 um, y 68 um), and the flow stopped as
before. The final layout needed neither.

ECO stage. The flow's extraction read hold +0.1 ps at FF on
``scan_in[1]`` to ``u_xbar.low_select_q[0]/SI`` where sign-off read
-0.2 ps. The ECO stage now repairs a slack below its own margin, and the
grade's hold margin is 2 ps. It added 184 hold buffers, resized 160 cells and
rerouted 685 nets.

Result
------

.. image:: ../doc/layout.png
   :alt: routed layout of the grade, drawn by make grade-picture


Sign-off of the final layout, ``signoff run signoff/cde_1100.toml`` on the
working tree of commit ab0aa8c, and the project's scripts on the same
layout. The clock report compares ``scripts/clock_report.tcl`` on release
1.1's layout (clean build of dcbe4c8) and on the grade's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Starting point
     - Final
     - Release 1.1
   * - Synthesized cells
     - 27,463 (at 1,000 ps)
     - 27,799
     - 28,519
   * - Failing setup endpoints once the tree is built
     - 143, -106.1 ps
     - 95, -105.2 ps (peak search)
     -
   * - Setup, func, SS
     - +21.4 ps
     - +25.0 ps
     - +29.8 ps at 1,000 ps
   * - Hold, FF
     - +4.0 ps
     - +7.9 ps
     - +0.9 ps
   * - Global-route overflow
     - 0
     - 0
     - 0
   * - Mean register arrival of ``clk``, SS / FF (sign-off)
     - 229.5 / 137.4 ps
     - 261.7 / 147.2 ps
     - 259.3 / 148.1 ps
   * - Mean register arrival of ``reg_clk``, SS / FF (sign-off)
     - 127.7 / 71.8 ps
     - 142.3 / 77.0 ps
     - 138.0 / 72.7 ps
   * - Port registers, farthest from the mean
     - 11.3 ps
     - 40.9 ps (``u_capture.in_data_q``)
     - 11.1 ps
   * - Hold buffers (``make hold-buffers``), scan / memory / input / functional
     - 1,043: 108 / 55 / 733 / 147
     - 374: 155 / 12 / 40 / 167
     - 1,162: 106 / 57 / 546 / 453 (release 1.0)
   * - SLVT share
     - 10.1% of 31,298 cells
     - 15.8% of 31,038 cells
     - 4.8% of 32,523 cells
   * - Power on the workload, TT
     - not run
     - 64.39 mW
     - 58.66 mW at 1,000 ps
   * - Static IR drop, worse rail
     - not run
     - 1.37% (VSS)
     - 1.09%

Every other check of the sign-off passed, ``frozen`` among them (ports,
pins, pin order and outline against release 1.1's DEF), and ``record``
failed only because the grade had no recorded figures yet. Coverage and
mutants met their bars with the grade's bench, with the three survivors of
release 1.0 (``runs/r07_mutants.rst``). The floorplan check and the slice
report passed (every slice register within 1 um of its site).

The clock report (``scripts/clock_report.tcl``, midway latency, the flow's
extraction) gives the mean register arrival that the parent balances to:

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Release 1.1
     - Grade
     - Difference
   * - ``clk``, SS
     - 260.3 ps
     - 262.4 ps
     - +2.1 ps
   * - ``clk``, FF
     - 148.3 ps
     - 147.3 ps
     - -1.0 ps
   * - ``reg_clk``, SS
     - 139.8 ps
     - 143.3 ps
     - +3.5 ps
   * - ``reg_clk``, FF
     - 73.5 ps
     - 77.4 ps
     - +3.9 ps

Every difference is within the 10 ps that the plan allows, so the grade is a
drop-in for release 1.1. The spread of the ``clk`` registers grew from 34.6
to 66.8 ps at SS, because the input registers and the spectrum banks are
clocked ahead on purpose.

Power on the workload at TT (sign-off, est.) rose from 58.66 to 64.39 mW.
The memories count 52.58 mW against 47.89 mW, 2.8 mW of it from the budget of
4.4 mW a memory instead of 4.0 mW, and the rest from the shorter period. The
logic gives internal 26.44 mW, switching 6.17 mW, clock 1.84 mW, sequential
3.79 mW and combinational 6.18 mW. Leakage is 0.978 mW against 0.953 mW, 2.6%
more, with 15.8% of the cells in SLVT against 4.8%.

The grade's bench runs and the workload run that gives its power were
simulated with a core clock of 910 ps, not 909 ps. The testbench turns
``+period_ns`` into a half period of ``clk``, and at 0.909 ns the simulator's
time precision of 1 ps rounds that half period of 454.5 ps to 455 ps. The
power figure is therefore that of a 1.099 GHz clock, and its activity-dependent
part would be about 0.1% (under 0.05 mW) higher at 909 ps. Timing analysis and
the constraints use 909 ps.

Release run
-----------

A clean clone of commit 49e9cde, built with ``make signoff THREADS=8`` in
36.5 minutes, gave::

    SIGNOFF PASS cde: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cde_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS cde_1100: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

with the own checks passing on the three layouts (6, 7 and 7), the grade's
``record`` judged against the figures recorded from ab0aa8c's layout. The
grade's DEF equals that layout's, and the 1.0 and 1.1 DEFs equal those of
release 1.1's build, byte for byte. ``signoff run --release`` on the same
build gave SIGNOFF PASS for each of the three configurations. ``lock`` is not applicable
in a clean clone; ``signoff lock`` passes in the working tree.

What failed or went unchecked
-----------------------------

* No RTL change was needed, so the fourth lever of the plan (retiming) was not
  used and no review of one was made.
* The slice columns and the memory lead of 60 ps were kept. The memory lead
  serves the SRAMs' 50 ps hold time, which does not scale with the period.
* The route gate's margin in the accumulator channel is thin: trials with
  other input leads stopped there with one or two edges over. The final
  configuration repeats exactly at eight threads.
* The lead of the input registers uses 40.9 of the 45.45 ps that sign-off
  allows registers on port paths.
* Trial layouts used ``signoff run --only slack,clocks,electrical``; only the
  final layout had the whole sign-off.
