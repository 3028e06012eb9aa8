views-2: hand-off views checked against the keep-out and flat timing
====================================================================

The view script and the three checks of commit 61d52de were first tried on copies of the
signoff-3 layout (the final database, netlist, parasitics and flow constraints, and sign-off's
timing folders of that layout), because ``make signoff`` was rebuilding the flow's folder at the
time. The views were written to ``build/views_dev/views`` with the platform's run target, as
``make views`` does::

   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=.../config.mk WORK_HOME=build/views_dev/work \
     CORNERS=slow VIEWS_DIR=... VIEWS_WORK=... RUN_SCRIPT=flow/views.tcl run
   ... CORNERS=fast ...
   scripts/check_abstract.tcl build/views_dev/views/baffin_jnd.lef .../6_final.v 24
   ... RUN_SCRIPT=scripts/check_views.tcl run
   scripts/view_power.tcl build/views_dev/views .../6_final.v .../6_final.spef \
     build/own_checks/activity build/own_checks/power

Once that rebuild had ended in the layout of `signoff-5 <signoff-5.rst>`_, ``make views`` ran
with the same scripts (checkout at 07a23df) and wrote ``build/views/``. Every check passed, and
the figures below come from that run unless they name signoff-3.

Abstract
--------

The abstract of `views-1 <views-1.rst>`_ was written with ``-bloat_occupied_layers``, which
covers every layer that holds a shape with one obstruction over the whole die. The monitor square
was blocked on M1 to M9 and on the implant layers, so the integration notes promised a square that
no run had read::

   LAYER M9 ;
    RECT  0 1.04 139.266 207.9 ;

The new check reads the LEF and failed on it::

   obstruction on LVTN at 0 1.04 139.266 207.9 reaches into the keep-out
   ...
   obstruction on M9 at 0 1.04 139.266 207.9 reaches into the keep-out
   check_abstract: FAIL, 15 faults, 307 pins, 15 obstruction rectangles, keep-out x 115.266 to 139.266, y 183.900 to 207.900 um

The view script now cuts the square out of every obstruction, which leaves two rectangles a layer
and every pin as it was. The check passes on both layouts, and each of four edited copies failed
as it should (a result pin moved into the square, ``res_data[5]`` moved to the west edge,
``cur_type[1]`` removed, and a ``SPACING`` statement that the check does not read)::

   LAYER M9 ;
    RECT  0 1.04 115.266 207.9 ;
    RECT  115.266 1.04 139.266 183.900 ;

   check_abstract: PASS, 307 pins, 30 obstruction rectangles, keep-out x 115.266 to 139.266, y 183.900 to 207.900 um

Liberty views
-------------

Each view is timed in a one-instance top that reads the view, the abstract and the block's
functional SDC view, with the port budgets moved to the early and late arrival of the block's
reference register. Flat timing of the netlist, parasitics and the same SDC view gives the slack
that sign-off wrote for each interface in ``timing/func/SS/sta.tsv`` and ``timing/func/FF/sta.tsv``,
within 0.001 ps in all 44 figures on both layouts. Three causes put the views of views-1 off flat
timing, and each was measured on signoff-3 by writing the SS view with one change.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - cause
     - effect on the SS view
   * - the clock port's driving cell, which the filter of views-1 never removed (``string match``
       reads ``[get_ports {clk}]`` as a set of characters)
     - 31 to 34 ps on every arc
   * - the data inputs' driving cells
     - 5 to 14 ps on the inputs' setup and hold arcs
   * - a port without a driving cell is timed with a step
     - the clock tree 14 ps faster

The view script now clears every driving cell and gives each input the slew that
``BUFx4_ASAP7_75t_R`` gives it in sign-off (55.4 to 57.6 ps rising on ``clk`` at SS, 25.8 to
26.8 ps at FF). The corner was already loaded alone in each session. Removing the derates from the
constraints left the view unchanged to the last digit, because ``write_timing_model`` sets them
aside.

.. list-table:: Largest difference of the one-instance top to flat timing on signoff-3, both without derates (ps)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - check
     - views-1 SS
     - views-2 SS
     - views-1 FF
     - views-2 FF
   * - setup at the inputs
     - +21.7
     - +5.4
     - +9.7
     - +4.0
   * - hold at the inputs
     - -21.7
     - -4.4
     - -9.7
     - -3.7
   * - setup at the outputs
     - -22.5
     - -4.3
     - -10.0
     - -3.5
   * - hold at the outputs
     - +61.7
     - +43.1
     - +32.8
     - +26.4

The check fails beyond 6 ps, and it failed on the views of views-1 with 34 such figures. Hold at
the outputs is judged only where the view reads worse, because ``write_timing_model`` keeps the
latest clock-to-output arrival alone.

With the block's 5% derate in both, the views read better than sign-off at the inputs and at the
outputs' hold. The derate on the block's instance reaches the clock-to-output arcs, so setup at
the outputs stays within 5 ps, but the views hold no derate of their own for the paths inside the
block. The integration notes give these differences as margins. In the table, flat is sign-off's
slack, view is the one-instance top with the derate, and the columns marked nom are the same
without derates (slack in ps, from ``build/views_work/timing.txt``). On signoff-3 the differences
were within 2.2 ps of these, and within 0.9 ps without derates.

======  =====  ===  =====  ======  ======  =====  ========  ========  ========
corner  ports  dir  check    flat    view   diff  flat_nom  view_nom  diff_nom
======  =====  ===  =====  ======  ======  =====  ========  ========  ========
SS      cur    in   setup  184.22  219.17  34.95    230.68    236.24      5.57
SS      cur    out  setup  282.87  278.33  -4.55    294.97    290.64     -4.33
SS      cur    in   hold    44.16   61.26  17.09     82.16     77.61     -4.54
SS      cur    out  hold   194.42  232.77  38.35    205.07    245.44     40.37
SS      ref    in   setup  222.67  256.78  34.11    268.29    273.86      5.57
SS      ref    out  setup  323.90  319.19  -4.71    334.05    329.56     -4.49
SS      ref    in   hold    36.35   52.87  16.52     73.78     69.24     -4.55
SS      ref    out  hold   165.18  194.50  29.32    174.29    205.16     30.87
SS      state  in   setup  125.24  157.93  32.69    169.60    175.10      5.50
SS      state  out  setup  180.84  176.66  -4.18    193.32    189.35     -3.98
SS      state  in   hold    40.93   57.77  16.84     78.69     74.21     -4.48
SS      state  out  hold   191.63  233.20  41.57    202.13    245.89     43.76
SS      res    in   setup   79.97  113.84  33.87    125.10    130.95      5.85
SS      res    out  setup  286.82  281.82  -5.00    296.45    291.69     -4.76
SS      res    in   hold    58.21   75.92  17.72     96.80     92.33     -4.47
SS      res    out  hold    86.73  107.25  20.52     91.71    113.32     21.60
SS      reset  in   setup  245.82  273.28  27.46    284.81    290.36      5.55
SS      reset  in   hold    45.79   62.82  17.03     83.71     79.19     -4.52
SS      scan   in   setup  155.35  189.13  33.79    200.30    206.21      5.91
SS      scan   out  setup  270.67  265.69  -4.98    278.88    274.13     -4.75
SS      scan   in   hold    31.36   45.40  14.04     66.60     61.76     -4.84
SS      scan   out  hold    94.00  114.49  20.49     99.37    120.94     21.57
FF      cur    in   setup  357.60  378.10  20.49    383.51    387.86      4.35
FF      cur    out  setup  395.01  391.09  -3.92    401.77    398.04     -3.73
FF      cur    in   hold     8.85   17.01   8.16     30.39     26.44     -3.95
FF      cur    out  hold   104.71  127.84  23.13    110.64    134.99     24.35
FF      ref    in   setup  352.89  374.34  21.45    379.76    384.11      4.35
FF      ref    out  setup  424.32  420.26  -4.07    429.69    425.82     -3.87
FF      ref    in   hold    10.07   18.14   8.07     31.63     27.57     -4.06
FF      ref    out  hold    86.39  103.64  17.25     91.35    109.51     18.16
FF      state  in   setup  253.68  274.66  20.98    280.18    284.47      4.29
FF      state  out  setup  303.23  299.64  -3.59    309.89    306.47     -3.42
FF      state  in   hold    12.28   20.50   8.21     34.00     29.97     -4.03
FF      state  out  hold   101.73  127.33  25.60    107.51    134.45     26.94
FF      res    in   setup  224.11  245.71  21.60    251.72    255.49      3.78
FF      res    out  setup  387.70  383.73  -3.97    392.53    388.75     -3.78
FF      res    in   hold    18.39   27.14   8.75     40.59     36.58     -4.01
FF      res    out  hold    35.95   46.44  10.49     38.26     49.30     11.04
FF      reset  in   setup  345.77  362.33  16.56    367.77    372.10      4.33
FF      reset  in   hold    12.10   20.28   8.18     33.76     29.71     -4.05
FF      scan   in   setup  318.86  338.33  19.46    344.26    348.10      3.84
FF      scan   out  setup  354.11  350.20  -3.91    358.35    354.62     -3.73
FF      scan   in   hold     6.00   13.30   7.29     26.12     22.72     -3.40
FF      scan   out  hold    44.70   55.36  10.66     47.47     58.70     11.22
======  =====  ===  =====  ======  ======  =====  ========  ========  ========

The budgets' reference register arrives at 287.9 ps early and 333.2 ps late at SS, 168.8 and
193.7 ps at FF, with the mean register arrival at 310.6 and 181.2 ps.

Constraints
-----------

Both SDC views were read on the netlist view in one session, as modes ``func`` and ``shift``,
without a warning. A copy with ``res_ready`` misspelt failed::

   check_views: FAIL, the names session complains, see .../names.log: [WARNING STA-0366] port 'res_redy' not found.

Power
-----

``make views`` now puts ``baffin_jnd_power.txt`` beside the other views, from the power that
``make power-summary`` computed again in the same run on the activity of the signoff-5 netlist::

   load     window_ns      annotated  total_mW  std_cell_mW  clock_mW  macro_mW std_cell_ratio   total_ratio
   full     683-72657         100.0%   38.296*      28.732*     9.244    9.564*        100.0%*        100.0%*
   quarter  643-14057         100.0%   11.568*       8.743*     3.556    2.826*         30.4%*         30.2%*
   idle     850-18857         100.0%    3.757*       2.597*     1.641    1.160*          9.0%*          9.8%*

The summary script failed as it should when given another netlist than the view's, a folder
without the power files, and a power file older than its activity.

Not run or not checked
----------------------

The GDS view is a copy of the flow's final GDS, which sign-off checks, and no view check reads it.
The Liberty views time the functional mode only, and the abstract check does not judge pin layers
or the obstructions outside the square.
