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
