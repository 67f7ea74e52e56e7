.. ------------------------------------------------------------------
.. integration.rst   Notes for placing the block in the switch
.. ------------------------------------------------------------------

=================================
Fornacite-ACS integration notes
=================================

1 Block
=======

Fornacite-ACS is the requester-ID and PASID access-check stage of one
x16 port, and a 144-lane switch places nine copies. Each copy is
delivered as one hardened block, ``acs_top``, built in ASAP7 for
1.25 GHz (800 ps) at the SS corner. The same layouts are also signed
off at 1.125 GHz (888.8 ps), so one part serves both speed grades. Its
function, ports and formats are given in the Fornacite-ACS
specification and the Fornacite-ACS interface specification.

These notes describe release 2.1, a new implementation of both levels
in every mask that cuts the workload power of release 2.0. It keeps
the function of releases 1.2 and 2.0, their outline, their pins and
their supply pins, so that it takes their place in the switch. Its
IDCODE carries version 3 (section 6.2). What changes for the level
above is given in section 10. The releases are listed below. Releases
1.0 to 1.2 were built for 1.125 GHz alone.

=======  =======  ========  ==============================================
Release  Commit   Layouts   Change
=======  =======  ========  ==============================================
1.0      0889e39  L7, T8    first implementation
1.1      2a2ae6d  L8, T9    spare cells added as an ECO on the routed
                            layouts of release 1.0 (section 8)
1.2      73e7341  L9, T10   completions to ``own_port`` and IDCODE
                            version 1, in the metal and via layers alone
                            (section 8.4)
2.0      dd5e908  L13, T22  new implementation in every mask, 1.25 GHz
                            grade, IDCODE version 2
2.1                         power recovery, new implementation in every
                            mask, IDCODE version 3
3.0                         twelve-bank part in an outline of its own,
                            IDCODE 0x0AC5C001, in progress (section 11)
=======  =======  ========  ==============================================

The figures of release 2.1's layouts L18 and T35 are given in the
project's README and its release record. The figures in these notes
are those of release 2.0, from the final layouts L13 and T22 at the
1.25 GHz grade (section 9), unless they are marked otherwise. Where release 2.0
has no figure of its own, the figure of release 1.2 at 1.125 GHz is
given and marked as such.

``acs_top`` holds the eight PASID-context banks, the crossbars,
configuration, BIST and the TAP, and four placed instances of the
hardened lane partition ``acs_lane``. The two levels are listed below
with their sizes, which releases 2.0 and 2.1 keep from release 1.2.

========  ======================  ==================  ========================
Module    Instances               Size (um)           SRAM macros
========  ======================  ==================  ========================
acs_top   1                       172.368 x 257.04    8 banks
acs_lane  ``u_lane0`` to          146.448 x 43.2      1 RID table in each
          ``u_lane3``
========  ======================  ==================  ========================

``acs_top`` is instantiated without parameter overrides. The bank
count ``NUM_BANKS`` is set in the package ``acs_pkg``, which must be
compiled before the modules that import it, from the define
``ACS_NUM_BANKS``. It is 8 when the define is not given, and 12 in the
part of section 11. The hardened views are valid only for the RTL,
package, define and kit that they were built with.
All copies return the same ``PORT_ID`` and IDCODE, and the port's own
number is written into ``PORT_CFG`` after reset.

2 Signal pins
=============

The outline is 172.368 x 257.04 um, 1.49 times taller than wide.
Coordinates in this section and the next are in um from the block's
south-west corner, as read from the abstract ``acs_top.lef`` of layout
T8, which releases 1.1 and 1.2 kept unchanged. Release 2.0 places every
signal pin at the position, layer and shape of release 1.2's abstract,
and its own check compares outline, pins and supply pins with that
abstract and passes on layout T22. The lanes of release 1.2
run from x 12.960 to 159.408, and the regions along the west and east
edges are listed below, from north to south.

=============  ===================  ===========
Region         y (um)               Orientation
=============  ===================  ===========
lane 0         211.968 to 255.168   N
channel        207.120 to 211.968
lane 1         163.920 to 207.120   N
bank strip     105.576 to 163.920
lane 2         62.376 to 105.576    FS
channel        57.528 to 62.376
lane 3         14.328 to 57.528     FS
south strip    0 to 14.328
=============  ===================  ===========

Each signal pin is a shape of 0.024 x 0.084 um at the block edge, on
M4 on the west and east edges and on M5 on the south edge. The north
edge has no pins. The table below gives each group of ports with its
layer and the span that its pins occupy along the edge, which is y on
the west and east edges and x on the south edge.

=====  ===========================================  =====  ===================  ============
Edge   Ports                                        Layer  Span (um)            Region
=====  ===========================================  =====  ===================  ============
west   ``in_valid[0]``, ``in_slot[255:0]``          M4     212.064 to 253.992   lane 0
west   ``in_valid[1]``, ``in_slot[511:256]``        M4     163.968 to 205.896   lane 1
west   ``in_ready``                                 M4     130.704 to 130.728   bank strip
west   ``rst_n``                                    M4     118.464 to 118.488   bank strip
west   ``clk``                                      M4     105.648 to 105.672   bank strip
west   ``in_valid[2]``, ``in_slot[767:512]``        M4     63.600 to 104.664    lane 2
west   ``in_valid[3]``, ``in_slot[1023:768]``       M4     15.504 to 57.432     lane 3
east   ``out_valid[0]``, ``out_slot[255:0]``,       M4     212.064 to 253.992   lane 0
       ``out_action[1:0]``, ``out_egress[8:0]``,
       ``out_reason[3:0]``
east   ``out_valid[1]``, ``out_slot[511:256]``,     M4     164.832 to 205.896   lane 1
       ``out_action[3:2]``, ``out_egress[17:9]``,
       ``out_reason[7:4]``
east   ``out_ready``                                M4     123.936 to 123.960   bank strip
east   ``out_valid[2]``, ``out_slot[767:512]``,     M4     63.600 to 105.240    lane 2
       ``out_action[5:4]``, ``out_egress[26:18]``,
       ``out_reason[11:8]``
east   ``out_valid[3]``, ``out_slot[1023:768]``,    M4     15.504 to 57.432     lane 3
       ``out_action[7:6]``, ``out_egress[35:27]``,
       ``out_reason[15:12]``
south  ``scan_in[0]``, ``scan_in[10]``              M5     1.104 to 1.272
south  ``trst_n``                                   M5     1.536 to 1.560
south  ``tck``                                      M5     1.680 to 1.704
south  ``cfg_req_valid``, ``cfg_req_data[63:0]``,   M5     1.824 to 12.936
       ``cfg_req_ready``, ``cfg_rsp_valid``,
       ``cfg_rsp_ready``
south  ``tap_tdi``, ``tap_tms``, ``tap_tdo``        M5     1.968 to 9.768
south  ``cfg_rsp_data[63:0]``                       M5     4.848 to 162.408
south  ``scan_out[15:0]``                           M5     13.776 to 19.128
south  ``scan_mode``                                M5     20.256 to 20.280
south  ``scan_en``                                  M5     63.600 to 63.624
south  ``scan_in[9:1]``, ``scan_in[15:11]``         M5     167.280 to 171.192
north  none
=====  ===========================================  =====  ===================  ============

The header pins of slot ``i`` lie within lane ``i``'s span on both
edges, and ``clk``, ``rst_n`` and the link's two ready signals enter
beside the bank strip. The south pins are not grouped by port, and
their spans overlap. Of ``cfg_rsp_data``, 41 bits lie between x 4.848
and 20.136, and the other 23 are spread east to x 162.408. The block
has 1,031 pins on the west edge, 1,089 on the east edge and 171 on the
south edge.

Signals inside the block use M2 to M7, and those inside the lanes M2
to M6. M8 and M9 carry only power. The abstract obstructs all layers
from M1 to M9 over the whole outline, and the switch must not route
signals over the block.

3 Supplies and bumps
====================

``VDD`` and ``VSS`` are pins on M9 only. Each is a set of straps 2 um
wide that run the full height of the block, from y 0.261 to 256.779.
The straps of a rail stand in groups of three, 5 um apart, with one
group every 50 um, and each VDD group lies midway between two VSS
groups. The groups are listed below from the west edge.

=====  ==============  ==================================================
Rail   Group centre    Straps, x (um)
       x (um)
=====  ==============  ==================================================
VSS    10.27           4.27 to 6.27, 9.27 to 11.27, 14.27 to 16.27
VDD    35.27           29.27 to 31.27, 34.27 to 36.27, 39.27 to 41.27
VSS    60.27           54.27 to 56.27, 59.27 to 61.27, 64.27 to 66.27
VDD    85.27           79.27 to 81.27, 84.27 to 86.27, 89.27 to 91.27
VSS    110.27          104.27 to 106.27, 109.27 to 111.27, 114.27 to 116.27
VDD    135.27          129.27 to 131.27, 134.27 to 136.27, 139.27 to 141.27
VSS    160.27          154.27 to 156.27, 159.27 to 161.27, 164.27 to 166.27
=====  ==============  ==================================================

The grid is built for bumps on a 50 um pitch for each rail, with VDD
offset from VSS by half a pitch in both directions. Each bump has a
16 um square pad centred on the middle strap of its group, which
covers all three straps. Below M9, the M8 straps alternate the rails
every 5 um to bring both rails to each lane, and M7 straps carry the
current down to the lanes' supply pins on M6. The bump positions that
the grid and the drop analysis assume are listed below.

=====  ============================  ===========================  =====
Rail   Bump columns, x (um)          Bump rows, y (um)            Bumps
=====  ============================  ===========================  =====
VDD    35.27, 85.27, 135.27          41, 91, 141, 191, 241        15
VSS    10.27, 60.27, 110.27, 160.27  16, 66, 116, 166, 216        20
=====  ============================  ===========================  =====

Sign-off feeds each bump at nine points, on each of its three straps at
the middle of the pad and 6 um to either side. The drop figures of
section 4 hold only for this pattern, and the pattern has not been
checked against the switch's package. At the sustained workload and
1.125 GHz, release 1.2 drew 115.6 mW (layouts T8, T9 and T10 alike),
with each of the 12 SRAM macros counted at 2.0 mW and all banks
reading. At the 1.25 GHz grade each macro counts at 2.23 mW, and
release 2.0 draws 129.3 mW, of which each lane takes 18.7 mW.

4 Static IR drop
================

The specification limits the static drop to 3% per rail at 1.25 times
the sustained-workload power, counted from the bumps. Static drop
scales with current, and the limit is therefore 3% / 1.25 = 2.4% at
the workload power, which is the power that sign-off analyses. The
drops of the two levels add, because a lane's current reaches the
bumps through the top's grid. The 2.4% is shared as 0.4% in the lane
and 2.0% at the top.

Release 2.0 is analysed at the workload power of the 1.25 GHz grade,
the higher of the two, and its drop is 0.377% in the lane and 1.90% at
the top. Measured at the workload power of 1.125 GHz, the drop of
releases 1.0 to 1.2 was 0.39% in the lane (runs S19, S27 and S32) and
1.71% at the top (runs S20, S28 and S33). The top's figure includes the
lanes' currents, which the analysis feeds into the top's grid at the
lanes' M6 pins. In release 1.2 the worse rail was VSS at both levels,
and the analysis took a 0.70 V supply.

The two shares together take the whole limit. The level above (the
package, the bumps and anything between a bump and the block's M9)
therefore has only what the block leaves under its shares. That share
is the limit less the block's own drop scaled to 1.25 times the power,
as derived below for both releases.

========================  ===============  ===============  ===============  ===============
Item                      Release 1.2,     Release 1.2,     Release 2.0,     Release 2.0,
                          workload power   1.25 times       workload power   1.25 times
========================  ===============  ===============  ===============  ===============
Lane drop                 0.39%            0.4875%          0.377%           0.471%
Top drop                  1.71%            2.1375%          1.90%            2.375%
Block                     2.10%            2.6250%          2.277%           2.846%
Limit                     2.40%            3.0000%          2.40%            3.000%
Left for the level above  0.30%            0.3750%          0.123%           0.154%
========================  ===============  ===============  ===============  ===============

Release 2.0 leaves the level above 0.154% of the supply at 1.25 times
the workload power, against 0.375% (2.6 mV at 0.70 V) in release 1.2.

5 Clocks, modes and resets
==========================

5.1 Clocks
----------

The block has two clocks on its own pins. They are asynchronous to
each other and are listed below.

=======  ============================  ===================================
Pin      Edge                          Period
=======  ============================  ===================================
``clk``  west, beside the bank strip   800 ps (1.25 GHz grade) or
                                       888.8 ps (1.125 GHz grade) in func,
                                       capture and bist, 10 ns in shift
``tck``  south                         20 ns in all modes
=======  ============================  ===================================

Both clocks are constrained with 25 ps of setup and 8 ps of hold
uncertainty. The only crossings between them are inside the block,
between the TAP and the BIST controller.

5.2 Clock insertion delay
-------------------------

Port budgets count from the mean arrival of ``clk`` at the block's
registers, and the switch must add the block's clock insertion delay
to them. The latency file of each corner gives that mean in ps, for the
rising and the falling edge, from an ideal edge at the ``clk`` pin and
midway between early and late. The top's values of release 1.2 are
listed below. They were within 0.01 ps of release 1.0's. Release 2.0
has a clock tree of its own, and the latency files handed over with
its views (section 7.1) replace these.

=================  ===============================  =========  =========
Corner             File                             Rise (ps)  Fall (ps)
=================  ===============================  =========  =========
SS, 0.63 V, 100 C  ``acs_top_slow.latency``         272.63     298.74
TT, 0.70 V, 25 C   ``acs_top_typical.latency``      202.67     215.19
FF, 0.77 V, 0 C    ``acs_top_fast.latency``         162.82     169.15
=================  ===============================  =========  =========

The Liberty view gives only the earliest and the latest clock tree
path. A level above that balances its tree against the block should
use the means and move them along the slope of the view's latest path
to its own slew at the ``clk`` pin, as the top does for its lanes
(Fornacite-ACS specification, section 6.1).

5.3 Modes
---------

Each mode is set by case analysis on the two test pins. The modes and
every case setting of the mode constraints are listed below. The grade
sets only the period of ``clk`` in the at-speed modes.

=======  ===========  ===========  =======  ===========  =============  ===========================
Mode     ``clk``,     ``clk``,     ``tck``  ``scan_en``  ``scan_mode``  Use
         1.25 GHz     1.125 GHz
=======  ===========  ===========  =======  ===========  =============  ===========================
func     800 ps       888.8 ps     20 ns    0            0              traffic and configuration
shift    10 ns        10 ns        20 ns    free         1              scan load and unload
capture  800 ps       888.8 ps     20 ns    0            1              at-speed capture
bist     800 ps       888.8 ps     20 ns    0            0              March C- started by the TAP
=======  ===========  ===========  =======  ===========  =============  ===========================

Shift leaves ``scan_en`` free, and both the shift and the capture
paths are timed at its period.

5.4 Port budgets
----------------

The budgets count from the mean clock arrival at the block's
registers, of ``clk`` or, for the TAP pins, of ``tck``. Inputs are
driven by a ``BUFx4_ASAP7_75t_R`` and outputs loaded with 5 fF. All
minimum delays are 0. An input must therefore not change before the
mean clock arrival, and an output changes no earlier than that
arrival. The maximum delays are listed below.

=====================================  =========  =======  ========  =====================
Ports                                  Direction  Clock    Delay     Modes
=====================================  =========  =======  ========  =====================
``in_valid``, ``in_slot``,             in         ``clk``  400 ps    all modes
``out_ready``
``in_ready``, ``out_valid``,           out        ``clk``  355 ps    all modes
``out_slot``, ``out_action``,
``out_egress``, ``out_reason``
``cfg_req_valid``, ``cfg_req_data``,   in         ``clk``  480 ps    all modes
``cfg_rsp_ready``
``cfg_req_ready``, ``cfg_rsp_valid``,  out        ``clk``  480 ps    all modes
``cfg_rsp_data``
``scan_in``, ``scan_en``               in         ``clk``  4 ns      shift
``scan_in``, ``scan_en``               in         ``clk``  200 ps    func, capture, bist
``scan_out``                           out        ``clk``  4 ns      shift
``scan_out``                           out        ``clk``  200 ps    func, capture, bist
``scan_mode``                          in         ``clk``  0 ps      held constant
``tap_tms``, ``tap_tdi``               in         ``tck``  8 ns      all modes
``tap_tdo``                            out        ``tck``  8 ns      all modes
=====================================  =========  =======  ========  =====================

The delays are the same in absolute time at both grades, because the
neighbours' clock-to-output and wires do not shrink with this block's
clock. The scan inputs take 200 ps at speed, as the scan outputs do,
because the tester drives them only while shifting. Release 1.2 gave
them 400 ps. At 800 ps they leave 375 ps inside the block for ``in_*`` and
``out_ready``, 420 ps for the outputs of the header link and 295 ps
for ``cfg_*``, as derived in the Fornacite-ACS specification, section
6.2.

The link's return signals take the figures of their own edge.
``in_ready`` has the 355 ps output delay and ``out_ready`` the 400 ps
input delay. ``out_ready`` enables the clock gates of the east port
registers in each lane without a register, and it is the tightest
input of the block. In the trial of release 2.0 at 800 ps the top
delivered it to the lanes 137 ps after its 400 ps input delay, and
flat timing meets the path on the final layouts. In release 1.2 the
mean arrival at SS came 272.63 ps after a rising edge at the ``clk``
pin, so an ``in_slot`` bit could reach its pin up to 672.6 ps after
that edge.

5.5 Resets
----------

The two resets are active low and are listed below.

==========  ===========================  ==================  ==================================
Pin         Assertion                    Minimum length      Constraint
==========  ===========================  ==================  ==================================
``rst_n``   asynchronous, released       8 ``clk`` cycles    no input delay, at most one
            through the block's own      with ``clk``        ``clk`` period to each endpoint,
            synchronizer                 running             removal not checked
``trst_n``  asynchronous, also with      20 ns               at most 8 ns to each endpoint,
            ``tck`` stopped                                  removal not checked
==========  ===========================  ==================  ==================================

The core leaves reset 6 ``clk`` cycles after ``rst_n`` rises, and
``table_init`` then clears all 12 macros in 256 cycles.
``in_ready`` and ``cfg_req_ready`` rise 262 to 270 cycles after
``rst_n`` rises. ``in_ready``, ``cfg_req_ready``, ``out_valid`` and
``cfg_rsp_valid`` fall as soon as ``rst_n`` is asserted. No transfer
takes place while it is low, and a sender must hold whatever it offers
meanwhile. In ``scan_mode`` the core reset comes from ``rst_n``
directly, without the synchronizer.

The switch should keep ``tap_tms`` high while ``trst_n`` is released,
to keep the TAP in Test-Logic-Reset whatever the timing of the release
against ``tck``. Five ``tck`` cycles with ``tap_tms`` high reset the
TAP in the same way as ``trst_n``. At power-up both resets must be
applied, and they may be released in either order, because a BIST run
starts only on a rise of the run bit that the core sees after its own
reset has ended. What each reset does alone is given in the
Fornacite-ACS specification, section 7.

6 Test access
=============

6.1 Scan chains
---------------

The block has 16 scan chains, one for each tester channel of the
package. Chain ``k`` runs from ``scan_in[k]`` through segment ``k`` of
the top and segment ``k mod 4`` of lane ``k / 4`` to ``scan_out[k]``.
Shift runs at 100 MHz with ``scan_en`` and ``scan_mode`` at 1.
``scan_en`` also opens all clock gates, and ``scan_mode`` takes the
core reset from ``rst_n`` directly. In functional use both must be tied
low, and ``scan_in`` is then ignored.

The chain lengths of release 1.2, whose layouts kept the chains of L7
and T8, are listed below. Release 2.0 stitches its chains again, and
the chain table that it hands over (section 6.4) gives their lengths.
Its 16 chains hold 1,429 to 1,431 cells each, and the scan shift
simulation passes through all of them on the final layouts. Release
2.1 stitches them again (section 10).

================================  =====================
Chains                            Length (scan cells)
================================  =====================
0, 1                              1,431
2, 4, 5, 8, 9, 12, 13             1,430
3, 6, 7, 10, 11, 14, 15           1,429
================================  =====================

In release 1.2 the chains held 22,875 scan cells (1,459 at the top and
5,354 in each lane) and differed by at most 2 cells, or 0.14%. One load
took 1,431 shift cycles, 14.31 us at 100 MHz. A lockup latch
(``DLLx1``) sits wherever a chain passes between a lane and the top or
between branches of the clock tree, and release 1.2 held 23 at the top
and 23 in each lane. The latches have no shift position. The scan flops
have only an inverted output, and a chain may invert between cells.
The reset synchronizer (2 flops), the 128 flops on ``tck`` and the
spare flops (85 in release 1.2, section 8) are not scanned.

6.2 TAP
-------

The TAP follows IEEE 1149.1 with a 4-bit instruction register that
captures ``0b0001``. ``trst_n`` and Test-Logic-Reset select
``IDCODE``, and any code not listed below selects ``BYPASS``. Data
registers shift least significant bit first. The nine TAPs of a switch
can be chained from ``tap_tdo`` to the next ``tap_tdi``. The
instructions of the Fornacite-ACS interface specification, section
7.2, are listed below.

=====  ==================  =======  =========================================
Code   Instruction         DR bits  Data register
=====  ==================  =======  =========================================
0x1    ``IDCODE``          32       0x3AC50001, read only
0x8    ``MBIST_CTRL``      1        run bit, a rise starts March C- and a
                                    fall aborts it
0x9    ``MBIST_STATUS``    110      BIST results, read only
0xF    ``BYPASS``          1        bypass
=====  ==================  =======  =========================================

The IDCODE carries version 3 in bits 31:28 in release 2.1. Parts of
release 2.0 read 0x2AC50001, parts of release 1.2 read 0x1AC50001, and
parts of releases 1.0 and 1.1 read 0x0AC50001, so a board test can
refuse a release 1.2 part where the 1.25 GHz grade belongs, and tell a
release 2.1 part, whose scan map is new, from a release 2.0 part. The table handed over,
``acs_top_tap_instructions.tsv``, is not copied from the specification.
It is rebuilt by simulation of the final netlist. The layout of
``MBIST_STATUS`` is given in the Fornacite-ACS interface specification,
section 7.3.

6.3 Memory BIST
---------------

A memory test of all 12 macros is run through the TAP as follows.

#. Stop traffic and configuration, because the tables are cleared.
#. Load ``MBIST_CTRL``, shift in 1 and pass Update-DR.
#. Load ``MBIST_STATUS`` and read it until ``busy`` is 0 and ``done``
   is 1. The march takes 2,560 ``clk`` cycles (2.05 us at 800 ps,
   2.28 us at 888.8 ps) plus its latency, and ``table_init`` then takes
   256 cycles.
#. Read ``fail`` and ``address`` from the same capture. Macros 0 to 3
   are the RID tables of lanes 0 to 3, and macros 4 to 11 are banks 0
   to 7.
#. Load ``MBIST_CTRL`` and shift in 0, so that the next 1 makes a new
   rise.
#. Write the tables again once ``cfg_req_ready`` is high.

The BIST was simulated on the final netlists of release 2.0 at
1.25 GHz. Every macro passed, and a macro model made to fail was
reported by name and address (the RID table of lane 1, address 0x59).

6.4 Scan map
------------

The scan map and the tables that a tester needs are handed over in
``test/`` (section 7) and are listed below.

================================  ==============================================
File                              Content
================================  ==============================================
``acs_top_scan_map.tsv``          one row for each scan cell, with its chain,
                                  position from ``scan_out``, parity, instance,
                                  RTL register and bit, partition, placed
                                  location and fan-in cone
``acs_top_unscanned.tsv``         every other sequential cell with its reason,
                                  and each lockup latch with its chain and the
                                  positions that it sits between
``acs_top_scan_chains.tsv``       one row for each chain, with its pins and
                                  length
``acs_top_tap_instructions.tsv``  the TAP instructions as simulated on the final
                                  netlist
================================  ==============================================

How a failing tester bit is traced back to candidate locations is
described in the Fornacite-ACS test access description, section 5.4.

7 Hand-off views
================

7.1 Files
---------

``make handoff`` builds the views of both levels into
``build/handoff``, from the layouts of the spare-cell stage, the last
stage of each level's flow (``build/spare``). Release 2.0 hands over
one set of layouts, abstracts and timing models, which serves both
grades, and constraints of each grade. The views of each level are
listed below with the names of ``acs_top/``, and ``acs_lane/`` holds
the same set for the lane.

=============  ==============================  ====================================
View           File                            Content
=============  ==============================  ====================================
GDS            ``acs_top.gds``                 layout with the lanes' GDS merged in
abstract       ``acs_top.lef``                 pins and supply straps of sections 2
                                               and 3, with all layers obstructed
timing model   ``acs_top_<corner>.lib``        Liberty view of one corner, for
                                               every mode (section 7.3)
clock latency  ``acs_top_<corner>.latency``    mean register arrival of each clock
                                               edge (section 5.2)
netlist        ``acs_top.v``                   final netlist of the routed layout
parasitics     ``acs_top_<corner>.spef``       extracted from the routed layout
constraints    ``acs_top_<grade>_<mode>.sdc``  one file for each grade and mode,
                                               with all values resolved
=============  ==============================  ====================================

The abstract keeps the outline, pins and supply pins of release 1.2, so
the level above keeps its floorplan. The GDS, netlists, parasitics,
timing models and latency files are new in release 2.0, and again in
release 2.1 (section 10), and the level above must take them again.

The spare-cell stage writes the constraints of both grades, named
``acs_LEVEL_GRADE_MODE.sdc`` (for example ``acs_top_1250_func.sdc`` and
``acs_lane_1125_bist.sdc``). The two grades differ only in the period
of ``clk`` in ``func``, ``capture`` and ``bist`` (section 5.3).

The corners are ``slow``, ``typical`` and ``fast`` (SS, TT and FF),
the grades ``1250`` and ``1125``, and the modes ``func``, ``shift``,
``capture`` and ``bist``.

``build/handoff`` also holds the files below.

==================================  ==============================================
File                                Content
==================================  ==============================================
``MANIFEST.tsv``                    each file with its level, layout, commit and
                                    SHA-256
``test/``                           the scan map, the unscanned cells, the chain
                                    table and the TAP instructions (section 6.4)
``acs_top_model_timing.txt``        the top's Liberty model timed against the
                                    routed top at its ports, at each corner
                                    (section 7.3)
``acs_top_spare_cells.tsv``         the spare-cell map of both levels
                                    (section 8.2)
==================================  ==============================================

Copies of the abstracts, timing models and latency files of both
levels are committed in ``views/acs_top`` and ``views/acs_lane`` and
marked as generated. Sign-off's rebuilt check holds them equal to the
views that the layouts give. Netlists, GDS and SPEF are never committed.

7.2 Constraints
---------------

The hand-off constraints of each grade and mode are written from the
grade's core period, the mode settings and the level's own constraints
with all values resolved. The lane's port budgets are the same at both
grades and are those of the Fornacite-ACS specification, section 12.1.
Each port budget names its reference register, the register whose
clock arrival stands for the mean at both the slow and the fast
corner, and the driving cell is named without its library. The files
therefore read on their own, without the procedures that the
project's constraints source from the sign-off command.
``make handoff-sdc-read`` reads each file with the final netlist
alone, at SS and for the functional mode also at FF, and fails on any
warning. The constraints of scan insertion that the flow adds for
itself (the multicycle paths on ``scan_en``) are not part of them.

7.3 Model against the routed top
--------------------------------

The Liberty model stands in for the block in the timing of the level
above, and any difference between the model and the routed top becomes
an error of that timing. ``make model-timing`` times every port of
both in the functional mode at each corner, the routed top with its
extracted parasitics and the lanes' own models, and writes
``acs_top_model_timing.txt``. Both sides take the port budgets of
section 5.4 from the ideal ``clk`` edge plus the mean insertion delay
of section 5.2, since the model has no register to refer to, and both
leave the port drivers out, as the model was written without them.

The views stage writes each corner's model once in each mode, under
that mode's case values on ``scan_en`` and ``scan_mode``, and joins
them into one. The model holds the functional mode's arcs, and adds
from the test modes the arcs that only they time: those of ``scan_en``
in shift mode, and those of ``rst_n`` through the scan-mode reset
bypass to ``in_ready``, ``cfg_req_ready``, ``out_valid`` and
``cfg_rsp_valid``. Where modes share an arc, each table takes the
worse of their values. ``scan_mode`` is held in every mode and has no
arc. In the functional mode the longest clock-to-output of those seven
outputs starts at the core reset synchronizer, which ``scan_mode``
bypasses, so in shift and capture mode the model reads them 31 to
154 ps late at SS and 23 to 112 ps late at FF. Timed as ``make
model-timing`` times it, but with each mode's hand-off constraints
(``TOP_HANDOFF_SDC``), no data port of the model reads more than
1.0 ps optimistic in any mode at any corner on layout T43.

The model's delay arcs are nominal for their corner, while its setup
and hold arcs already hold the block's 5% on-chip variation. The level
above must therefore apply its own derate of 0.95 early and 1.05 late
to the model's delay arcs, as it does to every cell, and the
comparison does so. In release 1.2, without that derate,
clock-to-output read up to 39 ps optimistic at SS. The differences of
release 1.2 with the derate, model slack less routed slack, are listed
below in ps for the data ports. A negative figure means that the model
is pessimistic.

======  =================  =================  ================  =================
Corner  Setup at inputs    Hold at inputs     Outputs, late     Outputs, early
======  =================  =================  ================  =================
SS      -5.3 to 0.0        -8.0 to 0.0        -0.8 to -0.1      -1.3 to 0.0
TT      -4.1 to 0.0        -5.4 to 0.0        -0.7 to 0.0       -0.5 to 0.0
FF      -3.5 to 0.0        -4.3 to 0.0        -0.5 to +0.1      -0.4 to 0.0
======  =================  =================  ================  =================

The largest pessimism was at ``cfg_req_valid`` at every corner. The
differences on layout T43 (``make handoff`` at commit 17f035f) are
listed below in the same way.

======  =================  =================  ================  =================
Corner  Setup at inputs    Hold at inputs     Outputs, late     Outputs, early
======  =================  =================  ================  =================
SS      -0.8 to 0.0        0.0 to 0.0         -0.8 to +0.1      -0.8 to 0.0
TT      -0.5 to 0.0        0.0 to 0.0         -0.6 to -0.1      -0.5 to 0.0
FF      -0.4 to 0.0        0.0 to 0.0         -0.6 to +0.1      -0.4 to 0.0
======  =================  =================  ================  =================

The check fails where the model is more than 1.0 ps optimistic or more
than 10.0 ps pessimistic at any data port. The two asynchronous resets
are reported but not held to these bounds, because their constraints
(a maximum delay that ignores the clock latency) cannot act on a
model's recovery arc, which already holds that latency. In release 1.2
the model read ``rst_n`` 707 to 861 ps tighter than the routed top
(slack -106.7 ps at SS against +753.8 ps), and ``trst_n`` 32 to 52 ps
looser (+7,867 ps against +7,815 ps at SS). On T43 it reads ``rst_n``
705 to 872 ps tighter and ``trst_n`` 46 to 76 ps looser. The level
above must therefore time both resets from its own reset constraints,
and not from the model's arcs.

8 Spare cells
=============

8.1 Clusters
------------

Release 1.1 added spare cells to both levels, so that a later fix of
the logic can be made in the metal and via layers alone. The spares
were placed as an ECO on the routed layouts of release 1.0, and no
other cell of either level moved or changed. Release 2.0 places the
same clusters by the same rules as the last stage of its own flow. The
spares stand in clusters, and each cluster holds the cells listed
below.

======================  =====  =========================================
Cell                    Count  Inputs
======================  =====  =========================================
``NAND2x1`` (RVT)       2      tied low
``NOR2x1`` (RVT)        1      tied low
``AOI22x1`` (RVT)       1      tied low
``OAI22x1`` (RVT)       1      tied low
``INVx1`` (RVT)         2      tied low
``BUFx2`` (RVT)         1      tied low
``XOR2x2`` (RVT)        1      tied low
``SDFHx1`` (LVT)        1      clock, data, scan enable and scan input
                               tied low
``TIELOx1`` (LVT)       1      drives every tied input of the cluster
``TIEHIx1`` (LVT)       1      open, a constant 1 for a fix
======================  =====  =========================================

A cluster is 12 cells and 1.33 um2. The cluster beside the TAP also
holds a ``DFFASRHQNx1`` with its reset and set tied high by the
cluster's ``TIEHIx1`` and its clock and data tied low, for a fix on
``tck``. No other cluster holds a flop with asynchronous reset, because
every ``clk`` register of the core is a synchronously reset scan flop.
Every output is open, and every spare is marked dont_touch. A cluster
that found no free span near its target is split over up to six
neighbouring rows within about 3 um of it.

The clusters of each level are listed below, as placed in release 1.1
(kept by release 1.2) and in release 2.0. The lane's spares stand in
each of the four lanes.

========  ========  ========  =====  =========  ==========
Level     Release   Clusters  Cells  Area, um2  Cell area
========  ========  ========  =====  =========  ==========
acs_lane  1.1, 1.2  16        192    21.23      0.75%
acs_lane  2.0       16        192    21.2       0.75%
acs_top   1.1, 1.2  20        241    26.91      1.33%
acs_top   2.0       20        241    26.9       1.25%
========  ========  ========  =====  =========  ==========

In release 1.1 the lane had 16 tie nets and the top 21.

The share is that of the level's own standard-cell area without fill,
decap and tap cells, against the limit of 1.4%. In release 1.1 the
lane's cells filled 55.5% of its rows, against 55.1% in release 1.0
and the limit of 56%, and its die and outline stayed those of release
1.0.

8.2 Places
----------

In the lane, the clusters stand on a grid of two rows and eight
columns. The columns are shared between the core west and east of the
SRAM by width, two and six, and each cluster aims at the centre of its
cell of the grid. In release 1.1 every register of the lane lay within
14.7 um of a cluster's centre (20.7 um along the axes), and 7.1 um on
average. In release 2.0 every register of the lane lies within 14.5 um
of a cluster, and in release 2.1 within 13.7 um (19.3 um along the
axes).

At the top, the clusters stand beside the placed registers of each
unit and in the west and east edge regions, which hold the port buffers
and the ``out_ready`` fan-out. A unit's registers are cut into as many
groups as it has clusters, along the longer side of their extent, and
each cluster aims at the median of its group. The request crossbar's
address multiplexers belong to the bank arbiter. The distance from each
unit's cells to the nearest cluster is listed below, with the clusters,
cells and mean of release 1.1 (layout T9) and the farthest cell of
release 1.1, release 2.0 (layout T22) and release 2.1 (layout T35,
from the spare-cell stage's log of the release build).

==================  =========  ========  ========  ============  ============  ============
Unit or region      Clusters   Cells     Mean, um  Farthest, um  Farthest, um  Farthest, um
                    (1.1)      (1.1)     (1.1)     (1.1)         (2.0)         (2.1)
==================  =========  ========  ========  ============  ============  ============
configuration       3          457       9.2       23.7          59.6          64.4
decoder
MBIST controller    2          310       6.4       38.3          47.9          59.6
group control       1          17        6.5       30.0          15.3          11.5
return crossbar     3          441       23.5      68.3          57.0          54.8
bank arbiter and    3          224       12.3      27.0          30.2          14.6
request crossbar
TAP                 1          145       4.0       7.7           7.3           7.4
west edge region    4          3,776     11.9      79.4          101.5         104.3
east edge region    3          1,207     19.2      46.3          56.8          51.1
==================  =========  ========  ========  ============  ============  ============

The return crossbar, the west region and the east region spread over
most of the die's height, so some of their cells are far from a
cluster. The cells of a unit are its named registers, and those of an
edge region every cell west or east of the lanes.

In release 1.1 the spares stood only on sites that held fill or decap
cells. Their pins on M1 and M2 cleared the wires above by 0.036 um,
each input pin had room for a via from M2, and every spare kept 0.3 um
from the clock wires on M1 to M4. The ties were routed on M2 and M3
alone, with every other net held in place. The ECO therefore changed
the wires of no net of release 1.0, and the lane's clock arrival
(section 5.2) and the abstracts of both levels stayed those of release
1.0 in release 1.1.

In release 2.0 the spare-cell stage runs on each level's routed layout
as the last stage of its flow. The lane's ties are still routed with
every other net held, so that the lane's latency stays that of the
views the top was built on. At the top the corridors beside lane 3
are full on the lowest layers, and ties routed alone there left router
markers, so the top's ties are routed with the other nets free to make
way. The other nets of the top may therefore move at this stage, and
the hand-off views are written after it.

The spare-cell map, ``acs_top_spare_cells.tsv`` in the hand-off,
gives each spare's instance, cell, level, cluster and location. The
lane's rows are in the lane's own coordinates. The map of release 1.2
also gave each spare's use in its fix and the tie pins that the fix
moved (columns ``use`` and ``tie_pins``).

8.3 A metal-only fix
--------------------

Release 1.2's fix was made as described below, and a later fix on the
spares of release 2.0 can follow the same method. A fix finds the nets
that it changes by their function and builds its gates from the spares
nearest to them. A spare is taken only if the
router's pin access reaches its output and every input that it uses
from an access point whose via lands at least 0.026 um from other
nets' wires on the layer above. The scarcest kind of gate is placed
first, and a less usual spare kind counts as 2 um farther away. The
fix cuts the tie wires of the inputs that it uses and of the outputs'
loads, and leaves every cell where it is. The base layers and every
cell's own layout stay as they are, so only the routing layers and
their vias change: V1 and M2 to M6 in the lane, and V1 and M2 to M7 at
the top.

A spare used as a smaller gate keeps its unused inputs at their
non-controlling value, as listed below. The tie pins that change are
recorded in the spare map.

==============  ============  ==================================
Spare           Used as       Unused inputs
==============  ============  ==================================
``AOI22x1``     NAND2         ``B1`` and ``B2`` on ``TIELOx1``
``OAI22x1``     OAI21         ``B2`` on ``TIELOx1``
``NOR2x1``      inverter      ``B`` on ``TIELOx1``
``NAND2x1``     inverter      ``B`` on ``TIEHIx1``
==============  ============  ==================================

Only the changed nets are routed, on the lowest layers on which they
route clean, and every other net is held as fixed shapes. Blockages
keep the changed wires 0.3 um from every clock wire on M2 to M7 near
the change. Via pads on clock pins that are shorter than 0.1 um on M2
and M3 are taken as 0.1 um long, and next to a changed net's own pin
the blockage stops 0.05 um short of the pin, so that the pin stays
reachable.

A fix that adds state uses the cluster's ``SDFHx1``. Its clock is cut
from the tie net and joined to the leaf clock net that feeds the scan
cells nearest to it, and its scan enable to ``scan_en``. It then joins
the chain of the scan cell whose clock net it shares: the spare's scan
input takes that cell's output, and the cell that followed it takes the
spare's ``QN``. The chain grows by one cell, 0.07%, which keeps the
lengths within 2%. The spare flop has only an inverted output, like
every scan flop of the core, so the parity of the cells behind it in
the chain turns over. A spare stitched next to a cell on another
clock branch would need a lockup latch, which no cluster holds, so it
is stitched beside a cell of its own branch.

After a fix the level above receives the GDS, netlist, parasitics,
timing models and any changed latency file of the level again, and the
scan map, the chain table and the TAP table of section 6.4. The
abstract is unchanged, since pins and supplies do not move, so the
level above keeps its floorplan. A fix in the lane changes all four
lanes, and the top's views are then written again from the new lane
views.

8.4 Release 1.2
---------------

Release 1.2 was a fix of this kind on layouts L8 and T9, and gave
layouts L9 and T10. In the lane, a completion to ``own_port`` became
redirected when ``uf`` is 1 and blocked with ``LOOPBACK`` when it is 0.
At the top, the IDCODE gained version 1 (0x1AC50001). The spares that
the fix took are listed below by level and cluster. The lane's spares
were taken in each of the four lanes.

========  ==============================  =====  ===============================
Level     Clusters                        Gates  Spares used
========  ==============================  =====  ===============================
acs_lane  ``grid_0_3``, ``grid_0_4``,     12     2 ``INVx1``, 2 ``NOR2x1``,
          ``grid_0_5``, ``grid_0_6``             3 ``NAND2x1``, 3 ``AOI22x1``,
                                                 2 ``OAI22x1``
acs_top   ``west_0``                      2      1 ``INVx1``, 1 ``AOI22x1``
========  ==============================  =====  ===============================

The lane's gates joined the ``dest`` compare with ``own_port`` one gate
ahead of the decision, and set the reason to 15 for a blocked loop.
Each stood 5.2 to 26.0 um from the mean of its inputs and loads. The
top's two gates stood in the cluster nearest bit 28 of the TAP's data
register, 8.5 and 3.4 um from the mean of their inputs and loads.

The fix changed 30 nets in the lane and 5 at the top. The lane's
changed nets were routed on M2 to M4 and the top's on M2 and M3, and
each changed wire ended at least 0.319 um (lane) and 0.324 um (top)
from the nearest clock wire that it was held from. The GDS of both
levels differed from release 1.1's on M2 to M6 and V1 to V5 alone.
These were the masks that the revision cut again, and no base layer
changed.

The hand-off of release 1.2 renewed the GDS, netlists, parasitics and
timing models of both levels and the lane's SS latency file, and the
level above took them again. The lane's slow model moved by up to
5 ps, on ``hdr_out_slot[54]``. Both values of the lane's SS latency
file rose by one rounding step of 0.01 ps, from 183.28 and 193.64 ps to
183.29 and 193.65 ps, because the changed wires coupled to many clock
nets, each part below the extractor's coupling threshold and therefore
counted to ground. The abstracts stayed those of release 1.0 and the
top's latency files those of release 1.1, and flat timing on L9 and
T10 gave release 1.1's figures, so the level above kept its floorplan
and its tree.

The differences at the ports from releases 1.0 and 1.1 are listed
below for a completion that passes checks 1 to 3 and whose ``dest`` is
``own_port`` but not ``upstream_port`` (Fornacite-ACS interface
specification, section 3.2).

=========  =========  ======================  ======================
``uf``     ``cr``     Releases 1.0 and 1.1    Releases 1.2 and 2.0
=========  =========  ======================  ======================
0          0          forward                 block, ``LOOPBACK``
0          1          redirect                block, ``LOOPBACK``
1          0          forward                 redirect
1          1          redirect                redirect
=========  =========  ======================  ======================

A completion blocked with ``LOOPBACK`` counts in status counter 2, and
counter 3 captures it when it is the first header blocked after the
last clear. Apart from the IDCODE of section 6.2, nothing else at the
ports differs.

9 Basis of the figures
======================

``make signoff`` builds both levels of release 2.0 once and judges the
same layouts with the four sign-off configurations, those of the
1.25 GHz grade (``signoff/acs_lane_1250.toml`` and
``signoff/acs_top_1250.toml``) and those of the 1.125 GHz grade
(``signoff/acs_lane.toml`` and ``signoff/acs_top.toml``). Each lane run
comes ahead of the top run of its grade. The project's own checks then
run at the 1.25 GHz grade, and flat timing again at the 1.125 GHz
grade. Releases 1.0, 1.1 and 1.2 are rebuilt from their commits, as
the README describes.

The figures of release 2.0 come from ``make signoff`` with the
release bars on a clean checkout of the release commit, which rebuilt
the final layouts L13 (lane) and T22 (top) and passed all four
configurations (runs S38 to S41) and every own check, and from ``make
handoff`` on the same build, whose model comparison of section 7.3
kept the top's model within +1.0 and -10.0 ps of the routed top at
every data port (Fornacite-ACS verification summary, section 3). The main figures are listed below.

==========================  =============  =============
Figure                      Release 1.2    Release 2.0
==========================  =============  =============
clock period                888.8 ps       800 ps
lane setup at SS            +14.0 ps       +17.8 ps
lane hold at FF             +7.7 ps        +7.3 ps
top setup at SS             +67.6 ps       +11.0 ps
top hold at FF              +8.0 ps        +7.3 ps
flat setup at SS            +18.2 ps       +3.0 ps
flat hold at FF             +8.5 ps        +8.1 ps
skew at SS, rise and fall   73.8, 84.6 ps  87.4, 92.9 ps
skew at FF, rise and fall   44.3, 47.9 ps  58.8, 64.2 ps
lane static drop            0.39%          0.377%
top static drop             1.71%          1.90%
lane clock slew             56.0 ps        39.7 ps
top power                   115.6 mW       129.3 mW
==========================  =============  =============

At 888.8 ps the final layouts of release 2.0 have flat setup of
+86.9 ps and hold of +8.1 ps. The latency files (section 5.2) and the
model comparison (section 7.3) are still those of release 1.2, at
1.125 GHz on layouts L9 and T10 (runs S32 and S33). The figures rest
on the following.

* The kit gives the SRAM (``fakeram_256x64``) a typical-only timing
  view, which is used at all corners with a 10% derate each way. Any
  timing or power figure that depends on the macros, the block's
  timing model included, is therefore an estimate.
* The kit ships the SRAM without a layout. Its GDS is an empty
  abstract, and the merged GDS of ``acs_top`` has no SRAM layout.
* The hold slacks above were taken with the minimum delays of
  section 5.4 at the ports. Inputs that change earlier than those
  delays allow are not covered.
* The skew across the hierarchy is measured on the top's own tree
  with the lanes as built, against 100 ps.
* The drop figures rest on the workload power and the bump pattern of
  section 3.
* The pins and supply straps of sections 2 and 3 were read from the
  abstract of layout T8, which T9 and T10 kept byte for byte and which
  release 2.0's abstract matches. The bump pattern has not been checked
  against the switch's package.

10 Release 2.1 at the level above
=================================

Release 2.1 takes release 2.0's place in the switch without a change
to the floorplan of the level above or to its use of the ports. What
the level above receives again is given below. Release 2.1 has no
layouts yet, so none of its own figures is given here.

The abstract keeps the outline (172.368 x 257.04 um), every signal
pin's position, layer and shape, and the supply pins of release 1.2,
as release 2.0 did. The project's abstract check compares the top's
abstract with release 1.2's and must pass on release 2.1's final
layout. The level above keeps its floorplan, its bump pattern and its
keep-out over the block.

The ports behave as release 2.0's in every cycle, with the port
budgets of section 5.4 at both grades. The one change seen at the
ports is the IDCODE, which reads 0x3AC50001 (section 6.2), so a board
test that identifies parts by their IDCODE must accept version 3 where
release 2.1 is fitted.

Every mask is new. The GDS, netlists, parasitics, timing models and
constraints of each grade are handed over again for both levels. The
clock trees are built again with the new clock gates, so the latency
files of section 5.2 are new, and a level above that balances its tree
against the block must take them. At the top each gate is split into
copies placed among their registers, eight registers a copy (four in
release 2.0) and 32 for the decoder's bank gate and the BIST
sequencer's gates. The configuration link's port registers take no
gate and stay on ``clk``, as in release 2.0. The model comparison of
section 7.3 is repeated on the new layouts.

From release 2.1 power and static drop are judged over cycles 8,900 to
25,200 of the ``workload`` run, inside its sustained traffic, and no
longer over the whole run with its reset and configuration preamble
(Fornacite-ACS specification, section 9.1). The window is set in the
locked limits of both grades. Over it, at 1.25 GHz, release 2.0 drew
18.80 mW in each lane and 130.55 mW in the whole block, and its drop
was 0.407% in the lane and 1.904% at the top. At 1.25 times that power
the block takes 2.889% of the 3%, which leaves the level above 0.111%,
against the 0.154% that section 4 derives from the whole run. The
drops of release 2.1 over the window, and the share that they leave,
come from its sign-off runs.

Release 2.1 stitches its 16 scan chains again on its own placement.
The ports and the shift rate stay, but the chain lengths, the cells at
each position, their parities, the lockup latches and the scan map all
change. Tester patterns and diagnosis must use the scan map and chain
table of release 2.1's hand-off (section 6.4), never release 2.0's.
The TAP instruction table keeps its instructions and gives the new
IDCODE, and the spare-cell map is written again for the new layouts.

11 Twelve-bank part at the level above
======================================

The same sources also build a twelve-bank part, which becomes release
3.0 and is in progress. It is a block of its own, with twelve
PASID-context banks, its own outline, pins and views, and it does not
take the eight-bank part's place in a floorplan. Its ports, port
budgets, clocks, modes and resets are those of sections 2 and 5, and
the values that differ at the ports are given in the Fornacite-ACS
interface specification, section 9. The figures below are those of its
first pass, layouts b12-L6 and b12-T16, at the 1.25 GHz grade, which is the
part's only grade. Figures that rest on the SRAM model are estimates.

11.1 Outline and pins
---------------------

``acs_top`` of the part is 172.368 x 307.260 um (52,962 um2), as wide
as the eight-bank part and 50.22 um taller, 1.783 times taller than
wide (Fornacite-ACS specification, section 14.7). The lanes of the
first pass (141.696 x 43.2 um) run from x 15.120 to 156.816 um, and
those of layout b12-L10 (142.128 x 43.2 um) to 157.248 um. The regions along
the west and east edges are listed below, from north to south, as read
from the part's abstract of layout b12-T16.

=============  ===================  ===========
Region         y (um)               Orientation
=============  ===================  ===========
lane 0         262.170 to 305.370   N
channel        257.310 to 262.170
lane 1         214.110 to 257.310   N
bank strip     105.570 to 214.110
lane 2         62.370 to 105.570    FS
channel        57.510 to 62.370
lane 3         14.310 to 57.510     FS
south strip    0 to 14.310
=============  ===================  ===========

The part has no reference abstract, so its pins are placed by the rules
of section 2 on the new outline. The header pins of slot ``i`` lie
within lane ``i``'s span on the west and east edges on M4. The
configuration, scan and TAP pins and ``tck`` and ``trst_n`` lie on the
south edge on M5, and ``clk`` and ``rst_n`` on the west edge beside the
middle logic band of the bank strip (y 155.760 and 155.904 um). The
edges carry 1,031, 1,089 and 171 pins, as in the eight-bank part, but
at other positions, so the level above must place and route the part
from its own abstract. ``cfg_req_data`` lies at x 5.136 to 14.376 um,
and ``cfg_rsp_data`` is spread from x 4.560 to 167.592 um.

11.2 Supplies
-------------

The drop analysis of the part assumes bumps on the 50 um pitch of
section 3 over the whole height of the die, each with its pad over the
three M9 straps of its column and fed at nine points. VDD bumps stand
at x 35.27, 85.27 and 135.27 um and y 41 to 291 um (18 bumps), and VSS
bumps at x 10.27, 60.27, 110.27 and 160.27 um and y 16 to 266 um (24
bumps). Over the power window the top's sign-off (run S55) gives
147.4 mW with the 16 macros counted at 2.23 mW each. The drops of the
two levels add to 2.058% on VSS (0.332% in the lane, run S54, and
1.726% at the top) and 1.595% on VDD (0.353% and 1.242%). At 1.25
times that power VSS takes 2.57% of the 3%, which leaves the level
above 0.43%.

11.3 Test, identification and hand-off
--------------------------------------

The part reads IDCODE 0x0AC5C001 (part number 0xAC5C, version 0), so a
board test that identifies parts by their IDCODE must list it apart
from the eight-bank parts. The BIST covers 16 macros, and
``MBIST_STATUS`` is 146 bits long. The 16 scan chains hold 1,380 to
1,382 cells, and tester patterns and diagnosis must use the part's own
scan map and chain table.

``make PART=b12 handoff`` builds the part's views into
``build/handoff/b12/``, from the layouts under ``build/b12/spare``,
with the constraints of the 1.25 GHz grade alone, 38 files with their
manifest. The part's abstracts and timing models are committed in
``views/b12/``. The model comparison of section 7.3 puts the part's
timing models within +1.0 and -10.0 ps of the routed top at every
data port, at each corner.
