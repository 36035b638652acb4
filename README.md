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

![xtc_top after routing](runs/layout_top.png)

The picture shows the routed `xtc_top` (drawn by `make picture` from its
`6_final.odb` of the fourth pass's second top run, flow of commit d7cd6e8):
the estimator (west) and the four slices as blue blocks, and the top's own
cells in the south, north, east and west bands and the channels.

**Status: fifth pass, RTL frozen. `xtc_slice` and `xtc_estimator` are
signed off; the top is not.** All levels are built from the RTL of commit
1bf78f5, which is frozen (see "RTL freeze" in the implementation plan). On
the fifth pass (`runs/fifth_pass.rst`) the slice was rebuilt with wider
supply straps and passed a full `signoff run` (SIGNOFF PASS, flow of commit
c25f459), and the estimator, after the reworked ECO stage and the new patch
stage, passed its full `signoff run` (SIGNOFF PASS, flow of commit e5ece5d).
The top's last full sign-off is the fourth pass's (SIGNOFF OPEN, flow of
commit d7cd6e8); its fifth-pass rebuild on both signed-off partitions is
running, and its figures below are the fourth pass's until it lands. The
memories have a typical-only timing view, so every timing figure that
involves a memory pin is an estimate. What is open is listed below and in
`signoff/pending`.

## Targets and results

Figures come from the runs named in the last column, on the commit named
there. The run records are in `runs/` (`first_full_pass.rst`,
`second_pass.rst`, `third_pass.rst`, `fourth_pass.rst`, `fifth_pass.rst`).

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | 64 samples a cycle | 64 | bench `workload` in `signoff run signoff/xtc_slice.toml`, 84ea2aa |
| latency, `dsp_data` to `dac_data` | at most 9 cycles | 8 | bench `workload`, same run |
| setup at SS, 5% OCV, 28 ps uncertainty | slack >= 0 | slice +21.2 ps, estimator +43.4 ps (fifth pass); top -24.8 ps on 27 endpoints and -39.8 ps on one scan output (fourth pass, second top run) | `signoff run` of each level: slice c25f459, estimator e5ece5d, top d7cd6e8 |
| hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | slice +10.1 ps, estimator +15.5 ps (fifth pass); top met at every corner (fourth pass, second top run) | same runs, `runs/fifth_pass.rst` and `runs/fourth_pass.rst` |
| insertion delay, pin to any sink | at most 600 ps | 453.6 ps at SS (fourth pass, flat timing) | `runs/clock_table_slow.rst`, `make flat-timing`, d7cd6e8 |
| skew across all core-clock flops | at most 100 ps | 130.9 ps at SS, 71.8 ps at FF (fourth pass); not met at SS | same run |
| hold buffers | under 10% of cell area | 6.16% of the design's cell area (fourth pass's final databases; the top's own cells 14.93%, slice 4.02%, estimator 7.14%) | `make targets` (script of c25f459) |
| SLVT cells | at most 28% | 0% (the flow maps to LVT and RVT only) | `make targets`, 473a943 |
| starting utilization | slice 54%, estimator 52% | slice 54.3%, estimator 52.5% | `make targets` on the placed databases, 473a943 |
| channels between partitions | at most 12 um | 8.10 to 8.37 um | `make targets` on the fourth pass's placed top (script of c25f459) |
| static IR drop | at most 3% per rail (0.5% per partition, 2.5% top) | slice 0.29%/0.32%, estimator 0.38%/0.30% (VDD/VSS, sign-off `ir`, fifth pass); top VDD 3.63%, VSS 2.74% (fourth pass, second top run, grid of 37383ca; 5.02% and 6.81% on the grid of f5f0e98), not met | partition sign-off runs of the fourth pass; `signoff run` of the top, d7cd6e8, `runs/fourth_pass.rst` |
| die outline | about 2 to 1 | 310.662 x 162.54 um, 1.91 to 1 | top floorplan, 97315bf |
| cells | slice 20,000, estimator 19,000, top 10,000 planned | synthesis: slice 20,436, estimator 29,383, top 9,573 (memories and partitions as one cell each; the estimator is 55% over its plan) | `make synth`, f488431 |

## What is closed and what is open

Closed:
- The specification (`doc/interface.rst`), the implementation plan
  (`doc/plan.rst`), the review table (`doc/design_review.rst`) and the
  integration guide (`doc/integration.rst`).
- The bit-exact reference model (`model/`) and the self-checking top-level
  testbench (`tb/`), ten runs, and a slice-level bench for the pattern port.
  Mutants: 26 of 30 caught over all modules at the top (bar 85%), 29 of 30 on
  the slice with its own bench. Coverage 98.97% of lines and 99.01% of
  branches.
- The RTL of all three levels at full size, frozen at commit 1bf78f5.
- `xtc_slice`: routed to GDS and signed off (SIGNOFF PASS, all 27 checks that
  apply; fifth pass, 0.408 um supply straps, flow of commit c25f459).
- `xtc_estimator`: routed to GDS and signed off (SIGNOFF PASS, all 27 checks
  that apply; fifth pass, flow of commit e5ece5d, with the patch stage after
  the ECO).
- Scan: the shift simulation passes on the fifth pass's routed slice (6
  chains of 265) and estimator (8 chains of 289), and on the fourth pass's top
  with both partitions (42 chains, 11,858 flops).
- Flat timing annotates every wired driver (the first pass's 528 unannotated
  drivers were the tree's dummy loads, which drive no net, and 27 delay-chain
  nets named like their buffers, now renamed in the flow).

Open (each is listed in `signoff/pending` where the sign-off command judges it):
- `xtc_top`: its last full sign-off is the fourth pass's second top run
  (flow of commit d7cd6e8, SIGNOFF OPEN, 24 checks passed, DRC and hold
  among them). It failed the drop (VDD 3.63% at the slices' pins, VSS 2.74%,
  against 2.5%), setup (-24.8 ps at SS on 27 endpoints behind the
  estimator's late `pat_slice[1]`, and -39.8 ps on `scan_out[3]`), slew (91
  pins at SS, up to 393 ps), the reset bridge flop's clock (75.4 ps early at
  SS, 151 ps of clock slew at TT) and levels. The fifth pass answers each
  cause (`runs/fifth_pass.rst`): the estimator's port path and levels by its
  sign-off, the drop by the slices' wider straps, slew and setup by the
  ECO's port buffer moves and the patch stage, the reset bridge flop by
  moving flops off the tree's upper nets. Its rebuild is not yet signed off.
- On the fourth pass's views, the clock table reads 130.9 ps of skew at SS
  (fails 100 ps), and flat timing failed func slow setup by 277.4 ps at 62
  endpoints, nearly all shift paths into SI pins, which flat timing now holds
  off in functional mode as sign-off does; it has not been run again yet.
- The slice's own bench catches only 25 of 30 mutants (83.3%); the 29 of 30
  count on the slice-level bench, which does not count at a release.
- Size: the estimator is 55% over its planned 19,000 cells.

## Tools

The project needs these tools on the machine, and installs nothing else:

| tool | used for |
|---|---|
| `signoff` | the project's sign-off; only SIGNOFF PASS is signed off |
| OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform | floorplan, placement, clock tree, routing |
| Yosys with `read_slang` | synthesis |
| Verilator 5 | the testbench and the scan shift simulation |
| Icarus Verilog | the four-state reset simulation |
| Python 3 with NumPy, and KLayout's Python module (`$PYTHON_EXE`) | the reference model and the layout picture |
| GNU make, Tcl | the flow |

## Test command

```
make ci
```

This is what `.ci/run` calls. It runs `signoff run signoff/NAME.toml --only
lock,design,bench` on each level (mutants and coverage on the top), the flow of `xtc_slice`
through global placement with its constraint, macro and supply checks,
`signoff run --early` on every level, and the floorplan and scan check of
`scripts/check_floorplan.tcl` together with its run on a bad input.

## Building

`build/` should be a link to a local cache folder. Each stage of the flow is
redone when the content of its inputs changes.

| command | result |
|---|---|
| `make` | every level to GDS: `build/LEVEL/results/asap7/LEVEL/base/6_final.{gds,odb,v,spef,sdc}` |
| `make abstract` | the partitions' LEF and Liberty for the slow, typical and fast corners, each written in a session of its own |
| `make report-LEVEL` | placed timing and power of one level |
| `make signoff` | every level to GDS, `signoff run` on each (partitions first, with `--record`), then `make scan-shift four-state flat-timing targets`; fails if any step failed |
| `make scan-shift` | shift simulation through every chain of each level's routed netlist |
| `make four-state` | Icarus run of the RTL in which no control output may be unknown after reset |
| `make flat-timing` | flat timing of all levels with extracted parasitics, slow and fast, `func` and `shift`, and the clock table |
| `make targets` | the targets that the sign-off command does not measure |
| `make picture` | the layout picture in `runs/` |

Each of the project's scripts has a `-fails` target that runs it on bad inputs
from `tests/cases/` and expects it to fail.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of every level, one module per file |
| `tb/` | the top-level testbench and the memory models |
| `model/` | the reference model and the vector generator |
| `tests/cases/` | vectors and check inputs written by the project |
| `constraints/` | SDC by level and mode |
| `designs/`, `signoff/` | design descriptions and sign-off configurations, with the locked limits |
| `flow/` | the flow's Tcl library and settings per level |
| `scripts/` | the project's own checks |
| `doc/` | specification, plan, review table, integration guide |
| `runs/` | run table, run records and the layout picture |
