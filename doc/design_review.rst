=============
Design review
=============

The plan was reviewed before design work against the requirements alone.
Every finding came with a concrete case worked step by step through the plan,
and the plan now carries each fix. No requirement was eased. The runs named
below are those of the testbench and the flow in the specification, section
Verification.

.. list-table:: Findings
   :header-rows: 1
   :widths: 6 36 9 31 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - At quarter load the engine clock gate closed on the last row of group
       63 while two rows were still in the adder and accumulator. The SAD came
       out short, or the valid bit froze and a later configuration packet
       deadlocked.
     - high
     - The enable is set one cycle early from the OR of the valid bits of
       every stage behind the gate, in every gated unit of more than one
       stage.
     - ``+test=quarter``, ``+test=idle``
   * - DR-2
     - At 240 x 135 blocks the state port took row 0 of the next picture
       during block rows 129 to 134 and wrote it over row 128 while rows 129
       and 130 still read it.
     - high
     - Block rows are counted in a running count across pictures, the slot is
       that count mod 8, and the acceptance bound compares running counts.
     - ``+test=edges``
   * - DR-3
     - In a picture 8 blocks wide the acceptance bound followed the block in
       search. At a block-row change it overwrote row by-3 before block
       (7, by-1), still in the back end, read it with dy of -13 or less.
     - high
     - The bound is b+5, where b is the running row of the oldest block whose
       state read is pending.
     - ``+test=edges``
   * - DR-4
     - Clock gates stayed shut during the synchronous reset. After a
       mid-traffic reset a gated unit kept the old range and geometry, and
       after power-up ``ref_ready`` was unknown.
     - high
     - Every gate passes the clock while its local reset is asserted, and
       ``rst_n`` must stay low for at least 5 cycles.
     - reset simulation, ``+test=reset``
   * - DR-5
     - A picture of 240 x 135 blocks followed by a packet for 16 x 16. The
       window writer took the next strips with the old geometry, block (0, 0)
       searched the wrong pixels and the writer's count slipped for good.
     - high
     - The writer and the state port stop at each picture end and after
       reset, and take the next header only after the current stream has
       taken that picture's header.
     - ``+test=config``
   * - DR-6
     - At full load each macro's Liberty view charged 1.345 pJ per clock edge
       (2.86 mW free-running) on top of the 1.8 mW and 0.6 mW that sign-off
       adds, and the bank columns reached about 4.4 W/mm\ :sup:`2` with only
       M8 and M9 to feed them.
     - high
     - Each macro has its own clock gate enabled by its registered request,
       and the grid is sized for about 3 mW per bank.
     - early IR run at the floorplan (``runs/``), sign-off power and IR
   * - DR-7
     - At W = 100 blocks (W mod 32 = 4) the first strips of a block row used
       the window columns of the last block's reads and waited 78 to 117 cycles
       at every row change, giving 513 to 516 cycles per block.
     - medium
     - The window column base runs on across block rows and pictures,
       base(r+1) = base(r) + W + 2.
     - ``+test=workload``
   * - DR-8
     - At block row 0 the clamped reads repeat picture row 0 for dy from -16
       to -7, so one bank is read in every cycle for 175 cycles and the
       5-cycle write bound did not hold.
     - medium
     - The plan states the 175-cycle bound and that the strips still finish
       by cycle 285 of 512.
     - ``+test=edges``
   * - DR-9
     - With ``res_ready`` low and three results queued, two blocks started on
       the one free slot and the second result had no place.
     - medium
     - A slot is reserved when a block starts, and a block starts only while
       queued results plus blocks in flight are fewer than four.
     - ``+test=stall``
   * - DR-10
     - Words were taken in the two cycles before reset reached the port
       flops, and after a reset during block (37, 50) the streams stayed out
       of step for every later picture.
     - medium
     - The port slices are reset from the first stage of the reset tree and
       become ready only after the last stage releases. Every input stream
       marks the first word of a picture, and after reset each port drops
       words until it.
     - ``+test=reset``
   * - DR-11
     - The state macro column was 20 um for a 20.33 um macro, and the
       vertical margin was 5 um at the estimated cell area.
     - medium
     - The columns were recomputed (14 um strips, 18 um hub, 20.33 um state
       column), and the plan gives the smallest cell area (4,800 um\ :sup:`2`)
       at which the bank and state columns fit under the keep-out.
     - floorplan check in CI

Four further cases came out of working the fixed plan through again. They are
kept in the same form.

.. list-table:: Further cases
   :header-rows: 1
   :widths: 6 36 9 31 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-12
     - A reset shortly before the end of a picture let one stream finish that
       picture while the others dropped it, so the streams resumed one
       picture apart and every later block met the wrong reference and
       states.
     - high
     - Every header carries the picture number modulo 4, and after reset the
       ports resynchronise on it.
     - ``+test=reset``
   * - DR-13
     - With W not a multiple of 4, a state word holding the end of one block
       row and the start of the next was accepted under the bound of the
       first row, and its second part overwrote states still needed.
     - high
     - Every block row is padded to whole words.
     - ``+test=feedback``, ``+test=edges``
   * - DR-14
     - The updated filter state had no way out of the block, so the next
       picture's state stream could not be formed.
     - high
     - The result word carries the updated state in bits [31:16], and the
       fabric returns it.
     - ``+test=feedback``
   * - DR-15
     - A reset inside a configuration packet left its remaining words on the
       stream, where they looked like a new packet and loaded the wrong
       fields.
     - medium
     - A first-word code opens a packet, and next-word codes with no packet
       open are dropped.
     - ``+test=reset``

Before the RTL freeze, control logic that no run could exercise was removed
from the control side: the filter's wait for the sensitivity, the state port's
restart at a header, the guard on the start permit after a block start, two
fields of the state store's held word, and the read of the search's idle flag
in configuration acceptance. Each removal rests on a fact that the logic left
behind does not enforce, so a later change that broke the fact would pass every
run. The cases below keep those facts under test. No removed logic was
restored.

.. list-table:: Removed control
   :header-rows: 1
   :widths: 6 36 9 31 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-16
     - The filter loads the sensitivity when its scale phase starts, with no
       handshake. The sensitivity is ready 7 cycles after the search result
       and the scale phase starts 18 cycles after it at the earliest. A change
       that lengthened the sensitivity pipeline or shortened the filter would
       scale with the previous block's sensitivity, which no run sees while
       the knots are equal.
     - medium
     - The RTL asserts that no block is in the sensitivity pipeline when the
       scale phase loads it (``sensitivity_before_scale``).
     - every bench run on the RTL
   * - DR-17
     - The start permit of the state store is registered and shows the old
       slot count and state rows for two cycles after a block start. A second
       start in those cycles would use a permit that no longer holds. Only the
       search's rule of one start in 512 cycles prevents it.
     - medium
     - The RTL asserts that block starts are at least 512 cycles apart
       (``start_spacing``).
     - every bench run on the RTL
   * - DR-18
     - A configuration word is accepted on the control side's own counts of
       rows not yet started and blocks not yet in the result queue. A change
       to either count that let a word in while the search still held a block
       would go unseen by a packet that changes nothing that block uses.
     - medium
     - The RTL asserts that a configuration word can be taken only while the
       search reports itself idle (``config_when_idle``).
     - every bench run on the RTL
   * - DR-19
     - The memory fabric restarts inside a picture, so a state header arrives
       before a block row is complete. The state port does not restart the
       row at a header, and the held word keeps only its slot and a row-end
       flag, which is exact only while accepted words alone move the row
       count.
     - medium
     - A source that restarts inside a picture must have the block reset with
       it, and reset returns the state store to word 0 of its first block row
       (the interface document, section Reset). An early header without a
       reset is listed there as not handled, with its outcome.
     - ``+test=restart``

Release 1.1 change
==================

The change of release 1.1, by which streams two pictures apart at a reset
resynchronise, was reviewed as a plan against the requirements, the interface
document and the released picture synchroniser. The findings E-1 to E-5 came
from that review. The change itself was then given, with the specification
alone, to a reviewer who had no part in it, and who was asked to report only
faults shown with a failing case. Those findings are R-1 onwards.

.. list-table:: Release 1.1 findings
   :header-rows: 1
   :widths: 6 36 9 31 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E-1
     - A rule that sees only the present header triple cannot serve both a
       lasting offset and a single wrong number. Dropping the streams that
       differ from the current one resolves 0, 2, 2, but where one picture
       carries the current number two off (n+2, n, n) it drops the reference
       and state headers of that picture, then drops them again as behind,
       and starts the current picture against reference and state data two
       pictures later.
     - high
     - One bit of history. The first two-apart compare after a reset, or
       after a compare that was not two apart, drops all three headers as in
       release 1.0. Only a second two-apart compare in a row drops the
       reference and state headers whose number differs from the current one.
       The bit is the upper bit of the reference credit, which is zero while
       the ports search.
     - every release 1.0 bench run, unchanged, and ``+test=resync``
   * - E-2
     - The current port took a header while each picture credit was below 3.
       With pictures of one block and the reference and state sources pausing
       at a header, the current stream ran up to three pictures ahead, so a
       reset could leave the streams two or three apart, or four apart and
       paired with the wrong pictures for good.
     - medium
     - The current port takes a header only while both credits are 0. With
       pictures of three or more blocks the credits never passed 1, so the
       workload keeps 512 cycles a block (``FIGURE cycles_per_block 512`` in
       the workload run on the patched RTL).
     - ``+test=resync`` (pictures of one block with a reset while the
       reference and state sources pause), ``+test=workload``
   * - E-3
     - A goal of at least 0.0030 ns of hold slack fails on the released
       figure of 0.002985 ns even where the change leaves the worst path
       alone.
     - medium
     - The release 1.1 goals take the recorded figures: hold slack at least
       0.002985 ns, setup slack at least 0.062584 ns (0.072584 ns less 10 ps
       for the new logic).
     - the release 1.1 sign-off run
   * - E-4
     - The model paired current picture k with reference and state picture k
       and the bench checked one landing for each reset. After a lasting
       offset the streams resume at different positions, so correct RTL
       failed, and pictures of equal content let a landing one or four
       pictures off pass.
     - medium
     - Each reset gives three landings, one a stream, and the model and the
       bench pair each stream from its own. The new run uses random states
       and a new scene in every picture.
     - ``+test=resync``, seen failing on the released RTL
   * - E-5
     - A new register is a new clock-tree sink and scan hop, which a frozen
       clock tree fails, and its hop could need hold buffers at 3 ps of hold
       slack.
     - low
     - No register is added. The history bit is kept in the reference
       credit's upper bit, which is idle while the ports search and never set
       while they are synchronised, since the credit no longer passes 1.
     - the release 1.1 sign-off run (frozen clock tree)
   * - R-1
     - The block runs pictures of one block. The reference slice holds header
       5 while the current and state sources pause in picture 4. A reset
       drops header 5, and a second reset, while the reference port holds
       header 6, drops that too. The compares read 1, 3, 1 then 2, 0, 2 then
       2, 1, 2 then 2, 2, 2, and the second two-apart compare moves the
       reference stream on, although it is two pictures ahead. Current
       picture 6 starts against reference picture 10. Release 1.0 never
       starts on the same inputs.
     - high
     - Not fixed. The 2-bit picture number of the header cannot tell a stream
       two pictures ahead from one two behind. A second reset before the
       picture after a reset has started is listed in the interface
       document, section Not handled, with its outcome. One reset from
       normal operation was worked in all 128 reachable combinations of
       stream positions and held headers, and every one starts aligned.
     - no run of the testbench. The failing case was run on the patched
       module alone, outside the project.
   * - R-2
     - The current stream is one picture ahead, as the credit bound allows,
       and two resets drop its held headers 6 and 7. It comes back three
       pictures ahead, which reads as one behind. The streams start at
       current 9, reference 5, state 9. Release 1.0 gives the same kind of
       outcome.
     - high
     - Not fixed, for the same reason as R-1, and listed with it.
     - no run of the testbench. The failing case was run on the patched
       module alone, outside the project.

1.2 GHz grade
=============

The plan of the 1.2 GHz grade and its limits were reviewed before any work,
against the requirements, the released specification, testbench, run records
and RTL. The findings G-1 to G-4 came from that review, and the locked limits
and the plan carried their fixes before the grade was built. The grade itself,
given as the specification with its section 1.2 GHz grade and the grade's
patches, constraints, grid and tree settings, was then reviewed by a reviewer
who had no part in it and who reported only faults shown with a failing case.
That finding is F-1.

.. list-table:: 1.2 GHz grade findings
   :header-rows: 1
   :widths: 6 36 9 31 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G-1
     - With the external delays scaled with the period, state in would be
       given 417 ps. The memory fabric's wires across the die do not get
       faster with the block's clock, so its data still arrives 470 ps after
       the clock. A block signed off at 417 ps may use 388 ps of the 805 ps
       cycle, and the chip's flat timing then needs 858 ps (-53 ps). The
       current and reference streams miss by 43 ps and the results by 48 ps
       in the same way, while the block's own sign-off passes.
     - high
     - The grade keeps the specification's external delays (376, 470 and
       424 ps, 470 ps on the other ports), so the block's own share of each
       port path is 108 ps shorter (specification, section 1.2 GHz grade).
     - the grade's sign-off timing in both modes, runs fast-signoff-3 and
       signoff-9
   * - G-2
     - Registering the header compare with a third slice entry lets the
       current port take configuration word 108 two cycles after word 106
       stops, while the block of result 11 is in flight, and the testbench's
       order check fails. One more stage on the reset path moves the first
       ready past the cycle that every run checks. Flops added on the free
       clock could take the gated share below 90%.
     - high
     - No port changes in any cycle. The picture number compare is made a
       cycle early from the words that the slices' output registers take next,
       and the range mask from the next group count, with no new slice entry
       and no new latency. 22 flops join the free clock.
     - the twelve runs of the locked testbench on the grade's RTL and both
       netlists, the assertions ``number_differences`` and
       ``range_mask_current`` with the faults that break them, and the proof
       of run fast-proof-1; the bench and gated-flop checks of runs
       fast-signoff-3 and signoff-9
   * - G-3
     - Scaling the released 15.0 mV drop with the clock gives 16.95 mV
       (2.42%), 0.55 mV under the limit, which about 2 mW more standard-cell
       power uses up. The early IR run read 1.25% on a placed design where the
       routed block read 2.14%, so an early figure of about 1.4% passes
       while sign-off fails.
     - medium
     - The grid is strengthened on M8 and M9 before placement, and the early
       run at the grade's loads must pass a bound. Run fast-grid-1 found the
       early-to-routed factor now about 2.4, not 1.7, so that 1.3% passed the
       release grid (1.04%). The bound was set to 1.0%, which the release grid
       fails and the grade's grid passes (0.51%).
     - run fast-grid-1 and the grade's sign-off IR check (0.92% in runs
       fast-signoff-3 and signoff-9)
   * - G-4
     - Sign-off holds the registers on port paths within 5% of the period of
       the mean arrival, 41.7 ps at 833 ps. Release trees measured 29 to
       42 ps, so the signoff-2 tree would fail.
     - low
     - The tree step prints the port registers' worst offset against an aim
       of 35 ps, and the macro clock gates are tapped again for the shorter
       period.
     - the tree step's report and the grade's sign-off clocks check (port
       skew 37.0 ps in runs fast-signoff-3 and signoff-9)
   * - F-1
     - The specification said that with 108 ps less period the classes within
       about 100 ps of the worst fail. Each path loses exactly 108 ps, so a
       path at +150 ps, 83 ps from the worst of +66.7 ps, keeps +42 ps. Only
       the classes within about 41 ps of the worst fail.
     - low
     - The sentence is corrected.
     - the specification, section 1.2 GHz grade


Power recovery
==============

The plan of release 2.1, the grade's power recovery, was reviewed once before
the work, against the requirements, the plan and release 2.0's sign-off
figures and the kit's typical Liberty leakage values, and the plan carried
the fixes of P-1 to P-4 before any measure was chosen.

.. list-table:: Power recovery findings
   :header-rows: 1
   :widths: 6 36 9 31 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P-1
     - Release 2.0's flow ended at -4.58 ps at SS, and its +28.7 ps exists
       only after the timing ECO's 52 Vt swaps on its own routed database. A
       new layout on changed RTL ends near -4.6 ps, so a plan that spends
       release 2.0's slack fails setup at sign-off.
     - high
     - Every new layout goes through the grade's timing ECO stage on its own
       routed database, its power is measured after that stage, and the
       slack that a recovery step spends is read on that layout.
     - the sign-off run of release 2.1 and its timing ECO's record
   * - P-2
     - The target needs 3.29 mW. The idle run, which holds every leakage and
       free-running clock figure, reads 3.11 mW, and the 264 SLVT cells leak
       about 6 uW at TT, so Vt and leakage measures cannot reach it.
     - medium
     - At least 3 mW must come from switching power in the logic that works
       at full load. Vt changes count only as leakage at the hot corner, and
       a shortfall of the justified measures stands as a listed miss.
     - the breakdown of run power-breakdown-1 and the specification's table
       of measures
   * - P-3
     - Sign-off's standard-cell share is 32.25 mW, not the power script's
       32.69 mW. A design exactly at 29.4 mW by the script scales to
       56.56 mW in sign-off, under a goal of 56.6 mW built from rounded
       figures only by 0.04 mW.
     - low
     - The goal is built from sign-off's own unrounded figures: 59.846 mW
       less 10% of 32.25 mW, at most 56.62 mW. Each figure is held to its own
       baseline.
     - the ``power_mw`` goal in ``signoff/baffin_jnd_fast_lp.toml``
   * - P-4
     - A breakdown by the units of the plan's list leaves out the
       configuration decoder, the current buffer, the minimum select, the
       result queue, the clock gates and the reset tree, about 8,300 of
       38,000 synthesized cells, some of which switch in every cycle at full
       load.
     - low
     - The breakdown covers every top-level instance and the clock network,
       with a remainder row below a few percent.
     - run power-breakdown-1 (remainder 0.003 mW of 32.69 mW)

Release 2.1 itself, given as the specification with its section Power
recovery of the 1.2 GHz grade and the two RTL patches, was then reviewed by a
reviewer who had no part in it and who reported only faults shown with a
failing case. The reviewer found no fault at any port: both releases gave the
same ports in every cycle of the twelve bench runs, and an unbounded
equivalence proof passed on the sequencer and on one group of four engines.
The findings are Q-1 to Q-3.

.. list-table:: Release 2.1 review findings
   :header-rows: 1
   :widths: 6 36 9 31 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - Q-1
     - The specification said that the shared operand stage sits where each
       engine's operand registers were. In release 2.0 each operand flop drove
       the difference logic of its own engine only. In release 2.1 all 64 row
       bits and five of the eight segment pixels of a group drive the
       difference logic of four engines, so the wire to the group moved from
       before the operand edge into the difference stage, which had +78.8 ps
       at placement.
     - medium
     - The specification places the stage in the distribution, one per
       group, names the wire that moved into the difference stage and asks
       release 2.1's layout to report that stage.
     - the specification, section Power recovery of the 1.2 GHz grade, and
       release 2.1's placed and routed timing
   * - Q-2
     - The specification said that idle power rises by about 0.01 mW. Counted
       on the synthesized netlists, release 2.1 clocks 695 flops while idle
       (583 ungated and the 112 behind the sequencer's gate, which is open
       while no block is read) where release 2.0 clocks 706, with 45 clock
       gates on the free clock in place of 56.
     - low
     - The sentence says that idle falls slightly and why.
     - the specification and release 2.1's own idle figure
   * - Q-3
     - The specification said that each change is proved equal at the ports
       of the modules it changes. The release 2.1 engine and distribution
       modules do not have release 2.0's ports, so no such proof can be
       stated.
     - low
     - The proofs are stated at the ports of the distribution with its
       sixteen engines as one unit and at the sequencer's ports, with
       ``scan_en`` free.
     - the specification and release 2.1's proofs


Engine clock gates
==================

The plan of release 2.2, which gives each SAD engine its own clock gate again
on release 2.1, was reviewed once before the work, against the requirements,
the whole plan and release 2.1's specification, patches and sign-off record.
No port fault was found, since each engine's registers keep release 2.1's
enable. The plan carried the fixes of S-1 to S-5 before the work began.

.. list-table:: Engine clock gate findings
   :header-rows: 1
   :widths: 6 36 9 31 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S-1
     - A check that asks for every flop of each engine, of the aligner and of
       the masking filter to be clocked through a gate fails on every
       release, since the filter's ``phase``, ``step``, ``scaling``,
       ``work_enable``, ``read_request`` and ``push`` and the aligner's
       ``gate_open`` are on ``clk``. Counting gated flops alone would pass a
       unit that has no gate.
     - high
     - A unit passes when it has at least one gate of its own and every gate
       that clocks one of its flops clocks no flop of another of these
       units. Its flops on ``clk`` are listed by name. Release 2.1 fails,
       since engine 5's ``difference`` register shares group 1's gate with
       engines 4, 6 and 7.
     - ``scripts/unit_gates.tcl`` on releases 1.0, 1.1 and 2.0 (pass), 2.1
       (fail) and 2.2 (run unit-gates-1)
   * - S-2
     - ``make signoff`` rebuilds release 2.1 with its recorded checksums, so
       at release 2.2's commit the new check fails on it in every run, and a
       pending row kept only until release 2.2 is released leaves every later
       run failing.
     - medium
     - Release 2.1's miss stays listed with its figure as the miss of a
       withdrawn release. ``make signoff`` reports it and goes on to the
       other releases. Running the check as an expected failure on release
       2.1 was not taken, because it would turn a standing miss into a
       passing item. The row is the ``unit_gates`` row of
       ``signoff/pending``, which release 2.1's own checks read.
     - ``signoff/pending`` and the clean ``make signoff`` run of release 2.2
   * - S-3
     - Release 2.1's worst difference path (group 1's ``operand_segment`` to
       engine 5's ``difference``, +17.3 ps at SS) starts and ends on one gated
       net. In release 2.2 it launches on the stage gate's tree and captures
       on the engine gate's tree, with ``partial_valid`` and
       ``partial_first`` into each accumulator crossing the same way, 1,248
       endpoints in all. A capture clock 17.3 ps early fails setup, one a
       few ps late eats hold at FF, and the 1,568 engine flops are about a
       quarter of the mean arrival that holds the port registers' offset.
     - medium
     - The tree step holds each engine's mean arrival within -10 to +10 ps
       of its group's stage registers at SS, a window derived in the
       specification from release 2.1's stage setup and hold, taps a gate
       again where it misses, and prints the stage's setup at SS, its hold
       at FF and the port offset before routing. The power bound covers any
       hold buffers.
     - release 2.2's tree step record and its sign-off timing and clocks
       checks (run gates-signoff-1)
   * - S-4
     - The requirements give each engine its own reference slice and the
       plan an engine operand register, but in release 2.1 engines 4 to 7
       read pixels 0 to 7, 1 to 8, 2 to 9 and 3 to 10 of one 88-bit register
       behind a gate that serves four engines. A check keyed on module
       boundaries would also pass if an engine's own registers were moved
       into ``jnd_distribution``.
     - medium
     - The specification defines an engine as its differences, adder tree
       and accumulator with their registers, and its reference slice as its
       own 64-bit window of the group's segment. The operand register that
       feeds an engine is the group's shared stage at the edge of the former
       engine operand register, so the five-cycle reference path holds. The
       check keys on each engine instance's registers.
     - the specification, section Engine clock gates, and
       ``scripts/unit_gates.tcl``
   * - S-5
     - Each group keeps its row gate and its stage gate, so sixteen gates are
       added (61 on the free clock, not twelve more than 45). Per-engine
       enable registers would be four identical copies of ``engines_open``
       per group with hundreds of picoseconds of slack.
     - low
     - Sixteen gates are added, 61 in all, and each group's ``engines_open``
       drives its stage gate and its four engine gates.
     - release 2.2's synthesized netlist (61 clock gates)

Release 2.2 itself, given as the specification with its section Engine clock
gates of the power-recovered grade and the change (the RTL patch, the tree
step, the unit gate check, the proof, the faults and the make wiring), was
then reviewed by a reviewer who had no part in it and who reported only
faults shown with a failing case. No fault was found in the register edges,
the enables, reset, scan, the proof or the faults. The findings are U-1 to
U-5.

.. list-table:: Release 2.2 review findings
   :header-rows: 1
   :widths: 6 36 9 31 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - U-1
     - The specification derived the +10 ps bound of the skew window from
       engine 0's hold alone and claimed about +9 ps of hold at FF. Engines
       that arrived early in release 2.1 hide thinner margins: at zero skew
       engine 5 has +4.0 ps of hold at FF, so at +10 ps it would miss hold
       by 6 ps. The tree step's own report read hold +1.5 ps on engine 7 at
       +1.1 ps of skew before repair.
     - medium
     - The derivation is restated from the zero-skew margins of every engine:
       setup bounds the window from below, and hold above about +4 ps rests on
       the flow's repair and the power bound.
     - the specification, section Engine clock gates, subsection Clock tree
   * - U-2
     - ``scripts/unit_gates.tcl`` passed release 2.2's synthesized netlist
       with engine 5's 64 ``difference`` registers moved to ``clk``, since a
       unit passed with any one gate of its own and its flops on ``clk`` were
       only listed.
     - medium
     - An engine must have exactly 98 registers and none on ``clk``, and the
       aligner and the filter at most 1 and 18 on ``clk``. That netlist is
       now one of the check's bad inputs.
     - ``make unit-gates-bad`` (also in CI, after release 2.2's synthesis)
   * - U-3
     - Nothing compared the engine skews with the specification's window.
       An estimate on the repaired tree put engine 6 at +11.8 ps, against
       +7.8 ps at the tree step.
     - low
     - ``make stage-check`` reads the routed block with sign-off's
       parasitics and fails outside the window or on negative setup or hold
       in the stage. It runs in release 2.2's own checks and fails on
       release 2.1 (engine 5 at -11.6 ps).
     - release 2.2's own checks and ``make stage-check-bad``
   * - U-4
     - The bad-input targets of the new check and proof ran in no target,
       and release 2.1's exemption took any failure of the unit gate check,
       a crash included, as its listed miss.
     - low
     - The exemption holds only when every FAIL line of the check prints a
       figure that the pending row gives. CI runs the check's bad inputs and
       the proof's fault.
     - ``fast/checks.mk`` and CI's groups ``ci-flow-lp``, ``ci-flow-gates``
       and ``ci-proof``
   * - U-5
     - The tree step and the specification cited a run record that did not
       exist.
     - low
     - The record of release 2.2's layout runs is written with the figures
       that the tree step printed in each attempt.
     - run gates-signoff-1

Held headers
============

The plan of releases 1.2 and 2.3, in which each input port holds a header
until the synchroniser asks for it and the numbers are read against the
current stream's (specification, section Picture synchroniser with held
headers), was reviewed once after its RTL was first written, against the
requirements, the plan, the interface document and the integration notes.
Each case was worked through the RTL, and H-1 was also simulated.

.. list-table:: Held header findings
   :header-rows: 1
   :widths: 6 36 9 31 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H-1
     - A source that is reset with the block by the same ``rst_n`` and jumps
       to its next header at the edge that samples ``rst_n`` low is taken at
       the next edge, since ready falls one cycle later, and the slice's
       reset then drops the header. After the reset the current stream sends
       picture 4's rows and header 5 while the others restart at header 2,
       and picture 6 starts against the reference and states of picture 2.
     - high
     - The interface gives the AXI4-Stream rule: a source that is reset with
       the block holds valid low while ``rst_n`` is low. The bench's sources
       and the formal harness's sources follow it.
     - the interface document, section Transfers, and ``make resync-proof``
   * - H-2
     - Release 1.1's reset run has a current header two ahead of the
       others' for one picture. Release 1.1 drops all three headers, but
       the new rule keeps the current header, because the case cannot be
       told from a legal restart (a + 1, a - 1, a - 1), and the streams stay
       two pictures apart.
     - medium
     - The case is outside the interface (numbers that do not rise by one).
       The integration notes give the change, and release 1.2's reset run
       replaces the case with the legal restart.
     - release 1.2's reset run
   * - H-3
     - Release 1.1's bench fails every run on the new ports: it asks for
       every ready to be high 3 cycles after reset, and the reference and
       state ports hold their first header with ready low. The architecture
       locks that bench for the grade and keeps every port's timing.
     - medium
     - Releases 1.2 and 2.3 run release 1.2's bench, which asks for ready
       after reset only where a word other than a header is offered and
       fails a ready raised without a word offered the cycle before.
       Releases 1.1 and 2.0 to 2.2 keep their bench. Release 2.3 departs from
       the grade's rule on port timing, because no port that takes a header
       before the block asks for it can keep it through a reset.
     - release 1.2's bench on releases 1.2 and 2.3
   * - H-4
     - ``header_taken`` ran from the port through one gate to the
       synchroniser's take registers, a new port path at 833 ps, and the
       specification said that only ready used the port.
     - low
     - ``header_taken`` is registered in the slice, and the take register
       clears one cycle later, which is harmless because the word after a
       header is never a header.
     - sign-off timing of releases 1.2 and 2.3 (run held-signoff-1)
   * - H-5
     - The interface said in one place that the reference and state ports
       wait for the current header to be taken and in another for it to
       leave the current slice, said that headers always leave the slices at
       once, gave no latency for a held header after reset, and claimed
       correct results after a reset whatever the configuration.
     - low
     - Both places say "left the current slice", a header leaves once it
       reaches the output register unless a configuration word ahead of it
       waits, the latencies (edges 6 and 11) are given, and the results hold
       with the configuration set since the reset.
     - the interface document, section Search and resynchronisation
