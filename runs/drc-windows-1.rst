drc-windows-1: DRC window coverage of the released layout
=========================================================

Sign-off runs the ASAP7 deck on a draw of 59 of the die's 294 windows (a grid of 14 x 21, each
about 9.9 x 9.9 um), weighted towards windows with more signal wire. On the signoff-5 layout, which
is the layout of release 1.0, eight more draws were run beside other work, two at a time on three
cores each, each with its own output folder::

   signoff run signoff/baffin_jnd.toml --only drc --seed N -j 3 --out build/signoff/drc5_seedN

for N = 5 to 12. Each passed (``PASS drc 3 of 3 items``, 608 to 691 s) with no marker of a judged
rule; between 28,723 and 30,957 markers a draw fell in the 16 to 20 rules that stock blocks break
too, which sign-off does not judge. Draws 2, 3 and 4 of the earlier record ran on the signoff-3
layout and are not counted here.

``scripts/drc_windows.py`` places each draw's window clips on the grid and counts the union. It was
seen to fail on a folder without clips and on two clips of one window. With the default draw of
signoff-5 and the eight draws above::

   union: 181 of 294 windows drawn at least once
   never drawn: 113 (keep-out 4, logic 43, macro 66)

.. list-table:: Windows never drawn (column 0 is the west edge, row 0 the south edge)
   :header-rows: 1
   :widths: 16 16 68

   * - where
     - windows
     - columns and rows
   * - over a macro (half or more of the window)
     - 66
     - the west bank column (column 2, 15 windows, and column 5, 8), the east bank column
       (column 6, 17) and the state macro (columns 10 and 11, 26)
   * - monitor keep-out
     - 4
     - columns 12 and 13, rows 19 and 20
   * - standard-cell rows
     - 43
     - the west strip beside the die edge (column 0, 10 windows, and column 1, 6), the east strip
       (column 12, 14, and column 13, 10), and three single windows (column 4 row 9, column 9
       row 0, column 11 row 19)

Nine draws left 113 windows undrawn, and the last four draws added 31 windows to the first five's
150, so more draws of the same kind would close the remainder slowly. The undrawn logic windows lie
mostly in the outer strips of the core, where the wire is sparsest, which is why the weighted draw
passes them over. No run of the deck covered those 43 windows, and that stays open: the project
does not run a DRC of its own beside sign-off's.
