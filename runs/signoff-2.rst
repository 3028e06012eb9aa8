signoff-2: first ``make signoff`` from the committed flow
=========================================================

``make signoff`` was run at commit 37f7b01 in the project's work folder, on
eight threads: synthesis to GDS took 64 minutes (detailed routing 43 of them),
then the whole sign-off command and the project's own checks ran on the
result::

   make signoff

Synthesis, the floorplan with the stacked banks one row apart, the macro grid
with the M7 straps, the tree with 20 ps of hold margin, global routing without
overflow, ten detailed-route passes, fill, the final report and the GDS all
ran. The sign-off command took 8 minutes and ended in SIGNOFF FAIL with 23
checks passed. The own checks ran after it and all passed.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - check
     - verdict
     - figure or cause
   * - lock, design, bench, coverage, mutants, gatesim
     - pass
     - 10 bench runs on the RTL, the synthesized and the final netlist; lines
       and branches 100%, mutants 100%
   * - size, structure, crossings, equiv, macros, placement
     - pass
     - 46,960 synthesized cells, 55,352 placed cells, 59.4% utilization
   * - lvs
     - pass
     - metal traced to pins (the kit has no LVS deck)
   * - corners, parasitics, electrical, sdc, constrained, exceptions
     - pass
     - latency 309 ps at SS, skew 76 ps, port registers within 42 ps of the mean
   * - power, grid, ir
     - pass
     - 53.6 mW at full load (24.6 mW of it in the macros), IR drop 2.18%
       (15.2 mV)
   * - drc
     - pass, pending row left
     - no deck marker: the M7 straps removed the 46 M7.W.2 markers of signoff-1
   * - goals
     - pass
     - 512 cycles per block
   * - slack
     - pass, pending rows left
     - setup +60.0 ps at SS, hold +6.7 ps at FF, +31.4 ps at SS; TNS 0
   * - rtl
     - pass, pending row left
     - the tie-off of the result word's zero fields removed the 10 differences
   * - clocks
     - fail
     - clock slew 79.1 ps at TT (at most 60) on 38 of 8,068 register clock pins
   * - routing
     - open
     - 1 M2 spacing marker
   * - record
     - open
     - no ``runs/signoff.csv`` yet

The checks named "pending row left" passed, and fail only because their rows
in ``signoff/pending`` still stood; the rows are removed.

Own checks on this layout (``make own-checks``, run by ``make signoff``)::

   reset_sim: PASS, control outputs known in all 600 cycles after reset, headers taken on 3 of 3 streams
   gated_flops: PASS, 91.5% of flops behind clock gates (7384 of 8068, 684 on clk directly, 0 elsewhere), target at least 90%
   slvt_share: PASS, 0.4% of placed standard cells are SLVT (241 of 55352, LVT 18667, RVT 36444, taps, fill and decap left out), target at most 25%
   scan_shift: PASS, 16 chains of 504 to 505 flops, at least 64 random bits each arrived after the chain length
   every floorplan rule holds (utilization 59.4% with fill cells left out)
   load         total_mW   macro_mW    std_cell_mW  of_full  annotated
   workload       39.037      9.564         29.473   100.0%     100.0%
   quarter        11.725      2.826          8.900    30.2%     100.0%
   idle            3.762      1.160          2.602     8.8%     100.0%
   power_summary: PASS, idle 8.8% (at most 15%) and quarter 30.2% (at most 40%) of full-load standard-cell power, 29.473 mW

The power summary reads the final netlist with the flow's extracted
parasitics at the typical corner, the sign-off power corner. Its standard-cell
figure at full load (29.5 mW) is near the sign-off power check's 29.0 mW
(53.6 mW less 24.6 mW of macros); the sign-off check adds 15.0 mW for the
macros on top of their Liberty power, as the specification budgets them. The
ratios are of standard-cell power only.

Causes
------

The sign-off clock check reported::

   fail slew/func/TT: 79.087 ps (at most 60), u_search/u_window_writer/spare_data[16]$_DFFE_PP_/CLK; 38 of 8068 pins over

The flow's own parasitics give the same 79.1 ps. Every pin over the limit is a
register of the window writer's gated tree. The tree builder placed 26 leaf
buffers of the gated trees 15 to 75 um outside the box of their registers: the
buffer of ``clknet_4_5__leaf_u_search/u_window_writer/writer_clk`` stood at
(49.2, 101.0) um and its nine registers at x = 35 to 36 um, y = 40 to 52 um.
A leaf net routes on the signal layers, not on the clock layers M4 to M7, and
this one ran 61 um on M3 and 16 um on M2, which gave 21.6 ps of wire delay and
the slow edge. The flow now moves such a leaf buffer to its registers (flow
``cts.tcl``).

The router's checker reported::

   fail rules/Metal_Spacing/M2: 1 ... inst:u_search/g_bank[6].u_sram/u_macro and u_search/g_bank[6].u_sram/net3133 at 51.871 90.639 um

The net joins a repair buffer in the hub, 8 um north of the pin, to bank 6's
``wd_in[8]`` pin, and the router ran it on M3 31 nm from the bank's west edge,
with an M2 stub that ends 17 nm from the bank's M2 obstruction. It was the one
marker left from the router's fifth pass on, and the last five passes did not
remove it. The flow
now routes the nets of any marker left after the last pass again around an
obstruction over the marker (flow ``route_eco.tcl``).

Not run
-------

``make views`` was not run on this layout. The DRC deck ran on the windows
that sign-off draws, not on the whole die. Power and IR rest on the
typical-only SRAM views and are estimates.
