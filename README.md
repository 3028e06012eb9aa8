# Baffin-JND

Baffin-JND is the motion-compensated temporal masking engine of a broadcast encoder's preanalysis
chip. For every 8x8 block of the 2:1 decimated luma picture it runs a full search over [-16, +15]
in both directions with sixteen SAD engines, takes the vector's speed through a piecewise-linear
sensitivity table, filters the minimum SAD with a one-pole recursive filter whose state comes from
the block that the vector points into, and returns a 12-bit JND scale and the updated state. It
finishes one block every 512 cycles. The block is hardened flat in ASAP7 at 941 ps (SS, 0.63 V,
100 C) with OpenROAD-flow-scripts and the project's own Tcl hooks, and holds 48,539 placed cells
(release 1.0; 48,577 in release 1.1) and nine SRAM macros (eight 256x64 window banks and one
2048x39 state store). Release 2.0 is a 1.2 GHz grade of the same block, signed off at 833 ps in
the same outline and pins, with 49,306 placed cells, and release 2.1 is that grade with 18% less
full-load standard-cell power (48,021 placed cells), a drop-in for it.

<img src="runs/signoff-5.png" width="300" alt="routed block, run signoff-5">

The picture is the routed block of run signoff-5: the two window bank columns, the engine column
between them, the state macro on the south edge and the process monitor keep-out at the
northeast corner.

## Status

### Release 2.1, power recovery of the 1.2 GHz grade

Release 2.1 is commit c00049f (tag `v2.1`), the 1.2 GHz grade with 18% less full-load
standard-cell power, a drop-in for release 2.0 (same function, ports, throughput, outline, pins,
pin order and keep-out at 833 ps). Each group of four SAD engines shares one operand stage and
one clock gate, and the sequencer's block registers sit behind a gate of their own (`fast_lp/`,
specification, section Power recovery of the 1.2 GHz grade). It is **signed off**: in run
signoff-11, `make signoff` in a clean clone of c00049f with an empty home folder built and signed
off all four releases (212 minutes), each sign-off ending in SIGNOFF PASS with its own checks
passing, releases 1.0, 1.1 and 2.0 with the checksums of signoff-5, eco-1 and signoff-9, and
release 2.1 with lp-signoff-2's databases byte for byte. `signoff run
signoff/baffin_jnd_fast_lp.toml --release` then ended in SIGNOFF PASS there (run release-5), and
the views of all four releases passed their checks (run views-7). Records:
`runs/release-5.rst`, `runs/lp-signoff-2.rst`, `runs/power-breakdown-1.rst`,
`runs/lp-proof-1.rst`. Figures below come from lp-signoff-2, which signoff-11 gave again to
within 0.1%, unless the run column names another. What changes for the chip is in the
integration notes, section Release 2.1.

<img src="runs/release-5.png" width="300" alt="routed release 2.1, run signoff-11">

| target | specification or goal | release 2.1 | release 2.0 | run |
|---|---|---|---|---|
| full-load standard-cell power (power summary, TT) | at most 29.4 mW | 26.741 mW (-18.2%) | 32.687 mW | lp-signoff-2 |
| `power_mw` in sign-off | at most 56.62 mW | 53.994 mW | 59.846 mW | lp-signoff-2 |
| idle / quarter load | at most 15% / 40% of full load | 11.0% / 31.6% | 9.5% / 30.8% | lp-signoff-2 |
| setup at SS / TT / FF | at least 0 | +7.4 / +90.0 / +130.8 ps | +28.7 / +96.4 / +127.1 ps | lp-signoff-2 |
| hold at SS / TT / FF | at least 0 | +20.1 / +14.0 / +6.6 ps | +11.9 / +9.2 / +2.5 ps | lp-signoff-2 |
| clock slew at TT | at most 60 ps | 34.3 ps | 58.5 ps | lp-signoff-2 |
| port registers' clock offset | within 41.7 ps | 39.7 ps | 37.0 ps | lp-signoff-2 |
| static IR drop | at most 2.5% | 0.75% (estimate) | 0.92% | lp-signoff-2 |
| gated flops | at least 90% | 91.1% (5,984 of 6,567) | 91.3% | lp-signoff-2 |
| SLVT cells | at most 25% | 0.4% (178 of 48,021) | 0.5% | lp-signoff-2 |
| scan chains | 16 within one flop | 16 of 410 and 411 flops | 505 and 506 | lp-signoff-2 |
| frozen pins, pin order, outline | no change against release 2.0 | no change | | lp-signoff-2 |
| testbench, faults | twelve runs; each fault caught | 12 of 12; 10 of 10 | | release-5 |
| `--release` | SIGNOFF PASS, nothing open | SIGNOFF PASS, release true | SIGNOFF PASS | release-5 |

The breakdown of release 2.0 (run power-breakdown-1) put 68% of full-load standard-cell power in
the engines and their gated trees. After the change, registers draw 3.84 mW less and the clock
network 2.83 mW less, while the logic draws 0.72 mW more because each shared operand bit drives
four engines (runs/lp-signoff-2.rst). That fan-out costs the difference stage about 60 ps (now
+17.3 ps at SS), and setup at SS keeps +7.4 ps. The first layout (lp-signoff-1) was stopped at
global route, where a port register hung by the tree builder on a trunk net stood 61 ps off the
mean; release 2.1's tree hook (`fast_lp/tree.tcl`) now moves such a register to a leaf net.

### Release 2.0.1, the grade's views

Release 2.0.1 is commit 0d4eb96 (tag `v2.0.1`) and the current hand-off of release 2.0's layout
(release 2.1's views are written by the same writer). Its
layout is release 2.0's (the databases of run signoff-9) and only its Liberty views are new, so
for the chip only the views and the margins that go with them change. The writer
(`flow/views.tcl`) now times the clock tree from the constraints' `BUFx4_ASAP7_75t_R` driving
`clk` and takes that cell's delay up to the tree's first buffer out of every `clk` arc. Release
2.0's views had been timed from an ideal ramp at `clk`, which made their clock 4.66 ps (SS) and
4.30 ps (FF) late, and their input setup that much optimistic (run views-5). In run views-6,
`make views`, `make eco-views` and `make fast-views` in the clean clone of signoff-9 at 0d4eb96
passed every view check for the three releases, input setup now within 1.8 ps of flat timing
without derates (bound 6.0 ps). `signoff run signoff/baffin_jnd_fast.toml --release` ended in
SIGNOFF PASS there (run release-4). The chip margins for the views are recomputed in the
integration notes, sections Timing views and Release 2.0.1: for the grade 31 and 19 ps for setup
at the inputs (SS, FF; release 2.0 asked 23 ps at FF) and 21 and 13 ps for hold at the inputs.
The residual 1.8 ps (SS) and 0.7 ps (FF) is Liberty's lumped pin capacitance at `clk`, into which
a cell is slower than into the routed net. Records: `runs/views-5.rst`.

### Release 2.0, the 1.2 GHz grade

Release 2.0 is commit c51da5d (tag `v2.0`): the block at 1.2 GHz, 833 ps at SS, with release
1.1's function, ports and throughput, in the same outline, pins, pin order and monitor keep-out.
It is **signed off**: in run signoff-9, `make` in a clean clone of 2d3f1cd with an empty home
folder built the three layouts, and the sign-off command ended in SIGNOFF PASS on each, with the
own checks passing; `signoff run signoff/baffin_jnd_fast.toml --release` ended in SIGNOFF PASS
on that clone at c51da5d (run release-3). c51da5d changes only the flow variant that `make
fast-views` reads. In run signoff-11 (a clean clone of c00049f) `make signoff` rebuilt the grade
with the stage checksums of signoff-9 and its sign-off and own checks passed again, and `make
fast-views` passed (runs/release-5.rst). Release 2.0's Liberty views failed the view check by 0.4 ps (run views-4) and
are replaced by release 2.0.1's. The grade is built from `fast/`:
patches to release 1.1's sources, its own constraints, flow settings (a strengthened M8/M9 grid,
the tree hook `fast/tree.tcl`), results folder, own checks, proofs and a timing ECO stage
(`make fast-src`, `fast-final`, `fast-eco`, `fast-signoff`, `fast-own-checks`, `fast-views`,
`fast-proof`, `fast-ci`). Its configuration is `signoff/baffin_jnd_fast.toml`, with a `[frozen]`
table that holds pins, pin order and outline to release 1.1's final database. What changes for
the chip (power, supply straps, chain lengths, margins) is in the integration notes, section
Release 2.0. Figures below come from signoff-9, which gave those that run fast-signoff-3 recorded
with `--record`, unless the run column names another.

<img src="runs/fast-signoff-3.png" width="300" alt="routed grade, run fast-signoff-3, drawn again from signoff-9 byte for byte">

| target | specification or goal | release 2.0 | run |
|---|---|---|---|
| clock | 833 ps at SS, 0.63 V, 100 C | met | signoff-9 |
| testbench | the twelve runs of release 1.1 pass on RTL and netlists | 12 of 12 on RTL, synthesized and final netlist | signoff-9 |
| faults | each planted fault fails the bench or proof | 6 of 6 (four clock-gate survivors of release 1.1 among them) | signoff-9, fast-mutants-1 |
| RTL changes keep every port | proof against release 1.1 | both proofs pass | fast-proof-1, ci-1 |
| setup at SS / TT / FF | slack at least 0 | +28.7 / +96.4 / +127.1 ps | signoff-9 |
| hold at SS / TT / FF | slack at least 0 | +11.9 / +9.2 / +2.5 ps | signoff-9 |
| shift mode, 5 ns | slack at least 0 | setup +2.18 ns at SS | signoff-9 |
| clock slew at TT | at most 60 ps | 58.5 ps | signoff-9 |
| port registers' clock offset | within 41.7 ps (5%) of the mean arrival | port skew 37.0 ps | signoff-9 |
| static IR drop | at most 2.5% per rail | 0.92% (estimate) | signoff-9 |
| early IR at the grade's loads | at most 1.0% (G-3) | 0.27% / 0.51% (VDD / VSS) | fast-grid-1 |
| full-load power | (recorded) | 59.8 mW, 27.6 mW in the macros (estimate) | signoff-9 |
| idle power | at most 15% of full-load standard-cell power | 9.5% of 32.69 mW | own checks, signoff-9 |
| quarter-load power | at most 40% | 30.8% of 32.69 mW | own checks, signoff-9 |
| gated flops | at least 90% | 91.3% (7,384 of 8,090) | own checks, signoff-9 |
| SLVT cells | at most 25% | 0.5% (264 of 49,306) | own checks, signoff-9 |
| scan shift | 16 chains within one flop | 16 chains of 505 and 506 flops shift | own checks, signoff-9 |
| reset simulation | no unknown control output | passes | own checks, signoff-9 |
| floorplan rules | as specified | every rule holds | own checks, signoff-9 |
| frozen pins, pin order, outline | no change against release 1.1 | no change | signoff-9 |
| placed cells, utilization | about 50,000 | 49,306 and 9 macros, 58.0% | signoff-9 |
| routing and DRC | no marker | none | signoff-9 |
| hand-off views | every view check passes | release 2.0: abstract and power view pass, the Liberty check failed (input setup 6.2 to 6.45 ps better in the slow view than flat without derates, bound 6.0 ps); release 2.0.1: every check passes, within 1.8 ps | views-4, views-6 |

The grade's RTL has two patches (the picture number compare made a cycle early, the search range
mask registered) and five assertions. The routed block read -4.58 ps at SS on 17 endpoints of the
state slice's entry words; the timing ECO (`make fast-eco`) mended it with 52 Vt swaps on the
routed database and no routing change (+24.54 ps by its own extraction, +28.7 ps at sign-off).
Release 2.0's Liberty views missed the project's own view check by 0.4 ps (run views-4); the
cause (an ideal ramp at `clk` in the writer) and release 2.0.1's views are described above. In signoff-9 the first form of `make fast-views` wrote the abstract and
Liberty views from the database before the timing ECO, and the same check failed on it (state in
setup 21.3 ps off); commit c51da5d fixed that.

Other open items of the grade: clock slew (58.5 of 60 ps) and hold at FF (+2.5 ps) leave little
margin; the macro clock-gate leads at the tree step range from 39.7 to 74.2 ps and did not
converge to the aim of 58 ps within 3 ps (signoff-9); the port registers' worst offset printed at
the tree step is -27.0 ps, none beyond the aim of 35 ps.

The runs that decided the grade are fast-place-1 and fast-place-2 (placement at 833 ps before and
after the RTL patches), fast-grid-1 (the grid), fast-signoff-1 (a clock slew miss on two
registers hung on trunk nets, mended by `fast/tree.tcl`), fast-signoff-2 (-4.58 ps, which led to
the ECO stage) and fast-signoff-3.

### Release 1.1

Release 1.1 is commit ecb2790 (tag `v1.1`). Both releases still build: in run signoff-9 (a clean
clone of 2d3f1cd, empty home folder) `make` rebuilt release 1.0 with the stage checksums of
signoff-5 and release 1.1 with the files of eco-1 byte for byte, both sign-offs ended in SIGNOFF
PASS with the own checks passing, and `make views` and `make eco-views` passed every view check
(runs/release-3.rst); run signoff-11 (a clean clone of c00049f) did the same again with `make
signoff`, `make views` and `make eco-views` (runs/release-5.rst). It changes the picture synchroniser alone, as a
functional ECO on the release 1.0 layout, so that streams two pictures apart at a reset
resynchronise (interface document, section Search and resynchronisation). At the ports, streams
whose picture numbers stay two apart after a reset now start within four header compares, where
release 1.0 dropped their headers for ever, and `cur_ready` holds a header until the reference and
state ports have taken the header before it, so the current source runs at most one picture ahead
where it ran up to three. There is no new port and no new register. The release 1.1 configuration
`signoff/baffin_jnd_eco.toml`, with the same locked limits, a `[frozen]` table that keeps the
released pins, pin order, outline, clock tree and placement (only the 70 replaced cells excepted)
and goals on the patch's size and release 1.0's recorded slack, ends in **SIGNOFF PASS**: run eco-1
(30 checks, with `--record`), run signoff-8 (`make signoff` in a clean clone of `v1.1` with an
empty home folder, which signs off release 1.0 and then release 1.1, each with the own checks) and
run release-2 (`signoff run signoff/baffin_jnd_eco.toml --release` on that clone). Release 1.0
still builds with `make`: `make final` and `make views` give its database and views, and
signoff-8 rebuilt it with the stage checksums of signoff-5. Figures below come from eco-1 and its
own checks, unless the run column names another. Commits after `v1.1` change documents, run
records and one comment of the release 1.1 configuration only.

| target | specification or goal | release 1.1 | release 1.0 | run |
|---|---|---|---|---|
| streams two apart at a reset | resynchronise within a bound | start within 4 compares (at most 2 current, 3 reference or state headers dropped) | never start | resync-1 |
| testbench | every run passes on RTL and netlists | 12 of 12 runs (`+test=resync` added) on RTL, synthesized and final netlist | 11 of 11 | eco-1 |
| coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | eco-1 |
| mutants | 85% of 30, 70% of 20 more | 100% and 100% | 100% and 100% | eco-1 |
| throughput | at most 512 cycles per block | 512 | 512 | eco-1 |
| setup at SS, 941 ps | at least 62.584 ps (goal) | +66.7 ps | +72.6 ps | eco-1 |
| hold at SS, TT and FF | at least 2.985 ps (goal) | +10.8, +7.7, +3.5 ps | +11.3, +8.1, +3.0 ps | eco-1 |
| shift mode, 5 ns | slack at least 0 | setup +2.13 ns at SS | +2.12 ns | eco-1 |
| cells added, removed, moved | at most 108, 70, 0 (goals) | 108, 70, 0 | | eco-1 |
| nets rerouted | at most 400 (goal) | 379 (by DEF: 105 new, 67 removed, 37 with changed pins, and 172 others moved by the router, 61 of them clock nets) | | eco-1 |
| frozen pins, pin order, outline, clock tree, placement | no change | no change | | eco-1 |
| clock slew at TT | at most 60 ps | 34.5 ps | 34.3 ps | eco-1 |
| static IR drop | at most 2.5% per rail | 2.14% (estimate) | 2.14% | eco-1 |
| full-load power | (recorded) | 52.9 mW, 24.6 mW in the macros (estimate) | 52.9 mW | eco-1 |
| idle power | at most 15% of full-load standard-cell power | 9.0% (2.60 of 28.74 mW) | 9.0% | own checks on eco-1 |
| quarter-load power | at most 40% | 30.4% (8.74 of 28.74 mW) | 30.4% | own checks on eco-1 |
| gated flops | at least 90% | 91.5% (7,384 of 8,068) | 91.5% | own checks on eco-1 |
| SLVT cells | at most 25% | 0.5% (241 of 48,577) | 0.5% | own checks on eco-1 |
| scan shift | 16 chains within one flop | 16 chains of 504 and 505 flops shift | same | own checks on eco-1 |
| reset simulation | no unknown control output | passes on the patched RTL | passes | own checks on eco-1 |
| floorplan rules | as specified | every rule holds | every rule holds | own checks on eco-1 |
| die area | at most 29,000 um2 (goal) | 28,953 um2 | 28,953 um2 | eco-1 |
| placed cells | about 50,000 | 48,577 and 9 macros | 48,539 | eco-1 |
| routing and DRC | no marker | none | none | eco-1 |
| hand-off views | every view check passes | pass (`make eco-views`, views in `build/views_eco/`) | pass | views-3 |

The ECO is a chain of make stages on the release 1.0 database, each saving its database:
`eco-src` applies the patches in `eco/` to a copy of the frozen sources in `build/eco/src`,
`eco-synth` synthesises that copy with the released settings, `eco-patch` compares every endpoint
of the synchroniser exhaustively between the released and the patched synthesis and writes the
cells of the changed logic as a patch, `eco-layout` edits the netlist, legalises only the new cells
and routes the touched nets globally, `eco-route` runs the detailed router, and `eco-final` writes
the database, netlist, SPEF and GDS by the flow's final step (run eco-1). The change's review
findings E-1 to E-5 and the findings R-1 and R-2 of its own review are in the design review.

### Release 1.0

Release 1.0 is commit 04c8835 (tag `v1.0`). The block is **signed off** at 941 ps: the whole
sign-off command ends in SIGNOFF PASS (29 checks passed, none pending) on the layout that
`make signoff` builds. Run signoff-5 built that layout at commit 872ba06, and a sign-off run on it
with `--record` wrote `runs/signoff.csv`. Run signoff-7 then ran `make signoff` in a clean clone of
`v1.0` with an empty home folder: every stage gave the database of signoff-5, the sign-off command
ended in SIGNOFF PASS with the lock and record checks holding, and the own checks passed. The
release run, `signoff run signoff/baffin_jnd.toml --release` on that clone, also ended in SIGNOFF PASS (run
release-1). The locked limits carry the outline goal (die area at most 29,000 um2), which passes at
28,953 um2. The pending list `signoff/pending` is empty. Figures below come from signoff-5, and
signoff-7 gave the same, unless the run column names another. Commits after `v1.0` change documents and run
records only.

RTL freeze: the RTL is frozen at commit 81b984b, which ties off the result word's zero fields.
Commit 16edff8 added assertions only, which synthesis drops. A later RTL change needs a reason
from a report, a review finding or a failing test.

| target | specification | measured | run |
|---|---|---|---|
| throughput | at most 512 cycles per block | 512 | signoff-5 (bench, +test=workload) |
| testbench | every run passes on RTL and netlists | 11 of 11 runs, RTL, synthesized and final netlist | signoff-5 |
| coverage | 90% of lines and branches | 100% and 100% | signoff-5 |
| mutants | 85% of 30, 70% of 20 more | 100% and 100% of control mutants | signoff-5 |
| setup at SS, 941 ps | slack at least 0 | +72.6 ps (TNS 0) | signoff-5 |
| hold at SS, TT and FF | slack at least 0 | +11.3 ps at SS, +8.1 ps at TT, +3.0 ps at FF | signoff-5 |
| shift mode, 5 ns, `scan_en` timed | slack at least 0 | setup +2.12 ns at SS, hold +3.0 ps at FF | signoff-5 |
| clock slew at TT | at most 60 ps | 34.3 ps | signoff-5 |
| static IR drop | at most 2.5% per rail | 2.14%, 15.0 mV (estimate: typical-only SRAM views) | signoff-5 |
| full-load power | (recorded) | 52.9 mW, 24.6 mW of it in the macros (estimate) | signoff-5 |
| idle power | at most 15% of full-load standard-cell power | 9.0% (2.60 of 28.73 mW) | own checks on signoff-5 |
| quarter-load power | at most 40% of full-load standard-cell power | 30.4% (8.74 of 28.73 mW) | own checks on signoff-5 |
| gated flops | at least 90% | 91.5% (7,384 of 8,068) | own checks on signoff-5 |
| SLVT cells | at most 25% | 0.5% (241 of 48,539) | own checks on signoff-5 |
| scan shift | 16 chains of equal length within one flop | 16 chains of 504 and 505 flops shift | own checks on signoff-5 |
| reset simulation | no unknown control output | passes, 600 cycles after reset | own checks on signoff-5 |
| floorplan rules | as the specification gives them | every rule holds on the routed layout | own checks on signoff-5 |
| die area | at most 29,000 um2 (goal) | 28,953 um2 (139.27 x 207.90 um) | signoff-5 |
| placed cells | about 50,000 | 48,539 and 9 macros (2,315 hold buffers) | signoff-5 |
| utilization | 54% at the start | 57.7% final | signoff-5 |
| routing and DRC | no marker | none (59 windows a draw; seventeen draws covered 206 of 294 windows) | signoff-5, drc-windows-1 |

Power, IR and the macros' timing rest on the typical-only SRAM views and are estimates. The power
ratios are the own power summary's, on the final netlist with the flow's extracted parasitics at
the typical corner.

Changes since signoff-3: the scan chains are stitched again after the clock tree so that each leaf
net's flops follow one another, and hold is repaired with 15 ps to spare in place of 20. The hold
buffers fell from 8,914 to 2,315 and the placed cells from 55,138 to 48,539, and the standard
cells' full-load power from 29.44 to 28.73 mW (own summary); the hold slack at FF fell from +9.2 to
+3.0 ps (run hold-1). The shift mode now times `scan_en` as a data input at 5 ns (run shift-1).

## Open items and weaknesses

- Release 2.1's release run (release-5) and signoff-11 ran in a clone, where the lock check is
  not applicable (it reads the shared lock beside the workspace); `signoff lock` in the workspace
  at c00049f gave LOCK PASS. The views of signoff-11 (run views-7) were made by `make views`,
  `eco-views`, `fast-views` and `lp-views` run by hand beside the sign-off phase, not by one
  `make` of the target `all`.
- Release 2.1: setup at SS keeps +7.4 ps (release 2.0: +28.7 ps), the difference stage that the
  shared operands feed keeps +17.3 ps, and the port registers' offset is 39.7 ps of 41.7 ps. The
  macro clock-gate leads at the tree step (22.7 to 59.5 ps) did not converge to their aim.
- Release 2.1: the engine gates' assertions are checked by the bench only; the proofs model the
  clock gates as ideal enables and cut the search's other submodules out, whose files are the
  same in both releases (run lp-proof-1).

- Release 2.0.1: the Liberty views model `clk` as a lumped capacitance, so for a chip that drives
  it with a cell they still read input setup about 1.8 ps (SS) and 0.7 ps (FF) better and input
  hold as much worse than flat timing (run views-5); the margins of the integration notes cover
  it. The views' clk arcs are moved by the driving cell's delay after `write_timing_model`, a
  step of the project's writer, since `write_timing_model` left out a negative clock source latency
  that was tried first (run views-5).
- Release 2.0: thin margins at sign-off, clock slew 58.5 ps against 60 ps at TT and hold +2.5 ps
  at FF (signoff-9). The macro clock-gate leads at the tree step (39.7 to 74.2 ps) did not
  converge to the aim of 58 ps within 3 ps.
- Release 2.0: the four clock-gate survivors of release 1.1's extra mutant draws are caught by
  the grade's assertions only in planted copies and the sign-off faults; the sign-off mutants
  check removes assertions, so in its own draws (seeds 2 and 3) they still count as survivors
  (run fast-mutants-1).
- Release 2.0: the early IR figure is a guide only; the early-to-routed factor moved from 1.7 to
  about 2.4 between placements (specification, section 1.2 GHz grade), and the routed block's
  0.92% comes from sign-off on typical-only SRAM views (an estimate).
- Release 1.1: a second reset before the first picture after a reset has started can leave the
  streams four pictures apart, with every result wrong until the next reset (design review R-1
  and R-2, interface document, section Not handled). The 2-bit picture number cannot tell a stream
  two pictures ahead from one two behind, so this is not fixed. It was shown on the patched
  module alone, outside the testbench.
- Release 1.1: the detailed router's repair passes moved the wiring of 172 nets that the patch did
  not touch, 61 of them clock nets, so the change is not confined to the synchroniser's wiring
  (run eco-1). Setup slack fell from 72.6 to 66.7 ps on a path from the current slice's valid
  register, whose net drives one more synchroniser input than before; the path was not compared
  stage by stage with the release 1.0 path.
- Release 1.1: the testbench checks the bound on dropped headers on its own replay of the rule
  from the word positions it saw, not on drops counted at the ports. Two extra mutant draws of the
  patched copy (seeds 2 and 3) leave four survivors on clock-gate enables of release 1.0 logic in
  `jnd_distribution` and `jnd_masking_filter`, which have no new test (run resync-1). The power
  of the three loads on the release 1.1 netlist comes from the release 1.0 testbench's runs, whose
  vectors the patch leaves as they are.
- Hold at FF is +3.0 ps in release 1.0 and +3.5 ps in release 1.1, on a scan hop between two leaves of the tree, where signoff-3 kept
  9.2 ps. A chip whose flat timing reads hold inside the block a few ps worse than the block alone
  must keep its own margin on these paths (integration notes, section Timing views).
- The DRC deck runs on a draw of 59 of the die's 294 windows. Seventeen draws on the released
  layout passed and covered 206 windows together; 88 were never drawn, 56 of them over macros, 4
  in the monitor keep-out and 28 in the outer strips of standard-cell rows (run drc-windows-1).
- The routing ECO stage (`flow/route_eco.tcl`) has not yet mended a marker in a full run: in
  signoff-3 and signoff-5 it had nothing to do, and its router call routes the whole block again.
- The macro clock gates are tapped for a lead of about 50 ps over the registers that drive their
  macros; on signoff-5 the leads are 33.1 to 52.7 ps at SS, six of nine more than 5 ps short of
  50 ps (`make macro-lead`, a figure, not a check).
- The input slices take at most two words in three cycles; in release 1.0, resynchronisation
  repeats without end if the streams are kept two pictures apart; `scan_en` may change only in a 5 ns cycle, and its
  change within a 941 ps cycle is not timed (integration notes, section Scan test).
- Three control-side RTL commits before the freeze (782757c, 8bb7b74, c5b8d2e) removed logic that
  no input could exercise or that duplicated another check, and their messages name surviving
  mutants among the reasons. The project's rule is that a surviving mutant gets a better test and
  the design is not changed to remove one. The removals stand, and the facts they rest on are now
  tested (design review DR-16 to DR-19): three assertions in `baffin_jnd` act in every bench run on
  the RTL, and `+test=restart` covers a state stream cut inside a block row (run bench-checks-bad).
  The assertions are absent from the netlists; `+test=restart` ran on both netlists in signoff-5.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only its verdict SIGNOFF
PASS signs the block off. It also needs OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7
platform, Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog, KLayout with its Python
module (`$PYTHON_EXE`) and Python 3.

## Use

The test command is

    make ci

which makes the release 1.1, grade and release 2.1 copies of the sources (`make fast-src`, `make
lp-src`) and then runs eight groups side by side, each logged to `build/ci/` and printed when all have ended: the lock,
design, bench, coverage and mutants checks of `signoff/baffin_jnd.toml` with the check that the
vectors in `tests/cases` match their generator (`ci-release`), the same checks of
`signoff/baffin_jnd_eco.toml` (`ci-eco`) and of `signoff/baffin_jnd_fast.toml` (`ci-grade`), the
release flow through global and detailed placement (failing on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply) with `signoff run
--early` and the floorplan and scan rules on the placed database (`ci-flow-release`), the grade's
flow through global placement with `signoff run --early` and the floorplan check
(`ci-flow-grade`), the same two groups for release 2.1 (`ci-lp`, `ci-flow-lp`), and the proofs of
the grade and of release 2.1 (`ci-proof`). A group that fails or leaves no exit
status fails CI (seen with a group that does not exist, run ci-1). `.ci/run` installs what it
needs and calls it. With the eight groups it passed in 525 s (9 minutes) in a clean clone of df3aef6
with an empty home folder and nothing else running (run ci-4, runs/release-5.rst), and in 12
minutes in a clean clone of ee7a3dd beside a sign-off run (run ci-3, runs/lp-signoff-2.rst). In a clean clone of 41186f7 with an empty home folder it passed in 8 minutes
on a machine that ran nothing else but two short timing sessions at its start (run ci-2), and in
9 minutes at 4940ff3 beside the synthesis of run signoff-9 (run ci-1); run in turn, the same
checks had taken 1,215 s in the CI of the previous landing.

`make` alone (target `all`) rebuilds every result from the checkout: `make signoff`, then
`make views`, `make eco-views`, `make fast-views` and `make lp-views`. `make signoff` lays out
release 1.0 and then release 2.1 beside the grade and signs off all four releases in turn. Release
2.1's targets are the grade's with the prefix `lp-` in place of `fast-` (`make lp-eco`,
`lp-signoff`, `lp-own-checks`, `lp-views`), which run the grade's recipes with release 2.1's
sources, configuration and folders (`fast_lp/fast_lp.mk`), and `make lp-proof` and
`lp-proof-bad` run its proofs and their faults.

`make signoff` builds release 1.0 from a clean checkout to GDS and runs the whole sign-off command
and the project's own checks on it, then applies the release 1.1 ECO to that layout (`make eco`)
and runs the release 1.1 sign-off command and the own checks on the ECO layout
(`make eco-signoff`), and lays out the 1.2 GHz grade beside release 1.0 through its timing ECO
and signs it off (`make fast-signoff`), on eight threads each. In signoff-5 synthesis to GDS took 65 minutes, the
sign-off command 7 and the own checks 16; the ECO took 26 minutes in signoff-8, 21 of them in
the detailed router, and the whole target took 102 minutes in a clean clone of `v1.1`. After a change that moves the main figures, run `signoff run
signoff/baffin_jnd.toml --record` (or the release 1.1 configuration) and commit
`runs/signoff.csv`. `make views` writes
the hand-off views (GDS, LEF, Liberty for each corner, netlist, SPEF, SDC and the per-load power
summary) to `build/views/` and checks them: the abstract against the netlist and the monitor
keep-out, both SDC views on the netlist, and each Liberty view against flat timing.
`make eco-views` does the same for release 1.1 into `build/views_eco/`.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`, `final`, `early-ir`,
`check-floorplan`, `own-checks` (reset simulation, gated flops, SLVT share, scan shift, floorplan
rules, power per load), `cases` (vectors from the reference model), the release 1.1 stages
`eco-src`, `eco-synth`, `eco-patch`, `eco-layout`, `eco-route`, `eco-final`, `eco-own-checks` and
`eco-checks-bad` (the ECO scripts on bad inputs). Every result goes to `build/`.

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
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records and layout pictures |
