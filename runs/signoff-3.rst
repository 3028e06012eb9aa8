signoff-3: signed off at 941 ps
===============================

``make signoff`` was run at commit eb897f6 in the project's work folder, on
eight threads. Synthesis, floorplan and placement had not changed in content
since signoff-2 (commit 37f7b01), so the run took them from there and rebuilt
the clock tree, routing, fill, the final report and the GDS with the leaf
buffers moved beside their registers, the new macro clock gate taps and the
routing ECO hook::

   make signoff

Clock tree to GDS took 59 minutes (detailed routing 45 of them, with another
router run beside it). The router left no marker after its fifth pass, so the
routing ECO did nothing::

   [INFO FLW-0951] routing ECO: no router marker left

The sign-off command then ended in SIGNOFF FAIL with 27 checks passed: the
only item that failed was the pending row for routing, which no longer had a
miss under it. The own checks all passed. With the pending list emptied, the
whole sign-off command was run once more on the same layout, with
``--record``, at commit e4f643a::

   signoff run signoff/baffin_jnd.toml --record

It took 8 minutes 31 seconds and ended in::

   SIGNOFF PASS baffin_jnd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and wrote ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - check
     - verdict
     - figure
   * - lock, design, bench, coverage, mutants, gatesim
     - pass
     - 10 bench runs on the RTL, the synthesized and the final netlist, 512
       cycles per block; lines and branches 100%, mutants 100%
   * - size, structure, crossings, equiv, rtl, macros, placement
     - pass
     - 46,960 synthesized cells, 55,138 placed cells, 59.4% utilization
   * - lvs
     - pass
     - metal traced to pins (the kit has no LVS deck)
   * - slack, corners, parasitics
     - pass
     - setup +72.0 ps at SS, +175.2 ps at TT, +215.0 ps at FF; hold +27.5 ps
       at SS, +19.1 ps at TT, +9.2 ps at FF; shift mode setup +2.57 ns at SS;
       TNS 0; 33,776 timed endpoints
   * - clocks, electrical, sdc, constrained, exceptions
     - pass
     - latency 309 ps at SS, skew 70 ps, clock slew at most 35.8 ps, port
       registers within 33 ps of the mean
   * - power, grid, ir
     - pass
     - 53.6 mW at full load (24.6 mW of it in the macros, 9.1 mW in the
       clock), IR drop 2.11% (14.8 mV)
   * - routing
     - pass
     - no router marker, 300,029 um of wire, 497,750 vias
   * - drc
     - pass
     - no deck marker in the 59 windows drawn
   * - goals
     - pass
     - 512 cycles per block

From the flow's logs: the clock tree moved 26 leaf buffers beside their
registers and inserted 8,717 hold buffers, setup after the tree's repair was
+64.7 ps; global routing had no overflow, +35.6 ps setup and 197 more hold
buffers; the final report read +72.0 ps extracted. With the final netlist and
the flow's parasitics at SS, ``make macro-lead`` (a figure, not a check) gives
the macro clocks a lead of 36.1 to 54.0 ps over the mean clock of the
registers that drive each macro (bank 0 49.5, bank 1 54.0, bank 2 42.8, bank 3
36.1, bank 4 49.7, bank 5 36.5, bank 6 39.3, bank 7 37.3, state macro
38.2 ps), against the plan's 50 ps.

Own checks on this layout (``make own-checks``, run by ``make signoff``)::

   reset_sim: PASS, control outputs known in all 600 cycles after reset, headers taken on 3 of 3 streams
   gated_flops: PASS, 91.5% of flops behind clock gates (7384 of 8068, 684 on clk directly, 0 elsewhere), target at least 90%
   slvt_share: PASS, 0.4% of placed standard cells are SLVT (241 of 55138, LVT 18667, RVT 36230, taps, fill and decap left out), target at most 25%
   scan_shift: PASS, 16 chains of 504 to 505 flops, at least 64 random bits each arrived after the chain length
   every floorplan rule holds (utilization 59.4% with 79,261 fill cells left out)
   load         total_mW   macro_mW    std_cell_mW  of_full  annotated
   workload       39.005      9.564         29.441   100.0%     100.0%
   quarter        11.711      2.826          8.885    30.2%     100.0%
   idle            3.755      1.160          2.594     8.8%     100.0%
   power_summary: PASS, idle 8.8% (at most 15%) and quarter 30.2% (at most 40%) of full-load standard-cell power, 29.441 mW

The power summary reads the final netlist with the flow's extracted
parasitics at the typical corner, the sign-off power corner, and its activity
from the bench's three loads run on the final netlist.

Notes that sign-off printed
---------------------------

* The DRC deck ran on 59 of the die's 294 windows, as sign-off draws them;
  29,660 markers lie in 19 rules that stock blocks break too and are not
  judged.
* Paths that touch the macros are estimates: their timing views are typical
  only. Power and IR drop of the macros are only what Liberty and the
  configuration's ``power.macro_mw`` state.
* Equivalence and the rtl comparison ran with ``scan_en`` at 0, and the scan
  outputs were not compared; the scan chains are flushed by the own scan
  shift check.
* 22 mutants were set aside by the tool's rule (a RAM's idle pins, unused
  reads, order of words or scan mode).
* Power activity comes from a run without cell delays, so glitch power is
  left out.

Not run
-------

The DRC deck did not run on the 235 windows that sign-off did not draw in
this run. Afterwards, at commit 0f6b861, three more draws were run on the same
layout, ``signoff run signoff/baffin_jnd.toml --only drc --seed N -j 4`` with N
= 2, 3 and 4, each with its own ``--out``: each passed on 59 windows (11 to 12
minutes each). How many distinct windows the four draws cover together was
not counted. No
run was made from an empty work folder after the clock-tree change; signoff-2
and signoff-3 together cover every stage of the committed flow.
