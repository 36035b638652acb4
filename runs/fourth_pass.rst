===========
Fourth pass
===========

The machine was replaced again, so every level was rebuilt by ``make`` from
committed files. The fourth pass then reworked the estimator's clock tree
after the builder, gave the top an ECO stage on its routed database, and fixed
the top's power grid where its drop was read. The RTL is the frozen RTL of
commit 1bf78f5. The memories have a typical-only timing view, so every timing
figure that involves a memory pin is an estimate.

Slice
=====

The rebuilt slice passed a full ``signoff run`` (SIGNOFF PASS, 27 checks
passed), with the same figures as the second pass: setup +15.4 ps, hold
+11.2 ps, power 16.46 mW, cell area 2,852.8 um2. It was built with the flow of
commit 47d6ffc, and no later commit changes a file that its stages read.

Estimator clock tree
====================

Three builds of the estimator decided the tree. The figures of the first two
rows are port register clock arrivals at SS, read on the tree's database with
placement parasitics; the sign-off rows are ``signoff run`` on the routed
database after the ECO stage.

.. list-table:: Estimator tree, by build
   :header-rows: 1

   * - Build
     - Change
     - Result
   * - rebuild 1 (flow of 47d6ffc)
     - none
     - port registers at 210.8 to 272.7 ps (mean 244.6 ps). The four bank
       clock gates hung on the net of the second level that also drives a
       quarter of the tree, whose fourth level came 10 ps late; the reset_n
       flop hung on a fourth-level net (210.8 ps, 74.9 ps of clock slew at TT
       in the third pass's sign-off)
   * - rebuild 2 (clock script of this pass, first half)
     - memory clock gates on a buffer of their own beside the old net's
       driver; flops on upper tree nets moved to the nearest leaf
     - port registers at 232.2 to 259.6 ps (mean 243.7 ps). Sign-off: the M4
       short is gone and routing passes, but port register skew is 109.2 ps
       at SS (u_pattern/pat_data[21], limit 47 ps), 7 clock pins at up to
       76.5 ps of slew at TT (limit 60 ps), hold -5.2 ps at FF on one endpoint
       (u_pattern/pat_slice[1] to u_pattern/pat_valid, capture clock 112 ps
       after launch), and 14 data pins over the slew limit (worst 482 ps at
       SS, behind a delay cell that the ECO's hold pass put on the scan enable
       tree)
   * - rebuild 3 (commit 7da458e)
     - leaves wider than 20 um split at their widest gap (25 leaves); upper
       tree buffers more than 10 um from their loads moved to them (15
       buffers); the ECO repairs slew again after its hold pass and repairs
       hold to 25 ps
     - before the ECO, hold at FF -28.5 ps on 6 endpoints, against -49.2 ps
       on 199 in rebuild 2; the ECO added 64 delay cells and 2 buffers

In rebuild 2, the routed wires explain the late pattern port registers. The
fourth-level buffer of their quarter stood at (19.3, 101.3) um beside its
twin, while its nine leaves lay 20 to 30 um east (133 um of wire on its net);
the leaf of the pattern port registers spanned 25.8 um with five of its
sixteen flops 11 to 16 um west of the rest, on 95 um of M2 and M3. At FF the
wire into that leaf took 65.6 ps at 197.7 ps of slew, and its farthest flop
came 24.3 ps after the leaf buffer. The placement estimate had put the same
wire at 21 ps, so the estimate could not show the miss.

A full ``signoff run`` of rebuild 3 (``signoff run signoff/xtc_estimator.toml
-j 4 --record``) passed 23 checks and failed three. Port register skew and
clock-pin slew now pass (clocks fails only on its stale pending row), the
routing check passes, and hold meets at every corner (+15.3 ps). Still open:

- output setup at SS -27.0 ps on one of 106 endpoints, u_pattern/pat_slice[1]
  to the port pat_slice[1], behind a delay cell (hold4847) that the hold
  repair after the tree put at the flop's output, driving 14.1 fF at 334 ps
  of slew. The ECO stage's report read only -31.3 ps paths from scan enable,
  which sign-off does not time at the functional period, and its setup
  repair stopped on those;
- slew at SS on 8 pins, the enable pins of the four bank clock gates (343 to
  357 ps) and four pins around that delay cell (up to 338 ps), against
  320 ps.

The scan shift passes on the routed estimator (8 chains of 289 flops, 34 s).

The ECO stage of commit 05fe7bb, which leaves scan enable paths out of its
setup repair, then ran again on the same routed database (the make target
reran it, since its script had changed). Its report read -3.9 ps of setup on
the pattern port before its repair and -46.6 ps after its second route, and
its full ``signoff run`` (SIGNOFF OPEN, 25 checks passed) left the same two
items: output setup -46.6 ps at SS on pat_slice[1], and slew at SS on 8 pins
(up to 340 ps around hold4847, 321 to 333 ps on the bank clock gates' enable
pins). Both come from one delay cell on a net that feeds a hold path and an
output port at once; moving that delay to the hold path's own branch is the
next change. The estimator's figures in the README and runs/signoff.csv are
from this run.

The first ECO run of rebuild 3 stopped after its route, when its script was
changed on disk while it ran; it was run again from the same routed database.

Top power grid
==============

A ``signoff run --only ir`` on the routed top of this pass (before its ECO
stage, grid of commit f5f0e98) read VDD 5.02% (35.2 mV at the pins of
u_slice3) and VSS 6.81% (47.6 mV at u_pass_through/u_p1/_711_, (121.3,
14.58) um), against 2.5%. The voltage files of that run show two causes.

- VSS: in the south band the M5 straps ended at the via row of 14.04 um. The
  rail at 14.58 um, the topmost row 0.54 um below the partitions, had no via
  to them and was fed along the rail from the channels 20 to 50 um away. That
  rail read 24 to 48 mV between x = 20 and 200 um, against 10 to 13 mV a few
  rows lower. The partition halo in the top's grid script cut the straps
  0.5 um short of the partitions; at 0.3 um a grid built from the same
  floorplan has the via on that rail (commit 37383ca).
- VDD: the slices' supply pins read 31 to 35 mV, the estimator's 10.9 mV.
  Each slice lay under one bump pad a row, and at an M9 pitch of 10.8 um a pad
  covered one strap of its rail, so each slice was fed from three points of
  1.6 x 1.6 um. M9 now has the M8 pitch of 5.4 um, which puts three straps
  under each pad (54 VDD and 51 VSS feed points, from 24 and 27). The deck
  allows M8 and M9 at most 2 um wide and wide straps at least 1 um apart.

Top ECO stage
=============

The top's first routed database of this pass went through the ECO stage
(commit 7da458e), whose report reads the level's own functional SDC with
scan enable free.

.. list-table:: Top ECO stage, first run
   :header-rows: 1

   * - Point
     - Hold at SS
     - Hold at FF
   * - routed, before the ECO
     - -18.6 ps, 6 endpoints
     - -16.5 ps, 5 endpoints
   * - after the repair (284 delay cells, 24 buffers and 30 resized cells
       for 55 slew misses)
     - -18.6 ps, 1 endpoint
     - -8.1 ps, 1 endpoint
   * - after the second route (1,136 s for the stage)
     - -20.7 ps, 1 endpoint
     - -10.0 ps, 1 endpoint

Its setup repair stopped (RSZ-0062) on paths that sign-off does not time at
the functional period: from scan enable, and into the partitions' scan
inputs, up to -212.8 ps. ``signoff run --only slack,clocks,electrical,ir,power,routing,lvs,structure``
on the result then read:

- slack: hold -22.0 ps at SS on one endpoint (scan_in[3] to the SI pin of
  u_input_stage/word[168], where scan stitching left no buffer between the
  port and the flop, so the hold pass could not add delay), and setup
  -60.9 ps at SS on rst_n to u_reset_bridge/rst_sample_n, behind a delay cell
  that the hold pass put at the port, driving 12.5 fF at 295 ps of slew. The
  36 register-to-register hold misses of the third pass are gone.
- electrical: 18 pins over the slew limit at SS, all clock leaf buffer inputs
  (worst clkbuf_leaf_84_clk_regs/A, 386 ps at FF), behind a BUFx24 of the
  fourth level that drives 13 leaves; port buffers: scan_in[3].
- clocks: port register skew 48.1 ps at SS against 47.05 ps on 11 of 1,862
  registers (u_output_stage/dac_data[127] early).
- routing, LVS, structure and power (109.2 mW with the partitions' own
  figures) pass; ir was not judged, since the configuration already held the
  feed points of the new grid.

For the next run the ECO stage buffers an input port that meets logic
directly, leaves out of its setup repair the paths that sign-off does not
time at the functional period, and gives half the loads of a strong clock
buffer whose buffer loads reach 90% of the slew limit to a copy of it.

Top placement on the new grid
=============================

The second top run of this pass, on the grid of commit 37383ca and the
estimator's reworked views, stopped in global placement: the placer diverged
(GPL-0307) 44 s in at a step coefficient of 1.02. On a copy of its database,
at 1.01 the routability loop reverted the bands every 1,000 or so iterations
(weighted congestion 1.19 to 1.45), and overflow stood at 0.37 to 0.67 after
13,490 iterations, when the run was stopped; with timing-driven placement off
as well it still looped. With routability-driven placement off, the bands
were placed in 263 s, and the same copy went through the tree and global
routing with no overflow (M2 14.6%, M3 21.9%, M4 20.6% of their resources).
Commit 80338a5 turns routability-driven placement off at the top.

Second top run
==============

The top was built again by ``make`` on the grid of commit 37383ca, the
placement settings of commit d7cd6e8 (routability-driven
placement off, step coefficient 1.01) and the estimator of the ECO stage of
commit 05fe7bb: global placement 105 s, detailed placement 73 s, tree 84 s
(408 delay buffers bring the leaves to 430.7 to 500.1 ps; 3,184 hold
buffers for 2,783 endpoints), routing 1,789 s.

.. list-table:: Top ECO stage, second run (script of commit 05fe7bb)
   :header-rows: 1

   * - Point
     - Hold at SS
     - Hold at FF
     - Setup at SS
   * - routed, before the ECO
     - -24.4 ps, 39 endpoints
     - -22.2 ps, 94 endpoints
     - -35.0 ps, 106 endpoints
   * - after the repair (244 delay cells, 143 buffers, 124 resized cells;
       scan_in[1] and scan_in[2] buffered at their ports)
     - met
     - met
     - -2.1 ps, 2 endpoints
   * - after the second route (1,545 s for the stage)
     - met
     - met
     - -39.7 ps, 28 endpoints (scan_out[3] and the estimator's pattern
       port)

A full ``signoff run`` of this top (``signoff run signoff/xtc_top.toml -j 8
--record``) read, against the first top run:

.. list-table:: Top sign-off, first and second top runs of the fourth pass
   :header-rows: 1

   * - Check
     - First run (grid of f5f0e98)
     - Second run (grid of 37383ca)
   * - ir
     - VDD 5.02%, VSS 6.81% (before its ECO)
     - VDD 3.63% (25.4 mV at u_slice3), VSS 2.74% (19.1 mV at u_slice2)
   * - slack
     - hold -22.0 ps at SS, setup -60.9 ps
     - hold met at every corner; setup -24.8 ps at SS on 27 endpoints (the
       estimator's late pat_slice[1] output into u_pattern_stop), output
       setup -39.8 ps on scan_out[3]
   * - electrical
     - 18 clock leaf inputs over 320 ps
     - 91 pins over 320 ps at SS (worst input1040/A, 393 ps)
   * - clocks
     - port skew 48.1 ps on 11 registers
     - u_reset_bridge/rst_sample_n 75.4 ps early at SS, 151 ps of clock
       slew at TT
   * - drc, routing, LVS, equivalence, crossings, bench, gate-level bench,
       coverage, mutants, power (108.3 mW), structure
     - pass where run (DRC not run)
     - pass (DRC on 109 of 544 windows); verdict SIGNOFF OPEN, 24 passed,
       hold +9.7 ps

The project's scripts on the same routed views:

- ``make flat-timing``: func slow setup -277.4 ps at 62 endpoints (27 across
  a partition port), hold met; func fast, shift slow and shift fast pass.
- the clock table (``runs/clock_table_slow.rst``, ``runs/clock_table_fast.rst``,
  generated): insertion 453.6 ps at slow, core-clock flops of both levels
  130.9 ps apart at slow and 71.8 ps at fast, against 100 ps.
- ``make targets``: top hold buffers 14.93% of its cell area (3,428 buffers),
  slice 4.02%, estimator 7.14%; SLVT 0%; utilization 54.3% and 52.5%; the
  channel width was not measured, since the final top keeps no band regions.
- ``make scan-shift-xtc_top``: 42 chains, 11,858 flops, longest 344, pass.

What is left at the top: the drop is over 2.5% on both rails at the slices'
pins; the slew misses came with the ECO's second route; the reset bridge flop
sits off the leaves, as the estimator's reset flop did; and the hold buffers
grew to 14.93%, since the ECO stage repairs hold again after routing on top
of the 3,184 buffers of the tree's repair.
