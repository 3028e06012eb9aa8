# Baffin-JND

Baffin-JND is the motion-compensated temporal masking engine of a broadcast encoder's preanalysis
chip. For every 8x8 block of the 2:1 decimated luma picture it runs a full search over [-16, +15]
in both directions with sixteen SAD engines, takes the vector's speed through a piecewise-linear
sensitivity table, filters the minimum SAD with a one-pole recursive filter whose state comes from
the block that the vector points into, and returns a 12-bit JND scale and the updated state. It
finishes one block every 512 cycles. The block is hardened flat in ASAP7 at 941 ps (SS, 0.63 V,
100 C) with OpenROAD-flow-scripts and the project's own Tcl hooks, and holds about 47,000 cells
and nine SRAM macros (eight 256x64 window banks and one 2048x39 state store).

<img src="runs/signoff-3.png" width="300" alt="routed block, run signoff-3">

The picture is the routed block of run signoff-3: the two window bank columns, the engine column
between them, the state macro on the south edge and the process monitor keep-out at the
northeast corner.

## Status

The block is **signed off**: the whole sign-off command ended in SIGNOFF PASS (28 checks passed,
none pending) on the layout that `make signoff` builds. Run signoff-3 built it at commit eb897f6,
and a sign-off run on it at commit e4f643a with `--record` wrote `runs/signoff.csv`. Run signoff-4
then ran `make signoff` in a clean clone of commit d1e939d: every stage gave the same database
checksum as signoff-3, the sign-off command ended in SIGNOFF PASS with the record check holding,
and the own checks passed. The pending list `signoff/pending` is empty. Figures below come from
signoff-3 unless the run column names another; signoff-4 gave the same.

RTL freeze: the RTL is frozen at commit 81b984b, which ties off the result word's zero fields. A
later RTL change needs a reason from a report, a review finding or a failing test.

| target | specification | measured | run |
|---|---|---|---|
| throughput | at most 512 cycles per block | 512 | signoff-3 (bench, +test=workload) |
| testbench | every run passes on RTL and netlists | 10 of 10 runs, RTL, synthesized and final netlist | signoff-3 |
| coverage | 90% of lines and branches | 100% and 100% | signoff-3 |
| mutants | 85% of 30, 70% of 20 more | 100% and 100% of control mutants | signoff-3 |
| setup at SS, 941 ps | slack at least 0 | +72.0 ps (TNS 0) | signoff-3 |
| hold at SS, TT and FF | slack at least 0 | +27.5 ps at SS, +19.1 ps at TT, +9.2 ps at FF | signoff-3 |
| shift mode, 5 ns | slack at least 0 | setup +2.57 ns at SS, hold +9.2 ps at FF | signoff-3 |
| clock slew at TT | at most 60 ps | 35.8 ps | signoff-3 |
| static IR drop | at most 2.5% per rail | 2.11%, 14.8 mV (estimate: typical-only SRAM views) | signoff-3 |
| full-load power | (recorded) | 53.6 mW, 24.6 mW of it in the macros (estimate) | signoff-3 |
| idle power | at most 15% of full-load standard-cell power | 8.8% (2.59 of 29.44 mW) | own checks on signoff-3 |
| quarter-load power | at most 40% of full-load standard-cell power | 30.2% (8.89 of 29.44 mW) | own checks on signoff-3 |
| gated flops | at least 90% | 91.5% (7,384 of 8,068) | own checks on signoff-3 |
| SLVT cells | at most 25% | 0.4% (241 of 55,138) | own checks on signoff-3 |
| scan shift | 16 chains of equal length within one flop | 16 chains of 504 and 505 flops shift | own checks on signoff-3 |
| reset simulation | no unknown control output | passes, 600 cycles after reset | own checks on signoff-3 |
| floorplan rules | as the specification gives them | every rule holds on the routed layout | own checks on signoff-3 |
| placed cells | about 50,000 | 55,138 and 9 macros | signoff-3 |
| utilization | 54% at the start | 59.4% final | signoff-3 |
| routing and DRC | no marker | none (the deck ran on the 59 of 294 windows that sign-off draws; three more draws, `--only drc --seed 2`, `3` and `4`, each passed on 59 windows) | signoff-3 |

Power, IR and the macros' timing rest on the typical-only SRAM views and are estimates. The power
ratios are the own power summary's, on the final netlist with the flow's extracted parasitics at
the typical corner.

## Open items and weaknesses

- `make views` wrote the hand-off views of the signoff-3 layout (run views-1); nothing but the
  two Liberty views' clock-to-output figures was read from them.
- The DRC deck runs on a draw of 59 of the die's 294 windows. Four draws passed on the signed-off
  layout; how many distinct windows they cover together was not counted, and no run covered all
  294.
- The routing ECO stage (`flow/route_eco.tcl`) has not yet mended a marker in a full run: in
  signoff-3 it had nothing to do, and its router call routes the whole block again.
- The macro clock gates are tapped for a lead of about 50 ps over the registers that drive their
  macros, weighed against the tap's distance; the leads reached are 36.1 to 54.0 ps at SS
  (`make macro-lead` on the signoff-3 layout), six of nine more than 5 ps short of the plan's 50 ps.
- The input slices take at most two words in three cycles; resynchronisation repeats without end
  if the streams are kept two pictures apart; the flow gives `scan_en` two cycles, which the
  tester must hold (integration notes).
- Three control-side RTL commits before the freeze (782757c, 8bb7b74, c5b8d2e) removed logic that
  no input could exercise or that duplicated another check, and their messages name surviving
  mutants among the reasons. The project's rule is that a surviving mutant gets a better test and
  the design is not changed to remove one. The removals stand, and the facts they rest on are now
  tested (design review DR-16 to DR-19): three assertions in `baffin_jnd` act in every bench run on
  the RTL, and `+test=restart` covers a state stream cut inside a block row. The assertions are
  absent from the netlists, and `+test=restart` has not yet run on one (run bench-checks-bad).

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only its verdict SIGNOFF
PASS signs the block off. It also needs OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7
platform, Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog, KLayout with its Python
module (`$PYTHON_EXE`) and Python 3.

## Use

The test command is

    make ci

which runs `signoff run signoff/baffin_jnd.toml --only lock,design,bench,coverage,mutants`, checks
that the vectors in `tests/cases` match their generator, runs the flow through global and detailed
placement (failing on an unconstrained endpoint, a constraint that matches nothing, an illegal
macro or an unconnected supply), runs `signoff run --early` on the placed database, and holds the
placed design to the floorplan and scan rules. `.ci/run` installs what it needs and calls it.

`make signoff` builds the block from a clean checkout to GDS, then runs the whole sign-off command
and the project's own checks; in signoff-2 synthesis to GDS took 64 minutes on eight threads, the
sign-off command 8 and the own checks about 15; in a clean clone (signoff-4) the whole target took
88 minutes. After a change that moves the main figures, run
`signoff run signoff/baffin_jnd.toml --record` and commit `runs/signoff.csv`. `make views` writes
the hand-off views (GDS, LEF, Liberty for each corner, netlist, SPEF, SDC) to `build/views/`.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`, `final`, `early-ir`,
`check-floorplan`, `own-checks` (reset simulation, gated flops, SLVT share, scan shift, floorplan
rules, power per load) and `cases` (vectors from the reference model). Every result goes to `build/`.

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
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records and layout pictures |
