fast-grid-1: the grade's power grid and its early IR check
==========================================================

The 1.2 GHz grade draws more current than release 1.0 was gridded for, so its grid
(``fast/pdn.tcl``) has denser M9 straps and wider M8 straps than ``flow/pdn.tcl``. The early IR
run checks it on the placed grade at the grade's loads::

   make fast-place FAST_WORK=$PWD/build/fast_grid/flow NUM_CORES=4
   make -f Makefile -f fast/checks_ir.mk fast-early-ir FAST_WORK=$PWD/build/fast_grid/flow
   make -f Makefile -f fast/checks_ir.mk fast-early-ir-bad FAST_WORK=$PWD/build/fast_grid/flow

The placement was made from the grade's sources at commit d61e9a9 with ``fast/config.mk``. The
make file ``fast/checks_ir.mk`` was named on the command line, since ``fast/fast.mk`` did not
include it yet.

Loads
-----

``scripts/early_ir.tcl`` takes the clock period and the sign-off additions of the macros from
the environment. The target ``fast-early-ir`` gives it 0.833 ns, 2.04 mW a bank and 0.68 mW for the state
macro. The period scales the 25 mW of standard cells and the banks' own 1.1 mW of Liberty power
by 941/833, so each bank draws 3.28 mW and the 45,081 placed cells draw 28.2 mW. Without these
variables the script writes the same report lines and files as before, which was checked byte
for byte on the placed database of release 1.0. The check fails when either rail reads more
than 1.3%.

Cause
-----

The release grid has one M9 strap of each net every 8 um. A rail reaches M9 only through the
stacks under those straps, so rails ended up to 12 um (VSS) and 8 um (VDD) from their last stack
at the west core edge. Beside the bank columns they ended 5 to 7 um from it. The early run's
worst cells sit at those rail ends::

   input143 at (1.70, 50.76)                                          VSS 7.27 mV
   clkbuf_1_1__f_u_search/g_engine[12].u_engine/engine_clk (50.22, 62.1)   VSS 15.0 mV at sign-off (eco-1)

The second line is release 1.1's sign-off worst, a clock buffer on a rail that runs on for 5.6 um
past its last VSS stack and ends against bank 6. Wider M9 straps at the same places helped little (1.6 um read 0.97%
on VSS, 3.0 um read 0.92%), because the drop sits in the thin M1 and M2 rails.

Fix
---

Each net now has three M9 straps, 0.48 um wide, in every 8 um, and the two nets alternate every
1.333 um. The straps at offsets 8.0 (VDD) and 4.0 (VSS) are the release straps, so every feed
point of ``signoff/baffin_jnd_fast.toml`` still lies on the centre of a strap of its own net (all
163 VDD and 120 VSS points were found on such a strap). Apart from the top rail below the monitor
keep-out, the longest rail run to a stack is now 2.7 um. The M8 straps are 0.14 um wide, which leaves 45 nm to the 40 nm high M8 landing of each
stack. At 0.16 um pdngen still builds the stacks, but the gap falls under the deck's 40 nm.

Results
-------

.. list-table:: Early IR at the grade's loads (16 um bump pads)
   :header-rows: 1
   :widths: 46 18 18 18

   * - database and grid
     - VDD
     - VSS
     - longest rail run
   * - trial placement at 833 ps, release grid
     - 0.52%
     - 1.04%
     - 8.0 um, 12.0 um
   * - the same placement, grid rebuilt from ``fast/pdn.tcl``
     - 0.27%
     - 0.47%
     - 2.7 um, 2.4 um
   * - ``make fast-place`` with ``fast/pdn.tcl``
     - 0.27%
     - 0.51%
     - 2.7 um, 2.4 um

The first two rows share one placement, made by an earlier trial of the grade's flow with the
release grid. Its grid was removed and rebuilt in an OpenROAD session (``pdngen -ripup``,
``pdngen -reset``, ``fast/pdn.tcl``, ``pdngen``) before the second run. The last run reported::

   Net              : VSS
   Worstcase IR drop: 3.57e-03 V
   Percentage drop  : 0.51 %
   early IR: VDD drop 0.27% is within the bound of 1.3%
   early IR: VSS drop 0.51% is within the bound of 1.3%

Fed at the 283 points of the sign-off configuration instead of 16 um pads, the trial placement
read 0.55% and 1.08% with the release grid and 0.32% and 0.55% with the new one. Fed at one
point a bump (``PAD=1``), it read 1.03% and 2.03% against 0.92% and 1.44%.

The stacks under the added straps cost routing resources. Global routing of the trial placement
before the clock tree found no overflow with either grid. With the new grid the M3 capacity
dropped by 7.7%, the M5 capacity by 8.1% and the M7 capacity by 6.3%. M3 usage rose from 34.1%
to 35.7%, and the wire length from 356,129 um to 356,948 um.

``make fast-early-ir-bad`` fails the check with a bound of 0.1% and on a missing database::

   early IR: VSS drop 0.51% is over the bound of 0.1%
   [ERROR ORD-0007] .../early_ir/bad/none.odb does not exist.
   fast-early-ir failed on both bad inputs

The bound
---------

The bound of 1.3% does not separate the two grids. On release 1.0 the same run at its own
loads now reads 0.43% (VDD) and 0.90% (VSS), where sign-off read 1.07% and 2.14% on the routed
block of release 1.1 (eco-1). That is a factor of about 2.4, not 1.7. The 1.25% behind the
factor of 1.7 came from run early-ir-1, on an earlier placement and before the macro supply moved
to upright M7 straps. The release grid reads 1.04% at the grade's loads and
passes the bound, while its sign-off drop scaled to these loads is about 2.4%. A bound of 1.0%
would fail it and pass the new grid.

What was not checked
--------------------

The new grid has not been routed, so neither the router's check nor the deck has seen the
0.48 um M9 straps, the 0.14 um M8 straps or the three times as many stacks. The sign-off IR
check of the grade needs its routed database and workload. Timing after the tree was not
compared between the grids. Sign-off's feed points are 1 um squares, wider than the 0.48 um
straps beneath them. The top VDD rail below the monitor keep-out has no stack over its last 25 um
(east of x = 113 um) with either grid, because the M9 straps stop short of the keep-out. All figures are
estimates with the planned loads spread evenly, without the workload's activity or extracted
parasitics.
