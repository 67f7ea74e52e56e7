.. ------------------------------------------------------------------
.. signoff.rst   Whole sign-off runs of the lane and the top
.. ------------------------------------------------------------------

=====================
Sign-off runs to GDS
=====================

1 Lane, first whole run (S1, layout L1)
=======================================

The first whole run of the lane took 13 min 54 s and 3.2 GB. Timing
met in every mode and corner (setup +13.7 ps at SS, hold +8.2 ps at
FF), and placement, routing, grid, macros and crossings passed. The
GDS was missing when the decks started, so DRC and LVS did not run.
The failing items that belonged to the layout are listed below.

.. code-block:: text

   electrical  port_buffers   94 ports meet logic with no buffer or pad between
   ir          drop/VSS       0.43157 % (at most 0.4), 3.02 mV at clkbuf_3_1__f_clk
   clocks      port_skew/func/SS/clk  0.070595 ns (at most 0.04444),
               u_egress.hdr_out_slot[233]$_DFF_P_/CLK at 0.2861, mean 0.2155

The fixes were a buffer at every switching port in the placement
stage, M5 straps at 2.7 um in place of 5.4 um, and the split egress
gates of ``lane_clock_tree.rst``. A run of ``clocks``, ``electrical``,
``ir``, ``drc`` and ``lvs`` on layout L2 (S2) then failed only on rows
of the pending list under which nothing failed any more.

2 Overlapping runs (S3)
=======================

A dry run of the new ``signoff`` target (``make -n``) still executed
its recipe, because the recipe calls ``$(MAKE)``. It started whole
runs of the lane and the top while a whole lane run was already going,
and both lane runs wrote into the same folder. Their lane results are
not used. The top result of that run (layout T2) showed the setup miss
on ``scan_out[2]`` (-31.6 ps), clock slew at lockup latches (115 ps at
TT against 60 ps), a reset input without a buffer and a static drop of
4.7% (VDD) and 6.0% (VSS). The target now names the sub-make only on
the lines of the project's own checks, so that a dry run starts no
sign-off run.

3 ``make signoff`` (S4, layouts L3 and T3)
==========================================

The target rebuilt both levels from synthesis, since the platform
settings had changed, and ran the two levels in turn. The lane's
verdict and items are listed below.

.. code-block:: text

   SIGNOFF FAIL acs_lane (not signed off): 23 passed; failed: ir, clocks,
     electrical, sdc, record
   sdc  output_delay/capture  scan_out[0] .. scan_out[3]: [0, 0.2] ns against
        the mean clock arrival at SS (min at most 0, max at least 0.4)
   sdc  output_delay/bist     (the same four ports)

The ``ir``, ``clocks``, ``electrical`` and ``record`` items failed only
because rows of the pending list cover checks that now pass. The two
``sdc`` items are the capture and BIST constraints of the scan
outputs, which the mode files set to 0.2 ns against the 0.4 ns of the
limits. The lane figures of that run are listed below.

=======================  ==============
Figure                   Lane (L3)
=======================  ==============
Setup slack, SS          +2.1 ps
Hold slack, FF           +6.4 ps
Port skew, SS            39.6 ps
Clock slew at TT         32.8 ps
Static drop              0.25%
Router markers           0
DRC, LVS                 pass, pass
Cell area                2,826 um2
Utilisation              58.9%
Hold buffers             1,794 (5.2%)
=======================  ==============

The top's run of the same target failed on the items below, besides
rows of the pending list under which nothing failed.

.. code-block:: text

   rtl        registers      1 of 1587 registers' next states differ from the RTL: u_tap_ctrl.run
   crossings  reset/rst_n    rst_n reaches u_lane0.hdr_in_valid, which is no flip-flop, ...
   ir         drop/VDD       4.7163 % (at most 2), 33 mV at u_lane2 (86.184, 85.239)
   ir         drop/VSS       5.9737 % (at most 2), 41.8 mV at u_lane1 (86.202, 183.873)
   clocks     slew/func/TT   110.16 ps (at most 60), scan_lockup_13_end/CLK; 10 of 1610 pins over
   levels     acs_lane       build/signoff/acs_lane/report.json says FAIL, but changed since:
                             rtl/top/reset_ctrl.sv, rtl/top/tap_ctrl.sv

Setup (+8.1 ps) and hold (+10.1 ps) met in every mode and corner, and
DRC, LVS, routing, grid and antenna passed. The ``rtl`` and
``crossings`` items come from the synthesized netlist and the RTL,
which changed during the run.

4 Drop and clock slew at the top
================================

The drop sat under the middle of lanes 1 and 2, fed from single
1.6 um M8 and M9 straps at each bump and M7 pairs every 10.8 um. A
run of ``ir`` alone on a scratch build measured each change.

==========================================  ===========  ===========
Grid                                        VDD drop     VSS drop
==========================================  ===========  ===========
One 1.6 um M8 and M9 strap a bump           4.72%        5.97%
Three 2 um straps a bump, 5 um apart        3.04%        3.96%
The same, and M7 pairs every 5.4 um         2.36%        3.40%
==========================================  ===========  ===========

The clock slew at the lockup latches came from copies of split gates
whose group reached a latch far from the rest of it. The groups were
made compact (nearest neighbour first) and cut from eight to four
registers.

5 Top, whole run on layout T4 (S5)
==================================

The last whole run of the top judged layout T4 in 20 min 33 s and
5.1 GB. Setup (+19.9 ps at SS) and hold (+8.3 ps at FF) met in every
mode and corner, and DRC, LVS, routing, crossings, the RTL check,
equivalence, mutants and the goals passed. The other failed checks
(gatesim, rtl, crossings, power, electrical, record) failed only on
rows of the pending list under which nothing fails now, and levels
waits for a passing run of the lane. The static drop is still over the top's share of
2.0%.

.. code-block:: text

   ir  drop/VDD  2.359 % (at most 2), 16.5 mV at u_lane2 (86.184, 85.239)
   ir  drop/VSS  3.3993 % (at most 2), 23.8 mV at u_lane0 (86.202, 231.921)

The clock checks still fail on two items. Slew at lockup latches fell
from 110 ps to 85 ps (8 pins over 60 ps at TT), and four port
registers of ``u_cfg_decoder`` behind one group of a split gate came
70 ps after the mean.

.. code-block:: text

   clocks  slew/func/TT         84.956 ps (at most 60), scan_lockup_13_end/CLK; 8 of 1610 pins over
   clocks  port_skew/func/SS    0.069869 ns (at most 0.04444),
           u_cfg_decoder.context_select[3]$_SDFF_PP0_/CLK at 0.362, mean 0.2921

A lockup latch closes a segment far from the registers of its gate,
so its copy of the gate drives a long wire. Such latches need a copy
of their own, and a group's hanging point must be chosen by its own
latest register rather than by the gate's widest group. Neither was
tried.

The feed points are one point a bump, and the drop is highest under
the middle of the lanes, between bumps. A point for each strap under
a bump's pad, or more straps on M8, are the next steps. The result
also notes that the workload fails on the final netlist of the top, so
the drop rests on power that no passing workload has confirmed.

6 Clock slew and port skew at the top (T5)
==========================================

Each lockup latch that ends a top segment stands at the west edge,
beside the lane that it feeds, while the registers of its split gate
lie up to 120 um away. Grouping put such a latch with three of those
registers, so the copy of the gate at the group's middle drove a long
wire (``scan_lockup_13_end`` at 14.3, 60.8 um, its copy at 103.6,
132.8 um). Every lockup latch on a split gate now has a copy of its own
beside it, clocked from the ungated leaf nearest to it. The top has 12
such copies and the lane one.

The late port registers were ``u_cfg_decoder.context_select[1]`` and
``[3]`` on ``clknet_leaf_94_clk``. Its buffer was fed from
``clknet_leaf_72_clk``, 43 um away, which also drives the clock pins of
banks 2 and 3. After the tree is built, each ungated leaf whose
registers come more than 25 ps after the mean is now fed from the net
on its own path whose arrival brings it nearest the mean. In T5 this
moved 15 leaves.

The figures before and after are listed below, from S5 and from S7.

=========================  ==============================  ==============
Figure                     T4 (S5)                         T5 (S7)
=========================  ==============================  ==============
Clock slew at TT           85.0 ps, 8 of 1610 pins over    35.5 ps
Port skew at SS            69.9 ps, 4 of 162 over          42.4 ps
Setup slack at SS          +19.9 ps                        +14.9 ps
Hold slack at FF           +8.3 ps                         +9.0 ps
Clock skew (figure)        127.4 ps                        138.6 ps
=========================  ==============================  ==============

The moved leaves overshoot. In the tree stage's estimate they land up
to 69 ps before the mean, and after routing the worst port register
(``u_group_ctrl.in_ready``) comes 42 ps early, close to the limit.

7 Static drop at the top (T5)
=============================

The drop of S5 peaked at the lanes. The analysis feeds a lane's
current in at the middle of each of its M6 pins (x = 86.2 um), and the
current runs along M6 to the nearest M7 strap, then up to M8. The
VSS rows of M8 lay between the lanes, while the VDD rows crossed their
middles, so the ground current also ran about 20 um along M7. The M7
straps nearest the lanes' middle stood 2.0 um (VSS) and 2.6 um (VDD)
away.

M8 now alternates the rails every 5 um, apart from the bump rows. One
M7 pair straddles the lanes' middle, found from the placed lane. The
feed points follow the bumps of a 50 um pitch a rail, with VDD offset
from VSS by half a pitch both ways. Each bump has a 16 um pad over the
three M9 straps of its column and is fed at nine points on them. The
steps were measured with the analysis of the sign-off run, run alone
on each layout with the instance power of S5 (113 of 115 mW matched by
name on the new netlist), so only the whole run's figures count.

===============================================  ========  ========
Grid and feed points                             VDD       VSS
===============================================  ========  ========
T4 grid, one point a bump (S5)                   2.36%     3.40%
T4 grid, nine points a bump under a 16 um pad    1.54%     3.21%
M8 alternating every 5 um                        1.33%     2.18%
M7 pair on the lanes' middle (T5)                1.05%     1.83%
T5, whole run S7                                 1.33%     1.85%
===============================================  ========  ========

8 Late gates of the lane (L4)
=============================

With the new RTL the lane was placed afresh, and both gates behind
``hdr_out_ready`` came out short of their enable setup on the nearest
tree net. Moving a gate one tree level later (40 to 50 ps) met its
enable but put the egress registers far past the mean, and a BUFx4
ahead of the gate's driver (about 20 ps) did the same. The tries are
listed below, each a full rebuild of the lane. Slack is the flow's at
SS unless marked.

=========================================  ===================  ====================
Late gate setting                          Worst enable slack   Egress port skew, SS
=========================================  ===================  ====================
Nearest tree net, 20 ps after the mean     -3.6 ps (status)     n/r
The same, with the latch's own gate copy   -2.5 ps (status)     n/r
40 ps after the mean (one level later)     +1.8 ps (sign-off)   56.3 ps, 272 over
Status at 40 ps, egress at 20 ps           -8.5 ps (egress)     n/r
A clock buffer ahead of the status gate    -3.8 ps (egress)     n/r
A clock buffer ahead of each gate (L4)     +3.4 ps              55.0 ps, 272 over
=========================================  ===================  ====================

The window between the egress enable and the port skew is about 10 ps,
finer than either step, and the tree stage's estimate of the gates'
clock pins read up to 50 ps later than the routed layout. L4 keeps the
buffer ahead of each gate, so that timing is met, and its port skew
stays open in the list of pending items.

9 Whole runs S6 and S7
======================

The whole lane run on layout L4 (S6) took 21 min 25 s. Every check
passed but the clocks, which stay open on the port skew of the egress
registers at SS in each mode that times the clock at speed. The
verdict and the failing item are listed below.

.. code-block:: text

   SIGNOFF OPEN acs_lane (not signed off): 26 passed; open: clocks
   clocks  port_skew/func/SS/clk  0.05498 ns (at most 0.04444),
           u_egress.hdr_out_slot[15]$_DFF_P_/CLK at 0.2578, mean 0.2028;
           272 of 1146 port registers over
           (the same in capture and bist)

The lane's figures of S6 are listed below, beside those of S4.

=======================  ==============  ==============
Figure                   Lane L3 (S4)    Lane L4 (S6)
=======================  ==============  ==============
Setup slack, SS          +2.1 ps         +0.8 ps
Hold slack, FF           +6.4 ps         +8.1 ps
Port skew, SS            39.6 ps         55.0 ps
Clock slew at TT         32.8 ps         30.2 ps
Static drop              0.25%           0.23%
Router markers           0               0
DRC, LVS                 pass, pass      pass, pass
Cell area                2,826 um2       2,884 um2
Utilisation              58.9%           59.8%
Power (workload)         16.63 mW        16.84 mW
=======================  ==============  ==============

The whole top run on layouts L4 and T5 (S7) took 19 min 58 s. Every
check passed but levels, which stays open while the lane's own run is
OPEN. The workload now passes on the final netlist (115.2 mW), so the
drop rests on power that a passing run gave.

.. code-block:: text

   SIGNOFF OPEN acs_top (not signed off): 28 passed; open: levels
   levels  acs_lane  build/signoff/acs_lane/report.json says OPEN

Neither level was signed off on these layouts. The lane's port skew
was the one open item, and the top followed it. The flat check of the
same layouts measured 192 ps of skew across the hierarchy.

10 Lane, whole run S8 (L5)
==========================

Layout L5 took the ``hdr_out_ready`` budget of 630 ps, and its gate
copies hang at the mean (``clock_balance.rst``). The whole run took
19 min 8 s. Every check passed, the clocks with a port skew of 21.6 ps,
and only ``record`` failed, because the figures had moved from those
recorded for L4.

.. code-block:: text

   SIGNOFF FAIL acs_lane (not signed off): 27 passed; failed: record
   record  cell_area_um2: 2825.2, recorded as 2884 (within 57.7)
   record  setup_slack_ns: 0.032394, recorded as 0.000764 (within 0.0178)

11 ``make signoff`` from a clean checkout (S9 and S10)
======================================================

The target was run on a fresh clone of commit 72756d3, with an empty
build folder, 8 threads for the flow and 4 cores for each sign-off
run, and ``--record`` so that ``signoff.csv`` took the new figures. It
rebuilt both levels from synthesis to GDS, ran the lane's and the
top's whole sign-off in turn, then the project's own checks and the
scan-cell map, and ended with exit status 0 after 38 min 0 s. The
rebuilt layouts are the same as those of the working build (the final
DEFs of both levels have equal checksums). The verdicts are listed
below.

.. code-block:: text

   SIGNOFF PASS acs_lane: 26 passed; not applicable: lock, frozen, antenna,
     rebuilt, levels, goals, faults, record
   SIGNOFF PASS acs_top: 28 passed; not applicable: lock, frozen, antenna,
     rebuilt, faults, record
   scan_shift: 16 chains pass
   flat_timing: func, all figures met  (also shift, capture, bist)
   scan map check: 22733 rows, 22733 parities traced, 0 errors

The check ``lock`` is not applicable in a clone outside the project's
working folder, where the locked limits are not present to compare;
in the working folder it passes (S8). The figures of both levels are
listed below, beside those of S6 and S7.

=========================  ============  ============  ============  ============
Figure                     Lane L4 (S6)  Lane L6 (S9)  Top T5 (S7)   Top T6 (S10)
=========================  ============  ============  ============  ============
Setup slack, SS            +0.8 ps       +32.8 ps      +14.9 ps      +40.1 ps
Hold slack, FF             +8.1 ps       +2.3 ps       +9.0 ps       +4.7 ps
Port skew, SS              55.0 ps       21.6 ps       42.4 ps       34.3 ps
Clock slew at TT           30.2 ps       31.5 ps       35.5 ps       29.7 ps
Static drop                0.23%         0.31%         1.85%         1.69%
Router markers, DRC        0, 0          0, 0          0, 0          0, 0
Cell area                  2,884 um2     2,790 um2     2,109 um2     1,990 um2
Placed cells               n/r           15,845        n/r           15,779
Power (workload)           16.84 mW      16.63 mW      115.2 mW      114.8 mW
=========================  ============  ============  ============  ============

The lane's hold slack at FF is +2.3 ps at sign-off, against +6.3 ps
in the router's own timing with its 6 ps margin. No end that meets
hold is padded any more, so this margin is thin. A lane margin of
9 ps changed the lane's views and with them the top's tree, and was
taken back (``clock_balance.rst``).

12 ``make signoff`` on layouts L7 and T7 (S11 and S12)
======================================================

Layouts L7 and T7 carry the status counters' load path, the
configuration decoder's fix and the clock stage of
``clock_balance.rst``, sections 6 and 7. The target was run on a fresh
clone of commit 8b0262c with an empty build folder and 8 threads. The
first call also asked for ``--release`` with ``--record``, which
sign-off refuses in one run, so both runs stopped at once with
SIGNOFF ERROR after the build (3 min 29 s) and the own checks had
passed. The second call, with ``--record`` and 8 cores for each run,
found the builds current and ran the lane's and the top's whole
sign-off, the own checks and the scan-cell map again, and ended with
exit status 0 after 23 min 29 s.

.. code-block:: text

   SIGNOFF PASS acs_lane: 27 passed; not applicable: lock, frozen, antenna,
     rebuilt, levels, faults, record
   SIGNOFF PASS acs_top: 28 passed; not applicable: lock, frozen, antenna,
     rebuilt, faults, record
   scan_shift: 16 chains pass
   flat_timing: func, all figures met  (also shift, capture, bist)
   scan map check: 22875 rows, 22875 parities traced, 0 errors

The figures of both levels are listed below, beside those of S9 and
S10.

=========================  ==============  ==============  ==============  ==============
Figure                     Lane L6 (S9)    Lane L7 (S11)   Top T6 (S10)    Top T7 (S12)
=========================  ==============  ==============  ==============  ==============
Setup slack, SS            +32.8 ps        +13.3 ps        +40.1 ps        +67.6 ps
Hold slack, FF             +2.3 ps         +7.7 ps         +4.7 ps         +8.0 ps
Port skew, SS              21.6 ps         23.8 ps         34.3 ps         29.0 ps
Clock slew at TT           31.5 ps         56.1 ps         29.7 ps         35.2 ps
Static drop                0.31%           0.39%           1.69%           1.71%
Router markers, DRC        0, 0            0, 0            0, 0            0, 0
Cell area                  2,790 um2       2,830 um2       1,990 um2       2,027 um2
Die area                   6,251.9 um2     6,326.6 um2     44,305.5 um2    44,305.5 um2
Placed cells               15,845          15,940          15,779          16,297
Power (workload)           16.63 mW        16.82 mW        114.8 mW        115.6 mW
=========================  ==============  ==============  ==============  ==============

The lane's worst setup paths run from ``hdr_out_ready`` to the enables
of the egress and status clock gates, at +13.3 ps. The lane's clock
slew of 56.1 ps is at ``u_egress.hdr_out_slot[119]``, and its drop of
0.39% on VSS at the buffer beside its SRAM's clock pin. The lane's die
grew with its cells, from 6,251.9 to 6,326.6 um2, against the goal of
6,380 um2.

13 ``make signoff`` on layouts L7 and T8 (S15 and S16)
======================================================

Layout T8 differs from T7 only in the flavours of the buffers that
feed the lanes' clock pins, now set against the mean of the rising
and the falling edge (``clock_balance.rst``, try p). The target was
run on a fresh clone of commit ae007fd with an empty build folder, 8
threads and 8 cores for each sign-off run, with ``--record``, and
ended with exit status 0 after 24 min 13 s. ``make release`` followed
on the same build (``release.rst``).

.. code-block:: text

   SIGNOFF PASS acs_lane: 27 passed; not applicable: lock, frozen, antenna,
     rebuilt, levels, faults, record
   SIGNOFF PASS acs_top: 28 passed; not applicable: lock, frozen, antenna,
     rebuilt, faults, record
   scan_shift: 16 chains pass
   flat_timing: func, all figures met  (also shift, capture, bist)
   flat func  skew clk ss rise  73.8 ps (latency 267.3 to 341.1 ps)
   flat func  skew clk ss fall  84.6 ps (latency 278.8 to 363.4 ps)
   scan map check: 22875 rows, 22875 parities traced, 0 errors

The lane's layout and figures are those of S11. The top's sign-off
figures equal those of S12 but for its power, 115.6 mW, and its port
skew, 29.0 ps, which moved in the last digit. Flat timing gave setup
+18.2 ps against +20.4 ps on T7, and hold +8.5 ps as before.

14 Release 1.0 (S19 and S20)
============================

Release 1.0 is commit 0889e39. The target was run on a fresh clone of
that commit with an empty build folder, 8 threads and 8 cores for each
sign-off run, and ``SIGNOFF_FLAGS=--release``, so that both whole runs
applied the release bars. It ended with exit status 0 after 23 min
4 s, and ``make handoff`` followed on the same build (``handoff.rst``).

.. code-block:: text

   SIGNOFF PASS acs_lane: 29 passed; not applicable: lock, frozen, antenna,
     levels, faults
   SIGNOFF PASS acs_top: 30 passed; not applicable: lock, frozen, antenna,
     faults
   PASS  rebuilt      7 of 7 items passed                (each level)
   PASS  mutants      2 of 2 items passed                (each level)
   PASS  record       16 of 16 items passed              (acs_lane)
   PASS  record       17 of 17 items passed              (acs_top)
   scan_shift: 16 chains pass
   test_access: run bist passed
   test_access: run bist_fault passed
   test_access: run tap_table passed
   flat func  skew clk ss rise  73.8 ps (latency 267.3 to 341.1 ps)
   flat func  skew clk ss fall  84.6 ps (latency 278.8 to 363.4 ps)
   scan map check: 22875 rows, 22875 parities traced, 0 errors

The final DEF, netlist and SPEF files of both levels are byte for byte
those of S15 and S16, and every figure of those runs was measured
again unchanged (setup +13.3 and +67.6 ps, hold +7.7 and +8.0 ps,
drop 0.39% and 1.71%, power 16.82 and 115.6 mW). The mutant figures
are those of S13 and S14 (lane 28 of 30 and 19 of 20, top 29 of 30
and 20 of 20). The new ``rebuilt`` check passed on both levels, and
the TAP table was checked on the final netlists for the first time.
The lock check reads N/A in a clone outside the project's own folder;
``signoff lock`` passed in the checkout.

15 Spare-cell ECO on layouts L8 and T9 (S21 to S24)
===================================================

Layouts L8 and T9 are layouts L7 and T8 with the spare cells of
release 1.1 (``spare_eco.rst``). They were judged by the ECO's own
configurations, ``signoff/acs_lane_spare.toml`` and
``signoff/acs_top_spare.toml``, with 8 cores. S21 and S22 failed only
on ``record``, which had no row for the new configurations, and the
top's ``levels`` failed on the lane's verdict. S23 and S24 ran the same
configurations with ``--record`` and passed.

.. code-block:: text

   SIGNOFF FAIL acs_lane_spare (not signed off): 31 passed; failed: record;
     not applicable: antenna, levels                                   (S21)
   SIGNOFF FAIL acs_top_spare (not signed off): 31 passed; failed: levels,
     record; not applicable: antenna                                   (S22)
   SIGNOFF PASS acs_lane_spare: 31 passed; not applicable: antenna, levels,
     record                                                            (S23)
   SIGNOFF PASS acs_top_spare: 32 passed; not applicable: antenna, record
                                                                       (S24)
   PASS  frozen       6 of 6 items passed                (each level)
   figures: nets_rerouted=16 (acs_lane_spare), 21 (acs_top_spare)
   PASS  faults       3 of 3 items passed                (acs_lane_spare)
   PASS  faults       6 of 6 items passed                (acs_top_spare)
        note: not a full proof: 111 of 16544 compare points rest on 20000
          random cycles                                  (rtl, acs_lane_spare)
        note: not a full proof: 60 of 8367 compare points rest on 20000
          random cycles                                  (rtl, acs_top_spare)

Every timing, drop, slew and power figure equals that of release 1.0
(S19 and S20), as listed in ``spare_eco.rst``, section 3. The lane's
extra bench was added after S23, so S21 to S24 count the design's own
bench alone in ``coverage`` and ``mutants``.

16 Release 1.1 (S25 to S28)
===========================

``make signoff`` with ``SIGNOFF_FLAGS=--release`` now builds release
1.0's layouts, runs the spare-cell ECO on them and judges the ECO
layouts with the ECO's configurations. It was first run on a fresh
clone of commit 92dffac with an empty build folder, 8 threads and 8
cores for each sign-off run (S25 and S26). Both levels passed with the
release bars, and the target ended with exit status 0 after 25 min
41 s, but ``make handoff`` then stopped at its manifest, which was
given no layout folder. Commit 2a2ae6d mended only that, and is
release 1.1. The same target on a fresh clone of it gave S27 and S28.

.. code-block:: text

   SIGNOFF PASS acs_lane_spare: 31 passed; not applicable: lock, antenna,
     levels                                                      (S25, S27)
   SIGNOFF PASS acs_top_spare: 32 passed; not applicable: lock, antenna
                                                                 (S26, S28)
   PASS  frozen       6 of 6 items passed                (each level)
   PASS  faults       3 of 3 items passed                (acs_lane_spare)
   PASS  faults       6 of 6 items passed                (acs_top_spare)
   PASS  mutants      2 of 2 items passed                (each level)
        note: survivor 91 (control): rtl/lane/lane_decode.sv:89: 'in_request.op
          == MOP_READ' stuck at 1, in the logic of u_decode.command
   PASS  record       16 of 16 items passed              (acs_lane_spare)

Both clean builds gave layouts L7 and T8 with the DEF digests of
release 1.0 (``79dbb152a4e6`` and ``4192f29fdf2d``), and the ECO
layouts L8 and T9 with ``4c5ebd261636`` and ``1a53347f9fea``, those of
S21 to S24. Every figure is therefore that of S21 and S22, and every
margin that of release 1.0.

At the release bars the lane's mutant check counts the top's bench
alone, and lists the survivor at ``lane_decode.sv:89`` (19 of 20 in
control logic). Outside them, with the lane's own bench, a run of the
mutant check alone caught it (20 of 20, run M1 on the build of S23).
The lock check reads N/A in a clone outside the project's folder;
``signoff lock`` passed in the checkout.

17 Release 1.2 (S29 to S33)
===========================

The 1.2 configurations (``signoff/acs_lane_metal.toml`` and
``signoff/acs_top_metal.toml``) judge layouts L9 and T10 against the
patched sources, with ``frozen`` holding ``base_layers``,
``clock_tree``, ``pins`` and ``outline`` of L8 and T9. The first lane
run (S29) failed only ``rebuilt``, on the lane's timing models, which
had not yet been renewed in ``views/``, and ``record``, which had no
row. After ``make views-update`` the lane (S30) and the top (S31) ran
with ``--record``. The top's ``faults`` failed in S31 because the disk
filled while the project was copied. With space freed it passed 7 of 7
in a run of its own.

``make signoff`` with ``SIGNOFF_FLAGS=--release`` on a fresh clone of
commit 73e7341, beside the lock folder, with an empty build folder, 8
threads and 8 cores for each sign-off run, rebuilt L7, T8, L8, T9, L9
and T10 and passed on both levels (S32 and S33), with every own check
and the GDS XOR of both levels, in 28 min 20 s. ``make handoff``
followed in 15 s.

.. code-block:: text

   SIGNOFF PASS acs_lane_metal: 32 passed; not applicable: antenna, levels  (S32)
   SIGNOFF PASS acs_top_metal: 33 passed; not applicable: antenna           (S33)
   PASS  frozen       4 of 4 items passed                (each level)
        nets_rerouted 30 (lane) and 5 (top), the changed nets
   PASS  equiv        6 of 6 items passed                (each level)
   PASS  rebuilt      7 of 7 items passed                (each level)
   PASS  faults       4 of 4 items passed                (acs_lane_metal)
   PASS  faults       7 of 7 items passed                (acs_top_metal)
   PASS  record       16 of 16 items passed              (acs_lane_metal)
   gds_xor: PASS: only routing and via layers differ (M2 drawing, V1 drawing,
     V2 drawing, M3 drawing, V3 drawing, M4 drawing, V4 drawing, M5 drawing,
     V5 drawing, M6 drawing)                             (each level)

The clean build gave the DEF digests below, the first four those of
releases 1.0 and 1.1, and the last two those of the working build.

======  ==============
Layout  DEF digest
======  ==============
L7      79dbb152a4e6
T8      4192f29fdf2d
L8      4c5ebd261636
T9      1a53347f9fea
L9      4e02658fd48c
T10     2aae48d35aa6
======  ==============

The figures of S32 and S33 against release 1.1's (S27 and S28) are
listed below. Only the lane's setup slack moved.

=================================  ==============  ==============
Figure                             1.1             1.2
=================================  ==============  ==============
lane setup / hold, ps              +13.3 / +7.7    +14.0 / +7.7
top setup / hold, ps               +67.6 / +8.0    +67.6 / +8.0
lane clock slew, ps                56.1            56.0
lane / top static drop             0.39% / 1.71%   0.39% / 1.71%
lane / top power, mW               16.82 / 115.6   16.82 / 115.6
=================================  ==============  ==============

The mutant draws of S32 and S33 placed no mutant in the changed logic.
They list three survivors in the lane, ``lane_payload.sv:75`` and
``lane_rid_table.sv:128`` among all mutants and ``lane_decode.sv:89``
in control logic, and one at the top, ``bank_arbiter.sv:160``.

18 Release 2.0 (S34 to S41)
===========================

Release 2.0 is judged by four configurations on the same layouts, L13
and T22: ``acs_lane_1250`` and ``acs_top_1250`` at 800 ps and
``acs_lane`` and ``acs_top`` at 888.8 ps, each top reading the lane run
of its own grade. The first whole runs (S34 to S37) were made with
``--record`` on the working build. The lane's run at 1.25 GHz (S34)
failed only ``rebuilt``, since ``views/`` still held release 1.2's
views, and the top's (S35) failed ``levels`` on that result and
``faults`` on the patch of review row B6, which no longer applied to
the rewritten decoder. After ``make views-update`` and a new B6 patch,
the 1.125 GHz runs (S36 and S37) passed, and the top's faults passed 7
of 7 in a run of their own.

``make signoff THREADS=8 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--release`` on a
fresh clone of commit dd5e908, beside the lock folder, with an empty
build folder, rebuilt L13 and T22 byte for byte in their DEF (SHA-256
``70af9ca390af`` and ``04f83d45d8c6``) and passed on all four
configurations (S38 to S41) with every own check, in 46 min 56 s.

.. code-block:: text

   SIGNOFF PASS acs_lane_1250: 31 passed; not applicable: frozen, antenna, levels   (S38)
   SIGNOFF PASS acs_top_1250: 32 passed; not applicable: frozen, antenna            (S39)
   SIGNOFF PASS acs_lane: 31 passed; not applicable: frozen, antenna, levels        (S40)
   SIGNOFF PASS acs_top: 32 passed; not applicable: frozen, antenna                 (S41)
   figures: setup_slack_ns=0.017767 hold_slack_ns=0.007274 power_mw=18.708          (S38)
   figures: setup_slack_ns=0.010967 hold_slack_ns=0.007257 power_mw=129.34          (S39)
   figures: setup_slack_ns=0.106567 hold_slack_ns=0.007274 power_mw=16.860          (S40)
   figures: setup_slack_ns=0.088056 hold_slack_ns=0.007257 power_mw=116.58          (S41)

The figures against release 1.2's are in ``release_2_0.rst``,
section 6.

19 Release 2.1 (B1 to B4, S42 to S49)
=====================================

Release 2.0's layouts were judged over the new power window with
``--only power,ir`` (B1 to B4). Only B1 failed, on the lane's drop,
0.407% against 0.4% (``release_2_1.rst``, section 1).

The first whole runs of release 2.1's layouts L18 and T35 (S42 to S45)
were made with ``--record`` on the working build. The top's run at
1.25 GHz (S43) failed only ``rebuilt``, since ``views/`` still held
the top's timing models of an earlier trial layout; after the views
were renewed, the 1.125 GHz runs passed, and every own check passed.
The planted faults of the new review rows were caught:
``maint_dropped_from_enable`` by ``config`` in the lane runs and
``bist_finished_stopped`` and ``release2_idcode`` by ``bist`` and
``tap`` in the top runs.

.. code-block:: text

   SIGNOFF PASS acs_lane_1250: 30 passed; not applicable: frozen, antenna, levels, record   (S42)
   SIGNOFF FAIL acs_top_1250 (not signed off): 30 passed; failed: rebuilt; not applicable: frozen, antenna, record   (S43)
   SIGNOFF PASS acs_lane: 30 passed; not applicable: frozen, antenna, levels, record        (S44)
   SIGNOFF PASS acs_top: 31 passed; not applicable: frozen, antenna, record                 (S45)
   figures: power_mw=16.408 setup_slack_ns=0.020396 hold_slack_ns=0.007224 logic_power_mw=10.642   (S42)
   figures: power_mw=119.896 setup_slack_ns=0.025231 hold_slack_ns=0.009289 logic_power_mw=8.1905  (S43)

``make signoff THREADS=8 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--release`` on a
fresh clone of commit c498aaa, beside the lock folder, with an empty
build folder, rebuilt L18 and T35 byte for byte in their DEF (SHA-1
``7ad9b681c42b`` and ``9dff1d82b096``, SHA-256 ``b2531c0ca364`` and
``c95fd192356e``) and passed on all four
configurations (S46 to S49), the goals of logic power included, with
every own check, in 53 min 15 s. ``make handoff`` followed in 24 s.

.. code-block:: text

   SIGNOFF PASS acs_lane_1250: 31 passed; not applicable: frozen, antenna, levels   (S46)
   SIGNOFF PASS acs_top_1250: 32 passed; not applicable: frozen, antenna            (S47)
   SIGNOFF PASS acs_lane: 31 passed; not applicable: frozen, antenna, levels        (S48)
   SIGNOFF PASS acs_top: 32 passed; not applicable: frozen, antenna                 (S49)
