# Pescara-XTC

Pescara-XTC removes clock feedthrough and sub-DAC crosstalk from the sample
stream of one analog-multiplexer DAC channel. Each core cycle it takes a word of
64 signed 8-bit samples, subtracts a periodic feedthrough term read from a
pattern memory and a data-coupled Volterra term, saturates the result and hands
it to the DAC eight cycles later. An estimator averages the monitor receiver's
capture stream and adapts the pattern and the Volterra coefficients. The block
is built on ASAP7 at 1.0625 GHz (941 ps) as a top level `xtc_top` with four
hardened canceller slices (`xtc_slice`) and one hardened estimator
(`xtc_estimator`), 13 SRAM macros in all.

<img src="runs/layout_top.png" alt="xtc_top after routing" width="600">

The routed `xtc_top` of release 1.2 (`make picture`): the estimator (west)
and the four slices as blue blocks, and the top's own cells in the bands and
channels.

## Status

**Release 1.2 is not signed off.** Flat timing, one of the sign-off scripts,
fails its partition window check at SS, so `make flat-timing` and
`make signoff` fail. The miss stands in `signoff/pending` under `flat-timing`.
Every level gives SIGNOFF PASS, and the project's other scripts pass. Every
level was built again from an empty build folder (`runs/release_1_2.rst`).

- `xtc_slice` and `xtc_estimator`: SIGNOFF PASS (28 checks each) at commit
  7cc95f4, with the clean run's slack (+21.2 / +10.1 ps and +36.4 / +16.9 ps),
  now against port budgets of -56 ps at every corner. Their release bars pass
  (29 checks).
- `xtc_top`: SIGNOFF PASS (29 checks) at commit 84b6255, with setup +18.9 ps
  at SS and hold +11.7 ps, after the fix stage (`flow/xtc_top/fix.tcl`). Its
  first sign-off, on the clock stage's database, missed setup at SS by 3.0 ps
  on `pass_in[376]` and 3.9 ps on `scan_out[20]`.
- Flat timing passes setup (+21.2 ps at SS) and hold (+10.8 ps at FF) in
  `func` and `shift` mode, and fails its partition window check at SS. The
  top launches into `u_slice3` up to 61.5 ps and into `u_estimator` up to
  50.7 ps before their port registers' mean, against the 50 ps that the
  -56 ps budget allows, so the budget needed is -68 ps. At FF the widest
  window is 36.4 ps, so -43 ps is needed and the budget holds.
- The project's other scripts pass on release 1.2: scan shift through all 42
  chains (11,859 flops), the four-state simulation, the targets (26 items:
  insertion 459.4 ps, skew 78.2 ps at SS and 63.0 ps at FF, hold buffers
  6.06% of the design), the model's self-checks and the `pass_done` probe.

The top's release bars pass (`signoff run --release`, 30 checks) and so does
its DRC draw 2 (`--seed 2`), both at 84b6255. `make views` wrote release
1.2's hand-off views to `build/views/1.2` at 13c56e1, and `make check-gds`
(11 checks) and `make check-liberty` pass on them; the partitions' resolved
constraints carry the -56 ps budgets. DRC draw 3 (`--seed 3`) passes as well.
Releases 1.0 and 1.1 stay signed off as described below.

## Targets and results

Figures come from the release 1.2 build of `runs/release_1_2.rst` (sign-off
of the partitions at commit 7cc95f4 and of the top at 84b6255), except where a row names the clean run of
release 1.0. Figures that involve a memory pin rest on the memories'
typical-only views and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 64 samples a cycle | 64 | top bench `workload`, `signoff run signoff/xtc_top.toml` |
| latency, `dsp_data` to `dac_data` | at most 9 cycles | 8 | same run |
| setup at SS, 5% OCV, 28 ps uncertainty | slack >= 0 | slice +21.2 ps, estimator +36.4 ps, top +18.9 ps; flat +21.2 ps | `signoff run` of each level; `make flat-timing` |
| hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | slice +10.1 ps, estimator +16.9 ps, top +11.7 ps; flat +10.8 ps at FF | same runs |
| partition budgets | hold fixed by each partition against the top's launch window | -56 ps at every corner; met at FF, missed at SS (see Status) | `make flat-timing`, `windows.csv` |
| insertion delay, pin to any sink | at most 600 ps | 459.4 ps at SS | `make targets` |
| skew across all core-clock flops | at most 100 ps | 78.2 ps at SS, 63.0 ps at FF | `make targets` |
| hold buffers | under 10% of cell area | 6.06% of the design (top's own cells 14.44%, slice 3.95%, estimator 7.13%) | `make targets` |
| SLVT cells | at most 28% | 0% at every level | `make targets` |
| starting utilization | slice 54%, estimator 52% | slice 54.4%, estimator 52.5% | `make targets` |
| channels between partitions | at most 12 um | 8.37 um at the widest | `make targets` |
| static IR drop | at most 3% per rail (0.5% a partition, 2.5% top) | slice 0.29%/0.32%, estimator 0.38%/0.30%, top 2.11%/1.78% (VDD/VSS) | `signoff run` `ir` of each level |
| power (TT, workload) | | slice 18.97 mW, estimator 27.42 mW, top 121.38 mW with its partitions | `signoff run` `power` of each level |
| die outline | about 2 to 1; slice at most 6,300 um2, estimator 10,810 um2, top 51,000 um2 | top 310.662 x 162.54 um (1.91 to 1, 50,495 um2), slice 6,236 um2, estimator 10,703 um2 | `signoff run` `goals` of each level |
| cells | about 109,000 placed cells, 13 memories | 136,278 placed standard cells (top 16,497, slice 22,041 each, estimator 31,617) and 13 memories | `make targets` |
| mutants | 26 of 30 over all modules, 14 of 20 in control logic | top 27 and 19, slice (own bench) 29 and 19, estimator 27 and 20 (clean run) | `signoff run` `mutants` of each level |
| coverage | 90% of lines and branches | top 100% / 100%, slice 100% / 100%, estimator 100% / 100% | `signoff run` `coverage` of each level |

## Open items and weaknesses

- The top's last two setup misses were closed by cells named in the fix
  stage, not by a repair that the clock stage finds itself. The clock stage
  times with the flow's reference register and read both paths as met.
- The partitions' port budget of -56 ps holds the built launch window at FF
  but not at SS (see Status). A partition closed again against -56 ps can
  therefore meet its own sign-off and miss hold first in flat timing at SS.
  As built, flat hold at SS passes with +17.9 ps. The windows were not
  measured at TT.
- ID still reads release 0x02, so software cannot tell release 1.2's AXI
  slave from release 1.1's.
- `reset_meets_axi` does not cover a request accepted at the very edge at
  which the core reset reaches the slave, an answer held across the reset by
  back-pressure, or how soon ready rises after the reset.
- DRC samples windows at every level: three draws of 109 of the top's 544
  windows in release 1.2, and three of 36 windows of each partition (70 in
  the slice, 112 in the estimator) in the clean run. An error outside the
  drawn windows would not be seen.
- The memories have typical-only timing views and no layout, so every figure
  that involves a memory pin, and the memories' power, is an estimate.
- The top's own cells are 14.44% hold buffers, against the 10% that the design
  as a whole meets (6.06%). Its input-port registers take data with a minimum
  input delay of 0 ps at their mean clock arrival, and most of its 3,347 hold
  buffers sit on those inputs.
- The design has 136,277 placed standard cells against the requirements'
  109,000 or so. The estimator is 55% over its planned cell count (its 8-sample
  LMS walk), and the top's hold buffers add about 3,300 cells.
- The estimator's ECO route came out different from the sixth pass's from an
  identical routed database and identical repairs (setup +36.4 ps against
  +43.4 ps). The cause was not found. The release 1.2 build repeated the
  clean run's result.
- A clear in the very cycle in which a pass ends (set wins) is judged only by
  `make probe`. The sign-off bench cannot reach inside the design.
- The Liberty check allows 25 ps on the minimum clock tree delay, and
  `flow/common/views_clock.tcl` repeats the Liberty reading of the timing
  model procedures.
- At most two detailed routers of the top may run side by side (about 16 GB
  each).
- `flow/xtc_top/fix.tcl` repeats the clock stage's route, fill and write
  steps. Moving them into `flow/common/eco_procs.tcl` would rerun every ECO,
  patch and clock stage, since that file is an input of each.
- Two of the slice's 30 drawn mutants survive its own bench: a stuck test
  enable on a memory write gate and a stuck condition on the update register's
  reload. Each changes only an idle memory's pins, which its ports cannot
  observe.

## Release 1.2

Release 1.2 is a new layout of every level, built from an empty build folder
(`runs/release_1_2.rst`). The partitions were signed off at commit 7cc95f4 and
the top at 84b6255, after a fix stage that swaps one hold buffer on
`pass_in[376]` for a plain buffer and buffers a slice's scan output beside its
pin. It differs from release 1.1 in three ways.

- The AXI slave answers a transfer that a core reset catches with SLVERR and
  read data 0 from the first `axi_clk` edge after `rst_n` is sampled low. Its
  ready logic and its SLVERR answers now take one view of the core reset.
  Before, a response that the core gave in the `axi_clk` cycle after the reset
  reached the ready logic was answered OKAY with the value from before the
  reset. The top bench's `reset_meets_axi` run holds this: it fails on release
  1.1's RTL (24 errors) and passes on release 1.2's.
- The partitions are timed against a minimum port delay of -56 ps at every
  corner. The budgets of releases 1.0 and 1.1 scaled the top's launch window
  to -41 ps at TT and -31 ps at FF, but the built tree does not shrink that
  window at the fast corner. Flat timing now measures each partition's windows
  at SS and FF and fails where one exceeds the budget.
- Release 1.1's register file change (`PASS_DONE` and ID release 0x02) is in
  `rtl/`, `tb/` and `model/` and was synthesized with the rest of the top. ID
  still reads release 0x02, since no register changed.

Release 1.1's ECO stage and its patches stay in the tree but are not built:
`eco/*.patch`, `flow/xtc_top/eco1.tcl`, `eco1_procs.tcl` and `eco1.mk`,
`signoff/xtc_top_eco1.toml`, `designs/xtc_top_eco1.json`,
`scripts/eco_cases.sh` and `scripts/compare_timing.py`. They run at commit
46b9a18 (`make eco1`, `make eco-sources`, `make eco-model`, `make eco1-timing`
there).

## Release 1.1

Release 1.1 is commit 46b9a18, and the commands in this section are those of
that commit. `make signoff`, `signoff run
--release` on all four configurations and the ECO top's two more DRC draws ran
at a7b58d9. The commits between change no stage input, no sign-off
configuration and none of the project's sign-off scripts. They touch only the
view writer's own step, the Liberty check, two record generators (the Makefile
gains their two targets) and the records. `make
views` of both releases ran at 46b9a18. It adds `STATUS[20]` `PASS_DONE`
(sticky, set when a pass ends, cleared by writing 1 with the byte-2 strobe, set
winning over a clear) and ID release 0x02 to the register file of `xtc_top`,
made as a functional ECO on release 1.0's routed top, and carries three
corrections of the 1.0 hand-off. The partitions are release 1.0's databases,
unchanged. `runs/release_1_1.rst` records it, and
`runs/release_1_1_timing.rst` sets the two tops' endpoint slack side by side.

- The change is a set of patches in `eco/` to release 1.0's `rtl/`, `tb/` and
  `model/`, applied by `make eco-sources` to a copy under `build/eco1`. The
  interface specification marks the new field and ID as release 1.1's.
- The ECO is a scripted stage (`make eco1`) on release 1.0's routed top, as the
  clock stage left it. It synthesizes the patched RTL and copies the changed
  registers' cones and the new flop in. It then removes the dead gates, places
  the new cells beside the register file with every other cell locked, and
  stitches the flop into chain 8. Only the changed nets are routed, and the
  repair uses new buffers only.
- Corrections: each Liberty view's clock tree delays are the whole latency,
  in order, and within 10 ps (max) and 25 ps (min) of flat timing's clock
  table, as the integration guide states (`make check-liberty`). A make variable that no stage reads, such as
  `SIGNOFF_JOBS`, reruns no stage. The plan's size table gives the measured
  cells.

| figure | release 1.0 `xtc_top` | release 1.1 `xtc_top_eco1` |
|---|---|---|
| sign-off (`make signoff` at a7b58d9) | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks, `[frozen]` and ECO goals included |
| `signoff run --release` | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks |
| placed cells of the top | 16,412 | 16,518: 118 added (goal at most 125), 12 removed (at most 12), 0 resized, 0 moved |
| nets rerouted | | 267 (goal at most 295) |
| setup at SS | +12.961 ps (`scan_out[26]`) | +12.209 ps (same path) |
| hold at FF | +7.721 ps | +7.230 ps (the new flop to its chain successor) |
| wire length | 240,965 um | 242,929 um |
| power (TT, workload) | 121.33 mW | 121.33 mW |
| scan | 42 chains, 11,858 flops | 42 chains, 11,859 flops (chain 8: 344 to 345) |
| flat timing (SS setup / FF hold) | +3.3 / +5.1 ps | +5.8 / +5.0 ps |
| clock insertion / skew at SS | 457.5 / 78.3 ps | 457.3 / 78.5 ps |
| DRC, 109 of 544 windows a draw | 3 draws pass (clean run) | 3 draws pass: the sign-off run's, `--seed 2`, `--seed 3` |

`make views RELEASE=1.1` and `make views` (release 1.0) wrote each release's
hand-off views to `build/views/1.1` and `build/views/1.0`, each with its own
clock tables. For both, `make check-gds` passed (11 checks), and `make
check-liberty` passed: every view's clock tree delays are in order and within
10 ps (max) and 25 ps (min) of flat timing's clock table. The same views from
a7b58d9 had failed that check 12 times, for two reasons. Their clock tree
paths left out the memories' write clocks. The check also compared the top's
paths with a table that counts the driving cell on the top's clock ports. The
view writer now counts the memory clock pins, and the check takes the driving
cell's share out of the table; see `runs/release_1_1.rst`.

Weaknesses of release 1.1:

- The ECO's detailed routing moved the wires of 12 clock nets, the roots of
  `clk` and `axi_clk` among them, though no clock cell changed. `axi_clk`
  arrives 5.4 ps later at SS, and one register file to AXI path lost 6.6 ps
  of hold at SS (+11.9 ps left). The stage does not hold wires that it did not
  change.
- The Liberty check allows 25 ps on the minimum clock tree delay. The view
  gives an early arrival, and flat timing's table only late ones. The top's
  `clk` minimum is 20.0 ps under the table at SS. An error in a minimum smaller
  than that would pass.
- `flow/common/views_clock.tcl` repeats the Liberty reading of the timing model
  procedures, which the partitions' abstract stage reads. Merging them would
  rerun release 1.0's stages.
- A clear in the very cycle in which a pass ends (set wins) is judged only by
  `make eco-probe`. The sign-off bench cannot reach inside the design, and
  none of the 30 drawn mutants fell in the `PASS_DONE` logic.
- Each routing pass of the ECO is a detailed-route pass over the whole top
  (about 36 minutes on eight threads here), however small the change. Three
  detailed routers of the top at once ran the machine out of memory (about
  16 GB each), so run at most two side by side.

## Release 1.0

Release 1.0 is the design at commit 3870ddf, the commit of the clean run's
`make signoff`. It contains the RTL, the testbenches and reference model, the
flow, the sign-off configurations and the hand-off views that `make views`
builds from that run's databases: the assembled GDS of `xtc_top`, LEF and
Liberty (SS, TT and FF) of every level, netlists, SPEF, constraints by mode and
corner, the clock tables and a manifest. The integration guide
(`doc/integration.rst`) describes them, and `runs/clean_run.rst` records the
run. Later commits add only this record and the documents.

## Tools

The project needs these tools on the machine, and installs nothing else:

| tool | used for |
|---|---|
| `signoff` | the project's sign-off; only SIGNOFF PASS is signed off |
| OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform | floorplan, placement, clock tree, routing, views |
| Yosys with `read_slang` | synthesis |
| Verilator 5 | the testbenches and the scan shift simulation |
| Icarus Verilog | the four-state reset simulation |
| Python 3 with NumPy, and KLayout's Python module (`$PYTHON_EXE`) | the reference model, the layout picture and the GDS check |
| GNU make, Tcl | the flow |

## Test command

```
make ci
```

This is what `.ci/run` calls. It runs `signoff run signoff/NAME.toml --only
lock,design,bench` on each level, with mutants and coverage on the top and on
the slice, the model's self-checks with the committed vectors (`make model`),
the flow of `xtc_slice` through global placement with its constraint, macro and
supply checks, `signoff run --early` on every level, and the floorplan and scan
check of `scripts/check_floorplan.tcl` together with its run on a bad input.

## Building

`build/` should be a link to a local cache folder. Each stage of the flow is
redone when the content of its inputs changes: the settings of its stage, the
project files that they name, and the stage's scripts. A variable that no stage
reads, on make's command line or in the environment, reruns nothing, and the
hashes do not depend on where the checkout lies. `make stages` lists, stage by
stage, what a build would run.

| command | result |
|---|---|
| `make` | every level to GDS: `build/LEVEL/results/asap7/LEVEL/base/6_final.{gds,odb,v,spef,sdc}` |
| `make signoff` | every level to GDS, `signoff run` on each (`--record`), then `make scan-shift four-state flat-timing targets model probe`; fails if any step failed |
| `make release` | `signoff run --release` on each level |
| `make drc-draws` | two more DRC draws on each level (`--seed 2` and `--seed 3`) |
| `make views` | the hand-off views in `build/views/1.2/` (see the integration guide), with `make check-gds` and `make check-liberty` |
| `make stages` | what a build would run, stage by stage, without running it |
| `make scan-shift` | shift simulation through every chain of each level's routed netlist |
| `make four-state` | Icarus run of the RTL in which no control output may be unknown after reset |
| `make flat-timing` | flat timing of all levels with extracted parasitics, slow and fast, `func` and `shift`, the clock table, the partitions' launch windows and the worst slack through each partition port group |
| `make targets` | the targets that the sign-off command does not measure, and the placed cell counts |
| `make model` | the reference model's self-checks and the committed vectors against their generator |
| `make probe` | the `pass_done` run with a probe on the register file, which judges a `PASS_DONE` clear against a pass end in one cycle |
| `make picture` | the layout picture in `runs/` |

Each of the project's scripts has a `-fails` target that runs it on bad inputs
and expects it to fail.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of every level, one module per file |
| `tb/` | the top-level and slice testbenches and the memory models |
| `model/` | the reference model and the vector generator |
| `tests/cases/` | vectors and check inputs written by the project |
| `eco/` | release 1.1's changes to release 1.0's `rtl/`, `tb/` and `model/`, as patches (not built, see Release 1.1) |
| `constraints/` | SDC by level and mode |
| `designs/`, `signoff/` | design descriptions and sign-off configurations, with the locked limits |
| `flow/` | the flow's Tcl library and settings per level |
| `scripts/` | the project's own checks and the hand-off views |
| `doc/` | specification, plan, review table, integration guide |
| `runs/` | run table, run records, clock tables and the layout picture |
