Sokoto-CDE specification
========================

Sokoto-CDE estimates the chromatic dispersion of one optical carrier. It
captures two 256-bin windows of the block spectrum that the frequency-domain
equalizer forwards, one clock-tone spacing apart, forms their conjugate
products in parallel lanes, accumulates the products over a programmed number
of blocks and takes a 256-point inverse FFT of the sums. The lag of the largest
output is reported for each of 16 frequency offsets. The block is a flat ASAP7
hard macro, ``cde``, closed at 1.0 GHz.

This document is the reference for the RTL, the reference model and the
testbench. The ports and registers are specified in the interface
specification (``interface.rst``), the floorplan and the physical plan in
``floorplan.rst``.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Name
     - Kind
     - Value
     - Notes
   * - ``clk``
     - clock
     - 1.000 ns
     - core; uncertainty 30 ps setup, 8 ps hold
   * - ``reg_clk``
     - clock
     - 4.000 ns
     - register port; asynchronous to ``clk``; uncertainty 100 ps setup, 8 ps hold
   * - ``rst_n``
     - reset
     - active low
     - core domain; synchronous assertion and release through a two-flop synchronizer and a register; the clock
       must run while the input is low
   * - ``reg_rst_n``
     - reset
     - active low
     - register domain; same structure
   * - ``func``
     - mode
     -
     - functional; ``scan_en`` = 0
   * - ``shift``
     - mode
     -
     - scan shift; ``scan_en`` = 1; both clocks at 10.000 ns

``reg_clk`` runs at 4.000 ns or at any slower period below nine core periods.
Cycle counts that the documents give at the functional periods hold at
4.000 ns.

Every flop other than a synchronizer stage is reset synchronously, because no
ASAP7 scan flop has an asynchronous reset. Data registers that are qualified by
a reset control bit are not reset.

Lane count
----------

The lane count L is a parameter of the top, 2 or 4. A product pass takes 256/L
cycles. The value used for the macro is set from the trial synthesis (see
``runs/``) and is the default of the parameter.

Stream format
-------------

A block is 1,024 bins sent as 128 beats of 8 bins. Beat c of a block carries
bins 8c to 8c+7. Bin k of a beat occupies ``spec_data[32k+31:32k]`` and holds
four signed 8-bit values, from the low byte: X I, X Q, Y I, Y Q. A beat is
present when ``spec_valid`` is 1. ``spec_sob`` marks the first beat of a block
and is ignored when ``spec_valid`` is 0. There is no back-pressure. Beats that
arrive while the core is in reset, while no sweep runs, or after the 128th beat
of a block and before the next ``spec_sob`` are ignored.

Sweep
-----

A sweep starts with the START command (see the interface specification). The
core captures the configuration at that moment: band edge E, tone spacing S,
first offset OFFSET_FIRST, block count N and input shift SHIFT. Later register
writes take effect at the next start. A start is refused when the
configuration is outside these ranges:

* E is a multiple of 8 and E ≥ 256,
* E + S ≤ 1024 (S is unsigned),
* N ≥ 1,
* SHIFT ≤ 16.

Offset k of the sweep (k = 0 to 15) is OFFSET_FIRST + k, a signed number.

End of a sweep
~~~~~~~~~~~~~~

From revision 2 (the layout ``cde_eco2``, release 1.4), the sticky bit
``STATUS.ENDED`` tells firmware that a sweep has ended since it last cleared
the bit. It is set when ``BUSY`` falls at the register side, however the sweep
ended: with the result of offset 15 entering the result FIFO, by ABORT or by a
core reset. A START that the core refuses never raises ``BUSY`` and sets
nothing. The bit is cleared by writing 1 to it and by a register reset, and
never by START, ABORT or a core reset.

The register side keeps the last value of its synchronized ``BUSY`` in a flop
of its own, reset to 0 by the register reset, and sets ``ENDED`` at the edge
after the first one at which the synchronized ``BUSY`` reads 0 after reading
1. The bit therefore crosses no clock domain beyond the existing synchronizer,
and it lags ``BUSY`` by one ``reg_clk`` cycle. The interface specification
(section Registers, End of a sweep) gives the STATUS read that first shows it,
and its collision rows give the outcome against a clearing write, each reset
and a refused START. Nothing else changes with revision 2.

Blocks and slots
----------------

Blocks are numbered from the first ``spec_sob`` after the start. A block is
complete at its 128th valid beat. A ``spec_sob`` before that ends it early.

Blocks alternate between candidate (even parity) and skipped (odd parity),
starting with a candidate. A candidate whose ``spec_sob`` arrives in cycle q
becomes a slot unless either of these holds, in which case it is skipped and
counted in ``SKIPPED`` and the parity goes on:

* q − q\ :sub:`slot` < 256, where q\ :sub:`slot` is the ``spec_sob`` cycle of
  the previous slot. A dropped slot counts as a previous slot here.
* q − p ≤ 256/L − (E − 256)/8, where p is the cycle of the 128th valid beat of
  the last slot that ran a product pass. This is exactly the condition under
  which that pass would still be reading the spectrum macros when the
  candidate's first low-window row could be written. It never holds for a
  continuous stream.

A slot that ends early is dropped. It is counted in ``DROPPED``, is neither an
active nor an idle slot, and never reaches the accumulator. The block whose
``spec_sob`` ended it restarts the parity, so it is a candidate itself.

Slots are assigned to offsets in order. With N ≥ 6, offset k takes slots kN to
kN + N − 1, so every candidate of a continuous stream is used and one block in
two is accepted. With N < 6, offset 0 takes slots 0 to N − 1, and each later
offset k takes slots 6k to 6k + N − 1, after 6 − N idle slots that run no pass
and are counted in ``IDLE``. Each offset's last slot is therefore at least six
slots after the previous offset's. Six slots span at least 1,536 cycles, which
covers the previous offset's pass and its inverse FFT (at most 1,400 cycles),
so the single FFT engine and the accumulator copy are always free when they are
needed. After the last slot of offset 15 no block is captured or counted.

``SKIPPED`` and ``DROPPED`` count at the first ``clk`` edge after the one that
samples the ``spec_sob`` of the skipped candidate or of the block that ends
the slot, and ``IDLE`` at the first edge after the one that samples the idle
slot's 128th beat.

The set of accepted blocks is a function of the configuration and of the beat
timing of the stream alone.

Capture
-------

The low window is bins E − 256 to E − 1. Its row m (m = 0 to 31) holds bins
E − 256 + 8m to E − 249 + 8m, which is beat (E − 256)/8 + m unchanged. Even rows
go to ``u_spec_lo_even`` and odd rows to ``u_spec_lo_odd``, at word m/2 (integer
division).

The high window is bins E − 256 + S to E − 1 + S. With r = S mod 8 and
b = (E − 256 + S − r)/8 + m, high row m holds bins E − 256 + S + 8m to
E − 249 + S + 8m. For r = 0 it is beat b. Otherwise it is bins r to 7 of beat
b followed by bins 0 to r − 1 of beat b + 1, formed from the previous and the
current beat and written when beat b + 1 arrives, which is the cycle in which
an unrotated row ending at the same bin would be written. Row m goes to
``u_spec_hi`` at word m. A beat can write a low row and a high row in the same
cycle, because they go to different macros.

Only active slots are captured.

Product pass
------------

The pass of an active slot starts in the cycle after the slot's 128th beat has
passed the capture pipeline, so a block that ends early never reaches the
accumulator. It reads the spectrum macros for exactly 256/L consecutive cycles.
In pass cycle c the lanes take high bins i = cL to cL + L − 1. The low partner
of high bin i is low bin j = i − offset. A partner outside 0 to 255 gives a zero
product.

Each pass cycle reads row ⌊cL/8⌋ of ``u_spec_hi`` and one row of each low
bank. The two low rows are the consecutive rows m and m + 1 with
m = ⌊(cL − offset)/8⌋, one of them even and one odd, so the 16 bins hold every
partner of the cycle at any alignment. A bank whose row lies outside 0 to 31
holds no partner and is not read in that cycle. The rotation crossbar selects
the L partners in one registered stage. Both operands reach the lane operand
register two cycles after their read, within the limit of four.

Lane arithmetic
---------------

With h the high bin and l its partner, each lane forms at full precision

.. code-block:: text

   P_I = XhI*XlI + XhQ*XlQ + YhI*YlI + YhQ*YlQ
   P_Q = XhQ*XlI - XhI*XlQ + YhQ*YlI - YhI*YlQ

which is X_h·conj(X_l) + Y_h·conj(Y_l). Each component fits 18 signed bits.

Accumulation
------------

An accumulator copy holds 256 bins as 64 rows of four bins. Row r holds bins
4r to 4r + 3 and is stored in macro r mod 2 of the copy at word r/2. Bin k of a
row occupies bits [64k+63:64k] of the word, I in the low 32 bits and Q in the
high 32 bits. Offset k uses copy A for even k and copy B for odd k.

The first active slot of an offset writes the products. Later slots read the
row, add the products with saturation to 32 signed bits per component, and
write the row back. The accumulator read of a row is issued a fixed number of
cycles behind the spectrum read of the same bins. The distance from the read to
the write of a row is odd, so in every cycle the read and the write go to
different macros of the copy. Each row is touched once per pass, so no bypass
is needed.

Inverse FFT
-----------

The inverse FFT of offset k starts after the last accumulator write of its last
slot and runs on its copy. Its input is, for each bin q,

.. code-block:: text

   a[q] = sat16((sum[q] + R) >> SHIFT)      R = 2^(SHIFT-1) for SHIFT > 0, else 0

per component, computed without overflow, with ``>>`` an arithmetic shift and
``sat16`` saturation to −32,768 to 32,767. The transform is radix 2, decimation
in time, in the in-place order that takes its input in natural order and gives
its output in bit-reversed order:

.. code-block:: text

   for s = 0 to 7
       h = 128 >> s
       for g = 0 to 2^s - 1
           w = W[bitrev_s(g) << (7 - s)]
           for j = 0 to h - 1
               p = 2hg + j
               q = p + h
               t = round15(a[q] * w)
               a[p], a[q] = half(a[p] + t), half(a[p] - t)
   y[n] = a[bitrev_8(n)]

``bitrev_s`` reverses the low s bits (``bitrev_0`` is 0). Every butterfly of a
group uses the same twiddle. The arithmetic is:

* ``W[k]`` (k = 0 to 127) is (``round(32768 cos(2πk/256))``,
  ``round(32768 sin(2πk/256))``), rounded to nearest and clamped to
  −32,767 to 32,767, so +1.0 is coded as 32,767.
* ``round15`` forms each component as the sum of its two 32-bit products
  (``br*wr - bi*wi`` and ``br*wi + bi*wr``) and rounds it once, half up:
  ``(x + 2^14) >> 15``. The result fits 17 signed bits and is not saturated.
* ``half(x)`` is ``sat16((x + 1) >> 1)`` per component.

The 256 outputs are y[n] = (y_I, y_Q), lag n = 0 to 255. The result equals
``numpy.fft.ifft`` of the shifted sums apart from rounding.

Input clipping
~~~~~~~~~~~~~~

From revision 1 (release 1.1), the engine reports when the input scaling
saturates. A component of bin q clips when ``(sum[q] + R) >> SHIFT`` lies
outside −32,768 to 32,767, that is, when ``sat16`` changes its value. Offset k
has clipped when at least one component (I or Q) of at least one of its 256
bins clips, and bit k of ``CLIPPED`` is then set. Here k is the offset's
position in the sweep (0 to 15), not its signed offset value. With SHIFT = s, a
sum clips when it is at least 2^(s+15) − R or below −2^(s+15) − R, so 32,768
and −32,769 clip at SHIFT = 0, and at SHIFT = 16 only sums of 0x7FFF8000 and
more clip. The saturation inside the stages (``half``) never sets a bit.

The bit index is taken from the transform's own offset, which the sweep
control loads when it launches the transform and which also forms the offset
index of the result word. Offset k's transform runs while offset k+1
accumulates, so the index of the accumulating offset must not be used.

``CLIPPED`` is cleared by a START that the core accepts, at the edge at which
it clears the counters, and by a core reset. A refused START leaves it alone.
ABORT stops the transform and clears its pipeline in the same cycle, so no
bit is set after the edge at which ``BUSY`` falls. The bit of the aborted
offset may or may not be set by then, and every bit set earlier stays set
until the next accepted START. A START can only be accepted once the sweep has
ended or been aborted, so a clear and a set never fall on one edge. Were they
to meet, the clear would win.

Peak search and mean
--------------------

For each output the magnitude ``m[n] = y_I² + y_Q²`` is an unsigned 32-bit
number. The peak is the largest m[n], and the lag is the lowest n among equal
maxima. The mean is ``(Σ m[n] + 128) >> 8``. The peak and mean fields are
``min((v + 32) >> 6, 2^26 − 1)`` of the 32-bit peak and mean.

The result word is

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:60
     - offset index k
   * - 59:52
     - lag
   * - 51:26
     - peak
   * - 25:0
     - mean

From the first FFT read of an offset to its result entering the result FIFO
takes at most 1,400 cycles. With the FIFO empty, ``res_valid`` rises for
offset k at the (256/L + 1,045)th rising edge of ``clk`` after the edge that
samples the 128th beat of offset k's last slot, the 1,109th at four lanes and
the 1,173rd at two. Results wait in a 16-entry FIFO, so a sweep never stalls on
the result port. The sweep ends when the result of offset 15 enters the FIFO.

Memory accesses
---------------

Each macro is accessed only by the capture of active slots, by the product
passes and by the inverse FFT, one word per access. An access is a cycle in
which ``ce`` is asserted at the macro, and a write is one in which ``we`` is
asserted as well. A read and a write never share a cycle on one macro. Before
the first block of a sweep, after its last result and while no sweep runs,
every ``ce`` stays low.

.. list-table::
   :header-rows: 1

   * - Event
     - Macro
     - Reads
     - Writes
   * - capture of an active slot
     - ``u_spec_lo_even``, ``u_spec_lo_odd``
     - 0
     - 16 each
   * -
     - ``u_spec_hi``
     - 0
     - 32
   * - product pass
     - ``u_spec_hi``
     - 256/L
     - 0
   * -
     - ``u_spec_lo_even``, ``u_spec_lo_odd``
     - one for each pass cycle whose row of that bank lies in 0 to 31
     - 0
   * -
     - both macros of the copy, first slot of an offset
     - 0
     - 32 each
   * -
     - both macros of the copy, later slots
     - 32 each
     - 32 each
   * - inverse FFT
     - macro 0 of the copy (``u_acc_a0`` or ``u_acc_b0``)
     - 160
     - 128
   * -
     - macro 1 of the copy (``u_acc_a1`` or ``u_acc_b1``)
     - 128
     - 96

A pass or a transform of one copy never accesses the other copy.

The capture counts follow from the windows, 32 low rows alternating between
the banks and 32 high rows. A slot that ends early has written only the rows
whose beats arrived: low row m at beat (E − 256)/8 + m, and high row m at beat
(E − 256 + S − r)/8 + m, or one beat later when r ≠ 0. Idle slots, skipped
candidates and odd blocks write nothing.

The low-bank reads of a pass depend on the offset. At L = 4 an offset of 0
gives 62 reads of ``u_spec_lo_even`` and 64 of ``u_spec_lo_odd``, and an
offset of −8 gives 60 and 62.

The accumulator counts follow from the 64 rows of a copy, which alternate
between its two macros. The first slot of an offset writes its products
without reading.

The inverse FFT keeps its points in the copy it transforms. A point is 32 bits
(16-bit I and Q), eight to a word, so the 256 points of one stage fill 32
words, which are kept in words 32 to 63. Stage 0 reads each of the 32 sum
words of both macros once and writes its points to macro 0. Each later stage
reads the 32 words that the stage before it wrote, and stages 1 to 6 write
their points to the other macro. Stage 7 feeds the peak search and writes
nothing. Stages 0, 2, 4 and 6 therefore write macro 0 and stages 1, 3 and 5
write macro 1, while stages 1, 3, 5 and 7 read macro 0 and stages 2, 4 and 6
read macro 1. Macro 0 is read 32 + 4 × 32 = 160 times and written 4 × 32 = 128
times, and macro 1 is read 32 + 3 × 32 = 128 times and written 3 × 32 = 96
times, so a transform has 512 accesses.

Memory clocks
~~~~~~~~~~~~~

In the power-recovered layout ``cde_lp`` (release 1.3), each macro's clock
pin is gated by a clock gate inside the memory wrapper, enabled by the same
``ce`` that drives the macro's ``ce_in``. Once the core reset has acted, a
macro sees a rising clock edge in exactly the cycles in which its ``ce`` is 1
and no edge in any other cycle, so the count of its rising edges equals the
count of its accesses in the table above. Its outputs hold between accesses
as before, and every register, result and cycle count is that of release 1.1
(``ID`` revision 1).

The synchronous reset does not open the memory gates, unlike every other
clock gate of the design, because a macro holds nothing that a reset clears.
Until the core reset has reached the flops that produce ``ce``, through the
reset synchronizer, the gate's enable and so the macro's clock may be
unknown. In the scan shift mode every clock gate, the memory gates
included, passes the clock because its test enable is ``scan_en``. The
macros' contents are not used after a shift.

Enables checked in simulation
-----------------------------

Three internal enables change no memory access and no output when they are
stuck at 1. They only clock a register in cycles in which nothing uses its
value, or give a copy's macros to the idle inverse FFT, so the mutant runs of
every release left them as survivors. Their enabled cycles are specified here,
and the testbench counts the cycles in which each one is enabled against the
cycles that its unit needs.

The cycles of a transform are numbered from its first read. Cycle 0 is the
cycle in which the transform presents its first read to macro 0 of its copy,
the second cycle after the last accumulator write of the offset's last slot.
Cycle −1, between the two, is the launch. The offset's result enters the
result FIFO at the end of cycle 1,035, so ``res_valid`` rises at that edge
when the FIFO is empty.

.. list-table::
   :header-rows: 1

   * - Unit
     - Enable
     - Enabled in
     - Cycles
   * - ``u_ifft``
     - top-row buffer gate ``u_gate_top``
     - cycles 7 to 902 of each transform, in which a butterfly of stages 0 to
       6 reaches the output rows
     - 896 per transform
   * - ``u_accum``
     - copy select (``fft_on_a`` for copy A, ``fft_on_b`` for copy B)
     - cycles −1 to 1,035 of each transform of that copy
     - 1,037 per transform of the copy
   * - ``u_accum``
     - read-data register gate ``u_read_gate``, enabled by ``read_pending_q``
     - the cycle two cycles before each accumulator write of a product pass,
       including the first slot of an offset, in which the register loads
       zeros
     - 64 per active slot, at either lane count

In every other cycle each of these is off, so the gates pass no clock edge and
each copy's macros belong to the accumulate path. A transform or pass that
ABORT or a core reset stops is enabled in no cycle after the one in which the
stop reaches its unit. A stopped pass may still clock the read-data register
in up to two cycles whose row is never written. While the core is in reset
the synchronous reset forces every clock gate open (design review, finding
R7), so those cycles are not counted.

A sweep that runs to its end therefore clocks the top-row buffer in 16 × 896
= 14,336 cycles, gives each copy to the transform for 8 × 1,037 = 8,296 cycles,
and clocks the read-data register in 64 cycles for each of its 16 N active
slots (N the block count).

These checks are made in RTL simulation only. The synthesized and routed
netlists are flat and do not keep these signals under their RTL names, so
they rest on the equivalence proof against the RTL.

Stream generator
----------------

Tests describe a stream by a few parameters, and the reference model and the
testbench both implement this generator.

The data generator is xorshift32, a linear-feedback generator with a 32-bit
state x that is never zero: ``x ^= x << 13; x ^= x >> 17; x ^= x << 5``, on
32 bits. Each valid beat takes eight steps, and step k gives the word of bin k
of the beat. Each byte of the word is a signed value v, which becomes
``v >>> A`` for the amplitude shift A (0 to 7). With pattern ``full`` every
byte is −128 instead, and the generator is not stepped.

The timing generator sends block b with ``G`` idle cycles before its
``spec_sob`` and ``len(b)`` valid beats. Within a block, after every ``V``-th
beat (V = 0 for none) one idle cycle follows, except after the last beat of the
block. ``len(b)`` is 128, except for a
list of short blocks given by block number and length, and for every odd block
when a case sets an odd-block length. A case gives the number of blocks, and
the stream stops after the last one.

The parameters of each case are listed in ``tests/cases/``.
