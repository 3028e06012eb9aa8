# Baffin-JND

Baffin-JND is the motion-compensated temporal masking engine of a broadcast encoder's preanalysis
chip. For every 8x8 block of the 2:1 decimated luma picture it runs a full search over [-16, +15]
in both directions with sixteen SAD engines, takes the vector's speed through a piecewise-linear
sensitivity table, filters the minimum SAD with a one-pole recursive filter whose state comes from
the block that the vector points into, and returns a 12-bit JND scale and the updated state, one
block every 512 cycles. The block is hardened flat in ASAP7 with OpenROAD-flow-scripts and the
project's own Tcl hooks, with nine SRAM macros. Two releases are in service: release 1.1 at
941 ps (SS, 0.63 V, 100 C), which is signed off, and release 2.2 at 833 ps, the 1.2 GHz grade
with the engines' own clock gates restored, which replaces release 2.1. Release 2.2 is in
progress. Its layout is being made now, its figures are not yet measured, and it is not signed
off.

<img src="runs/release-5.png" width="300" alt="routed release 2.1, run signoff-11">

Release 2.1 as routed in run signoff-11.

## Targets and results

Figures of release 1.1 come from its sign-off run eco-1 and its own checks unless the run column
names another. Power, IR drop and the macros' timing rest on typical-only SRAM views and are
estimates.

| target | specification or goal | release 1.1 at 941 ps (eco-1) | release 2.2 at 833 ps | run |
|---|---|---|---|---|
| setup at SS / TT / FF | at least 0 | +66.7 / +174.0 / +224.2 ps | not yet measured | eco-1, signoff-11 (TT, FF) |
| hold at SS / TT / FF | at least 0 | +10.8 / +7.7 / +3.5 ps | not yet measured | eco-1 |
| clock slew at TT | at most 60 ps | 34.5 ps | not yet measured | eco-1 |
| port registers' clock offset | within 5% of the period of the mean arrival (41.7 ps at 833 ps) | passes (the largest offset over both modes is 48.5 ps) | not yet measured | signoff-11 |
| static IR drop | at most 2.5% per rail | 2.14% (estimate) | not yet measured | eco-1 |
| full-load standard-cell power (power summary, TT) | release 2.2: at most 27.28 mW | 28.74 mW | not yet measured | own checks on eco-1 |
| `power_mw` in sign-off | release 2.2: at most 56.62 mW | 52.9 mW, 24.6 mW in the macros (estimate) | not yet measured | eco-1 |
| idle / quarter load | at most 15% / 40% of full-load standard-cell power | 9.0% / 30.4% | not yet measured | own checks on eco-1 |
| gated flops | at least 90% | 91.5% (7,384 of 8,068) | not yet measured | own checks on eco-1 |
| SLVT cells | at most 25% | 0.5% (241 of 48,577) | not yet measured | own checks on eco-1 |
| placed cells | about 50,000 | 48,577 and 9 macros | not yet measured | eco-1 |
| scan chains | 16 chains within one flop | 16 chains of 504 and 505 flops shift | not yet measured | own checks on eco-1 |
| throughput | at most 512 cycles per block | 512 | not yet measured | eco-1 |
| own clock gate for each engine, the aligner and the filter | each has a clock gate of its own | not yet run | not yet run | |
| sign-off | SIGNOFF PASS | SIGNOFF PASS (30 checks) | not yet run | eco-1, signoff-8, release-2, signoff-11 |

## Releases

| release | tag | commit | change | sign-off runs | status |
|---|---|---|---|---|---|
| 1.0 | `v1.0` | 04c8835 | first release at 941 ps | signoff-5, signoff-7, release-1 | superseded by 1.1 |
| 1.1 | `v1.1` | ecb2790 | picture synchroniser ECO, streams two pictures apart resynchronise | eco-1, signoff-8, release-2 | in service |
| 2.0 | `v2.0` | c51da5d | 1.2 GHz grade at 833 ps | signoff-9, release-3 | superseded by 2.0.1 |
| 2.0.1 | `v2.0.1` | 0d4eb96 | the grade's Liberty views timed from a cell at `clk` | views-6, release-4 | superseded |
| 2.1 | `v2.1` | c00049f | power recovery, four engines share an operand stage and a clock gate | lp-signoff-2, signoff-11, release-5 | withdrawn, replaced by 2.2 |
| 2.2 | none yet | none yet | each engine's own clock gate restored on release 2.1 | not yet run | in progress |

Baffin-JND releases gives each release's figures, build and history in a section of its own,
and the integration notes say what changes for the chip.

## Open items

- Release 2.1 gates the difference, adder-tree and accumulator registers of four engines from one
  clock gate, so it misses the requirement that each engine has its own clock gate; it is
  withdrawn, and release 2.2 replaces it (Baffin-JND releases, section Release 2.1).
- Release 2.2 is not signed off and none of its figures is measured. Release 2.1's thin margins
  (setup +7.4 ps at SS, port registers' offset 39.7 of 41.7 ps) are to be read again on it
  (Baffin-JND releases, section Release 2.2).
- In release 1.1, a second reset before the first picture after a reset has started can leave the
  streams four pictures apart, and this is not fixed (Baffin-JND releases, section Release 1.1).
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
PASS signs the block off. It also needs OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7
platform, Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog, KLayout with its Python
module (`$PYTHON_EXE`) and Python 3.

## Use

The test command is

    make ci

which makes each release's copy of the sources and runs CI's groups side by side (the function
checks and the flow through placement of each release, and the proofs), logged to `build/ci/`.
A group that fails or leaves no exit status fails CI. `.ci/run` installs what it needs and calls
it.

`make signoff` builds release 1.0 from a clean checkout to GDS, applies the release 1.1 ECO to
that layout, lays out the grade and release 2.1 beside it, and runs the sign-off command and
the project's own checks on releases 1.0, 1.1, 2.0 and 2.1 in turn. It takes hours (212 minutes
in run signoff-11). `make` alone (target `all`) runs `make signoff` and then writes and checks
the hand-off views of those releases (GDS, LEF, Liberty for each corner, netlist, SPEF, SDC and
the per-load power summary), release 1.0's with `make views` into `build/views/`.

Release 1.0's stages are `make synth`, `floorplan`, `place`, `cts`, `route`, `final` and
`own-checks`, and release 1.1's carry the prefix `eco-`. The grade's targets carry the prefix
`fast-` (`fast-eco`, `fast-signoff`, `fast-own-checks`, `fast-views`, `fast-proof`), and release
2.1 and release 2.2 run the same recipes with their own sources under the prefixes `lp-` and
`gates-`. After a change that moves the main figures, run `signoff run signoff/NAME.toml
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
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `eco/` | release 1.1: patches to the frozen sources, the ECO's scripts and make stages |
| `fast/` | the 1.2 GHz grade: patches, constraints, flow settings and hooks, timing ECO, checks, proofs |
| `fast_lp/` | release 2.1: patches on the grade's sources, flow settings, tree hook, make targets, proofs |
| `fast_gates/` | release 2.2: engine gate patch, flow settings, tree hook, make targets, proof |
| `doc/` | specification, interface, design review, integration notes, releases |
| `runs/` | run table, run records and layout pictures |
