Release 1.5 layout of cde_compact
=================================

The layout read here is the routed ``cde_compact`` of commit ``1fbf217``,
released as 1.5 at commit ``d4b9113`` (the flow's DEF has MD5 ``53b185ae…``
and the exported DEF ``0ff28397…``, as in ``runs/r18_compact.rst``). Nothing
was rebuilt or timed again. The timing lines are quoted from the sign-off
reports of that build. The cell counts come from ``scripts/layout_cells.py``
run on the netlists, the DEF and the step logs. The split of the repair
buffers by step comes from the step databases, and the sizes of the nets that
they sit on, the loads of ``scan_en`` and the clock gates among the upsized
cells from one-off reads of the routed netlist, as described under Repair
buffers.

.. list-table:: Files read (under ``build/``)
   :header-rows: 1

   * - File
     - Contents
   * - ``signoff-cde_compact/timing/func/SS/setup.rpt``,
       ``signoff-cde_compact/timing/func/FF/hold.rpt``
     - worst paths by path group, five per group (TT and ``shift`` read
       for their worst slack only)
   * - ``cde_compact/synth/cde.v``
     - synthesized netlist, 27,469 cells and 7 macros
   * - ``cde/views_cde_compact/cde.v``
     - routed netlist (``6_final.v`` of the flow differs only in its first line)
   * - ``cde/final_cde_compact/cde.def``
     - routed DEF, with taps, end caps and fill
   * - ``cde/flow/logs/asap7/cde/cde_compact/*.log``,
       ``cde/flow/reports/asap7/cde/cde_compact/``
     - counts of the repair steps, setup and hold classes at the tree step
   * - ``cde/flow/results/asap7/cde/cde_compact/*.odb``
     - instance names present after each step

Worst setup path
----------------

The worst ``clk`` path in mode ``func`` at SS starts at the port
``res_ready`` and ends at the result FIFO's count register, with 54.1 ps of
slack. It is the same path at TT (163.9 ps) and FF (218.9 ps). The port's
550 ps budget counts from the clock of a reference register chosen at the
mean arrival (``u_ifft.top_row_q[183]``), so the launch clock in the report is
that register's clock. The report's lines, with the middle stages left out:

::

   Startpoint: res_ready (input port clocked by clk)
   Endpoint: u_result_fifo.slot_count_q[3]$_DFF_P_
                       0.0224    0.0003    0.2770 ^ u_ifft.top_row_q[183]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.5500    0.8270 ^ input external delay
        1   11.2350    0.0713    0.0317    0.8587 ^ res_ready (in)
        2    4.2792    0.0157    0.0243    0.8830 ^ input228/Y (BUFx6f_ASAP7_75t_SL)
        1    1.2866    0.0238    0.0390    0.9326 v _35143_/Y (OR4x1_ASAP7_75t_SL)
        1    1.5933    0.0125    0.0083    0.9718 v rebuffer1737/Y (INVx2_ASAP7_75t_SL)
        1    1.5537    0.0582    0.0279    0.9997 ^ _51800_/CON (FAx1_ASAP7_75t_SL)
        1    0.5020    0.0481    0.0425    1.1070 v _51808_/SN (FAx1_ASAP7_75t_SL)
        1    0.5639    0.0122    0.0284    1.1354 v _51809_/Y (AND2x2_ASAP7_75t_SL)
                                           1.1355   data arrival time
        9   10.8792    0.0197    0.0247    1.2365 ^ clkbuf_leaf_55_clk/Y (BUFx10_ASAP7_75t_SL)
                       0.0197    0.0006    1.2371 ^ u_result_fifo.slot_count_q[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                -0.0300    1.2071   clock uncertainty
                                 0.0000    1.2071   clock reconvergence pessimism
                                -0.0176    1.1895   library setup time
                                           0.0541   slack (MET)

Since that path starts at a port, the worst path between registers is the
second of the group, inside lane 0's product adder, with 57.5 ps (again with
the middle stages left out):

::

   Startpoint: u_lane[0].u_lane.partial_q[33]$_DFF_P_
   Endpoint: u_lane[0].u_lane.product_q[16]$_DFF_P_
                       0.0301    0.0006    0.2750 ^ u_lane[0].u_lane.partial_q[33]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        2    4.1076    0.0558    0.0849    0.3599 v u_lane[0].u_lane.partial_q[33]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        1    0.6464    0.0537    0.0247    0.5431 ^ _45510_/CON (FAx1_ASAP7_75t_L)
        1    1.4989    0.0506    0.0349    0.9713 v _52660_/CON (FAx1_ASAP7_75t_L)
        1    0.5840    0.0508    0.0429    1.1459 ^ _52669_/SN (FAx1_ASAP7_75t_L)
                       0.0234    0.0002    1.2387 ^ u_lane[0].u_lane.product_q[16]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                -0.0300    1.2087   clock uncertainty
                                 0.0255    1.2341   clock reconvergence pessimism
                                -0.0307    1.2034   library setup time
                                           0.0575   slack (MET)

.. list-table:: Where the 1,000 ps of the two paths go, ps (from the lines above)
   :header-rows: 1

   * - Part
     - ``res_ready`` to the FIFO count
     - lane 0, partial to product
   * - launch
     - 550.0 (input budget)
     - 84.9 (clock to QN)
   * - port driver and input buffer
     - 56.0
     -
   * - logic
     - 252.5 in 10 cells: 88.8 to decode the read, 135.2 in the 4-bit count
       adder, 28.5 in the AND2 and wire
     - 786.0 in 24 cells, 533.3 of it in the 15 LVT full adders of the carry
       chain
   * - capture clock earlier than launch
     - 39.9, with no pessimism credit
     - 10.8, after 25.5 of credit
   * - uncertainty
     - 30.0
     - 30.0
   * - setup time
     - 17.6
     - 30.7
   * - slack
     - 54.1
     - 57.5

On the port path the clock costs 39.9 ps, and only about 6.5 ps of it is
nominal skew between the two branches (the ungated count register against
the reference register behind two gates). The rest is the 5% derate. The two
registers share the tree from the port down to ``clkbuf_leaf_1_clk``, but a
port path gets no reconvergence credit, so the early and late derates on that
trunk cost 21.0 ps, and those on the two branches about 12.4 ps. The data
itself is all SLVT after the port buffer. The next things to try are a later
leaf for the four count registers, as far as the paths that start at them
allow, or a count that takes ``res_ready`` as the select of a precomputed
increment, which is an RTL change and needs its own reason.

The lane path is a ripple carry in which 15 of the 17 full adders are LVT.
The setup repair works to a margin of 0 ps and stopped once the path met, and
SLVT stands at 8.3% of the cells against the limit of 28%. A setup margin
for the repair, or SLVT full adders in the lanes' product adders, would gain
margin here at some leakage. The ``path delay`` group (the command crossing
from ``reg_clk``, 1.0 ns) keeps 703.6 ps, and ``reg_clk`` 1,431.3 ps.

Worst hold path
---------------

The worst hold path at FF is a scan link inside the IFFT's bottom row, with
9.5 ps. The same path is the worst in mode ``shift``. At SS the worst is
25.9 ps (``u_result_fifo.g_slot[11].data_q[15]`` to
``u_peak.result_data_q[62]``). The report's lines, with the middle stages
left out:

::

   Startpoint: u_ifft.bottom_row_q[95]$_DFFE_PP_
   Endpoint: u_ifft.bottom_row_q[85]$_DFFE_PP_
        3    7.1472    0.0096    0.0106    0.1003 ^ clkbuf_0__07983_/Y (BUFx6f_ASAP7_75t_SL)
        1    0.5417    0.0056    0.0107    0.1296 ^ clockgate$_78/GCLK (ICGx1_ASAP7_75t_L)
                       0.0109    0.0001    0.1412 ^ u_ifft.bottom_row_q[95]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
        2    2.1318    0.0187    0.0315    0.1727 v u_ifft.bottom_row_q[95]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
                       0.0188    0.0003    0.1730 v u_ifft.bottom_row_q[85]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
        3    7.9308    0.0104    0.0122    0.1169 ^ clkbuf_0__07983_/Y (BUFx6f_ASAP7_75t_SL)
        1    0.6978    0.0065    0.0149    0.1527 ^ clockgate$_77/GCLK (ICGx1_ASAP7_75t_L)
                       0.0130    0.0003    0.1668 ^ u_ifft.bottom_row_q[85]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0080    0.1748   clock uncertainty
                                -0.0166    0.1582   clock reconvergence pessimism
                                 0.0053    0.1635   library hold time
                                           0.0095   slack (MET)

The data takes 31.8 ps (clock to QN and a short wire). Against it stand
9.0 ps of skew after the credit, 8.0 ps of uncertainty and 5.3 ps of hold
time. The clocks part below the IFFT bottom-row gate's first buffer
(``clkbuf_0__07983_``) and reach the two flops through different leaves and
through two gates that synthesis inferred (``clockgate$_77`` and
``clockgate$_78``). Of the 9.0 ps, about 4.5 ps is nominal skew and about
4.5 ps is the derate on the unshared part. This is the scan class of hold
buffers seen in ``runs/r18_compact.rst``: a link between flops of different
gated branches that met hold without a buffer. Hold repair only pads misses,
so the worst paths are expected to sit a few picoseconds above zero. Margin
would come from a chain order that keeps each link within one gated leaf,
which ``runs/r18_compact.rst`` leaves for a later layout.

Cells of the layout
-------------------

``scripts/layout_cells.py --synth build/cde_compact/synth/cde.v --routed
build/cde/views_cde_compact/cde.v --logs
build/cde/flow/logs/asap7/cde/cde_compact`` and the same with ``--def
build/cde/final_cde_compact/cde.def`` gave the counts below. A cell is kept
from synthesis when the routed layout has an instance of the same name. The
routed layout holds 31,545 standard cells against 27,469 in the synthesized
netlist (+4,076): 4,274 were added by the flow and 198 cells of synthesis
were removed. The script stops with exit code 1 on a statement, a master or
an instance name that it cannot classify. It was seen to do so on copies made
for the purpose: the routed netlist with one hold buffer renamed
``padbuf3754``, the same with an ``always`` statement added, the same with an
unknown master, the DEF with one tap cell renamed, and a log line whose count
it could not read.

.. list-table:: Cells kept from synthesis
   :header-rows: 1

   * - Kept cells (27,271)
     - Count
   * - same master
     - 18,492
   * - scan twin of the synthesized flop (DFFHQN to SDFH, same drive and Vt)
     - 6,158
   * - other Vt, same drive
     - 1,387
   * - other drive, same Vt
     - 1,092
   * - other drive and other Vt
     - 142

Among the 1,529 Vt changes, 1,088 went from LVT to SLVT and 441 from SLVT to
LVT. Among the 1,234 drive changes, 1,118 are upsized and 116 downsized. The
upsized cells include 9 clock gates sized by the flow's clock scripts (the
seven memory gates from ICGx1 to ICGx5 and the two input gates from ICGx1 to
ICGx2). The 198 removed cells are 16 buffers taken out before placement, 73
inverters gone during global placement, 81 logic cells at the tree step and
26 at global route, where the setup repair rebuilt cones of logic, and the
two tie cells of synthesis, which the floorplan's tie repair replaced. The
steps are those after which the names no longer appear in the step databases
(section Repair buffers).

.. list-table:: Cells added by the flow, by name
   :header-rows: 1

   * - Name
     - Kind
     - Count
     - Made by (step logs and step databases)
   * - ``rebuffer*``
     - repair buffers and inverters
     - 1,935
     - repair_design inside the timing-driven global placement (1,437), the
       setup repair at the tree step (445) and at global route (53)
   * - ``load_slew*``
     - repair buffers
     - 448
     - repair_design after placement (447) and at global route (1)
   * - ``hold*``
     - hold buffers
     - 444
     - hold repair at the tree step (80), at global route (210) and in the ECO
       stage (154)
   * - ``clkbuf_*``
     - clock tree buffers
     - 494
     - tree step, for ``clk`` (463) and ``reg_clk`` (31)
   * - ``u_*_clock_tap*``
     - clock branch heads
     - 9
     - ``flow/post_cts.tcl`` and ``flow/input_clock.tcl``: seven memory heads
       and the heads of the two input gates
   * - ``clock_head_driver*``
     - branch-head driver
     - 1
     - ``flow/post_cts.tcl`` (commit ``1fbf217``)
   * - ``input*``, ``output*``
     - port buffers
     - 393
     - before global placement (296 and 98), one input buffer removed at the
       tree step
   * - ``scan_in_buffer_*``, ``scan_out_buffer_*``
     - scan port buffers
     - 32
     - ``flow/scan_stitch.tcl``
   * - ``remap*``
     - logic rebuilt by the setup repair
     - 70
     - tree step (56) and global route (14)
   * - ``spare_g*``
     - spare cells
     - 422
     - ``flow/spares.tcl``, 26 groups
   * - load name with a number (TIELO, TIEHI)
     - tie cells
     - 26
     - tie repair at the floorplan (192 inserted, 150 removed when the clock
       gates' test enables joined ``scan_en``)

The DEF also holds 405 tap cells, 2,716 end caps, 26,173 decap cells and
18,658 fill cells, 79,504 components in all with the seven memories. The
records of ``runs/r18_compact.rst`` agree where they overlap: 31,545 cells,
2,383 repair buffers, 495 clock buffers (the tree's 494 and the branch-head
driver), 444 hold buffers and 1,387 cells swapped in Vt. The two figures that
it left open for this layout are 27,271 cells from synthesis and 1,118
upsized cells.

Repair buffers
--------------

The 2,383 repair buffers split as 1,885 from repair_design and 498 from the
setup repair. The step logs give the buffers that each repair_design and
repair_timing call inserted and removed, except for the repair_design that
the timing-driven global placement runs, of which the log gives only the
area (+173.5 and +13.0 um²). The router names these cells with one index
that grows from step to step: ``rebuffer`` 587 to 2,732 after global placement,
``load_slew`` 2,733 to 3,189, the tree step's setup repair 3,200 to 3,655
and its rebuilt logic 3,656 to 3,715, the global route's repair 3,835 to
3,904. Every step's database was searched for these names, so each buffer of
the layout is assigned to the step that made it. The tree step's 456 indices
equal its log's count, and 5 of those buffers were removed in the same step.
The global route's 70 indices are its 56 buffers and 14 rebuilt cells.

.. list-table:: Repair buffers by step
   :header-rows: 1

   * - Step
     - Command
     - Log (inserted, removed)
     - Left in the layout
     - Where they sit
   * - global placement, timing-driven
     - repair_design
     - area only
     - 1,437 of 1,753
     - 782 drivers: 209 buffers on nets of 256 loads or more (the FFT's write
       select ``u_ifft.write_bottom_q`` 36, the copy select
       ``u_sweep.fft_copy_q`` 30 on 1,219 loads), 180 on nets of 64 to 255
       loads, 1,048 on smaller nets
   * - after placement
     - repair_design
     - 457 on 28 nets
     - 447
     - 427 on ``scan_en``, the rest on 17 drivers
   * - tree step
     - repair_timing
     - 456, 325 removed
     - 445
     - 238 drivers, 420 of the buffers on nets of fewer than 64 loads
   * - global route
     - repair_design
     - 1
     - 1
     - ``scan_en``
   * - global route
     - repair_timing
     - 56, 36 removed
     - 53
     - 32 drivers, 18 on ``scan_en``

The 56 buffers of the setup repair at global route, which the earlier record
traced, are thus the smaller part of the setup repair. The tree step's setup
repair left 445 buffers, 4,921 resized cells and 56 cells of rebuilt logic,
although only 19 endpoints failed when the tree was built (worst −72.0 ps,
``spec_valid`` into the input registers' clock gate). The buffers lie well
beyond those paths, on 238 mostly small nets. The settings that commit
``1fbf217`` changed act from the tree step on, so if the steps before it ran
the same, the 319 repair buffers that this layout has more than the layout of
commit ``3ceaffd`` come from the setup repair at the tree step and at global
route.

``scan_en`` carries 467 repair buffers in all (428 ``load_slew``, 21 from
global placement and 18 from the global route's setup repair) for its 6,429
loads, all of them scan enable pins. Sign-off fixes ``scan_en`` by case
analysis in both modes, while the flow times it with a 200 ps input delay, so
the 18 setup buffers serve a path that sign-off does not time. A planned
buffer tree for ``scan_en`` would replace most of this count.

What was not checked
--------------------

* The split of the repair buffers by step rests on the instance names found
  in each step's database. That search is not part of
  ``scripts/layout_cells.py``, which reads the netlists, the DEF and the logs
  only.
* The layout of commit ``3ceaffd`` was not read, so the difference of 405
  cells against it is explained by inference only.
* The reason for each buffer of the global placement's repair_design (slew,
  capacitance, fanout or wire length) is not in the logs and was not
  recovered.
* Of the 192 tie cells of the floorplan, 150 went with the scan swap and 26
  remain. The other 16 were not traced.
