Runs views-5 and views-6: Liberty views timed from a cell at clk
=================================================================

Release 2.0's Liberty views failed the view check by 0.4 ps (run views-4): without derates,
every input's setup read 6.2 to 6.45 ps better in the slow view than in flat timing, every
input's hold about 5.4 ps worse and every output's setup about 5 ps worse. Release 1.0's views
showed the same pattern at 5.5 to 5.9 ps (run views-2). An offset of one sign on every interface
points at the clock, and views-5 measured it on the grade's signed-off database (the timing ECO's
variant in the clean clone of signoff-9, at c51da5d), at SS and FF, with OpenSTA sessions outside
the project that read the block as the writer, the check's flat part and the check's one-instance
top do.

views-5: where the clock differs
--------------------------------

The constraints give every input, ``clk`` included, a ``BUFx4_ASAP7_75t_R`` driving cell. The
writer cleared the cell and put its slew on the pin as an input transition, so that the cell's
delay stays out of the model. OpenSTA times such a pin as an ideal ramp: the ramp arrives about
3 ps late at the net's loads and is degraded along the block's net far more than the cell's
waveform is. The tree's first buffer (``delaybuf_29_clk``) then sees 70.1 ps where flat timing
gives it 61.7 ps, and the whole tree runs late. The clock's slews and arrivals, without derates
(rise, early / late; arrivals at the capture register of the worst ``cur_valid`` path,
``u_cur_slice/entry_word[3]``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - SS
     - FF
   * - slew at the pin, flat timing and writer (cell into the routed net)
     - 60.95 / 63.35 ps
     - 27.86 / 28.84 ps
   * - slew at the pin, one-instance top (cell into the view's 13.33 fF, 13.79 fF at FF)
     - 56.80 ps
     - 25.85 ps
   * - slew at the tree's first buffer, flat timing (cell)
     - 61.73 / 64.18 ps
     - 30.13 / 31.26 ps
   * - slew at the tree's first buffer, writer (ramp)
     - 70.12 / 72.99 ps
     - 37.42 / 38.87 ps
   * - clock arrival at the first buffer, flat timing
     - 23.35 / 24.32 ps
     - 10.51 / 10.90 ps
   * - clock arrival at the block's ``clk`` pin, one-instance top
     - 25.17 ps
     - 11.26 ps
   * - insertion from the first buffer to the register, flat timing
     - 280.74 ps
     - 167.53 ps
   * - insertion from the pin to the register, old view (ramp)
     - 285.40 ps
     - 171.83 ps

The ramp makes the old view's clock 4.66 ps (SS) and 4.30 ps (FF) later than flat timing has it,
so every input setup arc of the view is optimistic by as much, and every input hold and output
setup arc pessimistic. The ramp's slew itself counts for little: at 56.8 ps in place of 60.95 ps
the insertion falls by only 0.9 ps (284.52 ps), and at 20 ps it is still 275.73 ps. The rest of
the offset, 1.82 ps (SS) and 0.75 ps (FF), comes from Liberty's pin model: in the top the cell
drives the view's lumped pin capacitance, and in flat timing the routed net, whose resistance
shields part of its capacitance. Together, 6.48 ps (SS) and 5.05 ps (FF), as the check measured
(6.44 and 5.03 ps on ``cur_valid``). For a chip that drives ``clk`` with a cell like
``BUFx4_ASAP7_75t_R``, as the integration notes ask, the old views were optimistic for setup at
the inputs by those figures, and pessimistic by them for hold at the inputs and setup at the
outputs. Writing the view in the OCV analysis type was tried first and changed nothing, since the
writer's session already used it. A negative clock source latency of the cell's delay, with the
cell kept, was tried next: ``write_timing_model`` left it out of every arc (the earliest clock
tree path rose from 235.7 to 254.5 ps at SS, the cell's delay less the ramp's).

The fix, in ``flow/views.tcl``: the writer keeps the constraints' driving cell on ``clk``, so
that the tree is timed from a cell's waveform through the block's own net, as in flat timing and
in the chip, and moves every ``clk`` arc of the written model by the cell's delay up to the tree's
first buffer: setup arcs by the early arrival, hold, clock-to-output and the latest clock tree
path by the late one, the earliest clock tree path by the early one. Data inputs keep their input
transitions. The step stops on any ``clk`` arc it has no rule for. The first trial left the
outputs' 10 fF loads of the constraints in the clock-to-output tables, because the session had
timed the block with them before ``write_timing_model`` moved them aside; the view check failed
it (output setup 28.5 ps worse than flat at SS), and the writer now takes the output loads off
before any timing. With the fix on the same database, the check passed::

   check_views: PASS, every interface within 6.0 ps of flat timing without derates (hold at the
   outputs at most 6.0 ps worse), both SDC views read on the netlist view without a warning

.. list-table:: Difference to flat timing without derates, views-4 (ramp) and views-5 (cell), the grade, ps
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - check
     - SS before
     - SS after
     - FF before
     - FF after
   * - setup at the inputs
     - 6.17 to 6.45
     - 1.57 to 1.79
     - 3.99 to 5.04
     - 0.56 to 0.74
   * - hold at the inputs
     - -5.48 to -5.08
     - -0.59 to -0.36
     - -4.73 to -3.80
     - -0.23 to -0.08
   * - setup at the outputs
     - -5.29 to -4.90
     - -0.46 to -0.26
     - -4.46 to -3.49
     - -0.01 to 0.18

What remains, 1.8 ps at SS and 0.7 ps at FF on input setup, is the lumped pin. The views are
still optimistic by that much for a cell-driven clock, and pessimistic by it for input hold.

views-6: the three releases' views written again
------------------------------------------------

In the clean clone of signoff-9, pulled to 0d4eb96 (the writer of 9830582 and an empty pending
list), ``make views``, ``make eco-views`` and ``make fast-views`` were run again with an empty
home folder, from the unchanged databases of signoff-9 (the grade's final database still has the
MD5 e1bfedc6 of the timing ECO). Each took about 8 minutes. Every view check passed for the three
releases::

   check_abstract: PASS, 307 pins, 30 obstruction rectangles, keep-out x 115.266 to 139.266, y 183.900 to 207.900 um
   view_power: PASS
   check_views: PASS, every interface within 6.0 ps of flat timing without derates (hold at the
   outputs at most 6.0 ps worse), both SDC views read on the netlist view without a warning

The cell's delay taken out of the model, up to the tree's first buffer (early / late, rising)::

   release 1.0 and 1.1   SS 22.36 / 23.39 ps (1.1: 22.40 / 23.43)   FF 10.57 / 10.98 ps
   the grade             SS 23.35 / 24.32 ps                        FF 10.51 / 10.90 ps

.. list-table:: Range of the view's difference to flat timing over the interfaces, views-6, ps (positive reads better in the view)
   :header-rows: 1
   :widths: 28 24 24 24

   * - check, corner
     - release 1.0, nominal / derated
     - release 1.1, nominal / derated
     - grade, nominal / derated
   * - setup at the inputs, SS
     - 0.47..0.55 / 22.44..29.93
     - 0.47..0.56 / 22.43..29.97
     - 1.57..1.79 / 22.54..30.18
   * - setup at the inputs, FF
     - -0.36..-0.28 / 11.93..17.47
     - -0.35..-0.27 / 11.94..17.49
     - 0.56..0.74 / 12.23..18.05
   * - hold at the inputs, SS
     - 0.76..0.84 / 19.64..23.02
     - 0.75..0.83 / 19.66..23.04
     - -0.59..-0.36 / 18.32..20.17
   * - hold at the inputs, FF
     - 0.81..0.92 / 11.50..13.62
     - 0.80..0.92 / 11.51..13.63
     - -0.23..-0.08 / 10.91..12.23
   * - setup at the outputs, SS
     - 0.82..1.33 / 0.86..1.40
     - 0.81..1.32 / 0.85..1.39
     - -0.46..-0.26 / -0.49..-0.27
   * - hold at the outputs, SS
     - 15.98..38.46 / 15.18..36.53
     - 15.99..38.49 / 15.19..36.56
     - 13.73..30.13 / 13.05..28.62

The derated columns are the margins that the integration notes give the chip, rounded up: for
releases 1.0 and 1.1, 30 and 18 ps for setup at the inputs (SS, FF), 24 and 14 ps for hold at the
inputs, 37 and 21 ps for hold at the outputs; for the grade 31 and 19, 21 and 13, 29 and 15 ps.
With the old views, setup at the inputs asked 35 and 22 ps (23 ps at FF for the grade) and hold
at the inputs 18 and 9 ps, since their late clock made input setup read better and input hold
worse. Release 1.0's nominal differences changed sign on hold at the inputs and setup at the
outputs and are all within 1.5 ps.

Release 1.0 and 1.1 views from before this change (run views-2 and signoff-9) remain valid as
written, with the margins of their time; a chip that takes the new views takes the new margins.
The layout picture drawn from signoff-9's grade database by ``scripts/layout_picture.py`` is
byte-identical to ``runs/fast-signoff-3.png`` (MD5 e9206a59), so the README's picture of the grade
is that of the clean run.

release-4
---------

In the same clone at 0d4eb96::

   signoff run signoff/baffin_jnd_fast.toml --release

ran for 9 minutes and ended::

   PASS  frozen       3 of 3 items passed
   PASS  faults       6 of 6 items passed
   PASS  record       17 of 17 items passed
   figures: ... power_mw=59.846 period_ns=0.833 setup_slack_ns=0.028714 hold_slack_ns=0.002519 ...
   SIGNOFF PASS baffin_jnd_fast: 30 passed; not applicable: lock, antenna, rebuilt, levels

with verdict PASS and release true in its report, and nothing left unrun. Release 2.0.1 is commit
0d4eb96 (tag ``v2.0.1``).

Not done: the new views were not read in a chip-level top, and the chip's own clock driver and
slew at ``clk`` were taken to be those of ``BUFx4_ASAP7_75t_R``, as the integration notes ask.
