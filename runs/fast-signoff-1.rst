fast-signoff-1: the grade laid out at 833 ps, clock slew missed on two registers
================================================================================

The grade was built from synthesis to GDS at commit 06b7684 with its grid of run
`fast-grid-1 <fast-grid-1.rst>`_ (``make fast-final``, eight threads, 53 minutes, 37 of them in
detailed routing), and the whole sign-off command was run on it::

   make fast-final NUM_CORES=8
   signoff run signoff/baffin_jnd_fast.toml

The tree step tapped the macro gates and reported the port registers' spread, and the flow closed
timing at every stage::

   [INFO FLW-0946] 276 port registers, mean arrival of 8099 registers 364.7 ps, worst offset -27.1 ps ...
   worst slack max 14.40          (tree step, after repair)
   worst slack max 2.29           (global route, after repair)
   [INFO DRT-0199]   Number of violations = 0.
   worst slack max 13.14          (final report)

Sign-off passed 29 checks and failed two. The record check had no row of the grade yet. The clocks
check failed on clock-pin slew::

   FAIL  clocks       8 of 10 items passed
         fail slew/func/TT: 109.67 ps (at most 60), u_search/g_engine[1].u_engine/gate_open$_SDFF_PP0_/CLK; 2 of 8090 pins over

Cause
-----

The tree builder hung two engine gate-enable registers, ``g_engine[1]`` and ``g_engine[11]``
``gate_open``, straight on trunk nets of the free-running tree (``clknet_3_2__leaf_clk_regs`` and
``clknet_3_6__leaf_clk_regs``), beside five and seven leaf buffers. The first lies 74 um from its
driver. The tree database shows them there before repair, so neither repair nor the leaf-buffer
move of ``flow/cts.tcl`` put them there. Release 1.0 has no such register.

Fix
---

The grade's tree hook ``fast/tree.tcl``, which ``flow/cts.tcl`` sources ahead of its repair when
``CTS_TREE_TCL`` is set, moves every register on a trunk net that stands more than 20 um from the
net's driver to the nearest leaf net of the same tree. Clock gates are left, because the macro
gates are tapped from trunk nets on purpose (a first draft moved the gate of bank 2 and gave it a
lead of -104.8 ps, and was stopped at the tree step). The layout was made again from the tree
step in run `fast-signoff-2 <fast-signoff-2.rst>`_.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - fast-signoff-1
     - limit
   * - setup at SS / TT / FF, 833 ps
     - +10.4 / +89.5 / +125.3 ps
     - 0
   * - hold at SS / TT / FF
     - +9.6 / +7.6 / +2.2 ps
     - 0
   * - shift mode setup at SS, 5 ns
     - +2.17 ns
     - 0
   * - clock slew at TT
     - 109.7 ps (2 of 8,090 pins over)
     - 60 ps
   * - port registers from the mean arrival, SS
     - 20.6 ps
     - 41.65 ps
   * - static IR drop, VSS / VDD
     - 0.92% / 0.58%
     - 2.5%
   * - placed cells, cell area
     - 49,359, 7,185.3 um\ :sup:`2`
     - about 50,000
   * - full-load power (estimate)
     - 59.9 mW, 27.6 mW in the macros
     -

The worst setup path is the state port's valid into the state slice's entry enables (+10.4 ps),
and the worst hold path at FF a scan hop (+2.2 ps). The own checks were not run on this layout.
