release-1: release 1.0 at commit 04c8835
=========================================

Release 1.0 is commit 04c8835 (tag ``v1.0``). It holds the design, flow and constraints of
signoff-5 (commit 872ba06) with later changes to documents, run records and the views' scripts
only.

Clean build (signoff-7)
-----------------------

The repository was cloned afresh at ``v1.0`` into a folder of its own beside the work folder, and
``make signoff`` ran there with an empty home folder and nothing in the environment but ``PATH``,
``FLOW_HOME`` and ``PYTHON_EXE``, on eight threads::

   git clone /work/main release && cd release && git checkout v1.0
   env -i PATH=$PATH FLOW_HOME=$FLOW_HOME PYTHON_EXE=$PYTHON_EXE HOME= make signoff

Every stage gave the database of signoff-5 (the flow's checksum of each stage's database)::

   3_5_place_dp   0d36b5978f5f6d21efa1   (signoff-5: 0d36b5978f5f6d21efa1)
   4_1_cts        4f6087fed7d017662cd7   (signoff-5: 4f6087fed7d017662cd7)
   5_1_grt        6b94e404ba53e8efb9b0   (signoff-5: 6b94e404ba53e8efb9b0)
   5_2_route      af5e78e582f272213051   (signoff-5: af5e78e582f272213051)
   6_1_fill       55a7cdd8e3b8c1a154ae   (signoff-5: 55a7cdd8e3b8c1a154ae)

The sign-off command ended in::

   SIGNOFF PASS baffin_jnd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the lock check comparing the locked limits and the record check holding every figure of
``runs/signoff.csv`` (signoff-5), and every own check passed with the figures of signoff-5::

   figures: ... die_area_um2=28953 ... cell_area_um2=7090.7 wire_length_um=3.0022e+05 power_mw=52.858 period_ns=0.941 setup_slack_ns=0.072584 hold_slack_ns=0.002985 timed_endpoints=41900 exceptions=1
   power_summary: PASS, idle 9.0% (at most 15%) and quarter 30.4% (at most 40%) of full-load standard-cell power, 28.732 mW

``make signoff`` ended with status 0 after 63 minutes (21:12 to 22:15), detailed routing 31 of
them.

A first clean build at commit 3998eed (signoff-6) was stopped in detailed routing, so that the
clean build would run at the release commit itself; its stages up to global routing had given the
same checksums.

Release run
-----------

On the signoff-7 clone, after its ``make signoff``, the whole sign-off command was run with the
release bars, under which any open item fails::

   env -i PATH=$PATH FLOW_HOME=$FLOW_HOME PYTHON_EXE=$PYTHON_EXE HOME= \
     signoff run signoff/baffin_jnd.toml --release
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS baffin_jnd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report gives ``"verdict": "PASS"``, ``"release": true`` and no check left unrun. The same
release run had been made once before on the signoff-5 layout in the work folder, at 04c8835 with
the DRC coverage record not yet committed, and also ended in SIGNOFF PASS with 29 checks passed.

CI (``.ci/run`` in a clean clone with an empty home folder) passed at 9084f38, whose build inputs
equal those of ``v1.0``.

The DRC draws of `drc-windows-1 <drc-windows-1.rst>`_ and the views of `views-2 <views-2.rst>`_
were made on the signoff-5 layout, which is the release layout by the checksums above.
