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
