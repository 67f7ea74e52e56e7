.. ------------------------------------------------------------------
.. integration.rst   Notes for placing the block in the switch
.. ------------------------------------------------------------------

=================================
Fornacite-ACS integration notes
=================================

1 Block
=======

Fornacite-ACS is the requester-ID and PASID access-check stage of one
x16 port, so a 144-lane switch places nine copies. Each copy is
delivered as one hardened block, ``acs_top``, which contains four
placed instances of the hardened lane partition ``acs_lane``. Its
function, ports and formats are given in the Fornacite-ACS
specification and the Fornacite-ACS interface specification.

2 Instantiation
===============

``acs_top`` is instantiated without parameter overrides. The bank count
``NUM_BANKS`` is set in the package ``acs_pkg`` (8 at present), and the
hardened views are valid only for the value they were built with. The
package must be compiled before the modules that import it. Every copy
returns the same ``PORT_ID`` and IDCODE, and the port's own number is
written into ``PORT_CFG`` after reset.

3 Clocks and resets
===================

The block has two clocks and two resets, all on its own pins. The
requirements on each are listed below.

==========  =====================  ===========================================
Pin         Edge                   Requirement
==========  =====================  ===========================================
``clk``     west, beside the bank  888.8 ps in functional, capture and BIST
            strip                  use, 10 ns in scan shift
``rst_n``   west, beside the bank  asserted asynchronously, at least 8
            strip                  ``clk`` cycles long with ``clk`` running
``tck``     south                  20 ns, asynchronous to ``clk``
``trst_n``  south                  asserted asynchronously, at least 20 ns
                                   long, also with ``tck`` stopped
==========  =====================  ===========================================

After ``rst_n`` rises, ``in_ready`` and ``cfg_req_ready`` rise 262 to
270 ``clk`` cycles later, once the tables have been cleared. The
switch should keep ``tap_tms`` high while ``trst_n`` is released, so
the TAP stays in Test-Logic-Reset whatever the timing of the release
against ``tck``. What each reset does alone is given in the
Fornacite-ACS specification, section 7.

4 Port timing
=============

Port budgets are counted from the mean arrival of ``clk`` (or ``tck``
for the TAP) at the block's registers, so the switch must include the
block's clock insertion delay from its Liberty view. Every port is
timed with a ``BUFx4`` driver and a 5 fF load. The budgets are given
below.

======================  ======  ===========  ============  =====================
Ports                   Edge    Input delay  Output delay  Modes
======================  ======  ===========  ============  =====================
``in_*``                west    400 ps       355 ps        every mode
``out_*``               east    400 ps       355 ps        every mode
``cfg_*``               south   480 ps       480 ps        every mode
``scan_*``              south   4 ns         4 ns          shift
``tap_*``               south   8 ns         8 ns          every mode, on
                                                           ``tck``
======================  ======  ===========  ============  =====================

The link's return signals take the figures of their own edge, so
``in_ready`` has the 355 ps output delay and ``out_ready`` the 400 ps
input delay. ``out_ready`` drives the load enable of the east port
registers without a register, and it is the tightest input of the
block.

5 Floorplan and pins
====================

The outline is a rectangle of 172.4 x 257.0 um, 1.49 times taller than
wide (layout T4). It is derived in the Fornacite-ACS specification,
section 8. The four lanes are stacked from north to south, lane 0 at
the north, so the header pins of slot ``i`` lie on the west and east
edges within lane ``i``'s span. The pin sides are listed below.

=====  ==========================================================
Edge   Pins
=====  ==========================================================
west   ``in_valid``, ``in_slot``, ``in_ready``, ``clk``, ``rst_n``
east   ``out_valid``, ``out_slot``, ``out_action``, ``out_egress``,
       ``out_reason``, ``out_ready``
south  ``cfg_*``, ``scan_*``, ``tap_*``, ``tck``, ``trst_n``
north  none
=====  ==========================================================

Signals inside the block use M2 to M7. M8 and M9 hold the block's
power straps, so the switch must not route signals over the block.

6 Power
=======

The supplies are ``VDD`` and ``VSS``. They are fed from bumps on a
50 um pitch over the block into the M9 and M8 straps. The block's
static IR-drop limit is 3% per rail at 1.25 times the sustained-workload
power, divided between the top and the lanes, and it counts from the
bumps. The drop in the package and bumps is outside it. Each of the 12
SRAM macros draws 2.0 mW while active.

7 Test access
=============

The scan pins are ``scan_in[15:0]``, ``scan_out[15:0]``, ``scan_en``
and ``scan_mode``, one pair for each of the 16 tester channels. Shift
runs at 100 MHz with ``scan_mode`` high, which also takes the core
reset straight from ``rst_n``. In functional use ``scan_en`` and
``scan_mode`` must be tied low. The scan map, delivered with the
netlist, gives for every scan cell its chain, position, parity,
instance, RTL register, partition, location and fan-in cone.

The TAP pins are ``tap_tms``, ``tap_tdi`` and ``tap_tdo``, timed on
``tck``. The nine TAPs of a switch can be chained from ``tap_tdo`` to
the next ``tap_tdi``. A memory test is run as follows:

#. Stop traffic and configuration, because the tables are cleared.
#. Shift 1 into ``MBIST_CTRL``.
#. Wait at least 2,560 ``clk`` cycles plus the run's latency, or poll
   ``busy`` in ``MBIST_STATUS``.
#. Read ``MBIST_STATUS``, then shift 0 into ``MBIST_CTRL``.
#. Write the tables and ``PORT_CFG`` again once ``cfg_req_ready`` is
   high.

The instruction codes and the status layout are given in the
Fornacite-ACS interface specification, sections 7.2 and 7.3.

8 Hand-off views
================

The Makefile builds the hand-off views of both levels from a clean
checkout with the installed tools. Each target runs the stages before
it as needed. The views, their targets and their state in this
revision are listed below.

=============  ===================  ====================================  ==============================
View           Target               File                                  State
=============  ===================  ====================================  ==============================
GDS            ``make top-gds``     ``build/top/final/acs_top.gds``       produced (layout T8)
GDS, lane      ``make lane-gds``    ``build/lane/final/acs_lane.gds``     produced (layout L7)
LEF, lane      ``make lane-views``  ``build/lane/views/acs_lane.lef``     produced (layout L7)
Liberty, lane  ``make lane-views``  ``build/lane/views/acs_lane_*.lib``   produced for the slow, typical
                                                                          and fast corners (layout L7)
latency, lane  ``make lane-views``  ``build/lane/views/acs_lane_*.        produced for the slow, typical
                                    latency``                             and fast corners (layout L7)
LEF, top       ``make top-views``   ``build/top/views/acs_top.lef``       not produced
Liberty, top   ``make top-views``   ``build/top/views/acs_top_*.lib``     not produced
netlist        ``make top-final``   ``build/<level>/final/*.v``           produced for both levels
SPEF           ``make top-final``   ``build/<level>/final/*_<corner>.     produced for both levels at
                                    spef``                                the slow, typical and fast
                                                                          corners
SDC            ``make top-final``   ``build/<level>/final/*.sdc``         produced for both levels, in
                                                                          the functional mode
scan map       ``make scan-map``    ``build/scan_map/acs_top_scan_map.    produced (layouts L7 and T8)
                                    tsv``
=============  ===================  ====================================  ==============================

The lane's latency file holds two numbers, the mean arrival of the
rising and of the falling edge of ``clk`` at the lane's registers in
ps, midway between early and late, from an ideal edge at its pin. The
Liberty view gives only the earliest and latest clock tree paths. A
level above balances its tree against the means and moves them along
the slope of the latest path to its own slew at the pin (Fornacite-ACS
specification, section 6.1).

``make lane-final`` writes the lane's netlist, SPEF and SDC in the
same way. The constraints of the other modes are the mode files in
``constraints/modes``, read before the constraints of each level. The
top's abstract and timing model have not been built because nothing
above the block reads them yet. ``make signoff`` builds every view
that the top needs (the lane's GDS and views and the top's GDS), but
not those of the top.

The GDS of the top holds the lane's own GDS, and every SRAM stays an
empty abstract because the kit ships the macro without a layout. The
TAP instruction table is the Fornacite-ACS interface specification,
section 7.2. The SRAM timing is taken from the kit's typical-only
model with a 10% derate, so every timing figure in these views that
depends on the macros is an estimate.

Both levels are signed off. ``make signoff``, run from a clean
checkout of commit ae007fd, ended in SIGNOFF PASS for ``acs_lane``
(run S15) and ``acs_top`` (run S16), and the project's own checks
passed on the same layouts. The lane's hold slack at FF is +7.7 ps and
the top's +8.0 ps, so a top that adds delay on the lane's clock pin or
on the paths into its inputs should keep that margin in view. The
skew across the hierarchy is 73.8 ps on the rising edge and 84.6 ps on
the falling edge at SS, against 100 ps, measured on the top's own tree
with the lanes as built here.
