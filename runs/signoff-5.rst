signoff-5: chains in tree order, 15 ps hold margin, scan_en timed in the shift mode
===================================================================================

``make signoff`` was run at commit 872ba06 in the project's work folder, on eight threads. The RTL
had gained assertions only (16edff8), which synthesis drops, so synthesis and placement came out
as in signoff-3, and the tree step is where the run departs from it: the chains were stitched
again by leaf net and hold was repaired with 15 ps to spare (see `hold-1 <hold-1.rst>`_). The
shift mode times ``scan_en`` as a data input (see `shift-1 <shift-1.rst>`_). Synthesis to GDS took
65 minutes, detailed routing 43 of them, and the whole target 88 minutes::

   [INFO FLW-0952] scan chains restitched by leaf net: 4872 changes of leaf before, 1347 after; 0 unloaded buffers removed
   [INFO RSZ-0032] Inserted 2212 hold buffers.
   [INFO RSZ-0032] Inserted 103 hold buffers.          (global route)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0951] routing ECO: no router marker left

Every check of the sign-off command passed but the record check, which compared the run with the
figures of signoff-3 in ``runs/signoff.csv`` and failed on three of them: the cell area (7,090.7
against 7,571.7 um\ :sup:`2`), the timed endpoints (41,900 against 33,776, since ``scan_en`` is now
timed in the shift mode) and the exceptions (1 against 2). The own checks all passed. The whole
sign-off command was then run once more on the same layout with ``--record``::

   signoff run signoff/baffin_jnd.toml --record
   SIGNOFF PASS baffin_jnd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and wrote the new ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - signoff-3
     - signoff-5
     - limit
   * - setup at SS, 941 ps
     - +72.0 ps
     - +72.6 ps
     - 0
   * - hold at SS / TT / FF
     - +27.5 / +19.1 / +9.2 ps
     - +11.3 / +8.1 / +3.0 ps
     - 0
   * - shift mode setup at SS, 5 ns
     - +2.57 ns (``scan_en`` held)
     - +2.12 ns (``scan_en`` timed)
     - 0
   * - timed endpoints
     - 33,776
     - 41,900
     -
   * - placed cells
     - 55,138
     - 48,539
     - about 50,000
   * - cell area, utilization
     - 7,571.7 um\ :sup:`2`, 59.4%
     - 7,090.7 um\ :sup:`2`, 57.7%
     - 70%
   * - die area
     - 28,953 um\ :sup:`2`
     - 28,953 um\ :sup:`2`
     - 29,000
   * - clock latency, skew, slew
     - 309 ps, 70 ps, 35.8 ps
     - 311 ps, 74 ps, 34.3 ps
     - slew 60 ps
   * - power at full load (macros, clock)
     - 53.6 mW (24.6, 9.1)
     - 52.9 mW (24.6, 9.1)
     -
   * - IR drop
     - 2.11%, 14.8 mV
     - 2.14%, 15.0 mV
     - 2.5%
   * - wire, vias
     - 300,029 um, 497,750
     - 300,222 um, 473,745
     -
   * - router and deck markers
     - 0, 0 (59 windows)
     - 0, 0 (59 windows)
     - 0

Power and IR are estimates on the typical-only SRAM views.

Own checks
----------

::

   reset_sim: PASS, control outputs known in all 600 cycles after reset, headers taken on 3 of 3 streams
   gated_flops: PASS, 91.5% of flops behind clock gates (7384 of 8068, 684 on clk directly, 0 elsewhere), target at least 90%
   slvt_share: PASS, 0.5% of placed standard cells are SLVT (241 of 48539, LVT 18667, RVT 29631, taps, fill and decap left out), target at most 25%
   scan_shift: PASS, 16 chains of 504 to 505 flops, at least 64 random bits each arrived after the chain length
   every floorplan rule holds
   power_summary: PASS, idle 9.0% (at most 15%) and quarter 30.4% (at most 40%) of full-load standard-cell power, 28.732 mW

The own power summary puts the standard cells at 28.73 mW at full load, against 29.44 mW in
signoff-3 (estimate: glitches left out, typical corner, the flow's extracted parasitics).

Worst paths
-----------

From sign-off's path reports (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``), listed with
``scripts/worst_paths.py``. Stages count the cells of the data path, the launching flop included.

.. list-table:: Functional mode, setup at SS
   :header-rows: 1
   :widths: 12 10 78

   * - slack
     - stages
     - path (register to register)
   * - +72.6 ps
     - 10
     - ``u_cur_slice/out_valid`` to ``u_search/u_current_buffer/high_rows[6][17]``
   * - +73.2 ps
     - 10
     - ``u_cur_slice/out_valid`` to ``high_rows[6][19]``
   * - +73.5 ps
     - 10
     - ``u_cur_slice/out_valid`` to ``high_rows[6][18]``
   * - +74.0 ps
     - 10
     - ``u_cur_slice/out_valid`` to ``high_rows[6][2]``
   * - +74.1 ps
     - 10
     - ``u_cur_slice/out_valid`` to ``high_rows[6][20]``

All five are the current stream's valid flag, through the picture sync's header decode, to the
write enables of the current buffer's high rows: an AND4 and an AND2 with 19 and 18 loads, a
BUFx10 to 54 loads (65 ps), and the row's enable logic. The fanout of the row enables limits them.
For a faster grade the next step would be to decode the write enables a cycle earlier, from the
slice's registered word, or to duplicate the decode for each group of rows, which takes the BUFx10
stage off the path and shortens the AND stages.

.. list-table:: Functional mode, hold at FF
   :header-rows: 1
   :widths: 12 10 78

   * - slack
     - stages
     - path, class
   * - +3.0 ps
     - 1
     - ``u_search/g_engine[8].u_engine/operand_current[52]`` to SI of
       ``u_search/g_bank[6].u_port/read_busy``, scan hop between leaves
   * - +6.0 ps
     - 2
     - ``u_search/u_min_select/result_sad[9]`` to ``u_masking_filter/sad[9]``, register to
       register
   * - +6.0 ps
     - 11
     - ``scan_in[9]`` to ``u_search/u_distribution/g_group[1].group_current[14]``, input port
       to the first flop of a chain
   * - +6.0 ps
     - 3
     - ``u_search/g_engine[12].u_engine/operand_valid`` to ``gate_open``, register to register
   * - +6.2 ps
     - 1
     - ``u_search/u_min_select/g_level1[2].key[0]`` to SI of
       ``u_search/g_engine[7].u_engine/sad[13]``, scan hop between leaves

Clock skew limits these: the worst hop launches from an engine's gated tree and captures 27 ps
later on the register tree. The flow's estimate read these paths 10 to 12 ps better than
extraction. A larger hold margin for scan hops between leaves alone, or a hold ECO after
extraction, would restore margin without the buffers that a global margin costs.

.. list-table:: Shift mode (5 ns)
   :header-rows: 1
   :widths: 22 12 10 56

   * - check
     - slack
     - stages
     - path
   * - setup at SS
     - +2.125 ns
     - 14
     - ``scan_en`` to the test enable of ``u_search/u_distribution/g_group[0].u_gate/u_icg``
   * - hold at FF
     - +3.0 ps
     - 1
     - the scan hop of the functional mode's worst hold path

The shift mode's setup is the enable tree: the input buffer and five BUFx5 stages to 8,068 scan
flops and the clock gates, 0.61 ns. Its hold equals the functional mode's, since the scan inputs
are timed in both modes.

Not run in this record: ``make macro-lead``, and the DRC deck beyond sign-off's own 59 windows
(see the release records).
