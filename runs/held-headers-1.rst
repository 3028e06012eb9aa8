held-headers-1: releases 1.2 and 2.3 at RTL and on their synthesized netlists
=============================================================================

Releases 1.2 and 2.3 hold each header at its port until the picture synchroniser asks for it,
and read the picture numbers against the current stream's (specification, section Picture
synchroniser with held headers). This record holds the function runs of both releases in the
workspace, on the sources of ``make resync-src`` and ``make grade-resync-src``. Their layouts
and sign-off runs are not part of it.

Cause
-----

Releases 1.1 and 2.2 lost a header that a port slice had taken at each reset, and read a stream
two pictures behind as two ahead. A scratch copy of release 1.1's synchroniser with its compares
printed gave, for the four cases of the resynchronisation run::

   current source restarts inside picture 1    1,3,3  2,0,0  2,1,1  2,2,2   current 2 with reference and state 6
   state source restarts, current one ahead    0,2,1  1,2,2  2,2,2          current 6 with reference and state 2
   two resets, reference offers header 5       1,3,1  2,0,2  2,1,2  2,2,2   current 6 with reference 10
   two resets, current offers header 5         3,0,0  0,0,0                 current 8 with reference and state 4

Release 1.2 gives 1,2,2 then 2,2,2 (all on picture 2), 3,2,1 then 3,3,2 then 3,3,3, and picture 5
on all three streams in the last two cases.

Function checks
---------------

``signoff run signoff/baffin_jnd_resync.toml --only lock,design,bench,coverage,mutants`` and the
same for ``signoff/baffin_jnd_fast_resync.toml``, three cores each::

   release 1.2   design 14 of 14, bench 15 of 15 (132 s), coverage 3 of 3, mutants 2 of 2 (559 s)
                 mutants 96.7%, control mutants 100%, 512 cycles per block
   release 2.3   lock 2 of 2, design 14 of 14, bench 15 of 15 (182 s), coverage 3 of 3,
                 mutants 2 of 2 (769 s), mutants 93.3%, control mutants 100%, 512 cycles per block

The lock check of release 1.2's run failed, ``1 pending rows are not on the locked list:
unit_gates``, because the shared lock now holds a pending list. Commit 648ec4b moved release
2.1's listed miss out of ``signoff/pending``, and ``signoff lock`` then passed; release 2.3's run
was made after it.

The twelve bench runs, on the RTL and on the synthesized netlists (cells from the typical
Liberty, from zeros, all ones and random starts)::

   run        1.1 RTL and 2.2 RTL                         1.2 RTL  2.3 RTL  1.2 netlist  2.3 netlist
   resync     fail at reset 0, streams start on           pass     pass     4 of 4       2 of 2
              different pictures (1, 5, 5)
   reset      fail, result 95 after reset 7               pass     pass     4 of 4       2 of 2
   the rest   fail as the run ends: a ready rose          pass     pass     4 of 4       2 of 2
              without a word offered the edge before

Each of the four cases alone, on releases 1.1 and 2.2, stops with the streams on different
pictures: (1, 5, 5), (5, 5, 1), (5, 9, 5) and (8, 4, 4). On releases 1.2 and 2.3 and on release
1.2's synthesized netlist each passes. Cases 2 and 4 end with one more reset, because the picture
on which the streams start after their resets has no configuration packet ahead of it and runs at
the default size, so its results are not checked; the picture after that reset has its packet,
and its results show the three streams paired.

Release 1.1's reset run had a current header two ahead of the others for one picture, which
release 1.1 drops and release 1.2 keeps (design review, H-2). Release 1.2's reset run replaces
it with a legal restart, and its last landing becomes (19, 20, 20).

A probe bench with equal headers offered on all three ports from the first cycle after reset
printed::

   current header taken at edge 6
   reference header taken at edge 11
   state header taken at edge 11

Reset simulation (``make reset-sim`` with each release's ``design.json``)::

   reset_sim: PASS, control outputs known in all 600 cycles after reset, headers taken on 3 of 3 streams

Proof
-----

``make resync-proof`` on release 1.2's slices and synchroniser, under a machine load of about
20, took 10 minutes: k-induction closed with one reset signal (depth 4) and behind the reset
tree (depth 12), PDR proved every assertion in both, and every cover was reached (a picture
started after a mid-traffic reset, after a restart, after two resets and after the most drops).
``make resync-proof-bad``, with headers taken like other words, failed at step 4 in 2 seconds.
A bounded run of the claim alone reached depth 34 in 21 minutes. The task ``early``, in which a
source changes its word in the first cycle that ``rst_n`` is low, fails at step 50; the
interface now asks a source that is reset with the block to hold valid low while ``rst_n`` is
low.

Flow through placement
----------------------

The early sign-off run passed on both placements (release 1.2's legal placement and release
2.3's global placement; constraints 19 and 20 items, 41,980 and 34,460 timed endpoints). The
floorplan check passed on both (16 chains of 505 to 506 and of 411 to 412 flops). On release
1.2's global placement it found two cells in the monitor's square, which the legal placement
moves out, so release 1.2's CI group checks the legal placement as release 1.0's does. The unit
gate check passed on release 2.3's synthesized netlist.

Not run
-------

The final netlists, the layouts' timing and every other sign-off check. The sign-off faults
``release_1_1_picture_sync``, ``release_2_2_picture_sync`` and ``header_taken_unasked`` run only
in a whole sign-off run.
