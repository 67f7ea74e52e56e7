.. ------------------------------------------------------------------
.. metal_eco.rst   Metal-only functional ECO of release 1.2
.. ------------------------------------------------------------------

=========================================
Metal-only functional ECO of release 1.2
=========================================

1 Run
=====

Release 1.2 routes a completion to ``own_port`` by ``uf`` and gives
the IDCODE version 1, as an ECO in metal and via layers on the routed
layouts of release 1.1, L8 (``acs_lane``) and T9 (``acs_top``). The
stage (``flow/eco/metal_fix.tcl`` with ``flow/lane/fix.tcl`` and
``flow/top/fix.tcl``, ``make lane-metal`` and ``make top-metal``)
finds the nets of the change by their function, builds the new gates
from the spare cells, routes only the changed nets and writes its
layout, GDS, views and constraints under ``build/metal``. The results
are layouts L9 and T10. The pictures below mark the spares that the
change uses in blue and the others in red.

.. image:: acs_lane_fix.png
   :alt: Lane L9 with the 12 spares of the change in blue

.. image:: acs_top_fix.png
   :alt: Top T10 with the 2 spares of the change in blue, near the TAP

The stage's report for each level is listed below. Distances run from
each gate's output pin to the mean of its inputs' drivers and its
loads.

=======  =====  ========================================  ===========  =======  ========  ========  =======  =========
Layout   Gates  Spares used                               Distance,    Changed  Tie pins  Layers    Router   Spares
                                                          um           nets     moved               markers  without
                                                                                                             access
=======  =====  ========================================  ===========  =======  ========  ========  =======  =========
L9       12     2 INV, 2 NOR2, 3 NAND2, 3 AOI22, 2 OAI22  5.2 to 26.0  30       23        M2 to M4  0        52 of 144
                in clusters grid_0_3 to grid_0_6
T10      2      1 INV, 1 AOI22 of cluster west_0          3.4 and 8.5  5        3         M2, M3    0        60 of 180
=======  =====  ========================================  ===========  =======  ========  ========  =======  =========

The gates, their spares and pins, and the loads that each took over
are in ``build/metal/*/reports/*_fix_gates.tsv``. Of the lane's 30
changed nets, 12 are new, 4 are tie nets, and the rest are existing
nets that gained or lost pins. Four of those, the inverters that fed
the reason bits into the decision, keep their driver and lose every
load.

2 Tries
=======

N1. The change was first written with the ``dest`` comparison three
gates ahead of the decision. The lane routed clean, but flat timing at
SS missed setup by 237.2 ps (``make flat-timing``), from
``u_payload.out_slot[225]`` through the comparison, five spares and
their wires into the rewrite of ``u_access_check.out_slot``. The gates
were rearranged so that the comparison's inverted net, which comes
before its heavily loaded inverter, joins one OAI21 ahead of the
decision, and ``uf`` and the completion bit are combined first
(layouts L9 and T10). The worst path through a new gate then
has +65.5 ps at SS, and flat setup is +18.2 ps, as in release 1.1.

N2. Blockages of 0.3 um around every clock shape on M2 and M3 walled in
the flops' own pins and left 19 to 141 markers. The via pads onto the
cells' clock pins, shorter than 0.1 um, now take 0.1 um, and next to a
changed net's pin the blockage stops 0.05 um short of the pin. The
changed nets route on M2 and M3 alone with one net inside 0.3 um of a
clock wire, and clean on M2 to M4.

N3. Every try moved the lane's SS latency file by one rounding step
(the table below). The SS values of release 1.1 stood 0.0027 ps (rising
edge) and 0.0006 ps (falling edge) below their next step. A per-register
comparison of clock arrival shows the increase spread over the leaves
of several clock gates, up to +0.085 ps on 24 registers, from coupling
that the extractor counts to ground because each part is below its
threshold. Blocking the layers under the clock trunks as well did not
bring it under a step.

=====================================  =========  ============  ============
Try                                    Layers     Mean arrival  SS latency
                                                  at SS, ps     file
=====================================  =========  ============  ============
release 1.1 (L8)                       n/a        183.2823      183.28
clock pad blockages 0.1 um             M2, M3     +0.0044       183.29
pads 0.2 um                            M2 to M4   +0.0080       183.29
under the trunks as well               M2 to M4   +0.0051       183.29
L9                                     M2 to M4   +0.0062       183.29
=====================================  =========  ============  ============

As section 14.2 of the plan allows, the lane's SS latency file was
renewed in ``views/`` with this reason. The TT and FF files equal
release 1.1's, the abstracts of both levels equal release 1.0's, and
flat timing on L9 and T10 gives release 1.1's figures, so the level
above keeps its floorplan and its tree.

3 Figures
=========

Release 1.2's figures are set against release 1.1's below. Lane
figures come from sign-off runs S30 and S32, the top's from S31 and
S33, and flat figures from ``make flat-timing`` on L9 and T10.

==============================  ==========  ==========
Figure                          1.1         1.2
==============================  ==========  ==========
lane setup at SS, ps            +13.3       +14.0
lane hold at FF, ps             +7.7        +7.7
flat setup at SS, ps            +18.2       +18.2
flat hold at FF, ps             +8.5        +8.5
flat skew at SS, rise/fall, ps  73.8/84.6   73.8/84.6
flat skew at FF, rise/fall, ps  44.3/47.9   44.3/47.9
lane power, mW                  16.82       16.82
==============================  ==========  ==========

The worst setup path at SS and hold path at FF through each changed
net, on the extracted layouts in the functional mode, are listed below
from ``make -f flow/eco/metal.mk LEVEL=lane fix-timing`` (and
``LEVEL=top``), whose tables in ``build/metal/*/reports`` also name
each path's ends. Tie nets hold no timed path, and the four nets
without a load carry none. In the lane the new gates have at least
+65.5 ps of setup and +51.6 ps of hold, and the worst setup path runs
from ``u_payload.out_slot[225]`` (``dest``) to
``u_access_check.out_slot[142]``. The existing nets that gained a load
keep at least +23.5 ps of hold, on the scan path from ``out_fields[0]``
to ``out_fields[28]``, whose wire was routed again with the rest.

=======  ==========================  ===========  ==========
Level    Net                         Setup at     Hold at
                                     SS, ps       FF, ps
=======  ==========================  ===========  ==========
lane     ``eco12_forward``           +228.0       +137.7
lane     ``eco12_returning``         +228.0       +123.0
lane     ``eco12_other_n``           +65.5        +123.0
lane     ``eco12_none_n``            +65.5        +117.6
lane     ``eco12_none_set``          +65.5        +117.6
lane     ``eco12_loop_n``            +67.1        +126.6
lane     ``eco12_reason0``           +98.2        +51.6
lane     ``eco12_reason1``           +82.9        +58.8
lane     ``eco12_reason2``           +71.2        +67.0
lane     ``eco12_reason3``           +67.1        +68.9
lane     ``eco12_redirect``          +79.3        +125.9
lane     ``eco12_redirect_n``        +79.3        +125.9
lane     ``spare_grid_0_4_tie_low``  tie          tie
lane     ``_03565_``                 +228.0       +39.8
lane     ``_03571_``                 +261.8       +31.6
lane     ``net130``                  +65.5        +100.5
lane     ``spare_grid_0_5_tie_low``  tie          tie
lane     ``_07060_``                 +79.3        +116.7
lane     ``_07089_``                 +255.4       +117.6
lane     ``_03544_``                 +279.8       +23.5
lane     ``_10179_``                 no load      no load
lane     ``_03545_``                 +269.8       +29.9
lane     ``_10183_``                 no load      no load
lane     ``spare_grid_0_6_tie_low``  tie          tie
lane     ``_03546_``                 +255.4       +35.2
lane     ``_10186_``                 no load      no load
lane     ``spare_grid_0_3_tie_low``  tie          tie
lane     ``_03547_``                 +276.7       +30.3
lane     ``_10188_``                 no load      no load
lane     ``_03566_``                 +298.3       +26.2
top      ``eco12_data28_n``          +620.0       +60.2
top      ``eco12_data28``            +620.0       +60.2
top      ``spare_west_0_tie_low``    tie          tie
top      ``_07716_``                 +620.0       +60.2
top      ``_07690_``                 +19527.8     +69.0
=======  ==========================  ===========  ==========

4 Masks
=======

The GDS XOR of each level against release 1.1 (``make gds-xor-lane
gds-xor-top``) lists the layers below, and no base layer. The M4 to M6
shapes are wires of existing nets that were routed again and left those
layers.

=======  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
Level    M2   V1   V2   M3   V3   M4   V4   M5   V5   M6
=======  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
lane     455  132  828  398  26   14   2    2    2    1
=======  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===

The top differs on the same ten layers, the lane's changes counted in
each of its four instances. ``make gds-xor-bad LEVEL=lane`` and
``LEVEL=top`` move one cell of the 1.2 GDS by a site and see the XOR
fail on 14 base layers.

5 Not checked
=============

The check of the lane's latency files against release 1.1 failed at
SS, as section 2 says. Of the DRC windows that hold a changed wire, the
release draw and seeded runs (D2: seeds 8 and 9 in the lane, 16 seeds
at the top) drew all 14 of the lane's and 39 of the top's 45, and
every run passed (``drc_coverage_lane_metal.tsv`` and
``drc_coverage_top_metal.tsv``). The six top windows not drawn lie
over the lanes, and no seed of release 1.1 drew them either.

.. code-block:: text

   drc windows: 14 of 14 windows with a changed wire drawn
   drc windows: 39 of 45 windows with a changed wire drawn
   drc windows: not drawn: 10,4 10,18 11,8 11,23 13,9 13,17
