fast-place-1: the release 1.1 sources placed at 833 ps
======================================================

The release 1.1 sources were synthesized and placed with the 1.2 GHz grade's constraints and flow
settings, to find the path classes that 108 ps less period fails. The tree was then built on the
same placement::

   make fast-place FAST_WORK=$PWD/build/fast/trial
   make fast-paths FAST_WORK=$PWD/build/fast/trial
   make fast-redo-cts FAST_WORK=$PWD/build/fast/trial

The run was made in the working tree of 8789c35, on four threads, before the grade had an RTL
patch, so ``make fast-src`` gave the release 1.1 RTL. The path report (``fast/path_report.tcl``) is
the one that d61e9a9 then committed, and the grid is the release grid of ``flow/pdn.tcl``.
``make fast-paths`` reports the setup paths at SS on the placed database with ideal clocks, one
path per endpoint, and ``scripts/worst_paths.py`` lists the 400 worst in
``build/fast/trial/place_paths.txt``. Paths are grouped into classes by their start and end
registers with the bit indices dropped.

Synthesis gave 47,306 cells with the macros, and placement 44,920 logic cells besides 5,867 tap
and end cells, at 56.0% utilization. Global placement estimated routing overflow in 1.34% of the
tiles.

Path classes
------------

The placed block met 833 ps with +13.2 ps and no negative slack. The 400 worst endpoints reach
+113.6 ps.

.. list-table::
   :header-rows: 1
   :widths: 58 12 14 16

   * - from, through, to
     - stages
     - endpoints
     - slack (ps)
   * - reference slice output register, picture number compare, reference slice load enables
     - 15
     - 65
     - +13.2
   * - minimum select group count, range mask, level-1 keys
     - 12
     - 68
     - +42.2
   * - reference slice output register, picture number compare, current slice load enables
     - 15
     - 66
     - +52.8
   * - minimum select group count, range mask, level-1 engine numbers
     - 11
     - 5
     - +81.4
   * - reference slice output register, picture number compare, state slice load enables
     - 14
     - 65
     - +84.2
   * - ``res_ready``, result slice output register
     - 5
     - 24
     - +85.5
   * - bank port ``read_busy``, window writer data registers
     - 11 to 12
     - 83
     - +86.0
   * - state slice valid, state store ``row_allowed``
     - 13
     - 1
     - +91.8
   * - current slice valid, current buffer rows
     - 11
     - 14
     - +96.0
   * - engine operand registers, differences and partial sums
     - 14
     - 7
     - +99.6

The worst path, from ``build/fast/trial/place_paths.rpt``::

   Startpoint: u_ref_slice/out_data[0]$_DFFE_PP_
   Endpoint: u_ref_slice/out_data[17]$_DFFE_PP_
        6   23.1257    0.0443    0.0586    0.1797 ^ u_picture_sync/place3482/Y (BUFx6f_ASAP7_75t_L)
        2    1.8940    0.0566    0.0877    0.2674 v u_picture_sync/_147_/Y (NOR3x1_ASAP7_75t_L)
        1    1.6097    0.0200    0.0428    0.4687 v u_picture_sync/_218_/Y (AO221x2_ASAP7_75t_L)
       25   29.1531    0.0532    0.0401    0.6485 v u_ref_slice/place2632/Y (BUFx6f_ASAP7_75t_L)
       13    9.4433    0.0359    0.0856    0.7341 v u_ref_slice/place2630/Y (BUFx3_ASAP7_75t_L)
                                           0.7690   data arrival time
                                           0.7822   data required time
                                           0.0132   slack (MET)

Cause and fix
-------------

The three worst classes start at the picture number bits of a slice's output register. The
synchroniser compares the three numbers in the cycle in which it takes or drops headers, and that
decision drives the readies and the load enable of each slice, which fans out through two buffers
to the 65 bits of the slice's output register. Six gates of compare and take logic, the slice's
load logic and the enable buffers make 15 stages. The second class decodes the range mask from
the group count and the configured ranges in front of the level-1 compare, so the range compares
and a 15-bit key compare share one cycle.

Both are changed in the RTL without changing any port's timing. The synchroniser registers the
differences of the picture numbers from the words that the slices' output registers take at the
next edge, and the minimum select registers the range mask from the next group count (the
specification, section 1.2 GHz grade). Run `fast-place-2 <fast-place-2.rst>`_ places the result.

Tree step
---------

The tree step met 833 ps with +1.4 ps after repair, which fixed 14 endpoints and added 2,087 hold
buffers::

   [INFO RSZ-0094] Found 14 endpoints with setup violations.
   [INFO RSZ-0051] Resized 3 instances: 0 up, 0 up match, 0 down, 3 VT
   [INFO RSZ-0032] Inserted 2087 hold buffers.
   worst slack max 1.43
   Design area 16281 um^2 58% utilization.

The worst path runs from ``u_config/range_v_m1[0]`` through the range mask to
``u_search/u_min_select/g_level1[3].key[2]``, the second class of the table started from the
configuration register. That register's gated clock arrives 66 ps after the key register's, which
takes most of the margin that placement left. The worst hold slack is +12.1 ps at FF on the
placement wire estimate. Of the tree database's 48,745 logic cells 256 are SLVT (0.5%), 253 of them
the tree builder's dummy loads and 3 the repair's swaps.

The tree report (``fast/tree_report.tcl``) was run afterwards on the tree database by itself. Its
messages have been FLW-0946 and FLW-0947 since 105ddfe::

   [INFO FLW-0951] 278 port registers, mean arrival of 8077 registers 414.0 ps, worst offset +68.9 ps at u_search/g_engine[13].u_engine/operand_reference[37]$_DFF_P_, 3 beyond 35 ps, bound 41.7 ps
   [INFO FLW-0953] u_search/g_bank[5].u_sram/u_macro lead 53.7 ps over 85 driving registers
   [INFO FLW-0953] u_search/g_bank[2].u_sram/u_macro lead 69.8 ps over 85 driving registers
   [INFO FLW-0953] u_state_store/u_sram/u_macro lead 17.4 ps over 29 driving registers

The worst offset is at a scan-end register. The bank leads range from 53.7 to 69.8 ps, and the
state macro's is 17.4 ps, all outside 58 ps within 3 ps.

Not checked
-----------

The log of the tree step does not record the tap settings in force, and ``flow/cts.tcl`` was
changed again before d61e9a9, so the leads above are not taken as those of the grade's settings.
They must be read again on the grade's own tree. The offset of the port registers rests on the
placement wire estimate, which read 121 ps on the release 1.0 tree where sign-off measured
34.2 ps. Routing, sign-off timing, power, IR drop and the bench were not run. The slack rests on
the typical-only memory models and is an estimate.
