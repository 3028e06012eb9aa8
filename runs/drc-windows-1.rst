drc-windows-1: DRC window coverage of the released layout
=========================================================

Sign-off runs the ASAP7 deck on a draw of 59 of the die's 294 windows (a grid of 14 x 21, each
about 9.9 x 9.9 um), weighted towards windows with more signal wire. On the signoff-5 layout, which
is the layout of release 1.0, sixteen more draws were run beside other work, each with its own
output folder: seeds 5 to 12 two at a time, then seeds 13 to 20 four at a time, on three cores
each::

   signoff run signoff/baffin_jnd.toml --only drc --seed N -j 3 --out build/signoff/drc5_seedN

Each passed (``PASS drc 3 of 3 items``, 588 to 691 s) with no marker of a judged rule; between
28,723 and 31,421 markers a draw fell in the 16 to 20 rules that stock blocks break too, which
sign-off does not judge. Draws 2, 3 and 4 of the earlier record ran on the signoff-3 layout and are
not counted here.

``scripts/drc_windows.py`` places each draw's window clips on the grid and counts the union. It was
seen to fail on a folder without clips and on two clips of one window. Its first way of placing a
clip, by a vote of its layers' box centres, put two clips of draw 17 on one window and so failed;
it now places a clip by the box around its clipped layers, which put every clip of the seventeen
draws on a window of its own. With the default draw of signoff-5::

   seeds 5 to 12:   union: 182 of 294 windows drawn at least once
                    never drawn: 112 (keep-out 4, logic 43, macro 65)
   seeds 5 to 20:   union: 206 of 294 windows drawn at least once
                    never drawn: 88 (keep-out 4, logic 28, macro 56)

.. list-table:: Windows never drawn in seventeen draws (column 0 is the west edge, row 0 the south
   edge)
   :header-rows: 1
   :widths: 16 16 68

   * - where
     - windows
     - columns and rows
   * - over a macro (half or more of the window)
     - 56
     - the west bank column (column 2, 15 windows, and column 5, 4), the east bank column
       (column 6, 14) and the state macro (columns 10 and 11, 23)
   * - monitor keep-out
     - 4
     - columns 12 and 13, rows 19 and 20
   * - standard-cell rows
     - 28
     - the west strip beside the die edge (column 0, 5 windows, and column 1, 4) and the east
       strip (column 12, 11, and column 13, 8)

The second eight draws added 24 windows to the first nine's 182, so more draws of the same kind
close the remainder slowly. The undrawn logic windows all lie in the outer strips of the core, where
the wire is sparsest, which is why the weighted draw passes them over. No run of the deck covered
those 28 windows, and that stays open: the project runs no DRC of its own beside sign-off's.
