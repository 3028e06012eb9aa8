fast-mutants-1: clock-gate assertions for the extra mutant draws
================================================================

The two extra mutant draws of release 1.1 (``--seed 2`` and ``--seed 3``, run resync-1) left four
survivors on clock-gate enables of ``jnd_distribution`` and ``jnd_masking_filter``. Each one breaks
a rule of the clock plan that no port shows. An open gate with nothing to load only costs power, and
a row group that keeps its last valid bit feeds engines whose results the minimum select never
reads, because it takes its valid from engine 0. The grade's patch ``fast/assertions.patch`` states
these rules as immediate assertions in the two modules. They are guarded by the module's own reset
leaf and written as the release 1.0 assertions in ``baffin_jnd`` are (design review DR-16 to DR-18),
so they act in every bench run on the RTL and are absent from the netlists.

.. list-table::
   :header-rows: 1
   :widths: 32 20 48

   * - assertion
     - module
     - rule
   * - ``gate_open_while_loading``
     - ``jnd_distribution``, every row group
     - the group's gate is open while a row arrives (``segment_valid``) or a held row must be
       cleared (``group_valid``)
   * - ``gate_shut_while_idle``
     - ``jnd_distribution``, every row group
     - the group's gate is shut while neither holds
   * - ``work_gate_shut_while_idle``
     - ``jnd_masking_filter``
     - the work gate is shut while the filter is in ``IDLE``

All runs were made at 8789c35 with the patch, after ``make fast-src``, on four threads.

Sign-off draws
--------------

``signoff run signoff/baffin_jnd_fast.toml --only design,bench,coverage,mutants`` was run with the
default draw and with ``--seed 2`` and ``--seed 3``, each into its own folder under
``build/fast_mutants/``. Design, bench and coverage pass in all three, and no assertion fires in any
of the twelve runs. The new lines are covered, so lines and branches stay at 100% (797 and 354,
from 790 and 350). The throughput figure is still 512 cycles a block.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - draw
     - all modules
     - control logic
     - survivors
   * - default
     - 30 of 30 (1 equivalent, 1 set aside)
     - 20 of 20
     - none
   * - ``--seed 2``
     - 30 of 30 (1 equivalent)
     - 19 of 20 (3 equivalent)
     - 101
   * - ``--seed 3``
     - 29 of 30 (2 equivalent)
     - 18 of 20 (1 equivalent)
     - 12, 94, 95

The draws hold the same mutants with the same verdicts as in resync-1, and only their line numbers
moved. The four survivors are still reported::

   note: survivor 101 (control): .../jnd_distribution.sv:37: u_search.u_aligner.segment_valid stuck at 0 in 'select_valid | segment_valid', in the logic of u_search.u_distribution.g_group[3].gate_open
   note: survivor 12 (all): .../jnd_distribution.sv:35: 'select_valid | segment_valid' stuck at 1 in 'gate_open <= 1'b0;', in the logic of u_search.u_distribution.g_group[1].gate_open
   note: survivor 94 (control): .../jnd_masking_filter.sv:130: u_masking_filter.work_enable stuck at 1
   note: survivor 95 (control): .../jnd_distribution.sv:33: u_search.u_distribution.g_group[2].gate_open stuck at 1

No check of the sign-off command can reach them. The mutants check simulates the design as Yosys
reads it, with ``--ignore-assertions`` and ``chformal -remove``, so the mutated design carries no
assertion, and the locked testbench sees only the ports, where these mutants change nothing. Their
proof of equivalence did not finish within the check's time, so they are counted as survivors and
not replaced.

Planted copies
--------------

Each survivor was planted by hand in a scratch copy of the grade's RTL under
``build/fast_mutants/bad``. The copies were built with Verilator as the testbench notes give, and
all twelve runs were started with ``+period_ns=0.833``, once from all zeros
(``+verilator+rand+reset+0``, as the bench check starts) and once from all ones
(``+verilator+rand+reset+1``). The same change in a copy of the release 1.1 RTL, which has no
assertions, reproduces the survivor.

.. list-table::
   :header-rows: 1
   :widths: 14 36 22 28

   * - survivor
     - change in the copy
     - release 1.1 RTL
     - with the patch
   * - 101
     - group 3 opens its gate on ``select_valid`` alone
     - 12 of 12 runs pass
     - 12 of 12 runs stop on ``g_group[3].gate_open_while_loading``
   * - 12
     - group 1 loads 1 into ``gate_open`` outside reset
     - 12 of 12 runs pass
     - 12 of 12 runs stop on ``g_group[1].gate_shut_while_idle``
   * - 95
     - group 2 loads 1 into ``gate_open`` in every cycle
     - 12 of 12 runs pass
     - 12 of 12 runs stop on ``g_group[2].gate_shut_while_idle``
   * - 94
     - ``work_enable`` loads 1 in every cycle
     - 12 of 12 runs pass
     - 12 of 12 runs stop on ``work_gate_shut_while_idle``

Every copy stops on the same assertion from both starts, and the unchanged grade RTL passes all
twelve runs from both. The first failing line of the workload run from all ones, for each copy::

   [20638000] %Error: jnd_distribution.sv:59: Assertion failed in baffin_jnd_tb.dut.u_search.u_distribution.g_group[3].gate_open_while_loading: 'assert' failed.
   [10000] %Error: jnd_distribution.sv:60: Assertion failed in baffin_jnd_tb.dut.u_search.u_distribution.g_group[1].gate_shut_while_idle: 'assert' failed.
   [10000] %Error: jnd_distribution.sv:60: Assertion failed in baffin_jnd_tb.dut.u_search.u_distribution.g_group[2].gate_shut_while_idle: 'assert' failed.
   [10000] %Error: jnd_masking_filter.sv:181: Assertion failed in baffin_jnd_tb.dut.u_masking_filter.work_gate_shut_while_idle: 'assert' failed.

Survivor 101 fails in the first cycle after the search pauses between blocks, while group 3 still
holds its last valid bit. The stuck-open gates fail in the second cycle after the reset leaf releases.
From all zeros they fail at the first edges already, because the reset leaf starts low and the
mutated flop loads 1 before the first reset arrives.

Not checked
-----------

Gate-level simulation and synthesis were not run. Yosys reading both copies as the flow does
(``read_slang --keep-hierarchy --ignore-assertions``, then ``proc`` and ``opt``) gave the same
cells in every module, and the four-state reset simulation of the own checks passes on the patched
copy. The claim that the four mutants change no port rests on the reasoning above and on the
release 1.1 copies passing every run, not on a completed proof. From a random start
(``+verilator+rand+reset+2``) the new assertions and the release 1.0 ``config_when_idle`` can fire
before the first reset reaches their leaf, in four of eight seeds tried on the workload run. The
bench check starts from zeros, where they hold. The sign-off configuration has no fault that
plants these copies, so a sign-off run does not itself show the assertions failing.
