lp-proof-1
==========

Release 2.1's two patches change four modules. ``fast_lp/shared_operands.patch`` moves the
operand registers, valid bits and clock gate of each group of four engines into
``jnd_distribution``, leaves the differences, adder tree and accumulator in ``jnd_sad_engine``,
and rewires ``jnd_search``, whose minimum select now takes ``sad_pending`` and ``sad_valid`` from
group 0. ``fast_lp/sequencer_gate.patch`` puts the next-block, block and result registers of
``jnd_search_sequencer`` behind a new gate. ``make lp-proof`` proves that the distribution with its
sixteen engines, taken as one unit, and the sequencer give release 2.0's values at their ports in
every cycle after reset, as the specification asks in section Power recovery of the 1.2 GHz grade
(design review finding Q-3). It reads the files that ``make fast-src`` writes to
``build/fast/src/rtl`` (release 2.0) and ``make lp-src`` to ``build/fast_lp/src/rtl`` (release
2.1), and renames the release 2.0 modules as it reads them. The run was made at ec46706 with the
files of this record's commit, Yosys 0.69, SymbiYosys 0.68 and Yices 2.7.0, with two solver
processes at a time.

Proofs
------

Each proof is a miter of release 2.1 against release 2.0, both fed by the same inputs.

.. list-table::
   :header-rows: 1
   :widths: 16 30 26 28

   * - proof
     - design
     - inputs
     - asserted from the second cycle on
   * - ``shared_operands``
     - ``jnd_search`` of both releases at 16 engines, with the current buffer, window writer,
       sequencer, bank ports, SRAM wrappers, aligner and minimum select deleted, which leaves the
       distribution, the sixteen engines and the search's own wiring between them
     - reset, ``scan_en`` and the six signals that the deleted modules drive into the
       distribution (``select_valid``, ``segment_valid``, ``segment``, ``segment_first``,
       ``segment_last``, ``current_row``), one value for both copies, all free after the first
       cycle
     - what the minimum select reads: release 2.1's ``sad_pending`` and ``sad_valid`` against
       each of release 2.0's sixteen, and the SAD of every engine from its first restart
   * - ``sequencer_gate``
     - ``jnd_search_sequencer`` of both releases
     - every input, ``scan_en`` and the configuration included, free after the first cycle
     - every output, the read address and row outputs (which have no reset) from the cycle after
       the first read, and release 2.1's own assertion ``block_gate_shut_in_reads``

Both proofs assume only that reset is asserted in the first cycle. The SADs are compared from each
accumulator's first restart, because until then it adds to a value that has no reset.

The deleted modules are the same files in both releases, apart from the sequencer, which has a
proof of its own, and the only signals they read from the unit are the compared ones. The two
searches therefore get the same values everywhere as long as the unit does. This rests on the
architecture's rule that datapath registers are never read before they are written, so that the
unchanged modules do not depend on what their registers held before reset. No reduction was
needed, and all sixteen engines are in the proof.

The unit proof reads the RTL of both releases without its assertions. The grade's distribution
assertions require ``select_valid`` ahead of every row, which free inputs break, and Yosys cannot
read labelled assertions inside a generate loop, since the labels of the four groups collide.
The sequencer proof reads release 2.1's new assertion and proves it.

Both gates are modelled as in the grade's proofs: ``jnd_clock_gate`` over the cell model in
``fast/proof``, turned into enables by ``formalff -declockgate``, and the script stops if a latch
is left.

Results
-------

The unit needs four sets of invariants, tied to the registers with ``hierconn``: the group
registers of the two releases are equal (gate and valid bit in every cycle, row data while valid),
each release 2.1 gate is open while its stages hold a row, groups 1 to 3 step with group 0 (valid
bits, and first and last marks while valid), and the gate and valid bits of each release 2.0
engine equal those of its group in release 2.1. The data registers of the operand, difference and
partial stages need none. With them the k-induction closes at depth 4 (at 3 it fails on
``sad_same``). The sequencer needs the next-block registers, step and blocks in flight to be
equal, the block registers and line counter to be equal from the first start, and the new gate to
be shut only between reads 1 and 510. It closes at depth 2 and runs at 3.

Each prove task runs the k-induction beside ``abc pdr``, and the first definite answer ends it.
PDR is there for the faults. A base case deep enough for the engine fault (7 steps) takes minutes
with Yices (in an earlier form of the proof step 6 took 98 s, and step 7 had not ended after
2.5 minutes). The sequencer fault needs 514 cycles, where the k-induction's base case reached
step 71 in 5 minutes and ``abc bmc3`` step 325 in 30 minutes. PDR finds both counterexamples in
under 70 s.

.. list-table::
   :header-rows: 1
   :widths: 22 28 26 12 12

   * - task
     - engine
     - result
     - state bits
     - time (s)
   * - ``shared_operands_prove``
     - ``smtbmc yices``, k-induction, depth 4, beside ``abc pdr``
     - 30 assertions pass
     - 7,274
     - 103
   * - ``shared_operands_cover``
     - ``smtbmc yices``, depth 16
     - a SAD of all sixteen engines after a group, at step 6
     - 7,274
     - 1
   * - ``sequencer_gate_prove``
     - ``smtbmc yices``, k-induction, depth 3, beside ``abc pdr``
     - 14 assertions pass
     - 364
     - under 1
   * - ``sequencer_gate_cover``
     - ``smtbmc yices``, depth 12
     - reads issued behind the shut gate, at step 3
     - 364
     - under 1

``make lp-proof`` took 1 min 44 s of wall time, and 1 min 36 s in an earlier run. Each task has a
time-out of 300 s, and any status but PASS stops the target. The tool's lines::

   SBY  0:50:30 [build/fast_lp_proof/shared_operands_prove] summary: engine_0 (smtbmc yices) returned pass for induction
   SBY  0:50:30 [build/fast_lp_proof/shared_operands_prove] DONE (PASS, rc=0)
   SBY  0:50:31 [build/fast_lp_proof/sequencer_gate_prove] summary: engine_0 (smtbmc yices) returned pass for induction
   SBY  0:50:31 [build/fast_lp_proof/sequencer_gate_prove] DONE (PASS, rc=0)

Faults
------

``make lp-proof-bad`` builds the two release 2.1 faults of the bench with their own commands from
``signoff/baffin_jnd_fast_lp.toml`` into a copy of release 2.1's RTL, and requires the proof of
the change to end in FAIL. It took 1 min 25 s.

.. list-table::
   :header-rows: 1
   :widths: 28 16 16 40

   * - design
     - ``shared_operands``
     - ``sequencer_gate``
     - failed assertions
   * - release 2.1, as patched
     - PASS
     - PASS
     - none
   * - ``engine_gate_ignores_partial``
     - FAIL (16 s)
     - not run
     - ``engine_0_in_step`` to ``engine_15_in_step`` (the gates differ), at step 6
   * - ``block_gate_shut_in_last_read``
     - not run
     - FAIL (68 s)
     - ``gate_shut_in_reads``, at step 513

PDR stops at the first failed assertion, which is an invariant. Runs with ``--keep-going`` on the
same copies show the ports as well. In the unit ``sad_valid_same`` fails at step 7, because
group 0's ``sad_valid`` stays set behind the shut gate. In the sequencer ``next_row_same``,
``result_same`` and the read outputs fail at steps 514 and 515, when the next block's start and
the finished block's result are lost.

A block gate shut in the first cycle after reset (reset value 0, as every other gate enable in the
design has) also fails the sequencer proof, at step 1, although no block can start in that cycle
and the bench cannot see it. That copy was made by hand and is not part of the target.

Gate assertions
---------------

``fast_lp/shut_gate_assertions.patch`` adds three assertions. Its name sorts after the two
release 2.1 patches, which it needs. The bench runs with them, as with the grade's.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - assertion
     - module
     - checks, while not in reset
   * - ``engine_gate_open_while_busy``
     - ``jnd_distribution``, each group
     - the engine gate is open while a row is in the group, operand, difference or partial stage
   * - ``engine_gate_shut_while_idle``
     - ``jnd_distribution``, each group
     - the engine gate is shut unless such a row is present or group 0's ``sad_valid`` is set,
       which marks the one drain cycle after a block's last row
   * - ``block_gate_shut_in_reads``
     - ``jnd_search_sequencer``
     - the block gate is shut during a read other than read 0 and read 511

Two new faults hold each gate open, and the bench catches both (``signoff run
signoff/baffin_jnd_fast_lp.toml --only faults``, 10 of 10 in 61 s)::

   pass engine_gate_always_open: caught by bench:run/test=workload: %Error: jnd_distribution.sv:99: Assertion failed in baffin_jnd_tb.dut.u_search.u_distribution.g_group[0].engine_gate_shut_while_idle
   pass block_gate_always_open: caught by bench:run/test=workload: %Error: jnd_search_sequencer.sv:101: Assertion failed in baffin_jnd_tb.dut.u_search.u_sequencer.block_gate_shut_in_reads

The assertions must not change the synthesized netlist, because a layout of release 2.1 is being
made from the RTL of 8fa0cd7. The synthesis front end drops assertions
(``--ignore-assertions``), but a separate ``always`` block around them still left an empty
process, which moved the numbering of the cells after it, and ABC then mapped differently. The
assertions therefore sit in the non-reset branch of the block that registers each gate enable.
The flow's synthesis of release 2.1 was run without the patch and with each placement.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - RTL
     - cells
     - netlist against the one without the patch
   * - without the patch
     - 45,680
     - the same as the flow's own synthesis of 22 December
   * - assertions in a block of their own, before the engine valid bits
     - 45,739
     - different
   * - assertions in a block of their own, at the end of each module
     - 45,696
     - different
   * - assertions in the enable's block (the patch as committed)
     - 45,680
     - the same but for source line attributes

After ``make lp-src``, ``signoff run signoff/baffin_jnd_fast_lp.toml --only
lock,design,bench,coverage,mutants`` passes (bench 15 of 15, mutants in 72 s).

Not proved
----------

The engine gate assertions are checked by the bench only. They rest on blocks ending on a group's
last row, which free inputs do not keep. Outside the two units, release 2.1 differs from release
2.0 only in the connection of ``scan_en`` to the sequencer in ``jnd_search``, which the sequencer
proof covers by leaving ``scan_en`` free. The modules deleted from the unit proof are not in
either proof, and their equality rests on their files being the same. The gates are ideal
enables, so the proofs say nothing of gate timing or glitches, and the scan chains do not exist in
the RTL. Only 16 engines were proved, the planned and built count.
