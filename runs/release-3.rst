release-3: release 2.0, the 1.2 GHz grade, from a clean make
==============================================================

This record holds four runs: signoff-9 (``make`` in a clean clone, which builds and signs off
the three layouts and writes their views), views-4 (the grade's views written again after a fault
that signoff-9 showed), release-3 (``--release`` on the grade) and ci-1 (CI with its groups side
by side).

signoff-9
---------

``make`` (target ``all``: ``make signoff``, then ``make views``, ``make eco-views`` and ``make
fast-views``) was run in a clean clone of commit 2d3f1cd with an empty home folder, eight threads
for each layout, release 1.0 and the grade laid out side by side::

   git clone /work/main clean && cd clean
   env -i PATH=... FLOW_HOME=$FLOW_HOME PDK_ROOT=$PDK_ROOT PYTHON_EXE=$PYTHON_EXE HOME=/tmp/emptyhome make

It took 178 minutes and ended with exit status 2, at the last step: the grade's view check failed
(below). Everything before it passed.

Release 1.0. Every stage gave the database of signoff-5 (the flow's checksum of each stage's
database)::

   3_5_place_dp   0d36b5978f5f6d21efa1   (signoff-5: 0d36b5978f5f6d21efa1)
   4_1_cts        4f6087fed7d017662cd7   (signoff-5: 4f6087fed7d017662cd7)
   5_1_grt        6b94e404ba53e8efb9b0   (signoff-5: 6b94e404ba53e8efb9b0)
   5_2_route      af5e78e582f272213051   (signoff-5: af5e78e582f272213051)
   6_1_fill       55a7cdd8e3b8c1a154ae   (signoff-5: 55a7cdd8e3b8c1a154ae)

   SIGNOFF PASS baffin_jnd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

and its own checks passed with the figures of signoff-5 (idle 9.0%, quarter 30.4% of 28.732 mW,
gated 91.5%, SLVT 241 of 48,539, 16 chains of 504 to 505 flops, reset simulation, every floorplan
rule).

Release 1.1. The ECO stages gave the files of eco-1 byte for byte (MD5 of ``netlist_edit.tcl``
2a948fe3, ``eco_4_route.odb`` d05aa6db, ``6_final.odb`` 437afa1b)::

   SIGNOFF PASS baffin_jnd_eco: 30 passed; not applicable: lock, antenna, rebuilt, levels

and its own checks passed (idle 9.0%, quarter 30.4% of 28.735 mW, gated 91.5%, SLVT 241 of
48,577, 16 chains of 504 to 505 flops, reset simulation on the patched RTL, every floorplan rule).

The grade. The tree step printed the port registers' spread and the macro leads::

   [INFO FLW-0946] 276 port registers, mean arrival of 8099 registers 364.6 ps, worst offset -27.0 ps
                   at u_search/g_engine[2].u_engine/operand_current[12]$_DFF_P_, 0 beyond 35 ps, bound 41.7 ps
   [INFO FLW-0947] bank 0 to 7 leads 40.9, 47.8, 54.7, 58.4, 42.0, 39.7, 74.2, 58.2 ps; state store 47.4 ps

Worst setup at SS read +4.02 ps after the tree step's repair, +2.15 ps after global route and
-4.58 ps in the final report, as in fast-signoff-2 and fast-signoff-3. The timing ECO wrote the
same 52 Vt swaps and read +24.54 ps by its own extraction. Stage checksums, for later runs::

   3_5_place_dp 27fa7eecb0aab235182d   4_1_cts c569542acf2854c33ce3   5_1_grt ba78939f4c5a9932dba2
   5_2_route 0600f6d9e8e323d9e229      6_1_fill f116bd0cb55b48b0d474
   fast_eco/6_final.odb MD5 e1bfedc6, vt_swaps.txt MD5 38c673ee

The sign-off command on the ECO's database, with the record check holding every figure to the
rows that fast-signoff-3 wrote::

   PASS  frozen       3 of 3 items passed
   PASS  faults       6 of 6 items passed
   PASS  record       17 of 17 items passed
   figures: ... synth_cells=47561 die_area_um2=28953 cell_area_um2=7181.4 wire_length_um=3.0094e+05 power_mw=59.846
            period_ns=0.833 setup_slack_ns=0.028714 hold_slack_ns=0.002519 timed_endpoints=42010 exceptions=1
   SIGNOFF PASS baffin_jnd_fast: 30 passed; not applicable: lock, antenna, rebuilt, levels

Its report gives setup +28.7 / +96.4 / +127.1 ps and hold +11.9 / +9.2 / +2.5 ps at SS / TT /
FF, shift-mode setup +2.18 ns at SS, clock slew 58.5 ps, port skew 37.0 ps, clock latency
313.0 ps at SS, IR drop 0.92% (6.4 mV), 49,306 placed cells, 58.0% utilization, 59.8 mW with
27.6 mW in the macros, no router or deck marker. The own checks passed: idle 9.5% and quarter
30.8% of 32.687 mW, gated 91.3% (7,384 of 8,090), SLVT 0.5% (264 of 49,306), 16 chains of 505 to
506 flops, the reset simulation, every floorplan rule. The lock check reads "not applicable" in a
clone, which holds no copy of the shared lock beside it.

Views. ``make views`` and ``make eco-views`` passed every view check (abstract, power view, and
Liberty views within 6.0 ps of flat timing). ``make fast-views`` passed the abstract and power view
checks and failed the Liberty check::

   check_views: FAIL, 8 figures beyond 6.0 ps: slow cur in setup differs by 6.4 ps without derates;
   slow ref in setup differs by 6.4 ps without derates; slow state in setup differs by -21.3 ps
   without derates; slow state in hold differs by 6.8 ps without derates; slow res in setup
   differs by 6.2 ps without derates

Cause: ``fast-views`` ran the view script with the grade's first flow variant, so the abstract
and the Liberty views were written from the database before the timing ECO, while the netlist,
parasitics and GDS beside them, and the flat timing that the check compares with, came from the
ECO. The ECO's Vt swaps sit on the state port's paths into the state slice, hence the 21.3 ps on
state in. Commit c51da5d writes the views from the ECO's variant.

views-4
-------

In the same clone, pulled to c51da5d (which changes only the variant that ``fast-views`` reads),
``make fast-views`` was run again (6 minutes). The abstract and the power view passed again::

   check_abstract: PASS, 307 pins, 30 obstruction rectangles, keep-out x 115.266 to 139.266, y 183.900 to 207.900 um
   view_power: PASS, .../build/views_fast/baffin_jnd_power.txt

The abstract's supply pins are 51 VDD and 51 VSS strips of 0.48 um on M9, where release 1.0's
are 17 and 16 of 1.0 um. The Liberty check now fails by 0.4 ps::

   check_views: FAIL, 6 figures beyond 6.0 ps: slow cur in setup differs by 6.4 ps without derates;
   slow ref in setup differs by 6.4 ps without derates; slow state in setup differs by 6.4 ps
   without derates; slow res in setup differs by 6.2 ps without derates; slow reset in setup
   differs by 6.4 ps

(the sixth, not printed, is slow scan in setup, 6.45 ps)

Excerpt of ``build/views_fast_work/timing.txt`` (slack in ps; ``diff`` is view less flat)::

   corner ports  dir  check        flat       view     diff   flat_nom   view_nom diff_nom
   slow   cur    in   setup       78.92     112.85    33.93     123.64     130.09     6.44
   slow   ref    in   setup       75.13     109.96    34.83     120.75     127.19     6.44
   slow   state  in   setup       28.71      61.43    32.72      72.21      78.66     6.45
   slow   state  in   hold        39.56      52.98    13.42      75.15      69.67    -5.48
   slow   state  out  setup      137.03     131.62    -5.41     146.45     141.30    -5.15
   slow   state  out  hold       145.73     179.01    33.27     153.82     188.85    35.03
   slow   scan   in   hold        55.46      71.10    15.64      92.87      87.78    -5.08
   fast   cur    in   setup      201.73     224.07    22.35     229.02     234.05     5.03
   fast   scan   in   hold        13.04      21.36     8.32      34.75      30.94    -3.80
   fast   state  out  hold        73.40      92.65    19.25      77.69      97.95    20.26

Without derates every input's setup reads 6.2 to 6.5 ps better in the slow view, every input's
hold about 5.1 to 5.5 ps worse and every output's setup about 5 ps worse: an offset of about the
same size on every interface, as if the view's clock arrived about 6 ps later than flat timing
has it. In release 1.0 (run views-2) the same pattern stood at 5.5 to 5.9 ps and passed the
bound of 6.0 ps.

One path was then read in both sessions of the check without derates (a script outside the
project, in the same clone, with the check's own reference arrivals), from ``cur_valid`` at SS:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - part of the path
     - flat (routed block)
     - view in the one-instance top
   * - delay at the ``clk`` port from the driving cell, capture edge
     - 23.35 ps, slew 60.95 ps into the routed clock net
     - 25.17 ps, slew 56.80 ps into the view's pin (13.33 fF)
   * - setup of the input against ``clk`` at the block's pin
     - 9.11 ps (data 270.70 ps, early clock insertion 280.74 ps to
       ``u_cur_slice/entry_word[3]``, register setup 19.15 ps)
     - 4.52 ps (the view's setup arc)
   * - slack
     - 123.64 ps
     - 130.09 ps

Of the 6.44 ps, 1.82 ps comes from the port delay (the driving cell sees a lumped pin in the top
and the routed net flat) and 4.59 ps from the view's setup arc, which reads the clock at a slew of
56.8 ps where the view was written with 61.0 to 63.3 ps and flat timing captures with the early
clock. How the 4.59 ps splits between the clock slew and the early clock was not measured. The check and its bound are left as they
are, so ``make fast-views`` and ``make`` end in this failure, and the grade's views are a listed
miss. The margins that the integration notes give the chip for the views hold for the grade's
differences with derates, except setup at the inputs at FF (22.4 ps against 22 ps), for which the
notes give the grade 23 ps.

release-3
---------

In the same clone at c51da5d, whose sign-off configuration and sources are those of 2d3f1cd::

   signoff run signoff/baffin_jnd_fast.toml --release

   PASS  frozen       3 of 3 items passed
   PASS  faults       6 of 6 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS baffin_jnd_fast: 30 passed; not applicable: lock, antenna, rebuilt, levels

The report gives verdict PASS and release true, with no check left unrun. It took 7.6 minutes.

ci-1
----

``.ci/run`` in a clean clone of 4940ff3 with an empty home folder, with CI's six groups side by
side for the first time, passed in 8 minutes 58 seconds, while the synthesis and placement of an
earlier start of signoff-9 ran beside it (stopped and started again at 2d3f1cd, which adds only
the target ``all``). In the same clone, ``make ci CI_GROUPS=ci-no-such-group`` failed (exit
status 2: the group's make had no rule, and its status 2 failed CI).

ci-2: ``.ci/run`` in a clean clone of 41186f7 (the release records of this file, before its
view analysis) with an empty home folder passed in 7 minutes 57 seconds, every group with exit
status 0. The machine ran nothing else, except the two timing sessions of the view analysis
above (four threads, about two minutes) at its start.
