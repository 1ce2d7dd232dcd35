RTL assertions in scan shift
============================

Fault
-----

The integration notes allow a scan shift at any time: ``scan_en`` changes only
while both clocks are stopped, and both clocks then run at 10 ns. In RTL
simulation a shift in the middle of a sweep failed the register interface's
check that the core's configuration holds while a sweep runs (line 492 of
``cde_reg_if.sv`` in the released sources), at the fourth ``clk`` edge of the
shift (10,307,370 ps), at both lane counts.

Every assertion of the RTL was held off by its domain's reset alone. In a
shift ``scan_en`` opens every clock gate through its test enable, so the
configuration gate ``u_cfg_gate`` loads the command copy while ``sweep_busy``
is 1. The RTL has no chains, and its flops take what the open gates give them.
Nothing synthesized is wrong: assertions are not synthesized.

Fix
---

``eco/cde_compact_rtl.patch``, applied after ECO 2's patches to the sources
of ``cde_compact`` only, adds ``scan_en !== 1'b0`` to the hold-off of each of
the 20 assertions in the six modules that take ``scan_en``: ``cde_accum`` (5),
``cde_capture`` (4), ``cde_ifft`` (3), ``cde_lane`` (2), ``cde_reg_if`` (5)
and ``cde_result_fifo`` (1). The frozen RTL and the sources of releases 1.0 to
1.4 are unchanged.

``cde_sweep`` has no ``scan_en`` input, and its two assertions are left as
they are. Its registers are all on the ungated ``clk``, and each input it
reads (``sweep_start``, ``sweep_abort``, ``block_candidate``,
``slot_dropped``, ``slot_complete``, ``accum_done`` and ``peak_valid``) comes
from ungated valid and control registers. Gated registers reach them only
through a valid that was loaded while their gate was enabled, so opening the
gates changes nothing that ``cde_sweep`` sees. In the shift runs below the
antecedent of its transform-launch check was true during the shift at 9
points at four lanes and 17 at two, and it never failed. Its slot check never
triggered, because the stream stops before a shift.

Test
----

``eco/cde_compact_tb.patch`` adds the run ``+test=scan_shift`` to the
top-level testbench. It configures the ``workload`` case, starts a sweep and
feeds the stream, and after 10,000 ``clk`` cycles (``+shift_at=N``) stops the
stream and both clocks. With ``scan_en`` at 1 both clocks run 700 cycles at
10 ns with a random word on ``scan_in``. The clocks stop again, ``scan_en``
returns to 0, both resets are asserted as at power-up, the register defaults
and zero counters are read back, and one sweep runs with every check of a
plain sweep. The port and memory checks and the SRAM model's edge check rest
from the stop until both resets have acted. The clock generators gained a hold,
and every other run keeps its clock edges.

The bench already has the twelve runs that sign-off allows, so the run is made
by ``make compact-scan-shift`` and ``compact-scan-shift-lanes2``, and
``compact-scan-shift-unmended`` runs it on a copy of the sources with the RTL
patch reversed and passes only if it fails on line 492 of ``cde_reg_if``. The
three are in CI and among the compact's own checks.

.. list-table::
   :header-rows: 1

   * - Run
     - Unmended sources
     - Mended sources
   * - ``scan_shift``, four lanes, shift at 10,000
     - fails, ``cde_reg_if.sv:492``
     - BENCH PASS, 37,541 cycles
   * - ``scan_shift``, two lanes, shift at 10,000
     - fails, ``cde_reg_if.sv:492``
     - BENCH PASS, 37,605 cycles
   * - shifts at 11 points from 1,000 to 21,000, each lane count
     - each fails, on that assertion alone
     -
   * - shifts every 100 cycles from 1,000 to 21,000 with ECO 2's enable
       probes, each lane count
     -
     - 201 of 201 pass, no assertion fires
   * - the other twelve runs, both lane counts, in the simulator and in
       Verilator
     -
     - logs and clock edges equal to the bench before the patch

Netlist and layout
------------------

Synthesis of the mended sources gives the netlist of release 1.6 byte for byte
(SHA-256 ``96ff7d85…``), so the flow keeps the layout, and a clean rebuild gave
the released DEF (``c5bbb8e3…``). The equivalence checker proves the routed
netlist equal to the mended RTL (``make compact-routed-equivalence``,
EQUIVALENT, exit 0, 23 s), and sign-off's ``rtl`` check of the mended sources
passes (7 of 7 items, 823 of 20,456 compare points left to random cycles).

``signoff run signoff/cde_compact.toml`` on that layout with the mended
sources and the patched bench ended as release 1.6's did:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 363 s
   PASS  coverage     3 of 3 items passed, 451 s
   PASS  mutants      2 of 2 items passed, 608 s
   PASS  gatesim      24 of 24 items passed, 758 s
   SIGNOFF OPEN cde_compact (not signed off): 30 passed; open: ir; not applicable: antenna, rebuilt, levels

The figures equal the release's (setup +56.2 ps, hold +9.5 ps, 44.05 mW,
``bench_cycles`` 26,378, ``bench_ifft_cycles_max`` 1,109), the three mutant
survivors are those listed in the README, and ``ir`` is the pending drop at
the worst bump alignment.

Not run
-------

``scan_shift`` on a netlist, where the shift would fill the chains with the
random words. A random state after the shift in RTL, so the three ``clk``
edges between the fall of ``scan_en`` and the core reset, in which every
assertion is armed, were seen only with the state that the open gates left.
The sweep cut by the shift is checked for the results that left before it and
for enable counts, not for its memory accesses.
