Runs lp-signoff-1 and lp-signoff-2: release 2.1 laid out and signed off
=======================================================================

Release 2.1 takes the grade's sources with two RTL patches (``fast_lp/shared_operands.patch``,
one operand stage and one clock gate for each group of four SAD engines, and
``fast_lp/sequencer_gate.patch``, a gate on the sequencer's block registers), chosen from the
breakdown of run power-breakdown-1. Both layouts ran in the clean clone of signoff-9 with an
empty home folder, eight threads, ``make lp-eco`` and then ``make lp-signoff``.

lp-signoff-1
------------

At 8fa0cd7. Placement and the tree went through, and global routing read +0.67 ps at SS. The
tree step printed one port register far from the mean::

   [INFO FLW-0946] 281 port registers, mean arrival of 6576 registers 365.9 ps, worst offset
   -56.2 ps at u_search/u_current_buffer/low_rows[5][25]$_DFFE_PP_, 1 beyond 35 ps, bound 41.7 ps

Timed on the globally routed database (a session outside the project that sources the tree
report), the register stood 61.0 ps ahead of the mean, where sign-off allows 41.7 ps at every
corner, and every other port register within 30 ps. The tree builder had hung it with twelve
other registers of the current buffer's low half straight on a trunk net of that half's gated
tree (``clknet_2_0_0_u_search/u_current_buffer/low_clk``), past the leaf level. The grade's hook
moves such registers only when they sit more than 20 um from the net's driver, for slew. The run
was stopped in detailed routing.

Fix (fc0b765, fce189c): release 2.1's own tree hook, ``fast_lp/tree.tcl``, runs the grade's hook
and then moves a port register that lies beyond the aim of 35 ps on a trunk net to the nearest
leaf net of the same tree. The first form looked the register up by its netlist name and stopped
the tree step (odb keeps the brackets escaped); the second finds it.

lp-signoff-2
------------

At fce189c, from the placed database of lp-signoff-1 (placement is unchanged by the fix), with
the tree step done again::

   [INFO FLW-0950] port register u_search/u_current_buffer/low_rows[5][25]$_DFFE_PP_ moved from
   clknet_2_0_0_u_search\/u_current_buffer\/low_clk to clknet_leaf_1_u_search\/u_current_buffer\/low_clk
   [INFO FLW-0946] 281 port registers, mean arrival of 6576 registers 365.8 ps, worst offset
   +20.1 ps at u_ref_slice/entry_word[14]$_DFFE_PP_, 0 beyond 35 ps, bound 41.7 ps

Global routing read +0.67 ps at SS and the worst port register +24.2 ps. The routed block read
+6.19 ps, and the timing ECO swapped one cell (``u_state_slice/_900_`` to SLVT) with no routing
change, after which its own extraction read +11.88 ps. The macro clock-gate leads at the tree
step were 22.7 to 59.5 ps, against the aim of 58 ps within 3 ps (the grade: 39.7 to 74.2 ps).
Synthesis through placement took about 6 minutes in lp-signoff-1, and lp-signoff-2 took 55 minutes
from the tree step to the end of the timing ECO.

Sign-off (``make lp-signoff``)::

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  frozen       3 of 3 items passed
   PASS  goals        3 of 3 items passed
   PASS  faults       8 of 8 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for baffin_jnd_fast_lp: run once with --record, and commit it
   figures: ... synth_cells=45671 ... cell_area_um2=6564.5 ... power_mw=53.994 period_ns=0.833
   setup_slack_ns=0.007394 hold_slack_ns=0.006576 ...
   SIGNOFF FAIL baffin_jnd_fast_lp (not signed off): 29 passed; failed: record

Every other check passed. The own checks passed::

   reset_sim: PASS, control outputs known in all 600 cycles after reset, headers taken on 3 of 3 streams
   gated_flops: PASS, 91.1% of flops behind clock gates (5984 of 6567, 583 on clk directly, 0 elsewhere)
   slvt_share: PASS, 0.4% of placed standard cells are SLVT (178 of 48021, ...)
   scan_shift: PASS, 16 chains of 410 to 411 flops, at least 64 random bits each arrived after the chain length
   every floorplan rule holds
   power_summary: PASS, idle 11.0% (at most 15%) and quarter 31.6% (at most 40%) of full-load
   standard-cell power, 26.741 mW

The record run below wrote the missing row.

.. list-table:: Release 2.1 against release 2.0 (signoff-9)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 2.0
     - release 2.1
   * - full-load standard-cell power, power summary
     - 32.687 mW
     - 26.741 mW (-18.2%, target at most 29.4 mW)
   * - quarter and idle, of full load
     - 30.8% and 9.5%
     - 31.6% and 11.0% (8.457 and 2.936 mW)
   * - ``power_mw`` in sign-off
     - 59.846 mW
     - 53.994 mW (goal at most 56.62 mW)
   * - setup slack SS / TT / FF
     - +28.7 / +96.4 / +127.1 ps
     - +7.4 / +90.0 / +130.8 ps
   * - hold slack SS / TT / FF
     - +11.9 / +9.2 / +2.5 ps
     - +20.1 / +14.0 / +6.6 ps
   * - clock slew at TT
     - 58.5 ps
     - 34.3 ps
   * - port registers' offset from the mean
     - 37.0 ps
     - 39.7 ps (at most 41.7 ps)
   * - IR drop
     - 0.92%
     - 0.75%
   * - placed cells, cell area
     - 49,306, 7,181 um2
     - 48,021, 6,565 um2
   * - flops, gated share
     - 8,090, 91.3%
     - 6,567, 91.1%
   * - SLVT cells
     - 264
     - 178
   * - scan chains
     - 16 of 505 and 506 flops
     - 16 of 410 and 411 flops

The breakdown script of power-breakdown-1 was run on release 2.1's signed-off database with its
own activity runs (``CHECKS_DIR=build/power_breakdown_lp``), and matched the power summary::

   power_breakdown: PASS, standard cells 26.741 mW at full load, quarter 31.6% and idle 11.0% of it,
   rows within 0.0142% of report_power (at most 0.1%), remainder at most 0.10% of standard-cell
   power (11 cells, at most 5%)

.. list-table:: Full load by group, standard cells, mW
   :header-rows: 1
   :widths: 40 20 20 20

   * - group
     - release 2.0
     - release 2.1
     - change
   * - registers
     - 12.865
     - 9.026
     - -3.839
   * - clock network
     - 10.517
     - 7.688
     - -2.829
   * - combinational
     - 9.307
     - 10.029
     - +0.722
   * - total
     - 32.687
     - 26.741
     - -5.946

By instance, the engines fell from 15.97 to 10.89 mW and their gated trees (now the
distribution's) from 6.17 to 4.82 mW, while the distribution itself rose from 1.73 to 3.30 mW
with the shared operand registers, and buffers at the search level from 0.06 to 0.70 mW, since
each operand bit now drives four engines. The sequencer fell from 0.33 to 0.16 mW. The saving is
5.95 mW, against 5.5 to 6.7 mW expected in the specification. The figures count zero-delay
activity, so glitch power is in neither release's figure, and macro power (10.65 mW in both)
rests on the typical-only views.

What is thin or left: setup at SS keeps +7.4 ps where release 2.0 had +28.7 ps, and the port
registers' offset 39.7 ps of 41.7 ps. The macro clock-gate leads did not converge to their aim.
The difference stage, which the review (Q-1) asked to be reported, was read on the final
database with the routed parasitics and the grade's constraints at SS, in a session outside the
project: its worst path, from ``g_group[1].operand_segment[16]`` to engine 5's
``difference[14]``, keeps +17.3 ps, where in release 2.0 the stage had +78.8 ps at placement (run
fast-place-2). The four engines that each operand register now drives cost that stage about
60 ps, and it is no longer far from the block's worst path (+7.4 ps at SS).

Record run
----------

In the same clone at fce189c, ``signoff run signoff/baffin_jnd_fast_lp.toml --record`` ran every
check again on the same layout (9 minutes) and wrote release 2.1's rows under
``baffin_jnd_fast_lp`` in ``runs/signoff.csv``::

   SIGNOFF PASS baffin_jnd_fast_lp: 29 passed; not applicable: lock, antenna, rebuilt, levels, record

Views
-----

In the same clone at bd57d0f, ``make lp-views`` wrote and checked release 2.1's views (9
minutes)::

   view_power: PASS, .../build/views_fast_lp/baffin_jnd_power.txt
   check_abstract: PASS, 307 pins, 30 obstruction rectangles, keep-out x 115.266 to 139.266, y 183.900 to 207.900 um
   check_views: PASS, every interface within 6.0 ps of flat timing without derates (hold at the
   outputs at most 6.0 ps worse), both SDC views read on the netlist view without a warning

Without derates the views differ from flat timing by -0.21 to +1.15 ps on every interface, hold
at the outputs aside (+7.3 to +30.3 ps, the spread of early and late arrival). With derates:
setup at the inputs +23.6 to +31.6 ps (SS) and +12.6 to +18.0 ps (FF), hold at the inputs +19.4
to +23.4 and +12.4 to +14.0 ps, hold at the outputs +15.5 to +28.8 and +6.9 to +14.2 ps. The
power view gives full load 37.393 mW (26.741 mW in standard cells), quarter 11.499 mW (8.457)
and idle 4.096 mW (2.936).

lp-release-1 and ci-3
---------------------

In the same clone pulled to ee7a3dd, which adds release 2.1's proofs and the gate assertions
(``fast_lp/shut_gate_assertions.patch``) to the sources of the layout, ``make lp-src`` and then
``signoff run signoff/baffin_jnd_fast_lp.toml --release`` ran on the layout of lp-signoff-2
(12 minutes, beside CI)::

   PASS  frozen       3 of 3 items passed
   PASS  faults       10 of 10 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS baffin_jnd_fast_lp: 30 passed; not applicable: lock, antenna, rebuilt, levels

with verdict PASS, release true and nothing unrun. The layout was built from the sources without
the assertions, which a synthesis with them leaves at the same 45,680 cells (run lp-proof-1).

``.ci/run`` in a clean clone of ee7a3dd with an empty home folder, with CI's eight groups side by
side (release 2.1's ``ci-lp`` and ``ci-flow-lp`` added, and its proofs in ``ci-proof``), passed
in 728 seconds while lp-release-1 ran beside it; every group ended with exit status 0.

Not done in these runs: ``make signoff`` from a clean checkout with all four releases, and
``--release`` after it. The lock check is not applicable in a clone (it reads the shared
lock beside the workspace).

signoff-10 (not ended)
----------------------

``make signoff`` was started in a fresh clean clone of 03c98e3 with an empty home folder, and was
stopped by the end of the session while release 1.0's sign-off ran. By then the three layouts
were built, and each stage matched its earlier run byte for byte (SHA-1 as the flow prints it)::

   release 1.0   5_2_route af5e78e582f272213051  6_1_fill 55a7cdd8e3b8c1a154ae   (signoff-5)
   the grade     5_2_route 0600f6d9e8e323d9e229  6_1_fill f116bd0cb55b48b0d474   (signoff-9)
                 fast_eco 6_final.odb MD5 e1bfedc6                                (signoff-9)
   release 2.1   3_5_place_dp 250bcd88742ecc4acedd  5_2_route b1514dd3e719b96132cf
                 fast_eco 6_final.odb MD5 194018de                                (lp-signoff-2)

The placement, tree and global routing stages of releases 1.0 and the grade matched too. Release
2.1 built with the gate assertions gives the layout of lp-signoff-2, on which lp-release-1 passed.
Release 1.1's ECO, the sign-off runs, the own checks and the views of this run did not run.
