signoff-12: clean make signoff of release 2.2, stopped before release 2.2's layout
==================================================================================

``make signoff`` was started in a fresh clone of commit 1a73e6a with an empty home folder, to
rebuild releases 1.0 to 2.1 against their checksums and to lay out and sign off release 2.2 for
its release::

   git clone /work/main clean4 && cd clean4
   env -i PATH=... FLOW_HOME=$FLOW_HOME PDK_ROOT=$PDK_ROOT PYTHON_EXE=$PYTHON_EXE HOME=/tmp/emptyhome make signoff

It did not finish, and release 2.2 is not released by it.

What happened
-------------

The shared lock gained a pending list during the run, on which the project's own row for release
2.1's unit gate check is not allowed, so ``signoff lock`` failed in the workspace. Commit 648ec4b
moved that row out of ``signoff/pending`` into a list of release 2.1's own, and the row went back
once the locked list admitted it. The clone was moved from 1a73e6a to 648ec4b at 23:45,
while the first two layouts were in detailed route and before any sign-off run. The commit changes
no input of a layout.

At 01:11 the kernel's out-of-memory killer ended release 2.1's detailed router (20.0 GB resident)::

   Out of memory: Killed process 15471 (openroad.bin) total-vm:20772972kB, anon-rss:20040472kB
   Command terminated by signal 9
   make[1]: *** [fast_lp/fast_lp.mk:13: lp-eco] Error 2

The machine then held three detailed routers of about 20 GB each in 47 GB, because releases 1.2
and 2.3 were being laid out in the workspace beside the clean run. That was the cause, and the
workspace layouts were stopped at once. Release 1.0's sign-off and own checks and release 2.1's
layout were then run by hand in the clone with the same targets (``signoff run
signoff/baffin_jnd.toml``, ``make own-checks``, ``make lp-eco``). Release 2.2's detailed route,
which at that rate would have ended after 03:20, was stopped at 02:12 so that CI could run within
the session, and ``make signoff`` ended there with exit status 2.

Results
-------

Checksums (SHA-1 of each stage's database, first 20 digits, as the flow prints them, and MD5 of the
timing ECO's final database) against the runs that first made them::

   release 1.0   3_5_place_dp 0d36b5978f5f6d21efa1   4_1_cts 4f6087fed7d017662cd7
                 5_1_grt 6b94e404ba53e8efb9b0        5_2_route af5e78e582f272213051
                 6_1_fill 55a7cdd8e3b8c1a154ae                               (signoff-5: same)
   the grade     3_5_place_dp 27fa7eecb0aab235182d   4_1_cts c569542acf2854c33ce3
                 5_1_grt ba78939f4c5a9932dba2        5_2_route 0600f6d9e8e323d9e229
                 6_1_fill f116bd0cb55b48b0d474       fast_eco 6_final.odb e1bfedc6 (signoff-9: same)
   release 2.1   3_5_place_dp 250bcd88742ecc4acedd   4_1_cts d8b75d476c3dec5b1ca0
                 5_1_grt 9e0d565c66380a396995        5_2_route b1514dd3e719b96132cf
                 6_1_fill ce08d6bc178cfccdf637       fast_eco 6_final.odb 194018de (signoff-11: same)
   release 2.2   3_5_place_dp 3408e8ee54d86e1e847d   4_1_cts 7ddc264f852939bf2f05
                 5_1_grt 042b1c7a15042b7a00bc        (gates-signoff-1 printed no checksums)

The timing ECOs of the grade and of release 2.1 (run again by hand, after the out-of-memory kill)
give the final databases of signoff-9 and signoff-11 byte for byte, so the timing ECO scripts that
release 2.2 changed leave both releases as they were, as they were written to.

Release 1.0's sign-off::

   SIGNOFF PASS baffin_jnd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   figures: synth_cells=46960 ... power_mw=52.858 period_ns=0.941 setup_slack_ns=0.072584 ...

and its own checks::

   reset_sim: PASS, control outputs known in all 600 cycles after reset, headers taken on 3 of 3 streams
   gated_flops: PASS, 91.5% of flops behind clock gates (7384 of 8068, 684 on clk directly, 0 elsewhere)
   unit_gates: PASS (synthesized and final netlists)
   slvt_share: PASS, 0.5% of placed standard cells are SLVT (241 of 48539)
   scan_shift: PASS, 16 chains of 504 to 505 flops
   power_summary: PASS, idle 9.0% and quarter 30.4% of full-load standard-cell power, 28.732 mW

Not run
-------

Release 1.1's ECO and sign-off, the sign-off runs of the grade and releases 2.1 and 2.2, release
2.2's layout past global route, its ``--release`` run and the views. Release 2.2 stays signed off
in the workspace only (run gates-signoff-1). A ``make signoff`` takes more than four hours on this
machine, and must run with no other layout beside it.
