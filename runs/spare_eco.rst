.. ------------------------------------------------------------------
.. spare_eco.rst   Spare-cell ECO of release 1.1
.. ------------------------------------------------------------------

==============================
Spare-cell ECO of release 1.1
==============================

1 Run
=====

Release 1.1 adds spare cells to both levels as an ECO on the routed
layouts of release 1.0, L7 (``acs_lane``) and T8 (``acs_top``). The
ECO stage (``flow/eco/spare_cells.tcl``, ``make lane-spare`` and
``make top-spare``) reads the final database of each level, places the
clusters in the fill, routes their ties and writes its layout, GDS,
views and constraints under ``build/spare``. The resulting layouts are
L8 and T9. Both pictures below mark the spare cells in red, and show
the other cells as outlines, without fill, taps or wires.

.. image:: acs_lane_spare.png
   :alt: Lane L8 with its 16 spare clusters marked

.. image:: acs_top_spare.png
   :alt: Top T9 with its 20 spare clusters marked

The stage's report for each level is listed below.

========  ========  =====  =========  =====  ==========  ========  ========
Layout    Clusters  Cells  Area, um2  Share  Fill taken  Fill put  Tie nets
                                             out         back
========  ========  =====  =========  =====  ==========  ========  ========
L8        16        192    21.23      0.75%  191         413       16
T9        20        241    26.91      1.33%  195         368       21
========  ========  =====  =========  =====  ==========  ========  ========

The fill put back outnumbers the fill taken out because the ends of a
span around a cluster take smaller fill cells. The distances from the
placed cells to the nearest cluster centre, measured on L8 and T9 by
the stage (``build/spare/*/reports/*_spare_reach.tsv``), are listed
below. For the top's units the cells are their named registers, and
for the edge regions every cell west or east of the lanes.

==========================  =====  ========  ============  ============
Cells                       Count  Mean, um  Farthest, um  Along the
                                                           axes, um
==========================  =====  ========  ============  ============
lane registers (L8)         5,377  7.1       14.7          20.7
configuration decoder       457    9.2       23.7          33.1
MBIST controller            310    6.4       38.3          48.3
group control               17     6.5       30.0          41.4
return crossbar             441    23.5      68.3          85.7
bank arbiter                224    12.3      27.0          30.2
TAP                         145    4.0       7.7           10.0
west edge region            3,776  11.9      79.4          80.5
east edge region            1,207  19.2      46.3          55.9
==========================  =====  ========  ============  ============

2 Tries
=======

The first tries routed the ties with the router as it stands, and each
later try answered what the one before it showed. All were judged on
the lane, and the last one was then run on both levels. The tries are
listed below.

=====  =========================================  ==========================================
Try    Change                                     Result
=====  =========================================  ==========================================
E1     clusters in spans of fill, ties routed by  11 nets of release 1.0 moved to make way
       the detailed router                        for the ties (``_00989_`` lost an M2
                                                  segment and gained an M4 detour)
E2     every other net marked special for the     16 router markers: shorts of ties and of
       route                                      the spare scan flops' M2 pins with the
                                                  held nets, which the router had ignored
E3     held nets copied as special wires for the  no net moved and no marker, but the
       route, spare pins on M1 and M2 kept        lane's latency file at SS read 183.29 and
       0.018 um from the wires above              193.65 ps against 183.28 and 193.64
E4     spares 0.3 um from clock wires on M1 to    ties walled in by the blockages (DRT-9911)
       M4, clock wires blocked on M2 and M3 for   or three end-of-line markers, and the
       the ties, pins kept 0.036 um off           latency moved further, to +0.03 ps
E5     layers above M3 blocked over the die for   16 ties left open, pins walled in
       the route
E6     ties held to M2 and M3 by the router's     no net moved, no marker, the latency files
       layer bounds, no blockages (L8)            of all three corners equal to release
                                                  1.0's
E7     E6 on the top, each input pin given room   no pin access on 16 spare pins (DRT-0073)
       for a via from M2 (T9)                     before the pin check, then no marker
=====  =========================================  ==========================================

The latency file holds the registers' mean clock arrival to 0.01 ps,
and the level above balances its tree against it. In E3 the mean rose
by 0.006 ps at SS, because ties routed on M4 and M5 ran beside the
clock trunks (``clk`` itself gained 0.13 fF of coupling to one tie)
and every register below a trunk arrived later. With the ties on M2
and M3 and the spares off the clock wires, the mean rose by 0.0015 ps
on the rising edge and 0.0013 ps on the falling edge, within the
file's rounding. The margin to the next rounding step is 0.0006 ps on
the falling edge at SS, so a future change near a clock wire can move
the file.

3 Sign-off
==========

Runs S21 and S22 judged L8 and T9 with the ECO's configurations
(``signoff/acs_lane_spare.toml``, ``signoff/acs_top_spare.toml``).
Every check passed but ``record``, which had no row for the new
configurations yet, and the top's ``levels``, which read the lane's
verdict. Runs S23 and S24 then recorded the figures. Some lines of
S21 and S22 are given below.

::

   PASS  frozen       6 of 6 items passed                (each level)
        note: clock_tree: frozen.except allows 16 changes      (acs_lane)
        note: logic: frozen.except allows 16 changes           (acs_lane)
   figures: cells_added=176 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=16
   figures: cells_added=222 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=21
   PASS  rebuilt      7 of 7 items passed                (each level)
   PASS  equiv        6 of 6 items passed                (each level)
   PASS  rtl          7 of 7 items passed                (each level)
   PASS  structure    7 of 7 items passed                (each level)
   PASS  lvs          7 of 7 items passed                (each level)
   PASS  faults       3 of 3 items passed                (acs_lane)
   PASS  faults       6 of 6 items passed                (acs_top)

The frozen check counts added cells without the tie cells, and no
fill. ``nets_rerouted`` equals the tie nets of each level. The spare
gates and ties needed no setting of ``structure``, ``equiv`` or
``rtl``, and the spare flops were accepted by all three as registers
that nothing reads. The scan map lists the 85 spare flops (16 in each
lane and 21 at the top) as unscanned, with their tied clock.

The figures of release 1.0 and of the ECO layouts are listed below.
Each margin is that of release 1.0.

============================  ===========  ===========
Figure                        Release 1.0  Release 1.1
                              (S19, S20)   (S21, S22)
============================  ===========  ===========
Lane setup, SS                +13.3 ps     +13.3 ps
Lane hold, FF                 +7.7 ps      +7.7 ps
Top setup, SS                 +67.6 ps     +67.6 ps
Top hold, FF                  +8.0 ps      +8.0 ps
Lane clock slew, TT           56.1 ps      56.1 ps
Lane drop                     0.39%        0.39%
Top drop                      1.71%        1.71%
Lane power                    16.82 mW     16.82 mW
Top power                     115.6 mW     115.6 mW
Flat setup, SS                +18.2 ps     +18.2 ps
Flat hold, FF                 +8.5 ps      +8.5 ps
Flat skew, SS rise and fall   73.8, 84.6   73.8, 84.6
Flat skew, FF rise and fall   44.3, 47.9   44.3, 47.9
Lane rows filled              55.1%        55.5%
============================  ===========  ===========

The flat figures are ``make flat-timing`` on the ECO netlists and
parasitics, and the row figure is ``make layout-figures``.
