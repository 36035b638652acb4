=========
Clean run
=========

The clean run builds every level from an empty build folder and signs each
off with one ``make signoff``. The build began at commit dfa2a72 in a fresh
clone whose ``build/`` was an empty folder (``make -k -j 4 final-xtc_slice
final-xtc_estimator final-xtc_top``). ``make signoff`` then ran at commit
3870ddf in the same clone. The commits between change no input of any flow
stage, so every stage was up to date by the content of its inputs, and
``make signoff`` ran the sign-off of each level and the project's scripts on
the databases that the build wrote. The RTL is the frozen RTL of commit
1bf78f5. The memories have a typical-only timing view, so every timing figure
that involves a memory pin is an estimate.

Changes since the sixth pass
============================

* The extraction, the repair constraints, the miss count, the cell locking and
  the detailed-route loop of the ECO, patch and clock stages are in one file,
  ``flow/common/eco_procs.tcl``, and the clock stage reads a partition's
  earliest and latest flop through the same parser as the tree stage
  (``partition_tree`` in ``flow/xtc_top/clock_procs.tcl``). The clock stage
  now also routes the nets named in its router's violations again, as the
  other two stages do.
* The estimator's drop analysis adds 2.871 mW to the regressor memory
  (``power.macro_mw``), the shortfall against the 3 mW that the specification
  assumes for a 256x64 memory.
* The slice has a testbench of its own at its ports, which is its sign-off
  bench, and its power comes from that bench's workload.
* ``make signoff`` builds the levels side by side and keeps each level's
  verdict, so that the top still runs when a partition fails.

Stage times
===========

The build ran the partitions on four threads each, side by side, and the top
on eight. Times are from the build's log.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Stage
     - ``xtc_slice`` (s)
     - ``xtc_estimator`` (s)
     - ``xtc_top`` (s)
   * - synthesis
     - 66
     - 72
     - 15
   * - floorplan, global and detailed placement
     - 239
     - 301
     - 229
   * - clock tree
     - 71
     - 115
     - 82
   * - routing
     - 2,532
     - 2,697
     - 1,563
   * - ECO
     -
     - 2,391
     - 1,594
   * - patch
     -
     - 36
     - 1,506
   * - clock stage
     -
     -
     - 1,052
   * - finishing and abstract
     - 103
     - 156
     - 116

The build took 3 h 24 min from the empty folder to the top's GDS (15:34 to
18:58). ``make signoff`` then took 1 h 8 min: the partitions' sign-off side by
side (about 20 minutes), the top's (33 minutes), the scan shift simulation of
all levels (3.5 minutes), the four-state simulation, flat timing in four runs
(11 minutes) and the targets.

While the top was routing, a sign-off run of the partitions was started with a
variable on make's command line (``SIGNOFF_JOBS=3``). The flow counts every
variable it is given into each stage's inputs, so the partitions' synthesis
started again and removed its results. The run was stopped, synthesis was
repeated without the variable, and it wrote netlists identical to the first
(same checksum), so every later stage stayed up to date. This is listed as a
weakness in the README.

Results
=======

``make signoff`` at commit 3870ddf gave SIGNOFF PASS at every level and no
failed step. ``signoff run --release`` passed at every level afterwards, and
so did two more DRC draws of each level.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Sixth pass
     - Clean run
     - Limit
   * - ``xtc_slice`` setup / hold (ps)
     - +21.2 / +10.1
     - +21.2 / +10.1
     - >= 0
   * - ``xtc_slice`` power (mW), drop VDD / VSS
     - 16.51, 0.29% / 0.32%
     - 18.97, 0.29% / 0.32%
     - 0.5%
   * - ``xtc_slice`` mutants by its own bench
     - 25 of 30
     - 29 of 30
     - 26 of 30
   * - ``xtc_estimator`` setup / hold (ps)
     - +43.4 / +15.5
     - +36.4 / +16.9
     - >= 0
   * - ``xtc_estimator`` power (mW), drop VDD / VSS
     - 24.56, 0.38% / 0.30%
     - 27.42, 0.38% / 0.30%
     - 0.5%
   * - ``xtc_top`` setup / hold (ps)
     - +18.0 / +6.2
     - +13.0 / +7.7
     - >= 0
   * - ``xtc_top`` port registers from their mean (ps)
     - 23.9
     - 32.7 (FF)
     - 47.05
   * - ``xtc_top`` power (mW), drop VDD / VSS
     - 108.8, 1.85% / 1.56%
     - 121.3, 2.11% / 1.78%
     - 2.5%
   * - Flat setup at SS / hold at FF (ps)
     - +20.0 / +10.7
     - +3.3 / +5.1
     - >= 0
   * - Skew of core-clock flops, SS / FF (ps)
     - 86.8 / 51.8
     - 78.3 / 65.6
     - 100
   * - Insertion at SS (ps)
     - 486.0
     - 457.5
     - 600
   * - Hold buffers, design / top's own cells
     - 6.09% / 14.53%
     - 6.03% / 14.24%
     - 10% (design)
   * - Placed cells, top / design
     - 16,739 / 136,520
     - 16,412 / 136,193
     - about 109,000
   * - Scan chains
     - 42, 11,858 flops
     - 42, 11,858 flops
     -

The top's worst setup is again a scan output of a slice in functional mode
(``u_slice2/scan_out[4]`` to ``scan_out[26]``, +13.0 ps). Its worst hold is
``scan_in[6]`` to the SI pin of an input-stage register at FF (+7.7 ps). In
flat timing the worst setup (+3.3 ps) is the estimator's reset input, and the
worst hold (+5.1 ps) a slice's sample output at FF.

Memory power in the drop analysis
---------------------------------

The workload's power report (``power/instances.tsv`` of each level's run)
gives each memory:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Memory
     - Workload (mW)
     - Assumed (mW)
     - Added (mW)
   * - ``xtc_slice`` pattern memories (2, 128x64)
     - 3.35, 3.33
     - 2.5
     - 0
   * - ``xtc_estimator`` accumulators (4, 128x64)
     - 3.84 each
     - 2.5
     - 0
   * - ``xtc_estimator`` regressor buffer (256x64)
     - 0.129
     - 3.0
     - 2.871

The regressor memory's clock is gated off while no pass runs, and the
workload runs no pass, so its power is its leakage alone. With the shortfall
added, the estimator's power rose from 24.56 to 27.42 mW. Its drop stayed at
0.38% / 0.30%, since the worst point lies at the clock root buffer
(``clkbuf_0_clk``), away from the memory, whose supply pin fell from 0.69999 V
to 0.69972 V. The top's power rose from 108.8 to 121.3 mW with the estimator's
shortfall and the slices' own workload (18.97 mW each instead of 16.51), and
its drop from 1.85% to 2.11% on VDD, still under the 2.5% limit. No grid
change was needed.

What differs from the sixth pass
================================

The slice came out identical to its fifth-pass build (the same wire length,
slack and power under the same bench). The estimator's stages up to its route
wrote the same results (126,860 um of wire after routing), and its ECO made
the same repairs (58 cells added, 3 resized), but the ECO's full route came out
at 127,104 um against 127,384 um, and its setup slack at SS at +36.4 ps
against +43.4 ps. The ECO script was reorganized between the two runs, which
changed the order in which the extraction is read, and the cause of the
different route was not found. The top, placed against the estimator's new
views, routed to 241,410 um (242,622 um), needed fewer repairs in its ECO (416
cells added against 755) and left a scan output 61.5 ps short after the patch,
which the clock stage's buffer sizing turned into +13.0 ps. Its clock stage
delayed 15 leaves (86 on the sixth pass), and left the top's leaves from 379.8
to 421.3 ps and the partitions' flops from 367.5 to 445.3 ps in its own
measure.

Chain ends next to each slice's scan pins, which would shorten the scan output
paths, were not taken. They move the top's scan pins and the partitions' chain
order, which reruns every top stage and changes the integration pin map, and
this run had to repeat the sixth pass's flow.

Release checks and DRC draws
============================

``make release`` (``signoff run --release``) gave SIGNOFF PASS on ``xtc_slice``
and ``xtc_estimator`` (29 checks each) and SIGNOFF PASS (30 checks) on ``xtc_top``. At a
release the slice's mutants count on its own bench alone (29 of 30), and the
top's 26 of 30 meet the bar of 26. Two more DRC draws of each level (``--seed 2`` and
``--seed 3``, each in a folder of its own) found no violation. On the
partitions they ran as ``make drc-draws``. On the top the same two commands ran
side by side to save time.

``make views`` then built the hand-off views from the same databases at commit
3870ddf (its manifest records the commit, with the new layout picture and the
recorded sign-off figures as the only uncommitted changes), and its GDS check
passed: the top cell, four slices and
the estimator with their layout, 13 memories and the die.

What was not checked
====================

* DRC ran on sampled windows only (three draws at each level).
* The memories' timing and power rest on typical-only views and are
  estimates.
* The estimator's different ECO route was not traced to its cause.
