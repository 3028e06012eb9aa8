fast-signoff-2: the grade's tree step again, with the trunk registers moved, setup missed by 4.6 ps
===================================================================================================

The stages from the tree step to the final report were run again, on eight threads, on the
placement of run `fast-signoff-1 <fast-signoff-1.rst>`_ at commit 6cc6795, with the grade's tree
hook ``fast/tree.tcl`` (registers hung on trunk nets more than 20 um from the net's driver move to
the nearest leaf net of the same tree).

Figures read from the flow's logs of this run:

.. list-table::
   :header-rows: 1
   :widths: 40 30

   * - stage
     - worst setup slack at SS
   * - tree step, after repair
     - +4.0 ps
   * - global route, after repair
     - +2.15 ps
   * - final report (extracted)
     - -4.58 ps, the state port's valid into the state slice's entry enables
   * - final report, hold at FF
     - +2.5 ps

Compared with fast-signoff-1 (+13.1 ps in the final report, +10.4 ps at sign-off on the same
path class), the moved
registers changed the tree's leaf loads, and the repair after the tree had less to spare on the
state slice's load enables. A sign-off run with ``--record`` and the own checks were started on
this layout, and did not end: the machine that held the run was shut down, and its databases,
logs and reports were lost with it. The figures above are those read from the logs while the run
lasted; nothing of this layout is left to read again, and no layout picture was made.

Decision
--------

The miss is a few picoseconds on one path class of a routed block, so it is mended on the routed
database rather than by another placement: the grade gains the scripted timing ECO stage
``fast/timing_eco.tcl`` (``make fast-eco``), which extracts the routed block at both corners,
repairs setup with 8 ps to spare and hold where it fails, legalises only new and resized cells,
routes the changed nets again, and writes a variant of its own (``fast_eco``) whose final step
writes the database, netlist, parasitics and GDS that sign-off reads. The next layout was made
from synthesis in a clean clone (run `fast-signoff-3 <fast-signoff-3.rst>`_).
