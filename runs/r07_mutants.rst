Mutant survivors, second round
==============================

Run: ``signoff run signoff/cde.toml --only lock,design,bench,coverage,mutants``
on the RTL frozen at dcb4ea5, with the testbench and SRAM model of this change.
All twelve bench runs pass with no mutant on. The draw is the one of
:doc:`r03_mutants`, since neither the RTL nor the seed changed. The benches
now catch 28 of 30 mutants overall and 19 of 20 in control logic (bars 26 and
14)::

    PASS  mutants      2 of 2 items passed, 216 s
            pass all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
            pass control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
            note: survivor 0 (all): rtl/cde_ifft.sv:486: u_ifft.u_gate_top.enable stuck at 1
            note: survivor 24 (all): rtl/cde_accum.sv:209: u_accum.fft_running stuck at 1 in 'fft_running && fft_copy', in the logic of u_accum.fft_on_b
            note: survivor 107 (control): rtl/cde_accum.sv:103: u_accum.read_pending_q stuck at 1

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (commit 77d1b55)
     - After
   * - mutants caught, all
     - 28 of 30
     - 28 of 30
   * - mutants caught, control
     - 17 of 20
     - 19 of 20
   * - line coverage
     - 99.632% (812 of 815)
     - 99.877% (814 of 815)
   * - branch coverage
     - 99.265% (405 of 408)
     - 99.51% (406 of 408)
   * - longest run
     - 52,414 cycles
     - 52,534 cycles

Two survivors now fail a run
----------------------------

The lost reset of ``cmd_ack_q`` (mutant 94, ``rtl/cde_reg_if.sv:388``) keeps
the core's acknowledge up through a core reset, so ``CMD_BUSY`` fell only
after ``rst_n`` rose. The interface specification now fixes that ``CMD_BUSY``
reads 0 from the second ``reg_clk`` cycle after ``CORE_RESET`` first reads 1,
however long the reset lasts. The ``core_reset`` run cuts a START with a reset
held for 50 ``reg_clk`` cycles and reads STATUS every second cycle. With the
mutant it fails with::

    core reset during a START handshake: STATUS 0x006 2 reg_clk cycles after CORE_RESET first read 1

``mem0_ce_q`` stuck at 1 (mutant 96, ``rtl/cde_ifft.sv:203``) adds reads of
macro 0 of the copy under transform. The specification now gives the accesses
of each capture, product pass and inverse FFT per macro, and the SRAM model
counts the cycles with ``ce_in`` and ``we_in`` at its pins. At the end of every
finished sweep the testbench checks each capture, pass and transform in its own
window and the totals of the sweep, and between sweeps no macro may be
accessed at all. The mutant is caught by ``block_count_1``, and the workload
run reports::

    workload slot at cycle 1504 pass and transform: acc_a0 has 941 reads in cycles 1632 to 3231, expected 192

Three survivors change no access
--------------------------------

None of them changes a cycle with ``ce`` or ``we`` at any macro, so no count
can show them:

* ``u_gate_top`` enable stuck at 1 loads the top row buffer in cycles with
  nothing to collect. The buffer feeds ``wd_in`` only, and every row written
  has had all eight columns refilled since the last write.
* ``read_pending_q`` stuck at 1 loads the accumulator's read-data register in
  every cycle. The adder only uses the value loaded on the edge before it.
* ``fft_running`` stuck at 1 in ``fft_on_b`` hands copy B's pins to the idle
  FFT engine whenever ``fft_copy`` is 1. ``fft_copy`` takes the copy of an
  offset at the end of that offset's last pass, so while an odd offset
  accumulates in copy B it holds the even offset before it, which is 0. No
  sequence of inputs makes the accumulate path need copy B while ``fft_copy``
  is 1 and the engine is idle, so no testbench case can be built.

Each was then given to the equivalence checker, as the make include in
``tools/`` runs it: the mutated RTL copy synthesized with the project's
synthesis script, and the project's equivalence job against a reference of the RTL in which each macro's
``we_in`` and ``addr_in`` are don't-care while ``ce_in`` is low, and ``wd_in``
unless ``ce_in`` and ``we_in`` are both high. The unmutated RTL's netlist
proves equal to that reference in 13 s. No mutant gave an answer:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Budget
     - Result
   * - 24, ``fft_running`` in ``fft_on_b``
     - 900 s
     - no answer, search ended after 673 s without a relation between the
       registers; with registers paired, the points that differ are copy B's
       pins
   * - 0, ``u_gate_top`` enable
     - 600 s
     - no answer after 471 s
   * - 107, ``read_pending_q``
     - 600 s
     - no answer after 493 s
   * - 96, ``mem0_ce_q`` (changes the pins, as a control)
     - 300 s
     - no answer after 284 s

The checker finds neither the invariants that these mutants rest on nor a trace
that shows mutant 96, whose extra reads need a whole slot schedule before the
first transform. For mutant 24 the property that would settle it was also put
to a model checker (PDR) on the RTL: with ``fft_copy`` = 1 and ``fft_running``
= 0, neither the accumulate path nor the FFT engine asserts ``ce`` or ``we`` at
copy B. It found no counterexample and no proof within 30 minutes.

Unchecked
---------

* Mutants 0, 24 and 107 stay survivors, argued above and not proved.
* The access counts are checked only in sweeps that run to their end. Sweeps
  cut by ABORT or a core reset are checked only for silence afterwards.
* The ``CMD_BUSY`` and ``CORE_RESET`` bounds are read every second
  ``reg_clk`` cycle, so a fall one cycle later than specified can pass.
