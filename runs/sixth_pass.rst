==========
Sixth pass
==========

The sixth pass rebuilds the top on the slice with its memory supply vias
fixed (flow of commit 259289d for the slice), and adds a clock stage after
the top's patch stage. The partitions are those signed off on the fifth
pass. The RTL is the frozen RTL of commit 1bf78f5. The memories have a
typical-only timing view, so every timing figure that involves a memory pin
is an estimate.

What the fifth pass's top showed
================================

The leaves move after the tree stage
------------------------------------

Probes on the fifth pass's top (4 threads) measured each leaf of the top's
core tree (the mean clock arrival of its flops at SS) in three states:

- on the routed database before the ECO stage, extracted with the sign-off
  via resistances: leaves from 354.6 to 469.1 ps;
- on the finished database with the flow's extraction: 349.6 to 441.2 ps,
  which matches the clock table of flat timing (349.5 to 441.9 ps);
- at the placement estimate of the finished database: 417.9 to 483.3 ps.

From the first routed tree to the finished one, single leaves moved by -105
to +31 ps (standard deviation 25 ps). The ECO stage splits and upsizes clock
drivers whose loads see high slew (``upsize_clock_drivers`` in the ECO
script), and the ECO and patch stages route every wire once more. The five
leaves at the east edge, 104 um from their driver ``clkbuf_4_15_0_clk_regs``,
moved by -105 ps. The placement estimate came out 44 ps slower than the
finished tree on average and 15 to 88 ps slower leaf by leaf, the most where
a leaf hangs on a long upper wire (136 um from ``clkbuf_4_4_0_clk_regs`` to
the leaves at the west edge); estimating the clock wires on M6 or M7 instead
of M5 moved the mean (-24.8 and -6.2 ps) but kept the spread (standard
deviation 8 to 9 ps, range 43 to 54 ps). No estimate before routing, and no
balance before the ECO stage, can hold the leaves, so the balance moved to
the end.

The scan output paths
---------------------

The 8 scan outputs that missed at sign-off start at ``u_slice1``'s scan
outputs on its west edge (x = 146 um) and reach the top's ``scan_out`` ports
on the west edge through three buffers in the south band: BUFx2 at 114 um,
BUFx2 at 57 um, and BUFx3 beside the port (scan_out[16] to [19]). The slice
takes 384 to 395 ps from its clock pin to those pins, and the three buffers
took 202 to 221 ps. In a probe, BUFx6f after the slice's pin and BUFx12f
beyond it took 46 to 53 ps from these paths; BUFx4 after the pin lost 25 ps
of that, since the slice's output then drives a larger load.

The clock stage
===============

``flow/xtc_top/clock_eco.tcl`` runs after the patch stage on the top
(``make clock-xtc_top``). The patch stage's command keeps its result as
``5_route_patch.odb``, which the clock stage reads, so a rerun repeats
exactly. The stage runs in two sessions, since extraction rewrites the
wires that it reads:

1. Extract with the sign-off rules and via resistances, and write the SPEF.
2. Read that SPEF under the flow's constraints; put a chain of ``BUFx4``
   (about 28 ps each, rounded up) in front of each leaf that lies more than
   10 ps before its target, the partitions' latest flop by their views less
   60 ps; size the buffers between a partition's output and a top output
   port within 60 ps of its budget (BUFx6f after the pin, BUFx12f beyond);
   resize cells on the extracted setup misses (no new buffers, since new nets
   carry no wire in this session); repair hold with the delay cells at a
   10 ps margin; legalize the new and resized cells only; route only the
   changed nets, with every other wire in place; fill; write
   ``5_route.odb``; and time the result on a new extraction.

Routing the changed nets with the other wires in place works here, while it
failed in the patch stage's trial of the fifth pass (454,179 violations in
the first iteration): that session had extracted before it routed, and
extraction had rewritten the kept wires.

A trial on the fifth pass's finished top (4 threads, first version of the
stage, with a 75 ps target and counts rounded to the nearest) delayed 26
leaves by 29 buffers, added 21 hold buffers, routed 91 nets to 0 violations
in 26 minutes, and took the leaves from 349.6 to 373.8 ps at their earliest.
The rounding left the earliest leaf 22 ps short of its target, and the
partitions' views place their flops 10 to 24 ps earlier than flat timing
does, so the stage now rounds up and aims at 60 ps.

Top
===

The top was rebuilt from its floorplan on the fixed slice (flow of commit
4eba962; 8 threads). Floorplan, placement, tree, route, ECO and patch gave
the same figures as on the fifth pass: 197 leaves from 432.2 to 513.0 ps at
the placement estimate after 487 delay buffers; 0 violations after detailed
routing (22 minutes); the ECO's and the patch's repairs as before, with
setup -16.6 ps at SS on 3 endpoints after the patch's route (25 minutes).

Clock stage (15 minutes):

- before: leaves from 349.6 to 441.2 ps; the partitions' flops by their views
  from 388.9 to 470.7 ps; target 410.7 ps;
- 86 leaves delayed by 105 buffers; 19 buffers sized on 10 output paths
  (scan_out[13] to [19], [25], [32] and [33]); 2 cells resized for setup;
  44 hold buffers; 169 cells changed, 293 nets routed again, 0 violations
  after 6 iterations;
- after: leaves from 396.7 to 441.1 ps, setup, hold, slew and capacitance
  met at both corners in the flow's timing.

Sign-off of the top
-------------------

``signoff run signoff/xtc_top.toml -j 8 --record`` on that result: SIGNOFF
PASS, 29 checks passed (not applicable: frozen, antenna, rebuilt, faults,
record). A first run on the same result failed only slack, clocks and drc,
each on a row of ``signoff/pending`` under which nothing failed any more;
with the rows taken out, the second run passed.

.. list-table:: Top sign-off, fifth and sixth pass
   :header-rows: 1

   * - Check
     - Fifth pass (flow of e5ece5d)
     - Sixth pass (flow of 4eba962)
   * - slack
     - output setup -55.0 ps at SS on 8 scan outputs; hold -1.86 ps at FF on
       ``scan_in[5]`` to ``u_input_stage/next_word[343]`` SI
     - passes: setup +18.0 ps at SS (``u_slice0/scan_out[5]`` to
       ``scan_out[15]``; ``scan_out[17]`` +69.8 ps), hold +6.2 ps at FF (the
       same SI pin)
   * - clocks
     - 39 of 1,859 port registers over 47.05 ps at SS
     - passes: port registers at most 23.4 ps from their mean at SS (23.9 ps
       at TT), clock skew 43.9 ps
   * - drc
     - M4.W.3, 646 markers inside the slices (109 of 544 windows)
     - passes (109 of 544 windows)
   * - ir
     - VDD 1.84%, VSS 1.56%
     - VDD 1.85% (12.9 mV, at ``u_slice3``), VSS 1.56% (10.9 mV)
   * - power
     - 108.5 mW
     - 108.8 mW

The project's scripts on the same routed views (``make flat-timing``,
``make targets``, ``make scan-shift``):

- flat timing passes in all four runs: func slow setup +20.0 ps and hold
  +38.2 ps, func fast hold +10.7 ps, shift slow hold +34.3 ps, shift fast
  hold +10.1 ps; every wired driver annotated.
- the clock table (``runs/clock_table_slow.rst``,
  ``runs/clock_table_fast.rst``, generated): core-clock flops of both levels
  from 394.6 to 481.4 ps at slow, 86.8 ps of skew (top flops 394.6 to
  441.8 ps, partition flops 412.9 to 481.4 ps); 51.8 ps at fast; insertion
  486.0 ps at slow.
- ``make targets``: pass, 26 items; hold buffers 6.09% of the design's cell
  area (the top's own 14.53%, 3,404 buffers), SLVT 0%, utilization 54.4%
  and 52.5%, channels 8.10 um.
- ``make scan-shift``: slice 6 chains (1,590 flops, longest 265), estimator
  8 chains (2,312 flops, longest 289), top 42 chains (11,858 flops, longest
  344), all pass.

What is left
============

- The clock stage's extraction and route loop repeat those of the ECO and
  patch stages, and its partition view parser repeats the one in
  ``flow/xtc_top/clock_procs.tcl``; they go into one file when those stages
  are next rebuilt, which reruns every level after them.
- The top's DRC ran on 109 of its 544 windows in each full run; two more
  draws of 109 windows (``--only drc --seed 2`` and ``--seed 3``) pass as
  well, and a second draw of the estimator (``--seed 2``, 36 of its 112
  windows) passes. Windows outside the draws have not been checked.
- The scan outputs of the slices' chains have 18.0 ps of margin at SS after
  the sizing; their func-mode budget at the top (half a cycle outside) and
  the slice's own output budget (300 ps outside) together leave the top's
  wires little room. Chain ends near the slices' scan pins would free more.
