signoff-4: ``make signoff`` from a clean clone
==============================================

The repository at commit d1e939d was cloned into an empty folder and
``make signoff`` was run there, with an empty ``HOME`` and only ``PATH``,
``FLOW_HOME`` and ``PYTHON_EXE`` set, on eight threads::

   git clone PROJECT CLONE && cd CLONE
   env -i PATH=$PATH FLOW_HOME=$FLOW_HOME PYTHON_EXE=$PYTHON_EXE HOME= make signoff

The flow ran every stage from synthesis to GDS in 61 minutes (detailed routing
40 of them); the router left no marker, so the routing ECO did nothing. The
database of every stage has the same checksum as in signoff-3 (for example
``4d9a0f850c2b448dde5d`` after detailed routing), so the layout is the same as
the one signed off there. The sign-off command took 9 minutes and ended in::

   SIGNOFF PASS baffin_jnd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check is not applicable in a clone outside the project's workspace,
where the locked files are not beside it. The record check compared the run's
main figures with ``runs/signoff.csv`` and passed (17 of 17 items); the figures
equal those of signoff-3: setup +72.0 ps at SS, hold +9.2 ps at FF, 53.6 mW,
7,571.7 um2 of cells, 300,029 um of wire, 33,776 timed endpoints.

Own checks on this layout (run by ``make signoff``)::

   reset_sim: PASS, control outputs known in all 600 cycles after reset, headers taken on 3 of 3 streams
   gated_flops: PASS, 91.5% of flops behind clock gates (7384 of 8068, 684 on clk directly, 0 elsewhere), target at least 90%
   slvt_share: PASS, 0.4% of placed standard cells are SLVT (241 of 55138, LVT 18667, RVT 36230, taps, fill and decap left out), target at most 25%
   scan_shift: PASS, 16 chains of 504 to 505 flops, at least 64 random bits each arrived after the chain length
   every floorplan rule holds
   load         total_mW   macro_mW    std_cell_mW  of_full  annotated
   workload       39.005      9.564         29.441   100.0%     100.0%
   quarter        11.711      2.826          8.885    30.2%     100.0%
   idle            3.755      1.160          2.594     8.8%     100.0%
   power_summary: PASS, idle 8.8% (at most 15%) and quarter 30.2% (at most 40%) of full-load standard-cell power, 29.441 mW

``make signoff`` exited with status 0 after 88 minutes 30 seconds.
