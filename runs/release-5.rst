release-5: release 2.1, power recovery of the grade, from a clean make signoff
==============================================================================

This record holds four runs: signoff-11 (``make signoff`` in a clean clone, which builds and
signs off the four releases with their own checks), views-7 (``make views``, ``make
eco-views``, ``make fast-views`` and ``make lp-views`` in the same clone), release-5 (``signoff
run signoff/baffin_jnd_fast_lp.toml --release`` there) and ci-4 (CI on the released commit).

signoff-11
----------

``make signoff`` was run in a fresh clone of commit c00049f with an empty home folder, eight
threads for each layout, release 1.0 and then release 2.1 laid out beside the grade::

   git clone /work/main clean3 && cd clean3
   env -i PATH=... FLOW_HOME=$FLOW_HOME PDK_ROOT=$PDK_ROOT PYTHON_EXE=$PYTHON_EXE HOME=/tmp/emptyhome make signoff

It took 212 minutes (03:08 to 06:40) and ended with exit status 0: the three layouts, release
1.1's ECO on release 1.0's layout and the four sign-offs, each followed by its own checks.

Checksums. Each stage's database as the flow prints it (SHA-1, first 20 digits), and MD5 of the
files that the ECO stages write, against the runs that first made them::

   release 1.0   3_5_place_dp 0d36b5978f5f6d21efa1   4_1_cts 4f6087fed7d017662cd7
                 5_1_grt 6b94e404ba53e8efb9b0        5_2_route af5e78e582f272213051
                 6_1_fill 55a7cdd8e3b8c1a154ae                               (signoff-5: same)
   release 1.1   netlist_edit.tcl 2a948fe3   eco_4_route.odb d05aa6db
                 eco 6_final.odb 437afa1b                                     (eco-1: same)
   the grade     3_5_place_dp 27fa7eecb0aab235182d   4_1_cts c569542acf2854c33ce3
                 5_1_grt ba78939f4c5a9932dba2        5_2_route 0600f6d9e8e323d9e229
                 6_1_fill f116bd0cb55b48b0d474       fast_eco 6_final.odb e1bfedc6 (signoff-9: same)
   release 2.1   3_5_place_dp 250bcd88742ecc4acedd   4_1_cts d8b75d476c3dec5b1ca0
                 5_1_grt 9e0d565c66380a396995        5_2_route b1514dd3e719b96132cf
                 6_1_fill ce08d6bc178cfccdf637       fast_eco 6_final.odb 194018de
                                                                    (lp-signoff-2 and signoff-10: same)

The four verdicts::

   SIGNOFF PASS baffin_jnd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS baffin_jnd_eco: 30 passed; not applicable: lock, antenna, rebuilt, levels
   SIGNOFF PASS baffin_jnd_fast: 30 passed; not applicable: lock, antenna, rebuilt, levels
   SIGNOFF PASS baffin_jnd_fast_lp: 30 passed; not applicable: lock, antenna, rebuilt, levels

The lock check is not applicable in a clone, since it reads the shared lock beside the
workspace; ``signoff lock`` in the workspace at c00049f gave ``LOCK PASS`` (0 of 63 locked files
missing or changed, 0 pending rows off the locked list).

Every figure that ``runs/signoff.csv`` holds for the four names (from signoff-5, eco-1,
fast-signoff-3 and lp-signoff-2) came out within 0.1% in this run's reports; a short Python
command, run for this record and not part of the project, compared them one by one and printed
no difference. The sign-off figures by corner (``report.json``)::

   release    setup SS / TT / FF (ps)   hold SS / TT / FF (ps)  slew TT  port offset  IR     placed
   1.0        +72.6 / +174.1 / +224.1   +11.3 / +8.1 / +3.0     34.3 ps  48.3 ps      2.14%  48,539
   1.1        +66.7 / +174.0 / +224.2   +10.8 / +7.7 / +3.5     34.5 ps  48.5 ps      2.14%  48,577
   2.0        +28.7 /  +96.4 / +127.1   +11.9 / +9.2 / +2.5     58.5 ps  37.0 ps      0.92%  49,306
   2.1         +7.4 /  +90.0 / +130.8   +20.1 / +14.0 / +6.6    34.3 ps  39.7 ps      0.75%  48,021

``power_mw`` in sign-off: 52.858, 52.861, 59.846 and 53.994 mW (release 2.1's goal at most
56.62 mW).

Own checks, each after its sign-off; every floorplan rule held for all four layouts::

   release 1.0  reset_sim PASS; gated 91.5% (7384 of 8068); SLVT 241 of 48539; 16 chains of 504 to 505;
                power idle 9.0%, quarter 30.4% of 28.732 mW
   release 1.1  reset_sim PASS; gated 91.5% (7384 of 8068); SLVT 241 of 48577; 16 chains of 504 to 505;
                power idle 9.0%, quarter 30.4% of 28.735 mW
   the grade    reset_sim PASS; gated 91.3% (7384 of 8090); SLVT 264 of 49306; 16 chains of 505 to 506;
                power idle 9.5%, quarter 30.8% of 32.687 mW
   release 2.1  reset_sim PASS; gated 91.1% (5984 of 6567); SLVT 178 of 48021; 16 chains of 410 to 411;
                power idle 11.0%, quarter 31.6% of 26.741 mW

Release 2.1's power summary (TT, workload activity of the bench, zero-delay, so glitch power is
not in it)::

   load         total_mW   macro_mW    std_cell_mW  of_full  annotated
   workload       37.393     10.652         26.741   100.0%     100.0%
   quarter        11.499      3.042          8.457    31.6%     100.0%
   idle            4.096      1.160          2.936    11.0%     100.0%

Full-load standard-cell power is 26.741 mW against the target of at most 29.4 mW, 18.2% below
release 2.0's 32.687 mW (run power-breakdown-1).

views-7
-------

In the same clone, ``make views`` and ``make fast-views`` ran once the grade and release 1.0
were laid out (04:36 to 05:00, beside release 2.1's layout), ``make eco-views`` after release
1.1's own checks (beside the grade's sign-off) and ``make lp-views`` after release 2.1's own
checks (beside release-5). These are the steps that ``make`` runs after ``make signoff``; here
they ran by hand beside it, each on a layout that its own make had finished, and none of them
remade a database (the flow printed "Nothing to be done" up to the route stage, and the final
GDS merge of each layout was written again, as in every earlier views run). Every view check
passed::

   release 1.0   view_power PASS; check_abstract PASS, 307 pins; check_views PASS
   release 1.1   view_power PASS; check_abstract PASS, 307 pins; check_views PASS
   the grade     view_power PASS; check_abstract PASS, 307 pins; check_views PASS
   release 2.1   view_power PASS; check_abstract PASS, 307 pins; check_views PASS

The Liberty views, abstract, netlist and power view of releases 1.0, 1.1 and 2.0 are byte for
byte those of run views-6, and release 2.1's those of lp-signoff-2's views run; the SPEF copies
differ only in their date line, and the GDS copies were not compared.

release-5
---------

``signoff run signoff/baffin_jnd_fast_lp.toml --release`` in the same clone at c00049f, on the
layout of signoff-11, with an empty home folder (06:40 to 06:49, beside release 2.1's views)::

   PASS  frozen       3 of 3 items passed
   PASS  goals        3 of 3 items passed
   PASS  faults       10 of 10 items passed
   PASS  record       17 of 17 items passed
   figures: ... power_mw=53.994 period_ns=0.833 setup_slack_ns=0.007394 hold_slack_ns=0.006576 ...
   SIGNOFF PASS baffin_jnd_fast_lp: 30 passed; not applicable: lock, antenna, rebuilt, levels

``report.json`` gives verdict PASS, release true and an empty list of unrun checks. The lock
check is not applicable in the clone for the reason above.

The layout picture ``runs/release-5.png`` was drawn by ``scripts/layout_picture.py`` from release
2.1's final database of signoff-11: the same macro places, keep-out and outline as release 2.0's
(``runs/fast-signoff-3.png``).

ci-4
----

``.ci/run`` in a fresh clean clone of df3aef6 (the records of this run on top of c00049f) with
an empty home folder, with nothing else running, passed in 525 seconds; each of the eight groups
(``ci-release``, ``ci-eco``, ``ci-grade``, ``ci-lp``, ``ci-flow-release``, ``ci-flow-grade``,
``ci-flow-lp``, ``ci-proof``) ended with exit status 0.

Not done in these runs: the lock check inside the clone (see above), and one ``make`` of the target
``all``: its steps ran as ``make signoff`` and then the four view targets by hand.
