============================
Baffin-JND integration notes
============================

Baffin-JND is a flat hard block of the preanalysis chip, placed once for each
2160p60 channel. It has one clock, one synchronous reset, four valid/ready
streams of 64-bit words and 16 scan chains. Its grid takes supply on M9 at
the bump array given below, and the chip's process and temperature monitor
goes in the square left free at its northeast corner. The interface document
gives every port, format and rule, and the specification gives the
floorplan and the grid.


Ports and budgets
=================

.. list-table:: Interfaces
   :header-rows: 1
   :widths: 22 12 10 12 44

   * - interface
     - edge
     - layer
     - budget
     - partner
   * - current and configuration (``cur_``)
     - west
     - M4
     - 376 ps
     - downscaler
   * - reference (``ref_``)
     - west
     - M4
     - 376 ps
     - fetch engine
   * - state in (``state_``)
     - north
     - M5
     - 470 ps
     - memory fabric across the die
   * - results (``res_``)
     - east
     - M4
     - 424 ps
     - memory fabric
   * - ``clk``, ``rst_n``, ``scan_en``
     - west
     - M4
     - 470 ps on ``rst_n``
     - clock tree, reset, test control
   * - ``scan_in``, ``scan_out``
     - west
     - M4
     - 2.0 ns in shift
     - test access

Each budget is the time that the chip may use outside the block, in both
directions of its interface. The block was closed with ``BUFx4_ASAP7_75t_R``
driving every input and 10 fF on every output. Every input is registered in
the block and every output comes from a register, so the chip sees no path
through the block.


Hand-off views
==============

``make views`` writes the views of the routed block to ``build/views/`` and
checks them. None of them is committed, each is rebuilt from the checkout, and
the target fails when a check fails.

.. list-table:: Views
   :header-rows: 1
   :widths: 14 26 30 30

   * - view
     - file
     - content
     - checked with
   * - layout
     - ``baffin_jnd.gds``
     - GDS of the routed block
     - sign-off's DRC and LVS, which read the same final GDS of the flow
   * - abstract
     - ``baffin_jnd.lef``
     - outline, pins, the M9 supply straps, and obstructions on every layer
       outside the monitor square
     - ``scripts/check_abstract.tcl``, which fails on an obstruction or pin
       in the square and on a port without a pin on its interface's edge
   * - timing
     - ``baffin_jnd_slow.lib``, ``baffin_jnd_fast.lib``
     - Liberty timing models of the SS and FF corners
     - ``scripts/check_views.tcl``, which times each view in a one-instance
       top against flat timing of the netlist, parasitics and functional
       constraints
   * - netlist
     - ``baffin_jnd.v``
     - final netlist with scan chains and clock tree
     - ``scripts/check_views.tcl``, which reads it with both SDC views and
       times it flat, with the same slack at every interface as sign-off
   * - parasitics
     - ``baffin_jnd.spef``
     - parasitics of the routed block as the flow extracts them, with one
       set of RC rules for both corners
     - ``scripts/check_views.tcl``, as for the netlist
   * - constraints
     - ``baffin_jnd_func.sdc``, ``baffin_jnd_shift.sdc``
     - the block's constraints of both modes
     - ``scripts/check_views.tcl``, which reads both on the netlist in one
       session, as modes ``func`` and ``shift``, and fails on a warning
   * - power
     - ``baffin_jnd_power.txt``
     - power at full load, quarter load and idle, with the corner,
       parasitics and activity it rests on
     - ``scripts/view_power.tcl``, which takes the figures of
       ``make power-summary`` only when they were computed on the netlist
       and parasitics of these views after them

The SDC views are the block's own constraints. They find the block's
reference register with the SDC helper of the installed sign-off command, and
they propagate the clock only when ``::clock_tree_built`` is set to 1 before
they are read.

The abstract leaves the 24 x 24 um monitor square open on every layer. Each
layer is obstructed over the rest of the die, so the chip routes over the
block only in the square.


Timing views
------------

Each Liberty view was written in a session with its own corner alone. The
chip drives ``clk`` and every input with its own cells, whose delay must not
be in the views. Each data input was timed with the slew that
``BUFx4_ASAP7_75t_R`` gives it in sign-off, without the cell. The clock tree
was timed from that cell driving the block's ``clk`` net, as in flat timing,
and the cell's delay up to the tree's first buffer (23.4 ps at SS and 10.5 ps
at FF on the grade) was then taken out of every ``clk`` arc, so that the arcs
count from the ``clk`` pin. The views up to release 2.0 were timed from an
ideal ramp at ``clk`` instead, which OpenSTA delays and degrades along the
block's net, and their clock ran 4.3 to 4.7 ps late (run views-5). The views
still model ``clk`` as a lumped capacitance, into which the chip's cell is
about 1.8 ps (SS) and 0.7 ps (FF) slower than into the routed net, so for a
cell-driven clock the views read input setup that much better and input hold
that much worse than flat timing.

The port budgets count from the mean clock arrival at the block's registers,
which lies a fixed time after the edge at the ``clk`` pin. The check times the
outside registers of a one-instance top at the early and late arrival of the
block's reference register, as sign-off does.

.. list-table:: Clock arrival at the block's registers, layout of signoff-5, with BUFx4_ASAP7_75t_R driving clk
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - SS (ps)
     - FF (ps)
   * - mean arrival
     - 310.6
     - 181.2
   * - reference register, early
     - 287.9
     - 168.8
   * - reference register, late
     - 333.2
     - 193.7

Without derates the views agree with flat timing within 2 ps on every
interface, hold at the outputs aside (run views-6). OpenSTA writes the views without the
block's 5% derate for on-chip variation, and with the latest clock-to-output
arrival alone. A derate that the chip sets on the block's instance covers the
clock-to-output arcs for setup. It does not reach the setup and hold arcs of
the inputs, and hold at the outputs is read from the latest arrival, so these
read better in the views than in flat sign-off. The chip keeps the margins
below on paths to and from the block, or times those paths flat with the
netlist, parasitics and SDC views.

.. list-table:: Margins for the views, largest difference to flat sign-off in run views-6, rounded up
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - check
     - releases 1.0, 1.1, SS (ps)
     - releases 1.0, 1.1, FF (ps)
     - release 2.0.1, SS (ps)
     - release 2.0.1, FF (ps)
   * - setup at the inputs
     - 30
     - 18
     - 31
     - 19
   * - hold at the inputs
     - 24
     - 14
     - 21
     - 13
   * - hold at the outputs
     - 37
     - 21
     - 29
     - 15

Against the views of run views-2, which the chip may hold for release 1.0,
setup at the inputs needs 5 ps less and hold at the inputs 6 ps more at SS
(4 ps less and 5 ps more at FF), since the old views' late clock made input
setup read better and input hold worse.

The Liberty views time the functional mode only, with ``scan_en`` held at 0.
Shift mode is timed flat with the netlist, parasitics and shift SDC view.


Power view
----------

``baffin_jnd_power.txt`` gives the power of the full, quarter and idle loads
of the testbench, with standard cells, clock network and macros apart and the
ratios to full load. It is computed at the typical corner with the parasitics
of these views and the activity of a simulation of their netlist without
delays. Figures that rest on the typical-only SRAM views or leave glitch power
out are marked as estimates, which is every figure but the clock network's.

The macro views stay those of the ASAP7 kit (``fakeram_256x64`` and
``fakeram7_2048x39``). Their Liberty views are typical only, so timing
figures that rest on them carry a 10% derate and are estimates.


Clocking
========

The block has one clock, ``clk``, with a period of 941 ps in the functional
mode and 5 ns in the shift mode. The budgets count from the mean clock
arrival at the block's registers, not from the ``clk`` pin. The Liberty view
folds the block's insertion delay into its arcs, so the chip times the ports
from the ``clk`` pin like those of any other hard block. Skew between the
block's mean register arrival and a partner's registers comes out of that
partner's share of the budget. The block's own allowance for uncertainty is
28 ps for setup and 8 ps for hold.

.. list-table:: Corners
   :header-rows: 1
   :widths: 16 24 60

   * - corner
     - conditions
     - used for
   * - SS
     - 0.63 V, 100 C
     - setup sign-off at 941 ps, hold, slow Liberty view
   * - TT
     - 0.70 V, 25 C
     - hold, clock slew limit, power and IR drop
   * - FF
     - 0.77 V, 0 C
     - hold, fast Liberty view

One set of RC rules serves every corner. The SRAM macros have a typical view
only, which every corner uses with a 10% derate.

Hold inside the block has 3.0 ps of slack at FF after that allowance (run
signoff-5), on a scan hop between two leaves of the block's tree. Flat timing
of a whole chip can read such paths a few ps worse than the block alone, for
example through a different clock slew at ``clk``. The chip should time the
block flat at FF with the netlist, parasitics and SDC views before tape-out,
and should drive ``clk`` with a slew close to that of ``BUFx4_ASAP7_75t_R``
(26 ps at FF), for which the block was closed.


Scan test
=========

The block has 16 scan chains of 504 and 505 flops (8,068 in all), from ``scan_in[i]`` to
``scan_out[i]`` on the west edge, which shift at 200 MHz. While ``scan_en`` is
high every clock gate in the block passes the clock. Each scan flop has only
an inverting output, so a bit leaves a chain inverted once for every flop that
it passed.

``scan_en`` must change only in a cycle of the 5 ns shift clock, within
2.0 ns of the clock edge (counted, like every budget, from the mean clock
arrival at the block's registers), and must stay steady until the next edge.
The capture cycle after a shift, and the first shift cycle after a capture,
therefore run at 5 ns. Sign-off's shift mode times exactly this. In run
signoff-5 the enable tree reached the last scan flop and clock gate with
2.12 ns of setup slack at SS and 16.2 ps of hold slack at FF. A change of
``scan_en`` within a 941 ps cycle is not timed.


Reset
=====

``rst_n`` is active low and sampled on ``clk``, so the chip drives it from a
register in the clock domain of ``clk``. A reset sequence of the block alone
runs as follows.

#. Hold ``rst_n`` low for at least 5 cycles with ``clk`` running. The ready
   outputs fall one cycle after ``rst_n`` is sampled low, ``res_valid`` falls,
   and results not yet taken are lost.
#. Release ``rst_n``. The ready outputs rise after the count in the reset
   table of the interface document.
#. Send, on each input stream, the words of a picture from its header on. A
   configuration packet for the first picture goes on the current stream
   before its header.
#. Send zeros as the states of the first picture after reset.

The ports drop words until a header and then compare the picture numbers of
the three headers, so the sources need not stop at the same place. The
picture that was in flight at the reset produces no results. A source that
restarts with the reset must go back no further than the picture whose header
it last transferred.


Picture numbering
=================

The fabric counts pictures and puts the picture number modulo 4 in bits
[1:0] of the header of each input stream. The current, reference and state
streams of one picture carry the same number, that of the picture being
processed, although the reference and state streams hold data of the picture
before it. The block compares the numbers only after reset. At any other time
it takes the headers in order, so a source that skips or repeats a picture
puts the block out of step until the next reset. From releases 1.2 and 2.3
the streams start on the same picture after any number of resets, with
sources that go on or restart as section Reset allows (the interface
document, section Search and resynchronisation). Releases 1.1 and 2.0 to 2.2
need the limits given in that document's last section, and in release 1.0
streams two pictures apart never resynchronise.


State return path
=================

The result stream carries the updated filter state of each block in bits
[31:16]. The fabric packs these states, in raster order, into the next
picture's state stream, four to a word, block 4k+i in bits [16i+15:16i] of
word k of its block row. Every block row starts a new word, and the lanes
past the last block of a row are padding. The fabric holds one picture of
states between the two streams (64,800 bytes at 240 x 135 blocks).

The block takes a state word only a few block rows ahead of the search, so
``state_ready`` stays low for long stretches. The fabric must not let this
stall its result path. The block sends a picture's results before it needs
the next picture's states, so a fabric that stores the whole picture of
states cannot deadlock with the block.


Monitor keep-out
================

The 24 x 24 um square at the northeast corner of the block's die is left for
the process and temperature monitor. The block has no cells, routing or grid
in it on M1 to M9, and its abstract leaves the square open so that the chip
can place the monitor and route to it. No pin of the block lies on the edges
of the square. The east pins end below it and the north pins west of it.


Power grid
==========

The block's supply pins are its M9 straps, one VDD and one VSS strap in every
8 um, 1.0 um wide, running the height of the block. Under them M8 straps,
0.1 um wide, lie in every gap between two cell rails, and stacked vias carry
the supply down to the cell rails on M1 and M2. Over each macro, M7 straps
0.288 um wide, each net every 6 um, join the macro's M4 supply pins to the M8
straps. The chip feeds each net from a bump array of 40 um pitch with
16 um pads, VSS bumps offset by 20 um in both directions from VDD bumps, as
the specification, section Power grid, places them. Each pad feeds the M9
straps of its net beneath it, and sign-off analyses the static IR drop with
those points as the sources.

The block's limit is 2.5% per rail at full load, at the typical corner.
Sign-off reads 2.14% (15.0 mV) on the routed block of run signoff-5, an
estimate on the typical-only SRAM views; the early IR run on the placed block
of run early-ir-1, with the earlier macro connection, gave 1.20% on VDD and
1.25% on VSS. The drop in the chip's grid and package adds to it, so the chip's
share must leave the sum within the chip's own budget.


Release 1.1
===========

Release 1.1 is commit ecb2790 (tag ``v1.1``), signed off in runs eco-1,
signoff-8 and release-2. It changes the picture synchroniser alone, as a
functional ECO on the release 1.0 layout (commit 04c8835, tag ``v1.0``). The ports, pins, outline, clock tree, scan chains and
every other cell stay where release 1.0 put them. Two things change at the
ports.

* After a reset, streams whose picture numbers are two apart now
  resynchronise, within four compares, by the rule of the interface
  document, section Search and resynchronisation. In release 1.0 the ports
  dropped their headers for ever.
* While the block runs, ``cur_ready`` stays low on a header until the
  reference and state ports have taken the header of the picture before it,
  so the current source can be one picture ahead of the other two, where
  release 1.0 let it be three ahead. With pictures of three or more blocks
  this never holds the current source back, and the block still takes 512
  cycles a block.

The ECO is built with ``make eco`` from the release 1.0 database that ``make
final`` builds, and its results go to ``build/eco/flow/results``. ``make
signoff`` signs off release 1.0 and then release 1.1, each with the
project's own checks, and ``make eco-views`` writes the hand-off views of
release 1.1 to ``build/views_eco/``. The release 1.0 build is unchanged, so
``make final`` and ``make views`` still give the release 1.0 database and
views. The README names the commit and runs of each release and their
figures. The release 1.1 views must be used with release 1.1, because the
detailed router moved wires of 172 nets around the patch, 61 of them clock
nets, and the worst setup path of the block (the current slice's valid
register to the current buffer) keeps 66.7 ps at SS where release 1.0 kept
72.6 ps.


Release 2.0, the 1.2 GHz grade
==============================

Release 2.0 is a second speed grade of the block, for 2160p72: release 1.1's
function, ports and throughput (512 cycles a block) at 1.2 GHz, a period of
833 ps at SS (0.63 V, 100 C). It is built from ``fast/``, a folder of patches
to release 1.1's sources, constraints, flow settings and checks of its own, and
is signed off by ``signoff/baffin_jnd_fast.toml``. Release 2.0 is commit
c51da5d (tag ``v2.0``). Run signoff-9 ran ``make`` in a clean clone of
2d3f1cd with an empty home folder, which built the three layouts, signed each
off with its own checks and wrote the views of each. c51da5d changes only the
flow variant that ``make fast-views`` reads (signoff-9 wrote the grade's
abstract and Liberty views from the database before the timing ECO). In the
same clone at c51da5d, run views-4 wrote the grade's views again and run
release-3 ran ``signoff run signoff/baffin_jnd_fast.toml --release``, which
ended in SIGNOFF PASS. Figures below come from those runs and are the same as
those of run fast-signoff-3, which recorded them in ``runs/signoff.csv``. The
runs are recorded in ``runs/release-3.rst``.

What stays as in release 1.1:

* The outline (139.27 x 207.90 um), every signal pin with its layer, edge,
  place and order, and the 24 x 24 um monitor keep-out at the northeast
  corner. Sign-off compares them with release 1.1's final database and finds
  no change.
* Every port's behaviour, cycle for cycle: the grade's two RTL patches make
  the picture number compare a cycle early and register the search range
  mask, with no new slice entry and no new latency, and the first ready
  comes on the same cycle after reset. The twelve bench runs of release 1.1
  pass on the grade's RTL and netlists, and two formal proofs show each
  changed group of modules equal to release 1.1 at its ports in every cycle
  after reset.
* The chip's port budgets of section Ports and budgets, and the external
  delays that the block was closed with. The block's own share of each port
  path is therefore 108 ps shorter than at 941 ps (specification, section
  1.2 GHz grade). The shift mode stays at 5 ns with its 2.0 ns budget.

What changes for the chip:

.. list-table:: Release 2.0 against release 1.1
   :header-rows: 1
   :widths: 34 33 33

   * - item
     - release 2.0
     - release 1.1
   * - clock period at SS
     - 833 ps
     - 941 ps
   * - setup / hold slack at SS
     - +28.7 / +11.9 ps
     - +66.7 / +10.8 ps
   * - hold slack at TT / FF
     - +9.2 / +2.5 ps
     - +7.7 / +3.5 ps
   * - clock slew at TT (limit 60 ps)
     - 58.5 ps
     - 34.5 ps
   * - full-load power (estimate)
     - 59.8 mW, 27.6 mW in the macros
     - 52.9 mW, 24.6 mW in the macros
   * - idle and quarter-load power, of full-load standard-cell power
     - 9.5% and 30.8% of 32.69 mW
     - 9.0% and 30.4% of 28.74 mW
   * - static IR drop at TT (estimate)
     - 0.92%
     - 2.14%
   * - supply straps on M9 (the block's supply pins)
     - 0.48 um wide, three of each net every 8 um, nets alternating every
       1.333 um
     - 1.0 um wide, one of each net every 8 um
   * - scan chains
     - 16 chains of 505 and 506 flops (8,090)
     - 16 chains of 504 and 505 flops (8,068)
   * - placed cells
     - 49,306 and 9 macros
     - 48,577 and 9 macros

The M9 straps of the release lie at the same places in the grade's grid, so
every feed point of section Power grid still lands on a strap of its own net,
but the grade's abstract has 51 VDD and 51 VSS strips of 0.48 um (three of
each net in every 8 um) where the release has 17 and 16 of 1.0 um. The chip's test program takes the grade's
chain lengths, since the chains were stitched again on the grade's placement.
The grade's clock slew (58.5 of 60 ps) and hold at FF (+2.5 ps) leave little
margin: the chip should drive ``clk`` as section Clocking asks and time the
grade flat at FF with its netlist, parasitics and SDC views.

Release 2.0's Liberty views missed the view check by 0.4 ps (run views-4)
and are replaced by those of release 2.0.1 (below).

``make fast-signoff`` lays the grade out through its timing ECO stage
(``make fast-eco``, which repaired -4.58 ps on the routed block with 52 Vt
swaps and no routing change) and signs it off with the own checks, and
``make fast-views`` writes and checks its views in ``build/views_fast/``, as
section Hand-off views describes for the release, one corner a session. The
releases still build: ``make signoff`` builds release 1.0 with the stage
checksums of run signoff-5, then release 1.1 with the databases of run eco-1,
then the grade, and ``make views`` and ``make eco-views`` give the release
1.0 and 1.1 views. The views of one grade must not be mixed with the layout of
another.


Release 2.0.1, the grade's views
================================

Release 2.0.1 is the current hand-off of the 1.2 GHz grade. Its layout is
release 2.0's, the databases of run signoff-9, and only its Liberty views are
new. Every ``clk`` arc of them counts from the ``clk`` pin with the tree timed
from a cell, as section Timing views describes. Release 2.0's views were timed
from an ideal ramp at ``clk``, which made their clock 4.66 ps (SS) and
4.30 ps (FF) later than flat timing has it, so their input setup arcs were
optimistic and their input hold and output setup arcs pessimistic by as much
(run views-5). The abstract, the power view, the netlist, parasitics, GDS and
SDC views are unchanged, and the views of releases 1.0 and 1.1 were written
again with the same change from their own unchanged databases (run views-6).

.. list-table:: Difference of the slow and fast Liberty views to flat timing, the grade, ps
   :header-rows: 1
   :widths: 34 22 22 22

   * - check
     - without derates, release 2.0
     - without derates, release 2.0.1
     - with derates, release 2.0.1
   * - setup at the inputs, SS / FF
     - +6.5 / +5.0
     - +1.8 / +0.7
     - +30.2 / +18.1
   * - hold at the inputs, SS / FF
     - -5.5 / -4.7
     - -0.6 / -0.2
     - +20.2 / +12.2
   * - setup at the outputs, SS / FF
     - -5.3 / -4.5
     - -0.5 / +0.2
     - -0.5 / +0.2
   * - hold at the outputs, SS / FF
     - +35.0 / +20.3
     - +30.1 / +15.8
     - +28.6 / +15.0

A positive figure reads better in the view. For the grade the chip keeps the
margins of section Timing views for release 2.0.1: 31 and 19 ps for setup at
the inputs at SS and FF, where release 2.0 asked 23 ps at FF, and 21 and 13 ps
for hold at the inputs, where release 2.0 asked 18 and 9 ps. Release 2.0.1 is
commit 0d4eb96 (tag ``v2.0.1``), signed off again with ``--release`` in run
release-4, and the runs are recorded in ``runs/views-5.rst``.


Release 2.1, power recovery of the grade
========================================

Release 2.1 is withdrawn from integration and replaced by release 2.2 (section
Release 2.2, engine clock gates of the grade).

Release 2.1 is the 1.2 GHz grade with less power: release 2.0's function,
ports, throughput, outline, pins, pin order and monitor keep-out at 833 ps,
signed off by ``signoff/baffin_jnd_fast_lp.toml`` against release 2.0's final
database for pins, pin order and outline. Each group of four SAD engines
shares one operand stage and one clock gate, and the sequencer's block
registers have a gate of their own (specification, section Power recovery of
the 1.2 GHz grade). It is built by ``make lp-eco`` and signed off by ``make
lp-signoff``, and ``make lp-views`` writes and checks its views in
``build/views_fast_lp/``. Release 2.1 is commit c00049f (tag ``v2.1``): in
run signoff-11, ``make signoff`` in a clean clone of that commit built and
signed off all four releases, releases 1.0, 1.1 and 2.0 with the checksums of
runs signoff-5, eco-1 and signoff-9 and release 2.1 with the databases of run
lp-signoff-2, and ``signoff run signoff/baffin_jnd_fast_lp.toml --release``
ended in SIGNOFF PASS there (run release-5). The figures below come from run
lp-signoff-2 and its record run in a clean clone at fce189c, which signoff-11
gave again to within 0.1%.

.. list-table:: Release 2.1 against release 2.0 for the chip
   :header-rows: 1
   :widths: 34 33 33

   * - item
     - release 2.1
     - release 2.0
   * - full-load power (estimate)
     - 54.0 mW, 26.74 mW of it in standard cells by the power summary
     - 59.8 mW, 32.69 mW
   * - quarter load and idle, standard cells (power view)
     - 8.46 mW and 2.94 mW
     - 10.05 mW and 3.11 mW
   * - setup / hold slack at SS
     - +7.4 / +20.1 ps
     - +28.7 / +11.9 ps
   * - hold slack at TT / FF
     - +14.0 / +6.6 ps
     - +9.2 / +2.5 ps
   * - clock slew at TT
     - 34.3 ps
     - 58.5 ps
   * - static IR drop at TT (estimate)
     - 0.75%
     - 0.92%
   * - scan chains
     - 16 chains of 410 and 411 flops (6,567)
     - 16 chains of 505 and 506 flops (8,090)
   * - placed cells
     - 48,021 and 9 macros
     - 49,306 and 9 macros

The supply straps and the abstract's supply pins are release 2.0's. The chip's
test program takes release 2.1's chain lengths. The views were written and
checked as for release 2.0.1 (run lp-signoff-2, ``make lp-views``, and again
byte for byte in run views-7 on the layout of signoff-11): without
derates they agree with flat timing within 1.2 ps on every interface, hold at
the outputs aside. With derates the largest differences give these margins,
rounded up: 32 and 18 ps for setup at the inputs (SS, FF), 24 and 15 ps for
hold at the inputs, 29 and 15 ps for hold at the outputs. Setup at SS inside
the block keeps +7.4 ps where release 2.0 kept +28.7 ps, and the port
registers' clock offset is 39.7 ps of the 41.7 ps allowed.


Release 2.2, engine clock gates of the grade
============================================

Release 2.2 replaces release 2.1, which is withdrawn from integration: release
2.1 clocks the difference, adder-tree and accumulator registers of each group
of four SAD engines from one gate and so misses the requirement that each
engine has its own clock gates. Release 2.2 gives each engine its own gate
beside its group's stage gate and keeps release 2.1's function, ports, pin
order, outline and monitor keep-out at 833 ps, signed off by
``signoff/baffin_jnd_fast_gates.toml`` against release 2.1's final database
for pins, pin order and outline (specification, section Engine clock gates of
the power-recovered grade). It is built by ``make gates-eco``, signed off by
``make gates-signoff``, and ``make gates-views`` writes and checks its views in
``build/views_fast_gates/``. It is signed off in the workspace (run
gates-signoff-1, commit ddc2187) and has no tag yet.

For the chip nothing changes at the pins. The views are new and must replace
release 2.1's, since the tree, the hold buffers and the port registers' clock
arrivals differ.

.. list-table:: Release 2.2 against release 2.1 for the chip
   :header-rows: 1
   :widths: 34 33 33

   * - item
     - release 2.2
     - release 2.1
   * - full-load power (estimate)
     - 53.5 mW, 26.28 mW of it in standard cells by the power summary
     - 54.0 mW, 26.74 mW
   * - setup / hold slack at SS
     - +8.9 / +33.3 ps
     - +7.4 / +20.1 ps
   * - hold slack at TT / FF
     - +19.3 / +9.0 ps
     - +14.0 / +6.6 ps
   * - clock slew at TT
     - 39.5 ps
     - 34.3 ps
   * - port registers' offset, functional mode at SS
     - 19.2 ps
     - 23.9 ps
   * - static IR drop at TT (estimate)
     - 0.76%
     - 0.75%
   * - scan chains
     - 16 chains of 410 and 411 flops (6,567)
     - 16 chains of 410 and 411 flops
   * - placed cells
     - 48,024 and 9 macros
     - 48,021 and 9 macros

The views passed the project's checks (run gates-signoff-1): every interface
within 6.0 ps of flat timing without derates, and the abstract's 307 pins and
keep-out. The chip's test program must take release 2.2's chains from its netlist,
since they are stitched again on the new placement.

Releases 1.2 and 2.3, held headers
==================================

Releases 1.2 and 2.3 are releases 1.1 and 2.2 with a picture synchroniser
that brings the three streams to the same picture after any number of resets
(specification, section Picture synchroniser with held headers). Release 1.2
is laid out again with release 1.0's flow at 941 ps, and release 2.3 with
release 2.2's at 833 ps, each in the outline and with the pins and pin order
of the release that it replaces (``signoff/baffin_jnd_resync.toml`` and
``signoff/baffin_jnd_fast_resync.toml``). Release 1.2's targets carry the
prefix ``resync-`` and release 2.3's ``grade-resync-`` (``make resync-final``,
``make grade-resync-eco``, and ``-signoff``, ``-views`` as for the other
releases).

For the chip the pins stay, and three things change at the input ports.

* Each input port takes at most one word in every two cycles, against two in
  three before. The sources have ample margin, since the reference stream, the
  busiest, needs at most 117 words in the 512 cycles of a block.
* A source must raise valid without waiting for ready and must keep the word
  until it is taken, as AXI4-Stream sources do. A header is held at the port,
  with ready low, until the block needs it.
* A source that is reset with the block must hold valid low while
  ``rst_n`` is low, and must restart at the picture whose header it last
  transferred, or at the next one. There is no longer any limit on resets
  before the first picture after a reset starts.

One behaviour that is outside the interface also changes. A current header
whose number is two ahead of the reference and state numbers at a compare is
now read as the current stream two pictures ahead, which a restart can give,
and is kept. Releases 1.1 and 2.2 drop all three headers at the first such
compare. A source that sends one wrong picture number (not handled by either)
therefore leaves the streams two pictures apart until the next reset in
releases 1.2 and 2.3.

The views are new and must replace those of releases 1.1 and 2.2; ``make
resync-views`` and ``make grade-resync-views`` write them into
``build/views_resync/`` and ``build/views_fast_resync/`` and pass their checks
(run held-signoff-1). Both releases end in SIGNOFF PASS with their own checks
in the workspace (run held-signoff-1) and are not yet released. For the
chip's power budget, release 1.2's full-load standard-cell power at TT is
29.6 mW against release 1.1's 28.7 mW, and release 2.3's 26.7 mW against
release 2.2's 26.3 mW; the README gives the other figures.

Open items
==========

* The sign-off figures (timing, power of the three loads, IR drop, cell
  counts and shares) are given in the README, each with the run that produced
  it, and the README says whether the block is signed off and what is still
  open.
* The power and IR figures, and the timing of paths through the macros, rest
  on the kit's typical-only SRAM views and are estimates.
* Hold inside the block keeps 3.0 ps at FF (section Clocking), and the
  Liberty views carry no derate of their own, so the chip keeps the margins of
  section Timing views or times the block's interfaces flat.
* A change of ``scan_en`` within a 941 ps cycle is not timed (section Scan
  test).
* In releases 1.1 and 2.0 to 2.2 a second reset before the picture after a
  reset has started, or a source that restarts while another port holds a
  later header, can leave the streams four pictures apart (the interface
  document, section Releases 1.1 and 2.0 to 2.2). With those releases the
  chip must wait for the first result after a reset before it resets the
  block again, and restart every source at the same picture. Releases 1.2
  and 2.3 remove both limits.


RTL freeze
==========

The RTL is frozen at commit 81b984b, which ties off the zero fields of the
result word. Commit 16edff8 added assertions alone, which synthesis drops. A
later change to the RTL needs a reason from a sign-off report, a review
finding or a failing test, and is named with that reason in its commit
message.
