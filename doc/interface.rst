===================================
xtc_top interface specification
===================================

``xtc_top`` removes clock feedthrough and sub-DAC crosstalk from the sample
stream of one analog-multiplexer DAC channel. On every ``clk`` cycle it takes one
word of 64 signed 8-bit samples from the transmit DSP, subtracts a periodic
pattern term and a data-coupled Volterra term from each sample, saturates the
result to 8 bits and hands the word to the DAC exactly 8 cycles later. An
estimator averages the monitor receiver's capture stream and, when you start a
pass over the AXI4-Lite port, updates the pattern memory or the Volterra
coefficients. A 384-bit receive bus passes through the block with two cycles of
delay. There are no stalls on any stream port.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 10 55

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.0625 GHz (941 ps)
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - Core reset, active low, synchronous
   * - ``axi_clk``
     - in
     - 1
     -
     - AXI clock, 531.25 MHz (1882 ps)
   * - ``axi_rst_n``
     - in
     - 1
     - ``axi_clk``
     - AXI reset, active low, synchronous
   * - ``dsp_data``
     - in
     - 512
     - ``clk``
     - Transmit word. Sample ``i`` is bits ``[8i+7:8i]``, signed.
   * - ``dsp_valid``
     - in
     - 1
     - ``clk``
     - The word on ``dsp_data`` is valid
   * - ``dsp_frame``
     - in
     - 1
     - ``clk``
     - The word is the first of a pattern period (used only with ``dsp_valid``)
   * - ``dac_data``
     - out
     - 512
     - ``clk``
     - Corrected word, same layout as ``dsp_data``
   * - ``dac_valid``
     - out
     - 1
     - ``clk``
     - The word on ``dac_data`` is valid
   * - ``pass_in``
     - in
     - 384
     - ``clk``
     - Receive ADC sample bus
   * - ``pass_out``
     - out
     - 384
     - ``clk``
     - ``pass_in`` two cycles later
   * - ``mon_data``
     - in
     - 40
     - ``clk``
     - Four signed 10-bit monitor samples, sample ``k`` at ``[10k+9:10k]``
   * - ``mon_phase``
     - in
     - 13
     - ``clk``
     - Phase of the monitor samples within the pattern period
   * - ``mon_valid``
     - in
     - 1
     - ``clk``
     - The monitor samples are valid
   * - ``s_axi_awaddr``, ``s_axi_araddr``
     - in
     - 12
     - ``axi_clk``
     - Byte addresses
   * - ``s_axi_wdata``
     - in
     - 32
     - ``axi_clk``
     - Write data
   * - ``s_axi_wstrb``
     - in
     - 4
     - ``axi_clk``
     - Byte strobes
   * - ``s_axi_awvalid``, ``s_axi_wvalid``, ``s_axi_arvalid``,
       ``s_axi_bready``, ``s_axi_rready``
     - in
     - 1
     - ``axi_clk``
     - Handshake from the master
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``,
       ``s_axi_bvalid``, ``s_axi_rvalid``
     - out
     - 1
     - ``axi_clk``
     - Handshake to the master
   * - ``s_axi_bresp``, ``s_axi_rresp``
     - out
     - 2
     - ``axi_clk``
     - Response, OKAY (``2'b00``) or SLVERR (``2'b10``)
   * - ``s_axi_rdata``
     - out
     - 32
     - ``axi_clk``
     - Read data
   * - ``scan_en``
     - in
     - 1
     - both
     - Scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 42
     - both
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 42
     - both
     - Scan chain outputs

The AXI4-Lite port has no ``AWPROT`` or ``ARPROT``.

Clocks
======

``clk`` and ``axi_clk`` come from the same chip clock unit. The rising edges of
``axi_clk`` are aligned with every other rising edge of ``clk`` at the pins, and
the two clocks are timed together as one synchronous 2:1 system. There is no
asynchronous clock and no synchronizer. A request from the AXI domain reaches
the core domain as a toggle, which the core turns into a single-cycle pulse, and
a core signal read by the AXI domain is held for at least two ``clk`` cycles.

Datapath
========

Sample order
------------

Sample ``i`` of a word (bits ``[8i+7:8i]``) is a signed two's-complement value.
Samples with an even index come from sub-DAC A and those with an odd index from
sub-DAC B. Slice ``s`` (``u_slice0`` to ``u_slice3``) handles samples ``16s`` to
``16s+15``.

A word with ``dsp_valid`` low is replaced by zeros at the input register. It
leaves as zeros with ``dac_valid`` low, and its samples count as zeros for the
neighbors of valid words.

Arithmetic
----------

The samples of consecutive cycles form one stream. For sample ``n`` let
``x = x[n]``, ``a = x[n-1]`` and ``b = x[n+1]``. The neighbor of sample 0 is
sample 63 of the word presented one cycle earlier, and the neighbor of sample 63
is sample 0 of the word presented one cycle later. The output word of cycle
``t`` therefore depends on the words of cycles ``t-1``, ``t`` and ``t+1``.

All values below are integers, ``>>>`` is an arithmetic right shift (it rounds
toward minus infinity), and ``sat8`` limits a value to -128 to 127.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Step
     - Value
     - Range
   * - Kernel products
     - ``kp0 = a*b``, ``kp1 = x*a``, ``kp2 = x*b``
     - -16,256 to 16,384
   * - Rounded kernels
     - ``r_k = (kp_k + 64) >>> 7``
     - -127 to 128
   * - Coefficient products
     - ``q_k = c[k][d] * r_k``, with ``d = n mod 2``
     - -16,384 to 16,256
   * - Volterra term
     - ``v = (q_0 + ... + q_{K-1} + 64) >>> 7``
     - -384 to 381
   * - Volterra corrected
     - ``y = x - v``
     - -509 to 511
   * - Output sample
     - ``sat8(y - p)``
     - -128 to 127

The ranges of ``v`` and ``y`` are those of three kernels.

``K`` is the number of Volterra kernels, which is 1 as built and reads back in
``ID[7:0]``. Only kernels 0 to ``K-1`` are used. ``c[k][0]`` and ``c[k][1]`` are
the signed 8-bit coefficients of kernel ``k`` for sub-DAC A and B, held in
``COEF_A`` and ``COEF_B``. ``p`` is the sample's pattern value at the word's
cycle phase, described below.

A change of the coefficient registers reaches all four slices on the same
cycle, so all samples of a word are computed with one coefficient set.
The word at which a written value takes effect is not fixed at the ports. When
you check the output across a coefficient write, accept either set for the
words that pass through in the meantime.

Latency
-------

A word on ``dsp_data`` at ``clk`` edge ``k`` is on ``dac_data`` from edge
``k+7`` to edge ``k+8``. It passes one register per edge: the top's input
registers T1 and T2, the slice stages S1 to S5 and the top's output register T3.
This latency of 8 cycles does not depend on the data or on any setting, because
the host aligns its transmit timing to it.

Cycle phase
-----------

The block counts a cycle phase from 0 to ``P-1``, where ``P`` is the pattern
period in words (1 to 128, set as ``PERIOD_LAST = P-1``). The phase advances on
every ``clk`` cycle, whether the word is valid or not. A word with ``dsp_valid``
and ``dsp_frame`` both high has phase 0. Any other word has phase 0 when the
previous word's phase was ``P-1`` or higher, and the previous phase plus 1
otherwise. After a core reset the previous phase counts as 127, so the first
word has phase 0, and a write that lowers ``PERIOD_LAST`` below the current
phase returns the count to 0 on the next word.

A word with ``dsp_valid`` and ``dsp_frame`` high whose previous word's phase was
not ``P-1`` sets the sticky bit ``STATUS.FRAME_MISALIGN``. The phase still
returns to 0 on such a word. Note that the first frame after you change
``PERIOD_LAST`` can set the bit, so clear it once the frames follow the new
period.

Pass-through
------------

``pass_out`` is ``pass_in`` delayed by exactly two ``clk`` cycles. The two
registers have no reset and do not depend on any other port.

Pattern memory
==============

Contents and reads
------------------

Each slice holds its 16 pattern values for each cycle phase in two memories.
Memory ``m`` of slice ``s`` holds samples ``16s+8m`` to ``16s+8m+7``, one 64-bit
word at each address 0 to 127, where the address is the cycle phase. Lane ``j``
of the word (bits ``[8j+7:8j]``) is the signed value ``p`` of sample
``16s+8m+j``. A period of ``P`` words uses addresses 0 to ``P-1``, which covers
up to 8,192 samples.

The memory captures the read address of a word five ``clk`` edges after T1
takes the word, and its read data is subtracted at S5. Every address below
``P`` is read once in each period unless ``dsp_frame`` moves the phase.

Set and add
-----------

A pattern word changes by one of two operations.

* A **set** writes 8 new values into one word. You start it by writing
  ``PAT_DATA_LO``, ``PAT_DATA_HI`` and then ``PAT_SET``. The word is written at
  most three ``clk`` edges after the ``PAT_SET`` write is performed, at any
  address, including one at or above ``P``.
* An **add** changes the 8 values of one word by 8 signed deltas. Only the
  estimator sends adds, during a pattern pass. The add is held pending in the
  slice until the datapath next reads its address. If that read is captured at
  edge ``E``, the read word plus the deltas, each lane saturated with ``sat8``,
  is written back at edge ``E+2``.

A read of a word at the edge of its write returns the old word or the new one.
After a write at edge ``W``, reads captured before ``W`` return the old word, the
read captured at ``W`` either word, and later reads the new one. After an add,
the read at ``E+1`` (seen when ``P`` is 1) returns the old word, and the read at
``E+2`` (seen when ``P`` is 1 or 2) either word. Because the cycle at which an
operation reaches its memory is not visible at the ports, accept either the old
or the new pattern word for the words that read a changed address while the
operation is in flight.

A set is not merged with an add. Each memory holds at most one pending add.

Drops and completion
--------------------

Each set or add completes once, either written or dropped. The
following cases drop an add or set and count it in a sticky status bit.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Case
     - Sticky bit
   * - Add to an address above ``PERIOD_LAST`` (dropped at once)
     - ``PAT_RANGE_DROP``
   * - Add still pending 256 cycles after it was accepted
     - ``PAT_TIMEOUT_DROP``
   * - Pending add when a write changes ``PERIOD_LAST``
     - ``PAT_TIMEOUT_DROP``
   * - Add arriving while another add is pending for the same memory
     - ``PAT_TIMEOUT_DROP``
   * - Set or add arriving during the clear after a core reset
     - ``PAT_TIMEOUT_DROP``

Because each address below ``P`` is read once a period, an add times out only
when ``dsp_frame`` keeps the phase from reaching its address, for example with
``P = 128`` and a frame every 100 words. The estimator does not send a second add
to a memory whose add is pending, so that case is only a guard.

Each slice reports a busy bit for each memory, which you read as
``STATUS.PAT_BUSY``. It is high from the acceptance of an add until its
write-back or drop, and during the clear after a core reset. A set does not
raise it. Each slice also returns a completion toggle per memory to the
estimator, which changes once for each operation written or dropped. The
estimator sends an add to a memory only after the previous one has completed,
and a pass ends only after all its adds have completed. So when
``STATUS.PASS_BUSY`` falls, all adds of the pass are written or dropped.

Clear after reset
-----------------

After a core reset each slice writes zeros to all 128 words of both memories,
one word per cycle in each. All eight ``PAT_BUSY`` bits are high during the
reset and the clear, and ``PAT_SET`` is refused. Every ``PAT_BUSY`` bit reads 0
from edge ``e+136``. The
datapath runs during the clear and can read words that are not yet cleared, so
the pattern term of the words that leave before the ``PAT_BUSY`` bits fall is
not specified.

Estimator
=========

Monitor stream and window
-------------------------

The monitor stream brings four samples in each cycle with ``mon_valid`` high.
Sample ``k`` (``d_k = mon_data[10k+9:10k]``) has the phase
``mon_phase + k``. ``mon_phase`` must be a multiple of four, and a cycle whose
two low bits of ``mon_phase`` are not 0 is not taken, so the sweep that holds it
ends short (see Sweeps).
``mon_phase`` is the sample phase within the pattern period, 0 to ``64P-1``,
because the monitor receiver is programmed with the same period and frame origin
as the transmit path. Cycles with ``mon_valid`` low are ignored, and so is the
whole stream while no pass runs.

A pass works on a window of up to 16 words (1,024 phases). ``PASS.WINDOW`` gives
the first word ``ws``, and the window holds ``len = min(16, P - ws)`` words, the
phases ``64ws`` to ``64(ws+len)-1``. The offset of a monitor cycle is
``o = mon_phase - 64ws``, and the cycle is in the window when ``o`` lies
in ``0`` to ``64len-1``. A window may not start at or above ``P``.

Sweeps
------

A sweep is one complete passage of the monitor stream through the window, from
its first phase. Only cycles with ``mon_valid`` high and in the window take part.

* A sweep opens on a cycle with ``o = 0`` while no sweep is open and fewer than
  ``2^n`` sweeps are complete (``n = PASS.FRAMES_LOG2``).
* Each cycle in the window while the sweep is open is counted and accumulated,
  the opening and closing cycles included.
* The sweep closes on the cycle with ``o = 64len - 4``. Its count must then be
  exactly ``16len``.

Within a sweep the monitor must present each cycle of the window once, in
increasing order of ``o``. A repeated cycle that makes up for a skipped one is
not detected, and the sums are then not specified.

A count other than ``16len`` at the close, or a cycle with ``o = 0`` while a
sweep is open, is a sweep error. The pass then ends at once with
``STATUS.SWEEP_ERROR`` set, and no pattern word or coefficient is changed. Cycles
before the first sweep opens and between sweeps are ignored. A pass has no time
limit, so a pass whose monitor stream never completes its sweeps stays busy until
a core reset.

Averages
--------

The four samples of a cycle are added into four accumulator banks, one for each
value of ``phase mod 4``. Each offset ``o`` has one signed 32-bit sum ``S(o)``.
The first sweep writes the samples, and later sweeps add to them. The sums are
exact, since ``2^15`` sweeps of 10-bit samples stay within 25 bits. At the end of
the sweeps the average of each offset is

``avg(o) = S(o)`` when ``n = 0``, and ``avg(o) = (S(o) + 2^(n-1)) >>> n``
otherwise.

Pattern pass
------------

A pattern pass (``PASS.OP = 0``) needs live traffic that does not repeat with
the pattern period. The transmitted signal and the crosstalk then average out,
and the average is the feedthrough that remains after the pattern term.

After the sweeps the estimator walks ``j = 0`` to ``8len-1`` in order and sends
one add for each ``j``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Field
     - Value
   * - Slice
     - ``(j >> 1) & 3``
   * - Memory
     - ``j & 1``
   * - Address
     - ``ws + (j >> 3)``
   * - Delta of lane ``i``
     - ``sat8((avg(8j+i) * PAT_STEP + 128) >>> 8)``, ``i = 0`` to 7

``PAT_STEP`` is unsigned, in units of 1/256. Each pattern word of the window thus
gets one add, and each lane becomes ``sat8(p + delta)`` when the add is written.
The estimator sends at most one add per cycle. The pass ends once all adds have
completed.

Coefficient pass
----------------

A coefficient pass (``PASS.OP = 1``) needs a training sequence that repeats
every ``P`` words, with ``dsp_valid`` high and without frame misalignment, for
the whole pass. Start it after the pattern has converged. The average then
holds the transmitted signal, scaled by the monitor gain, and the crosstalk that
remains.
The pass changes no pattern word.

While it averages, the estimator also captures the transmitted words of the
window, before cancellation, into its regressor buffer. It takes the 8 samples
of lane group ``g`` (samples ``8g`` to ``8g+7``) of the words with phases ``ws``
to ``ws+len-1``, in ``len`` consecutive cycles of one period, for ``g = 0`` to 7
in turn. The capture therefore takes at least 8 periods, since each group comes
from a different period. The captured sample at offset ``o`` is ``x[o]``.

When both the sweeps and the capture are complete, the estimator walks each
offset ``o`` of the window except the first (``o = 0``) and the last
(``o = 64len-1``). With ``x = x[o]``, ``a = x[o-1]``, ``b = x[o+1]``, ``r_k``
as in the datapath and ``d = o & 1``, it computes

``resid = avg(o) - ((MON_GAIN * x + 8) >>> 4)``

and adds ``resid * r_k`` to the gradient ``grad[k][d]``, a signed 32-bit sum
that cannot overflow for these ranges. ``MON_GAIN`` is unsigned Q4.4. Then each
coefficient becomes

``c[k][d] = sat8(c[k][d] + delta)``, with ``delta = grad[k][d]`` when
``COEF_SHIFT = 0`` and ``delta = (grad[k][d] + 2^(s-1)) >>> s`` for
``s = COEF_SHIFT`` otherwise.

``delta`` is computed at full width and saturated only in the final sum. The new
coefficients of both sub-DACs are loaded into ``COEF_A`` and ``COEF_B`` in one
cycle, before ``PASS_BUSY`` falls.

Registers
=========

Addresses are byte addresses, and an address that is not a multiple of four is
unmapped. Storage registers honour ``s_axi_wstrb`` per byte. A write to ``PASS`` or ``PAT_SET`` acts on the
whole word whatever the strobes. Bits not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 9 15 12 14 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5854_0201 (0x5854_0101 in release 1.0)
     - ``[31:16]`` 0x5854, ``[15:8]`` release: 0x02 from release 1.1 (0x01 in
       release 1.0), ``[7:0]`` number of kernels
   * - 0x004
     - ``PERIOD``
     - RW
     - 0x7F
     - ``[6:0]`` ``PERIOD_LAST = P-1``
   * - 0x008
     - ``STATUS``
     - RO, W1C
     - 0
     - Listed below
   * - 0x00C
     - ``MON_GAIN``
     - RW
     - 0x40
     - ``[7:0]`` monitor gain, unsigned Q4.4
   * - 0x010
     - ``PAT_STEP``
     - RW
     - 0x40
     - ``[7:0]`` pattern step, unsigned, in 1/256
   * - 0x014
     - ``COEF_SHIFT``
     - RW
     - 0x10
     - ``[4:0]`` coefficient step shift
   * - 0x018
     - ``PASS``
     - W starts a pass, R
     - 0
     - ``[6:0]`` ``WINDOW``, ``[11:8]`` ``FRAMES_LOG2``, ``[16]`` ``OP``
       (0 pattern, 1 coefficient). Reads the last pass started.
   * - 0x020
     - ``COEF_A``
     - RW
     - 0
     - Kernel ``k`` of sub-DAC A at ``[8k+7:8k]``, ``k`` below the number of
       kernels
   * - 0x024
     - ``COEF_B``
     - RW
     - 0
     - The same for sub-DAC B
   * - 0x030
     - ``PAT_DATA_LO``
     - RW
     - 0
     - Pattern lanes 0 to 3, lane ``j`` at ``[8j+7:8j]``
   * - 0x034
     - ``PAT_DATA_HI``
     - RW
     - 0
     - Pattern lanes 4 to 7, lane ``j`` at ``[8(j-4)+7:8(j-4)]``
   * - 0x038
     - ``PAT_SET``
     - W, reads 0
     -
     - ``[6:0]`` address, ``[9:8]`` slice, ``[10]`` memory. Sends a set of
       ``{PAT_DATA_HI, PAT_DATA_LO}``.

All other addresses are unmapped, including every address that is not a
multiple of four. A write to ``ID`` is ignored and answered OKAY.

.. list-table:: STATUS fields
   :header-rows: 1
   :widths: 12 22 66

   * - Bit
     - Name
     - Meaning
   * - 0
     - ``PASS_BUSY``
     - Live. Set by an accepted ``PASS`` write, cleared when the pass ends.
   * - 1
     - ``ESTIMATOR_BUSY``
     - Live. The estimator runs a pass or waits for the completion of an add.
       It follows ``PASS_BUSY`` by a few cycles and is for observation only.
   * - ``8+2s+m``
     - ``PAT_BUSY``
     - Live. Memory ``m`` of slice ``s`` holds a pending add, or is being
       cleared after reset.
   * - 16
     - ``FRAME_MISALIGN``
     - Sticky. A frame arrived at a phase other than the end of a period.
   * - 17
     - ``PAT_RANGE_DROP``
     - Sticky. An add to an address above ``PERIOD_LAST`` was dropped.
   * - 18
     - ``PAT_TIMEOUT_DROP``
     - Sticky. An add was dropped by timeout or by a change of ``PERIOD_LAST``,
       or an operation arrived while its memory could not take it.
   * - 19
     - ``SWEEP_ERROR``
     - Sticky. A pass ended on a sweep error.
   * - 20
     - ``PASS_DONE``
     - Release 1.1. Sticky. Set in the cycle in which ``PASS_BUSY`` clears at
       the end of a pass, whether the pass ended normally or on a sweep error.
       A refused ``PASS`` write never sets it. Reads 0 in release 1.0.

Writing 1 to a sticky bit clears it, and the strobe of byte 2 must be set. When
a sticky bit is set and cleared in the same cycle, the set wins. A core reset
clears every sticky bit; the AXI reset alone clears none.
``PASS_BUSY`` is held in the register file from the accepted ``PASS`` write, so
there is no cycle in which a pass has been started and ``PASS_BUSY`` still reads
0.

From release 1.1, ``PASS_DONE`` tells firmware that a pass has ended. Because it
is set in the same cycle in which ``PASS_BUSY`` clears, no ``STATUS`` read
between an accepted ``PASS`` write and the next clear of ``PASS_DONE`` shows
both ``PASS_BUSY`` and ``PASS_DONE`` clear. Firmware clears ``PASS_DONE`` (write
0x0010_0000 with the strobe of byte 2) before it writes ``PASS``, and then polls
until ``PASS_DONE`` is set. A ``PASS`` write answered with SLVERR leaves
``PASS_DONE`` as it was.

Refused accesses
----------------

A refused access is answered with SLVERR and has no effect. Refused reads return
0.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Access
     - Refused when
   * - Any access to an unmapped address
     - Always
   * - Write to ``PASS``
     - ``PASS_BUSY`` is set, any ``PAT_BUSY`` bit is set, or ``WINDOW`` is
       greater than ``PERIOD_LAST``
   * - Write to ``COEF_A`` or ``COEF_B``
     - A coefficient pass runs (``PASS_BUSY`` set and the last ``PASS.OP`` 1).
       The register keeps its value.
   * - Write to ``PAT_SET``
     - ``PASS_BUSY`` is set or any ``PAT_BUSY`` bit is set. Nothing is sent.
   * - Any access accepted and not yet answered when a core reset begins
     - Always, as described under Resets

``MON_GAIN``, ``PAT_STEP`` and ``COEF_SHIFT`` are not refused during a pass.
The estimator takes their values when the pass starts, so a write during a pass
reads back at once but takes effect at the next pass.

``PERIOD`` is not refused during a pass either, but a new ``PERIOD_LAST``
reaches the cycle phase and the pending adds at once. You must write it only
while ``PASS_BUSY`` is clear, because a pass that sees it change has no
specified result.

AXI4-Lite slave
===============

The slave handles one transfer at a time. It accepts no new address until the
response of the previous transfer has been taken (``bready`` or ``rready``).
It raises ``s_axi_awready`` and ``s_axi_wready`` together, in a cycle in which
``s_axi_awvalid`` and ``s_axi_wvalid`` are both high, so the address and data of
a write are always accepted in one cycle. The slave chooses at each ``axi_clk``
edge from the requests waiting there and raises the ready signals for the next
cycle, a complete write before a read. A read that has been offered
``s_axi_arready`` is taken even if a write becomes complete in that cycle.

Each transfer is carried to the register file in the core domain and performed
there. A read returns the register's value in the ``clk`` cycle in which it is
performed. The number of cycles from acceptance to response is not fixed, so a
testbench must wait for ``bvalid`` and ``rvalid``.

Resets
======

Both resets are synchronous and active low. Control state is reset, and data
registers are not. Each reset is also registered into the other domain. While
either reset is seen, both ends of each handshake toggle between the domains
are held at 0, the AXI ready signals are low and no new request is detected.
The release of one reset therefore cannot repeat or invent a transfer.

Core reset alone
----------------

Let edge ``r`` be the first ``clk`` edge that samples ``rst_n`` low, and edge
``e`` the first that samples it high again. The core reset passes a sampling
register and is then held for four more ``clk`` cycles. The core logic is in
reset at every edge from ``r+2`` to ``e+4``.
This stretch lets the AXI domain, which samples on every other ``clk`` edge, see
even a one-cycle reset and clear its end of the handshake.

* The register file returns to its reset values, so ``P`` is 128 and the
  coefficients are 0. The sticky bits are cleared.
* A running pass is abandoned without any update, and ``PASS_BUSY`` is 0.
* Pending adds are lost, and both pattern memories of each slice are cleared
  as described above.
* The words in the pipeline are lost, and ``dac_valid`` is low during the reset.
  ``dac_data`` is not specified while ``dac_valid`` is low around a core reset.
* The word on ``dsp_data`` at edge ``e+5`` is the first one taken, with phase 0,
  and the words before it count as zeros for its neighbors. It appears on
  ``dac_data`` after edge ``e+12``.
* The core reset reaches the AXI slave at the first ``axi_clk`` edge after edge
  ``r``. From that edge its ready signals stay low until the core is out of
  reset, and a transfer that it accepted and had not answered before that edge
  is answered with SLVERR and read data 0. A write caught in this way leaves no
  effect, because the reset returns the registers to their reset values.
* ``pass_out`` keeps running.

AXI reset alone
---------------

``axi_rst_n`` resets the AXI slave only. Its ready and valid outputs are low
from the first ``axi_clk`` edge that samples ``axi_rst_n`` low until the reset
ends. A transfer in flight gets no response. A write in flight
is performed once or not at all. The registers, a running pass, the
pattern memories and the datapath are not affected.

First cycle after a reset
-------------------------

After either reset, the ready signals rise once both ends of the handshake are
clear, a few ``axi_clk`` cycles after the later reset ends. A transfer that the
master presents in the first cycle after a reset is accepted when ready rises and
is performed normally.

After a core reset the slices clear their pattern memories, as described under
Clear after reset, and ``PASS`` and ``PAT_SET`` writes are refused with SLVERR
until every ``PAT_BUSY`` bit has fallen.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - A set or an add's write-back against the datapath read of the same word
     - The read returns the old word or the new one. An add's write-back is
       made two cycles after the read whose data it uses.
   * - A read and a write of one address of an accumulator memory in one cycle
     - The read returns the old word.
   * - Estimator adds against ``PAT_SET``
     - ``PAT_SET`` is refused while ``PASS_BUSY`` or a ``PAT_BUSY`` bit is
       set, so sets and adds never meet in a memory.
   * - A coefficient pass's update against a write of ``COEF_A`` or ``COEF_B``
     - The write is refused for the whole coefficient pass. During a pattern
       pass the write is accepted.
   * - Regressor capture against the LMS reads of the single-port regressor
     - The capture comes first. They do not share a cycle, because the capture
       stops when its half of the buffer is full and the LMS walk starts only
       after that.
   * - Monitor samples for one accumulator word in consecutive cycles
     - A bypass covers a repeat of the same word one and two cycles later, so
       the sums are exact.
   * - A sticky bit set and its W1C clear in one cycle
     - The bit stays set.
   * - A complete write and a read waiting at the same ``axi_clk`` edge, before
       either is offered ready
     - The write goes first.
   * - A core reset against an AXI transfer in flight
     - SLVERR, read data 0.
   * - An AXI reset against a write in flight
     - The write is performed once or not at all.
   * - A ``MON_GAIN``, ``PAT_STEP`` or ``COEF_SHIFT`` write against a running
       pass
     - The register reads back the new value at once. The running pass keeps
       the value it started with.
   * - A ``PERIOD`` write that changes ``PERIOD_LAST`` against a pending add
     - The add is dropped and counted in ``PAT_TIMEOUT_DROP``.
   * - A pattern pass against the clear after a core reset
     - The ``PASS`` write is refused with SLVERR while any ``PAT_BUSY`` bit is
       set, so no add can reach a slice during its clear.

Partition ports
===============

The slices and the estimator are hardened partitions. Their ports have the same
names at every instance. Each partition also has ``clk``, ``rst_n``, ``scan_en``,
``scan_in`` and ``scan_out``. ``rst_n`` of a partition is the top's registered
core reset.

.. list-table:: xtc_slice
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``in_data``
     - in
     - 128
     - Samples ``16s`` to ``16s+15`` of the word in T2, zeroed when not valid
   * - ``in_guard_lo``, ``in_guard_hi``
     - in
     - 8
     - Samples ``16s-1`` and ``16s+16``
   * - ``in_valid``, ``in_phase``
     - in
     - 1, 7
     - Valid and cycle phase of the word
   * - ``out_data``, ``out_valid``
     - out
     - 128, 1
     - Output word, zero when not valid
   * - ``coef_data``
     - in
     - 16 (``16*K``)
     - ``c[k][d]`` at ``[(d*K+k)*8 +: 8]``
   * - ``pat_valid``, ``pat_op``, ``pat_macro``
     - in
     - 1 each
     - One operation for this slice, set (0) or add (1), memory
   * - ``pat_addr``, ``pat_data``
     - in
     - 7, 64
     - Address, 8 values or 8 deltas
   * - ``pat_last``
     - in
     - 7
     - ``PERIOD_LAST``
   * - ``pat_busy``, ``pat_done``
     - out
     - 2, 2
     - Busy bit and completion toggle per memory
   * - ``pat_drop``
     - out
     - 2
     - Pulses, ``[0]`` range drop, ``[1]`` any other drop
   * - ``scan_in``, ``scan_out``
     - in, out
     - 6
     - Scan chains

.. list-table:: xtc_estimator
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``mon_data``, ``mon_phase``, ``mon_valid``
     - in
     - 40, 13, 1
     - Monitor stream from the top's monitor register
   * - ``tap_sel``
     - out
     - 3
     - Lane group wanted
   * - ``tap_data``, ``tap_group``
     - in
     - 64, 3
     - 8 samples of one lane group of the word in T2, and that group
   * - ``tap_phase``
     - in
     - 7
     - Phase of that word (a word with ``dsp_valid`` low is already zero)
   * - ``pat_valid``, ``pat_slice``, ``pat_macro``
     - out
     - 1, 2, 1
     - One add and its slice and memory
   * - ``pat_addr``, ``pat_data``
     - out
     - 7, 64
     - Address and 8 deltas
   * - ``pat_done``
     - in
     - 8
     - Completion toggles, bit ``2s+m``
   * - ``coef_data``
     - in
     - 16 (``16*K``)
     - Current coefficients
   * - ``coef_write``, ``coef_wdata``
     - out
     - 1, 16 (``16*K``)
     - Pulse that loads new coefficients
   * - ``ctl_start``, ``ctl_op``
     - in
     - 1, 1
     - Start pulse and pass type
   * - ``ctl_window``, ``ctl_frames``, ``ctl_last``
     - in
     - 7, 4, 7
     - ``WINDOW``, ``FRAMES_LOG2``, ``PERIOD_LAST``
   * - ``ctl_gain``, ``ctl_pat_step``, ``ctl_coef_shift``
     - in
     - 8, 8, 5
     - ``MON_GAIN``, ``PAT_STEP``, ``COEF_SHIFT``
   * - ``sts_busy``
     - out
     - 1
     - A pass runs or an add is outstanding
   * - ``sts_done``, ``sts_error``
     - out
     - 1, 1
     - Pulses at the end of a pass, and with it on a sweep error
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - Scan chains

Scan
====

``scan_en`` must be 0 in functional operation. In scan shift both clocks run at
100 MHz and ``scan_en`` is 1, which also opens every clock gate. Each chain holds
flops of one clock domain only.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - ``scan_in`` and ``scan_out`` bits
     - Chains
   * - 8 to 0
     - Top level, ``clk``
   * - 9
     - Top level, ``axi_clk``
   * - 15 to 10
     - ``u_slice0``
   * - 21 to 16
     - ``u_slice1``
   * - 27 to 22
     - ``u_slice2``
   * - 33 to 28
     - ``u_slice3``
   * - 41 to 34
     - ``u_estimator``
