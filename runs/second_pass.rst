=============
Second pass
=============

The second pass rebuilt both partitions from global placement (the estimator
from its floorplan) and the top from synthesis, on the frozen RTL of commit
1bf78f5 with the flow of commit e3e5762. The memories have a typical-only
timing view, so every timing figure that involves a memory pin is an
estimate.

Hold repair with delay cells
============================

The platform's ``*xp*`` pattern in ``DONT_USE_CELLS`` also bars the ``HB``
delay cells, so the first pass repaired hold with ``BUFx2`` chains. The repair
after the tree now frees ``HB1xp67`` to ``HB4xp67`` for its hold pass only.
``HB4xp67`` gives 29.6 ps against 12.1 ps for a ``BUFx2`` (fast corner,
lightest load) for 1.4 times its area.

.. list-table:: Hold buffers on the routed partitions, share of standard cell area
   :header-rows: 1

   * - Level
     - First pass
     - Second pass
   * - slice
     - 6.41%
     - 3.69% (1,044 cells)
   * - estimator
     - 9.68%
     - 6.92% (2,701 cells)

The second-pass shares were read from each ``6_final.odb`` by summing the
area of the cells named ``hold*``.

Slice
=====

Every ``scan_out`` now has a buffer of its own. The slice routed with no DRC
violation, and ``signoff run signoff/xtc_slice.toml`` passed every check that
applies::

  PASS  slack        36 of 36 items passed
  PASS  electrical   ...
  SIGNOFF PASS xtc_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup is +15.4 ps and hold +11.2 ps at every mode and corner. The flops'
clock arrivals spread by 33 ps (slow corner, flow extraction).

The slice's own mutants are caught by a slice-level bench
(``tb/xtc_slice_tb.sv``, an ``[[extra_bench]]``) that sends sets and adds
during the clear after reset and meets a pending add with a second one. No
sequence at the top's ports can do either, because the register file refuses
a pattern operation while any slice is busy and the estimator waits for each
add's completion. With it the check catches 29 of 30 mutants (96.7%, bar
85%). The top's bench alone catches 25 of 30 (83.3%), and only that figure
binds at a release.

Estimator
=========

Three changes went into the estimator:

- M5 straps every 2.7 um instead of 5.4 um. The static drop fell from 0.70%
  (VDD) and 0.76% (VSS) to 0.38% and 0.48%, against the partition's 0.5%.
- Leaf clusters of at most 16 flops within 20 um, in place of the tree
  builder's 20 flops within 50 um.
- Delay cells for hold, as above.

It routed with one violation left after the last iteration of detailed
routing, a short on M4 between the net into a bank 3 memory input and the
memory's obstruction. Sign-off, against the first pass:

.. list-table:: Estimator sign-off, first and second pass
   :header-rows: 1

   * - Item
     - First pass
     - Second pass
   * - setup, SS
     - -3.5 ps, 1 endpoint
     - +20.0 ps
   * - hold, FF
     - -61.5 ps, 246 endpoints
     - -49.2 ps, 123 endpoints
   * - hold, TT
     - -34.0 ps, 87 endpoints
     - -35.5 ps, 13 endpoints
   * - hold, SS
     - -5.9 ps, 1 endpoint
     - -16.8 ps, 1 endpoint
   * - port register skew, SS
     - 97.6 ps, 39 of 302 over 47 ps
     - 67.4 ps, 44 of 301 over 47 ps
   * - clock-pin slew, TT
     - 81.6 ps on 6 pins
     - 78.4 ps on 3 pins
   * - static drop, VDD and VSS
     - 0.70%, 0.76%
     - 0.38%, 0.48%
   * - routing
     - clean
     - 1 short (M4)

The latest flops hang below ``clkbuf_2_2_0_clk``, whose net also carries
the four bank clock gates that the clock script hangs two levels above their
leaves. The gates stand 35 um apart, so the net carries 36 to 44 fF, and
routed, the next level's buffers see up to 126 ps of slew at their inputs::

     8   35.8   20.6   27.9   97.0 ^ clkbuf_2_2_0_clk/Y (BUFx24_ASAP7_75t_L)
               126.3   37.2  134.2 ^ clkbuf_4_11_0_clk/A (BUFx24_ASAP7_75t_L)
     9   24.6   28.5   46.5  180.7 ^ clkbuf_4_11_0_clk/Y (BUFx24_ASAP7_75t_L)

The flops under that branch come about 60 ps after the rest, which is both the
port register skew and the worst hold paths (launched on another branch,
captured through ``clkbuf_4_9_0_clk``). The placement estimate had the same
tree at 211 to 273 ps, so the tree builder did not see it.

A trial from the same placement gave the memory gates a ``BUFx12f`` of their
own, hung one level higher, so that the branch kept only its buffers' load.
Its placement estimate narrowed to 220 to 268 ps, but routed, sign-off's hold
got worse at the fast corner (-65.7 ps on 114 endpoints, now at
``u_pattern/waiting[5]``), with 69 endpoints at TT and 11 at SS. The change
was not kept. The estimate and the routed tree differ by more than the tree's
own spread, so hold has to be repaired on the routed database with extracted
parasitics. An ECO stage that repairs hold there and routes only the changed
nets broke the wiring of untouched nets in detailed routing (733,241
violations in its first iteration); one that routes the whole level again
after the repair is on trial.

Top clock tree
==============

On the first pass, flat timing put the top's own flops 154 ps apart, where the
placement estimate after the tree had 115 ps. The tree builder's H-tree spans
the bands around the partitions, with branches of five and six buffers and
some of over 200 um, so its leaves came 361 to 470 ps from the clock pin. The
clock script now puts a chain of ``BUFx4`` in front of each early leaf buffer
until the leaf comes within 15 ps of the leaves' 90th percentile, before it
balances the partitions and ``axi_clk`` against the core flops' mean::

  Clock: 197 leaves from 360.9 to 469.6 ps, target 457.0 ps
  Clock: leaves from 442.0 to 502.4 ps after 573 buffers
  Clock: core flops of the top at 461.4 ps
  Clock: u_estimator flops at 469.3 ps after 3 buffers
  Clock: u_slice0 flops at 469.6 ps after 5 buffers
  Clock: u_slice3 flops at 452.1 ps after 4 buffers
  Clock: AXI flops at 452.8 ps after 14 buffers

Slew repair now runs after the tree, once the band fences are released, and a
buffer that repair puts over a partition stays out of the bands, so that the
detailed placer moves it into the nearest channel, where it still splits the
long nets from the north band's bus stops down to the partitions' pins (the
first pass routed 850 ps of slew on them). The flow also cuts setup from
``scan_en``, which sign-off times in shift mode only: setup repair after the
tree then worked on 45 endpoints, the worst of them the partitions' scan inputs,
instead of 3,071 ``scan_en`` pins. The hold repair, with delay cells, added
2,777 cells, 11.17% of the top's own cell area, for about 2,900 endpoints:
port registers whose inputs may change with the mean clock, and chain hops.

Global routing with M2 to M6 reduced by 5%, as on the first pass, left 61 overflows,
36 of them on M6, and the flow's estimate after its incremental route then
stopped the run (EST-0005). With all of M4 and M6 it routed with none.

Estimator ECO on the routed database
====================================

The ECO stage (``flow/common/route_eco.tcl``, between routing and the
finishing stage, for the estimator only) extracts the routed estimator with the
sign-off rules and via resistances, reads the SPEF for the slow and the fast
corner, repairs hold with the delay cells at a 10 ps margin and then setup,
legalizes only the new cells, and routes the whole level again. Its first
version routed only the changed nets after an incremental global route, and
detailed routing then broke the wiring of untouched nets (733,241 violations
in its first iteration). On the second pass's estimator, run from a scratch
copy of the build with the same script, the repair added 169 cells
(165 ``HB4xp67``, 17.1 um2); the new route took 84 minutes on four threads and
ended with no violation. ``signoff run --only slack,clocks,routing`` on the
result:

.. list-table:: Estimator sign-off after the ECO (trial, not yet built by make)
   :header-rows: 1

   * - Item
     - Routed
     - After the ECO
   * - hold, FF
     - -49.2 ps, 123 endpoints
     - -5.3 ps, 1 endpoint
   * - hold, TT and SS
     - -35.5 ps (13), -16.8 ps (1)
     - met
   * - setup, SS
     - +20.0 ps
     - met
   * - port register skew, SS
     - 67.4 ps
     - 65.8 ps
   * - routing
     - 1 short
     - clean

The port register skew stays, since the ECO does not touch the tree.

Top routing
===========

Detailed routing of the top came down to 100 violations in nine iterations
(8,051, 2,050, 1,786, 329, 145, 133, 117, 108, 100), and then held one worker
of its tenth iteration for over two hours while the other seven threads stood
idle. A second run from the same global route, with the iterations capped
through ``DETAILED_ROUTE_END_ITERATION`` on a scratch copy, repeated the same
counts and still entered the tenth iteration (a cap of 9 lets iteration 9 run), where
it was stopped, so the session ended without a routed top. 132 of the 133 violations that the fifth iteration reported lie in the
south band between x = 80 and 120 um, below the channel between the
estimator and slice 0. The top's sign-off run, flat timing, the
clock table and the targets on the second pass were therefore not made.

