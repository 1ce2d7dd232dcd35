ECO 1 on the routed 1.0 layout
==============================

ECO 1 adds the register ``CLIPPED`` and the revision field of ``ID``
(specification, section Input clipping) to the signed-off 1.0 database. The
RTL and bench changes are patches in ``eco/`` that ``make eco1-sources``
applies to a copy under ``build/eco1/src``. The patched RTL is synthesized
(``make eco1-synth``) and not laid out afresh.

How the layout is changed
-------------------------

``scripts/eco_patch.py`` reads the synthesized 1.0 netlist, the patched
netlist and the routed 1.0 DEF. New registers come with the patch. Of the
other registers only a named list is given new inputs (the Makefile's
``ECO1_TARGETS``: ``reg_ack_q``, ``reg_rdata_q[15:0]``, ``cmd_req_q``,
``cmd_state_q``, ``cmd_code_q``, ``cmd_snapshot_q`` and the command copy's
clock gate), because synthesis restructures logic far from the change: a
structural comparison of the two netlists differed at 3,038 registers. For
each input of a target or a new register the script walks back through the
patched netlist and takes every net whose logic the layout already has, seen
through its buffers and inverter pairs, from the layout. The rest, 928 cells,
is copied. The same patch applied to the 1.0 netlist gives the reference
netlist of sign-off's equivalence check.

``flow/eco1.tcl`` runs in the router on the 1.0 ``6_final.odb``. It removes
the fill, creates the cells, moves the 40 target inputs to their new nets and
removes the 77 cells of the replaced logic that no longer drive anything. New
flops become SDFH scan flops, clocked from the leaf net of the nearest
register that shares their clock, and each goes into the chain of the nearest
flop on the same clock, just ahead of it. The new clock gate is an ICGx3. With
every 1.0 cell locked and kept from repair, the global placer spreads the new
cells at the flow's density, repair mends their timing, the detailed placer
legalizes them, and the incremental global and detailed routes wire the
touched nets. The flow's ECO stage, fill, final report and GDS follow
(``make eco1``).

Result
------

Figures from ``make eco1-signoff`` on a clean clone of commit dc1ac12 (ECO
report ``5_eco1.rpt``, sign-off ``signoff run signoff/cde_eco1.toml``). The
1.0 column is ``make base-signoff`` on a clean clone of commit 158b9be, whose
RTL and flow are those of release 1.0.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - ECO 1
   * - Setup, func, SS
     - +41.8 ps
     - +29.8 ps (est.), ``u_ifft.a_raw_q[31]`` to ``u_ifft.input_clipped_q``
   * - Setup, func, FF
     - +214.0 ps
     - +214.3 ps
   * - Hold, func, SS
     - +18.3 ps
     - +15.6 ps
   * - Hold, func and shift, FF
     - +6.5 ps
     - +0.9 ps (est.), ``u_ifft.u_butterfly.imag_sin_q[7]`` to the scan input of ``u_ifft.input_clipped_q``
   * - Setup, shift, SS
     - +620 ps
     - +703 ps
   * - Cells added, removed, resized, moved (frozen check)
     -
     - 977, 77, 0, 0
   * - Nets rerouted (frozen check)
     -
     - 1,565
   * - Cell area, wire length
     - 5,038 um², 341,469 um
     - 5,137 um², 346,960 um
   * - Power on the workload at TT
     - 58.57 mW (est.)
     - 58.66 mW (est.)
   * - IR drop VDD, VSS
     - 0.99%, 1.09% (est.)
     - 0.99%, 1.09% (est.)
   * - Longest scan chain
     - 399
     - 415 (chain 5 took the 16 ``CLIPPED`` flops)

Every check of the sign-off command passed but ``record``, which had no
recorded figures for ``cde_eco1`` yet. ``frozen`` judged ports, pins, pin
order, outline and placement with no change, the 77 removed cells being
listed in ``signoff/cde_eco1_removed.toml``, which ``scripts/eco_removed.py``
writes from the ECO report and ``make eco1`` compares. The equivalence
checker proved the routed ECO netlist equal to the patched RTL in 25 s, by the
target now named ``make eco1-equivalence``. The project's own checks on the
ECO layout passed: slices (1,856 registers, 100% within 1 um), scan shift of
the routed netlist through all 16 chains, the four-state reset run of the
patched bench, gated share and clock report. The floorplan check failed only
because the ECO's chain table named flops with the database's escaped
brackets; commit 8ac8ad1 writes plain names, and the check then passed all ten
items on this layout.

The layout picture marks the 977 added cells in red. The logic of the
register port lies in the south of the lane region, near the register pins,
and the clip detection in the IFFT region under the accumulator cluster,
beside the IFFT's operand registers.

.. image:: r12_eco1.png

What failed on the way
----------------------

Each of these was seen on this machine and fixed before the run above.

* New cells packed at the mean of their neighbours' pins left 101 tracks of
  overflow on 91 global-route edges, and the detailed router stopped with
  2,512 violations. The global placer now spreads them, with the 1.0 cells
  locked.
* The ECO stage resized 63 cells and moved 12, some of them 1.0 cells, which
  the frozen placement forbids. The 1.0 cells are now kept from repair
  (``setDoNotTouch``) and the new logic is repaired before routing. No 1.0
  cell moved since.
* The first patch took existing logic from the 1.0 netlist by structure.
  Repair had rebuilt some of those cones in the layout, and sign-off's
  equivalence check found ``u_ifft.b_clipped_q`` and
  ``u_ifft.input_clipped_q`` different. The patch now takes existing logic
  from the layout's own netlist.
* With the patched RTL's own synthesis as the reference, the equivalence
  check left 68 registers of ``u_lane[1]``'s products undecided after 708 s,
  because the two syntheses build the multipliers differently. The reference
  is now the 1.0 netlist with the same patch (22 s), and the routed netlist is
  proved against the patched RTL itself by the equivalence checker.
* New registers named with bare brackets lost their parasitics in sign-off's
  extraction (35 nets). They are named with escaped brackets, as the database
  names the others.
* The ICGx1 of the patch drove its 16 flops with a 60.7 ps slew at TT,
  against the limit of 60 ps. The script sizes a new clock gate to ICGx3.

What was not done or stays open
-------------------------------

* The hold slack at FF is +0.9 ps, on a new scan link. It meets the limit,
  but the ECO stage pads only misses, so no margin was added.
* The bench of the patched copy runs at four lanes only. The two-lane build
  was not run with the ECO.
* No mutant of the draw lands on the new clip logic. It is covered by the
  bench runs that failed on four wrong copies of the patched RTL (bit order
  reversed, no clear at START, no forcing to 0 during ``CORE_RESET``, clip
  event kept over ABORT), the last one caught by the IFFT unit bench only.
* The ECO adds 977 cells for a change of about 20 flops and their decode,
  because the copied logic is the patched netlist's, not the smallest patch.
