hold-1: hold buffers of signoff-3 by class, and the tree-step trials
=====================================================================

Signoff-3 placed 55,138 cells, of which 8,914 were hold buffers (``hold*``): 8,717 from the repair
after the clock tree and 197 from the repair at global route, both with a hold margin of 20 ps at
the slow and the fast corner. ``scripts/hold_classes.tcl`` was run on sign-off's flat copy of the
database (``layout/final.odb`` in its work folder) with sign-off's extracted parasitics, once for
each corner, with ``scan_en`` free as in the flow. It finds every endpoint behind a hold buffer,
its worst hold path and the delay of the hold buffers on that path, so that the slack without them
can be estimated. Its worst slacks equal sign-off's (+9.2 ps at FF in signoff-3). A first pass on
the flow's hierarchical database read clock nets without their parasitics and was 10 to 17 ps off;
it was not used. The script stops with an error on a database without hold buffers (the placed
database, ``hold_classes: no hold buffer in ...3_place.odb``) and on a missing file.

.. list-table:: Endpoints behind hold buffers (slack in ps: median, and the median without the
   buffers, with the number of endpoints that would then miss in brackets)
   :header-rows: 1

   * - class
     - endpoints
     - buffers on their worst paths
     - FF slack
     - FF without buffers
     - SS without buffers
   * - signoff-3: scan hop (Q to SI, no logic)
     - 5,444
     - 7,842
     - 29.5
     - 12.1 (928)
     - 33.1 (570)
   * - signoff-3: input port (slice inputs, ``scan_in``)
     - 349
     - 592
     - 27.0
     - -19.6 (131)
     - 5.8 (72)
   * - signoff-3: register to register
     - 175
     - 403
     - 30.7
     - -2.7 (102)
     - 12.4 (55)
   * - signoff-3: macro input
     - 1
     - 1
     - 31.3
     - 5.5 (0)
     - 32.4 (0)
   * - signoff-5: scan hop
     - 833
     - 1,252
     - 24.5
     - 5.8 (257)
     - 21.9 (169)
   * - signoff-5: input port
     - 290
     - 331
     - 17.3
     - -28.5 (84)
     - 8.1 (43)
   * - signoff-5: register to register
     - 92
     - 198
     - 23.8
     - -7.8 (86)
     - -1.6 (57)
   * - signoff-5: macro input
     - 1
     - 1
     - 29.3
     - 3.7 (0)
     - 28.9 (0)

Further hold buffers drive a gate rather than an endpoint (947 in signoff-3, 686 in signoff-5),
most in the input slices on the paths of the input-port class. The macro inputs needed almost
nothing, since each macro's clock is tapped about 50 ps ahead of the registers that drive it. In
every class the fast corner decides: the slack without buffers is lowest there for nearly every
endpoint.

Cause. Nine in ten hold buffers sat on scan hops. The chains were stitched by placement before the
clock tree existed, so that 4,872 hops ran between registers on different leaf nets, many of them
under different clock gates. The median hop with buffers saw its capture clock 23 ps after its
launch clock at FF (25 ps from the flat database). With that skew most hops kept a positive slack
without any buffer (median +12.1 ps at FF, 928 below 0), but less than the 20 ps margin, so the
repair buffered 4,452 of them for the margin alone. The worst sign-off paths, which the margin is there for, are functional: an input
port into its slice and the engines into the window writer, which lost 7 to 11 ps between the
flow's estimate and extraction.

Fix. After the tree is built, each chain is stitched again with the same registers so that a leaf
net's registers follow one another (``flow/scan_reorder.tcl``, from the tree step's hook). The
leaf changes along the chains fall from 4,872 to 1,347. The hold margin drops to 15 ps, which the
functional paths' loss of 7 to 11 ps still leaves positive. The trials below repeated the tree
step, with its repair, on the signoff-3 placement in folders of their own, on four threads.

.. list-table:: Tree step on the signoff-3 placement
   :header-rows: 1

   * - trial
     - chains
     - hold margin
     - endpoints to repair
     - hold buffers inserted
   * - signoff-3
     - by placement
     - 20 ps
     - 6,202
     - 8,717
   * - try-a
     - by leaf net
     - 20 ps
     - 4,699
     - 5,693
   * - try-b
     - by leaf net
     - 10 ps
     - 957
     - 1,640
   * - try-d
     - by leaf net
     - 15 ps
     - 1,353
     - 2,212

Try-a, try-b and try-c went on to global route, with no overflow: they added 119, 79 and 108
hold buffers, and setup at SS was +33.1, +34.0 and +34.7 ps, against 197 buffers and +35.6 ps in
signoff-3. A first version of the restitch (try-c, 2,210 buffers at 15 ps) also removed
227 of the tree's dummy loads, whose outputs are unconnected, as if they were unloaded buffers; the
script now removes only a buffer whose output net has lost its last load, and try-d removed none.
Setup at the tree step was +64.0 to +64.6 ps in every trial (+64.7 ps in signoff-3).

Result. Run signoff-5 (``make signoff`` at 872ba06) built the whole block with both changes. The
tree step inserted 2,212 hold buffers and global routing 103, 2,315 in all against 8,914. The
placed cells fell from 55,138 to 48,539 and the cell area from 7,571.7 to 7,090.7 um\ :sup:`2`.
Sign-off passed at every corner in both modes, with less hold slack left than before.

.. list-table:: Sign-off before and after
   :header-rows: 1

   * - figure
     - signoff-3
     - signoff-5
   * - hold buffers
     - 8,914
     - 2,315
   * - placed cells
     - 55,138
     - 48,539
   * - hold slack SS / TT / FF
     - +27.5 / +19.1 / +9.2 ps
     - +11.3 / +8.1 / +3.0 ps
   * - setup slack at SS
     - +72.0 ps
     - +72.6 ps
   * - power at full load (standard cells)
     - 53.6 mW (29.0 mW)
     - 52.9 mW (28.3 mW)

The worst hold path of signoff-5 at FF is a scan hop between leaves that got no buffer
(``u_search/g_engine[8].u_engine/operand_current[52]`` to the SI of
``u_search/g_bank[6].u_port/read_busy``, +3.0 ps, capture clock 27 ps after launch). No hold
miss was left, so no hold ECO stage was written. The block keeps 3.0 ps at FF, where signoff-3 kept
9.2 ps, and the integration notes say so: a chip whose flat timing reads hold inside the block a
few ps worse than the block alone must add its own margin on these paths or ask for a rerun with a
larger one.
