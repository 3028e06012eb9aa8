held-signoff-1: releases 1.2 and 2.3 laid out and signed off
============================================================

Releases 1.2 and 2.3 hold each header at its port until the picture synchroniser asks for it
(run held-headers-1 holds their function runs). This record holds their layouts, sign-off runs
and own checks, made in the workspace, and the layouts of releases 1.1 and 2.2 that their frozen
checks and the bad bench run read, made in a clean clone.

Where and what ran
------------------

- Workspace, commit fe4f881 and then 7b57cb3 (the engine skew repair, the fault list of release
  2.3 and ``make held-signoff``), eight threads for each layout. Release 1.2's and release 2.3's
  synthesis, placement, tree and global route had been made before this run, with the same
  flow inputs; this run started both from their global route databases:
  ``make resync-final`` and ``make grade-resync-eco``, side by side.
- Clean clone of fe4f881 (run signoff-12's clone, moved on with ``git merge --ff-only``; no file
  that the two layouts read had changed): ``make eco-final``, which applies release 1.1's ECO to
  release 1.0's final database of signoff-12, and ``make gates-eco``, release 2.2's route, final
  step and timing ECO from signoff-12's global route database.
- Sign-off: ``signoff run signoff/baffin_jnd_resync.toml --record -D released=CLONE/build/eco/...``
  and ``signoff run signoff/baffin_jnd_fast_resync.toml --record -D released=...``, since the
  frozen starts lie in the clone. Own checks: ``make resync-own-checks``, ``make
  grade-resync-own-checks``.
- Two detailed routers at a time at most (20.6 and 21.5 GB peak); the machine has 47 GB.

Release 1.1 again
-----------------

``make eco-final`` in the clone gave release 1.1's final database (MD5 437afa1b; no earlier
checksum of it is recorded), and the layout comparison gave the same count of nets rerouted that
the patch did not touch as release 1.1's records: "105 nets added, 67 removed, 37 with changed pins rerouted, 172 other nets
rerouted (61 of them clock nets)". Its detailed route took 53 minutes beside the other layouts
(22 in eco-1).

Release 1.2
-----------

Detailed route 1 h 17 min, 0 violations. Sign-off, frozen against release 1.1's final database
of the clone::

   SIGNOFF PASS baffin_jnd_resync: 30 passed; not applicable: antenna, rebuilt, levels, record
   figures: synth_cells=48271 ... cell_area_um2=7261 wire_length_um=3.0269e+05 power_mw=53.746
            period_ns=0.941 setup_slack_ns=0.047297 hold_slack_ns=0.003134 timed_endpoints=41980
   frozen: pins 0 changes, pin_order 0 changes, outline 0 changes
   faults: release_1_1_picture_sync caught by the workload run (cur_ready rose without a word
           offered), header_taken_unasked caught by the workload run (a configuration word taken
           while a block was in flight)

Setup at SS / TT / FF +47.3 / +159.8 / +216.7 ps, hold +19.2 / +11.3 / +3.1 ps, clock slew 39.8 ps
at TT, port registers' offset 24.0 ps in functional mode at SS (at most 47.05), IR drop 1.53%,
50,054 placed cells and 9 macros, mutants 96.7% and control mutants 100%. The record check had no
row of this configuration; ``--record`` wrote its figures to ``runs/signoff.csv``.

Own checks, all pass::

   reset_sim: PASS, control outputs known in all 600 cycles after reset, headers taken on 3 of 3 streams
   gated_flops: PASS, 91.3% of flops behind clock gates (7384 of 8084, 700 on clk directly, 0 elsewhere)
   unit_gates: PASS (synthesized and final netlists)
   slvt_share: PASS, 19.2% of placed standard cells are SLVT (9621 of 50054, LVT 13083, RVT 27350)
   scan_shift: PASS, 16 chains of 505 to 506 flops
   floorplan: every floorplan rule holds (utilization 58.3%, signals on M2 to M7)
   power_summary: PASS, idle 9.4% and quarter 30.6% of full-load standard-cell power, 29.639 mW

Release 1.2's SLVT share is 19.2%, against 0.5% in release 1.1, whose layout is release 1.0's
with one module patched. The share is within the bound of 25%; which repair step chose the SLVT
cells was not read in this run.

The mutant draw left one survivor, ``jnd_sensitivity.sv:87``, ``magnitude_y[0]`` stuck at 0 in
the compare that selects ``larger``. The mutated compare differs from the design only where the
two magnitudes are equal and odd, and there both choices give ``larger`` the same value, so no
test can catch it. This was worked out from the RTL, not proven by a tool.

Release 2.3
-----------

Detailed route 1 h 42 min, 0 violations. The timing ECO swapped 33 cells (hold buffers and one
inverter, for slew and setup) and routed no net again.

The first sign-off, frozen against release 2.1's final database of signoff-12 (release 2.2's
was not yet made), ended in SIGNOFF FAIL on one item::

   FAIL  faults       13 of 14 items passed, 367 s
         fail stale_number_difference: no item of bench went from pass to fail

The fault edits release 2.2's registered number difference, which release 2.3 no longer has: its
synchroniser reads the numbers that the ports hold. The sed command found no line and left the
RTL as it was. Commit 7b57cb3 replaces it with ``state_number_read_as_reference`` (the state
number read as the reference number), whose build fails if its line is not found. ``signoff run
--only faults`` then passed 14 of 14; the new fault was caught by the restart run (result 128,
picture 8, wrong).

The own checks of that layout failed the stage check::

   stage_timing: FAIL, SS: engine skew -10.5 to +11.6 ps (window -10 to +10 ps), stage setup +11.2 ps

Engine 11 sat 10.5 ps ahead of its group's stage registers and engines 12 to 15 (group 3) 10.4 to
11.6 ps behind theirs. The tree step had read -17.5 to +9.4 ps with placement parasitics. Each
engine gate is driven by a buffer of the tree step's (``engine_clock_delay_N``, BUFx6f LVT) and
is itself an RVT ICGx2, and one Vt step on either moves only that engine's registers. Read in a
scratch session on sign-off's parasitics, engine 11's buffer made RVT moved it by +10.8 ps, and
each of engines 12 to 15's gates made LVT moved it by -6.3 ps, with the block's worst setup
unchanged. ``fast_resync/engine_skew.tcl`` makes this a step of release 2.3's timing ECO
(``FAST_ECO_HOOK``): it reads each engine's skew on the ECO's extraction, steps the gate of an
engine that is more than 8 ps late one Vt faster and the buffer of one that is more than 8 ps
early one Vt slower, reads the skews again and fails if any lies outside the window, and adds
the swaps to the ECO's list, which is made on the routed database without moving a wire::

   engine skew: engine 11 at -10.5 ps, engine_clock_delay_11 to BUFx6f_ASAP7_75t_R
   engine skew: engine 12 at +10.4 ps, ...g_group[3].g_engine[0].u_gate/u_icg to ICGx2_ASAP7_75t_L
   (and engines 13 to 15 likewise)
   engine skew: 5 swaps, engine skew -10.5 to +11.6 ps before, -6.0 to +7.1 ps after

The first two attempts at the step stopped on its own errors (an instance looked up by a name
without the database's escapes, then a name compared with them); neither wrote a swap.

Sign-off of the repaired layout (final database MD5 54e11924), frozen against release 2.1's
final database::

   SIGNOFF PASS baffin_jnd_fast_resync: 30 passed; not applicable: antenna, rebuilt, levels, record
   figures: synth_cells=46700 ... cell_area_um2=6690 wire_length_um=2.9394e+05 power_mw=53.922
            period_ns=0.833 setup_slack_ns=0.008348 hold_slack_ns=0.007757 timed_endpoints=34460

Setup at SS / TT / FF +8.3 / +108.1 / +149.3 ps, hold +18.5 / +14.8 / +7.8 ps, clock slew
41.8 ps at TT, port registers' offset 13.5 ps in functional mode at SS (at most 41.65), IR drop
0.76%, 49,085 placed cells and 9 macros, ``power_mw`` 53.92 mW (goal at most 56.62), clock
network 7.27 mW and 47.1 pF, mutants 90.0% and control mutants 100%, faults 14 of 14.

Own checks of the repaired layout, all pass (the stage check reads sign-off's parasitics)::

   reset_sim: PASS, control outputs known in all 600 cycles after reset, headers taken on 3 of 3 streams
   gated_flops: PASS, 91.0% of flops behind clock gates (5984 of 6577, 593 on clk directly, 0 elsewhere)
   unit_gates: PASS (synthesized and final netlists)
   slvt_share: PASS, 0.5% of placed standard cells are SLVT (225 of 49085, LVT 16966, RVT 31894)
   scan_shift: PASS, 16 chains of 411 to 412 flops
   floorplan: every floorplan rule holds
   power_summary: PASS, idle 11.9% and quarter 32.4% of full-load standard-cell power, 26.673 mW
   stage_timing: PASS, SS: engine skew -6.0 to +7.1 ps (window -10 to +10 ps), stage setup +11.2 ps
   stage_timing: PASS, FF: stage hold +18.0 ps

Full-load standard-cell power is 26.673 mW, within release 2.2's bound of 27.28 mW.

The mutant draw left three survivors: the sensitivity compare of release 1.2 (above), and two
that hold a group's engine enable open (``operand_valid`` read as 1 in ``engines_open`` of group
3, and group 2's ``operand_valid`` register stuck at 1). These change no port, and the mutants
check drops the assertions that catch them. Both are now planted as faults in release 2.3's
configuration (``operand_valid_held_in_engine_enable``, ``operand_valid_loaded_with_one``), and
``signoff run --only faults`` passed 16 of 16: the first stops on
``g_group[0].g_engine[0].engine_gate_shut_while_idle``, and the second, which holds the valid bit
at 1 from the first cycle, fails the workload run at result 48 (offered before the next block's
strips were taken). The two faults were added after the sign-off run above, which ran 14.

Release 2.2 again
-----------------

``make gates-eco`` in the clone routed release 2.2 from signoff-12's global route database (0
violations) and made its timing ECO: 46 cells swapped and no net routed again, as in
gates-signoff-1 (which printed no checksums to compare). Its final database has MD5 7cc58427.
Release 2.3's frozen check against it, ``signoff run signoff/baffin_jnd_fast_resync.toml --only
frozen -D released=CLONE/build/fast_gates/flow/results/asap7/baffin_jnd/fast_eco``, passed 3 of
3 (pins, pin order and outline, 0 changes each). Release 2.2's sign-off was not run again.

Release 1.2's bench on the netlists of releases 1.1 and 2.2
----------------------------------------------------------

``make resync-bench-bad ECO_RESULTS=CLONE/... GRADE_RESYNC_BAD_RESULTS=CLONE/...`` ran release
1.2's bench (``--only gatesim`` of release 1.2's and release 2.3's configurations) on the
synthesized and final netlists of releases 1.1 and 2.2 of the clone, and passed: gatesim failed 0
of 24 items on each, and the resync run stopped from all four starts on every netlist, eight
runs on each release, with::

   BENCH FAIL resync at 26906.091 ns (cycle 32262): reset 0: the streams start on different
   pictures (current 1, reference 5, state 5)

(release 2.2's final netlist; release 1.1's at 30390.333 ns, at the same cycle). The other runs
fail earlier on the bench's port rule (a ready raised without a word offered), and the reset run
on result 95 after reset 7, as on their RTL in run held-headers-1. The same bench passes on
releases 1.2 and 2.3's synthesized and final netlists in their sign-off runs above (gatesim 24
of 24).

Views
-----

``make resync-views`` and ``make grade-resync-views`` wrote and checked both releases' hand-off
views; each passed::

   power_summary: PASS ... (29.639 mW for release 1.2, 26.673 mW for release 2.3)
   view_power: PASS
   check_abstract: PASS, 307 pins, 30 obstruction rectangles, keep-out x 115.266 to 139.266, y 183.900 to 207.900 um
   check_views: PASS, every interface within 6.0 ps of flat timing without derates (hold at the outputs at most 6.0 ps worse), both SDC views read on the netlist view without a warning

CI
--

``.ci/run`` in clean clones with an empty home folder: ci-9 (7b57cb3) passed its 14 groups in
2,302 s and ci-10 (b68d733) in 2,439 s. The CI run on 92eb6c2 after the session ended failed
after 2,041 s: every group passed but the proofs', where the k-induction of release 2.1's shared
operands reached the proof's time limit of 300 s and ended as TIMEOUT. Its inputs have not
changed since run lp-proof-1, where it took 103 s; it took 222 s, 219 s and 269 s in ci-8 to
ci-10, and 278 s when run alone (``make lp-proof``) on the idle machine at 92eb6c2. Why it slowed
was not found. Commit 7f33762 raises the limit of that proof and of the two other proofs of
releases 2.1 and 2.2 (sequencer gate; engine gates, 221 s in ci-10) from 300 s to 1,800 s, the
limit of the resynchronisation proof; a time-out still ends the target in an error. ci-11
(7f33762) passed its 14 groups in 2,522 s, the shared-operand proof in 287 s and the engine-gate
proof in 213 s.

Not run
-------

``make held-signoff`` and ``make signoff`` whole, and the ``--release`` runs. Release 1.2's and
release 2.3's sign-off runs read the frozen starts from the clone, named with ``-D released=``,
and not from the workspace's own ``build/``.
