========================
Baffin-JND specification
========================

Baffin-JND computes a just-noticeable-difference (JND) scale for every 8x8
block of luma in a picture decimated 2:1 in each direction. A full search finds
the block's motion vector and minimum SAD in the previous picture. The vector
sets a sensitivity and selects the filter state of the block that it points
into, and a one-pole recursive filter of the minimum SAD, scaled by that
sensitivity, gives a 12-bit JND scale. A broadcast encoder's preanalysis chip
carries two of these blocks, one for each 2160p60 channel.

The block is hardened flat in ASAP7 with OpenROAD-flow-scripts, at a clock
period of 941 ps (SS, 0.63 V, 100 C). It contains about 50,000 placed cells
and nine SRAM macros. The ports, the stream formats and the arithmetic, bit
for bit, are specified in the interface document.


Function
========

Data flow
---------

Four valid/ready streams of 64-bit words connect the block to the chip. The
current stream carries the eight pixel rows of each block in raster order,
with configuration packets between pictures. The reference stream carries the
previous picture in vertical strips, each one column word (eight pixels) wide
and as tall as the rows that the search of a block reaches. The state stream
carries the filter states that the block produced for the previous picture,
and the result stream returns one word per block with the JND scale, the
updated state, the vector and the minimum SAD. The memory fabric of the chip
returns the updated states as the next picture's state stream.

Inside the block, the current rows wait in the current buffer and the strips
are written into an eight-bank window. The search sequencer reads the window
for 512 cycles per block, the aligner cuts one reference segment per cycle,
and sixteen SAD engines compare it with the broadcast current row. The minimum
select keeps the best candidate. The back end then computes the sensitivity,
reads the filter state from the state store, updates it in the masking filter
and puts the result in the result queue.

.. list-table:: Units
   :header-rows: 1
   :widths: 24 52 12 12

   * - module
     - function
     - clock gate
     - cells
   * - ``jnd_stream_slice`` (x4)
     - registered valid/ready slice (two-entry skid buffer) at each stream
     - own
     - 2,136
   * - ``jnd_reset_tree``
     - input register and three-stage reset tree
     - none
     - 23
   * - ``jnd_picture_sync``
     - header handling and resynchronisation after reset
     - none
     - 102
   * - ``jnd_config``
     - configuration decoder, geometry, ranges, eye-tracking term, both tables
     - own
     - 804
   * - ``jnd_current_buffer``
     - two 8x64 block buffers and row select
     - one per half
     - 5,522
   * - ``jnd_window_writer``
     - window slot of each reference word, write requests
     - own
     - 1,335
   * - ``jnd_search_sequencer``
     - block start rule, read schedule, candidate order
     - none
     - 1,133
   * - ``jnd_bank_port`` (x8)
     - registered requests, grant and address select of one bank
     - none
     - 591
   * - ``jnd_sram_256x64`` (x8)
     - wrapper of ``fakeram_256x64``
     - own
     -
   * - ``jnd_aligner``
     - lane select from the banks, 23-pixel cut, column clamp
     - own
     - 1,813
   * - ``jnd_distribution``
     - segment and current-row registers, one copy per group of four engines
     - one per group
     - 2,733
   * - ``jnd_sad_engine`` (x16)
     - operand registers, eight absolute differences, adder tree, accumulator
     - own
     - 22,992
   * - ``jnd_min_select``
     - compare tree over the engines, running minimum
     - own
     - 3,062
   * - ``jnd_search``
     - wrapper of the search units above
     -
     -
   * - ``jnd_sensitivity``
     - speed and the piecewise-linear sensitivity table
     - own
     - 1,063
   * - ``jnd_state_store``
     - state-word unpacking, writes and reads of the state macro
     - own
     - 707
   * - ``jnd_sram_2048x39``
     - wrapper of ``fakeram7_2048x39``
     - own
     -
   * - ``jnd_masking_filter``
     - coefficient lookup, recursive filter, JND scale
     - own
     - 2,168
   * - ``jnd_result_queue``
     - four-entry result queue and result packing
     - own
     - 756
   * - ``jnd_clock_gate`` (x56)
     - wrapper of the ASAP7 integrated clock gate
     -
     - 56

The cell counts are those of the first synthesis, each unit without its clock
gates, which the last row counts. With 18 cells in the top module they make
47,014 standard cells of 6,224 um\ :sup:`2`, besides the nine macros. Scan
replaces flops and adds none. Global placement removes 3,794 buffers of the
synthesis, and the placed block holds 50,442 instances: the macros, 5,859 tap
and end cells and 44,574 logic cells. The clock tree, the hold buffers and
the repair after the tree add about 4,000 more, so the routed block holds
48,539 placed cells, tap cells and 2,315 hold buffers included (run
signoff-5).

The top module ``baffin_jnd`` has the parameter ``NUM_ENGINES``, which is 16,
the lowest value of the accepted range of 16 to 20. An engine is about 1,440
cells, so every further engine moves the block about 3% further from its
planned size. Sixteen engines make exactly two groups per search row of 32
candidates, and the read schedule and the minimum select are built for that.
More engines would make groups that cross into the next search row and need a
second segment in the same cycle, so that change to the window and aligner
needs a review of the plan first.

Search
------

The search compares the block with every displacement (dx, dy), both from
-16 to +15, and keeps the one of least SAD. The candidates are taken in
raster order (dy outer, dx inner) in 64 groups of 16. Group g has
dy = floor(g/2) - 16, and engine e of the group has dx = -16 + 16 (g mod 2) + e.
A group takes eight cycles, one row of the block per cycle, so the 1,024
candidates take 512 cycles. Every engine sees the same current row and the
same reference segment in a cycle. Candidates outside the configured ranges
are computed but not compared.

The minimum select takes the lowest engine index among equal SADs of a group
and replaces its running minimum only when the group's minimum is strictly
less. Ties therefore go to the first candidate in raster order. Reference
pixels outside the picture are replaced by the nearest edge pixel. Rows are
clamped in the read address and columns in the aligner.

The full search with a SAD cost over the same displacement range, and the
array of absolute-difference operators followed by an adder tree and a
minimum compare, follow the motion estimation datapath of the paper
"Retinex preprocessing and block-matching motion estimation ASIP"
(section 4.2, Pipelined architecture). Baffin-JND widens that array to 128
differences per cycle.

Window
------

Block (bx, by) reads column words bx-2 to bx+2 and picture rows 8by-16 to
8by+22, clamped to the picture. Eight single-port banks of 256 words of 64
bits hold a window of 64 picture rows by 32 column words (256 pixels) of the
previous picture. The window writer places picture row y and column word c of
running block row r as follows (W is the picture width in blocks).

.. list-table:: Window placement
   :header-rows: 1
   :widths: 30 70

   * - quantity
     - value
   * - window row
     - y mod 64
   * - window column
     - (base(r) + c) mod 32
   * - column base
     - base(r+1) = (base(r) + W + 2) mod 32, and 0 after reset
   * - bank
     - (window column + window row) mod 8
   * - bank address
     - 4 x window row + floor(window column / 8)

The skew spreads a strip (one column word over up to 39 rows) over all eight
banks, and the three words of one search read (column words c to c+2 of one
row) lie in three different banks. Within a group each bank is read in three
consecutive cycles of the eight, and a run can continue into the next group,
so a write that waits for a bank is served within 5 cycles. At the top and
bottom block rows the clamped reads repeat one picture row. One bank can then
be read in every cycle for up to 175 cycles (at block row 0, rows clamp to 0
for dy from -16 to -7 and for most rows of dy = -6). The strips for the next
block still finish by cycle 285 of 512 at the latest.

A write never reaches a slot that a started block still reads. While a block
searches, the writer fills the strip of the next block, so at a block-row
change 47 picture rows are in use (8by-16 to 8by+30), which fits in 64. At
most 10 of the 32 window columns are in use (five read, three written and two
skipped). The two skipped columns after the last word of a block row keep the
first strips of the next row out of the columns that the last block of the
row still reads, whatever the width. The base carries on across pictures for
the same reason. A fixed base per row made some widths wait up to 117 cycles
at every row change (the design review, DR-7).

The writer derives each word's slot from its own counters and the strip order
of the reference stream. It runs at most one block ahead of the search. It
stops after the last word of a picture, and takes the next picture's header
only after the current stream has taken the header of that picture, so a
configuration packet between the pictures is applied before the writer uses
the geometry. A search read has priority over a write on the same bank. Each
bank port holds registered read and write requests, and the grant and address
select settle in one cycle from them.

Aligner
-------

The aligner takes the three words of a row from their banks, puts them in
column order and cuts a segment of 23 pixels (the 24 pixels less the last).
Even groups read column words bx-2 to bx, and odd groups bx to bx+2, because
blocks start on multiples of eight pixels. Pixels left of column 0 or right of
column 8W-1 are replaced by the edge pixel. Engine e uses pixels e to e+7 of
the segment.

SAD array
---------

The sixteen engines receive the current row and the reference segment through
the distribution registers, one copy for each group of four engines. Each
engine has its own operand registers, eight absolute differences, an adder
tree and a 14-bit accumulator. The largest SAD, 64 x 255 = 16,320, fits in 14
bits. The SAD of a group goes to the minimum select on the group's eighth
row.

Sensitivity
-----------

The speed of a block is the larger vector component plus half the smaller,
less the configured eye-tracking term, and never below zero. A 16-segment
piecewise-linear table maps it to a 10-bit sensitivity (256 stands for 1.0).
Each segment covers two speeds, and odd speeds take the point halfway along
the segment. With the full range the speed never exceeds 24, so the last three
knots take no effect, and they are kept so that the table covers speeds up to
31. The table is a piecewise-linear operator of the kind described in the
paper named above (section 4.1, ASIP design approach and definition of
processing operators and machine arithmetic), held in registers and
interpolated without a multiplier.

Masking filter
--------------

The filter reads the state of the block that contains the centre of the
displaced block, clamped to the picture. It takes a coefficient from a
16-entry piecewise-constant table indexed by the minimum SAD in steps of 1,024,
moves the state toward four times the minimum SAD by that fraction, and
multiplies the new state by the sensitivity to give the JND scale. The filter
runs once per block and has hundreds of cycles to spare, so it uses as many
stages as timing needs (the 16 x 10 multiply takes two).

State store
-----------

The state macro (2,048 x 39 bits) holds eight block rows of states. Block rows
are counted in a running count that carries on across pictures (12 bits,
compared modulo 4,096), so the first row of a picture follows the last row of
the one before. The state of running block row r and column c is at address
256 x (r mod 8) + c, in bits 15:0, with bits 38:16 written as zero.

The state port unpacks each word into up to four writes and drops the padding
lanes of a row's last word. It accepts a word of running block row r only when
r <= b + 5, where b is the running block row of the oldest block that has not
yet read its state (a block not yet started counts). The store then holds rows
b-2 to b+5, and a vector can reach rows by-2 to by+2 only, so a write never
overwrites a state that a pending read needs. A filter read has priority over
a state write. Like the window writer, the port stops after the last word of a
picture and takes the next header only after the current stream has taken the
header of that picture.

Result queue
------------

The result queue holds four results. A slot is reserved when a block starts,
so a block starts only while the queued results plus the blocks in flight are
fewer than four. No result is lost or repeated however long ``res_ready``
stays low.

Block start
-----------

The search sequencer starts block (bx, by) when all of these hold:

* its eight current rows are in the current buffer,
* all its strips are written,
* the state rows min(by+2, H-1) and below of this picture are in the store,
* the queued results plus the blocks in flight are fewer than four.

Once started, the block's 512 reads go out back to back, and the first read of
the next block follows the last read of this one. The search pipeline never
stalls.

Configuration
-------------

Configuration packets arrive on the current stream, marked by ``cur_type``.
They set the picture size in blocks (up to 256 x 256), the horizontal and
vertical search ranges, the eye-tracking term, the coefficient table and the
sensitivity table. A configuration word is accepted only when no block is in
flight, so ``cur_ready`` stays low until the last block ahead of it has put its
result in the queue. Packets belong between pictures. The interface document
gives the packet, its defaults and the outcome of a packet inside a picture.


Pipeline
========

The reference path runs from the bank address register to the engine operand
register in four cycles. The requirements allow five, and the fifth is kept
for a bank read register in case placed timing of edge 2 needs it.

.. list-table:: Reference path
   :header-rows: 1
   :widths: 10 40 50

   * - edge
     - register
     - work before the edge
   * - 0
     - read and write request registers in each ``jnd_bank_port``
     -
   * - 1
     - macro input latch
     - grant, address select, wire to the macro, 55 ps setup
   * - 2
     - segment register in ``jnd_aligner``
     - macro clock to output (218 ps, 240 ps with the 10% derate), lane
       select, column clamp
   * - 3
     - group register in ``jnd_distribution``
     - wire to the four groups
   * - 4
     - engine operand register
     - wire to the four engines of a group

The current row follows the same distribution from the current buffer with
the same latency, so both operands meet in the engine. The engine adds its
eight differences and accumulates in one or two further stages, as placed
timing decides. A valid bit travels with the data, and idle operand registers
hold their values. Each stage is sized for about 12 to 14 simple gate levels
at SS, which allows a 14-bit add in one stage.


Throughput
==========

A block has 1,024 candidates of 64 pixels, or 65,536 absolute differences.
Sixteen engines of eight differences make 128 per cycle, so a block takes
65,536 / 128 = 512 cycles (8,192 / ``NUM_ENGINES`` in general).

A 2160p60 channel decimated 2:1 is 1920 x 1080 pixels, or 240 x 135 = 32,400
blocks per picture and 1,944,000 blocks per second. The clock runs at
1 / 941 ps = 1.0627 GHz, which gives 546.7 cycles per block, so 2160p60 needs
one block every 547 cycles. At 512 cycles the margin is 34.7 cycles per block
(6.3%), or 1.12 million cycles per picture.

At a picture change the state store takes the first three block rows of the
next picture before its first block can start. At 240 blocks that is 180
words and 720 writes of the state macro, about 700 cycles per picture or 0.02
cycles per block, well inside the margin. The sustained figure is therefore
measured inside one picture. The streams need far less than one word per
cycle (per block, 8 current words, on average at most 39 reference words, a
quarter of a state word and one result).


Memories
========

.. list-table:: Macros
   :header-rows: 1
   :widths: 18 26 12 10 34

   * - memory
     - macro
     - size (um)
     - count
     - contents
   * - window bank
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - 8
     - 64 rows by 256 pixels of the previous picture, skewed
   * - state store
     - ``fakeram7_2048x39``
     - 20.33 x 166.6
     - 1
     - eight block rows of filter states

Both macros are single-port, and read data is valid in the cycle after the
read. Each macro has its own clock gate, enabled by its registered request.
Their Liberty views charge 1.345 pJ on each clock edge, which is 2.86 mW for a
macro clocked freely at 1.0627 GHz and about 26 mW for all nine. With the gate
a bank is clocked only in the 3 of 8 cycles in which it is read and for its
few writes. The Liberty views are typical only, so timing applies a 10% derate
to them, and figures that rest on them are estimates. The pins lie on one long
edge on M4, need 50 ps of hold and face their logic.

The paper named above (section 4.3, Memory organization and by-passes) weighs
frame memories against throughput and pipelines at pixel level rather than at
frame level. Baffin-JND holds no whole picture. It keeps only the 64 rows that
the search needs, which the reference stream delivers strip by strip.


Clocking and clock gating
=========================

The block has one clock, ``clk``, and no crossings. Its period is 941 ps in
the functional mode (``scan_en`` = 0) and 5 ns in the shift mode
(``scan_en`` = 1). The setup uncertainty is 28 ps and the hold uncertainty
8 ps.

The tree starts at the ``clk`` pin in the middle of the west edge and runs a
trunk to the centre of the core. Clock gates sit near their groups, each
driving its own subtree. The nets above the leaf buffers route on M4 to M7;
a leaf net routes on the signal layers, so each leaf buffer stands beside its
registers (within 15 um of their box). Leaf buffers of the window writer's
tree left 40 to 75 um away gave 79 ps of clock slew at TT, against the limit of
60 ps (run signoff-2).

The first synthesis has 56 clock gates, 9 beside the macros and 47 in the
logic. A unit whose register groups load at different times splits its gate
into one per group (one per configuration word, for example), which adds gates
and changes none of the rules below.

Where more than one stage sits behind a gate, the enable comes from a flop of
its own, set one cycle early from the OR of the valid bits of the stage that
will next occupy the first register behind the gate and of every later stage
behind it. The gate then stays open until the last row has left the
accumulator, and no stall signal fans out to the engines (the design review,
DR-1). A gate in front of a single register can take that register's load
condition as its enable. Callers OR their local reset into the
enable so that every gate passes the clock in reset. Every gate has its test
enable on ``scan_en`` and passes the clock in the shift mode. At least 90% of
the flops are behind gates.

Each macro's clock gate sits beside its macro and is tapped from the register
clock tree at a point about 50 ps earlier than the flops that drive the macro.
That leaves fewer hold buffers on the macro inputs and more time for the macro
outputs. Registers on port paths stay within the sign-off bound of the mean
clock arrival, against which the port budgets are counted.


Reset
=====

``rst_n`` is active low and synchronous. It is registered at the west edge
and distributed by a replicated register tree of three stages. Reset acts on
control state only. Datapath registers have no reset and are never read before
they are written. ASAP7 scan flops have no asynchronous reset, which is why
the reset is synchronous.

The port slices take their reset from the first stage of the tree. Every ready
output is low while the tree is in reset and rises only after the third stage
has released, so no port accepts a transfer while the logic behind it is in
reset. ``res_valid`` is low during reset. The number of cycles from ``rst_n``
sampled high to the ready outputs high is given in the table in the interface
document. The minimum low width of ``rst_n`` is the tree depth plus two, 5
cycles.

Reset discards the blocks in flight, the results not yet transferred, the
window and state contents and the current buffer, and returns the
configuration to its defaults. Every clock gate passes the clock while its
local reset is asserted, so the control flops behind gates are reset too (the
design review, DR-4). After reset each input port searches for a picture
header, and the three streams are brought back to the same picture by the
picture numbers in their headers. The interface document gives the rules.


Scan
====

Every flop is scanned. The floorplan step removes the 86 flops of the
synthesis that drive nothing, and a flow script then replaces the other 8,068
with SDFH flops of the same drive and threshold voltage. After global
placement a second script stitches them into 16 chains of 504 and 505 flops.
The flops are sorted south to north and cut into one band for each chain, and
a chain runs east through the lower half of its band and back west through
the upper half, from ``scan_in`` to ``scan_out`` on the west edge. Once the
clock tree is built, each chain is stitched again with the same flops, so that
the flops on one leaf net of the tree follow one another, in the order in which
the chain first met their leaf. A hop between two flops of one leaf has almost
no skew, so it needs no hold buffer, and only the hops between leaves keep the
skew of the tree. SDFH has
only a QN output, so each flop inverts the data that it passes on. The
project's shift simulation expects a bit to come out inverted once for every
flop that it crossed. The RTL carries ``scan_in`` and ``scan_out`` as ports
(``scan_in`` unread, ``scan_out`` tied low), and the flow makes the
connections.

``scan_en`` changes only between shift and capture, in cycles of the 5 ns
shift clock. Sign-off's functional mode holds it at 0 by case analysis. Its
shift mode leaves it free and times it as a data input with the shift mode's
port budget of 2.0 ns, so the shift mode covers the shift paths, the change of
``scan_en`` at every scan flop and clock gate, and the capture cycle at 5 ns.
The flow also frees ``scan_en``, so that the scan paths get hold repair, and
gives its paths two cycles of 941 ps, so that repair does not build the enable
tree of more than 8,000 loads for one cycle. The 5 ns timing of the shift mode is what
justifies those two cycles. The integration notes, section Scan test, give the
rule that this places on the tester.


Floorplan
=========

Core size
---------

The outline is 1.5 times as tall as it is wide, so the 166.6 um state macro
stands unrotated. The starting utilization is 54%, so the core area is

   core area = (cell area + 9,005 um\ :sup:`2`) / 0.54

where 9,005 um\ :sup:`2` is the area of the macros (8 x 702.2 um\ :sup:`2` for
the banks and 3,387.0 um\ :sup:`2` for the state macro). The first synthesis
gives 6,224 um\ :sup:`2` of cells, so the core area is 28,200 um\ :sup:`2`.
The width is rounded to whole 0.054 um sites and the height to whole 0.27 um
rows, which gives a core of 137.11 x 205.74 um. The die adds a 1.08 um margin
on every side for the pins and measures 139.27 x 207.90 um.

Columns
-------

West to east, the data flow sets the columns. x is measured from the west
core edge.

.. list-table:: Columns
   :header-rows: 1
   :widths: 22 78

   * - x (um)
     - contents
   * - 0 to 16.08
     - slices of the current and reference streams, current buffer,
       configuration decoder, scan ends
   * - 16.08 to 32.80
     - four window banks, mirrored (MY), pins facing east
   * - 32.80 to 50.80
     - bank ports, write data registers, aligner
   * - 50.80 to 67.52
     - four window banks, unmirrored (R0), pins facing west
   * - 67.52 to 100.70
     - distribution registers, sixteen engines stacked north to south,
       minimum select, sensitivity
   * - 100.70 to 121.03
     - state macro, mirrored (MY), pins facing east, on the south core edge
   * - 121.03 to 137.11
     - state store logic, masking filter, result queue, output registers

Rows are cut 1.08 um beside each macro and 0.54 um above and below it. Rows
beside a macro must be at least 14 um wide to get tap cells, and they come in
whole 0.054 um sites, so each outer strip is 15 um plus the 1.08 um cut, and
its rows are 14.96 um wide. Strips of 14 um gave rows of 13.986 um, which lost
their taps (run place-1). The hub between the bank columns is 18 um, cuts
included, and both bank columns face it, so every bank pin lies on an edge of
the hub. The strips, the banks, the hub and the state macro take
2 x 16.08 + 2 x 16.72 + 18 + 20.33 = 103.93 um of the core width, which leaves
33.18 um for the engine column. The logic columns are not fenced, so the
placer can spread a unit past its column.

Vertical fit
------------

Each bank column is four banks high (168 um) with one row (0.27 um) between
stacked banks, 168.81 um in all, and at least 14 um of rows above and below,
so the core must be at least 168.81 + 2 x 14 = 196.81 um high. At a 1.5:1
outline such a core is 131.2 um wide and 25,823 um\ :sup:`2` in area, which
holds 0.54 x 25,823 - 9,005 = 4,939 um\ :sup:`2` of cells, so the columns fit
for any cell area above about 4,950 um\ :sup:`2`. The core of the first
synthesis is 205.74 um high, 8.93 um more than needed. The bank columns are
centred on the row grid. The row between stacked banks is needed because the
``rd_out[0]`` pin of a bank lies 0.048 um above its south edge, and an abutted
bank below covers that pin's metal (run route-1).

The state macro stands on the south core edge and reaches y = 166.62 um. The
keep-out begins at y = 182.82 um, so 16.20 um of rows lie between them. The
state-in slice sits along the north edge beneath its pins, west of the
keep-out.

Keep-out
--------

The chip's process and temperature monitor takes the 24 x 24 um square at the
northeast corner of the die, which reaches 22.92 um into the core from its
north and east edges (x from 114.19 um and y from 182.82 um). It is a hard
placement blockage and a routing blockage on M1 to M9, with no power grid, and
the rows stop at its edge.

Pins
----

Pin positions are measured from the southwest die corner, and every pin is on
the nearest free routing track.

.. list-table:: Pin edges
   :header-rows: 1
   :widths: 14 30 10 46

   * - edge
     - ports
     - layer
     - placement
   * - west
     - current, reference, scan, ``clk``, ``rst_n`` (171 pins)
     - M4
     - current stream from y = 107.95 to 203.90 um, reference stream from
       y = 4 to 99.95 um, ``scan_en``, ``clk`` and ``rst_n`` within 3 um of
       the middle, ``scan_in`` and ``scan_out`` of each chain a quarter band
       below and above the middle of its band (one sixteenth of the edge,
       chain 0 to the south)
   * - north
     - state in (67 pins)
     - M5
     - from x = 69.63 um (the middle of the edge) to 113.27 um (2 um west of
       the keep-out)
   * - east
     - results (67 pins)
     - M4
     - from y = 4 um to 181.90 um (2 um below the keep-out)

Signals route on M2 to M7. M8 and M9 carry only the power grid.


Power grid
==========

Structure
---------

.. list-table:: Grid layers
   :header-rows: 1
   :widths: 20 80

   * - layer
     - use
   * - M1, M2
     - cell rails, as the platform draws them, at the row pitch
   * - M3 to M6
     - signals, crossed only by the stacked vias of the grid
   * - M7
     - signals; over each macro, vertical straps 0.288 um wide on the M7
       tracks, VDD and VSS 3 um apart, each net every 6 um
   * - M8
     - horizontal straps, 0.1 um wide, midway between every pair of cell
       rails, VDD and VSS in turn, so each net has a strap every 0.54 um
   * - M9
     - vertical straps, 1.0 um wide, one VDD and one VSS every 8 um, VDD at
       multiples of 8 um from the west core edge and VSS 4 um east of VDD

Stacked vias join each M9 strap to the M2 rails of its net where they cross,
limited to two cuts across so that they block few signal tracks on M3 to M7,
and vias join it to the M8 straps of its net. The M8 straps are thin because
pdngen drops a stacked via from the rails to M9 wherever it meets an M8 shape
of either net. Straps of 1.0 um every 8 um left the rails beneath them without
a connection, and the grid step stopped on 93 channels that it could not
repair (run early-ir-1). The thin straps lie between the stacks and cover
18.5% of M8 for each net.

The macros' M4 supply pins (a bank has 55 of each, 0.768 um apart) join the
M7 straps over the macro where they cross, by stacks one pin high and one strap
wide, and the M7 straps join the M8 straps of their net, so M8 crosses every
macro and carries a bank column's current sideways to the feed points of both
nets. A connection up to M9 passes through M8, and pdngen then clears M8 over
the whole macro. With that grid the current of a bank column could only run
along its M9 straps to the ends of the stack, and the drop on VSS reached 13.7%
(run early-ir-1). Joined straight from M4 to M8, the via arrays spanned the
whole overlap of a pin and a strap, and their M7 shapes stood as wide as the
macro, past the rules' largest crosswise M7 width of 0.64 um (run signoff-1).
Signals cross a bank column north to south on M5 and M7 between the straps. Two M9
straps of each net cross every bank. The keep-out has no grid.

The sign-off power check feeds each net at a bump array of 40 um pitch. VDD
bumps are at x = 16 + 40i and y = 20 + 40j um from the southwest core corner,
and VSS bumps at x = 36 + 40i and y = 40 + 40j um. A bump is a 16 um pad, and
it feeds every M9 strap of its net beneath the pad at three points 6 um apart.
Points outside the core or in the keep-out are left out. The core has 20 VDD
bumps and 14 VSS bumps.

Full-load estimate
------------------

Sign-off adds 1.8 mW for each window bank and 0.6 mW for the state macro on
top of the macros' own Liberty power. The standard cells are budgeted at 0.5
uW per placed cell until the workload run gives their figure.

.. list-table:: Full load, typical corner (0.7 V)
   :header-rows: 1
   :widths: 34 46 20

   * - load
     - basis
     - power (mW)
   * - window banks, Liberty
     - 8 x 2.86 mW, clocked in 3 of 8 cycles plus writes (38.5%)
     - 8.8
   * - window banks, sign-off addition
     - 8 x 1.8 mW
     - 14.4
   * - state macro
     - 0.6 mW, about two accesses per block
     - 0.6
   * - standard cells
     - 50,000 cells at 0.5 uW
     - 25
   * - total
     -
     - 49

A bank thus draws about 2.9 mW on 702 um\ :sup:`2`, or 4.1 W/mm\ :sup:`2`,
against 1.7 W/mm\ :sup:`2` for the core on average. The bank columns are the
densest load, and they decided the grid.

IR drop
-------

The limit is 2.5% per rail, 17.5 mV at 0.7 V, at 70 mA of full-load current.
The early IR run checks the grid before routing (the design review, DR-6). It
loads the placed design with the full-load estimate above, 2.9 mW for each
bank, 0.6 mW for the state macro and 25 mW spread evenly over the placed
cells, feeds it at the bump array and takes the resistance of M8 and M9 from
the extraction rules. On the placement of run place-2 it gives 1.20% on VDD
and 1.25% on VSS, about half the limit. These figures are estimates, because
the run uses the planned loads instead of the workload's activity and has no
extracted parasitics. The sign-off power and IR checks give the final figure.


Verification
============

The specification and a bit-exact Python reference model come before the
RTL. The model generates the vectors in ``tests/cases/``, and the
self-checking testbench, written from this specification, compares every
result with them. The testbench has the runs below, together under 40 s of
Verilator time.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 26 74

   * - run
     - content
   * - ``+test=workload``
     - sustained load on pictures of 16 x 3 and 34 x 3 blocks (W mod 32 = 2,
       DR-7), printing ``FIGURE cycles_per_block N``, the mean interval
       between results over at least two block rows of one picture, rounded
       up, and giving the activity for full-load power
   * - ``+test=quarter``
     - one block every 2,048 cycles with the current stream paced, every
       result checked (DR-1), activity for quarter-load power
   * - ``+test=idle``
     - configuration, one block, a long idle stretch, then a configuration
       packet and a checked block (DR-1), activity for idle power
   * - ``+test=random +seed=1``
     - random valid and ready on every port, several small pictures
   * - ``+test=random +seed=2``
     - the same with another seed and other sizes
   * - ``+test=config``
     - back-to-back pictures of different sizes and tables, the first block
       of each checked (DR-5)
   * - ``+test=edges``
     - pictures 4 and 8 blocks wide with upward vectors and state words always
       offered (DR-3), two consecutive pictures whose heights are not
       multiples of 8 with upward vectors (DR-2), top and bottom block rows
       with the strip completion bound (DR-8), ties, and saturation of SAD,
       state and JND
   * - ``+test=stall``
     - ``res_ready`` held low for several thousand cycles, no result lost or
       repeated (DR-9)
   * - ``+test=reset``
     - reset in mid-traffic once for each stream position after a non-default
       configuration (DR-4), a transfer offered in the first cycle after each
       reset, whole pictures checked afterwards (DR-10), reset near a picture
       end with the streams one picture apart, and reset inside a
       configuration packet
   * - ``+test=feedback``
     - width 38 blocks, short height, three pictures, each picture's result
       states returned as the next picture's state stream
   * - ``+test=restart``
     - the state stream cut inside a block row and followed at once by a
       header, with a reset of the block, then whole pictures with random
       states (DR-19)
   * - ``+test=resync`` (release 1.1)
     - sixteen resets in mid-traffic with a header offered in the first cycle
       after each, over every class of header numbers in the interface
       document's examples, lasting offsets combined with one wrong number,
       and pictures of one block with the reference and state sources
       pausing at a header (E-1, E-2, E-4). Every result, each stream's
       landing and the bound on dropped headers are checked

Release 1.1 is verified on a patched copy of the sources. The testbench and
the model are patched as the RTL is, and the copy's testbench runs the twelve
runs above on the patched RTL and its netlists. The release 1.0 runs keep
their vectors, except that the reset and restart runs now give three landings
for each reset and leave out the results of pictures that the streams skip,
which the release 1.0 testbench never compared.

Assertions in the RTL check the control timing of DR-16 to DR-18 in every run
on the RTL.

The sign-off command ``signoff run signoff/baffin_jnd.toml`` checks the
testbench on RTL and netlists, coverage, mutants, equivalence, timing in both
modes at the slow and fast corners, the layout, the power grid, IR drop, DRC
and LVS. The project's own scripts cover the rest.

.. list-table:: Project checks
   :header-rows: 1
   :widths: 34 66

   * - check
     - content
   * - floorplan check
     - utilization, keep-out, pin edges, macro orientation, chains and
       routing layers of the placed design and the flow settings (in CI)
   * - power summary
     - power of the workload, quarter and idle runs, and their ratios
   * - gated-flop share
     - share of flops behind clock gates
   * - SLVT share
     - share of SLVT cells
   * - shift simulation
     - a pattern through every chain in the shift mode, with the inversion
       of each flop
   * - reset simulation
     - a short four-state simulation (Icarus) in which no control output is
       unknown after reset

.. list-table:: Targets
   :header-rows: 1
   :widths: 50 25 25

   * - target
     - limit
     - checked by
   * - setup at SS, hold at SS and FF
     - no violation
     - sign-off
   * - cycles per block (``+test=workload``)
     - at most 512
     - sign-off
   * - static IR drop
     - at most 2.5% per rail
     - sign-off
   * - idle standard-cell power
     - at most 15% of full load
     - power summary
   * - quarter-load standard-cell power
     - at most 40% of full load
     - power summary
   * - flops behind clock gates
     - at least 90%
     - gated-flop share
   * - SLVT cells
     - at most 25% of cells
     - SLVT share


1.2 GHz grade
=============

A second speed grade of the block serves 2160p72, three times 24 pictures a
second. The decimated picture holds 240 x 135 = 32,400 blocks, and 72
pictures a second need 2,332,800 blocks a second, which at 512 cycles a block
needs 1.194 GHz. The grade runs at 1.2 GHz, a period of 833 ps at SS (0.63 V,
100 C), and that leaves 514 cycles a block. It has the function, the ports and
the throughput of release 1.1 and takes the same place in the chip: the same
outline (139.27 x 207.90 um), the same pins in the same order on the same
edges, and the same monitor keep-out.

The grade is built from a copy of the release 1.1 sources with patches,
constraints and flow settings of its own. The release 1.0 and 1.1 flows read
none of these files and still build with the stage checksums of their
sign-off runs.

.. list-table:: Grade files
   :header-rows: 1
   :widths: 30 70

   * - file
     - content
   * - ``fast/*.patch``
     - RTL patches, applied in name order to the release 1.1 copy by
       ``make fast-src``, which writes ``build/fast/src``
   * - ``fast/func.sdc``, ``fast/shift.sdc``
     - constraints of the functional mode at 833 ps and of the shift mode
   * - ``fast/config.mk``
     - the release flow settings with the grade's sources, constraints, grid
       and macro clock taps
   * - ``fast/fast.mk``
     - make stages ``fast-synth`` to ``fast-final``, with results in
       ``build/fast/flow/results/asap7/baffin_jnd/fast``
   * - ``signoff/baffin_jnd_fast.toml``
     - sign-off configuration of the level ``baffin_jnd_fast``, including the
       locked ``signoff/baffin_jnd_fast.limits.toml``

The top module is still ``baffin_jnd`` with ``NUM_ENGINES`` = 16.

Clock and port budgets
----------------------

The functional clock ``clk`` has a period of 833 ps, with 28 ps of setup and
8 ps of hold uncertainty as before, and the shift clock stays at 5 ns. The
derates are those of release 1.0: 5% on cells and nets, and 10% on the
macros' typical-only views.

The external delays of the ports are the specification's, unchanged, because
the neighbours of the block and the wires to them stay where they are. The
block's own share of each port path is therefore 108 ps shorter than at
941 ps (the design review, G-1). The share below is the period less the setup
uncertainty and the external delay. It is counted from the mean clock arrival
of the registers (``at_mean_arrival`` in the constraints), and the derates,
the register's setup time and its clock's offset from the mean come off it.

.. list-table:: Port budgets, functional mode
   :header-rows: 1
   :widths: 18 32 16 17 17

   * - interface
     - ports
     - external delay (ps)
     - block share at 941 ps (ps)
     - block share at 833 ps (ps)
   * - current
     - ``cur_*``
     - 376
     - 537
     - 429
   * - reference
     - ``ref_*``
     - 376
     - 537
     - 429
   * - state in
     - ``state_*``
     - 470
     - 443
     - 335
   * - results
     - ``res_*``
     - 424
     - 489
     - 381
   * - reset and scan
     - ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - 470
     - 443
     - 335

The shift mode keeps its port budget of 2.0 ns at 5 ns. The flow gives the
``scan_en`` paths two cycles of the functional clock as in release 1.0, which
is 1,666 ps in the grade, and the shift mode at 5 ns still justifies them.

Critical paths
--------------

At 941 ps the routed block of release 1.1 had +66.7 ps of setup slack (run
eco-1). Each path loses exactly the 108 ps of period, because the derates and
the uncertainty do not scale with it, so the classes below +108 ps at 941 ps
fail, those within about 41 ps of the worst. The repair that the flow makes at
each stage for the shorter period changes which classes those are, so they
were found again by placing the release 1.1
sources at 833 ps and listing the 400 worst setup paths at SS, one path per
endpoint, with ideal clocks (run fast-place-1).

.. list-table:: Worst path classes of release 1.1 at 833 ps, placed
   :header-rows: 1
   :widths: 58 12 14 16

   * - from, through, to
     - stages
     - endpoints
     - slack (ps)
   * - reference slice output register, picture number compare, reference
       slice load enables
     - 15
     - 65
     - +13.2
   * - minimum select group count, range mask, level-1 keys
     - 12
     - 68
     - +42.2
   * - reference slice output register, picture number compare, current
       slice load enables
     - 15
     - 66
     - +52.8
   * - reference slice output register, picture number compare, state slice
       load enables
     - 14
     - 65
     - +84.2

The tree step on that placement met 833 ps with +1.4 ps, on a path from a
configuration range register through the range mask to a level-1 key. From
placement to the routed block release 1.0 lost about 40 ps of slack (runs
place-2 and signoff-5), and these margins would not survive routing. The
picture number compare and the range mask are therefore changed in the RTL,
as the next two sections describe. With both changes the worst placed path is
+59.1 ps, from the state store's lane count through the state slice's load
into the new difference registers, and the engines' difference and adder
stages follow at +78.8 and +82.2 ps (run fast-place-2).

Every change of the grade leaves what each port does in each cycle as it was
in release 1.1 (the design review, G-2). No slice gains an entry, no port
gains a cycle of latency, the ready outputs rise in the same cycle after
reset, and configuration words and results keep their order and timing.
A change that cannot keep the port timing is not made.

The two paths that the architecture fixes are left as they are. The bank
grant and the SRAM address select settle in one cycle from registered
requests, and the reference path takes four of the five cycles allowed from
the bank address register to the engine operand register. At placement at
941 ps they had +317.5 ps and +453.3 ps (run place-2), which leaves about
200 ps at 833 ps.

Picture number compare
----------------------

In release 1.1 the picture synchroniser compares the numbers in bits 1:0 of
the three words that the slices present, in the cycle in which it takes or
drops headers. The take and drop decisions set the readies and the slices'
load enables, which put the compare at the head of the block's worst paths. In
the grade the synchroniser compares registered differences of the numbers
instead.

Each stream slice has two more outputs: ``loading``, asserted when its output
register loads at the next edge, and ``entry_word``, the skid entry that the
output register then takes. At every edge each difference register takes the
difference, modulo 4, of the numbers that the two output registers will hold
after the edge: the entry word's for a slice that loads and the present
word's for one that does not. The four differences of a pair are formed ahead
of the loads, and the loads, which settle late, select one of them.

.. list-table:: Difference registers (``jnd_picture_sync``, free clock)
   :header-rows: 1
   :widths: 26 10 64

   * - register
     - bits
     - content after each edge
   * - ``ref_minus_cur``
     - 2
     - reference number minus current number
   * - ``state_minus_cur``
     - 2
     - state number minus current number
   * - ``state_minus_ref``
     - 2
     - state number minus reference number

Because the registers load at each edge what the output registers load,
they always hold the differences of the numbers that the slices present. The
decode reads them in place of the numbers.

.. list-table:: Header number decode
   :header-rows: 1
   :widths: 32 34 34

   * - condition
     - release 1.1
     - grade
   * - numbers equal
     - cur = ref = state
     - ``ref_minus_cur`` = 0 and ``state_minus_cur`` = 0
   * - current behind
     - cur + 1 = ref or cur + 1 = state
     - ``ref_minus_cur`` = 1 or ``state_minus_cur`` = 1
   * - reference behind
     - ref + 1 = cur or ref + 1 = state
     - ``ref_minus_cur`` = 3 or ``state_minus_ref`` = 1
   * - state behind
     - state + 1 = cur or state + 1 = ref
     - ``state_minus_cur`` = 3 or ``state_minus_ref`` = 3
   * - reference differs from current
     - ref and cur differ
     - ``ref_minus_cur`` is not 0
   * - state differs from current
     - state and cur differ
     - ``state_minus_cur`` is not 0

All sums are modulo 4, and two apart is the case in which no stream is behind,
as in release 1.1. The take and drop decisions of each cycle are thus those of
release 1.1. The assertion ``number_differences`` checks the registers against
the presented numbers whenever all three slices present a header, in every
bench run on the RTL. The sign-off fault ``stale_number_difference`` makes one
case take the present current word in place of the entry word, and the bench
must fail on it.

Range mask
----------

A candidate outside the configured ranges gets the top bit of its compare key
set, so it never wins. In release 1.1 that bit is decoded from the group count
and the ranges in the cycle of the level-1 compare. In the grade the minimum
select registers the 16 bits (``outside``) on the free clock, from the count
that the group counter will hold after the edge (``group_next``, the count
plus one when a group's SADs arrive) and the configured ranges. The level-1
compare then starts from a register.

The mask reads the ranges one cycle before the compare uses them. This is
safe because a configuration word is accepted only while no block is in
flight, so the ranges never change in the cycle before a group's SADs arrive.
The assertion ``range_mask_current`` compares the registered mask with the
one that the count and the ranges give, whenever a group's SADs arrive, and
the sign-off fault ``range_mask_held_between_groups``, which loads the mask
only when SADs arrive, must fail the bench. Note that a mask decoded from the
present count in place of the next one would not fail. It is loaded again in
each cycle, and a group's SADs arrive only every eighth cycle.

The grade adds 22 flops on the free clock, 6 for the differences and 16 for
the mask. Release 1.1 had 7,384 of its 8,068 flops behind gates (91.5%), and
22 more ungated flops bring that to about 91.3%, above the 90% target. The
gated-flop check gives the figure of the grade's layout.

Threshold voltages
------------------

Synthesis maps to LVT and RVT cells. SLVT cells and scan flops are don't-use
at synthesis, and the scan flops are swapped in after the floorplan as in
release 1.0. Synthesis maps every flop to LVT, and the tree builder uses LVT
buffers. Timing repair after placement and after the tree may swap a cell to
SLVT where a path needs it. The SLVT share check holds the share at or below
25% of the cells, and the leakage of the SLVT cells counts in the idle and
quarter-load ratios of the power summary.

Clock tree
----------

The tree keeps the structure of release 1.0 (section Clocking and clock
gating). The macro clock-gate taps are set for the shorter period. The tree
step taps each macro's gate for a lead of 58 ps over the mean clock of the
registers that drive the macro, within 3 ps, in three passes. At 941 ps taps
set for 50 ps within 8 ps gave leads of 33 to 53 ps on the routed block, six
of the nine more than 5 ps short and 8 ps short on average (run signoff-5).

.. list-table:: Macro clock taps
   :header-rows: 1
   :widths: 34 22 22 22

   * - setting (``fast/config.mk``)
     - grade
     - release default
     - unit
   * - ``MACRO_LEAD``
     - 58
     - 50
     - ps
   * - ``MACRO_TAP_TOLERANCE``
     - 3
     - 8
     - ps
   * - ``MACRO_TAP_PASSES``
     - 3
     - 2
     - passes

``flow/cts.tcl`` reads the three settings and falls back on the release
values when they are not set. The release flows therefore build as before.

Sign-off holds the clocks of the registers on port paths within 5% of the
period of the mean arrival, which is 41.7 ps at 833 ps (the design review,
G-4). Release trees measured 29 to 42 ps, and the aim for the slice, reset
and scan-end registers is 35 ps. The tree step prints two figures
(``fast/tree_report.tcl``): the worst offset of those registers from the mean
arrival, with the number beyond 35 ps (FLW-0946), and the lead of each macro
(FLW-0947). The printed offset uses the placement's wire estimate and is only
a guide. It read 121 ps on the release 1.0 tree, where sign-off measured
34.2 ps at SS. The sign-off clocks check gives the figure that counts.

Power grid and IR drop
----------------------

Standard-cell power rises with the clock by 941 / 833 = 1.13, and the
macros' power rises with their access rate by the same factor. The sign-off
additions of 1.8 mW a bank and 0.6 mW for the state macro thus become 2.04 mW
and 0.68 mW. Release 1.1 drew 52.9 mW at full load (run eco-1), which scales to
about 60 mW (estimate).

The IR drop of 2.14% (15.0 mV) at 941 ps scales to 2.42% (16.95 mV), only
0.55 mV under the limit of 17.5 mV, which about 2 mW more cell power for
repair and SLVT swaps would use up. The grid is therefore strengthened on M8
and M9 before placement (the design review, G-3). The grade's grid
(``fast/pdn.tcl``) keeps the release layers and vias of the Power grid section
and changes the straps on M8 and M9.

.. list-table:: Straps of the grade
   :header-rows: 1
   :widths: 12 44 44

   * - layer
     - release 1.0 and 1.1
     - grade
   * - M8
     - horizontal, 0.1 um wide, midway between every pair of cell rails, VDD
       and VSS in turn
     - the same places, 0.14 um wide
   * - M9
     - vertical, 1.0 um wide, one VDD and one VSS strap every 8 um
     - vertical, 0.48 um wide, three VDD and three VSS straps every 8 um, the
       nets alternating every 1.333 um

A cell rail reaches M9 only through the stacks under the M9 straps. With one
strap of each net every 8 um, rails ran up to 12 um to their last stack at the
west core edge and 5 to 7 um beside the bank columns, and the worst drop sat
at those rail ends (the sign-off worst of release 1.1 is a clock buffer whose
VSS rail runs on for 5.6 um past its last stack). Wider M9 straps at the same
places helped little, because the drop is in the M1 and M2 rails. The three
straps of each net bring the longest rail run to 2.7 um, except on the top
rail below the monitor keep-out, which has no stack over its last 25 um with
either grid. The straps at 8.0 um (VDD) and 4.0 um (VSS) are the release
straps, so every feed point of the sign-off configuration still lies on a
strap of its own net. The M9 straps are 0.48 um wide, because pdngen keeps
straps of 0.5 um and wider at least 1.0 um apart. The M8 straps are 0.14 um
wide, which leaves 45 nm to the M8 landing of each stack, where the design
rules need 40 nm.

The added stacks take 7.7% of the M3, 8.1% of the M5 and 6.3% of the M7
capacity. Global routing of a trial placement before the tree found no
overflow with either grid (run fast-grid-1).

The early IR run loads the placed design with the grade's estimate: each bank
draws 3.28 mW (2.04 mW and its own 1.1 mW of Liberty power, scaled by 1.13),
the state macro 0.68 mW, and the placed cells 28.2 mW spread evenly. It must
read at most 1.3% on either rail before the flow goes on. In release 1.0 the
early run read 1.25% on the placed design (run place-2) where the routed block
read 2.14%, a factor of 1.7, and at that factor 1.3% stands for about 2.2% on
the routed block.

.. list-table:: Early IR drop at the grade's loads, 16 um pads (run fast-grid-1)
   :header-rows: 1
   :widths: 52 24 24

   * - placement and grid
     - VDD
     - VSS
   * - trial placement at 833 ps, release grid
     - 0.52%
     - 1.04%
   * - the same placement, grade grid
     - 0.27%
     - 0.47%
   * - ``make fast-place``, grade grid
     - 0.27%
     - 0.51%

The early figure is a guide. On the release 1.0 placement at its own loads
the early run now reads 0.90% on VSS, where sign-off read 2.14% (run eco-1),
a factor of about 2.4. The factor of 1.7 came from an earlier placement and
macro supply. The release grid reads 1.04% at the grade's loads and passes the
bound, while its sign-off drop scaled to these loads is about 2.4%, so the
bound of 1.3% does not tell the two grids apart. The sign-off IR check on the
routed grade decides.

Verification
------------

The testbench, the reference model, the vectors and the release 1.1 bench and
model patches are locked for the grade. Its checks are the twelve runs of
release 1.1, unchanged. Every run must pass on the grade's RTL, its
synthesized netlist and its final netlist. The assertions of the grade act in
every run on the RTL.

.. list-table:: Assertions of the grade
   :header-rows: 1
   :widths: 30 24 46

   * - assertion
     - module
     - rule
   * - ``number_differences``
     - ``jnd_picture_sync``
     - the difference registers hold the differences of the presented numbers
   * - ``range_mask_current``
     - ``jnd_min_select``
     - the registered mask is the one of the present count and ranges
   * - ``gate_open_while_loading``
     - ``jnd_distribution``
     - a row group's gate is open while a row arrives or a held row clears
   * - ``gate_shut_while_idle``
     - ``jnd_distribution``
     - a row group's gate is shut while neither holds
   * - ``work_gate_shut_while_idle``
     - ``jnd_masking_filter``
     - the work gate is shut while the filter is idle

The three clock-gate assertions come from the extra mutant draws of release
1.1, whose four survivors change no port (run fast-mutants-1). The sign-off
configuration plants those four mutants as faults that the bench must catch.
Its ``[frozen]`` table starts from the final database of release 1.1 and
keeps the pins, the pin order and the outline, so that the sign-off command
itself confirms that the grade drops in. The targets of the Verification
section apply unchanged, with the period of 833 ps, the macro loads above and
a die area of at most 29,000 um\ :sup:`2`. The final figures of the grade are
those of its sign-off run.


Power recovery of the 1.2 GHz grade
===================================

Release 2.1 is the 1.2 GHz grade with less power at full load. It keeps
release 2.0's function, ports, throughput, outline, pins, pin order and
monitor keep-out at 833 ps, and drops into the same place in the chip. Its
full-load standard-cell power, by the power summary with the workload
activity at TT, must be at most 29.4 mW, 10% below release 2.0's 32.69 mW.
Sign-off's own figure ``power_mw`` must be at most 56.62 mW (release 2.0's
59.846 mW less 10% of its 32.25 mW standard-cell share), and every other
limit of the grade holds as before: idle at most 15% and quarter load at most
40% of the new full-load standard-cell power, at least 90% gated flops, SLVT
at most 25% of the cells, 512 cycles a block.

Where the power goes
--------------------

Release 2.0's signed-off database, broken down with the workload activity by
``scripts/power_breakdown.tcl`` (run power-breakdown-1):

.. list-table:: Release 2.0 at full load, standard cells, TT
   :header-rows: 1
   :widths: 46 18 18

   * - part
     - power (mW)
     - share
   * - SAD engines (16), cells
     - 15.97
     - 48.9%
   * - clock trees behind the engines' gates
     - 6.17
     - 18.9%
   * - rest of the clock tree (root, other gates, dummy loads)
     - 4.23
     - 12.9%
   * - distribution, current buffer, aligner, minimum select
     - 4.01
     - 12.3%
   * - sequencer, bank ports, window writer
     - 0.70
     - 2.1%
   * - repair buffers at the top
     - 0.66
     - 2.0%
   * - every other unit, the clock gates and the port buffers
     - 0.94
     - 2.9%
   * - total
     - 32.69
     - 100%

By group, registers draw 12.87 mW, the clock network 10.52 mW and the
combinational logic 9.31 mW. Leakage is 0.04 mW. The idle load reads
3.11 mW, almost all of it the free-running root of the tree and the ungated
flops, so the saving has to come from switching at full load. The engines'
gates are open for a block and its drain, which at full load is every cycle.

Each engine registered its own copy of its group's 64-bit current row and of
a 64-bit window of the group's 88-bit reference segment, 2,048 operand flops
for 608 distinct bits, and each carried its own valid, first and last bits,
gate register and clock gate, although the four engines of a group see the
same valid bits in every cycle.

Measures
--------

.. list-table:: Measures of release 2.1
   :header-rows: 1
   :widths: 22 40 14 24

   * - measure
     - change
     - saving (mW)
     - how the limits are kept
   * - shared operand stage
     - Each group of four engines has one operand stage (88-bit segment,
       64-bit row, valid, first, last) and one clock gate in
       ``jnd_distribution``. The engines keep their differences, adder tree
       and accumulator, clocked by their group's gate. 6,590 flops are
       synthesized in place of 8,176.
     - 3.5 to 3.7 in the cells, 2 to 3 in the tree
     - The stage is registered on the same edge as each engine's operand
       registers were, so every engine computes the same values in the same
       cycles and no port changes. The group's gate has the registered
       enable that each engine had.
   * - sequencer gate
     - The sequencer's next-block, block and result registers (112 flops) go
       behind a new gate, opened from the read step a cycle ahead of any
       start or end of a block.
     - about 0.2
     - The registers load only when a block starts or ends, and the gate is
       open in those cycles. The gate keeps the gated share at 91.1% (89.4%
       without it).

The savings in the cells come from the synthesized netlists of both
releases with their own activity runs, without tree or parasitics (17.66 mW
in place of 21.36 mW): registers fall from 11.57 to 8.03 mW, and the
combinational logic rises from 8.23 to 8.50 mW because each operand bit now
drives four engines. The tree's share is estimated from the 6.17 mW behind the
engines' gates and the number of their sinks, about 2,200 in place of 3,800.
The two measures are expected to bring full load to about 26 to 27 mW, which
meets the 29.4 mW target with about 2.5 mW to spare. The idle load falls
slightly: while idle, 695 flops are clocked in place of 706 (the sequencer's
112 gated flops see an open gate while no block is read), and 45 clock gates
sit on the free clock in place of 56.

The shared stage moves a wire in the pipeline of section Pipeline. In release
2.0 each operand register drove the difference logic of its own engine, and
the wire to the four engines of a group lay before the operand edge. In
release 2.1 each operand register sits in the distribution, one per group,
and drives the difference logic of all four engines, so that wire now lies in
the difference stage. That stage had +78.8 ps at placement at 833 ps (run
fast-place-2), and release 2.1's layout reports it again.

Both changes keep scan, since the new gates have the same test enable on
``scan_en`` and their flops join the chains as before, and they keep the
clock-gate enables early, each one a register. Hold at FF is repaired by the
flow as for release 2.0 and is not spent for power.

Measures left out: the tree builder's 692 dummy loads draw about 1.5 mW with
their drivers, but taking them out moves the port registers' clock offsets,
which hold 37.0 ps of the 41.7 ps allowed. Smaller cells in place of the
repair buffers can save a part of their 0.66 mW. Vt swaps save leakage only
and do not count toward the target. Operand isolation on candidates outside
the range saves nothing in the workload, which searches the full range.

Files, build and sign-off
-------------------------

Release 2.1 starts from the grade's copy of the sources. Its patches in
``fast_lp/`` are applied in name order after the grade's by ``make lp-src``,
which writes ``build/fast_lp/src``. ``fast_lp/config.mk`` is the grade's flow
configuration with these sources, and ``make lp-TARGET`` runs the grade's
target ``fast-TARGET`` with release 2.1's sources, configuration, results
(``build/fast_lp/flow``), checks and views. Every new layout goes through the
grade's timing ECO stage on its own routed database, and its power is
measured after that stage. ``signoff/baffin_jnd_fast_lp.toml`` includes the
grade's locked limits, holds ``power_mw`` to 56.62 mW and has a ``[frozen]``
table whose start is release 2.0's final database and whose keep is the pins,
the pin order and the outline. The testbench, reference model and vectors are
release 1.1's, locked as for release 2.0. The distribution with its sixteen
engines, taken as one unit, and the sequencer are each proved equal to release
2.0 at their ports in every cycle after reset, with ``scan_en`` free, since
the modules inside the unit no longer have release 2.0's ports.

Engine clock gates of the power-recovered grade
===============================================

Release 2.2 is release 2.1 with a clock gate of its own in every SAD engine.
The requirements ask each engine, the aligner and the masking filter to have
their own clock gates. Release 2.1 clocks the difference, adder-tree and
accumulator registers of each group of four engines from one gate, so it
misses that requirement, and no check of the project measured it. Release 2.1
is withdrawn from integration, and release 2.2 replaces it at 833 ps with
release 2.1's function, ports, throughput, outline, pins, pin order and
monitor keep-out, so it drops in for releases 2.0 and 2.1.

Engines and the shared operand stage
------------------------------------

An engine is its eight absolute differences, its adder tree and its 14-bit
accumulator, with their registers (``difference``, ``partial_low``,
``partial_high`` and ``sad`` of ``u_search/g_engine[e].u_engine``, 98 flops).
Its reference slice is its own 64-bit window of its group's segment, pixels
e to e+7 of the group's 88-bit word. The operand register that feeds an
engine's differences is its group's shared operand stage in
``jnd_distribution``, one per group of four engines. The stage is clocked on
the same edge as the engine operand register of releases 1.0 to 2.0, so the
reference path still takes five cycles from the bank address register to the
operand register. The shared stage carries most of release 2.1's saving and
stays.

.. list-table:: Clock gates of a group of four engines
   :header-rows: 1
   :widths: 30 34 36

   * - gate
     - enable
     - clocks
   * - ``g_group[q].u_gate`` (row gate)
     - ``gate_open``, as in release 2.1
     - the group's row registers (segment, current row, valid, first, last)
   * - ``g_group[q].u_stage_gate``
     - ``engines_open | reset``
     - the shared operand stage and its valid, first and last bits, and in
       group 0 the SAD mark
   * - ``g_group[q].g_engine[m].u_gate``, one for each engine
     - ``engines_open | reset``
     - the difference, adder-tree and accumulator registers of engine 4q+m

Each group's registered ``engines_open`` drives its stage gate and its four
engine gates, and every gate's test enable is ``scan_en``. The engine
registers move from the group's gated clock to their engine's own, with the
same enable, so every register loads on exactly the edges of release 2.1.
Sixteen gates are added, and the free clock carries 61 gates in place of 45.
Two assertions in each engine's scope check the enable that reaches its gate:
it is asserted in every cycle in which the group's operand, difference or
partial stage holds a row, and shut in every cycle with no row in the group
and no SAD mark.

Unit clock gate check
---------------------

``scripts/unit_gates.tcl`` checks the requirement on the synthesized and the
final netlist of every release, in the own checks of each configuration. It
traces the clock pin of every flop back through the tree's buffers and
inverters to a clock gate or to ``clk``. A unit passes when at least one gate
clocks one of its flops and every gate that clocks a flop of the unit clocks
no flop of another unit. The units are the sixteen engines (their registers
as defined above, wherever the module that holds them), the aligner and the
masking filter (every register of their instances). Flops of these units on
``clk`` are listed by name, since they are enables and sequence counters
that must see every edge: the aligner's ``gate_open`` and eighteen flops of
the masking filter (``phase``, ``step``, ``scaling``, ``work_enable``,
``read_request``, ``push`` and three flops that synthesis names by number).
An engine must have exactly its 98 registers and none on ``clk``, and the
aligner and the filter at most 1 and 18 on ``clk``. A register that no unit
claims may share a gate with a unit. The check fails on release 2.1 and on
release 2.2's synthesized netlist with engine 5's ``difference`` registers
moved to ``clk`` (``make unit-gates-bad``).

.. list-table:: Unit clock gate check by release
   :header-rows: 1
   :widths: 20 80

   * - release
     - result
   * - 1.0, 1.1, 2.0
     - pass on both netlists: each engine's own gate (``u_engine/u_gate``),
       the aligner's gate and the filter's two gates
   * - 2.1
     - fails on both netlists: 16 of 18 units share a gate (engine 5's
       ``difference`` registers are on ``g_group[1].u_engine_gate`` with
       engines 4, 6 and 7). This is the listed miss of a withdrawn release.
   * - 2.2
     - passes on both netlists

Clock tree
----------

The difference stage launches on the stage gate's tree and captures on each
engine gate's tree, and the accumulator's controls (``partial_valid`` and
``partial_first``) cross the same way. The skew of an engine is the mean clock
arrival at SS of its 98 registers less that of its group's stage registers.
It must lie within -10 to +10 ps at SS on the routed block, and the tree step
aims at zero.

The window comes from release 2.1's routed stage, read on its sign-off
parasitics by ``fast_gates/stage_timing.tcl``. A skew s adds about s to the
stage's setup and takes about as much from its hold. At zero skew the
smallest setup at SS was +28.9 ps (engine 5, +17.3 ps at its skew of
-11.6 ps), so -10 ps keeps about +19 ps, well above the block's worst setup
of +7.4 ps. At zero skew the smallest hold at FF was +4.0 ps (engine 5, +15.4 ps
at -11.4 ps), so a skew beyond about +4 ps costs hold buffers on such paths.
Hold is therefore left to the flow's repair, which inserts them, and the
power bound counts them. The upper bound of +10 ps keeps that cost to a few
paths of the stage. ``make stage-check``, one of release 2.2's own checks,
holds the routed block to the window and to non-negative setup at SS and hold
at FF in the stage. It fails on release 2.1 (``make stage-check-bad``, engine
5 at -11.6 ps).

The tree builder balances gated subtrees coarsely. On release 2.2's placement
it gave the engine gates 15 to 78 ps of skew against their stage gates, put
the aligner's subtree 41 ps ahead of the mean of all registers and left the
port registers up to 41 ps behind that mean. The tree step
(``fast_gates/tree.tcl``, after release 2.1's) therefore moves every register
gate but the macro gates toward an aim for its registers' mean arrival at SS.
A gate that is late is tapped from an earlier tree net, and a gate that is
early gets one or two buffers in front of its clock pin, sized to the aim.

.. list-table:: Aims of the tree step
   :header-rows: 1
   :widths: 34 40 26

   * - gates
     - aim
     - tolerance
   * - every register gate but the stage and engine gates
     - the mean arrival of all registers
     - 10 ps
   * - each group's stage gate, with its engine gates' buffers
     - 8 ps ahead of the group's row registers, since the stage registers
       load the row registers' words directly
     - 5 ps
   * - each engine gate, behind a buffer of its own beside its stage gate
     - the mean arrival of its group's stage registers
     - the buffer size nearest the aim

The tree step prints the engine skews, the stage's setup at SS and hold at
FF with placement parasitics, and the port registers' offset, and ``make
gates-cts-report`` prints them again after the tree's repair.

Results
-------

Release 2.2's layout (run gates-signoff-1) reads engine skews of +0.2 to
+6.5 ps at SS on the routed block, the stage's setup at +29.0 ps at SS and
hold at +16.7 ps at FF, and 26.277 mW of full-load standard-cell power at TT,
within the bound of 27.28 mW. Its timing ECO reads the constraints again on
its own extraction (``ECO_SDC``), so that the port budgets' reference register
is the one that sign-off takes from the routed block, and swaps the driver of
every net whose slew exceeds 304 ps to the next faster Vt (``ECO_SLEW_LIMIT``),
which keeps the wiring as it is.

Release 2.3's routed block read engine skews of -10.5 to +11.6 ps, outside the
window, and its timing ECO repairs them on the routed database
(``fast_resync/engine_skew.tcl``). An engine whose skew is more than 8 ps
late gets its engine gate one Vt faster, and one that is more than 8 ps early
gets the buffer in front of its engine gate one Vt slower; the swaps move only
that engine's registers and no wire. The step reads the skews again with the
swaps made and fails if any lies outside the window. On release 2.3 it gave
-6.0 to +7.1 ps at SS, with the stage's setup at +11.2 ps and hold at FF at
+18.0 ps (run held-signoff-1).

Picture synchroniser with held headers
======================================

Releases 1.2 and 2.3 are releases 1.1 and 2.2 with a picture synchroniser
that keeps the three input streams on the same picture after any number of
resets in mid-traffic. The requirements ask for each reset of the block alone
to work in mid-traffic. In releases 1.1 and 2.2 the 2-bit picture number
cannot tell a stream two pictures behind from one two ahead, nor three ahead
from one behind, and each reset drops a header that a port slice has already
taken. A source that restarts at the picture it was in, while the other slices
hold the next picture's header, or a second reset before a picture has
started, then leaves the streams two or more pictures apart, and they start
up to four pictures apart. Every result after such a reset pairs a current
picture with the reference and states of another one.

Both causes are removed. A port takes a header only when the synchroniser
asks for it, so a reset drops no header that the block has not acted on, and
the numbers are read against the current stream's number in the one window
that the streams can occupy. Releases 1.2 and 2.3 keep the function,
outline, pins and pin order of releases 1.1 and 2.2. The port timing changes
as the interface document describes. Each input port takes at most one word
in every two cycles, a source must not wait for ready, and a source that
restarts goes back at most to the picture whose header it last transferred.

Looking port
------------

Each input slice (``jnd_stream_slice`` with ``LOOK`` set) raises its ready
only in the cycle after one in which its port offered a word while ready was
low, and only when that word is not a header or the synchroniser asks for the
header. The same look registers the header that the port offers.

.. list-table:: Registers added to each input slice (free clock, reset)
   :header-rows: 1
   :widths: 26 10 64

   * - register
     - bits
     - content
   * - ``header_offered``
     - 1
     - the word that the port offered while ready was low is a header, kept
       until a word is taken
   * - ``header_number``
     - 2
     - the picture number of that header

The slice also gives ``header_taken``, registered, a header transferred at
the last edge, and ``header_inside``, a header in one of its two registers.
The port's valid, first bit and number bits reach only the slice's ready and
look registers, so no path runs from a port to the synchroniser or to another
port. The take register therefore clears one cycle after its header is
transferred, which is harmless because the word after a header is never a
header.

Synchroniser
------------

``jnd_picture_sync`` asks a port for its header with a take register of its
own (``cur_take``, ``ref_take``, ``state_take``), which stays set until the
header is transferred. A header leaves its slice as soon as it reaches the
output register, and a stream passes picture words to its consumer from a header that was taken while the
synchroniser was synchronized (``cur_active``, ``ref_active``,
``state_active``).

In normal operation the current port is asked for a header when neither of
the other streams owes a header, and the reference and state ports each owe
one (``ref_credit``, ``state_credit``) from the cycle in which the current
header leaves its slice until their own header leaves theirs. A configuration
packet ahead of the current header is therefore applied before the reference
and state streams start the picture, as in release 1.1. While the ports
search, a compare is made when all three ports hold a header, no take register
is set and no slice holds a header, and it sets the take registers of the
ports that drop their headers, or the synchronized register when all numbers
are equal.

Window of the streams
---------------------

Let a be the picture of the current stream's last header taken in normal
operation. The reference and state streams have then taken the header of
picture a or a - 1. At a reset each source goes on to its next header or
restarts at its last one, so the current stream's next header is a or a + 1,
and the others' lie between a - 1 and a + 1. Drops during the search only
move a stream up to the newest picture, and the current stream, whose number
the others are read against, never goes below a. Every number therefore lies
one picture ahead of the current number or up to two behind it, which the 2-bit
difference tells apart, and a reset during the search leaves the window as it
was. The current port takes the agreed header first, so once it has, a reset
gives a new window around it.

Verification
------------

Release 1.2's testbench, which releases 1.2 and 2.3 run, checks at every
reset that the three streams start on the same picture, from the words that
each port took. Its resynchronisation run holds the four cases in which a
source restarts at the picture it was in, or a second reset comes before any
picture has started, and sixteen more resets over every reference and state
offset from two behind to one ahead. Each of the four fails on releases 1.1
and 2.2 with the streams on different pictures, and the sign-off faults
``release_1_1_picture_sync`` and ``release_2_2_picture_sync`` put the released
ports and synchroniser back to show it. The bench's own sources keep every
word until it is taken, and a ready raised without a word offered in the
cycle before fails the run.

``make resync-proof`` proves the claim by k-induction and PDR on the three
slices and the synchroniser of release 1.2, once with one reset signal for
all of them and once behind the reset tree with ``rst_n`` low for at least 5
cycles. Each word carries its true picture, each source sends a header and
one to three words, keeps a word until it is taken, can pause, and at any
reset goes on, restarts at the header that it last transferred, or at the
next one. The proof asserts that a reference or state header leaves its
slice only for the picture that the current stream has started, that every
picture word belongs to its stream's started picture, and that no header
enters a slice unasked, and it bounds the drops and the cycles to the next
header. The consumers of the words are free inputs in the proof, so
deadlocks between the current buffer, window writer and state port are left
to the bench. ``make resync-proof-bad`` takes headers like other words, and
the proof fails.
