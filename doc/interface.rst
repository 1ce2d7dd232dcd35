Sokoto-CDE interface
====================

This is what firmware and the neighbouring blocks see of ``cde``: its ports,
their protocols, the registers, and the outcome wherever two events can meet.
The stream format, the slot rules and the arithmetic are in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - south
     - register clock, 250 MHz
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - south
     - register reset, active low
   * - ``spec_valid``
     - in
     - 1
     - ``clk``
     - west
     - beat present
   * - ``spec_sob``
     - in
     - 1
     - ``clk``
     - west
     - first beat of a block
   * - ``spec_data``
     - in
     - 256
     - ``clk``
     - west
     - eight bins
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - south
     - result present
   * - ``res_ready``
     - in
     - 1
     - ``clk``
     - south
     - result taken
   * - ``res_data``
     - out
     - 64
     - ``clk``
     - south
     - result word
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - south
     - register request
   * - ``reg_we``
     - in
     - 1
     - ``reg_clk``
     - south
     - write
   * - ``reg_addr``
     - in
     - 16
     - ``reg_clk``
     - south
     - byte address
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - south
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - south
     - one-cycle acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - south
     - read data, valid with ``reg_ack``
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - scan shift enable
   * - ``scan_in``
     - in
     - 16
     -
     - south
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - south
     - chain outputs, tied low in the RTL and connected by the scan stitch

Result port
-----------

A result is transferred at a rising edge of ``clk`` where ``res_valid`` and
``res_ready`` are both 1. Outside a core reset, while ``res_valid`` is 1 and
``res_ready`` is 0, ``res_data`` and ``res_valid`` hold. Results leave in the
order in which they were produced. A core reset forces ``res_valid`` to 0 from
the second rising edge of ``clk`` after ``rst_n`` falls (section Resets),
without a transfer, and it stays 0 through the reset and the first cycle after
it.

Register port
-------------

The requester raises ``reg_req`` with ``reg_we``, ``reg_addr`` and, for a write,
``reg_wdata``, and holds them until ``reg_ack`` is 1 for one cycle of
``reg_clk``. ``reg_rdata`` is 0 in every cycle except a read's acknowledge,
in which it holds the read data.
If ``reg_req`` is still 1 in the cycle after ``reg_ack``, that is a new
request. Only one request is outstanding at a time. Accesses to an address
that is not listed below are acknowledged, read as 0 and have no effect.
``reg_ack`` is 0 while the register domain is in reset, from the second rising
edge of ``reg_clk`` after ``reg_rst_n`` falls (section Resets), so a request
made then waits and is served once the reset has ended.

Outside a register reset, a request first sampled at a rising edge of
``reg_clk`` is acknowledged at that edge, so ``reg_ack`` is 1 in the cycle
that the edge starts and back-to-back accesses take two cycles each. A read of
a counter is the exception. It is acknowledged once its snapshot has crossed
from the core, at most nine ``reg_clk`` cycles after it is first sampled
(seven typically). Behind a command in flight it waits for ``CMD_BUSY`` to
fall, and it is acknowledged at most ten cycles after the edge at which
``CMD_BUSY`` falls. A STATUS read acknowledged at edge n shows the state of the
cycle before that edge. Cycle counts in this document are those at the
functional periods, and those that cross between the clocks allow each
synchronizer on the way to resolve one edge late.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset value
     - Function
   * - 0x00
     - ``ID``
     - RO
     - 31:0
     - 0xCDE100RL
     - identification, R the revision, L the lane count
   * - 0x04
     - ``CONTROL``
     - WO
     - 1:0
     - 0
     - bit 0 START, bit 1 ABORT; reads as 0
   * - 0x08
     - ``STATUS``
     - RO, W1C
     - 12:0
     - 0
     - see below
   * - 0x0C
     - ``BAND_EDGE``
     - RW
     - 10:0
     - 512
     - band edge E
   * - 0x10
     - ``SPACING``
     - RW
     - 9:0
     - 8
     - tone spacing S
   * - 0x14
     - ``OFFSET_FIRST``
     - RW
     - 8:0
     - 0
     - first offset, signed
   * - 0x18
     - ``BLOCK_COUNT``
     - RW
     - 15:0
     - 6
     - block count N
   * - 0x1C
     - ``SHIFT``
     - RW
     - 4:0
     - 8
     - FFT input shift
   * - 0x20
     - ``SKIPPED``
     - RO
     - 15:0
     - 0
     - candidates skipped in the current or last sweep
   * - 0x24
     - ``DROPPED``
     - RO
     - 15:0
     - 0
     - slots dropped because they ended early
   * - 0x28
     - ``IDLE``
     - RO
     - 15:0
     - 0
     - idle slots
   * - 0x2C
     - ``CLIPPED``
     - RO
     - 15:0
     - 0
     - bit k: the input scaling of offset k's inverse FFT saturated (revision 1)

Unused bits read as 0 and are ignored on writes. The counters saturate at
0xFFFF, are cleared by an accepted START and by a core reset, and read as 0
while ``STATUS.CORE_RESET`` is 1.

The revision R in bits 7:4 of ``ID`` is 0 in release 1.0 and 1 in releases 1.1
to 1.3, which carry ECO 1. It is 2 in the layout ``cde_eco2`` of release 1.4,
which is the spare-cell base ``cde_spare`` with ECO 2. ``cde_spare`` itself has
the function of release 1.3 and reads 1. ECO 2 adds ``STATUS.ENDED``, which
reads as 0 at revisions 0 and 1 like any unused bit. ECO 1 adds ``CLIPPED``,
which reads as 0 in release 1.0 like any unlisted address. ``CLIPPED`` is read like a counter: it
is cleared by an accepted START and by a core reset, reads as 0 while
``STATUS.CORE_RESET`` is 1, and a read returns a snapshot of the 16 bits taken
by the core between the request and the acknowledge. A register reset leaves
it alone. The specification (section Input clipping) says when a bit is set.

.. list-table:: ``STATUS``
   :header-rows: 1

   * - Bit
     - Name
     - Kind
     - Meaning
   * - 0
     - ``BUSY``
     - live
     - a sweep runs
   * - 1
     - ``CMD_BUSY``
     - live
     - a command is in flight to the core
   * - 2
     - ``CORE_RESET``
     - live
     - the core is in reset, or has left it and not yet seen the command request low
   * - 3
     - ``RESULTS``
     - live
     - the result FIFO holds at least one result
   * - 8
     - ``STARTED``
     - sticky
     - a START was accepted
   * - 9
     - ``REFUSED``
     - sticky
     - a command was refused: a START while a sweep ran or results waited, or any command while ``CMD_BUSY`` or ``CORE_RESET`` was 1
   * - 10
     - ``CFG_ERROR``
     - sticky
     - a START was refused for a configuration outside its range
   * - 11
     - ``LOST``
     - sticky
     - a command in flight was withdrawn by a core reset
   * - 12
     - ``ENDED``
     - sticky
     - a sweep has ended, with its last result, by ABORT or by a core reset
       (revision 2)

Live bits other than ``CMD_BUSY`` pass a core register and a two-flop
synchronizer. A STATUS read acknowledged at the fourth rising edge of
``reg_clk`` after the ``clk`` edge at which the bit changes in the core, or
later, shows the change. Sticky bits are cleared by writing 1 to them. A sticky
bit set in the same cycle as a write that clears it stays set.

End of a sweep
~~~~~~~~~~~~~~

``BUSY`` reaches the register side through a synchronizer, so it can still
read 0 just after an accepted START. Firmware that waits for a
sweep therefore clears ``ENDED`` before the START and waits for ``ENDED`` = 1,
not for ``BUSY`` = 0.

``ENDED`` is set when the register side's synchronized ``BUSY`` falls, however
the sweep ended. Let edge n − 1 be the last rising edge of ``reg_clk`` at which
an acknowledged STATUS read would show ``BUSY`` = 1 in a sweep, so that a read
acknowledged at edge n is the first to show ``BUSY`` = 0. ``ENDED`` is set at
edge n. The read acknowledged at edge n does not yet show the set, and every
read acknowledged at edge n + 1 or later shows ``ENDED`` = 1 until the bit is
cleared. A write of 1 to bit 12 of ``STATUS`` acknowledged at edge n leaves
``ENDED`` = 1, and one acknowledged at edge n + 1 or later clears it.

``ENDED`` is cleared only by a write of 1 to bit 12 and by a register reset.
START, ABORT and a core reset never clear it, and a set while it is already 1
changes nothing, so it does not count sweeps. A fall of ``BUSY`` sets it only
if a STATUS read after the last register reset could have shown ``BUSY`` = 1.
If a read acknowledged at the fourth rising edge after ``reg_rst_n`` rises
shows ``BUSY`` = 0, ``ENDED`` stays 0 until a later sweep ends, even when a
sweep ended during the register reset.

Commands
--------

A write to ``CONTROL`` with bit 0 or bit 1 set issues a command. A write with
both bits set is an ABORT. The command, with a copy of the configuration
registers taken at the write, crosses to the core as a four-phase request and
acknowledge. ``CMD_BUSY`` is 1 from the write until the core's acknowledge has
been seen low again. It falls at most nine ``reg_clk`` cycles after the
write's acknowledge (seven typically).

START is accepted when no sweep runs, the result FIFO is empty and the
configuration is in range. The core then clears the counters and starts the
sweep with the copied configuration, and ``STARTED`` is set. Otherwise
``REFUSED`` or ``CFG_ERROR`` is set and nothing else changes. A START that is
both out of range and refused for a running sweep or waiting results sets both
``REFUSED`` and ``CFG_ERROR``.

The flag that reports the core's answer (``STARTED``, ``REFUSED`` or
``CFG_ERROR``), or ``LOST``, is set at the same edge at which ``CMD_BUSY``
falls, outside a register reset, so the first STATUS read that shows
``CMD_BUSY`` = 0 also shows the outcome. A ``CONTROL`` write refused at the
register side, because ``CMD_BUSY`` or ``CORE_RESET`` is 1, sets ``REFUSED`` at
its own edge.

ABORT stops a running sweep as soon as it reaches the core. Results already
in the FIFO then stay there, and a result not yet in the FIFO is discarded.
ABORT while no sweep runs has no effect. An ABORT is always accepted.

Resets
------

Each reset input passes through a two-flop synchronizer and a register of its
own domain, and both its assertion and its release act on edges of that
domain's clock, which must run while the input is low. ``reg_ack``,
``reg_rdata`` and ``res_valid`` are 0 from the second rising edge after the
input falls, and the rest of the domain is reset from the third. The domain
leaves reset at the third rising edge after the input rises. The edges are
counted from the first one at which the synchronizer sees the new level.

A core reset alone (``rst_n``):

* aborts the sweep, empties the result FIFO and clears the counters,
* holds ``res_valid`` at 0 and ignores the stream while it lasts,
* leaves every register of the register domain as it was, and leaves the
  register port serving requests throughout.

A command whose handshake a core reset cuts is withdrawn by the register side
and reported with ``LOST``. If ``rst_n`` falls within the last four ``reg_clk``
cycles before ``CMD_BUSY`` falls, the core may already have answered, and its
answer is then the outcome instead of ``LOST``. The reset then ends the sweep
of an accepted START, which sets ``ENDED`` (revision 2). Once the core has left
reset it takes no command until it has seen the request low and
at least 32 core cycles have passed, and ``CORE_RESET`` stays 1 until then. The
32 cycles let the register side see even the shortest core reset, which holds
while the register clock period is below nine core periods (both modes). A
command written while ``CORE_RESET`` is 1 is refused. A core reset therefore
never starts a sweep and never loses a command without ``LOST`` or
``REFUSED``.

The register port sees a core reset as follows, in ``reg_clk`` cycles:

* Every STATUS read acknowledged at the fifth rising edge after ``rst_n``
  falls, or later, shows ``CORE_RESET`` = 1.
* If a STATUS read acknowledged at edge n is the first to show ``CORE_RESET``
  = 1, every read acknowledged at edge n + 3 or later shows ``CMD_BUSY`` = 0,
  however long ``rst_n`` stays low. The outcome of a command in flight has
  then been set. ``CMD_BUSY`` therefore falls while the core is still in reset,
  and it is 0 whenever ``CORE_RESET`` is cleared.
* Once the request is low, every read acknowledged at the thirteenth rising
  edge after ``rst_n`` rises, or later, shows ``CORE_RESET`` = 0 (with both
  clocks at their functional periods). From the
  first read that shows it 0, every command is taken to the core.

An access in the first ``reg_clk`` cycle after ``rst_n`` rises, that is, first
sampled at the next rising edge, is acknowledged at that edge as usual.
``CORE_RESET`` is still 1 then, so a configuration read returns the value
written before the reset, a counter read returns 0 at once and a ``CONTROL``
write is refused with ``REFUSED``.

A register reset alone (``reg_rst_n``):

* returns every register to its reset value and clears the sticky bits,
* holds ``reg_ack`` at 0 while it lasts,
* leaves a running sweep, the result FIFO and the counters alone.

A command that is in flight when the register reset begins completes its
handshake, because the request and the copied configuration are not cleared by
the register reset. A START is therefore carried out if the core accepts it,
with the configuration written before it. Such a command sets no outcome flag,
and ``BUSY`` shows whether a START was accepted. Until that handshake has
closed, ``CMD_BUSY`` stays 1. The first cycle of a register reset is the one
that begins at the second rising edge after ``reg_rst_n`` falls. An access
first sampled at that edge or the next acts there, but its acknowledge is
withdrawn and it is served again after the reset, so a repeated ``CONTROL``
write is then refused while the first command runs.

An access in the first ``reg_clk`` cycle after ``reg_rst_n`` rises waits for
the register domain to leave reset and is acknowledged at the fourth rising
edge after ``reg_rst_n`` rises, three cycles later than outside a reset. It is
then served as in normal operation: a read returns the reset value, and a
write takes effect.

At power-up both resets must be asserted together for at least six register
clock cycles, with both clocks running, so that the command request starts
from a known state.

Collisions
----------

Every place where two requests can meet on one address or resource is listed
below with its outcome. The last column names the testbench run
(``+test=NAME``) or the check that covers the row.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Meeting
     - Outcome
     - Checked by
   * - A configuration write while a sweep runs
     - Accepted and read back at once. The sweep keeps the configuration
       copied at its START, and the new value takes effect at the next START.
     - ``reg_reset``
   * - A configuration write while a START is in flight
     - The START uses the values copied at its ``CONTROL`` write.
     - ``reg_reset``
   * - A ``CONTROL`` write while ``CMD_BUSY`` is 1
     - Refused at the register side with ``REFUSED``. The command in flight
       goes on.
     - ``reg_reset`` (ABORT behind a START)
   * - A START while a sweep runs
     - Refused by the core. ``REFUSED`` is set as ``CMD_BUSY`` falls, and the
       sweep goes on.
     - ``reg_reset``
   * - A START while results wait
     - Refused with ``REFUSED``.
     - ``back_pressure``
   * - A START out of range while results wait or a sweep runs
     - Refused with both ``REFUSED`` and ``CFG_ERROR``.
     - ``back_pressure`` (results waiting), ``random_window`` (E + S = 1025
       while a sweep runs, which stays bit-exact with unchanged memory access
       counts)
   * - An ABORT while no sweep runs
     - No effect and no flag.
     - ``reg_reset``
   * - An ABORT during a sweep
     - ``BUSY`` falls. Results already in the FIFO stay there and later ones
       are discarded.
     - ``reg_reset``
   * - An ABORT and the last result of a sweep
     - The order is free. ``BUSY`` falls, and the result is either in the
       FIFO or discarded.
     - ``block_count_1`` (one sweep for each core cycle in which the
       ``reg_clk`` edge that acknowledges the ABORT can fall. Cycles are
       counted from the ``clk`` edge at which ``res_valid`` rises for offset
       15's result in a sweep without the ABORT. ``res_ready`` stays 1, so the
       FIFO is empty and the result enters it at that edge. Position p puts the
       acknowledge in the cycle that begins 2 − p ``clk`` edges earlier. The
       scan starts at position −6 and ends after three positions in a row with
       16 results, by position 5 at the latest. Every sweep must give 15 or 16
       results and no memory access after the acknowledge, and the first three
       must give 15. Positions −6 to −3 give 15 results and −2 to 0 give 16.)
   * - A counter read during a sweep
     - Returns a value taken between the request and the acknowledge.
     - ``reg_reset``
   * - A counter read behind a command in flight
     - Waits until ``CMD_BUSY`` of that command falls and then takes its own
       snapshot, so the command's outcome is already in STATUS when the read
       is acknowledged.
     - ``reg_reset``
   * - A ``CONTROL`` write right behind a counter read
     - Accepted, because the read's handshake has closed by the time it is
       acknowledged.
     - ``reg_reset`` (ABORT behind counter reads)
   * - A W1C write and the setting of the same sticky bit at one edge
     - The bit stays set. A W1C one cycle later clears it.
     - ``reg_reset`` (W1C of ``REFUSED`` two cycles and one cycle before, at,
       and one cycle after the edge that sets it)
   * - ``res_ready`` low during a sweep
     - Results wait in the 16-entry FIFO in order, ``res_valid`` and
       ``res_data`` hold, and the sweep never stalls.
     - ``back_pressure`` (no ``res_ready`` for a whole sweep, then a slow
       drain)
   * - Result transfers when a core reset begins
     - Transfers up to the second rising edge after ``rst_n`` falls deliver
       results in order. From then until the first cycle after the reset
       ``res_valid`` is 0, and the FIFO is left empty.
     - ``core_reset`` (results leaving at a slow rate), ``back_pressure`` (16
       results held)
   * - A ``spec_sob`` before the 128th beat of a slot
     - The slot is dropped and counted in ``DROPPED`` and never reaches the
       accumulator. The new block is a candidate.
     - ``early_sob``, ``short_blocks``
   * - A capture write and a pass read on one spectrum macro
     - They never meet, because a candidate whose first low-window write
       could come before the last read of the running pass is skipped.
     - ``short_blocks``, ``workload`` on the two-lane build, RTL assertions,
       macro access counts
   * - An accumulator read and write on one macro
     - They never meet, because the read-to-write distance is odd.
     - RTL assertion in every run
   * - The accumulate path and the inverse FFT on one copy, or two transforms
       on the engine
     - They never meet, because of the six-slot rule.
     - ``block_count_1``, ``block_count_2``, RTL assertions, macro access
       counts
   * - Stream beats while the core is in reset or no sweep runs
     - Ignored. No macro is accessed.
     - ``core_reset``, macro access counts between sweeps
   * - A core reset during traffic
     - The sweep is aborted, the FIFO emptied and the counters cleared. The
       registers keep their values.
     - ``core_reset``, ``back_pressure``
   * - A core reset and a command in flight
     - The command is withdrawn and ``LOST`` is set, unless ``rst_n`` falls
       within the last four cycles before ``CMD_BUSY`` falls, when the core's
       answer may stand instead. ``CMD_BUSY`` reads 0 from the third cycle
       after ``CORE_RESET`` first reads 1.
     - ``core_reset`` (START cut by a reset held for 50 cycles, STATUS read
       at every edge after ``rst_n`` falls and after it rises). No run puts
       the reset in the last four cycles.
   * - A core reset and a counter read in flight
     - The read is answered with its snapshot or with 0, and never sets
       ``LOST``.
     - ``back_pressure``
   * - A command or a counter read while ``CORE_RESET`` is 1
     - The command is refused with ``REFUSED``. The counter read returns 0 at
       once.
     - ``core_reset``
   * - An access in the first cycle after ``rst_n`` rises
     - Acknowledged at once. A configuration read returns the value from
       before the reset, a counter read returns 0 and a ``CONTROL`` write is
       refused.
     - ``core_reset`` (configuration read, ``CONTROL`` write),
       ``back_pressure`` (counter read)
   * - A command right after the first read of ``CORE_RESET`` = 0
     - Accepted.
     - ``core_reset``
   * - A register reset during a sweep
     - The registers return to their reset values and the sticky bits clear.
       The sweep, the FIFO and the counters go on.
     - ``reg_reset``
   * - A register reset and a command in flight
     - The handshake completes and ``CMD_BUSY`` stays 1 until it closes. No
       outcome flag is set, and ``BUSY`` shows whether a START was accepted.
     - ``reg_reset``
   * - A request made during a register reset, after its first two cycles
     - Waits and is served after the reset.
     - ``reg_reset``
   * - An access first sampled in the first two cycles of a register reset
     - The access acts, its acknowledge is withdrawn and it is served again
       after the reset, so a repeated START is refused while the first one
       runs.
     - ``reg_reset`` (a START first sampled in the first cycle; the second
       cycle is not run)
   * - An access in the first cycle after ``reg_rst_n`` rises
     - Acknowledged at the fourth rising edge of ``reg_clk`` and served
       normally. A write takes effect.
     - ``reg_reset``
   * - Both resets together
     - The power-up sequence described above.
     - Every run
   * - A core reset and a register reset that overlap a command in flight
     - Each reset acts as it does alone, and no sweep starts from the
       command. Whether ``LOST`` is reported is not specified.
     - ``core_reset`` (START in flight, with either reset falling first and
       held around the other, and a stream running)
   * - A ``CLIPPED`` read during the transform that sets a bit (revision 1)
     - Returns the bits at the core's snapshot, with or without the new bit.
       Bits only rise during a sweep, so a later read shows it.
     - ``fft_rounding`` (``CLIPPED`` read back to back through a sweep of
       ``clip_mix`` and compared with the bits of the transforms that have
       ended and of the results that have left)
   * - A START that clears ``CLIPPED`` and a bit set at the same edge
       (revision 1)
     - They never meet, because a START is accepted only when no sweep runs.
       Were they to meet, the clear would win.
     - RTL assertion in every run of the revision 1 bench
   * - An ABORT during a transform (revision 1)
     - No bit is set after the edge at which ``BUSY`` falls. The aborted
       offset's bit may be set or not, earlier bits stay until the next
       accepted START, and a START refused for any reason leaves them.
     - ``reg_reset`` (ABORT at six points of a transform of ``clip_mix``,
       each followed by a START refused for its range and a register reset),
       and the FFT unit bench (no clip event after an abort in the first
       stage while every sum clips)
   * - A core reset during a transform (revision 1)
     - ``CLIPPED`` is cleared and reads as 0 while ``CORE_RESET`` is 1.
     - ``core_reset`` (reset in a transform of ``clip_mix``, with
       ``CLIPPED`` read while ``CORE_RESET`` is 1 and in the first cycle
       after ``rst_n`` rises)
   * - The last result of a sweep (revision 2)
     - ``BUSY`` falls and ``ENDED`` is set at the edge at which the first
       STATUS read showing ``BUSY`` = 0 is acknowledged. Reads from the next
       edge on show ``ENDED`` = 1.
     - ``back_pressure`` (the first sweep read at alternate edges from its
       START, the second at the others, so that together they show every
       edge around the fall), and the STATUS reads of every sweep in every
       run
   * - An ABORT during a sweep (revision 2)
     - ``ENDED`` is set as at the end of a sweep, whether or not the last
       result reached the FIFO. An ABORT while no sweep runs leaves ``ENDED``
       as it was.
     - ``reg_reset`` (sweeps with no stream stopped by ABORT and read at
       every edge, and an ABORT while no sweep runs with ``ENDED`` at 1),
       ``block_count_1`` (ABORT against the last result)
   * - A core reset alone during a sweep (revision 2)
     - The sweep is aborted and ``ENDED`` is set as at the end of a sweep. It
       stays set through the core reset. A core reset while no sweep runs
       leaves ``ENDED`` as it was.
     - ``core_reset`` (sweeps with no stream stopped by a core reset and
       read at every edge, core resets with no sweep and ``ENDED`` at 1 and
       at 0, and the reset in mid-traffic)
   * - A write of 1 to ``ENDED`` and its setting at one edge (revision 2)
     - The bit stays set. A write of 1 acknowledged one edge later clears it.
     - ``reg_reset`` (a write of 1 to bit 12 one edge before, at and one
       edge after the edge that sets the bit)
   * - A write to ``STATUS`` with bit 12 at 0 (revision 2)
     - ``ENDED`` is left as it is, also when the write clears other sticky
       bits.
     - ``reg_reset`` (writes of 0 and of the other sticky bits with
       ``ENDED`` at 1), and every clearing of the other sticky bits in every
       run
   * - A register reset (revision 2)
     - ``ENDED`` is cleared with the other sticky bits.
     - ``reg_reset`` (with ``ENDED`` at 1 and no sweep)
   * - A register reset during a sweep (revision 2)
     - ``ENDED`` is cleared and the sweep goes on. When the sweep ends,
       ``ENDED`` is set as at the end of any sweep. It stays 0 only if a STATUS
       read acknowledged at the fourth rising edge after ``reg_rst_n`` rises
       already shows ``BUSY`` = 0.
     - ``reg_reset`` (a sweep started with ``ENDED`` at 1 and stopped by
       ABORT after the reset, and the reset in mid-sweep followed by the
       sweep's last result)
   * - A START while ``ENDED`` is 1 (revision 2)
     - The START is accepted or refused as usual and leaves ``ENDED`` at 1,
       through the new sweep, until it is cleared.
     - ``reg_reset`` (an accepted START read through its sweep),
       ``back_pressure`` (a START refused while results wait)
   * - Back-to-back sweeps (revision 2)
     - The end of each sweep sets ``ENDED``. If it is cleared after the first
       sweep has ended, it is set again when the second ends. If it is not
       cleared, it stays 1 and does not show how many sweeps have ended.
     - ``reg_reset`` (a second sweep with and without clearing ``ENDED``
       between the two)
   * - A refused START (revision 2)
     - ``BUSY`` does not rise for it, so ``ENDED`` is not set. A START refused
       because a sweep runs leaves ``ENDED`` to the end of that sweep.
     - ``reg_reset`` (a START refused for its range, read for 20 cycles,
       and one refused while a sweep runs), ``random_window``,
       ``back_pressure``
   * - A START in flight when a core reset begins (revision 2)
     - ``LOST`` is set. ``ENDED`` is set only if the core took the START and
       the register side saw ``BUSY`` = 1 before the reset acted, so whether
       it is set is not specified. In the last four cycles before ``CMD_BUSY``
       falls the START's own outcome may stand instead (section Resets), and
       an accepted START then sets ``ENDED``.
     - ``core_reset`` (the passes of a START cut by a core reset agree on
       STATUS at every edge, ``ENDED`` included)
