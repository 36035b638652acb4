=================================
Pescara-XTC implementation plan
=================================

Pescara-XTC cancels clock feedthrough and sub-DAC crosstalk in one
analog-multiplexer DAC channel. It is built on ASAP7 at 1.0625 GHz (941 ps) as
one top level, ``xtc_top``, that contains four hardened canceller slices and one
hardened estimator. What is seen at the ports and registers is specified in the
xtc_top interface specification.

Design
======

Levels
------

.. list-table::
   :header-rows: 1
   :widths: 16 16 22 14 12 20

   * - Level
     - Module
     - Instances
     - Placed cells
     - First plan
     - Memories
   * - Top
     - ``xtc_top``
     - 1
     - 16,412 of its own
     - 10,000
     - none
   * - Canceller slice
     - ``xtc_slice``
     - ``u_slice0`` to ``u_slice3``
     - 22,041
     - 20,000
     - 2 x ``fakeregfile_128x64``
   * - Estimator
     - ``xtc_estimator``
     - ``u_estimator``
     - 31,617
     - 19,000
     - 4 x ``fakeregfile_128x64``, 1 x ``fakeram_256x64``
   * - Design
     -
     -
     - 136,193
     - about 109,000
     - 13

The placed cells are release 1.0's final databases (standard cells without
fill and tap cells), with ``KERNELS`` = 1, the bottom of its range. A
derivative should start from them rather than from the first plan. The
differences have these causes:

* The estimator's datapath (the eight-sample LMS walk, the gradient and the
  regressor products) synthesized to about 27,000 cells, against 19,000
  planned. Its clock tree, hold buffers for the memory inputs (7.13% of its
  cell area) and repair bring it to 31,617.
* The slice synthesized to 20,436 cells. Scan, the clock tree and hold and
  repair buffers (3.95% of its area in hold buffers) add about 1,600.
* The top's own logic is close to the plan, but its input-port registers take
  data with a minimum input delay of 0 ps at their mean clock arrival, so it
  carries 3,285 hold buffers (14.24% of its cell area). The delay chains that
  balance its clock leaves to the partitions' flops and the port buffers make
  up most of the rest.

The partitions are instantiated without parameter overrides. The number of
Volterra kernels per sample (``KERNELS`` in the design package ``xtc_pkg``) is
1. It was planned at 2 and was set to 1 from the first synthesis, because the
slice came out at 38,383 cells with 2 kernels and at 21,497 with 1. The
throughput does not depend on it. The first synthesis is recorded under the
runs. The level names are also the names of the sign-off configurations.

The top contains these units.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Instance
     - Contents
   * - ``u_input_stage``
     - T1 and T2, the cycle phase, the guard samples and the tap selection
   * - ``u_output_stage``
     - T3
   * - ``u_pass_through``
     - The two pass-through registers P1 and P2
   * - ``u_monitor_stage``
     - The monitor input register
   * - ``u_bus_stops``
     - Pipeline stops of the pattern, coefficient, control and tap buses
   * - ``u_register_file``
     - Configuration and status registers, on ``clk``
   * - ``u_axi_slave``
     - AXI4-Lite slave, on ``axi_clk``
   * - ``u_reset_bridge``
     - Reset stretch and the crossing of each reset into the other domain

Memories and clock gates are used only through their wrappers
(``xtc_pattern_ram``, ``xtc_accum_ram``, ``xtc_regressor_ram``,
``xtc_clock_gate``). The kit has no usable simulation model of the memories, so
the project keeps its own, with the pins of the LEF views. A read and a write of
one address in the same cycle return the old word. The pattern memories' write
clock comes up to 70 ps before their read clock, so a read that meets a write of
its word gets the new word in the model. A memory used in their place must
return the old or the new word to such a read.

Pipeline
--------

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Stage
     - Place
     - Register
   * - T1
     - Top, south band
     - ``dsp_data`` (zeroed when not valid), ``dsp_valid``, ``dsp_frame``,
       cycle phase
   * - T2
     - Top, south band
     - Word ``t`` with its guard samples from words ``t-1`` and ``t+1``
   * - S1
     - Slice
     - Input register
   * - S2
     - Slice
     - Kernel products of the neighbor samples, rounded to 9 bits
   * - S3
     - Slice
     - Coefficient products, and the pattern read address to both memories
   * - S4
     - Slice
     - Volterra sum subtracted from the sample
   * - S5
     - Slice
     - Pattern term subtracted from the memory read data, saturated
   * - T3
     - Top, north band
     - ``dac_data``, ``dac_valid``

The latency from ``dsp_data`` to ``dac_data`` is 8 cycles against the limit of
9. The right guard of slice 3 is sample 0 of the next word, which is why T2 holds
word ``t`` while T1 holds word ``t+1``. Each kernel product is rounded to 9 bits
before the coefficient multiply, so that both multipliers are about 8 by 8 bits.
The coefficient products may stay in carry-save form for S4 to add. If placed
timing still shows a multiplier over one cycle, the pattern read moves one stage
earlier and S4 and S5 merge into one stage (memory read data, a 3:2 compressor
row, a 12-bit adder and the saturation, about 600 ps). That pays for the extra
multiplier stage and keeps the latency at 8.

Two paths next to the memories have a cycle budget of their own. The memory's
Liberty view gives 218 ps from clock to read data and 50 ps of setup and hold on
each input, at a single corner, so the figures below are estimates.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Path
     - Fixed part of the 941 ps
     - Left for logic
   * - Pattern read to S5
     - 218 ps read, 28 ps uncertainty
     - about 695 ps, less the S5 setup
   * - Accumulate (estimator)
     - about 90 ps register output, 50 ps memory setup, 28 ps uncertainty
     - about 770 ps for the bypass mux and the 32-bit adder

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 14 30 16 40

   * - Clock
     - Port
     - Period
     - Relation
   * - ``clk``
     - ``clk``, middle of the south edge
     - 941 ps
     - From the chip clock unit
   * - ``axi_clk``
     - ``axi_clk``, east edge
     - 1882 ps
     - Synchronous 2:1 with ``clk``, rising edges aligned at the pins

The two clocks are timed together, so there is no synchronizer. A request from
the AXI domain reaches the core as a toggle and becomes a single-cycle pulse
there, and a core signal read by the AXI domain is held for at least two ``clk``
cycles. Each reset is registered into the other domain, and the core reset is
stretched by four ``clk`` cycles after its sampling register, so that the AXI
domain always sees it.

The modes are ``func`` and ``shift``. In ``shift`` both clock ports run at
100 MHz, ``scan_en`` is 1 and every clock gate is open through its test enable.
Full scan uses the ``SDFH`` flops of the kit, which have no reset pin, so all
resets are synchronous. A chain holds flops of one clock domain only and at most
400 flops. Each level declares its chains in its RTL, and each partition chain
has its own pair of top-level pins.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Level
     - Chains
     - Flops at 360 a chain
   * - ``xtc_slice``
     - 6
     - 2,160
   * - ``xtc_estimator``
     - 8
     - 2,880
   * - ``xtc_top``, ``clk``
     - 9
     - 3,240
   * - ``xtc_top``, ``axi_clk``
     - 1
     - 360

A chain of 360 flops keeps 10% headroom under the limit of 400. The top therefore
has 42 scan inputs and 42 scan outputs. The chain counts follow the planned
cells, and the first synthesis confirms them against the flop count of each
level.

Floorplan
=========

The die is 310.7 x 162.5 um, about 2 to 1. The partitions stand in one row between a south
band and a north band, in data flow order from west to east: the estimator next
to the monitor pins, then slices 0 to 3. Each slice stands directly above its
128 input lanes and below its 128 output lanes.

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Region
     - Size (um)
     - Contents
   * - South band
     - 311 x 15.1
     - T1, T2, P1, tap selection, clock root
   * - North band
     - 311 x 10.3
     - T3, P2, bus pipeline stops
   * - West band
     - 6 x 137
     - Monitor input register, scan pins
   * - East band
     - 12 x 137
     - AXI slave, register file, ``axi_clk`` root, scan pins
   * - Estimator
     - 78 x 137
     - Accumulator memories near the monitor side
   * - Slice
     - 45.5 x 137 each
     - Both memories stacked against the east edge from 67 to 135 um,
       pins facing west, S5 beside them
   * - Channels
     - 8.0 to 8.4 wide
     - Four plain channels between the partitions

The widths add up as 6 + 78 + 4 x 45.5 + 4 x 8.2 + 12 = 311 um and the heights
as 15.1 + 137.2 + 10.3 = 162.5 um. The channels stay below the limit of 12 um.
The bands were first 10.8 and 8.1 um tall. The tap bus runs west along the
south band to the estimator, so some 200 wires cross the band beside the
estimator's east edge, where they filled the M4 tracks of a 10.8 um band and
detailed routing did not converge. The south band therefore grew by two
partition steps of 2.16 um, and the north band, whose M4 was 80% to 95% used,
by one.
The partition height of 137 um was chosen from the partitions' placed areas so
that the die comes to 2 to 1.

Pins and layers
---------------

.. list-table::
   :header-rows: 1
   :widths: 10 60 12 18

   * - Edge
     - Pins
     - Count
     - Layers
   * - South
     - ``clk``, ``rst_n``, ``dsp_data``, ``dsp_valid``, ``dsp_frame``,
       ``pass_in``
     - 900
     - M5, M7
   * - North
     - ``dac_data``, ``dac_valid``, ``pass_out``
     - 897
     - M5, M7
   * - West
     - ``mon_data``, ``mon_phase``, ``mon_valid``, scan pins
     - 54 and scan
     - M4, M6
   * - East
     - ``axi_clk``, ``axi_rst_n``, ``s_axi_*``, scan pins
     - 108 and scan
     - M4, M6

The DSP and DAC lanes of each slice sit directly below and above it, with the
pass-through bits between the lane groups. The south edge offers 5,937 tracks on
M5 (48 nm pitch) and 4,453 on M7 (64 nm pitch), so its 900 pins take under a
tenth of them. The P1 to P2 wires run on M7 over the partitions and have a whole
cycle for about 130 um.

Partition ports use the same names at every instance. The slice has ``in_*`` on
its south edge (152 pins), ``out_*`` on its north edge (129 pins), and
``pat_*``, ``coef_*``, ``scan_*`` and ``rst_n`` on its west edge (133 pins). The
estimator has ``mon_*`` on its west edge, ``tap_*`` on its south edge, and
``pat_*``, ``coef_*``, ``ctl_*`` and ``sts_*`` on its north and east edges. The
clock port of each partition is at the middle of its south edge. Partitions route
on M1 to M5 and the top on M1 to M7. M8 and M9 carry the top's power.

Memories
--------

The memory pins are all on one edge of the LEF view, on M4. In a slice the two
pattern memories (8.36 x 33.6 um each) are stacked against the east edge from
67 to 135 um, unmirrored, so that their pins face west toward S5. The upper
half of the slice alone (68 um) just holds the 67.2 um stack, and the pattern
port's pins on the west edge start level with it. In the estimator the four accumulator memories sit
near the west edge, where the monitor stream enters, and each memory keeps its
pin edge toward the standard cells.

Sizes and margins
=================

Partition outlines
------------------

Each partition's area follows from its planned cells at about 0.11 um2 a cell
and its memories, at the starting utilization. Utilization here is standard-cell
plus memory area over core area, on the placed database before the clock tree and
repair. The planned height was 120 um, and the width is rounded up.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Item
     - Slice
     - Estimator
   * - Planned cells
     - 20,000
     - 19,000
   * - Cell area (um2)
     - 2,200
     - 2,090
   * - Memory area (um2)
     - 562 (2 x 280.9)
     - 1,826 (4 x 280.9 + 702.2)
   * - Cells and memories (um2)
     - 2,762
     - 3,916
   * - Starting utilization
     - 54%
     - 52%
   * - Core area needed (um2)
     - 5,115
     - 7,531
   * - Width at 120 um
     - 42.6, so 43
     - 62.8, so 63
   * - Utilization of the outline
     - 53.5%
     - 51.8%

The first synthesis replaced the planned cell counts. With ``KERNELS`` = 1 the
slice maps to 20,436 cells and the estimator to about 27,000, at about 0.13 um2
a cell, so both partitions grew in width at the same height. The cores were
then sized on the placed databases to land at the starting utilization.

.. list-table:: Outlines after the first placement
   :header-rows: 1
   :widths: 46 27 27

   * - Item
     - Slice
     - Estimator
   * - Cells and memories, placed (um2)
     - 3,282
     - 5,487
   * - Core (um)
     - 50.4 x 119.9
     - 87.3 x 119.9
   * - Utilization, placed
     - 54%
     - 52%

At 120 um the die grew to 345 x 140 um with the same bands and 8 um channels,
about 2.5 to 1. The partitions were therefore made 137 um tall at the same
areas, which brings the die to 310.7 x 156.1 um (1.99 to 1).

.. list-table:: Outlines at RTL freeze
   :header-rows: 1
   :widths: 46 27 27

   * - Item
     - Slice
     - Estimator
   * - Core (um)
     - 44.4 x 136.1
     - 77.0 x 136.1
   * - Die (um)
     - 45.468 x 137.16
     - 78.03 x 137.16
   * - Utilization, placed
     - 54%
     - 52%

Hold buffers and SLVT cells
---------------------------

Each memory input needs 50 ps of hold, and the hold buffers come at repair, in
the free area that the starting utilization leaves. The plan allows up to five
buffers (``BUFx2``, 0.073 um2) on each memory input net that switches. The
pattern memories' read enables and write masks are tied, so a slice has 158 such
nets. The estimator's accumulators drive their write masks with two nets each.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Item
     - Slice
     - Estimator
   * - Switching memory input nets
     - 158
     - 402
   * - Hold buffers at five a net
     - 790
     - 2,010
   * - Buffer area (um2)
     - 58
     - 147
   * - Share of cell area
     - 2.6%
     - 7.0%

The requirements set the hold buffers under 10% of the cell area of the block.
The target is judged on the cell area of the whole design, which counts the
top's own cells and each partition's cells once for every instance, because
that is the area the block takes. Each level's own share is printed beside it.
The partitions are sized to stay under 10% on their own. The estimator has the
least room, because its inputs also need hold buffers for the port budgets
below. The partition fixes the hold of its inputs itself, and the top fixes
hold in its bands. The top's own share is higher (14.24% in the clean
run), because its input-port registers take data from the pins with a minimum
input delay of 0 ps at their mean clock arrival, and most of its 3,285 hold
buffers sit on those inputs. The README lists this share as a weakness. SLVT
cells are used where timing needs them, up to 28% of the cells at each level.

Top level
---------

The top's 10,000 cells take about 1,100 um2 of the 11,130 um2 outside the
partitions. The south band holds about 1,430 flops (T1, T2 and P1), which take
520 um2 of ``SDFH`` flops, under a fifth of the band. The north band holds about
900 flops (T3 and P2) in 330 um2, also under a fifth.

Clock plan
==========

The top tree starts at the ``clk`` pin and runs along the south band, with spines
up the channels to the north band. Every core-clock sink, whether a top flop, a
partition flop or a memory clock pin, is balanced to one common target at the
slow corner. Inside each partition the memory clock pins hang on the register
tree rather than on a separate memory tree, so that the pattern read paths see no
skew between the memory and the S5 flops.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Item
     - Plan (slow corner)
     - Limit
   * - Common insertion target, every core-clock sink
     - about 450 ps, within 40 ps
     -
   * - Boundary registers (T2, T3, S1, S5, bus stops, first registers inside
       each partition)
     - within 25 ps of the target
     -
   * - Partition insertion, clock port to sinks
     - 250 ps
     -
   * - Arrival at each partition clock port
     - about 200 ps
     -
   * - ``axi_clk`` sinks
     - same target, within 40 ps
     -
   * - Insertion, pin to any sink
     - at most 490 ps
     - 600 ps
   * - Spread across all core-clock flops of both levels
     - at most 80 ps
     - 100 ps

The target is the partition insertion plus the top's route from the pin to the
farthest partition clock port, and the other sinks are delayed to meet it. The
top delivers each partition clock port early by that partition's insertion.
A sink window of 40 ps gives a spread of at most 80 ps against the limit of 100
ps, and the target plus its window stays 110 ps below the insertion limit. The
``axi_clk`` tree has a matched delay at its root. Without it, its flops would
arrive about 80 ps after the pin against core capture at about 450 ps, and the
same-edge hold checks between the domains would leave about 290 ps of hold to
fix with buffers.

The memory clock gates are the exception inside the partitions. A gate that
drives only memory clock pins is taken off before the tree is built, upsized to
``ICGx4`` beside the memory pins and hung some levels above its nearest leaf,
so that the memory clock comes early and the memory inputs meet their 50 ps of
hold with fewer buffers. In a slice the write gates hang three levels up, on
the root buffer's net, because only the write port is gated and the write
paths are short. In the estimator each gate clocks both ports of its memory,
and the read-modify-write path back to the write port allows two levels. The
read clocks of the pattern memories stay on register leaves, as planned.

At the top, the tree builder drives each partition clock port early by the
clock tree delay that the partition's timing view gives. After the tree the
clock script compares each partition's flops and the ``axi_clk`` flops with
the mean latency of the top's core flops, and puts ``BUFx4`` chains in front
of any that come early.

The stages after the tree move it again: the ECO stage splits and upsizes
clock drivers on routed slew, and the ECO and patch stages route every wire
once more. A last clock stage at the top therefore reads the finished wires
by extraction, puts ``BUFx4`` chains in front of each leaf of the top's tree
that lies more than 60 ps before the partitions' latest flop (as their views
place it), and routes only the nets that it changes.

The clock table, taken from flat extracted timing, lists the insertion at each
partition clock port, each memory clock pin and the ``axi_clk`` sinks, and the
arrival spread across all flops.

Port budgets
============

Both partitions are built against the same port budgets in ``func`` mode. The
delays count from the mean clock arrival at the partition's own port registers,
so they stay correct while the trees change.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Ports
     - Delay
     - Slow corner
     - Fast corner
   * - Inputs
     - ``-max``
     - 300 ps
     - 300 ps
   * - Inputs
     - ``-min``
     - -56 ps
     - -56 ps
   * - Outputs
     - ``-max``
     - 300 ps
     - 300 ps
   * - Outputs
     - ``-min``
     - -56 ps
     - -56 ps

The top launches each partition input from a register beside the partition edge.
Its delay is the 25 ps boundary window, a clock-to-output of about 90 ps for an
``SDFH`` flop at the slow corner, one buffer of about 40 ps and a few microns of
wire, about 160 ps in all. The budget of 300 ps keeps about 140 ps of margin on
that and leaves the partition 641 ps, or 613 ps after the setup uncertainty, for
a port register and a few gates. Outputs are captured by a register beside the
edge in the same way.

The hold budget follows from the clock windows. The boundary registers on both
sides are within 25 ps of the target, so the top can launch up to 50 ps before
the partition registers' mean arrival at the slow corner. Flat timing loses
another 6 ps against a run of the partition alone. The window does not shrink
at the fast corner. The built tree's insertion there is about 0.64 of the slow
corner's, but its spread is not: the top's own flops spread over 62.1 ps at FF
against 42.9 ps at SS in the clean run. The budget is therefore -56 ps at every
corner, in the flow and at sign-off. Flat timing measures, at SS and FF, how
far before a partition's port-register mean the top launches into it and how
far after it the top captures from it, and fails where either exceeds 50 ps.
At FF the built windows stay within it (36.4 ps at the widest in release 1.2).
At SS the top launches into ``u_slice3`` up to 61.5 ps before its port
registers' mean, which needs -68 ps. A partition closed again against -56 ps
can therefore pass its own sign-off and miss hold first in flat timing at SS.

Power
=====

Each partition has M1 and M2 rails and M5 straps, with its power pins on M5. The
top adds a mesh on M8 and M9, with via stacks down to the partitions' M5 straps.
The mesh is fed from flip-chip bumps on a 50 um grid for each rail, and each bump
feeds the M9 straps under its pad. Eighteen bumps of each rail land on the die.

The static drop of 3% per rail is split between the levels, because their
drops add. Each partition takes 0.5% inside itself and the top takes 2.5%, which
are 3.5 mV and 17.5 mV of a 0.7 V supply.

Memory power and clock gating
-----------------------------

The memories' Liberty gives each clock pin 1.345 pJ an edge, about 2.9 mW at
1.0625 GHz. The requirements assume 2.5 mW for a whole 128x64 memory and 3 mW for
the 256x64. Free-running, the 25 memory clock pins would take about 72 mW, which
is 1.5 W/mm2 over the 0.048 mm2 die before any flop. The clocks are therefore
gated.

* In a slice, each pattern memory's write clock is gated by its write enable.
  The read clock runs, since the datapath reads every cycle.
* In the estimator, the clocks of all five memories are gated off while no pass
  runs.

In ordinary traffic only the 8 pattern read clocks run, about 23 mW. Power is
measured at the first placement, and the grid is sized from that figure. In the
power analysis each memory counts at least the requirements' figure, and the
difference is added only where the Liberty figure of the workload is lower.

RTL freeze
==========

The RTL is frozen at commit 1bf78f5, the RTL from which every level of the
first full pass was synthesized, placed, routed and signed off. The outlines
in the table "Outlines at RTL freeze" and ``KERNELS`` = 1 are fixed with it,
and coverage is part of every sign-off run from here on (90% of lines and
branches). A later RTL change needs a reason from a report, a review or a
failing test.
