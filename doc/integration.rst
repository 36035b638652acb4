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

``make views`` builds the views from the final databases of all levels and
writes them to ``build/views/``. In the file names ``LEVEL`` stands for
``xtc_top``, ``xtc_slice`` or ``xtc_estimator``.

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
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - Constraints of each level by mode. Those of the partitions hold their
       port budgets.

The clock table, which gives the insertion at each partition clock port and each
memory clock pin and the arrival spread across all flops, is handed over with the
views. The memory views of the kit have a single corner, so any figure that
depends on memory timing or power is an estimate.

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
balances both trees internally, to an insertion of about 450 ps at the slow
corner and at most 600 ps.

In scan shift both pins run at 100 MHz. The block has no other clock.

I/O timing
==========

Port delays count from the mean clock arrival at the block's port registers, not
from the clock pin. The registers outside the block that send to and receive from
these ports are therefore taken to share the balanced arrival of the block's
port registers, about 450 ps after the pin edge at the slow corner. The chip's
clock tree must deliver that arrival to them.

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

The earliest arrival of an input is the reference edge itself. Each port is
driven and loaded as a ``BUFx2_ASAP7_75t_R`` with 5 fF.

Power
=====

The top's mesh on M8 and M9 assumes flip-chip bumps on a 50 um grid for each
rail, VSS half a pitch from VDD in both directions, each bump feeding the M9
straps under its 16 um pad. Eighteen bumps of each rail then land on the block.
M8 and M9 both carry a strap of each rail every 5.4 um, so each pad lies over
three straps of its rail, which gives 54 VDD and 51 VSS feed points
(``scripts/bump_sources.tcl`` writes them from the top's database into the
sign-off configuration). The static drop limit of 3% per rail is split as
2.5% in the top and 0.5% in each partition, and that split assumes those bumps.
Fewer or more distant feeds can exceed the top's share.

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
   memories in 128 cycles, and until then the output's pattern term is not
   specified and pattern writes are refused.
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
is open. The 42 chains each hold at most 400 flops of one clock domain, and each
partition chain has its own pair of pins. The order of the chains on
``scan_in`` and ``scan_out`` is given in the xtc_top interface specification,
section Scan.

Latency
=======

A word on ``dsp_data`` reaches ``dac_data`` 8 ``clk`` cycles later, whatever
the data and the settings. The host aligns its transmit timing to this
latency. ``pass_out`` follows ``pass_in`` by 2 cycles.
