=================
Release 1.2 build
=================

Release 1.2 mends the AXI slave's answer to a transfer that a core reset
catches, times the partitions against port budgets that hold at the fast
corner, and carries release 1.1's register file change in ``rtl/``. Every
level was built again from an empty build folder and signed off level by
level. The partitions pass. The top's first sign-off missed setup at SS by
3.0 and 3.9 ps; after a fix stage on its routed database it passes. Flat
timing then passes setup and hold and fails only its partition window check
at SS, so the release is not signed off.

The AXI slave and the core reset
================================

The slave had two views of the core reset. Its ready logic used
``core_reset_now_n``, one ``clk`` edge after ``rst_n``, and every decision about
a caught transfer used ``core_reset_seen_n``, which is registered on ``axi_clk``
from the stretched reset and falls one ``axi_clk`` cycle later. A response
from the core that arrived between the two was answered OKAY. With ``rst_n``
first sampled low on a ``clk`` edge that is not an ``axi_clk`` edge, a read of
``COEF_A`` accepted a few edges before came back OKAY with the value from
before the reset.

The slave now takes one view, ``core_reset_now_n`` and ``core_reset_seen_n``
together, for ready, the pending request and every SLVERR answer. The top
bench's new ``reset_meets_axi`` run pulls ``rst_n`` low for one to four cycles
from every edge between a read's or a write's handshake and its answer, in
both ``axi_clk`` alignments (64 cases).

.. list-table:: ``reset_meets_axi``
   :header-rows: 1
   :widths: 40 60

   * - RTL
     - Result
   * - Release 1.1's slave (commit 6fc0397)
     - FAIL, 24 errors, at handshake +3, +4 and +5 for every length, such as
       ``read of COEF_A, rst_n low for 1 from handshake+3 (between axi_clk
       edges), at the slave from handshake+4: answered at handshake+6 with OKAY
       and 000000a5, expected SLVERR and 00000000``
   * - The mended slave
     - PASS, 64 cases, 48 caught by the reset and 16 answered before it

The run does not cover a request accepted at the very edge at which the reset
reaches the slave, an answer held by back-pressure across the reset, a reset
sampled before the handshake, or how soon ready rises after ``e+4``.

Partition budgets
=================

The partitions' SDC scaled the top's 50 ps launch window by 0.7 at TT and 0.5
at FF, from the kit's buffer tables, so the minimum port delay was -41 ps at
TT and -31 ps at FF. The built tree does not shrink the window that way. The
budget is now -56 ps at every corner, which the flow already fixed at both of
its corners, and both partitions signed off against it with the same slack as
in the clean run.

Flat timing now measures the windows (``scripts/partition_windows.tcl``). At
SS and FF it takes the registers on both sides of every partition port and
compares the earliest top launch and the latest top capture with the mean
clock arrival of the partition's port registers. It fails beyond 50 ps, the
budget less the 6 ps that flat timing loses. ``make windows-fails`` runs it
with a 5 ps limit on the final views and sees it fail.

.. list-table:: Windows of flat timing on the clock stage's database, before the fix stage, ``func`` mode (ps)
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Partition
     - Launch before the mean, SS
     - Launch before the mean, FF
     - Capture after the mean, SS
     - Capture after the mean, FF
   * - ``u_estimator``
     - 50.7
     - 36.4
     - -15.5
     - -5.2
   * - ``u_slice0``
     - 47.2
     - 20.0
     - -11.8
     - 10.8
   * - ``u_slice1``
     - 45.0
     - 17.1
     - -14.5
     - 2.0
   * - ``u_slice2``
     - 48.9
     - 20.8
     - -22.3
     - -4.5
   * - ``u_slice3``
     - 61.4
     - 31.5
     - -33.7
     - -8.7

At FF the widest window is 36.4 ps, so the budget needed there is -43 ps and
the delivered -56 ps holds it. At SS the earliest launch into every partition
is the same top register, 378.3 ps from the clock pin (``u_coef_stop`` and
``u_input_stage`` registers among them), and ``u_slice3``'s port registers
lie at 439.7 ps. The budget needed at SS is therefore -68 ps against the
delivered -56 ps, and flat timing's window check fails there. Flat hold at SS
still passes with +17.9 ps (+82.1 ps through partition ports), because hold
is not close at the slow corner. TT was not measured.

Build
=====

The machine had no build folder, so every level was built from an empty one,
the partitions on four threads each side by side and the top on eight. The
partitions started at commit 3475b70 and the top's synthesis at ea20be7. The
top's later stages started at 7cc95f4. Later commits change no stage input.

.. list-table:: Stage times from the build's logs (s)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Stage
     - ``xtc_slice``
     - ``xtc_estimator``
     - ``xtc_top``
   * - synthesis
     - 71
     - 80
     - 15
   * - floorplan, global and detailed placement
     - 245
     - 308
     - 266
   * - clock tree
     - 64
     - 119
     - 95
   * - routing
     - 3,125
     - 3,379
     - 1,670
   * - ECO
     -
     - 2,860
     - 1,948
   * - patch
     -
     - 44
     - 1,441
   * - clock stage
     -
     -
     - 1,144
   * - finishing and abstract
     - 146
     - 198
     - 112

Results
=======

Each level was signed off with ``make signoff-LEVEL`` at commit 7cc95f4 (the
top with the partitions' runs of that commit), and then ``make flat-timing
targets scan-shift four-state model probe windows-fails``. The top was signed
off again at 84b6255 after the fix stage below, with flat timing, the targets
and its scan shift run again. The table gives the first sign-off of the top;
the fix stage's table gives the second.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Clean run (release 1.0)
     - Release 1.2
     - Limit
   * - ``xtc_slice`` setup / hold (ps)
     - +21.2 / +10.1
     - +21.2 / +10.1
     - >= 0
   * - ``xtc_estimator`` setup / hold (ps)
     - +36.4 / +16.9
     - +36.4 / +16.9
     - >= 0
   * - ``xtc_top`` setup at SS / hold (ps)
     - +13.0 / +7.7
     - -3.0 (``pass_in[376]``), -3.9 (``u_slice1/scan_out[4]`` to
       ``scan_out[20]``) / +11.7
     - >= 0
   * - ``xtc_top`` power (mW), drop VDD / VSS
     - 121.3, 2.11% / 1.78%
     - 121.38, 2.11% / 1.78%
     - 2.5%
   * - Flat setup at SS / hold at FF (ps)
     - +3.3 / +5.1
     - -25.2 (``pass_in[376]``) / +10.8
     - >= 0
   * - Skew of core-clock flops, SS / FF (ps)
     - 78.3 / 65.6
     - 78.2 / 63.0
     - 100
   * - Insertion at SS (ps)
     - 457.5
     - 459.5
     - 600
   * - Hold buffers, design / top's own cells
     - 6.03% / 14.24%
     - 6.06% / 14.44%
     - 10% (design)
   * - Placed cells, top / design
     - 16,412 / 136,193
     - 16,496 / 136,277
     - about 109,000
   * - Top mutants, all / control
     - 26 / 19 of 30 / 20
     - 27 / 19 of 30 / 20
     - 26 / 14
   * - Top coverage, lines / branches
     - 98.97% / 99.01%
     - 100% / 100%
     - 90%

The partitions came out with the same slack, wire length, cell area and power
as in the clean run, and ``runs/signoff.csv`` kept their rows. Their release
bars passed (``signoff run --release``, 29 checks each). Scan shift passed at
both partitions (6 chains of 1,590 flops and 8 chains of 2,312), and the
four-state simulation, the model's self-checks and ``make probe`` (63 pass
ends, 4 with a clear in the same cycle) passed.

The top's miss on ``pass_in[376]`` is an input path through three hold
buffers (``hold8381``, ``hold4640`` and ``hold4641``, 332 ps at SS in flat
timing) into a pass-through register whose clock arrives 74 ps before the
input's reference in flat timing. The miss on ``scan_out[20]`` is a slice's
scan output in functional mode, which the clock stage sizes but did not bring
to the 40 ps margin it aims at: the slice's BUFx2 drives 23.8 fF of top wire
at a 200 ps slew. The clock stage's own timing, on its extraction, reported
both as met. A fix stage after the clock stage (``flow/xtc_top/fix.tcl``)
swaps the last hold buffer on the first path for a BUFx2, which leaves about
38 ps of the 58.4 ps of hold at FF, and puts a BUFx4f beside the slice's scan
output pin on the second. It routed the 4 changed nets to 0 violations in
943 s on eight threads, and the finishing stage took 130 s.

.. list-table:: The fix stage
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before
     - After
   * - Top sign-off, setup at SS (ps)
     - -3.9 (SIGNOFF FAIL)
     - +18.9 (SIGNOFF PASS, 29 checks, at 84b6255)
   * - Top sign-off, hold (ps)
     - +11.7
     - +11.7
   * - Flat setup at SS / hold at FF (ps)
     - -25.2 / +10.8
     - +21.2 / +10.8
   * - ``pass_in[376]`` hold at FF, flow's timing after the stage (ps)
     - +58.4 (flat)
     - +43.7
   * - Top cells, wire length (um), power (mW)
     - 16,496, 242,250, 121.38
     - 16,497, 242,250, 121.38

Flat timing after the fix still fails its window check at SS (``u_slice3``
61.5 ps, ``u_estimator`` 50.7 ps), and passes it at FF (36.4 ps at the
widest). These are the release's windows. The earliest top launch at SS is
378.1 ps from the clock pin and ``u_slice3``'s port registers lie at 439.6 ps.
The miss stands in ``signoff/pending`` under ``flat-timing``, and release 1.2
is not signed off.

What was not checked
====================

* The top's release bars (30 checks) and DRC draw 2 passed at 84b6255, and
  ``make views`` at 13c56e1 passed ``check-gds`` (11 checks) and
  ``check-liberty`` (``check-liberty-fails`` fails the swapped view). DRC
  draw 3 passed too, so three draws of 109 of the top's 544 windows pass. The top's scan shift simulation passed after the fix (42
  chains, 11,859 flops), and so did the targets (26 items).
* DRC ran on sampled windows only.
* The memories' timing and power rest on typical-only views and are
  estimates.
* The windows were measured at SS and FF, not at TT.
