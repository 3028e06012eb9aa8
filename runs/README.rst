Runs
====

Every run was made with the project's ``make`` targets from the checkout named in its record, on
eight threads unless the record names another number. Slack is the flow's own figure at the slow
corner, with placement parasitics and an ideal clock until the tree is built, so hold before the
tree means little. Area is the area of the standard cells, taps and scan flops included, with
the core utilization beside it.

.. list-table::
   :header-rows: 1
   :widths: 18 16 10 10 10 12 8 16

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um\ :sup:`2`)
   * - `synth-1 <synth-1.rst>`_
     - synthesis
     - not run
     - not run
     - not run
     - not run
     - not run
     - 6,224
   * - `place-1 <place-1.rst>`_
     - detailed placement
     - -6.95
     - -131.9
     - -6.25
     - 0.14% of tiles
     - not run
     - 6,712 (55.7%)
   * - `early-ir-1 <early-ir-1.rst>`_
     - detailed placement
     - -6.95
     - -131.9
     - -6.25
     - 0.14% of tiles
     - not run
     - 6,712 (55.7%)
   * - `place-2 <place-2.rst>`_
     - detailed placement
     - +111.0
     - 0
     - -6.60
     - 1.44% of tiles
     - not run
     - 6,785 (56.0%)
   * - `route-1 <route-1.rst>`_
     - global route
     - +79.2
     - 0
     - +10.0
     - none
     - not run
     - 7,405 (58%)
   * - `route-1 <route-1.rst>`_
     - final layout, GDS
     - +84.3
     - 0
     - -1.5
     - none
     - 6
     - 7,405 (58%)
   * - `signoff-1 <signoff-1.rst>`_
     - sign-off of route-1
     - +84.3
     - 0
     - -0.84 (FF)
     - none
     - 6 router, 46 deck
     - 7,234 (58.2%)
   * - `signoff-2 <signoff-2.rst>`_
     - ``make signoff`` at 37f7b01, GDS and full sign-off
     - +60.0
     - 0
     - +6.7 (FF)
     - none
     - 1 router, 0 deck
     - 7,587 (59.4%)
   * - `signoff-3 <signoff-3.rst>`_
     - ``make signoff`` at eb897f6, GDS, SIGNOFF PASS
     - +72.0
     - 0
     - +9.2 (FF)
     - none
     - 0
     - 7,572 (59.4%)
   * - `signoff-4 <signoff-4.rst>`_
     - ``make signoff`` in a clean clone of d1e939d, SIGNOFF PASS
     - +72.0
     - 0
     - +9.2 (FF)
     - none
     - 0
     - 7,572 (59.4%)
   * - `shift-1 <shift-1.rst>`_
     - ``signoff run --only timing`` on the signoff-3 layout, ``scan_en`` timed in the shift mode
     - +72.0
     - 0
     - +9.2 (FF)
     - not run
     - not run
     - 7,572 (59.4%)
   * - `hold-1 <hold-1.rst>`_
     - hold buffers of signoff-3 by class; tree step and global route trials on its placement
     - +33.1 to +34.7 (global route)
     - 0
     - not run
     - none
     - not run
     - not run
   * - `signoff-5 <signoff-5.rst>`_
     - ``make signoff`` at 872ba06, GDS; record failed until ``--record``, then SIGNOFF PASS
     - +72.6
     - 0
     - +3.0 (FF)
     - none
     - 0
     - 7,091 (57.7%)
   * - `views-1 <views-1.rst>`_
     - ``make views`` on the signoff-3 layout
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `views-2 <views-2.rst>`_
     - ``make views`` with the abstract, SDC, Liberty and power checks, on the signoff-3 layout
       and then on the signoff-5 layout
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `drc-windows-1 <drc-windows-1.rst>`_
     - sixteen more DRC draws (``--only drc --seed 5`` to ``20``) on the signoff-5 layout
     - not run
     - not run
     - not run
     - not run
     - 0 in 206 of 294 windows
     - not run
   * - `signoff-6 <release-1.rst>`_
     - ``make signoff`` in a clean clone of 3998eed, stopped in detailed routing
     - not run
     - not run
     - not run
     - none
     - not run
     - not run
   * - `signoff-7 <release-1.rst>`_
     - ``make signoff`` in a clean clone of ``v1.0`` (04c8835), SIGNOFF PASS, same databases as
       signoff-5
     - +72.6
     - 0
     - +3.0 (FF)
     - none
     - 0
     - 7,091 (57.7%)
   * - `release-1 <release-1.rst>`_
     - ``signoff run --release`` on the signoff-7 clone
     - +72.6
     - 0
     - +3.0 (FF)
     - none
     - 0
     - 7,091 (57.7%)
   * - `resync-1 <resync-1.rst>`_
     - release 1.1 testbench, ``+test=resync`` on the patched and on the released synchroniser
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `eco-1 <eco-1.rst>`_
     - release 1.1 ECO on the signoff-5 layout at ecb2790, GDS; ``signoff run
       signoff/baffin_jnd_eco.toml --record``, SIGNOFF PASS
     - +66.7
     - 0
     - +3.5 (FF)
     - none
     - 0
     - 7,094 (57.7%)
   * - `signoff-8 <release-2.rst>`_
     - ``make signoff`` in a clean clone of ``v1.1`` (ecb2790): release 1.0 with the checksums of
       signoff-5, SIGNOFF PASS, then the ECO with the databases of eco-1, SIGNOFF PASS; own checks
       pass for both
     - +66.7
     - 0
     - +3.5 (FF)
     - none
     - 0
     - 7,094 (57.7%)
   * - `release-2 <release-2.rst>`_
     - ``signoff run signoff/baffin_jnd_eco.toml --release`` on the signoff-8 clone
     - +66.7
     - 0
     - +3.5 (FF)
     - none
     - 0
     - 7,094 (57.7%)
   * - `views-3 <release-2.rst>`_
     - ``make eco-views`` on the signoff-8 clone: every view check passes
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `fast-mutants-1 <fast-mutants-1.rst>`_
     - 1.2 GHz grade RTL with its clock-gate assertions: the default mutant draw, seeds 2 and 3, four planted copies
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `fast-place-1 <fast-place-1.rst>`_
     - 1.2 GHz grade trial: release 1.1 sources at 833 ps, detailed placement, 400 worst paths
     - +13.2
     - 0
     - not run
     - 1.34% of tiles
     - not run
     - 6,805 (56.0%)
   * - `fast-place-1 <fast-place-1.rst>`_
     - clock tree of that placement (``make fast-redo-cts``)
     - +1.4
     - 0
     - +12.1 (FF)
     - not run
     - not run
     - 7,276 (57.7%)
   * - `fast-place-2 <fast-place-2.rst>`_
     - 1.2 GHz grade with the picture compare and range mask patches, detailed placement
     - +59.1
     - 0
     - not run
     - 1.37% of tiles
     - not run
     - 6,778 (56.0%)
   * - `fast-proof-1 <fast-proof-1.rst>`_
     - 1.2 GHz grade: ``make fast-proof``, the picture compare and range mask patches proved
       against release 1.1 at the ports of their modules, and failing on their sign-off faults
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run

   * - `fast-signoff-2 <fast-signoff-2.rst>`_
     - 1.2 GHz grade: the tree step to the final report again, trunk registers moved to leaf nets
     - -4.58
     - -36.3
     - +2.5
     - not read
     - none
     - not read
   * - `fast-signoff-3 <fast-signoff-3.rst>`_
     - ``make signoff`` in a clean clone: release 1.0 with the checksums of signoff-5 and SIGNOFF
       PASS, release 1.1 SIGNOFF PASS; the grade through its timing ECO (52 Vt swaps), SIGNOFF
       PASS with ``--record``
     - +28.7
     - 0
     - +2.5
     - not read
     - none
     - 7,181 (58.0%)
   * - `release-3 <release-3.rst>`_ (signoff-9, views-4, release-3, ci-1, ci-2)
     - ``make`` in a clean clone of 2d3f1cd: release 1.0 with the checksums of signoff-5, release
       1.1 with the files of eco-1, the grade with the figures of fast-signoff-3; all three
       SIGNOFF PASS with own checks; grade ``--release`` SIGNOFF PASS at c51da5d; release views
       pass, the grade's Liberty view check misses by 0.4 ps; CI with six groups side by side,
       8 to 9 minutes
     - +28.7
     - 0
     - +2.5
     - not read
     - none
     - 7,181 (58.0%)
   * - `views-5 <views-5.rst>`_ (views-5, views-6, release-4)
     - the grade's view miss traced to the ideal ramp at ``clk`` in the writer (clock 4.66 ps late
       at SS); writer times the tree from the driving cell and moves every clk arc by its delay;
       views of the three releases written again from signoff-9's databases, every view check
       passes (input setup within 1.8 ps of flat); grade ``--release`` at 0d4eb96
     - +28.7
     - 0
     - +2.5
     - not read
     - none
     - 7,181 (58.0%)
   * - `power-breakdown-1 <power-breakdown-1.rst>`_
     - release 2.0's power on signoff-9's grade database by group and by top-level instance,
       three loads: 32.687 mW of standard cells at full load, engines and their trees 68%, clock
       tree 31.8%, remainder 0.003 mW
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `lp-proof-1 <lp-proof-1.rst>`_
     - release 2.1: ``make lp-proof``, the distribution with its sixteen engines and the sequencer
       proved against release 2.0 at their ports, and failing on their sign-off faults; the gate
       assertions catch both gates held open in the bench, with the synthesized netlist unchanged
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `lp-signoff-2 <lp-signoff-2.rst>`_ (lp-signoff-1, lp-signoff-2, its record run, release 2.1's views)
     - release 2.1 in a clean clone: the first layout stopped at global route (a port register on a
       trunk net, 61 ps off the mean); with release 2.1's tree hook SIGNOFF PASS with ``--record``
       at fce189c, full-load standard-cell power 26.741 mW (-18.2%), own checks and views pass
     - +7.4
     - 0
     - +6.6
     - not read
     - none
     - 6,565
   * - `release-5 <release-5.rst>`_ (signoff-11, views-7, release-5, ci-4)
     - ``make signoff`` in a clean clone of c00049f: releases 1.0, 1.1 and 2.0 with the checksums
       of signoff-5, eco-1 and signoff-9, release 2.1 with lp-signoff-2's databases; all four
       SIGNOFF PASS with own checks; views of all four pass; release 2.1 ``--release`` SIGNOFF
       PASS; CI
     - +7.4
     - 0
     - +6.6
     - not read
     - none
     - 6,565
   * - `gates-signoff-1 <gates-signoff-1.rst>`_ (release 2.2's tree attempts, its first and record sign-off runs, its views, ci-5)
     - release 2.2 in the workspace: eight tree steps to balance the engine gates against their
       stage gates, a timing ECO that reads the constraints again and fixes slew by Vt swaps;
       SIGNOFF PASS with ``--record`` at ddc2187, full-load standard-cell power 26.277 mW, own
       checks and views pass
     - +8.9
     - 0
     - +9.0
     - none
     - none
     - 6,559
   * - `held-headers-1 <held-headers-1.rst>`_ (releases 1.2 and 2.3 at RTL)
     - function checks, bench on the synthesized netlists, proof and flow through placement of
       releases 1.2 and 2.3; the four resynchronisation cases fail on releases 1.1 and 2.2
     - not run
     - not run
     - not run
     - not run
     - not run
     - not read
   * - `signoff-12 <signoff-12.rst>`_ (clean ``make signoff`` of 1a73e6a, moved to 648ec4b)
     - stopped before release 2.2's detailed route; release 1.0 SIGNOFF PASS (28) and own checks
       pass, releases 1.0, 2.0 and 2.1 with their recorded final databases
     - +72.6 (1.0)
     - 0
     - +3.0 (1.0, FF)
     - none
     - none
     - 7,091 (1.0)
   * - `held-signoff-1 <held-signoff-1.rst>`_ (releases 1.2 and 2.3, workspace at fe4f881 and 7b57cb3; ci-9 to ci-11)
     - release 1.2 SIGNOFF PASS (30) and own checks pass; release 2.3 SIGNOFF PASS (30) and own
       checks pass after its engine skew repair
     - +47.3 (1.2), +8.3 (2.3)
     - 0
     - +3.1 (1.2, FF), +7.8 (2.3, FF)
     - none
     - 0
     - 7,261 (1.2), 6,690 (2.3)

``signoff.csv`` holds the main figures of signoff-5 as the sign-off command wrote them
(``signoff run signoff/baffin_jnd.toml --record``), and under ``baffin_jnd_eco`` those of eco-1
(``signoff run signoff/baffin_jnd_eco.toml --record``), and under ``baffin_jnd_fast`` those of
fast-signoff-3 (``signoff run signoff/baffin_jnd_fast.toml --record``), and under
``baffin_jnd_fast_lp`` those of lp-signoff-2 (``signoff run signoff/baffin_jnd_fast_lp.toml
--record``), and under ``baffin_jnd_fast_gates`` those of gates-signoff-1 (``signoff run
signoff/baffin_jnd_fast_gates.toml --record``), and under ``baffin_jnd_resync`` and
``baffin_jnd_fast_resync`` those of held-signoff-1 (``signoff run signoff/NAME.toml --record``
on releases 1.2 and 2.3); the record check holds later runs within 2% of them.

The floorplan check was also run once on a bad input, as `check-floorplan-bad <check-floorplan-bad.rst>`_
records.

The bench's control assertions and its restart run were run on bad copies of the RTL, as
`bench-checks-bad <bench-checks-bad.rst>`_ records.
