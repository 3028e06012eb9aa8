====================
Baffin-JND interface
====================

The chip sees Baffin-JND as four valid/ready streams of 64-bit words, one
clock, a synchronous active-low reset and sixteen scan chains. The current and
reference streams come from the downscaler and the fetch engine beside the
block. The state stream comes from the memory fabric across the die, and the
results go back to that fabric, which returns their filter states as the next
picture's state stream.

The ports behave as below in releases 1.2 and 2.3. Releases 1.1 and 2.0 to
2.2 take words and headers differently, as the last section describes.


Ports
=====

.. list-table:: Ports
   :header-rows: 1
   :widths: 20 8 8 9 11 44

   * - port
     - dir
     - width
     - edge
     - budget
     - function
   * - ``clk``
     - in
     - 1
     - west
     -
     - clock, rising edge
   * - ``rst_n``
     - in
     - 1
     - west
     - 470 ps
     - reset, active low, synchronous
   * - ``cur_valid``
     - in
     - 1
     - west
     - 376 ps
     - current stream word offered
   * - ``cur_ready``
     - out
     - 1
     - west
     - 376 ps
     - current stream word taken
   * - ``cur_data``
     - in
     - 64
     - west
     - 376 ps
     - pixel row, header or configuration word
   * - ``cur_type``
     - in
     - 2
     - west
     - 376 ps
     - kind of word
   * - ``cur_first``
     - in
     - 1
     - west
     - 376 ps
     - picture header
   * - ``ref_valid``
     - in
     - 1
     - west
     - 376 ps
     - reference stream word offered
   * - ``ref_ready``
     - out
     - 1
     - west
     - 376 ps
     - reference stream word taken
   * - ``ref_data``
     - in
     - 64
     - west
     - 376 ps
     - pixel word of a strip, or header
   * - ``ref_first``
     - in
     - 1
     - west
     - 376 ps
     - picture header
   * - ``state_valid``
     - in
     - 1
     - north
     - 470 ps
     - state word offered
   * - ``state_ready``
     - out
     - 1
     - north
     - 470 ps
     - state word taken
   * - ``state_data``
     - in
     - 64
     - north
     - 470 ps
     - four filter states, or header
   * - ``state_first``
     - in
     - 1
     - north
     - 470 ps
     - picture header
   * - ``res_valid``
     - out
     - 1
     - east
     - 424 ps
     - result offered
   * - ``res_ready``
     - in
     - 1
     - east
     - 424 ps
     - result taken
   * - ``res_data``
     - out
     - 64
     - east
     - 424 ps
     - result word
   * - ``res_last``
     - out
     - 1
     - east
     - 424 ps
     - last result of a picture
   * - ``scan_en``
     - in
     - 1
     - west
     - 470 ps
     - 0 in the functional mode, 1 while the chains shift
   * - ``scan_in``
     - in
     - 16
     - west
     - 470 ps
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - west
     - 470 ps
     - scan chain outputs

The budget is the delay outside the block in the functional mode, both as
input delay and as output delay, counted from the mean clock arrival at the
block's registers. Minimum delays are 0. Every input is driven by
``BUFx4_ASAP7_75t_R`` and every output drives 10 fF. In the shift mode
(period 5 ns) every port has 2.0 ns. Pins are on M4 at the west and east edges
and on M5 at the north edge.

.. list-table:: Time left inside the block (941 ps, 28 ps setup uncertainty)
   :header-rows: 1
   :widths: 50 50

   * - path
     - time
   * - ``cur_`` and ``ref_`` inputs to the first register
     - 537 ps
   * - ``state_`` inputs and ``rst_n`` to the first register
     - 443 ps
   * - register to ``cur_ready`` and ``ref_ready``
     - 537 ps
   * - register to ``state_ready``
     - 443 ps
   * - register to ``res_`` outputs, and ``res_ready`` to the first register
     - 489 ps


Transfers
=========

A word is transferred on a rising edge of ``clk`` at which its valid and ready
are both high. Every input stream enters a stream slice (a two-entry skid
buffer), and every output is driven from a register, so no output depends on
an input in the same cycle. In particular ``cur_ready``, ``ref_ready`` and
``state_ready`` do not depend on the valid of the same cycle.

Each input port looks at a word before it takes it. Its ready rises only in
the cycle after one in which its valid was high and its ready low, and only
when the word offered then is not a header, or is a header that the block has
asked for (section Search and resynchronisation). Ready stays high for one
cycle at a time, so a port takes at most one word in every two cycles, even
while the logic behind it takes a word in every cycle. That is the sustained
rate of each input port. Ready also stays low while both registers of the
slice will be full. The slice samples its port into an entry register on the
free-running clock and moves the word on to its output register.

A source must raise valid without waiting for ready, and must keep valid and
the word unchanged until the word is taken. Before valid rises the data is
ignored. A source that is reset with the block must hold valid low from the
edge at which it samples ``rst_n`` low until it samples ``rst_n`` high, as
AXI4-Stream sources do, so that the block takes no word that the source gives
up. The result port is a slice without the look, and offers at most two
results in three cycles. Once ``res_valid`` is high, ``res_valid``,
``res_data`` and ``res_last`` hold their values until the result is taken,
unless the block is reset.


Stream formats
==============

Pixel words and headers
-----------------------

A pixel word holds eight pixels, pixel k (k = 0 is the leftmost) in bits
[8k+7:8k], each an unsigned 8-bit value.

On every input stream the first word of a picture has its ``_first`` bit set
and is a header, not data. Bits [1:0] of a header carry the picture number
modulo 4, which the fabric counts. The other bits are ignored. All three input
streams of a picture carry the number of the picture being processed, although
the reference and state streams hold data of the picture before it. On the
current stream a header is recognised by ``cur_first`` = 1 alone, and
``cur_type`` is then ignored.

Current stream
--------------

Words with ``cur_first`` = 0 are of the kind that ``cur_type`` gives.

.. list-table:: cur_type
   :header-rows: 1
   :widths: 20 80

   * - code
     - word
   * - 2'b00
     - pixel row of the current block
   * - 2'b01
     - reserved, accepted and dropped anywhere in the stream
   * - 2'b10
     - configuration packet, first word
   * - 2'b11
     - configuration packet, next word

For each picture the stream carries the header, then for each block in raster
order (bx inner, by outer) its eight rows j = 0 to 7, one pixel word each,
holding pixels 8bx to 8bx+7 of picture row 8by+j. W and H are the picture's
width and height in blocks. Configuration packets go before a header.

Reference stream
----------------

For each picture the stream carries the header, then for each block (bx, by)
in raster order the strips that enter the window for it:

* for bx = 0, column words 0, 1 and 2, those below W, in that order,
* for bx > 0, column word bx+2 when bx+2 < W, and no strip otherwise.

A strip of column word c is the pixel words of pixels 8c to 8c+7 for the rows
y from max(0, 8by-16) to min(8H-1, 8by+22), in increasing order. For W = 4,
block (0, by) brings strips 0, 1 and 2, block (1, by) brings strip 3, and
blocks (2, by) and (3, by) bring none. Every column word appears once in each
block row.

State stream
------------

For each picture the stream carries the header, then for each block row
by = 0 to H-1, ceil(W/4) state words. Word k of a row holds the states of
blocks 4k to 4k+3 of that row, block 4k+i in bits [16i+15:16i]. Every block
row starts a new word, so rows are padded and never packed across. The lanes
past block W-1 in the last word of a row are padding and are never written.
The fabric returns bits [31:16] of each result, the updated filter state, in
this format as the next picture's state stream. For the first picture after
reset the fabric supplies zeros.

Result stream
-------------

The block sends one result word for each block, in raster order, with
``res_last`` set on the last block of a picture.

.. list-table:: Result word
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - [11:0]
     - JND scale, unsigned
   * - [15:12]
     - zero
   * - [31:16]
     - updated filter state, unsigned (the state of this block in the next
       picture)
   * - [37:32]
     - dx, two's complement
   * - [39:38]
     - zero
   * - [45:40]
     - dy, two's complement
   * - [47:46]
     - zero
   * - [61:48]
     - minimum SAD, unsigned
   * - [63:62]
     - zero

Words per picture
-----------------

.. list-table:: Words per picture
   :header-rows: 1
   :widths: 24 40 36

   * - stream
     - words
     - 240 x 135 blocks
   * - current
     - 1 + 8WH, and any configuration packets and reserved words
     - 259,201
   * - reference
     - 1 + W x (sum over by of the strip rows)
     - 1,252,561
   * - state
     - 1 + H x ceil(W/4)
     - 8,101
   * - result
     - WH
     - 32,400


Configuration
=============

A configuration packet is seven words on the current stream, word 0 with
``cur_type`` = 2'b10 and words 1 to 6 with 2'b11. Bits not listed are
ignored.

.. list-table:: Configuration packet
   :header-rows: 1
   :widths: 8 16 52 24

   * - word
     - bits
     - field
     - reset default
   * - 0
     - [7:0]
     - width in blocks minus 1 (W = 1 to 256)
     - 239 (W = 240)
   * - 0
     - [15:8]
     - height in blocks minus 1 (H = 1 to 256)
     - 134 (H = 135)
   * - 0
     - [19:16]
     - horizontal range minus 1 (Rh = 1 to 16)
     - 15
   * - 0
     - [23:20]
     - vertical range minus 1 (Rv = 1 to 16)
     - 15
   * - 0
     - [28:24]
     - eye-tracking term E (0 to 31)
     - 0
   * - 1
     - [8i+7:8i]
     - coefficient entry i, i = 0 to 7
     - 64
   * - 2
     - [8i+7:8i]
     - coefficient entry 8+i, i = 0 to 7
     - 64
   * - 3 to 6
     - [16i+9:16i]
     - sensitivity knot 4(w-3)+i of word w, i = 0 to 3, 10 bits
     - 256

Each word takes effect as it is accepted. A first-word code opens a packet and
restarts the word count at 0. Next-word codes after word 6, or with no packet
open (after reset or after a complete packet), are dropped. A configuration
word is accepted only when no block is in flight, which means that the current
buffer is empty and every started block has put its result in the result
queue.

Packets belong between pictures, before a picture's header. A packet inside a
picture must go between two blocks, and a range, eye term or table that it
changes applies to the blocks after it. A packet between two rows of one block
waits for the current buffer to empty, which the missing rows prevent, so the
block stops until it is reset.


Arithmetic
==========

Every operation is exact on integers. Division is written with floor, which
rounds toward minus infinity also for negative values. Round half up means
floor(x + 1/2), and every result saturates to its field.

.. list-table:: Search
   :header-rows: 1
   :widths: 20 80

   * - quantity
     - definition
   * - candidates
     - (dx, dy) with dy outer and dx inner, both from -16 to 15. Only those
       with -Rh <= dx <= Rh-1 and -Rv <= dy <= Rv-1 are compared.
   * - SAD(dx, dy)
     - sum over j, i = 0 to 7 of
       \|cur[8by+j][8bx+i] - ref[clampY(8by+j+dy)][clampX(8bx+i+dx)]\|,
       with clampX to [0, 8W-1] and clampY to [0, 8H-1] (edge replication).
       14 bits. The largest value is 16,320.
   * - winner
     - the candidate of least SAD, ties to the first in raster order. Its
       vector is (dx, dy) and its SAD is minSAD.

.. list-table:: Back end
   :header-rows: 1
   :widths: 20 80

   * - quantity
     - definition
   * - speed
     - S = max(\|dx\|, \|dy\|) + floor((min(\|dx\|, \|dy\|) + 1) / 2) - E,
       saturated at 0. S is at most 24.
   * - sensitivity
     - i = min(S >> 1, 15), f = S & 1, K[16] = K[15],
       sens = K[i] + floor(((K[i+1] - K[i]) x f + 1) / 2). With f = 0 this
       gives K[i]. 10 bits, 256 stands for 1.0.
   * - coefficient
     - c = coef[minSAD >> 10], 8 bits, so that alpha = c / 256
   * - state read
     - s = the 16-bit state of block (col, row) in this picture's state
       stream (see below)
   * - filter
     - s' = clamp(s + floor((c x (4 x minSAD - s) + 128) / 256), 0, 65535),
       in signed arithmetic
   * - JND scale
     - jnd = min(4095, floor((s' x sens + 2048) / 4096))
   * - result
     - jnd, s', dx, dy and minSAD in the result word

With the full search the speed never exceeds 24, so knots 13 to 15 have no
effect. They are kept so that the table covers speeds 0 to 31. The product in
the filter lies within 25 bits signed, and the JND product within 27 bits
unsigned.

Block pointed to by a vector
----------------------------

The filter state comes from the block of this picture's state stream that
contains the centre of the displaced block:

   col = clamp(floor((8bx + dx + 4) / 8), 0, W-1)

   row = clamp(floor((8by + dy + 4) / 8), 0, H-1)

For block (5, 3), dx = 3 gives col = floor(47/8) = 5 and dx = 4 gives col 6.
For block (0, 0) and the vector (-16, -16), both floor((0 - 16 + 4) / 8) = -2
clamp to 0. A vector reaches block rows by-2 to by+2.


Ordering and contention
=======================

Requests meet on a bank, on the state macro, on the configuration and on the
result queue. The outcome in each case follows.

.. list-table:: Outcomes
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - search read and reference write on one bank
     - The read wins and the write waits. Inside a picture a write waits at
       most 5 cycles. At the top and bottom block rows it can wait up to 175
       cycles. The strips of the next block are written by cycle 285 of the
       512 cycles of a block at the latest, so the search never waits for
       them in a steady stream.
   * - reference write and search read of one slot
     - Never happens. A write goes only to window slots that no started block
       still reads.
   * - filter read and state write on the state macro
     - The read wins and the write waits.
   * - state write and a state that a pending read needs
     - Never happens. A state word of running block row r is accepted only
       when r <= b + 5, where b is the running block row of the oldest block
       that has not yet read its state (a block not yet started counts).
       ``state_ready`` stays low until then.
   * - configuration word and blocks in flight
     - The word waits, with ``cur_ready`` low, until the current buffer is
       empty and every started block has put its result in the queue. Results
       waiting in the queue do not hold it.
   * - result queue full
     - No block starts. A slot is reserved when a block starts, so a block
       starts only while queued results plus blocks in flight are fewer than
       four. No result is lost. Up to six results wait while ``res_ready`` is
       low, four in the queue and two in the result port's slice.
   * - reference and state streams at a picture end
     - The window writer and the state port stop after the last word of a
       picture. Each takes the next picture's header only after the current
       header of that picture has left the current slice, so a configuration
       packet between the pictures is applied first.
   * - headers on the three streams
     - Outside resynchronisation each port holds a header at the port until
       the block asks for it. The reference and state ports take the header
       of a picture once the current header of that picture has left the
       current slice, and the current port takes the next picture's header
       once the reference and state headers of its present picture have left
       their slices. The current stream is therefore never more than one
       picture ahead of the others. The picture numbers are not compared.
   * - block start
     - A block starts when its eight current rows are loaded, all its strips
       are written, the state rows min(by+2, H-1) and below of this picture
       are in the store, and a result slot is free.

The order between the streams is free. A source can run ahead of the others
as far as its ready allows, and words of different streams, results
included, can be transferred in any order and in the same cycle. The order of
the words within each stream is fixed by its format.


Reset
=====

Reset of the block alone
------------------------

A reset of the block alone (``rst_n`` low while the chip runs) acts on the
block's control state.

.. list-table:: State after reset
   :header-rows: 1
   :widths: 40 60

   * - item
     - after reset
   * - blocks in flight, results not yet taken
     - discarded
   * - current buffer, window and state store contents
     - discarded (the stored words stay, and no block reads them before they
       are written again)
   * - configuration
     - reset defaults
   * - running block row count and window column base
     - 0
   * - input ports
     - searching for a header
   * - ``res_valid``
     - low

.. list-table:: Reset timing
   :header-rows: 1
   :widths: 60 40

   * - quantity
     - cycles
   * - minimum ``rst_n`` low width
     - 5
   * - ``rst_n`` sampled high to ``cur_ready``, ``ref_ready`` and
       ``state_ready`` high, for a port offered a word other than a header
     - 3

The release count is measured from the RTL. If the rising edge 0 samples
``rst_n`` high, a port that has been offered a word other than a header since
before edge 0 has its ready high after edge 3, and the first transfer can
happen at edge 4. A port offered a header holds it, with its ready low, as
the next section describes. Every ready output falls one cycle after
``rst_n`` is sampled low, when the first stage of the reset tree reaches the
port slices, and stays low until the count above has passed. Words taken
before it falls are discarded with the rest of the picture in flight, which
produces no further results. A transfer offered in the first cycle after reset
waits until the ready rises.

A header is taken only when the block asks for it, and the block asks only
for the header that it needs next. A reset therefore finds every header that
the block has not acted on still at its port, and drops only words that the
block had taken.

Search and resynchronisation
----------------------------

After reset each input port takes and drops every word until a header is
offered, and holds that header at the port with its ready low. A port takes
no word past a header that it holds, and at most one word past a configuration
word that waits. The current port still decodes configuration packets while
it searches, but a next-word code with no open packet is dropped, so the tail
of a packet cut by reset is discarded.

When all three ports hold a header, and every header dropped before has left
its slice, the picture numbers are compared. Each number is read against the
current stream's number c, as the same picture (c), one picture ahead (c + 1,
modulo 4), or one or two pictures behind (c - 1 or c - 2, modulo 4).

* If all three numbers are equal, the picture starts. The current port takes
  its header, and the reference and state ports take theirs once it has left
  the current slice.
* If the reference or the state number is one ahead, the current port and
  every port whose number is not one ahead drop their headers.
* Otherwise every port whose number differs from the current number drops its
  header.

A port that drops its header takes it, drops the words of that picture and
holds the next header, and the numbers are compared again once all three
ports hold one. The reading is exact because the streams never lie further
apart. In normal operation the current stream is at most one header ahead of
the others (section Ordering and contention), no header is lost in a reset,
and a restarted source goes back at most to the header of the picture it was
in (section Restart of a source). The stream whose picture is newest is kept,
and the others move up to it, so after any number of resets the three streams
start on the same picture. That picture, and every picture after it, gives
every result with the configuration that the current stream has set since the
reset (section Configuration after reset).

A header leaves its slice as soon as it reaches the slice's output register,
unless a configuration word ahead of it waits. With equal numbers offered on
all three ports from the first cycle after reset, the current header is taken
at edge 6 and the reference and state headers at edge 11, counted as in the
reset timing above.

The examples below give the numbers at each compare and the headers that each
port drops before the picture starts, for sources that send whole pictures in
order, so that each stream's number rises by one from one header to the next.

.. list-table:: Examples (current, reference, state)
   :header-rows: 1
   :widths: 28 38 16 18

   * - case
     - numbers at each compare
     - headers dropped
     - start
   * - all equal
     - 2, 2, 2
     - 0, 0, 0
     - first compare
   * - current behind
     - 1, 2, 2 then 2, 2, 2
     - 1, 0, 0
     - second compare
   * - current behind, modulo 4
     - 3, 0, 0 then 0, 0, 0
     - 1, 0, 0
     - second compare
   * - reference behind
     - 2, 1, 2 then 2, 2, 2
     - 0, 1, 0
     - second compare
   * - state behind
     - 2, 2, 1 then 2, 2, 2
     - 0, 0, 1
     - second compare
   * - reference and state two behind
     - 2, 0, 0 then 2, 1, 1 then 2, 2, 2
     - 0, 2, 2
     - third compare
   * - reference one and state two behind
     - 3, 2, 1 then 3, 3, 2 then 3, 3, 3
     - 0, 1, 2
     - third compare
   * - reference ahead, state behind
     - 1, 2, 0 then 2, 2, 1 then 2, 2, 2
     - 1, 0, 2
     - third compare

Before a picture starts the current port drops at most one header and the
reference and state ports at most two, which takes at most three compares.
A reset during the search starts it again from the headers that the ports hold
then.

Configuration after reset
-------------------------

The configuration returns to the defaults in the packet table. A packet that
arrives while the ports search is applied word by word as usual, because no
block is in flight. A packet cut by reset keeps none of its words, and a
complete packet sent after the reset applies in full.

Restart of a source
-------------------

A source that restarts its stream, for example the memory fabric after a
reset of its own, must have the block reset with it, and must hold valid low
while ``rst_n`` is low (section Transfers). It must restart at the header of
the picture whose header it last transferred, or at the header that it was
about to send. Reset returns the state store to word 0 of its first
block row, and the state port drops every word until the resynchronisation
takes a header. A block row that the restart cut short therefore needs no
further words, and the restarted stream can go straight to either header. The
streams resume at the picture that the rules above give, and that picture
gives every result.


Not handled
===========

The block does not detect or recover from the cases below.

* A source that waits for ready before it raises valid, or that withdraws or
  changes a word that it offers before the word is taken. The first never
  transfers a word, and the second leaves the results unspecified until the
  next reset.
* Picture numbers that do not rise by one from header to header within a
  stream, and a source that restarts further back than the rule above allows.
  The streams can then start on different pictures, and the search can go on
  for as long as the numbers keep differing.
* Header numbers are not checked outside resynchronisation. A source that
  skips or repeats a picture puts the block out of step until the next reset.
* Geometry changed inside a picture. The remaining results of that picture are
  unspecified.
* The number of words in a picture and the place of the ``_first`` bits. A
  stream that departs from its format leaves the results unspecified until
  the next reset.
* A state header that arrives before the rows of its picture are complete,
  with no reset of the block. The state port holds the header until the
  current stream has taken the next picture's header, and a block that needs
  a missing row never starts. The block therefore stops, with every ready
  output low once its buffers are full, until it is reset. Only when every
  block that waits fits in the current buffer (two blocks) does the current
  stream reach the next header. The state port then takes the early header
  without closing the unfinished block row, and the state words that follow
  land in the wrong lanes.
* The contents of the state stream, including the zeros of the first picture
  after reset.


Releases 1.1 and 2.0 to 2.2
===========================

Releases 1.1, 2.0, 2.1 and 2.2 differ from the above only in how the input
ports take words and headers, and in the resynchronisation rules.

Each input port takes every word that it is offered while its slice has room.
Its ready is registered and falls whenever both registers of the slice will be
full, so a port takes at most two words in every three cycles. The block
places no rule on the valid of an input. A source can raise or drop valid and
change its data in any cycle, and only transfers count. All three ready
outputs are high 3 cycles after ``rst_n`` is sampled high, whatever the ports
are offered.

A header is taken into the port's slice, where it waits with the port's ready
low. A port takes at most one word past a word that it holds, whether a
header that waits for the compare or for the other streams, or a
configuration word that waits. A stream stops at a picture end behind its
slice, so the slice can have taken up to two words past the end, the next
picture's header included, and a reset drops them too. Once the header of a
picture is dropped, its port searches on to the following header.

After reset the ports search as above. When all three hold a header in their
slices, the picture numbers are compared.

* If all three numbers are equal, the ports take their headers and the
  picture starts.
* Otherwise a stream whose number is one less (modulo 4) than that of another
  stream is behind. Its port drops its header and searches again.
* If no stream is behind, the numbers are two apart. At the first such compare
  after a reset, or after a compare that found a stream behind, all three
  ports drop their headers and search again.
* At a second two-apart compare in a row, the current port keeps its header.
  The reference and state ports whose number differs from the current number
  drop theirs and search again.

After one reset from normal operation, with sources that go on, the streams
start on the same picture. The rules cannot tell a stream two pictures ahead
from one two pictures behind, nor three ahead from one behind. A source that
restarts at the picture it was in, while another port has already taken the
next picture's header, and a second reset before the picture after a reset has
started, can leave the streams two or three pictures apart, and they then
start up to four pictures apart, so that every result is wrong until the next
reset. The chip must therefore let the picture after a reset start before it
resets the block again, and must not have a source restart while another
holds a later header. The start is not visible at the ports, but it has
always happened once the block offers its first result after the reset
(``res_valid`` high).
