# Baffin-JND

Baffin-JND is the motion-compensated temporal masking engine of a broadcast encoder's preanalysis
chip. For every 8x8 block of the 2:1 decimated luma picture it runs a full search over [-16, +15]
in both directions with sixteen SAD engines, takes the vector's speed through a piecewise-linear
sensitivity table, filters the minimum SAD with a one-pole recursive filter whose state comes from
the block that the vector points into, and returns a 12-bit JND scale and the updated state, one
block every 512 cycles. The block is hardened flat in ASAP7 with OpenROAD-flow-scripts and the
project's own Tcl hooks, with nine SRAM macros. Two releases are in service: release 1.1 at
941 ps (SS, 0.63 V, 100 C) and release 2.2 at 833 ps, the 1.2 GHz grade with each SAD engine's
own clock gate restored, which replaces release 2.1. Release 2.2 ends in SIGNOFF PASS with its
own checks passing (run gates-signoff-1, in the workspace at ddc2187); its clean `make signoff`
and its `--release` run are still to be made, so it is not yet released. Releases 1.2 and 2.3,
releases 1.1 and 2.2 whose input ports hold each header until the block asks for it, so that the
three input streams start on the same picture after any resets, also end in SIGNOFF PASS with
their own checks passing in the workspace (run held-signoff-1, commit 7b57cb3), and are not yet
released either.

<img src="runs/gates-signoff-1.png" width="300" alt="routed release 2.2, run gates-signoff-1">

Release 2.2 as routed in run gates-signoff-1: the two window bank columns, the state macro beside
them and the monitor keep-out at the northeast corner.

## Targets and results

Figures of release 1.1 come from its sign-off run eco-1 and its own checks unless the run column
names another, and those of release 2.2 from run gates-signoff-1 at commit ddc2187. Power, IR drop and the macros' timing rest on typical-only SRAM views and are
estimates.

| target | specification or goal | release 1.1 at 941 ps (eco-1) | release 2.2 at 833 ps | run |
|---|---|---|---|---|
| setup at SS / TT / FF | at least 0 | +66.7 / +174.0 / +224.2 ps | +8.9 / +101.1 / +131.9 ps | eco-1, signoff-11 (TT, FF); gates-signoff-1 |
| hold at SS / TT / FF | at least 0 | +10.8 / +7.7 / +3.5 ps | +33.3 / +19.3 / +9.0 ps | eco-1; gates-signoff-1 |
| clock slew at TT | at most 60 ps | 34.5 ps | 39.5 ps | eco-1; gates-signoff-1 |
| port registers' clock offset, functional mode at SS | within 5% of the period of the mean arrival (47.05 ps at 941 ps, 41.65 ps at 833 ps) | 34.1 ps | 19.2 ps | signoff-11; gates-signoff-1 |
| static IR drop | at most 2.5% per rail | 2.14% (estimate) | 0.76% (estimate) | eco-1; gates-signoff-1 |
| full-load standard-cell power (power summary, TT) | release 2.2: at most 27.28 mW | 28.74 mW | 26.277 mW | own checks on eco-1; gates-signoff-1 |
| `power_mw` in sign-off | release 2.2: at most 56.62 mW | 52.9 mW, 24.6 mW in the macros (estimate) | 53.54 mW, 27.6 mW in the macros (estimate) | eco-1; gates-signoff-1 |
| idle / quarter load | at most 15% / 40% of full-load standard-cell power | 9.0% / 30.4% | 11.9% / 32.3% | own checks on eco-1; gates-signoff-1 |
| gated flops | at least 90% | 91.5% (7,384 of 8,068) | 91.1% (5,984 of 6,567) | own checks on eco-1; gates-signoff-1 |
| SLVT cells | at most 25% | 0.5% (241 of 48,577) | 0.5% (244 of 48,024) | own checks on eco-1; gates-signoff-1 |
| placed cells | about 50,000 | 48,577 and 9 macros | 48,024 and 9 macros | eco-1; gates-signoff-1 |
| scan chains | 16 chains within one flop | 16 chains of 504 and 505 flops shift | 16 chains of 410 and 411 flops shift | own checks on eco-1; gates-signoff-1 |
| throughput | at most 512 cycles per block | 512 | 512 | eco-1; gates-signoff-1 |
| own clock gate for each engine, the aligner and the filter (`unit_gates`) | each has a clock gate of its own | passes on both netlists | passes on both netlists | gates-signoff-1 (release 1.1's netlists of signoff-11) |
| sign-off | SIGNOFF PASS | SIGNOFF PASS (30 checks) | SIGNOFF PASS (30 checks), in the workspace; clean `make signoff` and `--release` not yet run | eco-1, signoff-8, release-2, signoff-11; gates-signoff-1 |

Releases 1.2 and 2.3 against the same targets, from run held-signoff-1 in the workspace (release
1.2 laid out at fe4f881, release 2.3's timing ECO at 7b57cb3); Baffin-JND releases, section
Releases 1.2 and 2.3, sets them beside releases 1.1 and 2.2.

| target | release 1.2 at 941 ps | release 2.3 at 833 ps |
|---|---|---|
| setup at SS / TT / FF | +47.3 / +159.8 / +216.7 ps | +8.3 / +108.1 / +149.3 ps |
| hold at SS / TT / FF | +19.2 / +11.3 / +3.1 ps | +18.5 / +14.8 / +7.8 ps |
| clock slew at TT | 39.8 ps | 41.8 ps |
| port registers' clock offset, functional mode at SS | 24.0 ps | 13.5 ps |
| static IR drop | 1.53% (estimate) | 0.76% (estimate) |
| full-load standard-cell power; idle / quarter load | 29.639 mW; 9.4% / 30.6% | 26.673 mW (at most 27.28); 11.9% / 32.4% |
| `power_mw` in sign-off | 53.75 mW (estimate) | 53.92 mW (at most 56.62, estimate) |
| gated flops / SLVT cells | 91.3% / 19.2% | 91.0% / 0.5% |
| placed cells; scan chains | 50,054 and 9 macros; 16 of 505 and 506 flops | 49,085 and 9 macros; 16 of 411 and 412 flops |
| engine skew against the stage registers at SS | not applicable | -6.0 to +7.1 ps (window 10 ps) |
| sign-off | SIGNOFF PASS (30 checks), own checks pass | SIGNOFF PASS (30 checks), own checks pass |

## Releases

| release | tag | commit | change | sign-off runs | status |
|---|---|---|---|---|---|
| 1.0 | `v1.0` | 04c8835 | first release at 941 ps | signoff-5, signoff-7, release-1 | superseded by 1.1 |
| 1.1 | `v1.1` | ecb2790 | picture synchroniser ECO, streams two pictures apart resynchronise | eco-1, signoff-8, release-2 | in service |
| 2.0 | `v2.0` | c51da5d | 1.2 GHz grade at 833 ps | signoff-9, release-3 | superseded by 2.0.1 |
| 2.0.1 | `v2.0.1` | 0d4eb96 | the grade's Liberty views timed from a cell at `clk` | views-6, release-4 | superseded |
| 2.1 | `v2.1` | c00049f | power recovery, four engines share an operand stage and a clock gate | lp-signoff-2, signoff-11, release-5 | withdrawn, replaced by 2.2 |
| 2.2 | none yet | none yet | each engine's own clock gate restored on release 2.1 | gates-signoff-1 (workspace) | signed off in the workspace, not yet released |
| 1.2 | none yet | 7b57cb3 | release 1.1 with held headers: the streams start on the same picture after any resets | held-headers-1, held-signoff-1 (workspace) | signed off in the workspace, not yet released |
| 2.3 | none yet | 7b57cb3 | release 2.2 with held headers | held-headers-1, held-signoff-1 (workspace) | signed off in the workspace, not yet released |

Baffin-JND releases gives each release's figures, build and history in a section of its own,
and the integration notes say what changes for the chip.

## Open items

- Release 2.1 gates the difference, adder-tree and accumulator registers of four engines from one
  clock gate, so it misses the requirement that each engine has its own clock gate; it is
  withdrawn, and release 2.2 replaces it (Baffin-JND releases, section Release 2.1).
- Release 2.2 is signed off only in the workspace (run gates-signoff-1). Its clean `make signoff`
  (run signoff-12) stopped before release 2.2's detailed route, after release 1.0's sign-off had
  passed again and releases 1.0, 2.0 and 2.1 had given their recorded final databases, so the clean run,
  the `--release` run and the tag `v2.2` are still to be made.
- Release 2.2 keeps +8.9 ps of setup at SS. Its macro clock-gate leads at the tree step (22.9 to
  53.8 ps) did not converge to the aim of 58 ps, and after the tree's repair engine 6's skew read
  +11.8 ps with placement parasitics (routed: +0.2 to +6.5 ps) (Baffin-JND releases, section
  Release 2.2).
- Earlier records gave release 2.1's port registers' offset as 39.7 of 41.7 ps; that is sign-off's
  largest offset over both modes, from shift mode (bound 250 ps). Its functional offset is 23.9 ps
  (run gates-signoff-1).
- In releases 1.1 and 2.0 to 2.2, a second reset before the first picture after a reset has
  started, or a source that restarts at the picture it was in while another port has taken the
  next header, can leave the streams four pictures apart (the interface document, last section).
  Releases 1.2 and 2.3 mend it, pass their function checks and proof (run held-headers-1) and end
  in SIGNOFF PASS with their own checks in the workspace (run held-signoff-1). Their hand-off
  views pass their checks (`make resync-views`, `make grade-resync-views`). Their clean
  `make signoff` and `make held-signoff`, `--release` runs and tags are still to be made, so the
  mend is in no released build yet.
- Releases 1.2 and 2.3 change the input ports: one word in every two cycles, and a source must
  keep each word until it is taken and hold valid low while it is reset with the block. Release
  2.3 therefore departs from the grade's rule that no port changes in any cycle (design review,
  H-3).
- Release 1.2 uses SLVT for 19.2% of its cells (release 1.1: 0.5%), within the bound of 25%, and
  its full-load standard-cell power is 3% above release 1.1's; which repair step chose the SLVT
  cells has not been read (run held-signoff-1).
- Release 1.2's and release 2.3's sign-off runs read the frozen start from a clean clone's build
  (`-D released=`): release 1.1's final database for release 1.2, and release 2.1's for release
  2.3's whole run, with release 2.3's frozen check run again alone against release 2.2's final
  database once that was made (run held-signoff-1).
- In release 1.1, the router's repair passes moved the wiring of 172 nets that the patch did not
  touch, 61 of them clock nets (Baffin-JND releases, section Release 1.1).
- Hold at FF is +3.5 ps in release 1.1 on a scan hop between two leaves of the tree, and a chip
  whose flat timing reads it worse must keep its own margin there (Baffin-JND releases, section
  Release 1.0).
- The DRC deck runs on a draw of 59 of 294 windows, and 88 windows were never drawn (Baffin-JND
  releases, section Release 1.0).
- The grade's Liberty views model `clk` as a lumped capacitance and read input setup about 1.8 ps
  (SS) better than flat timing (Baffin-JND releases, section Release 2.0.1).

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only its verdict SIGNOFF
PASS signs the block off. It also needs OpenROAD-flow-scripts in `$FLOW_HOME` (`/opt/orfs/flow`
when unset) with the ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus
Verilog, KLayout with its Python module (`$PYTHON_EXE`) and Python 3.

## Use

The test command is

    make ci

which makes each release's copy of the sources and runs CI's groups side by side (the function
checks and the flow through placement of each release, and the proofs), logged to `build/ci/`.
A group that fails or leaves no exit status fails CI. `.ci/run` installs what it needs and calls
it.

`make signoff` builds release 1.0 from a clean checkout to GDS, applies the release 1.1 ECO to
that layout, lays out the grade and releases 2.1 and 2.2 beside it, and runs the sign-off command
and the project's own checks on releases 1.0, 1.1, 2.0, 2.1 and 2.2 in turn. It takes hours (212
minutes in run signoff-11, with four releases). `make held-signoff` then lays out releases 1.2
and 2.3 side by side, signs them off with their own checks against the final databases of
releases 1.1 and 2.2, and runs release 1.2's bench on releases 1.1's and 2.2's final netlists,
where it must fail (about three and a half more hours, from the stage times of run
held-signoff-1, which ran the same stages by hand; `make held-signoff` itself has not been run
whole). Two layouts at a time is the most that the machine's memory holds. `make` alone (target `all`) runs both and then writes and checks the
hand-off views of every release (GDS, LEF, Liberty for each corner, netlist, SPEF, SDC and the
per-load power summary), release 1.0's with `make views` into `build/views/`.

Release 1.0's stages are `make synth`, `floorplan`, `place`, `cts`, `route`, `final` and
`own-checks`, and release 1.1's carry the prefix `eco-`. The grade's targets carry the prefix
`fast-` (`fast-eco`, `fast-signoff`, `fast-own-checks`, `fast-views`, `fast-proof`), and release
2.1 and release 2.2 run the same recipes with their own sources under the prefixes `lp-` and
`gates-`. Release 1.2's targets carry the prefix `resync-` (`resync-final`,
`resync-signoff`, `resync-proof`), and release 2.3 runs the grade's recipes under `grade-resync-`. After a change that moves the main figures, run `signoff run signoff/NAME.toml
--record` for that release and commit `runs/signoff.csv`. Every result goes to `build/`.

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `baffin_jnd` |
| `tb/` | self-checking testbench |
| `model/` | bit-exact reference model and vector generator |
| `tests/cases/` | generated vectors |
| `constraints/` | functional and shift-mode constraints |
| `flow/` | flow settings and hooks |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations and the specification's limits |
| `eco/` | release 1.1: patches to the frozen sources, the ECO's scripts and make stages |
| `fast/` | the 1.2 GHz grade: patches, constraints, flow settings and hooks, timing ECO, checks, proofs |
| `fast_lp/` | release 2.1: patches on the grade's sources, flow settings, tree hook, make targets, proofs |
| `fast_gates/` | release 2.2: engine gate patch, flow settings, tree hook, make targets, proof |
| `resync/` | release 1.2: synchroniser, bench and model patches on release 1.1, flow settings, make targets, proof |
| `fast_resync/` | release 2.3: synchroniser patch on release 2.2, flow settings, make targets |
| `doc/` | specification, interface, design review, integration notes, releases |
| `runs/` | run table, run records and layout pictures |
