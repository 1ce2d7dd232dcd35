Design review
=============

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it. A second review of the plan added cases
S1 to S3, and the change of the floorplan after the trial synthesis was
reviewed the same way (F1). Each row gives the failing case, its severity, the fix now in the
specification and the test or run that covers it. Runs are the testbench runs
(``+test=NAME``) unless another check is named.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With N = 1 and a continuous stream, offset 1 must wait for the single
       FFT engine, and offset 3 writes copy B while offset 1's transform still
       reads it. N = 2 to 4 overrun the 1,400-cycle transform the same way.
     - high
     - Each offset's last slot comes at least six slots after the previous
       offset's, so with N < 6 the 6 − N slots before each offset are idle and
       counted.
     - ``block_count_1``, ``block_count_2`` (whole sweeps, bit-exact), RTL
       assertion that the accumulate path never touches a copy under
       transform, and the testbench's count of accesses at each macro's pins
       for every pass and transform
   * - R2
     - With N = 6, L = 4, E = 256 and every odd block cut to one beat, slots
       arrive every 129 cycles and offset 2 overwrites copy A during its
       transform.
     - high
     - A candidate becomes a slot only if its ``spec_sob`` is at least 256
       cycles after the previous slot's.
     - ``short_blocks``
   * - R3
     - With L = 4 and E = 256 both windows end at beat 31, so a pass that
       starts at the last window write accumulates half a block before an
       early ``spec_sob`` at beat 64 drops it.
     - high
     - The pass starts after the slot's 128th beat, and a slot that ends early
       is dropped before any accumulator write.
     - ``early_sob``
   * - R4
     - With E = 512 and S = 12 the row-aligned capture took bins 264 to 519
       instead of 268 to 523, so a stream with X I = 64 only in bins 511 and
       523 gave a zero peak. E = 256 with S = 775 was accepted.
     - high
     - High rows are formed from the current and previous beat rotated by
       S mod 8, the partner distance is the offset alone, and a start needs
       E + S ≤ 1024.
     - ``single_bin`` (including the refused start at E + S = 1025),
       ``random_window`` (S = 13)
   * - R5
     - With L = 2, E = 768, S = 256 and a continuous stream, the old skip test
       at ``spec_sob`` refused every second slot although the new block's
       first write comes after the pass ends, so one block in four was taken.
     - high
     - A candidate is skipped for a running pass only if that pass would still
       read when the candidate's first low row could be written:
       q − p ≤ 256/L − (E − 256)/8.
     - ``workload`` (capture interval 2), and the same case in CI on a build
       with the other lane count
   * - R6
     - With L = 2, holding the high row read in pass cycle 0 brings bins 6 and
       7 to the operand register five cycles after their read, seven with
       transport registers.
     - high
     - ``u_spec_hi`` is read in every pass cycle, so both operands arrive two
       cycles after their own read.
     - RTL assertion on the read-to-operand distance of both operands
   * - R7
     - With 16 results held and ``res_ready`` low, a core reset alone leaves
       the FIFO's clock gate closed, so its pointers keep their values and
       ``res_valid`` stays 1. At power-up they stay unknown.
     - medium
     - The synchronous reset forces every clock-gate enable.
     - ``back_pressure`` (core reset with a full FIFO), four-state reset
       simulation
   * - R8
     - At the computed height of 146.5 um the plan's fallback rule moved
       ``u_spec_hi`` onto the crossbar sites, and the plan placed every SRAM
       pin in the lower 25 um.
     - medium
     - The fallback rule is removed and the pin positions are corrected. The
       spectrum arrangement itself changed later (F1).
     - floorplan check in CI, per-column slice report
   * - S1
     - The core accepts a START, and a core reset clears its acknowledge before
       the register side has seen it. After the reset the core finds the
       request still high and starts the sweep again, with a configuration
       that firmware may be rewriting.
     - high
     - After a core reset the core takes no command until it has seen the
       request low. That state crosses to the register side, which withdraws
       the command, sets ``LOST`` and refuses new commands meanwhile.
     - ``core_reset`` (core reset during a START handshake)
   * - S2
     - A slot cut short by a ``spec_sob`` at cycle 50: whether the dropped slot
       is still the reference for the 256-cycle rule decides whether the block
       at 50 is captured, and moves every later offset boundary.
     - medium
     - A dropped slot stays the reference for the 256-cycle rule and counts
       neither towards N nor towards the idle slots.
     - ``early_sob``, model self-check
   * - S3
     - N = 1, SHIFT = 0 and a single sum 19969 + 0j in bin 128. The plan
       allowed decimation in time or frequency, a bypassed multiplication by
       one and saturation before or after halving, which give lag 0 values of
       78 or 79 and peak fields of 95 or 98.
     - high
     - Decimation in time in the in-place order, +1.0 coded as 32,767, one
       half-up rounding per product component giving 17 bits, saturation only
       after halving. The case gives 78 and a peak field of 95.
     - ``fft_rounding``, model self-check
   * - F1
     - The complete design has 4,747 um2 of cells with scan flops, so 53%
       utilization of the L gives a die 139.050 um high, below the 140.592 um
       of three spectrum macros stacked two M4 tracks apart. A height floor of
       141 um would have started the layout at 51.2%.
     - medium
     - The low banks stack from y = 0, ``u_spec_hi`` stands east of them
       against the north edge facing the lanes, and the strip above the low
       pair holds the capture logic. Reviewed with no timing, routing or grid
       fault: every ``u_spec_hi`` path keeps over 160 ps of setup slack at
       SS, and both operands stay two cycles from their read.
     - floorplan check in CI (macro positions and orientations, the blocked
       gap, rows in the capture strip), per-column slice report

ECO 1
-----

The change that adds ``CLIPPED`` and the revision field of ``ID`` (interface
specification, section Registers) was reviewed the same way, against the
requirements, the plan and the change alone, before its RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Offset 3 clips with SHIFT = 0 and ABORT is taken in the cycle after a
       clipped butterfly. A one-bit clip event behind the engine's clock gate
       keeps its 1 once the gate closes, so the next accepted START is
       followed by a set of bit 3 in a sweep that clips nothing.
     - high
     - The clip event is a register on the free clock, cleared by ABORT and
       by a core reset in the same cycle as the pipeline's valid bits, and an
       RTL assertion holds that it follows a valid stage-0 cycle. A set after
       the edge at which ``BUSY`` falls is excluded by the specification.
     - FFT unit bench of the patched copy (17 aborts and resets while every sum clips, after which the clip output stays low), ``reg_reset`` (ABORT at six points of offset 6's transform, then a refused START), RTL assertion
   * - E2
     - With L = 2, N = 6 and a continuous stream, offset k+1's first slot is
       accepted 5 to 10 cycles before offset k's transform starts, and with
       L = 4 and a gapped stream about 70 cycles before. A bit index taken
       from a counter that steps at slot acceptance flags offset k+1.
     - medium
     - The index is the transform's own offset, loaded with the launch from
       the register that also gives the result word its offset index.
     - ``fft_rounding`` (case ``clip_mix``, mask 0xCA4A, which the accumulating offset's index turns into 0x9494), ``core_reset``, ``reg_reset``
   * - E3
     - The routed 1.0 layout has filler cells in every free site, so new
       cells either find no site or overlap fill.
     - medium
     - The ECO script removes the filler cells, places the new cells with
       every 1.0 cell locked, and fills again after routing.
     - sign-off ``frozen`` (placement kept, no cell moved), ``placement``,
       ``drc``, ``lvs`` on the ECO layout
   * - E4
     - The register interface holds flops of both clocks. A new ``clk`` flop
       stitched by location alone can join a ``reg_clk`` chain.
     - low
     - Each new flop joins the chain of the nearest flop on the same clock,
       traced to its clock port, and every chain stays at 500 flops or fewer.
     - scan shift of the routed ECO netlist through every chain, floorplan
       check of the chains
   * - E5
     - A START refused with ``CFG_ERROR`` after a sweep that left
       ``CLIPPED`` = 0x0008 would clear it if clearing followed every START
       taken by the core.
     - low
     - ``CLIPPED`` clears only at a START that begins a sweep, at the edge at
       which the counters clear.
     - ``full_scale`` (a START refused for SHIFT = 17 leaves 0xFFFF), ``fft_rounding`` (a START refused during the sweep)

Checked without a failing case: the index stays stable through each
transform, because offset k+1's transform starts at least 1,409 cycles after
offset k's and a transform takes at most 1,400; a snapshot is taken at one
edge, so a read never shows half a set; the read while ``CORE_RESET`` is 1;
the ID value 0xCDE10014 at four lanes; the saturation thresholds at SHIFT = 0,
1, 4 and 16, which need a 33-bit rounding sum; the stages' own saturation,
which is not tapped; the scan chain length (at most 500 flops with about 20
new ones).

Speed grade cde_1100
--------------------

The plan's section for the 1.1 GHz grade was reviewed once against the
requirements, the whole plan and the locked limits of releases 1.0 and of the
grade. The cycle budget of each path class, the port budgets of 509 ps and
359 ps inside the block, IR drop, the cell ceiling, the throughput goals and
the shift mode were worked through without a failing case.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The ABORT scan across the last result (``block_count_1``) needs
       ``reg_clk`` at a whole number of core periods and stops otherwise.
       Sign-off runs the bench at the design's period, and 4.0 / 0.909 is
       4.4, so the run fails on every layout of the grade.
     - high
     - The grade's bench is the locked bench with ECO 1's patch and one more,
       ``eco/cde_1100_tb.patch``, which places the ABORT by core cycle at any
       ratio of the two periods, keeps every check of the scan and fails if a
       position of the window is not reached.
     - ``block_count_1`` of the grade's bench at 0.909 ns in sign-off
       ``bench`` and ``gatesim`` of ``cde_1100``; the same run at 1.0 ns
       against the ECO 1 bench; the wrong copies of the ECO 1 RTL run on the
       grade's bench (``runs/r14_speed_grade.rst``)
   * - G2
     - The locked ``tb/pending`` holds ``*``, which also admits rows for the
       released configurations, so a regression of release 1.0 or 1.1 could
       be listed and end SIGNOFF OPEN.
     - medium
     - ``cde`` and ``cde_eco1`` list nothing in ``signoff/pending``, and every
       release run is made with ``--release``, which allows nothing open.
     - ``make signoff`` and ``signoff run --release`` of the three
       configurations at release 1.2 (``runs/releases.rst``)
   * - G3
     - The parent balances its tree to the block's insertion delay, which
       the ``[frozen]`` check does not hold. A new tree can move it by tens of
       picoseconds and break hold at the boundary.
     - medium
     - The mean register arrival of ``clk`` and ``reg_clk`` stays within
       10 ps of release 1.1's at SS and FF, or the integration notes give the
       new figures and the grade is not called a drop-in.
     - ``scripts/clock_report.tcl`` on the layouts of 1.1 and of the grade,
       compared in ``runs/r14_speed_grade.rst``

Power recovery cde_lp
---------------------

The plan's section for the power recovery of release 1.1 was reviewed once,
against the requirements, the whole plan and the existing flow, bench and
constraints, for faults in operation, at resets and mode changes, and against
the budgets. The enable rates of the memories, the saving of about 14 mW, the
mutants, the activity rule of the power check and the drop-in rule were
worked through without a failing case beyond P2.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The flow takes every memory's clock pin off its net before the tree
       is built and taps it to the ungated tree afterwards. On the patched
       netlist the gate would then drive nothing, every memory would be
       clocked on every cycle, power would stay near 58.7 mW and the
       equivalence of the layout with the RTL would fail.
     - high
     - For ``cde_lp`` (``MEMORY_CLOCK_GATED``) the flow takes the memory
       gates' clock inputs off the tree instead and taps each gate so that its
       memory's pin keeps the lead. The setting is off for the released
       layouts, which rebuild byte for byte.
     - Equivalence of the placed and the routed netlists of ``cde_lp`` with
       the patched RTL (``make lp-equivalence``,
       ``make lp-routed-equivalence``) and sign-off ``equiv``; the planted
       stuck-open gate caught on the routed netlist (``make lp-gate-open``);
       sign-off ``power`` of ``cde_lp`` (``runs/r15_power_recovery.rst``)
   * - P2
     - An ICGx1 beside the memory gives about a 200 ps edge at its clock pin,
       against sign-off's 60 ps limit at TT, and the platform keeps clock
       gates from repair. Each chip enable into a gate loses the memory lead
       and the gate's delay, about 160 ps for the accumulator memories and
       200 ps for the spectrum banks.
     - high
     - The flow sizes each memory gate for an edge of at most 60 ps at SS and
       reports every enable into a gate and into the memory once the tree is
       built and again after repair. The spectrum banks keep the input
       registers' lead.
     - Sign-off ``clocks`` and ``slack`` of ``cde_lp`` at SS and FF; the
       enable report of the flow (``memory_enables_*.rpt``), quoted in
       ``runs/r15_power_recovery.rst``
   * - P3
     - The other configurations name the checkout's memory model, so a
       configuration written the same way would run the stuck-open check on
       the RTL only, where a fault of the layout (P1) cannot appear.
     - medium
     - ``signoff/cde_lp.toml`` names the patched copy's memory model, so the
       check runs in the gate-level simulations of the synthesized and the
       final netlist.
     - Sign-off ``gatesim`` of ``cde_lp``; the always-enabled gate planted in
       the RTL and in the routed netlist fails the bench on the check's
       message (``make lp-gate-open``, an own check of ``make signoff``)
   * - P4
     - The core reset takes a few edges to reach the flops that produce
       ``ce``, so a check armed from time zero reports the unknown clock of
       the first edges and fails the four-state reset run. The model cannot
       see ``scan_en`` either.
     - medium
     - The check is armed when the bench starts its activity accounting,
       after the core reset, and only by the top-level bench, so the scan
       shift bench never arms it.
     - The four-state reset run of the patched copy (``make lp-four-state``)
       and the bench of ``cde_lp``; the scan shift of the routed netlist
       (``make scan-check`` on the ``cde_lp`` layout)

The flow ties every clock gate's test enable to ``scan_en``, the memory gates'
too, so the memories are clocked in scan shift. Their contents are not used
after a shift, so this does no harm.

Spare cells and metal-only ECO 2
--------------------------------

The plan's section for the spare-cell base ``cde_spare`` and ECO 2 in metal
(``cde_eco2``) was reviewed once against the requirements, the whole plan, the
register map, the register interface RTL, the floorplan notes and the sign-off
command's help, for faults in operation, at resets and mode changes, and
against the budgets. The ``ENDED`` bit was worked through a normal sweep,
ABORT, each reset alone, a clearing write at the edge that sets it and
back-to-back sweeps without a failing case, as were the cell count,
utilization, chain lengths and the power goal. The ids below are this
section's own.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - The accumulator channel's rows run from x 125.97 to 142.02 um and from
       y 43.2 um to the north edge. With no group inside, a site near its
       north end lies about 37 um from the nearest row outside it, beyond the
       30 um reach, and an ECO on the accumulator path would find its spares
       across the block's most crowded routing.
     - high
     - Two small groups (an inverter, a NAND2, a NOR2, an AOI21, a delay cell
       and the two ties, no flop) stand in the channel's free rows, and the
       channel counts for the reach like every other row (floorplan notes,
       section Spare cells).
     - The floorplan check on ``cde_spare``: worst site 26.9 um, in the
       channel, 24.9 um outside it; the check and the spare report fail with
       group 00 removed (``make spare-group-removed``); global-route overflow
       0 (``runs/r16_spare_cells.rst``)
   * - K2
     - A spare flop kept from repair stops the tree builder, so a flow that
       keeps every spare from repair stops at clock-tree synthesis.
     - high
     - Only the combinational spares and the tie cells are kept from repair;
       the spare flops and gates are left free. A report of the routed
       layout checks the count, type, place and clock of every spare.
     - The spare report (``scripts/spare_report.py``, an own check of
       ``make spare-signoff`` and ``make eco2-signoff``) on the routed
       ``cde_spare`` and ``cde_eco2``
   * - K3
     - Routing the changed nets on a routed database also moves neighbouring
       nets and clock trunks, so hold at FF, repaired to within picoseconds
       of zero, could fail with no cell left to mend it, and the shipped
       layout would not be the one whose clock arrival was measured.
     - high
     - The ECO routes only the nets that it changes, with every other net
       held as special wiring, and splices their wiring back into the edited
       layout (``flow/eco2_route.tcl``, ``scripts/def_splice.py``).
     - Sign-off ``frozen`` of ``cde_eco2`` (no base-layer change, 0 cells
       added, removed, moved or resized, 34 nets rerouted against a ceiling
       of 40), ``slack`` at FF and the clock report on ``cde_eco2``; the list
       of changed nets and masks in ``runs/r16_spare_cells.rst``
   * - K4
     - ``ENDED``'s clear path starts at ``reg_wdata[12]`` with a minimum
       input delay of 0 ps, and the flop holding the last ``BUSY`` takes the
       synchronized ``BUSY`` through one gate. A spare flop behind a late
       gated branch then misses hold at FF, which a metal-only change can't
       pad without a delay cell in the group.
     - medium
     - Each spare gate hangs on the tree as a sink of its clock, so its flops
       are clocked near the register mean, and every group, the channel's
       too, holds a delay cell (HB1xp67) and a buffer.
     - Hold at FF in sign-off of ``cde_spare`` and ``cde_eco2``; the spare
       flops' arrival in the clock report (``make spare-clock-report``,
       ``make eco2-clock-report``); the ECO path report
       (``scripts/eco_paths.tcl``)
   * - K5
     - The three survivors change only which registers are clocked, so
       their checks must look at gates inside ``u_ifft`` and ``u_accum``,
       which the flattened netlists don't have; the specification also said
       nothing of when those gates must open.
     - medium
     - The specification (section Enables checked in simulation) states the cycles in which
       each gate or register must be enabled. The bench patch checks them
       through probes bound into the two units (``tb/cde_enable_probes.sv``),
       armed in RTL runs only; the netlists rest on the equivalence proof.
     - Each survivor planted as a ``[[fault]]`` of ``signoff/cde_eco2.toml``
       that fails ``make eco2-enable-checks`` (the four probe runs, also an
       own check of ``make eco2-signoff``); the gate-level runs of
       ``cde_eco2`` in sign-off ``gatesim``

Area-recovered derivative cde_compact
-------------------------------------

The plan's section for the derivative was reviewed once against the
requirements and the whole plan, for faults in the floorplan geometry, the
timing and clock budgets, the pins, the power grid, the spare cells, the
hold-buffer recovery, the checks and the rebuild of the earlier releases. The
box and L areas, the utilization, the width west of the notch, the height under
it and the hold-buffer classes were recomputed without a failing case.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - Release 1.1's arrangement does not fit: a column holds two memories,
       the region under the notch one, and the cluster with its channel
       leaves about 72 um west of it where the input strip, the low banks and
       the high bank need 74.5 um.
     - high
     - The arrangement is chosen by trial at placement and global route
       among named options, with each channel's tracks counted and the
       memory-gate enables read at placement.
     - Three arrangements and two settings laid out to global route, each
       with its overflow, setup after the tree and enable slack, and a
       picture (``runs/r18_compact.rst``, ``make trial-picture``); the chosen
       one at zero overflow before detailed routing
   * - A2
     - 124.4 um is 460.7 rows and 211.4 um 3,914.8 sites; at 461 rows the
       outline is 26,338 um² or more, over the goal of 26,300 um².
     - medium
     - 460 rows by 3,914 sites (124.200 × 211.356 um, 26,250 um²), notch 979
       sites by 184 rows.
     - Sign-off's die-area goal (26,250 um²) and the floorplan check's
       outline, notch and L proportions on ``cde_compact``
   * - A3
     - The floorplan check holds utilization to the 53% start and the clock
       report was to hold the mean within 10 ps either side of release
       1.1's; loosened in place, both would loosen the checks of releases
       1.0 to 1.4.
     - medium
     - Each check takes its target from the configuration: the floorplan
       check the variant's planned utilization (67.6%), and the clock report
       a bound on the mean latency (release 1.1's mean plus 10 ps at SS and
       FF) that only ``cde_compact``'s checks pass to it.
     - The own checks of ``make signoff`` on all seven layouts, with the
       earlier releases' targets unchanged; the bound seen to fail when set
       below the measured mean (``runs/r18_compact.rst``)
   * - A4
     - A missed area goal listed in ``signoff/pending`` cannot pass a release
       run, which allows nothing open.
     - medium
     - The derivative is then handed off as not signed off, and releases 1.0
       to 1.4 still pass ``--release``.
     - Not needed: the goal is met (26,250 um²), and the release run of all
       seven configurations records its verdicts (``runs/releases.rst``)
   * - A5
     - A grid sized with each memory at 4 mW reaches about 3.0% near the
       memories, since sign-off adds the budget to the Liberty power (about
       4.8 mW a gated memory) and the rows are about twice as full.
     - medium
     - The strap pitches are derived from 4.8 mW a memory, the rows' density
       and the bumps over the smaller L, with the margin stated.
     - Sign-off ``ir`` on ``cde_compact`` (1.20% on VDD, 1.77% on VSS, est.;
       1.21% and 1.66% on the layout of commit ``1fbf217``)
       and the memory grid report (floorplan notes, section Compact
       derivative)

The chosen floorplan (floorplan notes, section Compact derivative) was then
reviewed once, by one reviewer given the requirements, the plan and that
section alone, hunting faults in its geometry, track counts, pins, timing
budgets, clock plan, power grid, spare reach and the turned copy B. The
outline and notch arithmetic, the memory places on their grids, the pin
faces, the band's tracks, the crossbar, capture and accumulator budgets, the
clock insertion, the IR bound and the spare count were worked through without
a failing case. The ids below are this section's own.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A copy channel has 1,415 vertical tracks (1,272 after the reserve),
       and the notes sent 1,536 bits through it (the copy's 1,024 and 512
       FFT bits).
     - high
     - The count was wrong: the inverse FFT and the accumulator use the same
       1,048 pin nets, the read pins stand at the mouth on the band, and
       copy A's read data reaches the inverse FFT over ``u_acc_a1``. The
       notes say so and take the global route as the measure.
     - Global route of ``cde_compact`` with no edge over, and no routing
       violation at sign-off (``runs/r18_compact.rst``)
   * - C2
     - If only copy A's channel held spares, a site at (142.9, 0.1) in copy
       B's channel would lie 46 um or more from a spare cell.
     - medium
     - The full groups are spread over every row outside copy A's channel,
       so copy B's channel and the crossbar channel hold two each; the notes
       now say so.
     - The floorplan check's reach on ``cde_compact`` (worst 19.7 um), and
       its failure with group 00 removed (``make compact-group-removed``)
   * - C3
     - Turning copy B moves its enable and clock pins 46 um further from the
       band, and the plan asks for the memory-gate enables at placement of
       each trial.
     - medium
     - The enables were read: 424.1 and 442.1 ps at placement with copy B
       turned, 260.8 and 420.3 ps with it the usual way up.
     - The memory enable report at placement of each trial
       (``runs/r18_compact.rst``) and sign-off ``slack`` of ``cde_compact``
   * - C4
     - The turned copy B breaks the plan's rule of R0 and MY only, and bit 0
       of its pins is highest.
     - medium
     - The orientation is allowed by the variant's settings for copy B only;
       no register stands between the memory pins and the copy muxes, so the
       registers' bit order is unchanged.
     - The floorplan check (fails on a memory turned elsewhere or a copy not
       facing across its channel) and the slice report, 100% in all columns
   * - C5
     - Three flops abreast at 22 um would reach 68.5 um, into copy A's halo.
     - medium
     - Not a fault: a column stands only as many flops abreast as its lane
       needs in 43 rows, and the product column is one flop wide; the notes
       now give each column's width.
     - The slice report after routing, 100% of every column within 1 um
       of its site
   * - C6
     - The crossbar channel's count left out ``u_spec_lo_odd``'s read bits.
     - low
     - The count names them at the channel's north mouth.
     - Floorplan notes; the global route
   * - C7
     - Pins at exactly 0.48 um from 1.0 um pass the north corner, and pins at
       0.165 um are off every track.
     - low
     - Each pin stands on the track nearest its share of the span; the notes
       give the spacing as approximate.
     - The floorplan check's pin rule and ``check_views.py`` on the
       abstract's pins
   * - C8
     - The lane region and the band overlapped in the region table, and the
       register interface had no region.
     - low
     - The band starts at 67.93 um; the register interface stands in copy
       B's channel with its pins.
     - Floorplan notes
   * - C9
     - The order of ``reg_clk`` and ``reg_rst_n`` against release 1.1 was not
       shown.
     - low
     - Sign-off's ``frozen`` check compares every pin's order along each
       edge with release 1.1's layout.
     - Sign-off ``frozen`` of ``cde_compact`` (keep ports, pin_order)

The register pins then moved to copy B's channel and the tree to SLVT
buffers, and the changed section was reviewed once more by one reviewer given
the requirements, the plan and that section alone. The outline, the memory
places, copy B's mirrored pins, the copy channels' and the band's tracks, the
pins' spacing and order, the crossbar, register-port and enable budgets, the
``reg_clk`` arrival, the SLVT share, the power and the spare reach were
worked through without a failing case. The ids below are this review's own.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - ``clk``'s mean latency at FF is 160.4 ps against the bound of 158.3 ps;
       the register port's pins push the clock pin east to x 146.7 um, while
       the logic's centre lies near x 103 um.
     - high
     - Listed in ``signoff/pending`` (``compact_clocks``) until commit
       ``1fbf217``, which closed it another way: the memory branch heads,
       which loaded the far end of the root's 80 um wire, take a driver of
       their own beside the root, and ``clk`` comes to 156.9 ps at FF (run
       record of the derivative, section Clock bound). The fix proposed
       here, the register pins back in the crossbar channel with the
       register interface held beside them and the clock, reset and scan pins
       in the gap at x 95 to 99 um, was not tried; moving the clock pin to
       x 133 um alone gave 3 ps at placement.
     - The clock report of ``make compact-own-checks`` on the layout of
       commit ``1fbf217``, passing
   * - D2
     - The drop holds for one alignment of the parent's 50 um bump array;
       others leave 3 bumps on a rail, which scales VSS's 1.77% to about
       2.95% (1.66% and about 2.8% on the layout of commit ``1fbf217``).
     - medium
     - The floorplan and integration notes state the alignment analysed and
       ask a parent whose bumps fall otherwise to analyse the drop again.
       Analysed in release 1.6 by B1 to B4 below: at its worst alignment
       release 1.5's layout drops 2.62% and 2.55%, and the new layout with
       dense M9 straps 2.51% and 2.53%, which stand in ``signoff/pending``.
     - Sign-off ``ir`` of ``cde_compact`` at each rail's worst alignment
       (run record of the supply at every bump alignment)
   * - D3
     - The crossbar channel's bits (1,280) exceed its tracks after the 10%
       reserve (1,156).
     - medium
     - The notes say that part of the write data crosses over the low banks;
       the global route is the measure.
     - Global route of ``cde_compact`` with no edge over
   * - D4
     - The plan's Ports table groups ``reg_clk`` and ``reg_rst_n`` with the
       clocks, so moving them with the register pins could break release
       1.1's order.
     - medium
     - Not a fault: release 1.1's layout places them among the ``reg_*``
       pins, and the compact keeps that order.
     - Sign-off ``frozen`` (pin_order) against release 1.1's DEF
   * - D5
     - The plan's statements of the register port in the west part, the scan
       pins in the middle and R0 and MY only no longer hold for the compact.
     - low
     - The floorplan notes, which the plan makes the authority for the
       regions, give the compact's pin places and orientations with their
       reasons; the checks take them from the variant's settings.
     - The floorplan check and the placed check on ``cde_compact``
   * - D6
     - The band overlapped the east strip and the notch in the region table,
       and the register interface was said to sit where the rows are least
       full.
     - low
     - The band ends at 189.15 um and under the notch at 74.52 um; the
       sentence is corrected.
     - Floorplan notes

Supply at every bump alignment
------------------------------

The plan's section for release 1.6 (the compact derivative's supply at every
alignment of the parent's bump array, a new compact layout and the hand-off)
was reviewed once against the requirements and the whole plan, working the
bump geometry over both outlines, the feed of each rail, the cost of a grid
change, the released layouts and the cut of CI. The outline, notch and L
areas, the 100 × 50 um cell of alignments, the centred counts and the CI cut
were recomputed without a failing case. All five findings were fixed in the
plan before work began.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - A sampled grid of offsets steps over the two-bump case, which holds in
       a band 1.5 um wide (x from 8.5 to 10 um for one rail).
     - high
     - The offsets are enumerated exactly, by the rectangles between the
       breakpoints where a pad meets the die's edge or its centre the
       notch's edge, each judged at its edges (``scripts/bump_regions.py``).
     - ``runs/r19_regions_compact.txt`` and
       ``runs/r19_regions_release_1_1.txt`` (2 bumps at 2.1% of the
       compact's offsets, 3 at 72.4%), and sign-off ``ir`` at each rail's
       worst
   * - B2
     - One alignment cannot be the worst for both rails, since the worst VDD
       offset leaves three VSS bumps.
     - high
     - Each rail is fed from its own worst offset in one configuration, as
       ``sources.VDD`` and ``sources.VSS`` are separate lists.
     - ``signoff/cde_compact.toml`` (VDD from (59.999, 9.999) um, VSS from
       (8.490, 9.999) um) and its sign-off on the new layout, SIGNOFF OPEN
       with both drops listed
   * - B3
     - Release 1.5's layout drops out of the rebuild and of the alignment
       check once the new layout takes its name.
     - medium
     - Release 1.5's worst alignments ran on its layout before any change,
       the new layout keeps its outline, signal pins and clock bound, and
       release 1.5 stays buildable from commit ``d4b9113``.
     - ``signoff/bumps/r15_compact_*.toml`` on the build of ``d4b9113``
       (2.62% and 2.55% at the worst, over the limit), the floorplan check
       and sign-off ``frozen`` of the new layout
   * - B4
     - An IR miss after three grid changes, or on a released layout, would
       block the release run, which allows nothing open.
     - medium
     - The requirements' fallback applies to the compact, and the released
       layouts' worst alignments run in analysis configurations outside the
       release set, a miss being listed. The fallback was taken: of five grid
       changes only the dense M9 straps routed, and the compact is handed off
       as not signed off.
     - ``signoff/bumps/cde_1100_*.toml`` (the grade misses at three and four
       bumps, up to 3.23%) and ``cde_spare_*.toml`` (2.33% at worst), listed
       in the README and the integration notes
   * - B5
     - The bump counts quoted for the two outlines followed different rules
       (a whole pad on the L, or the pad's centre off the notch).
     - low
     - One rule, the script's, for every outline, with the released counts
       read from the sign-off source files.
     - ``make bump-regions``: 7 and 7 bumps in every configuration of
       release 1.1's outline, 6 and 5 in release 1.5's ``cde_compact``

Two points came up in the work rather than in the review. The rule's worst
offset is not always the worst: the grade's worst four-bump offset dropped
3.23% on VSS against 2.85% at the rule's three-bump worst, because a clock
buffer with a local drop lies 70 um from every VSS bump there, so every
layout also ran at the worst offsets of other counts. And the compact's worst
pins sit on a bottom rail that has one via stack and on row ends beside the
even low bank, causes that a change to M5 or M6 would remove but that none of
the three trials of it could route.

