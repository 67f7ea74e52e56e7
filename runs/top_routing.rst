.. ------------------------------------------------------------------
.. top_routing.rst   Top global routing overflow beside lane 3
.. ------------------------------------------------------------------

====================================
Top routing: overflow beside lane 3
====================================

1 Failing report
================

The first global route of the top ended in overflow at the south-west
corner of lane 3, and every later try up to the fix did the same.

.. code-block:: text

   [WARNING GRT-9012] 2% of the die asks for more than detailed routing can fill,
     up to 309% near (13.7, 17.1) um. ... 1036 gcell edges short of free tracks
   [WARNING GRT-1285] 1255 nets must cross the edge of the area from (0.0, 14.8)
     to (13.7, 46.7) um, but at these settings the router counts 1172 tracks across it
   [ERROR GRT-0116] Global routing finished with congestion.

A detailed route started on that overflow rose from 77,689 to 161,054
markers in its second pass and was stopped.

2 Diagnosis
===========

The lane's abstract closes M1 to M6 over the whole lane, so between
the south strip and the bank strip only the two corridors beside the
lanes (13.4 um each) and M7 over the lanes remain. The route guides
showed 1,089 vertical nets crossing the west corridor 16 um above the
die's south edge. Almost all of them joined cells in the corridor to
``u_cfg_decoder`` or ``u_mbist_ctrl``, which the floorplan held in the
south strip. Both units read every bank and every lane, so their read
buses and the repeaters on them were pulled up the corridor. The
lane's west pins stood two tracks apart, which added local overflow
where the corridor meets the lane's edge.

3 Tries
=======

Each try below was judged at global route, on the same lane views.

=====================================================  ==========================
Change                                                 Gcell edges short
=====================================================  ==========================
None (lane pins three tracks apart, new lane views)    743
Die 10 um wider (``EDGE_X`` 8.1 um)                    590
Channel between lanes 2 and 3 at 8.1 um                777
South strip 21.6 um tall                               4,054
South strip 21.6 um tall, die 10 um wider              955
Soft blockage at 20% density in the corridors          22% of the die over
``u_cfg_decoder`` free, TAP and BIST in the strip      1,795
Only the TAP held in the south strip                   0
=====================================================  ==========================

4 Fix
=====

Lane pins now stand three tracks apart on every edge, as the
specification's pin count allows, and only ``u_tap_ctrl`` is held in
the south strip. The configuration decoder and the BIST controller
are placed freely, near the banks and lanes that they read. The top
then routed with no overflow and no marker after detailed routing.
The specification still places both units in the south strip, and
that text needs the same change.
