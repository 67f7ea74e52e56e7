.. ------------------------------------------------------------------
.. handoff.rst   Release 1.0 hand-off build
.. ------------------------------------------------------------------

==============================
Release 1.0 hand-off build
==============================

1 Run
=====

Release 1.0 is commit 0889e39. A fresh clone of that commit, with an
empty build folder, ran ``make signoff THREADS=8 SIGNOFF_CORES=8
SIGNOFF_FLAGS=--release`` and then ``make handoff THREADS=8`` on the
same build. The sign-off runs are S19 (``acs_lane``) and S20
(``acs_top``) of ``signoff.rst``, section 14. ``make signoff`` took
23 min 4 s and ``make handoff`` 31 s, and both ended with exit status
0.

A second fresh clone, of the commit that records this run, ran
``make handoff THREADS=8`` alone with an empty build folder. It built
both levels and every view in 2 min 54 s, ended with exit status 0,
and gave the same DEF digests.

The layouts are L7 and T8. Their final DEF, netlist and SPEF files are
byte for byte those of the clean build of commit ae007fd (S15 and
S16), so every sign-off figure of those runs stands. The manifest
names them by the first 12 digits of their DEF's SHA-256, as below.

=========  ======  =====================
Level      Layout  DEF digest
=========  ======  =====================
acs_lane   L7      ``79dbb152a4e6``
acs_top    T8      ``4192f29fdf2d``
=========  ======  =====================

2 Views
=======

``make handoff`` wrote 37 files to ``build/handoff`` and
listed each in ``MANIFEST.tsv`` with level, layout, commit and
SHA-256. Its steps and results are listed below.

=====================  ======================================================
Step                   Result
=====================  ======================================================
views                  abstracts and timing models of both levels at three
                       corners, each corner in a session of its own
sdc                    four modes of both levels, every value resolved
scan map               22,875 cells, 0 errors
chain table            16 chains, 1,429 to 1,431 cells, 115 lockup latches
TAP table              IR of 4 bits, all 16 codes as in the interface
                       specification
model timing           every data port within +0.1 and -8.1 ps at the three
                       corners
SDC read on its own    10 reads, no warning
=====================  ======================================================

Sign-off's ``rebuilt`` check held the committed copies in ``views/``
to the built ones in both runs (7 of 7 items on each level).

3 Model against the routed top
==============================

The top's Liberty model was timed against the routed top at every
port, both sides with the port budgets taken from the ideal clock
edge plus the mean insertion delay. Its first try left the OCV derate
off the model's side, as for a cell whose arcs already hold it, and
the outputs then read 10 to 39 ps optimistic at SS.

.. code-block:: text

   output max 1172 min 10.1748 tap_tdo max 39.247 scan_out[6]
   output min 1172 min 9.55762 tap_tdo max 36.4891 scan_out[6]

The inputs read the same in both tries, from -8.1 to +0.0 ps, so the
derate does not act on the model's setup and hold arcs, which already
hold the block's derates, while its delay arcs are nominal. The
comparison now derates the model's side as the level above would, and
the integration notes, section 7.3, tell the level above to do the
same. The result of the release build is below.

.. code-block:: text

   slow     input hold     1113 ports  model - routed   -8.1 ps (cfg_req_valid) to   +0.0 ps (in_slot[150])  pass
   slow     input setup    1113 ports  model - routed   -5.3 ps (cfg_req_valid) to   +0.0 ps (cfg_req_data[13])  pass
   slow     output hold    1172 ports  model - routed   -1.3 ps (in_ready) to   -0.0 ps (cfg_rsp_data[54])  pass
   slow     output setup   1172 ports  model - routed   -0.8 ps (cfg_rsp_data[12]) to   -0.1 ps (scan_out[5])  pass
   typical  input hold     1113 ports  model - routed   -5.4 ps (cfg_req_valid) to   +0.0 ps (in_slot[503])  pass
   typical  input setup    1113 ports  model - routed   -4.1 ps (cfg_req_valid) to   +0.0 ps (in_slot[612])  pass
   typical  output hold    1172 ports  model - routed   -0.5 ps (out_valid[3]) to   -0.0 ps (cfg_rsp_data[47])  pass
   typical  output setup   1172 ports  model - routed   -0.7 ps (out_valid[3]) to   -0.0 ps (tap_tdo)  pass
   fast     input hold     1113 ports  model - routed   -4.3 ps (cfg_req_valid) to   +0.0 ps (in_slot[203])  pass
   fast     input setup    1113 ports  model - routed   -3.5 ps (cfg_req_valid) to   +0.0 ps (in_slot[965])  pass
   fast     output hold    1172 ports  model - routed   -0.4 ps (out_valid[3]) to   -0.0 ps (cfg_rsp_data[12])  pass
   fast     output setup   1172 ports  model - routed   -0.5 ps (in_ready) to   +0.1 ps (tap_tdo)  pass
   reported only: rst_n  setup routed 754.0 model -106.5 difference -860.5  (slow)
   reported only: trst_n setup routed 7815.0 model 7867.1 difference +52.1  (slow)

The two asynchronous resets are reported and not judged. Their
constraints, a maximum delay that ignores the clock latency, cannot
act on the model's recovery arcs, which hold that latency already.

4 What was not run
==================

The views were not read into a level above, since none exists in the
project. The pin spans of the integration notes were read from the
abstract by a script that is not part of the repository, and
``make handoff`` does not compare the abstract's pins with the top's
DEF. No test patterns are delivered, since the project has no ATPG.

5 Release 1.1
=============

Release 1.1 is commit 2a2ae6d. On a fresh clone of it with an empty
build folder, ``make signoff THREADS=8 SIGNOFF_CORES=8
SIGNOFF_FLAGS=--release`` ended with exit status 0 after 26 min 29 s
(runs S27 and S28 of ``signoff.rst``), and ``make handoff THREADS=8``
followed in 19 s, also with exit status 0. The views now come from the
spare-cell ECO's layouts, whose DEF digests are listed below.

=========  ======  =====================
Level      Layout  DEF digest
=========  ======  =====================
acs_lane   L8      ``4c5ebd261636``
acs_top    T9      ``1a53347f9fea``
=========  ======  =====================

``make handoff`` wrote 38 files, the 37 of release 1.0 and the
spare-cell map ``acs_top_spare_cells.tsv`` (433 spare cells, 192 of
the lane and 241 of the top). The abstracts of both levels and the
lane's latency files are byte for byte those of release 1.0. The steps
gave the results below.

=====================  ======================================================
Step                   Result
=====================  ======================================================
scan map               22,875 cells, 0 errors, 85 spare flops unscanned
chain table            16 chains, 1,429 to 1,431 cells, 115 lockup latches
TAP table              as in release 1.0
model timing           every data port within +0.1 and -8.0 ps at the three
                       corners (-8.1 ps in release 1.0, at ``cfg_req_valid``)
SDC read on its own    10 reads, no warning
=====================  ======================================================

The first release run, on commit 92dffac (S25 and S26), passed in the
same way, but its ``make handoff`` stopped at the manifest, which was
given no layout folder. Commit 2a2ae6d mended that alone.

6 Release 1.2
=============

Release 1.2 is commit 73e7341. On a fresh clone of it with an empty
build folder, ``make signoff THREADS=8 SIGNOFF_CORES=8
SIGNOFF_FLAGS=--release`` ended with exit status 0 after 28 min 20 s
(runs S32 and S33 of ``signoff.rst``), and ``make handoff THREADS=8``
followed in 15 s, also with exit status 0. The views now come from the
metal-only ECO's layouts, whose DEF digests are listed below.

=========  ======  =====================
Level      Layout  DEF digest
=========  ======  =====================
acs_lane   L9      ``4e02658fd48c``
acs_top    T10     ``2aae48d35aa6``
=========  ======  =====================

``make handoff`` wrote the 38 files of release 1.1. The spare-cell map
gains two columns, the use of each spare in release 1.2 (14 of them)
and the tie pins that moved. The abstracts of both levels are byte for
byte those of release 1.0, and the lane's TT and FF latency files
those of release 1.1. The lane's SS latency file and the timing models
of both levels are new (``metal_eco.rst``, section 2). The steps gave
the results below.

=====================  ======================================================
Step                   Result
=====================  ======================================================
scan map               22,875 cells, 0 errors, 85 spare flops unscanned
chain table            16 chains, 1,429 to 1,431 cells, 115 lockup latches
TAP table              as in release 1.1, with IDCODE 0x1AC50001
model timing           every data port within +0.1 and -8.0 ps at the three
                       corners, as in release 1.1
SDC read on its own    10 reads, no warning
=====================  ======================================================

7 Release 2.0
=============

``make handoff`` ran on the clean build of release 2.0 (commit
dd5e908, layouts L13 and T22) right after ``make signoff`` and took
32 s. It wrote 47 files and their manifest. The resolved constraints
are now written for both grades, ``acs_LEVEL_1250_MODE.sdc`` and
``acs_LEVEL_1125_MODE.sdc``, and the views come from the layouts after
the spare-cell stage. The top's abstract equals release 1.2's in
outline, pins and supply pins (``make abstract-check``). The steps gave
the results below.

=====================  ======================================================
Step                   Result
=====================  ======================================================
scan map               22,875 cells, 0 errors, 85 spare flops and 128 TAP
                       flops unscanned
chain table            16 chains, 1,429 to 1,431 cells, 115 lockup latches
TAP table              IDCODE 0x2AC50001, simulated on the final netlists
model timing           every data port within +0.4 and -1.1 ps at the three
                       corners
SDC read on its own    20 reads, both grades, no warning
=====================  ======================================================
