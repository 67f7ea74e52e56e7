.. ------------------------------------------------------------------
.. timing_models_by_mode.rst   Timing models written by mode
.. ------------------------------------------------------------------

=====================================================
Timing models written by mode: T43 and b12-T20
=====================================================

1 The miss
==========

``make handoff`` on lane L21 and top T43 (DEF SHA-256 3279ea08750c and
fd5a039901bc) stopped at ``model-timing``, the comparison of the top's
Liberty models with the routed top in the functional mode (integration
notes, section 7.3). Rerun at commit 21b83e8 on the same build:

=======  ==================================  ==================================  ================
Corner   Hold at inputs, model - routed      Setup at outputs, model - routed    Verdict
=======  ==================================  ==================================  ================
SS       -0.0 (``in_slot[491]``) to +2.5     -3.5 (``out_valid[1]``) to +0.1     FAIL
         (``cfg_req_valid``)
TT       -0.0 to +2.9 (``cfg_req_valid``)    -2.3 to -0.1                        FAIL
FF       -0.0 to +0.3 (``cfg_req_valid``)    -2.0 to +0.1                        pass
=======  ==================================  ==================================  ================

A positive figure is an optimistic model; 1.0 ps is allowed. The
other columns of the comparison passed at every corner.

2 Cause
=======

The views stage wrote each corner's model in a session that read the
level's flow constraints, which leave ``scan_en`` and ``scan_mode``
free so that scan paths get repair. Every sign-off and hand-off mode
holds both by case analysis, and case analysis decides which of a
cell's conditional arcs the timer uses. At SS the routed top's worst
hold from ``cfg_req_valid`` (+65.22 ps) runs through the AO32
``_14552_`` (pin A2) and a hold buffer to ``u_cfg_decoder.expect_data``;
that A2-to-Y arc takes 24.93 ps with the functional case values and
29.60 ps without, at the same slew and load. In the free session the
path to ``u_cfg_decoder.ready`` was therefore the shortest, and the
model's hold arc came from it: 244.42 ps at zero slews against the
routed top's 246.88 ps.

To see what else the free session changed, the top's and the lane's
models were written at every corner in one session each on the T43
build, once free and once under the case values of each mode, and
compared arc by arc (scratch scripts, not in the tree):

* Lane L21: the free model is the shift-mode model exactly. The
  functional, capture and BIST models lack only ``scan_en``'s setup
  and hold arcs and are otherwise equal to it, table for table.
* Top T43 at SS, free against functional: the free model had 32
  timing groups more (``scan_en``'s and ``scan_mode``'s setup and
  hold, and combinational arcs from ``scan_mode`` and ``rst_n`` to
  ``in_ready``, ``cfg_req_ready``, ``out_valid[3:0]`` and
  ``cfg_rsp_valid``), and 21 tables differed: ``cfg_req_valid``'s hold
  by up to 2.47 ps, the late clock-to-output of the seven outputs above
  by up to 2.78 ps, and ``rst_n``'s setup.
* Top T43, the modes with ``scan_mode`` at 1 (shift and capture)
  against the functional mode: the seven outputs' late clock-to-output
  is 123 to 152 ps shorter. In the functional mode their longest path
  starts at the core reset synchronizer
  (``u_reset_ctrl.u_reset_sync.second``, arrival 707.6 ps at
  ``out_valid[0]``), which ``scan_mode`` bypasses. ``rst_n`` reaches
  those outputs combinationally only with ``scan_mode`` at 1.

No single session gives a model that is right in every mode, so the
model is written in each mode and the modes' models are joined.

3 Mend
======

Commit c19bbb2 changes the views stage alone (``flow/common/
write_views.tcl``, ``flow/common/merge_modes.py`` and the views rules
of ``flow/common/level.mk`` and ``flow/eco/spare.mk``):

* Each corner's session writes the model once for each of ``func``,
  ``shift``, ``capture`` and ``bist``, under the ``set_case_analysis``
  lines of that mode's constraints (``constraints/modes``), into
  ``views/modes/`` of the build. The latency file is written under the
  functional mode's values; it came out the same in every mode.
* ``merge_modes.py`` joins them: the functional model's library, pins
  and arcs; the timing groups and tables that only other modes have;
  and, where modes share a table, the worse value at each point of the
  union of their indices (larger for constraints and late delays,
  smaller for early delays and the minimum clock-tree path). It stops
  on a pin that one mode lacks, on a timing type or table that it does
  not know, and on a pin with two alike timing groups. Run by hand on
  edited copies of T43's models, it stopped on a capture model with
  one pin removed, on one with ``skew_rising`` for a ``setup_rising``,
  and on one with a table named ``cell_rose``.

Commit 1102f6e mends ``handoff-sdc-read`` for the twelve-bank part,
which hands off at 1.25 GHz alone: ``make PART=b12 handoff`` had
stopped there, looking for the 1.125 GHz files that the part does not
write.

4 Results
=========

4.1 Layouts and views
---------------------

``make top-spare PART=b8 THREADS=8`` and ``make top-spare PART=b12
THREADS=8`` rebuilt the views. Every lane model, every latency file
and both abstracts of both parts came out byte for byte as committed
before, so both tops' flows read the same lane views, and the layouts
stayed L21, T43, b12-L10 and b12-T20 (DEF SHA-256 3279ea08750c,
fd5a039901bc, 94d6757928f8 and 1dd89a4aab78). The twelve-bank part's
build folder was older than its committed layouts and was rebuilt from
synthesis, to the same digests. The spare-cell stages of the
eight-bank part ran again, since their makefile changed, and streamed
both GDS again. Only the top's three models changed in ``views/`` and
``views/b12/`` (commit 17f035f): at SS 16 timing groups were added
from the test modes (``scan_en``'s two, and ``rst_n``'s early and late
arcs to the seven outputs) and 15 tables were joined; at TT 16 and 18,
at FF 16 and 16.

4.2 Model against the routed top
--------------------------------

``make handoff PART=b8 THREADS=4`` passed every step and delivered
``build/handoff`` (46 files and the manifest). Its comparison, model
slack less routed slack in ps at the data ports:

=======  =============  =============  ================  ================
Corner   Setup at       Hold at        Outputs, late     Outputs, early
         inputs         inputs
=======  =============  =============  ================  ================
SS       -0.8 to 0.0    0.0 to 0.0     -0.8 to +0.1      -0.8 to 0.0
TT       -0.5 to 0.0    0.0 to 0.0     -0.6 to -0.1      -0.5 to 0.0
FF       -0.4 to 0.0    0.0 to 0.0     -0.6 to +0.1      -0.4 to 0.0
=======  =============  =============  ================  ================

``rst_n`` and ``trst_n``, reported only, read as they did before the
mend (``rst_n`` 872.2, 762.3 and 704.6 ps tighter, ``trst_n`` 76.4,
57.0 and 45.8 ps looser). ``make PART=b12 handoff THREADS=4`` passed
every step too (38 files and the manifest); the part's models were
within the bounds before the mend as well (hold at ``cfg_req_valid``
-0.5 ps at SS).

The same comparison was run with each other mode's hand-off
constraints (``make model-timing TOP_HANDOFF_SDC=build/spare/top/sdc/
acs_top_1250_MODE.sdc``), on the models before and after the mend. The
bounds of section 7.3 hold for the functional mode only; the figures
below show what the level above reads in the test modes.

=======  ======================================  ======================================
Mode     Before (free session)                   After (by mode)
=======  ======================================  ======================================
bist     hold at ``cfg_req_valid`` +2.5 (SS),    every data port within +0.1 and
         +2.9 (TT): fails                        -0.8 ps: passes
shift    at most +0.1 optimistic; the seven      hold at ``cfg_req_valid`` 2.5 ps
         outputs above 23 to 157 ps late         pessimistic; the seven outputs 23 to
                                                 154 ps late
capture  as shift                                as shift
=======  ======================================  ======================================

So no data port of the new models reads more than 1.0 ps optimistic in
any mode at any corner. In shift and capture mode the seven outputs
read late, as they did before, because the model holds their
functional clock-to-output (integration notes, section 7.3).

4.3 Sign-off
------------

The lanes' GDS were streamed again and the top's committed models
changed, so every configuration of both parts was judged again, at
commit 17f035f. ``make signoff-part PART=b8 THREADS=8 SIGNOFF_CORES=8
SIGNOFF_FLAGS=--record`` took 51 min 34 s and ``make signoff-part
PART=b12`` with the same settings 26 min 20 s; both ran every own
check of their part, and the eight-bank one flat timing at 888.8 ps
and the scan map too.

=====  ===================  ==================  ==========  =======
Run    Layouts              Configuration       Wall time   Verdict
=====  ===================  ==================  ==========  =======
S75    L21                  ``acs_lane_1250``   51 min 34   PASS
                                                (all four)
S76    L21 and T43          ``acs_top_1250``                PASS
S77    L21                  ``acs_lane``                    PASS
S78    L21 and T43          ``acs_top``                     PASS
S79    b12-L10              ``acs_lane_b12``    26 min 20   PASS
                                                (both)
S80    b12-L10 and b12-T20  ``acs_top_b12``                 PASS
=====  ===================  ==================  ==========  =======

Every figure that ``--record`` writes to ``runs/signoff.csv`` came out
equal to that of runs S68, S69 and S71 to S74, and so did the own
checks' figures: top logic power 8.034 mW at 800 ps (S76), flat skew
73.8 and 82.5 ps at SS, flat setup +10.5 ps at 800 ps and +99.3 ps at
888.8 ps. The DRC draws took the same windows (36 of the lane's 75,
94 of the top's 468 and 112 of the twelve-bank top's 558), and the
mutant survivors are those of the earlier runs,
``lane_rid_table.sv:131`` and ``bank_arbiter.sv:162``.
