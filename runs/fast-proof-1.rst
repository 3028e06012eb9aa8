fast-proof-1
============

The grade's two timing patches change three modules. ``fast/picture_compare.patch`` gives
``jnd_stream_slice`` the outputs ``loading`` and ``entry_word`` and makes ``jnd_picture_sync``
register the picture number differences from the words that the slices load next.
``fast/range_mask.patch`` makes ``jnd_min_select`` register its range mask from the next group
count. ``make fast-proof`` proves that both leave every port as release 1.1 has it in every cycle
after reset, as design review finding G-2 requires. It reads the files that ``make fast-src``
writes to ``build/eco/src/rtl`` (release 1.1) and ``build/fast/src/rtl`` (the grade) as they are,
and renames the release 1.1 modules as it reads them. The run was made at a4533ae, with sources
from the patches of d61e9a9, Yosys 0.69 and SymbiYosys 0.68, and two solver processes at a time.

Proofs
------

Each proof is a miter of the grade's modules against release 1.1's, both fed by the same inputs.

.. list-table::
   :header-rows: 1
   :widths: 16 28 30 26

   * - proof
     - design
     - inputs
     - asserted from the second cycle on
   * - ``picture_compare``
     - three grade slices (67, 65 and 65 bits) and the grade's synchroniser against three
       release 1.1 slices and release 1.1's synchroniser
     - every port valid, first, type and data bit, each slice's reset and hold, the synchroniser's
       reset, ``scan_en`` and the four downstream readies, all free after the first cycle
     - the three port readies, the slices' valid bits, their words while valid, the
       synchroniser's ready to a slice that holds a word, the pixel, configuration, strip and
       state word valids, and ``number_differences``
   * - ``range_mask``
     - the grade's ``jnd_min_select`` against release 1.1's
     - the SADs of all 16 engines, ``sad_pending``, ``sad_valid``, both ranges, reset and
       ``scan_en``
     - ``result_valid``, the vector and minimum SAD with it, and ``range_mask_current``

Both proofs assume that every reset is asserted in the first cycle. The range mask proof also
assumes two rules of the design around the minimum select. A group's SADs arrive only in the cycle
after ``sad_pending`` with no reset, because engine 0 loads its ``sad_valid`` register from that
flag. The ranges in a cycle with ``sad_valid`` are those of the cycle before, because a
configuration word is accepted only while no block is in flight, so the ranges hold from a block's
start to its result. Between groups the ranges are free, and a group may arrive in every cycle,
which is more often than the engines deliver them.

The data registers of the slices and of the minimum select have no reset, so the two copies hold
different words until they load one. Words and results are therefore compared only while they are
valid, and a slice's ready from the synchroniser only while the slice holds a word, since the
slice does not read it otherwise.

``jnd_clock_gate`` is read as it is, over a model of ``ICGx2_ASAP7_75t_R`` in ``fast/proof`` (a
latch open while the clock is low, and an AND). ``formalff -declockgate`` turns every gate into an
enable on the free clock, sampled at the edge, and the script stops if a latch is still read
afterwards. The model holds a latch because that is the form that the pass recognises, and no
latch is left in either proof.

Results
-------

The synchroniser miter is proved by PDR without any invariant of its own. The minimum select needs
four, which compare the two copies' gate flop, valid bits, group count and running minimum, the
last only after the first group has left the tree. Until then the count equals the number of
groups in the tree, so the first group to leave is group 0, which always replaces the minimum.
With them the k-induction closes at depth 6 (at 5 it fails on ``minimum_same``), and it runs at
depth 8. The cover tasks show that the assumptions leave the interesting cases reachable.

.. list-table::
   :header-rows: 1
   :widths: 22 26 28 12 12

   * - task
     - engine
     - result
     - state bits
     - time (s)
   * - ``picture_compare_prove``
     - ``abc pdr``, unbounded
     - 14 assertions pass
     - 825
     - 2
   * - ``picture_compare_cover``
     - ``smtbmc yices``, depth 12
     - a pixel row, a strip word and a state word pass after a picture start, at step 5
     - 825
     - under 1
   * - ``range_mask_prove``
     - ``smtbmc yices``, k-induction, depth 8
     - 7 assertions pass
     - 774
     - 2
   * - ``range_mask_cover``
     - ``smtbmc yices``, depth 80
     - a result of a block in ranges below 16, at step 70
     - 774
     - 3

``make fast-proof`` took 8.5, 6.5 and 6.6 s of wall time in three runs. Each task has a time-out
of 60 s, and any status but PASS stops the target. The tool's lines::

   SBY  6:32:51 [build/fast_proof/picture_compare_prove] summary: engine_0 (abc pdr) returned PASS
   SBY  6:32:53 [build/fast_proof/range_mask_prove] summary: engine_0 (smtbmc yices) returned pass for induction
   SBY  6:32:53 [build/fast_proof/range_mask_prove] summary: successful proof by k-induction.
   SBY  6:32:54 [build/fast_proof/range_mask_cover] summary:   reached cover statement range_mask_proof.narrow_result at range_mask_proof.sv:123.7-123.85 step 70

Faults
------

``make fast-proof-bad`` builds each of the two sign-off faults of the grade, with its own command
from ``signoff/baffin_jnd_fast.toml``, into a copy of the grade's RTL, and requires the proof of
the change to end in FAIL. It took 2.7 s.

.. list-table::
   :header-rows: 1
   :widths: 30 16 16 38

   * - design
     - ``picture_compare``
     - ``range_mask``
     - failed assertions
   * - grade, as patched
     - PASS
     - PASS
     - none
   * - ``stale_number_difference``
     - FAIL
     - not run
     - ``number_differences``, ``cur_slice_ready_same``, ``state_slice_ready_same`` and
       ``word_valid_same``, at step 6
   * - ``range_mask_held_between_groups``
     - not run
     - FAIL
     - ``range_mask_current``, at step 3

The shortest failure of the mask fault is the first group after reset, which meets the mask that
the register has held since before reset. A mask decoded from the present count in place of the
next one, which the specification notes that the bench cannot catch, also fails
``range_mask_current`` (at step 4), because the proof lets groups arrive in consecutive cycles.
That copy was made by hand and is not part of the target.

Not proved
----------

The wiring in ``baffin_jnd`` of the slices' new outputs to the synchroniser (bits [1:0] of each
entry word) is not in the proofs, which repeat it in their own top modules. The result slice gains
the same two outputs, left open, and was not proved. The rest of the grade's RTL differs from
release 1.1 only by the assertions of ``fast/assertions.patch``. The gates are ideal, so the
proofs say nothing of gate timing or glitches, and the scan chains do not exist in the RTL. That
a configuration word is accepted only while no block is in flight is assumed here. It rests on the
bench, whose order check fails on a word taken while a block is in flight.
