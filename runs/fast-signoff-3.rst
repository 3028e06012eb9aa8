fast-signoff-3: make signoff in a clean clone; releases 1.0 and 1.1 pass, the grade's timing ECO stopped
=========================================================================================================

``make signoff`` was run in a clean clone of commit 87e81db with an empty home folder, on eight
threads for each layout::

   git clone /work/main clean && cd clean
   env -i PATH=... FLOW_HOME=$FLOW_HOME PDK_ROOT=$PDK_ROOT PYTHON_EXE=$PYTHON_EXE HOME=/tmp/emptyhome make signoff

Release 1.0
-----------

Every stage gave the database of signoff-5 (the flow's checksum of each stage's database)::

   3_5_place_dp   0d36b5978f5f6d21efa1   (signoff-5: 0d36b5978f5f6d21efa1)
   4_1_cts        4f6087fed7d017662cd7   (signoff-5: 4f6087fed7d017662cd7)
   5_1_grt        6b94e404ba53e8efb9b0   (signoff-5: 6b94e404ba53e8efb9b0)
   5_2_route      af5e78e582f272213051   (signoff-5: af5e78e582f272213051)
   6_1_fill       55a7cdd8e3b8c1a154ae   (signoff-5: 55a7cdd8e3b8c1a154ae)

The grade's ECO stage stopped the make before its sign-off steps (below), so they were started by
hand in the same clone, at commit b5acc0c, whose changes to 87e81db are the grade's ECO script and
a run record::

   signoff run signoff/baffin_jnd.toml; make own-checks
   make eco-signoff

   SIGNOFF PASS baffin_jnd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS baffin_jnd_eco: 30 passed; not applicable: lock, antenna, rebuilt, levels

The own checks of release 1.0 passed (every floorplan rule, 16 chains of 504 to 505 flops). The
lock check reads "not applicable" in a clone, which holds no copy of the shared lock beside it.

The grade
---------

The grade's layout gave the same final report as run `fast-signoff-2 <fast-signoff-2.rst>`_ (worst
setup -4.58 ps at SS, TNS -36.3 ps, 17 endpoints on the state slice's entry words; hold +2.52 ps).
Synthesis to the final report took 51 minutes, 39 of them in detailed routing.

The timing ECO (``make fast-eco``) extracted the routed block and repaired setup with 52 Vt swaps
and nothing else: no cell moved, no net changed, and no hold endpoint failed. The detailed router,
run on the unchanged block, reported 1,377,422 violations at its first pass and crashed
(segmentation fault). A second form of the stage, which left the router out when no net changed,
stopped at its own check that the database was routed (FLW-0956), after the incremental global
route. The stage now writes the swaps out and makes them on the routed database as it was read
(``fast/timing_eco_swap.tcl``). Its first try stopped on a ``return`` at the script's top level,
which the flow runs outside a procedure; with ``exit 0`` in its place (commit 4793f86) the stage
made the 52 swaps on the routed database and read, by its own extraction, +24.54 ps of setup and
+2.52 ps of hold (TNS 0), and the flow's final step wrote the variant ``fast_eco``. The sign-off
command with ``--record`` on it, in the same clone::

   make fast-eco && signoff run signoff/baffin_jnd_fast.toml --record

   SIGNOFF PASS baffin_jnd_fast: 29 passed; not applicable: lock, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - fast-signoff-3
     - limit
   * - setup at SS / TT / FF, 833 ps
     - +28.7 / +96.4 / +127.1 ps
     - 0
   * - hold at SS / TT / FF
     - +11.9 / +9.2 / +2.5 ps
     - 0
   * - shift mode setup at SS, 5 ns
     - +2.18 ns
     - 0
   * - clock slew at TT
     - 58.5 ps
     - 60 ps
   * - port skew
     - 37.0 ps
     -
   * - static IR drop
     - 0.92%
     - 2.5%
   * - placed cells, cell area, utilization
     - 49,306, 7,181.4 um\ :sup:`2`, 58.0%
     - about 50,000
   * - full-load power (estimate)
     - 59.8 mW, 27.6 mW in the macros
     -
   * - frozen pins, pin order, outline against release 1.1
     - no change (3 of 3)
     -

The record run wrote the grade's rows into ``runs/signoff.csv``. The grade's own checks then passed
on this layout (``make fast-own-checks``): idle 9.5% and quarter load 30.8% of 32.69 mW full-load
standard-cell power, 91.3% of flops gated (7,384 of 8,090), 0.5% SLVT (264 of 49,306), 16 scan
chains of 505 to 506 flops shift, the reset simulation passes (600 cycles), and the floorplan
rules hold. The grade's views and the ``--release`` run were not run. The layout picture is ``fast-signoff-3.png``.

CI
--

``.ci/run`` in a clean clone of b5acc0c with an empty home folder passed in 21 minutes, while
the runs above held the machine's cores (16 threads of the flow and the sign-off runs beside it);
it was not timed on an idle machine.
