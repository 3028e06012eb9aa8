==========
Own checks
==========

The project's own checks cover the targets that sign-off does not measure. Each
script prints one line that starts with its name and PASS or FAIL, with the
figure, and exits non-zero on FAIL. A script that cannot read its input, finds
no result line or times out prints FAIL. The targets are in
``scripts/checks.mk``, and ``make own-checks`` runs them all.

Results on the first synthesis
==============================

The checks ran on the RTL and on the synthesized netlist
(``1_2_yosys.v``, hierarchical, 47,014 standard cells, 8,174 flops). There was
no placed or final database yet.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - check
     - result
     - printed figure
   * - reset-sim
     - PASS
     - control outputs known in all 600 cycles after reset, headers taken on 3 of 3 streams
   * - gated-flops
     - PASS
     - 91.6% of flops behind clock gates (7487 of 8174, 687 on clk directly, 0 elsewhere)
   * - slvt-share
     - PASS
     - 0.0% of netlist standard cells are SLVT (0 of 47014, LVT 19109, RVT 27905)
   * - scan-shift
     - FAIL
     - no chain from scan_in[0]
   * - power-summary
     - PASS, estimate
     - idle 3.4% and quarter 24.4% of full-load standard-cell power, 28.593 mW

The ungated flops are the port slices that sample the ports (206), the search
sequencer (178), the window writer (64), the state store (52) and smaller
groups, as gated-flops lists them.

The scan shift fails because the chains are stitched only after global
placement. On a stitched placement database of an earlier synthesis (2,584
flops in 16 chains of 161 to 162) it printed PASS. Run by hand on that
database with the length of chain 9 given one short, the bench printed
``chain 9: 30 of 66 bits wrong after 160 flops``, and with the inversion of
chain 0 flipped, ``chain 0: 64 of 64 bits wrong after 162 flops``.

The power summary is an estimate. It has no parasitics, and the activity of the
gate-level runs is read for 17% of the pins (flops, clock gates, macros and
ports), with OpenSTA propagating it through the combinational cells.

.. list-table::
   :header-rows: 1

   * - load
     - total (mW)
     - macros (mW)
     - standard cells (mW)
     - of full load
   * - workload
     - 38.156
     - 9.564
     - 28.593
     - 100.0%
   * - quarter
     - 9.789
     - 2.826
     - 6.963
     - 24.4%
   * - idle
     - 2.134
     - 1.160
     - 0.974
     - 3.4%

Bad inputs
==========

``make own-checks-bad`` feeds every script an input on which it must fail, and
stops if one passes. Each printed:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - input
     - printed
   * - reset_sim.sh +no_reset (rst_n never asserted)
     - reset_sim: FAIL, control outputs unknown in 600 of 600 cycles after reset, headers taken on 0 of 3 streams
   * - gated_flops.tcl on the netlist cut after 5,000 lines
     - gated_flops: FAIL, build/own_checks/bad/truncated.v not read (STA-0171)
   * - slvt_share.tcl on the netlist with every cell renamed to SLVT
     - slvt_share: FAIL, 100.0% of netlist standard cells are SLVT (47014 of 47014, ...)
   * - scan_shift.tcl on the unstitched netlist
     - scan_shift: FAIL, no chain from scan_in[0]
   * - activity.sh on the netlist cut after 5,000 lines
     - activity: FAIL, verilator stopped, see build/own_checks/bad/activity/build.log
   * - power_summary.tcl with no activity files
     - power_summary: FAIL, build/own_checks/bad/no_activity/workload.vcd not found

The activity line was added at commit 8a2e7a8, with whose checkout ``make own-checks-bad`` was run again and
printed every line above (with 46,960 cells in the SLVT line, the count of the present
synthesis).

Simulation notes
================

Icarus Verilog rejects the edge-sensitive path in the specify blocks of the
fakeram models, so reset-sim and scan-shift simulate a copy without them in
the build directory. The shift simulation gives the flop and latch outputs of
its copy of the kit's sequential models a 10 ps delay, so that a flop behind a
clock gate or tree buffer cannot take its neighbour's new value in a
zero-delay run.

The activity runs use Verilator. The kit's cell models are built from UDPs,
and their flops race in Verilator behind a clock tree. Since commit 61ce046,
``activity.sh`` has Yosys write every cell's function from the typical Liberty
(continuous assignments and edge-triggered registers) and adds a clock gate
model of its own (a latch open while the clock is low, and an AND), since
Liberty gives the clock gate no function; it fails if a cell of the netlist has
no model or if the bench does not pass on the netlist. Verilator leaves the
bench clock out of its trace, and the clock root takes its activity from the
constraints.

On the route-1 layout
=====================

``make own-checks`` was run on the final database and netlist of route-1::

   reset_sim: PASS, control outputs known in all 600 cycles after reset, headers taken on 3 of 3 streams
   gated_flops: PASS, 91.5% of flops behind clock gates (7404 of 8088, 684 on clk directly, 0 elsewhere), target at least 90%
   slvt_share: PASS, 0.5% of placed standard cells are SLVT (240 of 50426, LVT 18775, RVT 31411, taps, fill and decap left out), target at most 25%
   scan_shift: PASS, 16 chains of 505 to 506 flops, at least 64 random bits each arrived after the chain length
   activity: FAIL, the workload run does not pass on the netlist, see build/own_checks/activity_route1/workload.log

The workload run of the bench failed on the final netlist at its first
result, although sign-off's gate simulation passes the same netlist. The
final netlist's flops are SDFH, which ``dff.v`` does not replace, so the kit's
zero-delay model stands behind the clock tree buffers and races. The activity
script now gives the sequential outputs 10 ps in its copy of the model, as the
shift simulation does; that run was started but had not finished, so no power
summary of the final netlist exists yet.

With the Liberty models, all three loads passed on the route-1 netlist, and the
power summary with route-1's parasitics printed::

   power_summary: PASS, idle 8.9% (at most 15%) and quarter 30.4% (at most 40%) of full-load standard-cell power, 28.867 mW

On the signoff-3 layout
=======================

``make signoff`` ran ``make own-checks`` on the final database, netlist and
parasitics of signoff-3 (the record of that run lists every line). All passed:
reset simulation, gated flops 91.5%, SLVT 0.4%, scan shift on 16 chains of 504
and 505 flops, every floorplan rule on the routed layout, and the power
summary with 100% of pins annotated: idle 8.8% and quarter 30.2% of 29.441 mW
full-load standard-cell power.
