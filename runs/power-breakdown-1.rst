power-breakdown-1: release 2.0's power by group and by top-level instance
=========================================================================

Release 2.0's full-load standard-cell power was broken down before any measure of release 2.1
was chosen, on the grade's signed-off database of run signoff-9 (the timing ECO's variant in the
clean clone of 2d3f1cd, ``6_final.odb`` MD5 e1bfedc6), with that netlist's own activity runs
(workload, quarter and idle) and the method of the power summary: TT Liberty of every Vt, the
grade's functional constraints, the routed parasitics and zero-delay activity from the bench.
The script ``scripts/power_breakdown.tcl``, as committed with this record, was run from a checkout
at 6d9d15a, in three OpenSTA sessions of three threads, 3 minutes 41 seconds in all::

   R=.../clean/build/fast/flow/results/asap7/baffin_jnd/fast_eco
   CHECKS_DIR=build/power_breakdown_helper FUNC_SDC=fast/func.sdc \
     scripts/power_breakdown.tcl $R/6_final.v .../clean/build/own_checks_fast/activity $R/6_final.spef

   power_breakdown: PASS, standard cells 32.687 mW at full load, quarter 30.8% and idle 9.5% of it,
   rows within 0.0123% of report_power (at most 0.1%), remainder at most 0.10% of standard-cell
   power (11 cells, at most 5%)

The totals are those of the power summary on the same database (32.687 mW, quarter 30.8%, idle
9.5%). Each cell's power comes from OpenSTA's ``sta::instance_power`` and is summed by row. The
rows are formed in this order: the nine macros, the 56 ICG cells wherever they sit, the tree
builder's cells (``clkbuf``, ``clkload`` and ``delaybuf``, including 13 delay buffers named inside
the units ahead of their gates), ``u_reset_tree`` with the 9 buffers that repair hung on its
outputs, each top-level instance of ``rtl/baffin_jnd.sv`` by the name before the first ``/``,
the port buffers, the repair buffers named at the top (1,782 ``hold``, 585 ``place`` and 2
``wire`` cells, less those on the reset tree), and the remainder. Repair buffers named inside a
unit count in that unit. The remainder holds the top module's own ten TIELO cells and one AND2,
0.003 mW. The script fails when the rows, the standard-cell rows, the macro row or the clock rows
miss report_power's total, standard-cell, macro or clock group by more than 0.1%, when a listed
instance has no cells, or when the remainder exceeds 5% of standard-cell power. The registers
column is the power of flip-flop cells, clock pin and data together. Figures are in mW and shares
are of standard-cell power. At full load the rows add up to 32.689 mW against report_power's
32.687 mW.

Full load
---------

==============  ========  =========  =======  ======  ======
group           internal  switching  leakage   total   share
==============  ========  =========  =======  ======  ======
clock network      6.201      4.308   0.0074  10.517   32.2%
registers         10.779      2.064   0.0218  12.865   39.4%
combinational      4.396      4.899   0.0128   9.307   28.5%
standard cells    21.374     11.271   0.0419  32.687  100.0%
macros             9.492      0.000   1.1601  10.652       -
total             30.866     11.271   1.2020  43.339       -
==============  ========  =========  =======  ======  ======

================  =====  ========  =========  =======  ======  ======  =========  ======
row               cells  internal  switching  leakage   total   share  registers   logic
================  =====  ========  =========  =======  ======  ======  =========  ======
u_cur_slice         684     0.191      0.004   0.0006   0.196    0.6%      0.190   0.006
u_ref_slice         684     0.192      0.011   0.0006   0.204    0.6%      0.186   0.018
u_state_slice       655     0.128      0.000   0.0012   0.129    0.4%      0.128   0.001
u_picture_sync      119     0.017      0.001   0.0001   0.017    0.1%      0.016   0.001
u_config            804     0.017      0.001   0.0010   0.019    0.1%      0.017   0.002
u_search          37297    14.238      6.481   0.0258  20.745   63.5%     12.142   8.603
u_sensitivity       993     0.012      0.001   0.0004   0.013    0.0%      0.012   0.001
u_masking_filter   1836     0.052      0.006   0.0015   0.059    0.2%      0.050   0.009
u_state_store       724     0.077      0.000   0.0006   0.078    0.2%      0.078   0.001
u_result_queue      711     0.023      0.000   0.0008   0.024    0.1%      0.024   0.001
u_res_slice         359     0.005      0.000   0.0005   0.006    0.0%      0.005   0.000
reset tree           34     0.017      0.000   0.0001   0.017    0.1%      0.017   0.000
clock gates          56     0.054      0.065   0.0000   0.119    0.4%      0.000   0.119
clock tree         1685     6.147      4.244   0.0074  10.398   31.8%      0.000  10.398
repair buffers     2360     0.203      0.451   0.0011   0.656    2.0%      0.000   0.656
port buffers        294     0.002      0.004   0.0003   0.006    0.0%      0.000   0.006
remainder            11     0.000      0.003   0.0000   0.003    0.0%      0.000   0.003
standard cells    49306    21.376     11.272   0.0420  32.689  100.0%     12.865  19.825
macros                9     9.492      0.000   1.1601  10.652
total             49315    30.868     11.272   1.2021  43.342
================  =====  ========  =========  =======  ======  ======  =========  ======

``u_search`` by its own instances (the engines and bank ports summed over their copies):

================  =====  ========  =========  =======  ======  =====  =========  =====
row               cells  internal  switching  leakage   total  share  registers  logic
================  =====  ========  =========  =======  ======  =====  =========  =====
u_current_buffer   5170     0.375      0.420   0.0046   0.799   2.4%      0.093  0.706
u_window_writer    1256     0.141      0.021   0.0011   0.164   0.5%      0.140  0.024
u_sequencer        1060     0.286      0.041   0.0008   0.328   1.0%      0.281  0.046
g_bank              604     0.151      0.060   0.0004   0.211   0.6%      0.114  0.097
u_aligner          1763     0.546      0.248   0.0013   0.795   2.4%      0.511  0.284
u_distribution     1444     1.253      0.474   0.0017   1.729   5.3%      1.340  0.390
g_engine          23135    10.969      4.986   0.0140  15.969  48.9%      9.238  6.730
u_min_select       2565     0.507      0.182   0.0016   0.691   2.1%      0.425  0.267
other               300     0.010      0.049   0.0003   0.059   0.2%      0.000  0.059
================  =====  ========  =========  =======  ======  =====  =========  =====

Clock network by the clock it carries (root cells are driven from ``clk`` through buffers only):

==================  =====  ========  =========  =======  =====  =====
row                 cells  internal  switching  leakage  total  share
==================  =====  ========  =========  =======  =====  =====
root buffers          113     0.801      0.673   0.0004  1.474   4.5%
root delay buffers     32     0.228      0.102   0.0001  0.329   1.0%
root dummy loads       77     0.160      0.000   0.0003  0.160   0.5%
gated buffers         848     4.177      3.469   0.0036  7.650  23.4%
gated dummy loads     615     0.782      0.000   0.0030  0.785   2.4%
clock gates            56     0.054      0.065   0.0000  0.119   0.4%
==================  =====  ========  =========  =======  =====  =====

The gated trees by the unit of their gate, those above 0.05 mW:

=========================  =====  ========  =========  =======  =====  =====
row                        cells  internal  switching  leakage  total  share
=========================  =====  ========  =========  =======  =====  =====
u_search/g_engine            772     3.687      2.476   0.0028  6.166  18.9%
u_search/u_distribution      129     0.650      0.469   0.0005  1.120   3.4%
u_search/u_aligner            50     0.256      0.192   0.0002  0.448   1.4%
u_search/u_min_select         56     0.198      0.180   0.0003  0.378   1.2%
u_cur_slice                   16     0.049      0.054   0.0001  0.102   0.3%
u_ref_slice                   16     0.052      0.046   0.0001  0.098   0.3%
u_search/u_window_writer      33     0.029      0.026   0.0002  0.055   0.2%
=========================  =====  ========  =========  =======  =====  =====

Quarter load
------------

==============  ========  =========  =======  ======  ======
group           internal  switching  leakage   total   share
==============  ========  =========  =======  ======  ======
clock network      2.478      1.664   0.0096   4.151   41.3%
registers          3.465      0.427   0.0229   3.915   38.9%
combinational      0.955      1.020   0.0141   1.988   19.8%
standard cells     6.897      3.110   0.0467  10.054  100.0%
macros             1.882      0.000   1.1601   3.042       -
total              8.779      3.110   1.2068  13.096       -
==============  ========  =========  =======  ======  ======

================  =====  ========  =========  =======  ======  ======  =========  =====
row               cells  internal  switching  leakage   total   share  registers  logic
================  =====  ========  =========  =======  ======  ======  =========  =====
u_cur_slice         684     0.099      0.001   0.0006   0.101    1.0%      0.099  0.002
u_ref_slice         684     0.146      0.001   0.0006   0.148    1.5%      0.146  0.002
u_state_slice       655     0.102      0.000   0.0014   0.104    1.0%      0.103  0.001
u_picture_sync      119     0.016      0.000   0.0001   0.016    0.2%      0.016  0.000
u_config            804     0.015      0.000   0.0010   0.017    0.2%      0.016  0.000
u_search          37297     3.836      1.361   0.0278   5.225   52.0%      3.367  1.857
u_sensitivity       993     0.011      0.000   0.0004   0.012    0.1%      0.011  0.000
u_masking_filter   1836     0.033      0.001   0.0015   0.036    0.4%      0.033  0.003
u_state_store       724     0.078      0.000   0.0007   0.078    0.8%      0.078  0.000
u_result_queue      711     0.023      0.000   0.0008   0.023    0.2%      0.023  0.000
u_res_slice         359     0.005      0.000   0.0005   0.005    0.1%      0.005  0.000
reset tree           34     0.017      0.000   0.0001   0.017    0.2%      0.017  0.000
clock gates          56     0.035      0.014   0.0000   0.048    0.5%      0.000  0.048
clock tree         1685     2.444      1.650   0.0096   4.103   40.8%      0.000  4.103
repair buffers     2360     0.038      0.078   0.0012   0.118    1.2%      0.000  0.118
port buffers        294     0.000      0.001   0.0003   0.001    0.0%      0.000  0.001
remainder            11     0.000      0.003   0.0000   0.003    0.0%      0.000  0.003
standard cells    49306     6.897      3.111   0.0466  10.054  100.0%      3.915  6.140
macros                9     1.882      0.000   1.1601   3.042
total             49315     8.779      3.111   1.2067  13.096
================  =====  ========  =========  =======  ======  ======  =========  =====

Idle
----

==============  ========  =========  =======  =====  ======
group           internal  switching  leakage  total   share
==============  ========  =========  =======  =====  ======
clock network      1.211      0.775   0.0112  1.997   64.3%
registers          1.066      0.000   0.0224  1.088   35.0%
combinational      0.000      0.003   0.0195  0.023    0.7%
standard cells     2.277      0.778   0.0528  3.107  100.0%
macros             0.000      0.000   1.1601  1.160       -
total              2.277      0.778   1.2129  4.267       -
==============  ========  =========  =======  =====  ======

================  =====  ========  =========  =======  =====  ======  =========  =====
row               cells  internal  switching  leakage  total   share  registers  logic
================  =====  ========  =========  =======  =====  ======  =========  =====
u_cur_slice         684     0.105      0.000   0.0007  0.106    3.4%      0.106  0.000
u_ref_slice         684     0.102      0.000   0.0007  0.103    3.3%      0.103  0.000
u_state_slice       655     0.102      0.000   0.0014  0.104    3.3%      0.103  0.001
u_picture_sync      119     0.017      0.000   0.0001  0.017    0.5%      0.017  0.000
u_config            804     0.015      0.000   0.0011  0.016    0.5%      0.016  0.000
u_search          37297     0.564      0.000   0.0318  0.596   19.2%      0.582  0.014
u_sensitivity       993     0.011      0.000   0.0005  0.011    0.4%      0.011  0.000
u_masking_filter   1836     0.027      0.000   0.0017  0.029    0.9%      0.028  0.001
u_state_store       724     0.078      0.000   0.0007  0.079    2.5%      0.079  0.000
u_result_queue      711     0.023      0.000   0.0009  0.024    0.8%      0.024  0.000
u_res_slice         359     0.004      0.000   0.0005  0.005    0.2%      0.005  0.000
reset tree           34     0.017      0.000   0.0001  0.017    0.5%      0.017  0.000
clock gates          56     0.023      0.000   0.0000  0.023    0.7%      0.000  0.023
clock tree         1685     1.188      0.775   0.0112  1.974   63.5%      0.000  1.974
repair buffers     2360     0.000      0.000   0.0015  0.001    0.0%      0.000  0.001
port buffers        294     0.000      0.000   0.0004  0.000    0.0%      0.000  0.000
remainder            11     0.000      0.003   0.0000  0.003    0.1%      0.000  0.003
standard cells    49306     2.277      0.778   0.0532  3.108  100.0%      1.088  2.020
macros                9     0.000      0.000   1.1601  1.160
total             49315     2.277      0.778   1.2133  4.268
================  =====  ========  =========  =======  =====  ======  =========  =====

Where the power goes
--------------------

At full load the SAD engines take 15.97 mW in their cells (9.24 mW in flops) and 6.17 mW in their
gated trees, 22.1 mW or 68% of standard-cell power. Their gates stay open almost the whole run
(the engines' ``gate_open`` flops toggle less than once in 10,000 cycles), so at full load the
engine clock is in effect free running. The clock tree is 10.40 mW (31.8%), 7.65 mW of it behind
gates. Standard-cell leakage is 0.042 mW. The idle run's 3.11 mW is the root tree (1.96 mW with
its delay buffers and dummy loads) and the ungated flops (1.09 mW).

The flops of the search datapath were summed by register in a session outside the project on the
same files (full load, toggles of the flop output per clock cycle, all copies together):

===========================================  =====  =====  =======
register                                     flops     mW  toggles
===========================================  =====  =====  =======
``g_engine[*].u_engine/difference``           1024  2.652    0.394
``g_engine[*].u_engine/operand_current``      1024  2.484    0.351
``g_engine[*].u_engine/operand_reference``    1024  2.335    0.291
``u_distribution/g_group[*].group_segment``    352  0.761    0.291
``g_engine[*].u_engine/sad``                   224  0.635    0.423
``u_distribution/g_group[*].group_current``    256  0.560    0.351
``g_engine[*].u_engine/partial_low``           160  0.469    0.394
``g_engine[*].u_engine/partial_high``          160  0.462    0.397
``u_aligner/segment``                          184  0.387    0.291
===========================================  =====  =====  =======

Each engine's ``operand_current`` is a copy of its group's ``group_current`` (the same toggle
rate, 0.351), so 1,024 flops hold what 256 already hold, at 2.48 mW plus their part of the
engines' tree. Each ``operand_reference`` is a 64-bit window of the group's 88-bit
``group_segment`` in the same way (1,024 flops for 352). Whether an engine can take its operands
from the group's registers depends on the wire from a group to its four engines, which was not
timed.

The tree builder added 692 dummy loads (``clkload``), 615 of them on gated nets. They draw 0.95 mW
of their own at full load. By the Liberty pin capacitances they are 1.33 pF of the 10.17 pF on the
1,049 nets that the tree's buffers and the gates drive (SPEF total, 3.31 pF of it wire), as
against 3.98 pF for the 8,090 flop clock pins. If they switch as often as the rest of that load,
they also cost about 0.55 mW of the tree's 4.24 mW of switching power. The tree command can leave
them out (``-dont_use_dummy_load``), at a cost in skew that has not been measured.

The table gives the ungated flops by top-level instance, from the project's gated-flop check on
the same netlist (7,384 of 8,090 gated, 91.3%). The check prints only its ten largest groups, so
the list came from a copy of it that prints every group.

================  =======  ==========================================================
instance          ungated  where
================  =======  ==========================================================
u_search              373  sequencer 175, bank ports 72, window writer 64, current
                           buffer 27, minimum select 17, one in each engine 16,
                           aligner 1, distribution 1
u_cur_slice            70
u_ref_slice            68
u_state_slice          68
u_state_store          52
u_masking_filter       18
u_result_queue         15
u_picture_sync         11
u_reset_tree           11
u_config               10
u_sensitivity           7
u_res_slice             3
================  =======  ==========================================================

The three input slices draw 0.53 mW at full load and 0.31 mW at idle, nearly all in flops. 206 of
their flops are ungated, and their entry and output words toggle 0.0002 to 0.019 times a cycle at
full load. The sequencer's flops draw 0.26 to 0.28 mW at every load.

Bad inputs
----------

With ``idle.vcd`` missing from the activity folder the script stopped before any session::

   power_breakdown: FAIL, /tmp/bad_activity/idle.vcd not found

A copy of the script that left the repair buffers' row out of its sums failed on the first load::

   power_breakdown: FAIL, all rows of the workload load add up to 42.6858 mW, report_power has
   43.3391 mW (1.507% apart, at most 0.1%)

A copy without ``u_search`` in its list of instances ran the three loads and failed on the
remainder::

   remainder                       20.748  63.5%       5.228  52.0%       0.599  19.3%
   power_breakdown: FAIL, ... remainder at most 63.47% of standard-cell power (37273 cells, at most 5%)

Not run or not checked
----------------------

The activity is zero-delay, so glitch power is not in any figure. Macro power rests on the
typical-only SRAM views and is an estimate. The registers column does not separate a flop's clock
pin from its data, the dummy loads' share of the tree's switching is estimated from pin
capacitance and was not measured, and no skew was read without them. The register sums and the
capacitances come from sessions outside the project and are not repeated by the script. No make
target runs the script.
