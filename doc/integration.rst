==================================
xtc_top chip integration guide
==================================

``xtc_top`` is a hard macro of 310.662 x 162.54 um that contains four canceller
slices and the estimator as hardened partitions. It is placed in the channel's
data flow with its transmit DSP input and receive pass-through entry on the
south edge, its DAC interface and pass-through exit on the north edge, the
monitor capture on the west edge and the AXI4-Lite port on the east edge. It
routes on M1 to M7, and M8 and M9 carry its power mesh. What the ports and
registers do is specified in the xtc_top interface specification.

Hand-off views
==============

``make views`` builds the views of one release from the final databases of all
levels and writes them to ``build/views/RELEASE/``: ``make views`` (or
``RELEASE=1.0``) for release 1.0, and ``make views RELEASE=1.1`` for release
1.1, whose top is the register file ECO on release 1.0's layout and whose
partitions are release 1.0's. It runs no flow stage, so a missing database
fails it. Each release's folder has the clock tables of that release's flat
timing (``make flat-timing RELEASE=...``). In the file names ``LEVEL`` stands
for ``xtc_top``, ``xtc_slice`` or ``xtc_estimator``.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - View
     - Files
     - Contents
   * - GDS
     - ``xtc_top.gds``
     - Assembled layout, partitions included
   * - LEF
     - ``xtc_top.lef``, ``xtc_slice.lef``, ``xtc_estimator.lef``
     - Abstracts of the top and of each partition
   * - Liberty
     - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - Timing models of each level at SS (0.63 V, 100 C), TT (0.70 V, 25 C)
       and FF (0.77 V, 0 C)
   * - Netlist
     - ``LEVEL.v``
     - Final netlist of each level
   * - SPEF
     - ``LEVEL.spef``
     - Parasitics extracted from the final layout of each level
   * - SDC
     - ``LEVEL_func_ss.sdc`` to ``LEVEL_shift_ff.sdc``
     - Constraints of each level by mode and corner, with every port budget
       resolved against a reference register's clock pin. Those of the
       partitions hold their port budgets.
   * - SDC sources
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``, ``xtc_top_func_partitions.sdc``
     - The project's constraint files as written. The top's functional mode
       reads both of its files.
   * - Clock table
     - ``clock_table_slow.rst``, ``clock_table_fast.rst``,
       ``clock_table_slow.csv``, ``clock_table_fast.csv``
     - Insertion at each partition clock port and each memory clock pin, and
       the arrival spread across all flops, from flat extracted timing
   * - Manifest
     - ``MANIFEST.txt``
     - Size, checksum, writer and source database of every file, and the
       commit that the views were built from

The timing models are written from the final layout with its extracted
parasitics and propagated clocks, with a clock source latency of 0 and without
the ports' driving cells. Their clock-to-output arcs count from the clock pin
and include the block's own tree, so time the block with propagated clocks.
The constraint sources count the port budgets from the mean clock arrival of
the layout through the sign-off command's SDC library (``/opt/signoff/sdc.tcl``),
so use the resolved files, which name the register whose clock pin sits at that
mean arrival and need nothing else. The memory views of the kit have a single
corner, so any figure that depends on memory timing or power is an estimate.

Each clock pin of a timing model carries a minimum and a maximum clock tree
path: the earliest and the latest arrival, from the pin, at any register or
memory clock pin of the level, without OCV derate and without the driving cell
of the block's constraints. At the top they include the delay inside the
partitions, memory clock pins among them. The timer's own clock latency counts
register clock pins only, so ``make views`` widens each path to the memories'
clock pins (a slice's earliest sink is a memory's write clock) and, at the top,
to the partitions' sinks from the partitions' views (``flow/common/views_clock.tcl``).
``LEVEL_CORNER_clock_ports.csv`` gives, for each clock port, the latency
without and with the constraints' driving cell and what that cell adds.

The clock table gives late arrivals with the 5% late derate, from flat timing
of all levels together, and counts the driving cell on the top's clock ports.
``make check-liberty``, which ``make views`` runs, fails a model whose minimum
lies above its maximum at any corner, or whose SS or FF figures stray from the
clock table (derate taken out, and at the top the driving cell's share taken
out) by more than 10 ps for the maximum or 25 ps for the minimum. The
maximum is a late arrival in both; the 10 ps allow for the slew at the
partition clock pins, which a partition's model is written without. The
minimum is an early arrival in the model and a late one in the table; on
release 1.0 the two differ by up to 19.9 ps (the top's ``clk`` at SS), hence
25 ps. For a partition the table's figures are counted from the arrival at
each instance's clock pin. ``make check-liberty-fails`` swaps the two figures
of the top's SS model in a copy and shows that the check fails.

``make check-gds``, which ``make views`` runs last, reads the assembled GDS back
and checks its top cell, the four slices and the estimator with their layout,
the 13 memories and the die against the top's DEF. The kit has no layout for
its memories, so their cells are empty.

Pins
====

Signal pins are on M4 and M6 on the west and east edges and on M5 and M7 on
the south and north edges, with neighbouring pins on alternating layers. The
positions below run from the die's south-west corner, along the edge.

.. list-table::
   :header-rows: 1
   :widths: 12 44 20 24

   * - Edge
     - Ports
     - Layers
     - Position (um)
   * - South
     - ``dsp_data``, ``pass_in``, ``dsp_valid``, ``dsp_frame``, ``rst_n``
     - M5, M7
     - 85.8 to 298.5
   * - South
     - ``clk``
     - M5
     - 155.3
   * - North
     - ``dac_data``, ``pass_out``, ``dac_valid``
     - M5, M7
     - 92.6 to 299.6
   * - West
     - ``mon_data``, ``mon_phase``, ``mon_valid``
     - M4, M6
     - 57.2 to 84.1
   * - West
     - ``scan_en``, and bits 0 to 4, 10 to 21 and 34 to 41 of ``scan_in``
       and ``scan_out``
     - M4, M6
     - 17.5 to 54.6
   * - East
     - ``s_axi_*``, ``axi_rst_n``
     - M4, M6
     - 37.5 to 149.6
   * - East
     - ``axi_clk``
     - M4
     - 83.7
   * - East
     - Bits 5 to 9 and 22 to 33 of ``scan_in`` and ``scan_out``
     - M4, M6
     - 17.4 to 34.8

The LEF view gives each pin's exact shape. VDD and VSS are M9 straps across
the whole die (see Power).

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 48

   * - Clock
     - Pin
     - Period
     - Requirement
   * - ``clk``
     - Middle of the south edge
     - 941 ps
     - From the chip clock unit
   * - ``axi_clk``
     - East edge
     - 1882 ps
     - From the same clock unit, phase-aligned with ``clk`` at its pin, so that
       each rising edge falls on a rising edge of ``clk``

The block times the two clocks as synchronous 2:1 and has no synchronizer
between them. Any misalignment between the two pins must therefore stay well
within the hold uncertainty of 8 ps that the block is timed with. The block
balances both trees internally. In the clean run the core-clock flops of all
levels lie from 379.2 to 457.5 ps after the ``clk`` pin at the slow corner
(78.3 ps of skew) and from 229.2 to 294.8 ps at the fast corner, and the
``axi_clk`` flops from 418.8 to 423.2 ps at the slow corner. The clock tables
in the views (and ``runs/clock_table_slow.rst`` and ``runs/clock_table_fast.rst``)
give the insertion at each partition clock port and each memory clock pin.

In scan shift both pins run at 100 MHz. The block has no other clock.

I/O timing
==========

Port delays count from the mean clock arrival at the block's port registers, not
from the clock pin. The registers outside the block that send to and receive from
these ports are therefore taken to share the balanced arrival of the block's
port registers, 373 ps after the ``clk`` pin edge at the slow corner and
238 ps at the fast corner in the clean run (396 ps and 234 ps for ``axi_clk``).
The chip's clock tree must deliver that arrival to them.

.. list-table::
   :header-rows: 1
   :widths: 24 26 20 16 14

   * - Interface
     - Ports
     - Delay
     - Clock
     - Edge
   * - Transmit DSP
     - ``dsp_data``, ``dsp_valid``, ``dsp_frame``
     - 376 ps input
     - ``clk``
     - South
   * - DAC
     - ``dac_data``, ``dac_valid``
     - 423 ps output
     - ``clk``
     - North
   * - Receive pass-through
     - ``pass_in``, ``pass_out``
     - 470 ps input, 470 ps output
     - ``clk``
     - South, north
   * - Monitor capture
     - ``mon_data``, ``mon_phase``, ``mon_valid``
     - 518 ps input
     - ``clk``
     - West
   * - AXI4-Lite
     - ``s_axi_*``
     - 941 ps input and output
     - ``axi_clk``
     - East
   * - Scan, shift mode
     - ``scan_*``
     - 3 ns input and output
     - both
     - West, east

The block was closed with a minimum delay of 0 ps on every port. An input may
therefore change at the reference edge itself, and an output needs no hold time
outside the block. Each port is driven and loaded as a ``BUFx2_ASAP7_75t_R``
with 5 fF.

Partition budgets
=================

Each partition is timed on its own against budgets at its ports, counted from
the mean clock arrival of its own port registers. The maximum is the delay
outside the partition before its input register or after its output register.
The minimum is negative, because the top may launch up to 50 ps before the
partition's mean arrival at every corner, and flat timing loses another 6 ps
against a partition's own run. In shift
mode the scan ports get 3.3 ns outside. The budgets are in
``constraints/xtc_slice_func.sdc`` and ``constraints/xtc_estimator_func.sdc``
(and their ``_shift`` files), and the resolved views carry them.

The last two columns give the worst slack that flat timing of the whole block
finds through each group (setup at SS and hold at FF, ``func`` mode).

.. list-table::
   :header-rows: 1
   :widths: 20 26 8 11 13 11 11

   * - Partition, constraints
     - Ports
     - Direction
     - Maximum outside (ps)
     - Minimum outside (ps), SS / TT / FF
     - Flat setup slack at SS (ps)
     - Flat hold slack at FF (ps)
   * - ``xtc_estimator``, ``xtc_estimator_func.sdc``
     - Coefficients in (``coef_data``)
     - input
     - 300
     - -56 / -56 / -56
     - 47.1
     - 209.9
   * - ``xtc_estimator``, ``xtc_estimator_func.sdc``
     - Coefficient write (``coef_write``, ``coef_wdata``)
     - output
     - 300
     - -56 / -56 / -56
     - 488.5
     - 64.8
   * - ``xtc_estimator``, ``xtc_estimator_func.sdc``
     - Control (``ctl_*``)
     - input
     - 300
     - -56 / -56 / -56
     - 235.4
     - 104.0
   * - ``xtc_estimator``, ``xtc_estimator_func.sdc``
     - Monitor (``mon_*``)
     - input
     - 300
     - -56 / -56 / -56
     - 306.5
     - 81.6
   * - ``xtc_estimator``, ``xtc_estimator_func.sdc``
     - Pattern completions (``pat_done``)
     - input
     - 300
     - -56 / -56 / -56
     - 217.3
     - 123.6
   * - ``xtc_estimator``, ``xtc_estimator_func.sdc``
     - Pattern port out (``pat_valid`` to ``pat_data``)
     - output
     - 300
     - -56 / -56 / -56
     - 107.5
     - 100.6
   * - ``xtc_estimator``, ``xtc_estimator_func.sdc``
     - Reset (``rst_n``)
     - input
     - 300
     - -56 / -56 / -56
     - 3.3
     - 343.9
   * - ``xtc_estimator``, ``xtc_estimator_func.sdc``, ``xtc_estimator_shift.sdc``
     - Scan in (``scan_en``, ``scan_in``)
     - input
     - 300 (3,300 in shift)
     - -56 / -56 / -56
     - shift only
     - shift only
   * - ``xtc_estimator``, ``xtc_estimator_func.sdc``, ``xtc_estimator_shift.sdc``
     - Scan out (``scan_out``)
     - output
     - 300 (3,300 in shift)
     - -56 / -56 / -56
     - 45.6
     - 147.6
   * - ``xtc_estimator``, ``xtc_estimator_func.sdc``
     - Status (``sts_*``)
     - output
     - 300
     - -56 / -56 / -56
     - 455.4
     - 74.7
   * - ``xtc_estimator``, ``xtc_estimator_func.sdc``
     - Tap samples (``tap_data``, ``tap_group``, ``tap_phase``)
     - input
     - 300
     - -56 / -56 / -56
     - 206.8
     - 102.1
   * - ``xtc_estimator``, ``xtc_estimator_func.sdc``
     - Tap select (``tap_sel``)
     - output
     - 300
     - -56 / -56 / -56
     - 180.7
     - 84.1
   * - ``xtc_slice``, ``xtc_slice_func.sdc``
     - Coefficients (``coef_data``)
     - input
     - 300
     - -56 / -56 / -56
     - 136.2
     - 167.3
   * - ``xtc_slice``, ``xtc_slice_func.sdc``
     - Sample in (``in_data``, ``in_guard_*``, ``in_valid``, ``in_phase``)
     - input
     - 300
     - -56 / -56 / -56
     - 34.5
     - 83.4
   * - ``xtc_slice``, ``xtc_slice_func.sdc``
     - Sample out (``out_data``, ``out_valid``)
     - output
     - 300
     - -56 / -56 / -56
     - 370.6
     - 5.1
   * - ``xtc_slice``, ``xtc_slice_func.sdc``
     - Pattern port in (``pat_valid`` to ``pat_last``)
     - input
     - 300
     - -56 / -56 / -56
     - 121.4
     - 151.4
   * - ``xtc_slice``, ``xtc_slice_func.sdc``
     - Pattern status (``pat_busy``, ``pat_done``, ``pat_drop``)
     - output
     - 300
     - -56 / -56 / -56
     - 357.3
     - 59.2
   * - ``xtc_slice``, ``xtc_slice_func.sdc``
     - Reset (``rst_n``)
     - input
     - 300
     - -56 / -56 / -56
     - 89.5
     - 234.5
   * - ``xtc_slice``, ``xtc_slice_func.sdc``, ``xtc_slice_shift.sdc``
     - Scan in (``scan_en``, ``scan_in``)
     - input
     - 300 (3,300 in shift)
     - -56 / -56 / -56
     - shift only
     - shift only
   * - ``xtc_slice``, ``xtc_slice_func.sdc``, ``xtc_slice_shift.sdc``
     - Scan out (``scan_out``)
     - output
     - 300 (3,300 in shift)
     - -56 / -56 / -56
     - 14.4
     - 105.9

Every group meets its budget in flat timing, so no budget is contradicted
there. The tightest are the slice's sample outputs at FF (+5.1 ps of hold) and
the estimator's reset input at SS (+3.3 ps of setup). The scan inputs are timed
in shift mode only, because the top's functional mode cuts the paths into the
partitions' scan inputs. These figures come from ``make flat-timing`` of the
clean run (``make signoff`` at commit 3870ddf).

In release 1.2, flat timing finds the top's launch window into ``u_slice3``
at SS wider than the -56 ps budget allows (see the plan, Port budgets), while
hold through every port group still passes. Release 1.2 is therefore not
signed off.

Power
=====

The top's mesh on M8 and M9 assumes flip-chip bumps on a 50 um grid for each
rail, VSS half a pitch from VDD in both directions, each bump feeding the M9
straps under its 16 um pad. Eighteen bumps of each rail then land on the block.
M8 and M9 both carry a strap of each rail every 5.4 um, so each pad lies over
three straps of its rail, which gives 54 VDD and 51 VSS feed points. The static
drop limit of 3% per rail is split as 2.5% in the top and 0.5% in each
partition, and that split assumes those bumps. Fewer or more distant feeds can
exceed the top's share.

The drop analysis takes each memory at no less than 2.5 mW (128x64) or 3 mW
(256x64). Where the workload gives a memory less, the difference is added to it.

.. list-table::
   :header-rows: 1
   :widths: 22 22 18 18 20

   * - Level
     - Power (mW)
     - VDD drop
     - VSS drop
     - Limit
   * - ``xtc_slice``
     - 18.97
     - 0.29%
     - 0.32%
     - 0.5%
   * - ``xtc_estimator``
     - 27.42
     - 0.38%
     - 0.30%
     - 0.5%
   * - ``xtc_top``, partitions included
     - 121.33
     - 2.11%
     - 1.78%
     - 2.5%

Power is at TT on each level's workload. The top counts each partition at its
own run's power. The figures come from the clean run's ``signoff run`` of each
level (``make signoff`` at commit 3870ddf). The drops of a partition and the
top add, so the worst path from a bump to a cell loses at most 2.11% + 0.38%
of VDD, within the 3% of the requirements.

Resets
======

``rst_n`` resets the core domain and ``axi_rst_n`` the AXI domain. Both are
active low and synchronous, so drive each from a register on its own clock. You
can assert and release them in any order and each one alone, and one cycle of
its own clock is enough for either. The core reset is sampled and then stretched
inside the block by four ``clk`` cycles.

After power-up, follow this sequence.

1. Assert both resets with both clocks running.
2. Release them. The datapath takes words from the sixth ``clk`` edge that
   samples ``rst_n`` high, and the AXI port accepts a transfer once its ready
   signals rise.
3. Wait until ``STATUS.PAT_BUSY`` is clear. The slices clear their pattern
   memories first (xtc_top interface specification, Clear after reset), and
   until then the output's pattern term is not specified and pattern writes are
   refused.
4. Program ``PERIOD`` to the pattern period before you send frames, then clear
   ``STATUS.FRAME_MISALIGN``. After a core reset the period is 128 words.

A core reset alone also returns the coefficients to 0 and abandons a running
pass, while an AXI reset alone touches only the AXI slave. The pass-through runs
through both.

Monitor receiver
================

The monitor receiver must be programmed with the same pattern period and frame
origin as the transmit path. ``mon_phase`` then counts the sample phase within
the pattern period, from 0 to ``64P-1``, as the xtc_top interface specification
gives in its section Monitor stream and window.

Scan
====

The modes are ``func`` and ``shift``. In ``func`` mode ``scan_en`` must be 0. In
``shift`` mode ``scan_en`` is 1, both clocks run at 100 MHz and every clock gate
is open. Each chain holds flops of one clock domain, and each partition chain
has its own pair of pins. The chains invert along their length wherever a scan
flop's inverted output feeds the next one, so compare against the pattern that
the shift simulation expects, not the one shifted in.

.. list-table::
   :header-rows: 1
   :widths: 30 30 20 20

   * - ``scan_in`` and ``scan_out`` bits
     - Chains
     - Clock
     - Flops a chain
   * - 8 to 0
     - Top level
     - ``clk``
     - 343 or 344; in release 1.1 chain 8 holds 345
   * - 9
     - Top level
     - ``axi_clk``
     - 92
   * - 15 to 10, 21 to 16, 27 to 22, 33 to 28
     - ``u_slice0`` to ``u_slice3``
     - ``clk``
     - 265
   * - 41 to 34
     - ``u_estimator``
     - ``clk``
     - 289

The 42 chains hold 11,858 flops in release 1.0 and 11,859 in release 1.1. The
register file ECO of release 1.1 put its new flop (``pass_done_flag``) into
chain 8, after ``response_rdata[17]`` and before ``response_rdata[16]``. That
chain's end-to-end inversion changes with it (none in release 1.0, one in
release 1.1), so take each release's expected pattern from its own shift
simulation (``make scan-shift RELEASE=...``).

Latency
=======

A word on ``dsp_data`` reaches ``dac_data`` 8 ``clk`` cycles later, whatever
the data and the settings. The host aligns its transmit timing to this
latency. ``pass_out`` follows ``pass_in`` by 2 cycles.

What sign-off leaves unchecked
==============================

* DRC runs on sampled windows of each layout. The clean run drew three sets of
  109 of the top's 544 windows, three sets of 36 of the slice's 70 and three
  sets of 36 of the estimator's 112. An error outside the drawn windows would
  not be seen.
* The memories have typical-only timing views and no layout in the kit. Every
  timing figure that involves a memory pin, and the memories' power, are
  estimates.
* The drop analysis is static. Dynamic drop and current density (the kit
  gives no current limits) are not analysed.
* Power comes from a workload without cell delays, so glitch power is left out.
* No timing check relates a pattern memory's write clock to its read clock. A
  read clocked up to 70 ps after a write of the same word is assumed to return
  the old or the new word.

