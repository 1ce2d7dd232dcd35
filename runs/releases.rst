Releases
========

A release is named by the commit whose clean checkout was rebuilt and signed
off. Commits after it change documents and run records only, unless a later
row or the note below says otherwise. The repository carries no tags.

After release 1.1 the Makefile exports ``FLOW_HOME`` to the project's own
check scripts, which had read it from the environment only. No built result
changes with it.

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
