Findings of the review of release 1.4
=====================================

Release 1.4 is the spare-cell base ``cde_spare`` and ECO 2 made on it in metal
as ``cde_eco2`` (:doc:`r16_spare_cells`). Its review found five faults in
the project's own reports, flow and checks around these two layouts. None
touches a layout. Both were rebuilt for this record with ``make spare-final``
and ``make eco2`` at commit ``a1723e4`` and equal the released DEFs byte for
byte (SHA-256 ``619a11cb…`` and ``450db7f5…``), as does ``cde_lp``, rebuilt
with ``make lp-final`` at commit ``a4c1803`` (``7a0ffd5d…``). Every run used
four threads.

Spare flops behind a gate tied open
-----------------------------------

ECO 2 holds ``ENDED`` and the last synchronized ``BUSY`` in the two flops of
spare group 08 and ties the enable of their gate ``spare_g08_icgx1_0`` to the
group's tie-high net. The clock report and the ECO path report gave these
flops no arrival and no path. With the functional constraints, the timer
propagates the tie's 1 to ``ENA`` and the case analysis of ``scan_en`` puts 0
on ``SE``, and it then disables the arc from ``CLK`` to ``GCLK``
(``report_disabled_edges`` on ``cde_eco2``)::

    spare_g08_tiehix1_0/H spare_g08_icgx1_0/ENA constant ENA=1 H=1
    load_slew2768/Y spare_g08_icgx1_0/SE constant Y=0 SE=0
    spare_g08_icgx1_0 CLK GCLK constant ENA=1 SE=0

The clock report took an enable off its tie only where the tie held it low,
and the path report took it off either tie, but only after the constraints had
been read. With the pin
taken off that late the disabled arc goes, yet ``GCLK`` still carries only the
falling edge of ``reg_clk``, so the timer must see the open pin before it
reads the constraints. Both reports now take ``ENA`` off its tie right after
the layout is read, for every clock gate whose enable the timer finds at a
constant 1, and say so in their output. The layout and the netlists are not
changed. The clock report also fails a register that no clock reaches, which
``all_registers -rise_clock`` alone never lists, and it no longer excuses a
spare flop without an arrival. ``make eco2-paths`` runs the path report at SS
and FF on every register whose ``D`` pin the ECO moved.

``make eco2-clock-report`` and ``make eco2-paths`` at commit ``e9965d2``
(after the extraction fix below)::

    clock gate spare_g08_icgx1_0: enable held at 1, taken off its tie for this report and timed open
      behind spare_g08_icgx1_0: spare_g08_sdfhx1_0/CLK late 158.4 early 135.5, +3.0 and +3.0 from the means
    SS  hold     150.7 ps  spare_g08_sdfhx1_0 from reg_wdata[12]
    FF  hold      35.0 ps  spare_g08_sdfhx1_1 from u_reg_if.u_status_sync.stage2_q[0]$_DFF_P_/QN

.. list-table:: The two used spare flops (``reg_clk``, times in ps)
   :header-rows: 1

   * - Flop (register)
     - Arrival SS, late and early
     - Arrival FF, late and early
     - Setup SS, FF
     - Hold SS, FF
   * - ``spare_g08_sdfhx1_0`` (``ENDED``)
     - 158.4, 135.5 (+3.0, +3.0 from the means)
     - 84.4, 72.8 (+2.2, +1.9)
     - +1442.7, +1768.9
     - +150.7, +70.9
   * - ``spare_g08_sdfhx1_1`` (last ``BUSY``)
     - 158.4, 135.6 (+3.1, +3.1)
     - 84.5, 72.9 (+2.3, +2.0)
     - +3649.3, +3769.4
     - +81.9, +35.0

Both reports were seen to fail on two altered copies of the ``cde_eco2`` DEF.
With ``spare_g08_sdfhx1_0/CLK`` taken off its net, the clock report gives
``FAIL spare_g08_sdfhx1_0/CLK is reached by no clock`` and the path report
``FAIL no max path into spare_g08_sdfhx1_0``. With the gate's ``SE`` moved
onto the tie-high net, so that the gate is held open by the pin that the
reports leave alone, the clock report gives ``FAIL spare_g08_sdfhx1_0/CLK has
no arrival of reg_clk`` for both flops. The released clock report passed both
copies.

Extraction of the ECO layout
----------------------------

``flow/eco2_finish.tcl`` read the edited DEF without any Liberty and then
sourced ``flow/layer_rc.tcl``. The router takes ``set_layer_rc`` resistances
in the libraries' unit, kilohms, but with no library read it takes them in
ohms, without a message. The extraction of ``cde_eco2`` therefore gave every
via a thousandth of its resistance. The first via of ``clknet_leaf_27_clk``
is 17.2 Ω in the base's SPEF and was 0.0172 Ω in the ECO's, and the 665 clock
nets summed to 253.0 kΩ against the base's 593.4 kΩ, with their wiring
unchanged. The database that the step wrote carried no via resistance at all,
so the hand-off views of ``cde_eco2``, which are extracted from it, were off
the other way. Sign-off extracts on its own and was not affected.

The step now reads the libraries, sources the layer file before it writes the
database and then extracts. The DEF and the netlist are unchanged, and the GDS
is streamed from that DEF (two streams differ only in their 176 time stamps).
After the fix the clock nets of both layouts carry equal resistance, and
resistance differs by more than 0.1% on 21 nets, 20 of the 34 that the ECO
routed and one beside them (0.2%). Capacitance still differs on 79 clock
nets, by coupling to the ECO's new wires, most on ``clknet_leaf_9_reg_clk``,
which feeds the used gate (7.5 to 11.8 fF). That is a true change, and it puts
``reg_clk`` 1.4 and 0.7 ps later at SS and FF, where sign-off's own extraction
gives 1.5 and 0.8 ps.

.. list-table:: Mean register latency (midway) by ``make eco2-clock-report`` and ``make spare-clock-report``, ps
   :header-rows: 1

   * - Layout
     - ``clk`` SS
     - ``clk`` FF
     - ``reg_clk`` SS
     - ``reg_clk`` FF
   * - Release 1.1 (:doc:`r16_spare_cells`, release run)
     - 260.3
     - 148.3
     - 139.8
     - 73.5
   * - ``cde_spare``, commit ``16e1cb9``
     - 267.5 (+7.2)
     - 149.1 (+0.8)
     - 142.5 (+2.7)
     - 75.9 (+2.4)
   * - ``cde_eco2``, released extraction, commit ``16e1cb9``
     - 262.1 (+1.8)
     - 143.3 (−5.0)
     - 142.8 (+3.0)
     - 75.3 (+1.8)
   * - ``cde_eco2``, corrected extraction, commit ``e9965d2``
     - 267.5 (+7.2)
     - 149.1 (+0.8)
     - 143.9 (+4.1)
     - 76.6 (+3.1)

The corrected drop-in figures of ``cde_eco2`` against release 1.1 are +7.2
and +0.8 ps for ``clk`` and +4.1 and +3.1 ps for ``reg_clk``, within the 10 ps
of the plan. The hand-off views extracted from the released database put
``clk`` 3.5 ps (SS) and 3.9 ps (FF) later than these (the clock report run by
hand on that extraction). ``make eco2-views`` and
``make eco2-parent-read`` pass on the new database (9 of 9, and both reads),
and its SS and FF views give the means above. On the flow's extraction, timed
by hand with the functional constraints, the worst setup at SS went from
+38.0 to +36.7 ps and hold at FF from +5.4 to +4.6 ps.

Hold buffers of the spare-cell base
-----------------------------------

``make spare-hold-causes`` (``scripts/hold_causes.tcl``) takes each chain of
hold buffers of a finished layout, the worst hold path through it, and the
clock gate above its launching and its capturing register. It gives their skew
at FF twice: nominal, from midway arrivals, and as the hold check takes it,
late capture less early launch, where the 5% derates of the constraints add
about 20 ps over branches that part near the root. Its class totals equal
``make spare-hold-buffers``. Lines of the report at commit ``a7a8dac``::

    hold buffers 756: scan 88, memory 3, input 240, functional 425
    class      buffers chains  nominal  checked  launching branch -> capturing branch
    input          240    225        -        -  port -> u_capture.u_in_gate.u_icg
    functional      69     36     10.2     32.8  u_lane[2].u_lane.u_product_gate.u_icg -> u_accum.u_product_gate.u_icg
    functional      65     64      6.7     29.5  u_xbar.u_data_gate.u_icg -> u_lane[1].u_lane.u_operand_gate.u_icg

The functional class grew at the tree. In ``cde_lp`` the repair after the
tree found no functional endpoint below zero and added no functional buffer,
and its 221 came from the repair at global route and from the ECO stage's
padding to 2 ps. In ``cde_spare`` the repair after the tree found 83
(the worst −2.1 ps, ``u_xbar.low_q[64]`` to ``u_lane[2].u_lane.operand_low_q[0]``)
and added 187, the repair at global route 238 more, and the ECO stage none.

The trunk of the ``clk`` tree over the clock gates came out differently. In
``cde_lp`` the crossbar's data gate and every lane gate hang under
``clkbuf_2_0__f_clk``, and they share ``clkbuf_1_0__f_clk`` with the
accumulator's product gate. In ``cde_spare`` the lane product gates part from
the accumulator's right after the root buffer, as do the operand gates of
lanes 1 and 2 from the crossbar's. The crossbar's data gate now hangs directly
on a leaf buffer (four stages from the port against five) that drives the
operand gates of lanes 0 and 3 through one more buffer. The launching gates
take their clock 12 to 15 ps earlier at FF than in ``cde_lp`` (the data gate
at 103.3 against 116.7 ps, the lane product gates at 118.0 to 120.7 against
130.1 to 133.3 ps), while the accumulator's product gate stayed (112.9 against
109.2 ps). The spare groups add 21 gates to the sinks of ``clk`` and push
cells aside in placement. No trial separated these two causes.

.. list-table:: Hold buffers by class and cause (``make spare-hold-causes`` and ``make lp-hold-causes``, commit ``a7a8dac``; skew at FF, nominal and as checked)
   :header-rows: 1

   * - Class
     - ``cde_lp``
     - ``cde_spare``
     - Paths and branches in ``cde_spare``
     - What removes the class at its cause in a new layout
   * - functional, lane products to the accumulator
     - 0
     - 208
     - ``u_lane[k].u_product_gate`` to ``u_accum.u_product_gate``, 3.8 to 11.1 ps nominal, 27 to 34 ps checked (in ``cde_lp`` the product registers were clocked 3 to 13 ps after the accumulator's)
     - Tap the four lane product gates after the tree is built, as the flow taps the memory and input gates, on the net that feeds the accumulator's product gate and no earlier than it. Setup into the accumulator keeps +731 ps at SS, and the lanes' partial-to-product path, the tightest at +36.6 ps, gains from a later product clock.
   * - functional, crossbar to the lane operands
     - 118
     - 179
     - ``u_xbar.u_data_gate`` to the four ``u_lane[k].u_operand_gate``, 6.7 to 7.6 ps nominal (0.3 to 1.1 in ``cde_lp``), 29.5 to 30.7 ps checked
     - Tap the crossbar's data gate later, from the net of the operand gates. The operand path keeps +764 ps of setup at SS, and the crossbar register gains on its memory read. The class stands in ``cde_lp`` too, from the derates alone, so sharing the trunk down to one leaf buffer matters as much as the nominal skew.
   * - functional, others
     - 103
     - 38
     - Inside ``u_ifft`` (22), the register interface's configuration gate to ``u_capture`` (9), a lane's partial to product gate (5), and two more. The 88 buffers from ``u_capture.u_in_gate`` to ``u_prev_gate`` of ``cde_lp`` are gone.
     - The same taps where a pair of gates shows nominal skew. The rest is derate on parted branches.
   * - input
     - 263
     - 240
     - ``spec_data`` into ``u_capture.in_data_q`` behind ``u_in_gate``. The input registers stand 30.2 ps ahead of the late register mean at SS but only 10.6 ps at FF, where hold binds with 0 ps of minimum input delay from the mean.
     - A larger lead at SS. Sign-off holds port registers to 50 ps from the mean, and at a 38 ps lead the farthest input register of ``cde_lp`` stood at 51.1 ps, so the spread of the input branch must shrink first. The grade held the class to 40 buffers at 40.9 ps.
   * - scan
     - 142
     - 88
     - 10 from ``scan_in`` ports and 78 on links between flops under different gates, 2.5 ps nominal and 26.1 ps checked. Of the 6,163 scan links, 6,094 join flops whose late arrivals at FF lie within 5 ps (read by hand on the routed layout).
     - The restitch orders leaves by arrival. A further key, the point where two leaves part in the tree, would keep consecutive flops under sibling gates and take most of the derate out of the check.
   * - memory
     - 0
     - 3
     - ``u_capture.u_prev_gate`` into ``u_spec_hi``'s write data, its gated clock 14.2 ps ahead of the launching registers against the macro's 50 ps hold
     - A spectrum lead above the input lead. It costs the chip enable of ``u_spec_hi`` the same time, so the three buffers are cheaper.
   * - all
     - 626
     - 756
     -
     -

The released flow settings were not changed.

Enable probes at two lanes and in four states
---------------------------------------------

``eco2-lanes2`` and ``eco2-four-state`` now bind ``cde_enable_probes.sv`` and
run with ``+enable_checks``. Other configurations' runs are unchanged. Both
pass on the patched copy at commit ``b3ed632`` (``timed enables of u_ifft and
u_accum checked``, ``BENCH PASS``). The read-data gate is loaded 64 times a
pass at two lanes as at four, so the specified counts hold at both. With each
of the three survivors (``tests/faults/cde_eco2_survivor_*.patch``) planted
in the patched copy, both runs fail at the first window between sweeps, for
example ``between sweeps: the FFT top-row gate enabled in 188 of cycles 70 to
257, expected 0``. At commit ``cdf77bc``, without the probes, both runs
passed all three survivors.

Duplicate recipe
----------------

In a make on the ECO variant, the folder of ECO 2's routed equivalence had
two recipes, the common rule's and ECO 2's own::

    Makefile:853: warning: overriding recipe for target 'build/cde/equivalence_cde_eco2_routed'
    Makefile:230: warning: ignoring old recipe for target 'build/cde/equivalence_cde_eco2_routed'

ECO 2's rule is now written only when the two names differ. The rule
database of ``make -p`` is otherwise unchanged for the base, ``cde_spare``
and ``cde_eco2`` variants (commit ``cdf77bc``).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - After
   * - used spare flops timed by the clock report and the ECO path report
     - none
     - both, at SS, TT and FF (path report at SS and FF)
   * - a register reached by no clock
     - passes the clock report
     - fails it
   * - ``cde_eco2`` ``clk`` mean against release 1.1, SS and FF (flow extraction)
     - +1.8, −5.0 ps
     - +7.2, +0.8 ps
   * - ``cde_eco2`` ``reg_clk`` mean against release 1.1, SS and FF
     - +3.0, +1.8 ps
     - +4.1, +3.1 ps
   * - via resistance in ``cde_eco2``'s extraction and database
     - 1/1000 and none
     - as in ``cde_spare``
   * - hold buffers of ``cde_spare`` traced to branches
     - none
     - 756 of 756
   * - enable probes in ``eco2-lanes2`` and ``eco2-four-state``
     - not bound
     - armed, each survivor fails
   * - make warnings on the ECO variant
     - two
     - none

What went unchecked
-------------------

* No ``signoff run`` was made. Sign-off extracts on its own, so its figures of
  release 1.4 stand, but the hand-off views of ``cde_eco2`` in the release run
  rested on the database without via resistance.
* The clock report's new failure for a register that no clock reaches was run
  on ``cde_spare`` and ``cde_eco2`` only. The layouts of releases 1.0 to 1.3
  were not rebuilt here.
* The causes of the hold buffers are read from the finished layouts. The
  proposed taps were not tried in a layout, and no trial separated the spare
  gates from the placement as the cause of the new trunk.
* ``make`` on the variant ``eco1`` still warns of two recipes for
  ``build/cde/flow/eco1.sha256``, the flow stamp and ECO 1's stamp. The later
  one runs. It was left, since removing either changes what the stamp depends
  on.
