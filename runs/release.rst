.. ------------------------------------------------------------------
.. release.rst   Release bars on layouts L6, L7, T7 and T8
.. ------------------------------------------------------------------

==============================
Fornacite-ACS release sign-off
==============================

1 Runs
======

The release bars are sign-off's own bars with nothing open: every
check must pass, no row of ``signoff/pending`` may stand, and the
mutant bars count the design's own bench alone. The project lists no
other bench, so the draw and the benches are those of the ordinary
runs. Each level ran with ``--release`` and a folder of its own, with
8 cores (``make release`` now runs both).

======  ==========  =====================================  ==========  ==============
Run     Layout      Configuration                          Wall time   Verdict
======  ==========  =====================================  ==========  ==============
R0      L6          ``acs_lane.toml``, commit 72756d3,     12 min 39   PASS
                    with this revision's locked limits
S13     L7          ``acs_lane.toml``, commit 8b0262c      11 min 07   PASS
S14     L7 and T7   ``acs_top.toml``, commit 8b0262c       12 min 32   PASS
S17     L7          ``make release``, commit ae007fd,      10 min 43   PASS
                    lane
S18     L7 and T8   the same run, top                      11 min 10   PASS
======  ==========  =====================================  ==========  ==============

R0 was run on the signed-off layout L6 before any change, to find what
the bars would hold against it. It passed, but its mutant figures sat
on the bars: 26 of 30 over all modules against 26 needed, and 15 of
20 in control logic against 14. Its nine survivors, with the top's
round-robin pointer, are the ten that ``doc/verification.rst`` listed
without a test.

.. code-block:: text

   PASS  mutants  2 of 2 items passed, 757 s                          (R0)
     all: 86.667 % (at least 85), 26 of 30 caught (1 set aside)
     control: 75 % (at least 70), 15 of 20 caught
   SIGNOFF PASS acs_lane: 28 passed; not applicable: lock, frozen,
     antenna, rebuilt, levels, faults

2 Survivors burned down
=======================

The survivors fell into three classes, and each class was answered
at its cause, in the specification first and then in the bench.

=========================  ===============================================  ===========================
Class                      Cause and answer                                 Survivors of R0
=========================  ===============================================  ===========================
macro reads                the interface specification did not say when     ``lane_rid_check.sv:53``,
                           a macro is read. Section 4.4 now does, and the   ``lane_rid_table.sv:108``,
                           bench counts every macro's reads through the     ``:127``, ``lane_decode.sv:76``
                           SRAM model against the reference model
status counters            saturation needed 2^32 headers, and a status     ``lane_status.sv:75``,
                           read could count later headers. Counters now     ``:107``
                           load from a write (section 5.6), and section
                           5.8 fixes the headers that a read counts
responses                  a lane's answer to a write reaches no port of    ``lane_decode.sv:78``
                           the top. Section 8.2 forbids it at the lane's
                           ports
=========================  ===============================================  ===========================

The bench answers the first two classes in full. The third stays a
survivor at the top's ports (``lane_decode.sv:89`` in the new draw),
and only a bench at the lane's ports could see it. Two survivors of R0
change nothing that the specification defines and stay
(``lane_payload.sv:75`` and ``lane_rid_table.sv:128``), as does the
top's round-robin pointer (``bank_arbiter.sv:160``), whose order
section 2.6 states is not visible at the ports. Writing section 4.4
also found a defect: a configuration request ended before its own
maintenance slot reached the arbiter, so that a context write could
act at an earlier request's grant (``doc/design_review.rst``, row B6).
The decoder was fixed and the ``config`` run holds 64 such cases.

3 Results
=========

The figures of the mutant check before and after are listed below.

=======================  ===============  ===============  ===============
Figure                   Lane, R0 (L6)    Lane, S13 (L7)   Top, S14 (T7)
=======================  ===============  ===============  ===============
All modules              26 of 30         28 of 30         29 of 30
Control logic            15 of 20         19 of 20         20 of 20
Survivors                9                3                1
=======================  ===============  ===============  ===============

The survivors of S13 and S14 and the reason for each are listed in
``doc/verification.rst``, section 2. The release runs read the same
layouts as S11 and S12, and their other figures equal those runs'.
The top's run of T6 was not taken at the release bars. S17 and S18
repeated the release bars on layouts L7 and T8 (``signoff.rst``,
section 13), with the same mutant figures and survivors as S13 and S14.

.. code-block:: text

   SIGNOFF PASS acs_lane: 28 passed; not applicable: lock, frozen, antenna,
     rebuilt, levels, faults                                          (S13)
   SIGNOFF PASS acs_top: 29 passed; not applicable: lock, frozen, antenna,
     rebuilt, faults                                                  (S14)
   SIGNOFF PASS acs_lane: 28 passed; not applicable: lock, frozen, antenna,
     rebuilt, levels, faults                                          (S17)
   SIGNOFF PASS acs_top: 29 passed; not applicable: lock, frozen, antenna,
     rebuilt, faults                                                  (S18)
   SIGNOFF PASS acs_lane: 29 passed; not applicable: lock, frozen, antenna,
     levels, faults                                                   (S19)
   SIGNOFF PASS acs_top: 30 passed; not applicable: lock, frozen, antenna,
     faults                                                           (S20)
