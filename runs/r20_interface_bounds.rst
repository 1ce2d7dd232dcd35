Reset edges and crossing bounds
===============================

The interface specification, the specification and the integration notes were
read against the RTL of ``cde_compact`` (release 1.6). Three statements were
false of the design and eight rules were missing. In every case the design
meets the requirements, so only the documents changed.

Reset edges
-----------

The reset synchronizer has no asynchronous clear, so both assertion and
release act on edges of the domain's clock. ``rst_early``, the second
synchronizer stage inverted, forces ``reg_ack``, ``reg_rdata`` and
``res_valid`` to 0 from the second edge after the synchronizer first sees the
low level, one edge before the domain's reset register rises. A scratch
simulation of the register port (``reg_clk`` at 4 ns, a write to
``BAND_EDGE`` first sampled at a chosen edge) showed the second and the third
edge both act: the write took effect and its acknowledge was withdrawn, and
the access was served again after the reset. A write first sampled at the
fourth edge waited. The interface now names both cycles, and the
``reg_reset`` run covers the first of them only.

Crossing bounds
---------------

``CORE_RESET`` and the command acknowledge reach the register side through
separate two-flop synchronizers. Each bound was derived with one late edge at
every synchronizer on the way and each crossing at the constraints' 1 ns,
then measured in RTL simulation with a scratch bench that is not kept in the
tree. ``clk`` ran at 1.000 ns, ``reg_clk`` at 4.0037 ns so that the phase
drifts, the reset and request times were random, and a transport delay of 0,
0.3, 0.6 or 0.99 ns (or a random one per trial) sat on the input of each
synchronizer, alone, in pairs or all together: 29 runs of 2,000 to 5,000
trials, every STATUS read checked against the state recorded at each edge.

.. list-table:: ``reg_clk`` edges, typical and worst over every delay
   :header-rows: 1

   * - Figure
     - Before
     - Typical
     - Worst seen
     - Now
   * - first STATUS read with ``CORE_RESET`` = 1, from the fall of ``rst_n``
     - 4th
     - 4
     - 5 (4th missed in 12.8% at 0.99 ns)
     - 5th
   * - ``CMD_BUSY`` = 1 after read n, the first with ``CORE_RESET`` = 1
     - up to n + 1
     - n + 1
     - n + 2
     - 0 from n + 3
   * - first read with ``CORE_RESET`` = 0, from the rise of ``rst_n``
     - 13th
     - 12
     - 12
     - 13th, kept
   * - fall of ``CMD_BUSY`` after the ``CONTROL`` write's acknowledge
     - a few cycles
     - 7
     - 9
     - at most 9
   * - acknowledge of a counter read, from its first sample
     - a few cycles
     - 7
     - 9
     - at most 9
   * - acknowledge of a counter read behind a command, from the fall of
       ``CMD_BUSY``
     - not given
     - 8
     - 10
     - at most 10
   * - read showing a change of ``BUSY``, from the ``clk`` edge of the change
     - a few cycles
     - 3 to 4
     - 4
     - 4th

No bound was broken. The fifth edge, nine, ten and the fourth are reached
exactly, and only with delays on the synchronizers of both directions. The
thirteenth edge keeps one edge of margin at any delay below 1 ns. Counted the
same way, without a run, the hold-off of 32 core cycles still catches a
command issued at the last ``reg_clk`` edge before ``CORE_RESET`` is seen up
to a register clock period of 13.5 core periods, so the documents' limit of
nine core periods stands.

The result latency of 256/L + 1,045 cycles is the bench's ``ifft_cycles_max``
figure, 1,109 in the workload run at four lanes and 1,173 in
``make compact-lanes2``.

Not run
-------

Gate-level or timed simulation (a late synchronizer is stood in for by the
transport delay), other clock ratios, the shift mode, a counter read behind an
accepted START, ``RESULTS`` and the ``BUSY`` fall at a sweep's natural end, and
core resets shorter than ten ``reg_clk`` cycles. In the measurement a START
whose handshake the core had closed before its reset acted was reported as
``STARTED``, and its sweep was aborted and set ``ENDED``. The interface's
sentence on a command cut "at any point before ``CMD_BUSY`` falls" reads wider
than that and was left as it is.
