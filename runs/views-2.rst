views-2: hand-off views checked against the keep-out and flat timing
====================================================================

The view script and the three checks of commit 61d52de were run on copies of the signoff-3 layout
(the final database, netlist, parasitics and flow constraints, and sign-off's timing folders of
that layout), because the flow's own folder was being rebuilt at the time. The views were written
to ``build/views_dev/views`` with the platform's run target, as ``make views`` does::

   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=.../config.mk WORK_HOME=build/views_dev/work \
     CORNERS=slow VIEWS_DIR=... VIEWS_WORK=... RUN_SCRIPT=flow/views.tcl run
   ... CORNERS=fast ...
   scripts/check_abstract.tcl build/views_dev/views/baffin_jnd.lef .../6_final.v 24
   ... RUN_SCRIPT=scripts/check_views.tcl run
   scripts/view_power.tcl build/views_dev/views .../6_final.v .../6_final.spef \
     build/own_checks/activity build/own_checks/power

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
and every pin as it was. The check passes, and each of four edited copies failed as it should (a
result pin moved into the square, ``res_data[5]`` moved to the west edge, ``cur_type[1]`` removed,
and a ``SPACING`` statement that the check does not read)::

   LAYER M9 ;
    RECT  0 1.04 115.266 207.9 ;
    RECT  115.266 1.04 139.266 183.900 ;

   check_abstract: PASS, 307 pins, 30 obstruction rectangles, keep-out x 115.266 to 139.266, y 183.900 to 207.900 um

Liberty views
-------------

Each view was timed in a one-instance top that reads the view, the abstract and the block's
functional SDC view, with the port budgets moved to the early and late arrival of the block's
reference register. Flat timing of the netlist, parasitics and the same SDC view gives, at every
interface, the slack that sign-off wrote for this layout. Three causes put the views of views-1
off flat timing, and each was measured by writing the SS view with one change.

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
``BUFx4_ASAP7_75t_R`` gives it in sign-off (55.0 to 57.1 ps rising on ``clk`` at SS, 25.7 to
26.7 ps at FF). The corner was already loaded alone in each session. Removing the derates from the
constraints left the view unchanged to the last digit, because ``write_timing_model`` sets them
aside.

.. list-table:: Largest difference of the one-instance top to flat timing, both without derates (ps)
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
the outputs stays within 4.5 ps, but the views hold no derate of their own for the paths inside
the block. The integration notes give these differences as margins. In the table, flat is
sign-off's slack, view is the one-instance top with the derate, and the columns marked nom are the
same without derates (slack in ps, from ``build/views_dev/views.check/timing.txt``).

======  =====  ===  =====  ======  ======  =====  ========  ========  ========
corner  ports  dir  check    flat    view   diff  flat_nom  view_nom  diff_nom
======  =====  ===  =====  ======  ======  =====  ========  ========  ========
SS      cur    in   setup  185.96  220.65  34.68    232.59    237.67      5.07
SS      cur    out  setup  279.45  275.46  -3.99    291.71    287.91     -3.80
SS      cur    in   hold    42.73   60.38  17.64     80.68     76.67     -4.01
SS      cur    out  hold   197.90  235.82  37.92    208.74    248.66     39.92
SS      ref    in   setup  223.09  256.47  33.38    268.43    273.50      5.07
SS      ref    out  setup  326.55  322.39  -4.16    336.58    332.61     -3.96
SS      ref    in   hold    40.67   57.79  17.12     78.10     74.08     -4.02
SS      ref    out  hold   162.93  192.02  29.09    171.92    202.54     30.62
SS      state  in   setup   75.99  110.88  34.89    122.88    127.92      5.05
SS      state  out  setup  185.28  181.68  -3.60    197.55    194.13     -3.43
SS      state  in   hold    63.86   82.30  18.44    102.60     98.59     -4.00
SS      state  out  hold   187.69  228.68  40.99    197.99    241.14     43.14
SS      res    in   setup   84.85  118.04  33.19    129.75    135.10      5.35
SS      res    out  setup  288.02  283.49  -4.53    297.59    293.27     -4.31
SS      res    in   hold    58.25   76.42  18.17     96.70     92.76     -3.94
SS      res    out  hold    86.33  106.44  20.11     91.29    112.46     21.17
SS      reset  in   setup  245.27  272.09  26.82    284.07    289.12      5.05
SS      reset  in   hold    46.24   63.66  17.42     83.95     79.96     -3.99
SS      scan   in   setup  128.49  162.95  34.46    174.56    179.98      5.42
SS      scan   out  setup  246.33  241.93  -4.40    255.69    251.51     -4.19
SS      scan   in   hold    54.28   68.93  14.65     89.61     85.22     -4.39
SS      scan   out  hold    91.77  112.14  20.36     97.02    118.46     21.43
FF      cur    in   setup  347.97  368.76  20.79    374.50    378.48      3.98
FF      cur    out  setup  392.83  389.33  -3.50    399.70    396.36     -3.34
FF      cur    in   hold     9.17   17.69   8.52     30.75     27.08     -3.67
FF      cur    out  hold   106.33  129.14  22.80    112.35    136.36     24.00
FF      ref    in   setup  354.02  374.93  20.92    380.67    384.66      3.98
FF      ref    out  setup  425.28  421.63  -3.65    430.60    427.13     -3.48
FF      ref    in   hold    12.96   21.79   8.83     34.52     31.26     -3.27
FF      ref    out  hold    85.10  102.07  16.97     90.00    107.86     17.86
FF      state  in   setup  215.03  237.55  22.52    243.32    247.28      3.96
FF      state  out  setup  305.96  302.81  -3.15    312.48    309.48     -3.00
FF      state  in   hold    16.61   25.50   8.89     38.55     34.89     -3.66
FF      state  out  hold    99.06  124.09  25.03    104.69    131.04     26.35
FF      res    in   setup  229.15  250.37  21.22    256.50    260.11      3.61
FF      res    out  setup  388.42  384.87  -3.55    393.21    389.83     -3.38
FF      res    in   hold    18.54   27.64   9.10     40.67     37.05     -3.61
FF      res    out  hold    35.71   45.94  10.22     38.01     48.78     10.76
FF      reset  in   setup  345.67  361.78  16.11    367.54    371.50      3.96
FF      reset  in   hold    12.77   21.26   8.49     34.32     30.66     -3.66
FF      scan   in   setup  306.24  326.01  19.77    332.05    335.73      3.68
FF      scan   out  setup  325.07  322.04  -3.03    330.68    327.80     -2.88
FF      scan   in   hold    17.89   25.91   8.02     38.52     35.30     -3.22
FF      scan   out  hold    41.01   52.02  11.01     43.59     55.18     11.58
======  =====  ===  =====  ======  ======  =====  ========  ========  ========

The flat column equals the worst slack that sign-off wrote for each interface in
``timing/func/SS/sta.tsv`` and ``timing/func/FF/sta.tsv`` of this layout, within 0.001 ps in all
44 figures (SS worst setup +72.04 ps, FF worst hold +9.17 ps). The budgets' reference register arrives at
286.7 ps early and 332.1 ps late at SS, 168.1 and 192.7 ps at FF, with the mean register arrival
at 309.4 and 180.4 ps.

Constraints
-----------

Both SDC views were read on the netlist view in one session, as modes ``func`` and ``shift``,
without a warning. A copy with ``res_ready`` misspelt failed::

   check_views: FAIL, the names session complains, see .../names.log: [WARNING STA-0366] port 'res_redy' not found.

Power
-----

``make views`` now puts the summary beside the other views. It was written from the power and
activity files that ``make power-summary`` left for this layout::

   load     window_ns      annotated  total_mW  std_cell_mW  clock_mW  macro_mW std_cell_ratio   total_ratio
   full     683-72657         100.0%   39.005*      29.441*     9.240    9.564*        100.0%*        100.0%*
   quarter  643-14057         100.0%   11.711*       8.885*     3.552    2.826*         30.2%*         30.0%*
   idle     850-18857         100.0%    3.755*       2.594*     1.637    1.160*          8.8%*          9.6%*

It failed as it should when given another netlist than the view's, a folder without the power
files, and a power file older than its activity.

Not run or not checked
----------------------

``make views`` itself has not run with these scripts, since ``make signoff`` was rebuilding the
flow's folder. The GDS view is a copy of the flow's final GDS, which sign-off checks, and no view
check reads it. The Liberty views time the functional mode only, and the abstract check does not
judge pin layers or the obstructions outside the square.
