Run gates-signoff-1: release 2.2 laid out and signed off
=======================================================

Release 2.2 takes release 2.1's sources with ``fast_gates/engine_gates.patch``, which gives each
SAD engine its own clock gate beside its group's stage gate. The layout ran in the workspace, on
eight threads, at the commits named below: ``make gates-place``, ``make gates-cts`` (eight tree
steps, five of them run to the end), ``make gates-eco`` (route, final and the timing ECO, which
ran three times), then ``signoff run signoff/baffin_jnd_fast_gates.toml --record`` twice and
``make gates-own-checks``. The runs before it (``--only`` runs gates_bench_1 and
gates_faults_1) passed the bench's twelve runs and all twelve faults, the two new engine gate
faults among them.

Placement
---------

Synthesis through placement took about 6 minutes: 45,668 synthesized cells and 61 clock gates
(release 2.1: 45 gates), 55% utilization, and the placer's timing-driven estimate the same as
release 2.1's.

Tree step
---------

The first tree, with the stock tree builder and re-taps of late engine gates from other tree
nets, gave the engine gates 15 to 78 ps of skew against their stage gates, and the re-taps, which
move in steps of 25 ps or more, left -1.5 to +38.8 ps. The aligner's subtree sat 41 ps and the
filter's work gate 35 ps ahead of the mean of all registers. Each attempt after it changed the
hook (``fast_gates/tree.tcl``) for a cause read in the one before::

   attempt  hook                                                engine skew     port offset  hold buffers  setup after repair
   1        stock tree, late engine gates tapped again           -1.5 to +38.8   +31.0 ps     3,111         +2.75 ps
   3        each engine gate behind a sized buffer at its stage   -1.1 to  +7.8   +41.0 ps     3,130         +4.17 ps
   4        and every early register gate delayed to the mean     -1.1 to +11.5   +18.6 ps     3,087         +6.22 ps
   6        and stage gates aimed ahead of their row gates        -24.2 to +7.2   +30.7 ps     2,982         -1.99 ps
   8        engine buffers hung before the stage gates move       -1.1 to  +7.8   +32.8 ps     2,555         +3.67 ps
   release 2.1                                                                  +20.1 ps     2,351         +6.89 ps

The port offset is the tree step's own estimate at SS with placement parasitics, the worst of
270 port registers against the mean. Attempt 3 brought the engines into the window but left
the early subtrees pulling the mean down, so that 109 port registers stood beyond the aim of
35 ps. Attempt 4 put 438 hold buffers in front of the stage registers (release 2.1: 86), because
the stage gates were delayed to the mean past their row gates, whose words they load directly.
Attempt 6 hung the engine gates on the stage nets after the stage gates had been moved, and
their loads moved the stage registers again. Attempts 2, 5 and 7 were stopped at the hook's
report, each for one of these causes. Attempt 8, the hook as committed at 7c8d46e, moved 20
register gates toward the mean, the four stage gates 8 ps ahead of their row gates, and sized
each engine's buffer twice over::

   [INFO FLW-0968] 20 register gates moved toward the mean of 368.7 ps
   [INFO FLW-0961] difference stage and accumulator controls: setup -10.1 ps, hold +1.5 ps, engine skew -1.1 to +7.8 ps
   [INFO FLW-0946] 270 port registers, mean arrival of 6576 registers 375.2 ps, worst offset +32.8 ps at
   u_res_slice/entry_valid$_SDFF_PP0_, 0 beyond 35 ps, bound 41.7 ps

After the tree's repair (``make gates-cts-report``) the engine skews read +1.4 to +11.8 ps with
placement parasitics, engine 6 beyond the window, and the stage +10.3 ps of setup at SS and
+15.5 ps of hold at FF. The macro clock-gate leads were 22.9 to 53.8 ps against the aim of
58 ps, as unconverged as release 2.1's 22.7 to 59.5 ps.

Route and timing ECO
--------------------

Global routing read +0.05 ps at SS after 138 more hold buffers, with no overflow. Detailed
routing took 40 minutes and ended with no violation, and the routed block read +8.87 ps at SS.
The timing ECO, with its 8 ps margin, found nothing to repair.

The first sign-off run failed two checks::

   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.000242 ns (at least 0), state_valid to u_state_slice/entry_word[54]$_DFFE_PP_/D
   FAIL  electrical   9 of 13 items passed
           fail slew/func/SS: 4 pins over; worst u_search/u_min_select/_2746_/B 0.322 ns (at most 0.32)

Sign-off takes the port budgets' reference register from the mean arrival of the routed block,
while the ECO read ``6_final.sdc``, which keeps the reference that the tree step chose. The four
slew pins hang on one net of 17 loads driven by a ``BUFx5`` (``u_search/place5498``). Fixes, for
release 2.2 only, through settings in ``fast_gates/config.mk`` that the grade and release 2.1 do
not set: ``ECO_SDC`` makes the ECO read the constraints again on its extraction, after which it
read +0.55 ps, and ``ECO_SLEW_LIMIT`` (304 ps, 5% under the library's 320 ps) swaps the driver of
each net over it to the next faster Vt. A first form repaired slew with ``repair_design``, whose
three buffers sent the block to a detailed route that counted over a million violations at the
end of its first pass; it was stopped. A second form stopped in ``fast/timing_eco_swap.tcl``,
which read each swap line as a Tcl list and lost the escapes of ``phase\[6\]``; the line is now
parsed as two words. The ECO that stands swapped 46 cells to SLVT (44 for setup, the ``BUFx5``
and ``u_masking_filter/phase[6]`` for slew) and routed no net again.

Sign-off
--------

The second sign-off run, with ``--record``::

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       10 of 10 items passed
   PASS  frozen       3 of 3 items passed
   PASS  goals        3 of 3 items passed
   PASS  faults       12 of 12 items passed
   figures: ... synth_cells=45668 ... cell_area_um2=6559.1 ... power_mw=53.54 period_ns=0.833
   setup_slack_ns=0.008871 hold_slack_ns=0.008963 ...
   SIGNOFF PASS baffin_jnd_fast_gates: 30 passed; not applicable: antenna, rebuilt, levels, record

The own checks (``make gates-own-checks``) passed::

   reset_sim: PASS, control outputs known in all 600 cycles after reset, headers taken on 3 of 3 streams
   gated_flops: PASS, 91.1% of flops behind clock gates (5984 of 6567, 583 on clk directly, 0 elsewhere)
   unit_gates: PASS, each of 18 units (16 engines, the aligner and the masking filter) has clock gates of its own
   slvt_share: PASS, 0.5% of placed standard cells are SLVT (244 of 48024, ...)
   scan_shift: PASS, 16 chains of 410 to 411 flops, at least 64 random bits each arrived after the chain length
   every floorplan rule holds
   power_summary: PASS, idle 11.9% (at most 15%) and quarter 32.3% (at most 40%) of full-load
   standard-cell power, 26.277 mW
   stage_timing: PASS, SS: engine skew +0.2 to +6.5 ps (window -10 to +10 ps), stage setup +29.0 ps
   stage_timing: PASS, FF: stage hold +16.7 ps

``unit_gates`` passed on both netlists. ``make unit-gates-bad`` failed as it must on release
2.1's synthesized and final netlists and on release 2.2's netlist with engine 5's differences on
``clk``, and ``make stage-check-bad`` failed on release 2.1's stage (engine 5 at -11.6 ps).

.. list-table:: Release 2.2 against release 2.1 (lp-signoff-2, signoff-11)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 2.2
     - release 2.1
   * - setup at SS / TT / FF
     - +8.9 / +101.1 / +131.9 ps
     - +7.4 / +90.0 / +130.8 ps
   * - hold at SS / TT / FF
     - +33.3 / +19.3 / +9.0 ps
     - +20.1 / +14.0 / +6.6 ps
   * - difference stage, setup at SS / hold at FF
     - +29.0 / +16.7 ps
     - +17.3 / +15.2 ps
   * - engine skew against the stage registers at SS
     - +0.2 to +6.5 ps
     - -11.6 to +2.6 ps (one gate)
   * - clock slew at TT
     - 39.5 ps
     - 34.3 ps
   * - port registers' offset, functional mode at SS
     - 19.2 ps (at most 41.65)
     - 23.9 ps
   * - port registers' offset, largest over both modes (shift allows 250 ps)
     - 49.9 ps
     - 39.7 ps
   * - clock gates on the free clock
     - 61
     - 45
   * - clock network power / wire capacitance (sign-off)
     - 7.22 mW / 46.7 pF
     - 7.60 mW / 47.2 pF
   * - hold buffers in the final database (named ``hold*``)
     - 1,687
     - 1,677
   * - clock buffers added by the tree step
     - 30 (16 engine and 14 gate delay buffers)
     - none
   * - full-load standard-cell power (power summary, TT)
     - 26.277 mW (at most 27.28)
     - 26.741 mW
   * - idle / quarter load
     - 11.9% / 32.3%
     - 11.0% / 31.6%
   * - ``power_mw`` in sign-off
     - 53.54 mW (at most 56.62)
     - 53.99 mW
   * - static IR drop
     - 0.76% (estimate)
     - 0.75%
   * - placed cells / SLVT
     - 48,024 / 244
     - 48,021 / 178
   * - scan chains
     - 16 of 410 and 411 flops
     - 16 of 410 and 411 flops

Release 2.1's functional port offset is read from signoff-11's report. The figure that earlier
records quoted for release 2.1 as its port offset, 39.7 of 41.7 ps, is sign-off's
``port_skew_ns``, the largest offset over both modes, which for release 2.1 came from shift mode,
where the bound is 250 ps; its functional offset was 23.9 ps.

Not run or not checked here: this run was made in the workspace, not from a clean ``make
signoff``, so releases 1.0 to 2.1 were not rebuilt against their checksums with the changed
``fast/timing_eco.tcl`` and ``fast/timing_eco_swap.tcl``, whose new steps the grade and release
2.1 do not enable. The swap script's own closing report still reads ``6_final.sdc``'s reference
(+8.87 ps); sign-off's figure is the one quoted.

Views: ``make gates-views`` wrote and checked release 2.2's hand-off views in
``build/views_fast_gates/``::

   view_power: PASS, /work/main/build/views_fast_gates/baffin_jnd_power.txt
   check_abstract: PASS, 307 pins, 30 obstruction rectangles, keep-out x 115.266 to 139.266, y 183.900 to 207.900 um
   check_views: PASS, every interface within 6.0 ps of flat timing without derates (hold at the outputs at most
   6.0 ps worse), both SDC views read on the netlist view without a warning

CI (run ci-5): ``.ci/run`` in a clean clone of dae930e with an empty home folder passed its ten
groups in 729 s, beside this run's sign-off.
