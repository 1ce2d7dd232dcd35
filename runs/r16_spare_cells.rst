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
a later commit. The own checks below were run by hand on the same layout.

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
   * - mean register arrival against release 1.1 at SS and FF (clock report)
     - ``clk`` +7.0 and +6.1 ps
     - ``clk`` +4.6 and 0.0 ps, ``reg_clk`` +4.9 and +2.6 ps (late arrival)

The floorplan check finds all 26 groups complete (24 of 17 cells and two of 7
in the accumulator channel, 422 cells) and the worst row site 26.9 um from a
spare cell, at (141.939, 88.425) in the channel, against the 30 um reach; out
of the channel the worst is 24.9 um. Without group 00 the south-west corner
is 51.8 um away and the check fails, as does the spare report
(``make spare-group-removed``). The spare report passes with every spare
fixed, held by its group's ties and on its planned clock. The clock report
puts the spare flops at −10.0 to +13.4 ps (``clk``) and +1.9 to +2.2 ps
(``reg_clk``) from the register means at SS. The equivalence checker proves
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

Checks run on the layout of commit ``a12205b`` (not a whole sign-off run):

* sign-off ``frozen``: base layers, ports, pins, pin order, outline, M8 and M9
  unchanged; 0 cells added, removed, moved or resized; 34 nets rerouted.
* sign-off ``slack``, ``clocks``, ``electrical`` and ``constrained``: pass,
  setup +42.1 ps, hold +4.7 ps, the same worst paths as the base.
* sign-off ``equiv`` against the base's synthesized netlist with the same
  logic (``make eco2-reference``): pass. Against the patched RTL's own
  synthesis it left 70 lane multiplier registers undecided.
* ``make eco2-routed-equivalence``: EQUIVALENT to the patched RTL, with the
  two spare flops named as the registers they hold in the checker's copy;
  under their spare names the search ran out of its 300 s.
* ``signoff run signoff/cde_eco2.toml --only lock,design,bench``: 16 of 16
  bench items pass with the ECO 2 bench patch.
* ``scripts/eco_paths.tcl`` on the flow's extraction: the paths into
  ``reg_rdata_q[4]``, ``[5]`` and ``[12]`` keep at least +699 ps of setup at
  SS and +37.0 ps of hold at FF. The report finds no path into the two spare
  flops, whose gate OpenSTA does not pass with its enable tied high; sign-off
  ``slack`` times them and passes.

Not run yet: the whole sign-off of ``cde_eco2``, its own checks, the
``[[fault]]`` runs of the wrong copies and survivors, and the release run of
the six configurations.
