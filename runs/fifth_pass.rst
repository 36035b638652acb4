==========
Fifth pass
==========

The fifth pass reads the misses that the fourth pass left at the estimator
and the top, and fixes their causes in the flow: the ECO stage's repairs,
the place of port buffers, the slice's supply straps, the top's clock tree,
and two of the project's own scripts. The RTL is the frozen RTL of commit
1bf78f5. The memories have a typical-only timing view, so every timing
figure that involves a memory pin is an estimate.

What the fourth pass's results showed
=====================================

ECO repairs without wires on new nets
-------------------------------------

The ECO stage read the extracted parasitics of the routed level and then
repaired it. Its log warned ``EST-0027`` (no estimated parasitics) before
each repair: every net that a repair created or changed was timed with no
wire at all. In the estimator, the hold pass put a delay cell (``hold4847``,
HB4xp67) on the output net of ``u_pattern/pat_slice[1]``, which feeds a hold
path and the port ``pat_slice[1]``. The ECO read that cell's load at 4.9 fF
and the port path at 0 ps after its repairs; routed, the cell drove 14.1 fF
at 337 ps of slew, and the port path missed setup by 46.6 ps. In the top,
the ECO's repairs read -2.1 ps at SS on 2 endpoints, and its route left
-39.7 ps on 28.

A placement estimate under the extraction (``estimate_parasitics
-placement``, then ``read_spef``) gave new nets their wires, but the second
slew repair after the hold pass then stopped with ``RSZ-0074`` (a tree from
global routes that it could not build), 36 minutes into the estimator's ECO.
The ECO therefore keeps the extraction alone, with wider margins (slew and
capacitance 20%, setup 20 ps), and a new stage repairs what its route moves.

The patch stage
---------------

``flow/common/route_patch.tcl`` runs after the ECO on levels that have one.
It extracts the ECO's routed result with the sign-off rules, counts setup,
hold, slew and capacitance misses, and writes the database through when
there are none. Otherwise it repairs slew, capacitance and setup, repairs
hold below 5 ps, legalizes only new and resized cells, gives the changed
nets new global routes, and routes the level again along the kept guides.
Routing only the changed nets, with every other wire in place, failed: the
detailed router took up every net of the level and read 454,179 violations
in its first iteration against the old wires.

Probe on the estimator's fourth-pass ECO result (``5_route.odb`` of the ECO
of commit 05fe7bb, 4 threads):

- before: setup -44.2 ps at SS on 1 endpoint (sign-off read -46.6 ps), 8
  slew violations;
- repairs: ``hold4847`` resized to a BUFx2, two buffers added for slew;
- after its route (41 minutes, 0 violations after the router's iterations):
  setup, hold, slew and capacitance met at both corners.

Port buffers far from their ports
---------------------------------

The top's placement left the input buffer of ``scan_in[17]`` 143 um from its
port, and the port's wire gave the buffer's input 393 ps of slew at SS. The
estimator's output buffers stood up to 48 um from their ports. The ECO now
moves a port's only buffer beside its port when it stands more than 20 um
away (20 buffers in the estimator), before its repairs.

The top's drop at the slices' pins
----------------------------------

The sign-off drop analysis feeds each partition's current at the middle of
each of its supply pin shapes. A slice's VDD pins were nine M5 straps 0.12 um
wide and 137 um long, so each strap took 2.6 mA at its middle. The current
file of the fourth pass's top (``ir/VDD.current.csv``) shows 1.8 mA in the
1.04 um of strap between that point and the nearest stack from the top's M8
(4.0 ohm, about 7 mV), and 1.55 mA in that stack, whose vias have one column
of six cuts on a 0.12 um strap (V5 11.8, V6 and V7 8.2 ohm a cut: 4.7 ohm,
about 7 mV). The rest of the 25.4 mV fell in the M8 and M9 mesh. The slice's
straps are now 0.408 um wide, an odd multiple of the 24 nm track under the
deck's 0.48 um limit, so the stacks from the top take five columns, and the
strap's resistance drops by 3.4 times. The stacks down to the slice's rails
keep at most three columns, as before.

Flat timing of shift paths in functional mode
---------------------------------------------

The fourth pass's flat timing failed func slow setup by 277.4 ps at 62
endpoints; all but one of the worst were SI pins, that is shift paths timed
at the functional period. The top's SDC holds ``scan_en`` low only under
sign-off, and flat timing did not. Flat timing now holds it low in
functional mode, as sign-off's functional mode does.

Targets
-------

The hold buffer target is given for the block, like skew and insertion, so
``make targets`` now judges it on the cell area of the whole design: the
top's own cells and each partition's cells once for each instance. On the
fourth pass's final databases that is 6.16%; each level's own share is
printed as well (top 14.93%, slice 4.02%, estimator 7.14%). The channels are
measured on the top's placed database, where the band regions still stand:
8.10 to 8.37 um, against 12 um.

Slice
=====

The slice was rebuilt with 0.408 um straps (flow of commit c25f459) and
passed a full ``signoff run`` (SIGNOFF PASS, 27 checks passed): setup
+21.2 ps, hold +10.1 ps, power 16.51 mW, cell area 2,850.8 um2, drop 0.29%
(VDD) and 0.32% (VSS) against the partition's 0.5%.

ECO stage on this pass
======================

The estimator's ECO with the new margins stopped twice on the slew repair
after its hold pass (``RSZ-0074``: a tree from global routes that reached 1
of the 2 pins of ``u_gradient/g_kernel[0].g_dac[0].u_sum/_0604_``), at a
margin of 20%, at 10%, and with the routing stage's stored guides dropped.
That repair is gone from the ECO, the setup repair after it goes on to the
patch stage if it stops the same way, and the patch stage repairs slew on the
routed result.

Estimator
=========

The estimator's ECO on the flow of commit 0d614eb ended with setup and hold
met at both corners and no slew or capacitance miss in its own report (20
port buffers moved to their ports, 58 cells added, 3 resized), so its patch
stage found nothing to repair. The first finish of that result failed
sign-off's routing (thousands of corner-spacing, minimum-area and enclosure
violations), DRC and LVS, since the patch stage had written the database
after extracting it (commit e5ece5d copies it instead). The estimator
rebuilt from there passed a full ``signoff run`` (SIGNOFF PASS, 27 checks
passed): setup +43.4 ps at SS (the ``pat_slice[1]`` port path among them),
hold +15.5 ps, power 24.56 mW, cell area 3,987.2 um2, drop 0.38% (VDD) and
0.30% (VSS). The scan shift simulation passes on its final netlist (8 chains,
2,312 flops, longest 289), and on the slice's (6 chains of 265).

Top
===

The top was rebuilt from its floorplan on the two signed-off partitions
(flow of commit e5ece5d; 8 threads).

- Clock tree: ``u_reset_bridge/rst_sample_n`` moved from an upper net of the
  core tree (``clknet_4_10_0_clk_regs``) to the nearest leaf, 42.5 um away,
  the only flop that hung above the leaves. 197 leaves from 360.6 to
  513.0 ps at the placement estimate, 432.2 to 513.0 ps after 487 delay
  buffers; the partitions' flops and the AXI flops were brought to the top's
  core flops at 478.7 ps.
- Routing: 0 violations after detailed routing.
- ECO (23 minutes): before it, setup -75.9 ps at SS on 28 endpoints and hold
  -29.8 ps at SS and -8.6 ps at FF; 82 port buffers moved beside their ports,
  755 cells added (469 delay cells) and 128 resized. Its repairs left
  -30.9 ps on 3 scan outputs; after its route it read setup -111.3 ps at SS
  on 11 endpoints and hold -0.2 ps at SS and -0.4 ps at FF on one endpoint.
- Patch (30 minutes): before it, setup -78.2 ps at SS on 29 endpoints (worst
  ``u_slice1`` to ``scan_out[19]``), hold as above, 16 slew violations; it
  changed 224 cells, and after its route (0 violations) read setup -16.6 ps
  at SS on 3 endpoints, hold, slew and capacitance met.

One route of the top ran twice at once: the route of a stopped earlier run
(on the estimator's first, failed finish) was left running and wrote the
same log, so the second run's stage stopped on a missing log after it had
written its routed database. That database was finished by the flow's own
fill step, and the stage's record was written with the hash of its inputs,
so the ECO and patch stages went on from it.

Sign-off of the top
-------------------

``signoff run signoff/xtc_top.toml`` on that result: SIGNOFF FAIL, 23 checks
passed.

.. list-table:: Top sign-off, fourth and fifth pass
   :header-rows: 1

   * - Check
     - Fourth pass (flow of d7cd6e8)
     - Fifth pass (flow of e5ece5d)
   * - ir
     - VDD 3.63%, VSS 2.74%
     - VDD 1.84% (12.9 mV), VSS 1.56% (10.9 mV): passes
   * - electrical
     - 91 pins over 320 ps at SS
     - passes
   * - levels
     - estimator SIGNOFF OPEN
     - passes
   * - slack
     - setup -24.8 ps on 27 endpoints, output setup -39.8 ps
     - setup inside the top met; output setup -55.0 ps at SS on 8 of 978
       outputs (worst ``u_slice1/scan_out[1]`` to ``scan_out[17]``); hold
       -1.86 ps at FF on one SI pin (``scan_in[5]`` to
       ``u_input_stage/next_word[343]``)
   * - clocks
     - ``rst_sample_n`` 75.4 ps early, 151 ps of clock slew
     - reset bridge flop passes; 39 of 1,859 port registers over 47.05 ps
       at SS (worst ``u_monitor_stage/mon_data[36]``, 49.8 ps early)
   * - drc
     - passes (109 of 544 windows)
     - M4.W.3: 646 markers inside the slices (109 of 544 windows)
   * - power
     - 108.3 mW
     - 108.5 mW

The DRC markers lie on the vias that join the slice's memories' M4 supply
pins to its M5 straps (``VIA45_1_7_58_58``): with 0.408 um straps their M4
pad is 0.408 x 0.096 um, and 96 nm is an even multiple of the 24 nm minimum
width, which the deck forbids. The slice's own DRC ran on 36 of its 70
windows and did not meet them, so the slice's SIGNOFF PASS of this pass rests
on a sample that missed a real error; the slice needs that via fixed (at
most three columns, as its stacks to the rails have) and a new sign-off.

The top's port register skew and the 131.8 ps of skew in the clock table
have one cause: the top's routed tree came about 70 ps faster than the
placement estimate at which the tree script balanced the partitions and the
AXI tree against it (top leaves 432.2 to 513.0 ps estimated; routed top flops
349.5 to 441.9 ps, partition flops 412.9 to 481.3 ps). The output setup
misses are scan chains that leave the slices for the top's scan outputs,
timed in functional mode against half a cycle of output budget.

The project's scripts on the same routed views:

- ``make flat-timing``: func slow setup -26.2 ps on 4 scan outputs
  (``scan_out[16]`` to ``scan_out[19]``); func slow hold (+13.0 ps), func
  fast, shift slow and shift fast pass.
- the clock table (``runs/clock_table_slow.rst``,
  ``runs/clock_table_fast.rst``, generated): insertion 486.0 ps at slow,
  skew 131.8 ps at slow and 71.8 ps at fast, against 100 ps.
- ``make targets``: skew at slow fails; hold buffers 6.07% of the design's
  cell area (the top's own 14.45%, 3,360 buffers), SLVT 0%, utilization
  54.3% and 52.5%, channels 8.10 to 8.37 um pass.
- ``make scan-shift-xtc_top``: 42 chains, 11,858 flops, longest 344, pass.
- ``make targets-fails`` and ``make flat-timing-fails`` (after ``make
  placed-views``): every bad input fails as it should, the new unrouted-slice
  case of the targets among them, with the scripts of this pass.

What is left
============

- The slice's memory supply vias: commit 259289d holds them to three
  columns (a 24 nm M4 pad in a floorplan trial); the slice and then the top
  need a new build and sign-off, with DRC on more of the slice's windows
  (``--seed``).
- The top's tree: it was balanced at the placement estimate, and routed it
  came about 70 ps faster, which leaves port register skew and 131.8 ps of
  skew across all core-clock flops. The estimate of the top's clock wires,
  or a balance on the routed tree, decides the next build.
- Scan outputs in functional mode: the chains that leave the slices reach
  the top's ``scan_out`` ports over long wires, against half a cycle of
  output budget; their last flops and buffers, or the budget that the
  integration notes give these pins, decide the next build.
- One hold miss of 1.86 ps at FF on an SI pin after the patch stage, whose
  hold pass repairs only below 5 ps on the placement estimate of new nets.

Slice with the via fixed
========================

The slice rebuilt on commit 259289d (memory supply vias held to three
columns) has no seven-column via left: its final database holds only
``VIA45_1_3_58_58`` between M4 and M5, with a 0.162 x 0.024 um M4 pad. Its
full ``signoff run`` is SIGNOFF PASS (27 checks), with the same timing and
drop as before (setup +21.2 ps, hold +10.1 ps, 16.51 mW, 0.29%/0.32%), and a
second DRC draw (``--only drc --seed 2``, 36 other windows of 70) passes.
The top has not been rebuilt on this slice, so its DRC result above stands
until it is.
