===========
Release 1.1
===========

Release 1.1 adds the ``PASS_DONE`` flag (``STATUS[20]``) and ID release 0x02 to
the register file of ``xtc_top`` as a functional ECO on release 1.0's routed
top, and carries three corrections from the review of the 1.0 hand-off. The
partitions are release 1.0's, unchanged.

The change
==========

``rtl/``, ``tb/`` and ``model/`` are release 1.0's. ``eco/rtl.patch``,
``eco/tb.patch`` and ``eco/model.patch`` hold the change, and ``make
eco-sources`` applies them to a copy in ``build/eco1``. The bench patch was
written from the interface specification's new rows. It adds the ``pass_done``
run and checks ``PASS_DONE`` at the end of every pass of the other runs. The
exact cycle in which a clear meets the set is held by a check on the register
file in a bench build of its own (``make eco-probe``), because the sign-off
bench may not reach inside the design.

.. list-table:: Release 1.1 bench and model
   :header-rows: 1
   :widths: 50 50

   * - Run
     - Result
   * - ``signoff run signoff/xtc_top_eco1.toml --only design,bench``
     - PASS, 11 runs (``pass_done`` among them)
   * - The same on release 1.0 (``signoff/xtc_top.toml``)
     - PASS, 10 runs, with the 1.0 bench and RTL
   * - Mutants and coverage of the ECO's configuration
     - 26 of 30 (19 of 20 in control), lines 98.97%, branches 99.02%
   * - ``make eco-probe``
     - PASS, 63 pass ends, 4 with a clear in the pass-end cycle
   * - ``make eco-model``
     - PASS, model self-test (98 checks) and the ECO's register case
       regenerated equal to ``tests/cases/eco1``

The patched register file was also broken on purpose in scratch copies. Setting
``PASS_DONE`` one cycle late and a clear that ignores the byte-2 strobe both
fail ``pass_done``. A clear that wins over the set passes the port-level bench
and fails ``make eco-probe``. None of the 30 drawn mutants fell in the
``PASS_DONE`` logic.

The ECO stage
=============

The ECO is the top's ``eco1`` variant (``flow/xtc_top/eco1.mk``). Its
synthesis reads the patched RTL, and its ECO stage (``flow/xtc_top/eco1.tcl``,
with its own procedures in ``flow/xtc_top/eco1_procs.tcl``) starts from a copy of
release 1.0's routed top as the clock stage left it, ``5_0_start.odb``, whose
checksum it writes beside the copy. Release 1.0's stages never read the ECO's
files, so a change to them reruns only the ECO.

The stage reads the resynthesized netlist and takes the fan-in cone of each
register whose function changed (``response_rdata[8]``, ``[9]`` and ``[20]``)
and of the new ``pass_done_flag``, back to flops, partitions and ports. It
copies the cones into the database, joins their inputs to the nets of the
same flops (register names match, gate and net names do not), and removes the
gates that then drive nothing. The new cells are placed beside the changed
registers, in the fill of a 12 um window, with every other cell locked. The new
flop takes its nearest register-file neighbour's clock leaf and scan enable and
goes into that neighbour's chain. Only the changed nets are routed again.
Timing is then read on extracted wires, and what the change broke is repaired
with new buffers, every cell of the start set dont_touch.

Trial on a scratch top
----------------------

Before the rebuilt release 1.0 top was available, the stage ran on a scratch
top: the same RTL and flow, placed with the partitions' abstracts at
placement, and routed by ORFS without the ECO, patch and clock stages, on four
threads. It is not release 1.0's layout, and its start had timing misses of
its own (198 at flow level), so its figures only show that the stage works.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Step
     - Result
   * - cones
     - 94 gates, 35 cone inputs, 4 registers (26 s)
   * - start
     - extraction of the start (37 s)
   * - edit
     - 95 cells added (the flop and 94 gates), 12 dead gates removed, 536 fill
       cells removed in the 12 um window, largest displacement 3.5 um, the new
       flop on ``clknet_leaf_80_clk_regs`` and stitched after
       ``response_rdata[14]``, 148 nets routed, 0 router violations (3,699 s,
       of which about 50 minutes detailed routing)
   * - extract
     - 25 s
   * - repair
     - misses 224 against the start's 198: hold at FF -12.0 ps into the new
       flop's D pin and -10.7 ps from it to its chain successor, and setup at SS
       down from -88.5 ps (11 endpoints) to -153.3 ps (26 endpoints)

The changed registers kept their margins: the worst setup into
``response_rdata[8]``, ``[9]`` and ``[20]`` went from +118.9, +162.2 and
+184.4 ps to +267.0, +258.4 and +332.5 ps, and their worst hold at FF stayed
between +20.6 and +33.6 ps. The new flop's two hold misses are what the repair
is for.

The setup misses that grew are the registers that a ``PASS`` write loads
(``pass_window``, ``pass_frames``, ``pass_op``, ``pass_start``,
``pass_busy``), from +69.9 ps to -152.9 ps on ``pass_window[3]``. The edit had
joined a cone input at the output net of ``u_return_stop/pat_busy[1]``, an x1
flop 236 um from the register file, whose net then carried 48.7 fF and 631 ps
of slew:

.. code-block:: text

   ^ u_return_stop/pat_busy[1]$_SDFF_PN1_/QN   48.7 fF  630.8 ps slew  280.8 ps
   v u_return_stop/_078_/Y (INVx2)                      140.9 ps slew  113.9 ps
   ...
   ^ u_register_file/pass_window[3]$_SDFFE_PN0P_/D                    -152.9 ps slack

The stage now joins each cone input at the copy of its signal (through
buffers and delay cells) nearest to the changed registers, and drives a cone
whose source lies more than 20 um away from a BUFx4 placed beside the source,
so that the source's own loads see one buffer input. On the same start, 17 of
the 35 inputs got such a buffer, all legalized within 3.5 um.

The first repair step stopped with RSZ-3009: ``repair_timing -hold`` wanted to
buffer only the new flop's chain successor, a start cell that was dont_touch.
The repair now runs ``repair_design`` with the start's cells and the start's
other nets dont_touch, and puts delay cells in front of each hold miss on a
new cell's net. On the first trial's edit it added 14 buffers on 3 nets and
two HB2 delay cells, which took the new flop's D pin (-12.0 ps) and its chain
successor's SI pin (-10.7 ps) to the start's hold (fast hold -8.3 ps on one
endpoint of the start's own, against -8.4 ps at the start). Twelve of the wire
buffers that ``repair_design`` put along a long net lay over a partition and
could not be legalized (DPL-0036). The stage now moves such a buffer to the
nearest channel beside the partition and clears the fill within 3 um of every
new buffer, after which all were legalized within 2.7 um and 21 nets were left
to route. That routing did not run: the trial was started again with every
change above, on the same scratch top and four threads (variant ``eco1b``).

.. list-table:: Second trial on the scratch top
   :header-rows: 1
   :widths: 25 75

   * - Step
     - Result
   * - edit
     - 112 cells added (the flop, 94 gates and 17 input buffers), 12 dead
       gates removed, 536 fill cells removed, 169 nets routed, 0 router
       violations (3,498 s)
   * - timing of the edit
     - setup at SS -88.5 ps on 11 endpoints, as at the start; 199 misses
       against the start's 198, the one more being the new flop's hold
       (-11.1 ps into its D pin, -10.8 ps from it to its chain successor);
       the changed registers' worst setup +269.3, +330.1 and +331.4 ps
   * - repair
     - 2 HB2 delay cells, 5 wire buffers moved off a partition (at most
       9.4 um), 12 nets routed again, 0 router violations (3,659 s)
   * - timing after the repair
     - the new flop's hold +12.6 ps (D) and +14.2 ps (from Q); setup -88.5 ps
       as at the start; fast hold -12.1 ps on one endpoint of the start,
       against -8.4 ps at the start
   * - finishing
     - ``do-finish`` wrote ``6_final.odb``; the GDS merge stopped because the
       scratch folder holds no partition GDS, so no GDS was written

The PASS registers kept their start slack, so the input buffers cured the
setup loss of the first trial. The start endpoint whose fast hold fell by
3.7 ps shows the cost of those buffers: a source that drives a buffer in
place of a far cone input gets a lighter net and a faster edge to its other
loads. On release 1.0's start, which has no miss, the ECO below is timed for
the same effect.

The ECO on release 1.0
======================

The ECO stage ran twice on release 1.0's rebuilt top (start ``5_0_start.odb``,
sha256 ``8ec308b5fbeb36003bdf86ebfda52a309cea172c1bc729b8ceb090f49647c5f2``),
each with ``make eco1`` on eight threads: once in the build folder of the
release, and once as the trial in a scratch copy of that folder. Both wrote the
same ``6_final.odb`` (sha256 ``46287e405cfe7111dbde7d350ddf62619b465b2b``
``9b724ac6b338fda9d86677a6``). The GDS files differ in their checksums; their
content was not compared. The trial's first attempt was stopped by the kernel
for lack of memory while three detailed routers of the top ran at once (about
16 GB each); two at once ran through.

.. list-table:: The ECO on release 1.0, from the stage's log and the frozen check
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Result
   * - start, flow timing
     - no setup, hold, slew or capacitance miss at SS or FF
   * - edit
     - 112 cells added (the flop, 94 gates, 17 input buffers), 12 dead gates
       removed, 574 fill cells removed, 168 nets routed, 0 router violations
       (2,168 s in the build)
   * - edit, flow timing
     - 3 slew misses, no timing miss
   * - repair
     - 6 wire buffers on the new cells' nets, no delay cell, 9 nets routed
       again, 0 router violations; then no miss of any kind
   * - new flop
     - on ``clknet_leaf_79_clk_regs``, stitched after
       ``response_rdata[17]`` and before ``response_rdata[16]``: chain 8 of
       the top, 344 flops at release 1.0 and 345 at 1.1, both shifting with 0
       mismatches (``make scan-shift-xtc_top`` for each release)
   * - frozen check (``--only frozen``)
     - cells_added 118, cells_removed 12, cells_resized 0, cells_moved 0,
       nets_rerouted 267; ports, pins, pin order, outline and layers M8, V7,
       V8 and M9 unchanged; placement names the 12 removed gates and the clock
       tree the new flop, which the ``except`` list now holds

.. list-table:: Worst slack of the changed registers, flow timing on extracted wires (ps)
   :header-rows: 1
   :widths: 40 30 30

   * - Register
     - Start, setup SS / hold FF
     - After the ECO
   * - ``response_rdata[8]``
     - +171.7 / +30.8
     - +265.2 / +50.9
   * - ``response_rdata[9]``
     - +206.5 / +29.8
     - +267.4 / +47.8
   * - ``response_rdata[20]``
     - +217.6 / +28.4
     - +319.9 / +31.4
   * - ``pass_done_flag``
     - (new)
     - +342.3 / +22.3

The goals were set from the trial's figures (commit c55ddd1) before any
recorded sign-off run of the ECO. The sign-off of release 1.0's rebuilt top,
run without ``--record`` at commit 7f6eb89, gave SIGNOFF PASS (30 checks) with
setup +12.961 ps, hold +7.721 ps, 240,960 um of wire and 121.33 mW, the clean
run's figures; its DRC took 4,362 s.

The release run
===============

``make signoff``, ``--release`` and the DRC draws ran at commit a7b58d9, which
changes no stage input or sign-off configuration against c55ddd1 (only this
record and the README), in the build folder of the rebuild. The views ran at
a later commit (below), which changes only the view writer's own step and the
Liberty check. ``make stages`` listed every stage of both
releases as up to date before it began, so ``make signoff`` ran no flow stage.
The runs shared the machine's 15 cores: ``make signoff`` (two levels at a time
on four threads each), the two DRC draws of the ECO's top beside it on three
threads each, then ``make -j2 release`` on four threads a run, and the
demonstration of the stage hashes in a clone of its own (below) on three.

.. list-table:: ``make signoff`` at a7b58d9
   :header-rows: 1
   :widths: 30 70

   * - Step
     - Result
   * - ``xtc_slice``
     - SIGNOFF PASS, 28 checks: setup +21.2 ps, hold +10.1 ps, 18.97 mW
   * - ``xtc_estimator``
     - SIGNOFF PASS, 28 checks: setup +36.4 ps, hold +16.9 ps, 27.42 mW
   * - ``xtc_top`` (release 1.0)
     - SIGNOFF PASS, 29 checks: setup +12.961 ps on ``scan_out[26]``, hold
       +7.721 ps at FF, 240,965 um of wire, 121.33 mW
   * - ``xtc_top_eco1`` (release 1.1)
     - SIGNOFF PASS, 30 checks (``frozen`` and the ECO's goals among them):
       setup +12.209 ps on ``scan_out[26]``, hold +7.230 ps at FF, 242,929 um
       of wire, 121.33 mW; the DRC's draw took 4,823 s
   * - release 1.0 scripts
     - the clean run's figures again: scan shift: 42 chains, 11,858 flops, longest 344, pass; four-state: 11
       checks pass; flat timing passes in ``func`` and ``shift`` at SS and FF
       (setup +3.3 ps at SS, hold +5.1 ps at FF); targets: 26 pass,
       insertion 457.5 ps and skew 78.3 ps at SS, hold buffers 6.03%
   * - release 1.1 scripts
     - scan shift: 42 chains, 11,859 flops, longest 345 (chain 8), pass;
       four-state: 11 checks pass; flat timing passes in ``func`` and
       ``shift`` at SS and FF (setup +5.8 ps at SS, hold +11.9 ps at SS and
       +5.0 ps at FF); targets: 26 pass, insertion 457.3 ps and skew 78.5 ps
       at SS (294.7 and 65.9 ps at FF), hold buffers 6.03% of the design
       (14.18% of the top's own cells), 136,299 placed cells
   * - ``make eco-model``, ``make eco-probe``
     - the patched model's self-test passes (98 checks) and regenerates the
       13 case files equal to ``tests/cases``; ``make eco-probe`` passes, 63
       pass ends, 4 of them with a ``PASS_DONE`` clear in the same cycle

``runs/signoff.csv`` after the run differs from the committed one only by the
new rows of ``xtc_top_eco1``: the three release 1.0 levels recorded the
figures of the clean run again.

.. list-table:: The ECO's top against release 1.0's, from the two sign-off runs above
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 ``xtc_top``
     - Release 1.1 ``xtc_top_eco1``
   * - placed cells of the top
     - 16,412
     - 16,518 (118 added, 12 removed)
   * - cells resized, cells moved
     -
     - 0, 0
   * - nets rerouted
     -
     - 267 (goal at most 295)
   * - cell area (um2)
     - 2,354.93
     - 2,363.56
   * - registers, synthesized cells
     - 3,186, 9,568
     - 3,187, 9,613
   * - wire length (um), vias
     - 240,965, 161,329
     - 242,929, 163,140
   * - setup at SS, worst path
     - +12.961 ps, ``u_slice2/scan_out[4]`` to ``scan_out[26]``
     - +12.209 ps, the same path
   * - hold at FF, worst path
     - +7.721 ps, ``scan_in[6]`` to ``u_input_stage/next_word[406]`` SI
     - +7.230 ps, ``u_register_file/pass_done_flag`` to
       ``u_register_file/response_rdata[16]`` SI (the new chain link)
   * - hold at SS, worst path
     - +16.3 ps, ``u_pass_through/u_p2/data_out[375]`` to ``[374]`` SI
     - +11.9 ps, ``u_register_file/response_rdata[26]`` to
       ``u_axi_slave/s_axi_rdata[26]`` D
   * - power (TT, workload)
     - 121.326 mW
     - 121.334 mW
   * - IR drop (VDD)
     - 2.1096%
     - 2.1099%
   * - mutants, coverage
     - 26 of 30 (control 19 of 20), lines 98.97%
     - 26 of 30 (control 19 of 20), lines 98.97%

The worst paths before and after, and every endpoint of the changed
registers, are set side by side in ``runs/release_1_1_timing.rst``, which
``make eco1-timing`` writes from the two sign-off runs. Three changes stand
out there:

* The new flop drives its chain successor's SI pin
  (``response_rdata[16]``) directly, so that pin's hold at FF fell from
  +51.2 ps to +7.2 ps. It is the design's worst hold now, 0.5 ps under
  release 1.0's worst.
* ``s_axi_rdata[26]``'s D pin lost 6.6 ps of hold at SS (+18.5 to +11.9 ps),
  and ``scan_out[26]``, the worst setup path of both releases, lost 0.8 ps.
  The first data net of each path has the same wiring in both databases (the
  ``frozen`` check's ``start.def`` and ``final.def``); the rest of the two
  paths was not compared. The two DEFs show 140 existing nets with new
  wiring, and 12 of them are clock nets: the roots ``clk``,
  ``axi_clk`` and ``clk_regs``, ``clknet_0_clk``, ``clknet_0_axi_clk``,
  ``clknet_0_clk_regs``, ``clknet_1_0_0_clk_regs``,
  ``clknet_1_1_0_clk_regs``, ``delaynet_0_clk`` and the leaves 6, 7 and 79 of
  ``clk_regs``. The mean arrival of ``axi_clk`` at SS moved from 396.3 to
  401.7 ps, so its registers capture 5.4 ps later, which takes hold from
  paths that end on them. The clock tree's cells and sinks are unchanged,
  which is what ``[frozen]`` ``clock_tree`` compares; its wires are not
  held. This is listed as a weakness of the ECO stage.

The changed registers gained setup (``response_rdata[8]`` +93.6 ps,
``[9]`` +60.9 ps, ``[20]`` +102.2 ps at SS), as the stage's own timing had
shown, because their new cones are placed beside them.

The new flop is in chain 8 of the top, after ``response_rdata[17]`` and before
``response_rdata[16]``. Scan shift passes through all 42 chains in both
releases: 11,858 flops in 1.0 and 11,859 in 1.1, chain 8 with 344 and 345.

``runs/layout_top_eco1.png`` (``make picture-eco1``) shows an 80 by 40 um
window of the routed ECO top around the median of the new cells, which are
drawn in magenta over release 1.0's cells in green. 95 of the 118 lie in the
window; the other 23 are input buffers beside far cone sources and repair
buffers along their nets.

.. image:: layout_top_eco1.png
   :width: 600

.. list-table:: Release bars and DRC draws
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Result
   * - ``signoff run signoff/xtc_slice.toml --release``
     - SIGNOFF PASS, 29 checks
   * - ``signoff run signoff/xtc_estimator.toml --release``
     - SIGNOFF PASS, 29 checks
   * - ``signoff run signoff/xtc_top.toml --release``
     - SIGNOFF PASS, 30 checks
   * - ``signoff run signoff/xtc_top_eco1.toml --release``
     - SIGNOFF PASS, 31 checks
   * - ``xtc_top_eco1`` DRC, ``--seed 2`` and ``--seed 3``
     - PASS, 109 of 544 windows each (5,502 s and 5,246 s on three threads)

.. list-table:: Views
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Result
   * - ``make views`` (release 1.0, ``build/views/1.0``), at 46b9a18
     - 57 files in the manifest; check-gds 11 passed; check-liberty PASS,
       9 views in order, the worst figures against the table ``clk`` min
       -19.9 ps and ``axi_clk`` min -9.8 ps at SS (top), the slices' min
       -5.8 ps at SS
   * - ``make views RELEASE=1.1`` (``build/views/1.1``), at 46b9a18
     - 57 files in the manifest; check-gds 11 passed; check-liberty PASS,
       9 views in order, the worst ``clk`` min -20.0 ps and ``axi_clk`` min
       -10.0 ps at SS (top)
   * - ``make check-liberty-fails`` and ``RELEASE=1.1``
     - PASS: the check fails each release's SS top view with its two ``clk``
       figures swapped
   * - the first ``make views`` of each release, at a7b58d9
     - views and check-gds as above; check-liberty FAIL, 12 findings each
       (below, under the corrections)

Corrections of the 1.0 hand-off
===============================

Clock tree delays of the timing models
--------------------------------------

``write_timing_model`` picks, for each clock port, the sink with the earliest
and the latest whole latency, which at the top counts the clock tree inside a
partition from the partition model's own clock tree paths. It then writes only
the network latency to that sink's pin. The latest sink at the top is a flop
inside a partition, so release 1.0's top model got the partition clock pin's
arrival as its maximum (220.7 ps at SS), below the minimum at a flop of the top
(301.8 ps). The models are now written by ``flow/common/timing_model.tcl`` for
both the partitions' abstracts and the views: it writes the model, reads
``report_clock_latency -include_internal_latency`` without OCV derate (the
model's figures carry none), checks that each written figure equals the
report's network latency to the same sink, and puts the whole latency in its
place.

On the partitions' models at 4_cts (scratch build) and at 6_final (the rebuild
below) every figure already was the whole latency and was left as written. On
a placed top with those models, the two maximum clock tree paths of ``clk``
took the partitions' delay (rising 4,800.8 to 4,998.7 ps on a top without a
tree), and ``axi_clk`` was left as written. ``scripts/check_liberty.py`` (in
``make views``) and ``make check-liberty-fails`` were written then.

The first ``make views`` of each release (at a7b58d9, after ``make signoff``)
wrote every view, and ``make check-gds`` passed (11 checks each). Every view's
figures were in order, and ``make check-liberty-fails`` failed the swapped view
as it should. ``make check-liberty`` failed both releases with the same 12
findings, and they had two causes:

* The slices' minimum was 23.5 ps above the table at SS and FF. The timer's
  clock latency, from which the model takes its clock tree paths, counts
  register clock pins only. A memory's write clock pin (``wclk``) is not one,
  yet it is a slice's earliest sink: 100.9 ps at SS, against 130.3 ps at the
  first flop. The slice's model thus understated how early its clock
  arrives.
* The top's ``clk`` was 55.9 ps (min) and 67.8 ps (max) below the table at
  SS, 7.7 and 23.2 ps at FF, and ``axi_clk`` 16.8 ps at SS. The model is
  written without the driving cell of the constraints on the clock ports, as
  the chip times its own driver there. Flat timing counts that cell (a BUFx2
  with a 0 ps input transition), which adds 58.7 to 65.9 ps at SS.

The view writer now widens each clock tree path to the memories' clock pins
and, at the top, to each partition's sinks: the arrival at its clock pin plus
the partition view's own paths. This is ``flow/common/views_clock.tcl``, which
only ``make views`` reads. It also writes ``LEVEL_CORNER_clock_ports.csv``,
with each clock port's latency without and with the driving cell.
``make check-liberty`` takes the driving cell's share out of the table at the
top. It allows 10 ps on the maximum, where both figures are late arrivals, and
25 ps on the minimum, where the model gives an early arrival and the table a
late one. The integration guide states both. The partition check in
``scripts/views.sh`` now leaves the clock tree figures out of its comparison
of each partition's view with the abstract that the top's model was written
with. ``make stages`` listed all 31 stages as up to date with these changes.

Stage hashes
------------

``flow/common/stamp.tcl`` now counts a setting only where ORFS lists its stage,
or where the project's or the platform's settings set it (``settings.mk``, the
level's ``config.mk``, the platform's ``config.mk``). The environment, make's
command line and ORFS's folders are left out, and the project folder is written
as a token. ``make stages`` at the later commits, in a separate clone on the
rebuild's folder, lists every stage that the rebuild has finished as up to
date, so the ECO's rules and the per-release scripts change no release 1.0
stage input.

Both sides were shown once in a clone of its own (``hashdemo``) holding a copy
of the rebuild's ``xtc_slice`` folder:

* ``make stages SIGNOFF_JOBS=3`` listed every stage of ``xtc_slice`` up to date,
  and ``make final-xtc_slice SIGNOFF_JOBS=3`` ran none.
* ``export PWR_NETS_VOLTAGES = VDD 0.7`` added to the slice's settings, which
  only its finishing stage reads, made ``make stages`` list synthesis to
  routing up to date, the finishing stage with changed inputs, and the slice's
  abstract and every stage of the top after it. ``make final-xtc_slice`` then
  ran the finishing stage alone (136 s), after which the abstract listed
  changed inputs.
* ``make signoff-xtc_slice SIGNOFF_JOBS=3`` then found every flow stage up to
  date and ran the slice's sign-off on three threads: SIGNOFF PASS.

The whole ``make signoff SIGNOFF_JOBS=3`` then ran in the same clone, at
a7b58d9, on a copy of the release's build folder (every stage's results and
stamps; no sign-off run, simulation or view), beside the release run:

* ``make stages SIGNOFF_JOBS=3`` listed all 31 stages of both releases as up
  to date.
* ``make signoff SIGNOFF_JOBS=3`` (started 16:50) checked every stage of both
  releases as up to date, ran no flow stage, and signed off every level on
  three threads: SIGNOFF PASS at ``xtc_slice`` (27 checks),
  ``xtc_estimator`` (27), ``xtc_top`` (28) and ``xtc_top_eco1`` (29). The
  ``lock`` check is not applicable in that clone, which has no copy of the
  locked limits beside it; in the release's checkout it ran and passed.
* The project's scripts of both releases then passed as in the release's
  run (scan shift, four-state, flat timing and targets of each release,
  ``make eco-model`` and ``make eco-probe``). The whole run took 3 h 31 min
  (16:50 to 20:21) beside the release run.
* Afterwards no file under the clone's build folder was newer than the run's
  start, except the settings that each stage check writes out (``vars.tcl``,
  ``vars.sh``, ``vars.gdb``) and the lock files. The sign-off runs,
  simulations and flat timing have folders of their own and were left out of
  this comparison. ``make stages SIGNOFF_JOBS=3`` again listed every stage as
  up to date, and the clone's ``runs/signoff.csv``, which the four
  ``--record`` runs wrote, equals the one committed from the release's run.

Planned size
------------

The plan's size table now gives the placed cells of release 1.0 beside the
first plan, with the reason for each difference. The README keeps the
comparison with the requirements' figure of about 109,000.

Rebuild of release 1.0
======================

Release 1.0 is rebuilt from an empty build folder in a clone of its own, with
``make -k -j 4 final-xtc_slice final-xtc_estimator final-xtc_top``, the
partitions on four threads each and the top on eight as in the clean run. It
began at commit c9e68db (the stage hashes) and went on at 1a04363 (the timing
model's derate) before any stage that the later commit changes had run, so by
content every stage has the inputs of 1a04363 and of every later commit.

.. list-table:: Rebuild against the clean run, by level
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - Clean run
     - Rebuild
   * - ``xtc_slice`` setup / hold (ps)
     - +21.2 / +10.1
     - +21.2 / +10.1
   * - ``xtc_slice`` wire length (um), cell area (um2)
     - 85,610, 2,850.81
     - 85,610, 2,850.81
   * - ``xtc_slice`` power (mW)
     - 18.97
     - 18.97
   * - ``xtc_slice`` GDS (sha256)
     - not recorded
     - ``6b63661b6621335f81344ddc8b9ad563aa0ce84c``
       ``b8abe84cbc99e0f22356bb90``
   * - ``xtc_estimator`` setup / hold (ps)
     - +36.4 / +16.9
     - +36.4 / +16.9
   * - ``xtc_estimator`` wire length (um), cell area (um2)
     - 127,105, 3,987.16
     - 127,105, 3,987.16
   * - ``xtc_estimator`` power (mW)
     - 27.42
     - 27.42
   * - ``xtc_estimator`` GDS (sha256)
     - not recorded
     - ``34e2aa778216c940e76b9c19d6ee8f9d9c1d0228``
       ``542b4c7d3552db82a119591a``

Each partition's ``signoff run --record`` in the rebuild (SIGNOFF PASS, 27
checks each) left ``runs/signoff.csv`` unchanged, so every figure that it
records equals the clean run's, the estimator's ECO route included. The clean
run recorded no GDS checksum, so only the figures can be compared; the
checksums above are recorded for the next rebuild. The estimator's ECO stage
took 5,593 s here against 2,391 s in the clean run.

Machine time
============

On this machine the flow's stages take 1.9 to 3 times as long as in the clean
run: slice routing 4,898 s against 2,532 s, the estimator's ECO stage 5,593 s
against 2,391 s, and the top's placement 705 s against 229 s while other runs
shared the cores. The rebuild began at 01:30 and reached the top's routing at
05:30. From there the plan is:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Step
     - Clean run
     - Planned here
   * - The top's routing, ECO, patch, clock and finishing stages
     - 1 h 35 min
     - 3 h 30 min
   * - The register file ECO and its finishing stage (eight threads)
     -
     - 1 h
   * - ``make signoff``: four sign-off runs side by side, then the scripts of
       both releases
     - 1 h 8 min (three levels)
     - 2 h 30 min
   * - ``make release`` (four configurations) beside ``make drc-draws-xtc_top_eco1``
     - 45 min (the top)
     - 2 h
   * - ``make views`` and ``make views RELEASE=1.1``
     - 8 min
     - 30 min

The release run itself took, on this machine: ``make signoff`` 3 h 5 min
(15:17 to 18:22; the two tops' sign-off runs about 1 h 55 min side by side,
the scripts of both releases 1 h 4 min); the two DRC draws of the ECO's top
1 h 31 min and 1 h 27 min on three threads each, beside it; ``make -j2
release`` 1 h 54 min (17:18 to 19:12); and each release's ``make views``
about 15 minutes.

The whole release run does not fit in one working session, so it is split at
stage boundaries. The build folder of the rebuild is the release's, every
commit from here on changes no input of a release 1.0 stage (``make stages``
lists each finished stage as up to date), and a stopped run restarts at the
first stage whose stamp is missing.
