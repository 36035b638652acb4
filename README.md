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
`6_final.odb` of the sixth pass, flow of commit 4eba962):
the estimator (west) and the four slices as blue blocks, and the top's own
cells in the south, north, east and west bands and the channels.

**Status: sixth pass, RTL frozen. All three levels are signed off (SIGNOFF
PASS): `xtc_slice` (flow of commit 259289d), `xtc_estimator` (flow of commit
e5ece5d) and `xtc_top` (flow of commit 4eba962). The project's own scripts
pass on the same views: flat timing, the clock table, the targets and the
scan shift simulation.** All levels are built from the RTL of commit
1bf78f5, which is frozen (see "RTL freeze" in the implementation plan). On
the sixth pass (`runs/sixth_pass.rst`) the top was rebuilt on the slice with
its memory supply vias fixed, and a new clock stage after the patch stage
balances the top's clock leaves on the finished, extracted wires and sizes
the buffers of the scan output paths: the top's DRC, output setup, hold and
port register skew now pass, and the skew across all core-clock flops is
86.8 ps at SS. The memories have a typical-only timing view, so every timing
figure that involves a memory pin is an estimate. What is open is listed
below; `signoff/pending` is empty.

## Targets and results

Figures come from the runs named in the last column, on the commit named
there. The run records are in `runs/` (`first_full_pass.rst`,
`second_pass.rst`, `third_pass.rst`, `fourth_pass.rst`, `fifth_pass.rst`,
`sixth_pass.rst`).

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | 64 samples a cycle | 64 | bench `workload` in `signoff run signoff/xtc_slice.toml`, 84ea2aa |
| latency, `dsp_data` to `dac_data` | at most 9 cycles | 8 | bench `workload`, same run |
| setup at SS, 5% OCV, 28 ps uncertainty | slack >= 0 | slice +21.2 ps, estimator +43.4 ps (fifth pass), top +18.0 ps (sixth pass, worst on `scan_out[15]`) | `signoff run` of each level: slice 259289d, estimator e5ece5d, top 4eba962 |
| hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | slice +10.1 ps, estimator +15.5 ps (fifth pass), top +6.2 ps at FF (sixth pass) | same runs and `runs/sixth_pass.rst` |
| insertion delay, pin to any sink | at most 600 ps | 486.0 ps at SS (sixth pass, flat timing) | `runs/clock_table_slow.rst`, `make flat-timing`, 4eba962 |
| skew across all core-clock flops | at most 100 ps | 86.8 ps at SS, 51.8 ps at FF (sixth pass; top flops 394.6 to 441.8 ps, partition flops 412.9 to 481.4 ps at SS) | same run |
| hold buffers | under 10% of cell area | 6.09% of the design's cell area (sixth pass; the top's own cells 14.53%) | `make targets`, 4eba962 |
| SLVT cells | at most 28% | 0% (the flow maps to LVT and RVT only) | `make targets`, 473a943 |
| starting utilization | slice 54%, estimator 52% | slice 54.4%, estimator 52.5% | `make targets` on the placed databases of the slice of 259289d and the estimator of e5ece5d (script of 4eba962) |
| channels between partitions | at most 12 um | 8.10 um | `make targets` on the sixth pass's placed top, 4eba962 |
| static IR drop | at most 3% per rail (0.5% per partition, 2.5% top) | slice 0.29%/0.32%, estimator 0.38%/0.30% (fifth pass), top 1.85%/1.56% (sixth pass) (VDD/VSS, sign-off `ir`) | `signoff run` of each level: slice 259289d, estimator e5ece5d, top 4eba962 |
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
- `xtc_slice`: routed to GDS and signed off (SIGNOFF PASS, all 27 checks
  that apply; fifth pass, 0.408 um supply straps and three-column memory
  supply vias, flow of commit 259289d; DRC on 36 of 70 windows and a second
  draw of 36 others).
- `xtc_estimator`: routed to GDS and signed off (SIGNOFF PASS, all 27 checks
  that apply; fifth pass, flow of commit e5ece5d, with the patch stage after
  the ECO).
- `xtc_top`: routed to GDS on both partitions and signed off (SIGNOFF PASS,
  29 checks; sixth pass, flow of commit 4eba962, with the clock stage after
  the patch stage): setup +18.0 ps, hold +6.2 ps, port registers at most
  23.9 ps from their mean, drop 1.85%/1.56%, 108.8 mW.
- Flat timing of all levels passes in `func` and `shift` at the slow and fast
  corners (sixth pass); the clock table gives 86.8 ps of skew at SS and
  486.0 ps of insertion.
- The targets outside the sign-off command pass (`make targets`, 26 items,
  sixth pass).
- Scan: the shift simulation passes on the routed slice (6 chains of 265),
  estimator (8 chains of 289) and top with both partitions (42 chains,
  11,858 flops, longest 344), sixth pass.
- Flat timing annotates every wired driver (the first pass's 528 unannotated
  drivers were the tree's dummy loads, which drive no net, and 27 delay-chain
  nets named like their buffers, now renamed in the flow).

Open:
- DRC at every level samples windows: the top's ran on three draws of 109
  of its 544 windows, the slice's on two draws of 36 of its 70, the
  estimator's on two draws of 36 of its 112; all pass. An error outside the drawn windows would not be seen, as the
  fifth pass showed for the slice.
- The top's clock stage repeats the extraction and route loop of the ECO and
  patch stages, and the partition view parser of the clock script; they go
  into one file when those stages are next rebuilt, which reruns the levels
  after them.
- The scan outputs of the slices' chains pass with 18.0 ps at SS after the
  sizing of their buffers. The slice's own func-mode output budget (300 ps
  outside) and the top's (half a cycle outside) leave the top's wires little
  room; chain ends beside the slices' scan pins would free more.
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
