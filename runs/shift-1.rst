shift-1
=======

``signoff run signoff/baffin_jnd.toml --only timing`` on the signoff-3 layout, with the shift
mode's constraints changed so that ``scan_en`` is no longer held at 1 by case analysis. It is then
timed as a data input with the shift mode's 2.0 ns port budget at 5 ns, from the one west pin to
the SE pins of 8,068 scan flops and to the test enables of the clock gates. The functional mode
was left as it was. The layout was not changed.

The timing groups passed (electrical, parasitics, slack, corners, exceptions, constrained, clocks,
sdc), and the timed endpoints rose from 33,776 to 41,900. Exceptions fell from 2 to 1, since the
shift mode's case analysis is gone.

.. list-table:: Worst paths from ``scan_en`` in the shift mode
   :header-rows: 1

   * - corner
     - setup slack
     - setup endpoint
     - hold slack
     - hold endpoint
   * - SS
     - +2.119 ns
     - ``u_search/u_distribution/g_group[0].u_gate/u_icg/SE``
     - +31.6 ps
     - ``u_cur_slice/entry_data[20]$_DFFE_PP_/SE``
   * - TT
     - +2.383 ns
     - ``u_masking_filter/u_work_gate/u_icg/SE``
     - +28.6 ps
     - ``u_cur_slice/entry_data[20]$_DFFE_PP_/SE``
   * - FF
     - +2.475 ns
     - ``u_state_slice/out_data[62]$_DFFE_PP_/SE``
     - +17.4 ps
     - ``u_ref_slice/entry_data[52]$_DFFE_PP_/SE``

At SS the enable leaves the port 2.33 ns after the edge (2.0 ns budget from the mean register
arrival) and reaches the worst clock gate at 2.94 ns through an input buffer and five BUFx5
stages (0.61 ns). The shift mode's overall slack moved from +2.57 ns to +2.12 ns at SS; the
shift-mode hold slack stayed at +9.2 ps at FF, which is a functional path common to both modes.

::

    slack  max  setup  0  2.119311  u_search/u_distribution/g_group[0].u_gate/u_icg/SE  scan_en
    slack  min  hold   0  0.017412  u_ref_slice/entry_data[52]$_DFFE_PP_/SE           scan_en

The tester rule in the integration notes (section Scan test) now rests on these figures. The
flow keeps its own two-cycle setup on the paths from ``scan_en`` at 941 ps, which the 5 ns timing
of the shift mode covers.
