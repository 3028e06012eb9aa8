bench-checks-bad: the control assertions and the restart run on bad copies
==========================================================================

The three assertions in ``baffin_jnd`` (design review DR-16 to DR-18) and the run ``+test=restart``
(DR-19) must each fail on a design that breaks the fact they cover. Each bad copy was a copy of
``rtl/`` at 16edff8 under ``build/`` with one change. The copies were built with Verilator as the
testbench notes give, and every bench run was started with ``+period_ns=0.941``.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - copy
     - change
     - result
   * - late sensitivity
     - ``jnd_sensitivity`` starts its valid chain from a 16-stage delay of ``start``
     - all 11 runs stop on ``sensitivity_before_scale``
   * - early start
     - ``jnd_search_sequencer`` may start a block from step 500 on, in place of step 511
     - 9 runs stop on ``start_spacing``; quarter and idle, whose blocks are paced, pass
   * - configuration on results alone
     - ``jnd_config`` accepts without ``rows_pending == 0``
     - all 11 runs stop on ``config_when_idle``
   * - state word count kept through reset
     - ``jnd_state_store`` loads ``write_word_next`` in reset, in place of 0
     - restart and reset fail, the other 9 runs pass

The first failing line of the workload run on each assertion copy, and of the restart run on the
last copy::

   [668000] %Error: baffin_jnd.sv:374: Assertion failed in baffin_jnd_tb.dut.sensitivity_before_scale: 'assert' failed.
   [628000] %Error: baffin_jnd.sv:368: Assertion failed in baffin_jnd_tb.dut.start_spacing: 'assert' failed.
   [29000] %Error: baffin_jnd.sv:371: Assertion failed in baffin_jnd_tb.dut.config_when_idle: 'assert' failed.
   BENCH FAIL restart at 20635.923 ns (cycle 21907): result 38 (picture 2, block 0,0) expected jnd 122
     state 595 dx 13 dy 12 sad 77 last 0, received jnd 164 state 796 dx 13 dy 12 sad 77 last 0

On the last copy the reset run fails on its watchdog (``no transfer on any port for 9000
cycles``), not on a result, because its pictures after each reset carry zero states. The restart
run shows the slip in the results of the first block after the cut.

The same three assertion copies were also run with the ``baffin_jnd`` of the freeze, without the
assertions. The late sensitivity and the early start then failed on result words. The
configuration copy passed 10 of the 11 runs and failed only in the configuration run, on the
bench's port check (``configuration word 327 taken while the block of result 34 was in flight``).
The sensitivity copy is caught by results only because its first block reads a sensitivity that
was never written. A delay that kept the previous block's value would pass every run whose knots
are all equal.

Two further vector sets, made in ``build/`` and not kept, sent a state header inside a block row
with no reset of the block, once in block row 2 and once in the last block row of a 9 x 6
picture. Both ended on the watchdog with no transfer on any port, the stop that the interface
document gives in its section Not handled.

On the committed RTL ``signoff run signoff/baffin_jnd.toml --only design,bench,coverage,mutants``
gave::

   PASS  design       14 of 14 items passed, 22 s
   PASS  coverage     3 of 3 items passed, 44 s
   PASS  bench        14 of 14 items passed, 45 s
   PASS  mutants      2 of 2 items passed, 140 s

with lines and branches at 100% (785 and 346) and 30 of 30 and 20 of 20 mutants caught. The
design check counts 0 system tasks outside assertions and 0 places where the bench reaches inside
the design.

Not run: gatesim, so ``+test=restart`` has not run on a netlist, and the rtl check against the RTL
with the assertions. Synthesis was not rerun. Yosys reading the RTL as the flow does
(``read_slang --keep-hierarchy --ignore-assertions``, then ``proc`` and ``opt``) gave the same
cells in every module with and without the assertions, and the four-state reset simulation of
the own checks passed on the new RTL under Icarus with no assertion message.
