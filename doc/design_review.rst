=============
Design review
=============

The implementation plan was reviewed before any design work, against the
requirements and the plan alone. Concrete cases were worked through it, and
only faults that a case could show were kept, each with its failing case. Rows R1 to
R11 come from that review. The changes made while the design was specified were
reviewed in the same way, and rows C1 to C6 come from that second review. Every
row was fixed in the plan or in the design.

Testbench runs are named as in the top-level testbench (``+test=NAME``). Flow
and sign-off runs are named by the check they make. Every testbench run and
check in the last column passed in the clean run of release 1.0 (``make
signoff`` and ``make release`` at commit 3870ddf, and ``make ci``). The power
figure of the first placement (R8) was not measured again. It is kept in the
first placement's run record.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 33 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A core reset alone cleared the core's copy of the AXI request toggle
       while the AXI side kept its own at 1, so the first cycle after the reset
       repeated the last write and could restart a pass. An AXI reset alone
       flipped the toggle, and the core performed a write that no master had
       made. The slave also accepted and answered OKAY while the core was in
       reset.
     - high
     - Each reset is registered into the other domain. Both toggle ends are held
       at 0 while either reset is seen, the ready signals stay low, and a
       transfer caught by the core reset is answered with SLVERR. One view of
       the core reset decides both ready and SLVERR.
     - ``core_reset`` and ``axi_reset``: each reset alone in the middle of a
       write and of a read, and an access in the first cycle after it ends.
       ``reset_meets_axi``: core resets of one to four cycles from every edge
       between the acceptance of a read and of a write and their answers, in
       both ``axi_clk`` alignments
   * - R2
     - A pending add waits for a read of its address that never comes, for
       example with ``P`` = 128 and a frame every 100 cycles, or ``P`` = 8
       with a 16-word window. The fixed spacing of the adds then overran the
       pending entry and updates were lost.
     - high
     - A busy bit per memory, an add at or above ``P`` dropped at once, a
       timeout of 256 cycles, the sticky bit ``FRAME_MISALIGN`` for an early
       frame, and a window walk over addresses below ``P`` only.
     - ``pattern_port`` with an early frame during a pass and with small ``P``,
       status bits checked
   * - R3
     - With ``mon_phase`` counted modulo 8,192 and ``P`` = 96, successive frames
       start at pattern phases 0, 2,048 and 4,096, so each window sum mixes
       three parts of the pattern. The same holds for any ``P`` that is not a
       power of two.
     - high
     - ``mon_phase`` is the phase within the pattern period, 0 to ``64P-1``. A
       window that starts at or beyond ``P`` is refused, and one that runs past
       the period is cut.
     - ``pattern_pass`` at ``P`` = 96 against the reference model, ``axi`` for
       the refused window
   * - R4
     - The last add of a pass was still pending when the pass reported its end.
       A set from the host to the same word was then overwritten by the old
       word plus the deltas, or both met on one write port.
     - medium
     - A pass ends only after all its adds have completed, and ``PAT_SET`` is
       refused while ``PASS_BUSY`` or a ``PAT_BUSY`` bit is set. A set is not
       merged with an add.
     - ``pattern_pass``: a set in the first cycle the host can after the pass
       ends
   * - R5
     - An AXI coefficient write during a coefficient pass was answered OKAY and
       then overwritten by the result of the pass.
     - medium
     - ``COEF_A`` and ``COEF_B`` writes are refused with SLVERR during a
       coefficient pass, and the registers keep their values.
     - ``coef_pass``: a write in the middle of the pass expects SLVERR and an
       unchanged register
   * - R6
     - On averaged live traffic a coefficient pass has no crosstalk left to
       correlate, and on repeating traffic a pattern pass takes the crosstalk
       into the pattern.
     - high
     - The traffic of each pass is specified. A pattern pass runs on live
       traffic that does not repeat with the period, and a coefficient pass on a
       training sequence that repeats every period, after the pattern has
       converged. The coefficient pass subtracts the transmitted sample times
       ``MON_GAIN`` and changes no pattern word.
     - ``pattern_pass`` and ``coef_pass`` against the reference model
   * - R7
     - ``axi_clk`` had no insertion target. Its flops at about 80 ps against
       core capture at about 450 ps left about 290 ps of hold to fix on some 50
       crossing bits.
     - medium
     - The ``axi_clk`` sinks get the same target, with a matched delay at the
       root, and appear in the clock table.
     - Flat timing, hold at both corners on the crossing paths, and the clock
       table
   * - R8
     - Each memory clock pin takes 1.345 pJ an edge (2.9 mW), so two
       free-running clocks give 5.7 mW a memory. With about 16,000 flops the
       power density passes 2 W/mm2, and a 2% drop share for the top fails with
       point feeds.
     - high
     - The drop is split as 0.5% in each partition and 2.5% in the top. Bumps
       feed the M9 straps under their pads. Slice write clocks are gated by the
       write enable, and the estimator's memories are gated while no pass runs.
       Power is measured at the first placement, and the grid is sized from it.
     - Sign-off ``ir`` at each level, and the power figure of the first
       placement
   * - R9
     - If both the kernel and the coefficient multiplier need two stages, the
       pipeline reaches 10 cycles against the limit of 9.
     - high
     - Kernel products are rounded to 9 bits before the coefficient multiply,
       and carry-save products are allowed. The fallback merges S4 and S5 with
       an earlier pattern read. The latency is fixed at 8.
     - Placement timing at the slow corner, and the latency figure of
       ``workload`` and ``datapath``
   * - R10
     - A sink window of 50 ps either side lets T2 launch 100 ps before S1
       captures, while the slice's input budget assumed 30 ps. At the fast
       corner every ``in_*`` and ``pat_*`` bit misses hold by about 8 ps, and
       only flat timing shows it.
     - high
     - Boundary registers are held within 25 ps of the target and other sinks
       within 40 ps. The partition budgets are -56 ps at every corner, and
       each partition fixes its input hold against them. The built launch
       window needs -43 ps at FF and -68 ps at SS, so SS is a listed miss.
     - Partition runs with those budgets, and flat timing's hold and partition
       windows at SS and FF
   * - R11
     - Two stacked ``fakeregfile_128x64`` take 67.2 um plus halos, more than
       the 60 um upper half of the slice, and their inputs need hold buffers
       near the pins.
     - medium
     - The memories are stacked from about 50 to 118 um against the east edge,
       with S5 beside them, and the hold-buffer room is planned in the slice's
       area.
     - The floorplan check in CI, and placement (utilization, macro legality)
   * - C1
     - A pattern pass subtracted the monitor gain times a transmitted sample
       from the average of live traffic, which no longer contains the
       transmitted signal. Each update then carried a false term as large as
       the signal.
     - high
     - The residual of a pattern pass is the average alone. Only the
       coefficient pass subtracts the transmitted term.
     - ``pattern_pass`` on random live traffic
   * - C2
     - Counted from the clock pin, the I/O delays do not fit the 450 ps clock
       target. A DAC output must reach the pin 518 ps after the pin edge, but
       leaves its register only after the 450 ps insertion plus the
       clock-to-output, and an input captured at 450 ps misses hold by nearly
       that much.
     - high
     - Port delays count from the mean clock arrival at the port registers, so
       the registers outside are taken to share the balanced arrival. The
       xtc_top chip integration guide states this in its section I/O timing.
     - Sign-off timing, with the port delays set from the mean arrival
       (``at_mean_arrival``)
   * - C3
     - The slices' busy bits reach the estimator through pipeline stops, so a
       memory's bit rose some cycles after an add was sent. A second add to
       the same memory could follow while the first was still on the bus, and a
       pass could end with an add in flight.
     - high
     - The estimator keeps an outstanding flag per memory, set when an add is sent
       and cleared by the completion toggle that the slice returns for every
       operation written or dropped. The register file keeps its own
       ``PASS_BUSY`` flag from the ``PASS`` write.
     - ``pattern_port``
   * - C4
     - A core reset of one cycle between two ``axi_clk`` edges was not seen by
       the AXI domain, so the last AXI write was repeated after it. The slave
       also accepted a transfer while the core was in reset.
     - high
     - The core reset is stretched by four ``clk`` cycles, and each reset is
       registered into the other domain. The toggles are held clear at both
       ends, the ready signals rise only after both ends are clear, and a
       caught transfer is answered with SLVERR.
     - ``core_reset`` with a one-cycle reset at an odd edge
   * - C5
     - With ``P`` at or below 16 the window's tap writes can come in every
       cycle. Because the single-port regressor buffer gives them priority, the
       LMS reads got no cycle and the pass did not end.
     - high
     - The capture stops when its half of the buffer is full, and the LMS walk
       reads only after that.
     - ``coef_pass`` at ``P`` = 1 and ``P`` = 16
   * - C6
     - The average divided each sum by ``2^n``, although a phase could hold
       fewer samples when the monitor stream skipped phases or started inside
       the window.
     - medium
     - A frame is one complete sweep of the window from its first phase. The
       accepted cycles are counted in each sweep, and a short sweep ends the
       pass with ``SWEEP_ERROR`` and no update.
     - ``sweep_error``

Release 1.1
-----------

The plan of the late change for release 1.1 was reviewed in the same way,
against the requirements, the released project and the plan. The first version
refused ``PERIOD`` writes during a pass. Rows E1 to E5 come from that review,
and the change became the ``PASS_DONE`` flag and the new ID release. Everything
in the last column passes on release 1.1 (``runs/release_1_1.rst``): the bench
runs and ``make eco-probe`` on the patched RTL, ``frozen`` and ``goals`` of the
ECO's sign-off (SIGNOFF PASS in ``make signoff``), the rebuild of release 1.0,
which matched the clean run at every level, and the release's ``make
signoff``, ``--release`` and DRC draws.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 33 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Refusing ``PERIOD`` during a pass broke the released test in which ``P``
       falls mid-pass, and left ``PAT_RANGE_DROP`` and the drop on a change of
       ``P`` unreachable from the ports while the specification still
       describes them.
     - high
     - The change adds function instead (``STATUS[20]`` ``PASS_DONE`` and
       ``ID[15:8]`` = 0x02), and every release 1.0 behaviour stays.
     - The release 1.1 bench, with every release 1.0 test kept but the ID value
   * - E2
     - ``[frozen]`` placement fails when hold repair resizes a start cell,
       since the legalizer moves resized cells. Goals set from the synthesized
       patch alone are exceeded by repair buffers and by nets that the router
       moves, and an ``except`` entry that matches nothing fails too.
     - high
     - No start cell is resized or moved, repair adds buffers only, each
       ``except`` entry names what changed, and the goals come from a trial ECO
       in a scratch copy, with its allowance, fixed before the recorded run.
     - ``frozen`` and ``goals`` of ``signoff/xtc_top_eco1.toml``
   * - E3
     - A correction that changes an input of a release 1.0 stage (the stage
       hash, a shared ECO procedure, the abstract stage) rebuilds 1.0 in place,
       so the ECO's start would no longer be the layout that integration holds.
     - high
     - The flow corrections land first, release 1.0 is rebuilt once from an
       empty folder and compared with its clean run level by level, the ECO's
       procedures sit in a file of their own, and the start database's
       checksum is recorded.
     - The run record of the rebuild
   * - E4
     - A full rebuild, the ECO, its sign-off, ``--release`` and the DRC draws in
       series take longer than the time a release run can be given, and a
       ``make signoff`` without the ECO never signs off release 1.1.
     - medium
     - ``make signoff`` builds and signs off the ECO, the release commit
       changes no release 1.0 stage input, and ``--release`` and the DRC draws
       run side by side after a written time budget.
     - The release's ``make signoff`` record
   * - E5
     - A write in the first cycle after ``PASS_BUSY`` clears cannot be placed
       from the ports, because the AXI response latency is not fixed.
     - medium
     - The port tests read ``STATUS`` back to back across pass ends at twelve
       offsets. The exact cycle (set wins over a clear) is held by a check on
       the register file in a build of the bench of its own, since the sign-off
       bench may not reach inside the design.
     - ``pass_done``, and ``make eco-probe`` (63 pass ends, 4 with a clear in
       the same cycle)
