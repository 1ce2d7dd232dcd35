Releases
========

A release is named by the commit whose clean checkout was rebuilt and signed
off. Commits after it change documents and run records only, unless a later
row or the note below says otherwise. The repository carries no tags.

After release 1.1 the Makefile exports ``FLOW_HOME`` to the project's own
check scripts, which had read it from the environment only. No built result
changes with it.

After release 1.2 the floorplan check judges cells in the notch only once
they are legalized, as it already did at the keep-outs, because the grade's
global placement in CI left one inverter over the notch's blockage. On the
routed layouts of the three releases it judges every cell as before, and it
still fails on a routed layout with a cell moved into the notch.
The route gate then read its two congestion reports through one procedure;
the grade rebuilt from that commit gave the same DEF byte for byte.

The layouts of releases 1.0, 1.1 and 1.2 keep their memory grids, in which
the straps of the six stacked memories stop short of the rails nearest the
0.096 um gap between each pair: 12 supply pins have one or two rails with no
via, 1.6% of a pin's rails on VDD and up to 3.3% on VSS, worst on
``u_acc_a0``, ``u_acc_a1`` and ``u_spec_lo_odd``. The review of release 1.2
saw the IR analysis warn on both nets that these pins have metal that no wire
or via joins, and take it as joined to the pin's nearest metal inside the
macro. The sign-off command installed here reports every shape connected on
these layouts, and ``scripts/macro_grid_report.tcl`` fails on them. Release
1.3 joins every rail (``doc/floorplan.rst``, section Power grid).

.. list-table::
   :header-rows: 1
   :widths: 8 14 40 38

   * - Release
     - Commit
     - Sign-off
     - Change
   * - 1.0
     - ``bd37e08`` (RTL of ``dcb4ea5``)
     - ``make signoff`` and ``signoff run signoff/cde.toml --release``:
       SIGNOFF PASS (:doc:`r11_release`). Rebuilt from a clean clone of
       ``158b9be`` with the same RTL and flow: SIGNOFF PASS, own checks pass
       (:doc:`r13_release_1_1`).
     - First release: the layout of the frozen RTL at four lanes.
   * - 1.1
     - ``dcbe4c8``
     - ``make signoff`` (SIGNOFF PASS for ``cde`` and ``cde_eco1``, own
       checks on both layouts), ``signoff run signoff/cde_eco1.toml
       --record`` and ``--release`` (:doc:`r13_release_1_1`)
     - Release 1.0 with ECO 1 (:doc:`r12_eco1`): register ``CLIPPED`` and
       ``ID`` revision 1, made on the routed 1.0 database.
   * - 1.2
     - ``49e9cde``
     - ``make signoff`` from a clean clone with ``THREADS=8`` (SIGNOFF PASS
       for ``cde``, ``cde_eco1`` and ``cde_1100``, own checks on the three
       layouts), ``signoff run signoff/cde_1100.toml --record`` on the same
       layout before it, and ``--release`` of ``cde``, ``cde_eco1`` and
       ``cde_1100`` after it, each SIGNOFF PASS (:doc:`r14_speed_grade`).
       The rebuilt 1.0 and 1.1 DEFs equal those of release 1.1's build byte
       for byte.
     - The speed grade ``cde_1100``: release 1.1's function laid out anew at
       909 ps (1.1 GHz) with release 1.1's outline, pins and pin order.
   * - 1.3
     - ``3b4c28a``
     - ``make signoff`` from a clean clone with ``THREADS=8`` (SIGNOFF PASS
       for ``cde``, ``cde_eco1``, ``cde_1100`` and ``cde_lp``, own checks on
       the four layouts, parent reads of the four sets of views),
       ``signoff run signoff/cde_lp.toml --record`` on the same layout
       before it (commit 37e7c5a), and ``--release`` of the four
       configurations after it, each SIGNOFF PASS
       (:doc:`r15_power_recovery`). The rebuilt 1.0, 1.1 and 1.2 DEFs equal
       those of release 1.2's build byte for byte.
     - The power-recovered layout ``cde_lp``: release 1.1's function at
       1.0 GHz with each memory's clock gated by its chip enable, laid out
       anew with release 1.1's outline, pins and pin order, 44.01 mW (est.)
       on the workload against 58.66 mW.
   * - 1.4
     - ``89ac3a3``
     - ``make ci`` from a clean clone of ``8a9ad14`` (34 passed), then
       ``make signoff THREADS=8`` in the same clone moved to ``89ac3a3``
       (SIGNOFF PASS for ``cde``, ``cde_eco1``, ``cde_1100``, ``cde_lp``,
       ``cde_spare`` and ``cde_eco2``, own checks on the six layouts, parent
       reads of the six sets of views, 95.7 minutes),
       ``signoff run --record`` of ``cde_spare`` (commit 14d8422) and of
       ``cde_eco2`` (commit 8211f4a) on the same layouts before it, and
       ``--release`` of the six configurations after it, each SIGNOFF PASS
       (:doc:`r16_spare_cells`). The rebuilt 1.0 to 1.3 DEFs equal those of
       release 1.3's build byte for byte.
     - The spare-cell base ``cde_spare``: release 1.3's function laid out
       anew with 422 spare cells in 26 groups; and ECO 2 on its routed
       database in metal and vias only, ``cde_eco2``: ``STATUS.ENDED`` and
       ``ID`` revision 2 from 17 spares, 34 nets routed, no cell added,
       removed, moved or resized.
   * - 1.5
     - ``d4b9113``
     - ``bash .ci/run`` from a clean clone of ``d4b9113`` (38 passed), and
       ``make signoff THREADS=8`` from another clean clone of it (SIGNOFF
       PASS for ``cde``, ``cde_eco1``, ``cde_1100``, ``cde_lp``,
       ``cde_spare``, ``cde_eco2`` and ``cde_compact``, own checks on the
       seven layouts, parent reads of the seven sets of views, 149
       minutes), ``signoff run signoff/cde_compact.toml --record`` on the
       same layout before it (commit 1fbf217), and ``--release`` of the
       seven configurations on that build, each SIGNOFF PASS
       (``cde_compact``'s made again once its layout was finished,
       :doc:`r18_compact`). The rebuilt 1.0 to 1.4 DEFs equal those of
       release 1.4's build byte for byte.
     - The area-recovered derivative ``cde_compact``: ``cde_eco2``'s
       function with ``cde_spare``'s spare groups, synthesized and laid out
       anew at 1.0 GHz in a 211.356 × 124.200 um L (26,250 um², 80% of the
       earlier die), 44.06 mW (est.) on the workload. Not a drop-in: new
       outline and pin places, release 1.1's pin order.
