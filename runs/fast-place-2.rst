fast-place-2: the picture number compare and the range mask registered
=======================================================================

The grade's sources were placed again after the two RTL changes that run
`fast-place-1 <fast-place-1.rst>`_ called for::

   make fast-place FAST_WORK=$PWD/build/fast/trial2
   make fast-paths FAST_WORK=$PWD/build/fast/trial2

The run was made in the working tree of 8789c35 with the grade's patches as they stood before
d61e9a9, on four threads, and lists the paths as fast-place-1 does. ``fast/range_mask.patch`` was
the committed one. ``fast/picture_compare.patch`` was an earlier form of it, which selected each stream's next
picture number by the slice's load and then subtracted. The committed form subtracts for each pair
of loads first and lets the loads select, which gives the same registers and the same values with
the loads at the end of the path. That form has not been placed.

Changes
-------

The picture synchroniser registers the three differences of the picture numbers (``ref_minus_cur``,
``state_minus_cur``, ``state_minus_ref``) from the words that the slices' output registers take at
the next edge, and decodes equal, behind and two apart from them. The minimum select registers the
16 range-mask bits on the free clock from the next group count and the configured ranges. Neither
changes what a port does in any cycle (the specification, section 1.2 GHz grade). Synthesis gave
22 more flops, and ``jnd_picture_sync`` fell from 122 to 104 cells.

Results
-------

The worst path moved from the picture number compare to the new difference registers and gained
45.9 ps. None of the four classes of the compare and the range mask is among the 400 worst
endpoints, which now reach +123.5 ps.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - figure
     - fast-place-1
     - fast-place-2
     - limit
   * - worst setup slack, placed, ideal clocks (ps)
     - +13.2
     - +59.1
     - 0
   * - TNS (ps)
     - 0
     - 0
     - 0
   * - reference slice number compare to reference slice load enables (ps)
     - +13.2
     - above +123.5
     -
   * - group count through the range mask to level-1 keys (ps)
     - +42.2
     - above +123.5
     -
   * - reference slice number compare to current slice load enables (ps)
     - +52.8
     - above +123.5
     -
   * - reference slice number compare to state slice load enables (ps)
     - +84.2
     - above +123.5
     -
   * - state store lane count through the state slice load to the differences (ps)
     -
     - +59.1
     -
   * - engine operand registers to differences (ps)
     - +99.6
     - +78.8
     -
   * - 400th endpoint (ps)
     - +113.6
     - +123.5
     -
   * - synthesized cells, macros included
     - 47,306
     - 46,968
     -
   * - placed logic cells
     - 44,920
     - 44,579
     -
   * - utilization
     - 56.0%
     - 56.0%
     - 54% at the start
   * - global placement overflow estimate
     - 1.34% of tiles
     - 1.37% of tiles
     -

The worst path now runs from the state store's lane count (``held_lane``), which decides when the
state port takes the next word, through the state slice's load into the difference registers,
15 stages on four endpoints. In the form that was placed, the load selected the number before the
2-bit subtraction::

   Startpoint: u_state_store/held_lane[0]$_SDFFE_PP0P_
   Endpoint: u_picture_sync/state_minus_ref[1]$_DFF_P_
        12    7.8314    0.0664    0.0324    0.4855 v u_state_slice/_733_/Y (NOR2x2_ASAP7_75t_L)
         1    1.1970    0.0157    0.0501    0.5355 v u_picture_sync/_104_/Y (AND2x2_ASAP7_75t_R)
         1    1.7128    0.0372    0.0259    0.5614 ^ u_picture_sync/_105_/Y (AOI21x1_ASAP7_75t_R)
         4   17.1938    0.0766    0.0473    0.6087 ^ u_picture_sync/place2603/Y (BUFx3_ASAP7_75t_L)
         1    1.0662    0.0186    0.0737    0.6824 ^ u_picture_sync/_158_/Y (AND2x2_ASAP7_75t_R)
         1    0.6033    0.0122    0.0407    0.7231 v u_picture_sync/_159_/Y (XNOR2x2_ASAP7_75t_L)
                                            0.0591   slack (MET)

The slices' load enables are now reached first from the slices' valid bits, at +102.6 ps for the
reference slice and +103.5 ps for the current slice. The new mask registers take +110.7 ps, from
engine 0's ``sad_valid`` through the next group count. The engines' difference and adder stages,
at +78.8 and +82.2 ps, are the next classes after the difference registers. They moved by about
20 ps against fast-place-1 with no change to the engines, which shows how far placement alone
moves these figures.

Not checked
-----------

The committed form of the picture compare was not placed, so its worst path is not measured here.
The tree step, routing, sign-off timing, power, IR drop and the bench were not part of this run,
and the grid was the release grid. The slack rests on ideal clocks, the placement wire estimate
and the typical-only memory models, and is an estimate.
