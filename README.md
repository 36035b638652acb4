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

**Status: fourth pass, RTL frozen. `xtc_slice` is signed off; the estimator
and the top are not.** All levels are built from the RTL of commit 1bf78f5,
which is frozen (see "RTL freeze" in the implementation plan). On the fourth
pass (`runs/fourth_pass.rst`) every level was rebuilt by `make` on a new
machine, and the slice passed a full `signoff run` again (SIGNOFF PASS, flow
of commit 47d6ffc). The estimator's clock tree is now reworked after the
builder (commit 7da458e): its port register skew, clock-pin slew, hold and
routing checks pass, and its full `signoff run` after the ECO stage of commit
05fe7bb is SIGNOFF OPEN, with only output setup (-46.6 ps at SS on one port)
and data slew on 8 pins (up to 340 ps against 320 ps) open, both from one
delay cell. The top, rebuilt on the new grid and ECO stage (second top run, flow of
commit d7cd6e8), is SIGNOFF OPEN: it meets hold at every corner (+9.7 ps) and passes DRC,
routing, LVS, equivalence, the benches, coverage and mutants, but fails the drop (VDD 3.63%, VSS 2.74%
against 2.5%), setup (-24.8 ps at SS on 27 endpoints, and -39.8 ps on one
scan output), slew (91 pins at SS), the reset bridge flop's clock (75.4 ps
early), and levels. The memories have
a typical-only timing view, so every timing figure that involves a memory pin
is an estimate. What is open is listed below and in `signoff/pending`.

## Targets and results

Figures come from the runs named in the last column, on the commit named
there. The run records are in `runs/` (`first_full_pass.rst`,
`second_pass.rst`, `third_pass.rst`, `fourth_pass.rst`).

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | 64 samples a cycle | 64 | bench `workload` in `signoff run signoff/xtc_slice.toml`, 84ea2aa |
| latency, `dsp_data` to `dac_data` | at most 9 cycles | 8 | bench `workload`, same run |
| setup at SS, 5% OCV, 28 ps uncertainty | slack >= 0 | slice +15.4 ps (fourth pass); estimator -46.6 ps on one output port (fourth pass); top -24.8 ps on 27 endpoints and -39.8 ps on one scan output (fourth pass, second top run) | `signoff run` of each level: slice 47d6ffc, estimator 05fe7bb, top d7cd6e8 |
| hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | slice +11.2 ps; estimator +15.6 ps (fourth pass); top met at every corner (fourth pass, second top run) | same runs and `runs/fourth_pass.rst` |
| insertion delay, pin to any sink | at most 600 ps | 453.6 ps at SS (fourth pass, flat timing) | `runs/clock_table_slow.rst`, `make flat-timing`, d7cd6e8 |
| skew across all core-clock flops | at most 100 ps | 130.9 ps at SS, 71.8 ps at FF (fourth pass); not met at SS | same run |
| hold buffers | under 10% of cell area | slice 4.02%, estimator 7.14%, top 14.93% (fourth pass, final databases); top not met | `make targets`, d7cd6e8 |
| SLVT cells | at most 28% | 0% (the flow maps to LVT and RVT only) | `make targets`, 473a943 |
| starting utilization | slice 54%, estimator 52% | slice 54.3%, estimator 52.5% | `make targets` on the placed databases, 473a943 |
| channels between partitions | at most 12 um | 8.1 to 8.4 um | `scripts/check_floorplan.tcl` on the placed top, 473a943 |
| static IR drop | at most 3% per rail (0.5% per partition, 2.5% top) | slice within 0.5%; estimator within 0.5% (sign-off `ir`, fourth pass); top VDD 3.63%, VSS 2.74% (fourth pass, second top run, grid of 37383ca; 5.02% and 6.81% on the grid of f5f0e98), not met | partition sign-off runs of the fourth pass; `signoff run` of the top, d7cd6e8, `runs/fourth_pass.rst` |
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
  apply).
- `xtc_estimator`: routed to GDS; on the fourth pass its port register
  skew, clock-pin slew, hold, routing, drop, DRC, LVS, equivalence,
  crossings, coverage, mutants and the gate-level bench pass.
- Scan: the shift simulation passes on the fourth pass's routed slice (6
  chains of 265) and estimator (8 chains of 289), and on the first pass's top
  with both partitions (42 chains, 11,858 flops).
- Flat timing annotates every wired driver (the first pass's 528 unannotated
  drivers were the tree's dummy loads, which drive no net, and 27 delay-chain
  nets named like their buffers, now renamed in the flow).

Open (each is listed in `signoff/pending` where the sign-off command judges it):
- `xtc_estimator`: output setup -46.6 ps at SS on the port `pat_slice[1]`
  and data slew on 8 pins (up to 340 ps against 320 ps), both from one delay
  cell that the hold repair after the tree put on a net feeding a hold path
  and the port at once; the bank clock gates' enable pins are among the 8.
  The other 25 checks of its full `signoff run` pass (SIGNOFF OPEN), port
  register skew, clock-pin slew, hold, routing, DRC, LVS and drop among them.
- `xtc_top`: the second top run of the fourth pass (flow of commit
  d7cd6e8) meets hold at every corner, but fails the drop (VDD 3.63% at the
  slices' pins, VSS 2.74%, against 2.5%), setup (-24.8 ps at SS on 27
  endpoints behind the estimator's late `pat_slice[1]`, and -39.8 ps on
  `scan_out[3]`), slew (91 pins at SS, up to 393 ps), the reset bridge flop's
  clock (75.4 ps early at SS, 151 ps of clock slew at TT) and levels (the
  estimator is not signed off); its full `signoff run` is SIGNOFF OPEN with
  24 checks passed and DRC among them.
  The top's hold buffers grow with the ECO stage's
  second hold repair; its input-port
  registers capture about 70 ps after the clock that their input delays refer
  to. On the fourth pass flat timing fails func slow setup (-277.4 ps at
  62 endpoints), the clock table reads 130.9 ps of skew at SS, `make targets`
  fails the top's hold buffers (14.93%) and cannot measure the channels on
  the final top, and the scan shift passes at every level (top: 42 chains,
  11,858 flops).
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
