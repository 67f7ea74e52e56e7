.. ------------------------------------------------------------------
.. twelve_bank_first_pass.rst   Twelve-bank part, trial and first pass
.. ------------------------------------------------------------------

===================================================
Twelve-bank part: trial and first full pass
===================================================

1 The part
==========

The twelve-bank part is built from the RTL of the eight-bank part
with ``ACS_NUM_BANKS`` at 12 (specification, section 14).
``make PART=b12`` builds it under ``build/b12/`` with the settings of
``flow/parts/b12.mk`` and ``flow/parts/b12/``, and sign-off judges it
at 800 ps with ``signoff/acs_lane_b12.toml`` and
``signoff/acs_top_b12.toml``. The trial took both levels through
synthesis and placement on a designed floorplan, with the paths that
the specification names timed flat. The first full pass then took
both levels to GDS and through sign-off.

The part's layouts are named b12-L1 to b12-L6 (lane) and b12-T1 to
b12-T16 (top), and each build of both levels to GDS is a pass, b12-P1
to b12-P9. The prefix keeps them apart from the eight-bank layouts of
the same numbers. The specification and the part's settings name them
without the prefix. Passes b12-P1 to b12-P8 ran with 4 threads and
b12-P9 with 8.

Figures of paths that start or end at an SRAM, and the power and
drop figures, rest on the SRAM's abstract and typical-only model and
are estimates.

2 Synthesis
===========

The cell counts below are those of the synthesis log of each build.

=====  ==========================================  ======  =========  ==================
Level  RTL                                         Cells   Registers  Layouts
=====  ==========================================  ======  =========  ==================
lane   eight-bank decode at 12 banks, modulo       11,957  5,075      first placement
       whole in stage 6
lane   base split by 12 formed in stage 5          11,919  5,101      b12-L1
lane   bank decode over stages 4 to 6              11,670  5,113      b12-L2 to b12-L6
top    eight-bank top at 12 banks                  9,481   1,805      b12-T1 to b12-T12
top    decoder's context row registered            9,621   1,813      b12-T13, b12-T14
top    copies of the reset synchronizer's          9,490   1,815      b12-T15
       second stage (721549c)
top    south and east synchronizers of their       9,530   1,817      b12-T16
       own (f013be2)
=====  ==========================================  ======  =========  ==================

Layout b12-L6 was synthesized from the RTL of commit b986c21. Layouts
b12-L2 to b12-L5 came from the working tree before that commit and
gave the same counts. Sign-off counts 11,669 cells in the lane of the
first pass and 9,474 in its top.

The first synthesis estimate put the lane's worst path on the
modulo-12 decode of stage 6, from ``u_rid_table.out_entry[33]`` to
``u_pasid_check.bank_req_addr[2]``, at -15.6 ps (design review, row
D2). The first placement of that lane, with an ideal clock, gave the
path 686.3 ps of arrival through 26 levels, two of them full adders,
and +55.9 ps of slack. On b12-L1 the stage 5 path of the split
(``stage4_word[59]`` to ``out_base_split[10]``) had +28.5 ps at the
final stage. The top's estimate missed 800 ps by 40 ps on the path
from the reset synchronizer's second stage to ``cfg_req_ready``, the
first sign of the port enable problem of section 8.

3 Floorplan
===========

The outline follows the specification, section 14.7. From north to
south it holds lane 0, a channel, lane 1, the bank strip with two rows
of six banks in facing pairs, lane 2, a channel, lane 3 and the south
strip. The sizes as built are listed below.

=================================  ==================================================
Item                               Size
=================================  ==================================================
die                                172.368 x 307.260 um, 52,962 um2
height over width                  1.783 (eight-bank part 1.49)
lane                               141.696 x 43.2 um, 6,121.3 um2 (goal 6,380)
lane position                      x 15.120 um
corridors, west and east           15.120 and 15.552 um (at least 13.4)
bank strip                         108.54 um, three logic bands of 8.18 um
gap between bank pairs             11.664 um
south strip                        14.04 um
lane SRAM                          x 38.880 um to b12-L4, x 39.312 um from b12-L5
lane bank pins                     20 um at the middle on b12-L2 to b12-L5, 56 um
                                   on b12-L6
lane utilization                   56.0% of 4,990 um2 of rows (b12-P1, b12-P8)
=================================  ==================================================

The middle band holds ``u_bank_arbiter`` and ``u_group_ctrl``. The
return crossbar's holding registers, the reset synchronizer and the
decoder's context selects are left to the placer, and a band gets a
placement region only when cells are assigned to it. The pins are
placed by rule, with the configuration link at the west end of the
south edge. The project's floorplan check passed at placement on
b12-T7, b12-P1 and b12-P8 (outline 1.783, 52,962 um2, corridors of
15.120 um or more, two rows of six, bands of 8.16 um or more).

The pictures below show the final layouts of pass b12-P9, lane b12-L6
and top b12-T16, with cells drawn as boxes, macros in green and spare
cells in red.

.. image:: acs_lane_b12_final.png
   :alt: Routed lane b12-L6 of the twelve-bank part, 141.7 x 43.2 um

.. image:: acs_top_b12_final.png
   :alt: Routed top b12-T16 with four lanes and twelve banks, 172.4 x 307.3 um

4 Top trials
============

The top's trials before the first pass are listed below. Timing is the
top's at the stage named, on the lane views of the time. Flat
timing links the routed lane to the top at SS, with ideal clocks at
placement.

=======  =====================================  =====  =================  ======  ========================
Layout   Change                                 Stage  WNS, TNS (ps)      Flat    Outcome
                                                                          (ps)
=======  =====================================  =====  =================  ======  ========================
b12-T1   first floorplan, no band regions       place  -116.7, -4,662.4   -88.8   band regions, lane bank
                                                                                  pins at the middle
b12-T2   band regions, context selects free,    place  -184.7, -12,616.2  -185.0  patterns mended,
         lane bank pins in 20 um (b12-L2)                                         synchronizer left free
b12-T3   arbiter and group control alone in     place  -86.1, -5,331.6    -111.1  kept
         the middle band
b12-T4   b12-T3 with the holding registers in   place  -102.9, -7,978.4   -143.7  holding registers
         the north and south bands                                                left free
b12-T5   b12-T3 to the clock tree               CTS    -46.7, -85.0       n/r     synchronizer tried in
                                                                                  the south band
b12-T6   reset synchronizer in the south band   CTS    -102.4, -259.7     n/r     taken back
b12-T7   b12-T3, regions only for bands with    final  +1.8, 0            +3.8    routed, basis of the
         members                                                                  first pass
=======  =====================================  =====  =================  ======  ========================

Regions. On b12-T1 the cells piled up in the middle band and in the
pin channels of the south bank row, and the north band stayed nearly
empty. In flat timing after placement the chip enable of
``gen_bank[11]`` missed by 42.7 ps from
``u_cfg_decoder.context_select[11]``, which was held in the south
strip and drove 230 ps of wire in one stage to the north row. The
context selects were taken out of the south strip, the bands got
regions, and the lanes' bank pins were placed within 20 um at the
lane's middle, over the middle pin channel at x 85.6 um, so that the
far pair of a row is half a row away.

Holding registers. On b12-T2 the holding registers were not held,
because the band patterns carried brackets, which the Tcl list reading
took as a character class. The patterns now use ``?``. Held in the
north and south bands (b12-T4, 477 cells), the registers pulled the
return multiplexers away from the lane pins. After placement the
return from the south row to lane 0 fell from +119.3 to +74.8 ps
against b12-T3, and from the north row to lane 3 from +124.3 to
+77.1 ps. The holding registers are left free, and the placement that
the specification planned for them was not taken.

Reset synchronizer. Left free on b12-T1, it gave ``out_valid[0]``
-88.8 ps in flat timing after placement. Held in the middle band on
b12-T2, it went to the band's west end (x 7.5 um) beside ``rst_n``,
and ``out_valid[1]`` read -185.0 ps flat. Left free on b12-T5, it
stood at (9, 68) um by the south pins, 357 um from ``out_valid[0]`` at
(172.3, 262.2) um, which missed by 46.7 ps after the tree. Held in the
south band on b12-T6, it went to the band's west end at (7.0, 105.8)
um, 320 um away, and missed by 102.4 ps. The slack follows the
repair's buffering of that one long net more than the distance, so the
synchronizer stays free.

Empty regions. The north and south band regions of b12-T5 had no
members and still kept all cells out of them, so the decoder's cells
filled the west corridor beside lanes 2 and 3 and the south-west
corner. Regions are now made only for bands that have members.

Routed trial. b12-T7 read -102.8 ps after placement, -14.5 ps after
the tree and +1.8 ps at the final stage, with hold +10.0 ps at FF and
no markers. Global routing left 68 gcells over by one or two tracks,
all held by the configuration decoder beside its pins: where the south
strip meets the west corridor (x 3 to 15 um, y 13 to 15 um) and in the
channel between lanes 3 and 2 at its west end (x 15 um, y 58 to
63 um). Detailed routing cleared them. Flat timing of b12-L3 and
b12-T7 met every mode at SS and FF with setup +3.8 ps
(``scan_out[3]``) and hold +9.1 ps at FF. Skew across the hierarchy
was 90.5 and 99.7 ps at SS (rise and fall) and 58.2 and 62.9 ps at FF.

Bank return hold. On the lane side the return passes an input buffer
and two hold buffers (BUFx4, about 83 ps at SS) ahead of
``stage9_word``. The fastest path into ``bank_rsp_data`` at FF is the
held word, 92.3 ps at the register, so the hold buffers stand and no
minimum delay was added.

5 Placed timing
===============

The trial's placed timing at SS is judged against 5% of the period,
40 ps at 800 ps. The lane meets it, with +37.0 ps on b12-L1 and
+31.0 ps on b12-L6 after placement, on an ideal clock.

The top does not meet it. On the designed floorplan (b12-T3 to
b12-T16, b12-T11 aside) the top's timing after placement read
-78.0 ps (b12-T8) to -112.3 ps (b12-T14). Flat timing at placement
read -88.8 ps on b12-T1, -111.1 ps on b12-T3 and -143.7 ps on b12-T4.
Both ranges lie outside 5% of 800 ps. Release 2.1's top was
outside it at the same stage too, and both tops close in the stages
after the clock tree. The figures are listed below, with release
2.1's T35 for comparison.

==================  ==========  ============  ==========  ======  ==========
Layout              Placement   Flat at       Clock tree  Final   Flat,
                    (ps)        placement     (ps)        (ps)    final
                                (ps)                              (ps)
==================  ==========  ============  ==========  ======  ==========
T35, release 2.1    -102.9      -92.2         +29.4       n/r     +20.3
b12-T1              -116.7      -88.8         n/r         n/r     n/r
b12-T3              -86.1       -111.1        n/r         n/r     n/r
b12-T4              -102.9      -143.7        n/r         n/r     n/r
b12-T5              -86.1       n/r           -46.7       n/r     n/r
b12-T7              -102.8      n/r           -14.5       +1.8    +3.8
b12-T8              -78.0       n/r           -82.5       +10.3   +8.7
b12-T14             -112.3      n/r           -1.6        +14.3   +14.3
b12-T15             -98.6       n/r           -59.4       +15.2   +15.2
b12-T16             -109.4      n/r           -38.1       +15.5   not run
==================  ==========  ============  ==========  ======  ==========

The worst endpoint after placement on b12-T1 was the ``hdr_out_ready``
pin of lane 0, reached from ``out_ready``. The lane's view subtracts
the lane's internal clock latency, 358.1 ps, while the top's clock is
still ideal, so that check loses the latency until the tree is built.
The tries outside the range are b12-T1 (-116.7 ps, no band regions),
b12-T2 (-184.7 ps, synchronizer at the band's west end) and b12-T11
(-181.3 ps, section 8).

6 Paths named by the specification
==================================

The modulo path, the bank grant, the return from the far bank row and
the paths from ``out_ready`` are listed below in flat timing at SS
(hold at FF). The trial's figures (b12-T1, b12-T3) were taken after
placement with ideal clocks, and those of the passes on the routed
layouts.

====================================  ======  ======  ======  ======  ======  ======
Path (slack in ps)                    b12-T1  b12-T3  b12-P1  b12-P5  b12-P7  b12-P8
====================================  ======  ======  ======  ======  ======  ======
stage 6 modulo path                   +131.5  +123.0  +131.9  +151.3  +87.7   +87.7
grant, arbiter to a bank address      +175.1  +82.4   +103.6  +120.8  +122.9  +94.9
grant, arbiter to a chip enable       +203.0  n/r     +164.6  n/r     +135.4  +133.2
decoder's index to a bank address     n/r     n/r     +35.2   +44.2   n/r     n/r
worst path into a bank address        n/r     n/r     n/r     n/r     +91.5   +83.5
return, south row to lane 0           +103.9  +119.3  +8.7    +3.6    +39.7   +72.6
return, north row to lane 3           +102.9  +124.3  +11.2   +11.1   +32.9   +55.7
return, worst of the four lanes       n/r     +86.7   +8.7    +3.6    +28.2   +47.6
``out_ready``, setup                  +95.6   +110.2  +40.6   +29.6   +28.1   +53.5
``out_ready``, hold at FF             n/r     n/r     +17.1   +10.5   +13.6   +16.9
====================================  ======  ======  ======  ======  ======  ======

The modulo path of b12-L6 runs from ``out_offset_split[0]`` to
``bank_req_addr[11]`` in lane 2. No pipeline stage was added, and the
bench's latency is 12 cycles (runs S51 to S53). With the lane's bank
pins within 20 um (b12-P1 to b12-P5) the bank return became the
tightest of these paths, down to +3.6 ps. With the pins over 56 um it
kept +28.2 ps on b12-P7 and +47.6 ps on b12-P8, where the worst return
runs from ``gen_bank[0]`` in the south row to lane 3. On b12-P8 the
worst path into a bank address starts at ``u_group_ctrl.back_hold``.
The report of the ``out_ready`` paths on b12-P8 reads as follows.

.. code-block:: text

   out_ready func ss setup: worst slack 53.5 ps to u_lane0/u_egress.u_port_gate.u_cell_copy12
   out_ready func ff hold: worst slack 16.9 ps to u_group_ctrl.sent$_SDFF_PP0_

7 Lane budgets
==============

The lane's budgets began as release 2.1's. On b12-T7 the top's shares,
counted from the lanes' mean clock arrival of 379.6 ps, passed four of
them, and the lane b12-L3 was timed alone at the old budgets. Each of
the four moved to a figure between the top's share and the lane's
need, which is the old budget plus the lane's slack. The four are
listed below with the figures of the first pass.

==================  ======  =======  ==========  ======  =======  ==========
Ports               2.1     Share,   Lane        Part    Share,   Lane
                    budget  b12-T7   slack,      budget  b12-T15  slack,
                    (ps)    (ps)     b12-L3      (ps)    (ps)     b12-L5
                                     (ps)                         (ps)
==================  ======  =======  ==========  ======  =======  ==========
``hdr_out_valid``   545     552.4    +61.6       580     517.9    +32.6
``hdr_out_slot``    515     504.5    +53.4       535     491.9    +47.9
``bank_req_*``      590     578.7    +19.4       595     585.7    +33.9
``bist_fail``       545     539.2    +60.6       570     490.9    +46.4
==================  ======  =======  ==========  ======  =======  ==========

The budget of 535 ps also covers ``hdr_out_action``, ``hdr_out_egress``
and ``hdr_out_reason`` (shares 470.4, 485.4 and 447.8 ps on b12-T7,
lane slack +59.1 ps on ``hdr_out_reason``). The lane's slack of the
first pass is that of ``make lane-port-slack`` on b12-L5, at the
part's budgets. The other budgets keep release 2.1's figures, and
every share of b12-T15 lies within its budget.

The bank return kept its budget of 580 ps. Its share moved with the
top's layout alone, as listed below, and the specification asks for
the return path to be fixed in the floorplan before its budget moves.
On b12-L5 the lane had +25.7 ps at 580 ps, so it needed 605.7 ps.

=========================  ==========  ===========================
Layout                     Share (ps)  Lane bank pins
=========================  ==========  ===========================
b12-T1, after placement    519.6       not yet centred
b12-T7                     532.0       20 um
b12-T8                     578.0       20 um
b12-T12                    593.2       20 um
b12-T14                    563.5       56 um
b12-T15                    537.9       56 um
=========================  ==========  ===========================

8 First full pass
=================

The passes of both levels to GDS are listed below. The column Top
gives the top's timing at its final stage after the spare cells, and
flat timing links both levels in all four modes at SS and FF.

=======  ======  =======  ========================================  ======  =======  ============  ========================
Pass     Lane    Top      Change                                    Top     Flat     Skew at SS,   Outcome
                                                                    (ps)    (ps)     rise, fall
                                                                                     (ps)
=======  ======  =======  ========================================  ======  =======  ============  ========================
b12-P1   b12-L4  b12-T8   the part's lane budgets                   +10.3   +8.7     76.6, 87.2    lane drop 0.695% (S50)
b12-P2   b12-L5  b12-T9   lane SRAM at x 39.312 um                  +10.1   +10.1    103.1, 114.2  skew over 100 ps
b12-P3   b12-L5  b12-T10  hang limit of 8 at the top                -32.3   n/r      n/r           ``out_valid[0]`` -32.1
b12-P4   b12-L5  b12-T11  configuration pins in the middle third    -58.9   n/r      n/r           taken back
b12-P5   b12-L5  b12-T12  b12-T10's settings built again            -32.3   -32.2    74.5, 86.3    top sign-off stopped
b12-P6   b12-L5  b12-T13  decoder's context row registered          n/r     n/r      n/r           global route failed
b12-P7   b12-L6  b12-T14  lane bank pins over 56 um                 +14.3   +14.3    95.9, 96.9    top RTL out of date
b12-P8   b12-L6  b12-T15  reset copies, committed bank decode       +15.2   +15.2    69.9, 82.8    runs S52 and S53
b12-P9   b12-L6  b12-T16  south and east synchronizers, port        +15.5   not run  not run       runs S54 and S55
                          buffer step
=======  ======  =======  ========================================  ======  =======  ============  ========================

Lane drop. Run S50 on b12-L4 failed its ``ir`` item with 0.695% on
VDD, 4.87 mV at ``late_gate_delay4_01707`` (36.288, 20.79 um), against
the lane's share of 0.4%. With the SRAM at x 38.880 um its halo edge
stood at 36.72 um, across the core's M5 pair at 36.48 and 36.672 um,
so that pair got no vias to the rails. Four clock buffers at the row
ends beside the halo (two late-gate delay buffers, a late-gate buffer
and ``clkbuf_leaf_0_clk``) then drew their current over 2.7 um of rail
from the next VDD strap at 33.972 um. Release 2.1's lane, with its
SRAM at x 38.448 um, had the pair inside the halo and read 0.374%. The
part's lane setting ``MACRO_STRAP_PAIR`` now steps the SRAM east by
whole 0.432 um steps until the last M5 pair west of it clears the
halo, which put it at x 39.312 um with the halo edge at 37.152 um. The
drop on VDD was 0.357% on b12-L5 (run S51) and 0.353% on b12-L6 (run
S52).

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 567 s
           fail drop/VDD: 0.69543 % (at most 0.4), 4.87 mV at late_gate_delay4_01707 (36.288, 20.79)

Skew across the hierarchy. Flat timing of b12-P2 gave 103.1 ps (rise)
and 114.2 ps (fall) at SS, from 294.9 ps at the SRAM of lane 3, which
is 30 ps early by design, to 398.0 ps at
``u_return_xbar.gen_hold[3].word[6]``. The late-gate buffer of the
gate copies of ``gen_hold[3]`` hung on ``clknet_leaf_16_clk``, and its
registers arrived at 270.3 ps against a target of 217.4 ps. The nets
``clknet_0_clk``, ``clknet_2_0__f_clk`` and ``clknet_2_2__f_clk``
already held six hung loads each, the hang limit, so no earlier net on
the nearest leaves' paths had room. With a hang limit of 8 for the
part's top (b12-T10) the gate hangs near the root and the registers
arrive at 214.3 and 217.5 ps. Skew was 74.5 and 86.3 ps on b12-P5 and
69.9 and 82.8 ps on b12-P8.

Port enable. The reset synchronizer's second stage gates ``in_ready``
on the west edge, ``cfg_req_ready`` and ``cfg_rsp_valid`` on the south
edge (295 ps inside the block) and ``out_valid[0..3]`` on the east
edge (420 ps), 280 to 330 um apart on the part's outline. The
configuration pins lie at the west end of the south edge
(``cfg_req_data`` at x 5.3 to 14.9 um), so the synchronizer is drawn to
the south-west. On b12-T10 it stood at (11.8, 107.2) um, 314 um from
``out_valid[0]``, which missed by 32.1 ps. The link's pins were moved
into the middle third of the south edge (b12-T11, x 57.5 to
114.9 um), and the link's registers moved with them. The decoder's
control, held in the south strip, then missed the link's 295 ps
(``cfg_rsp_valid`` -49.2 ps, ``cfg_req_valid`` to ``ready``
-48.5 ps), and ``out_valid[0]`` read -58.9 ps from ``scan_mode``, a
path of the flow alone, since every sign-off mode fixes ``scan_mode``
by case analysis. The move was taken back. Placement and pin moves did
not settle this path (-46.7, -102.4, +10.3 and -32.1 ps on b12-T5,
b12-T6, b12-T8 and b12-T10), because one register feeds three edges.
The remedy was a copy of the second stage for each of the south and
east edges, sampled from the same first stage, which commit 721549c
made. Before that commit, b12-P5 was built with b12-T10's settings and
taken to the top's sign-off with the miss listed.

Stopped sign-off of b12-P5. The top's first sign-off run, on b12-L5
and b12-T12, was stopped after 12 minutes. The decoder's and the table
loader's RTL had changed after the top's synthesis, so the run judged
b12-T12 against newer RTL and its ``rtl`` item failed (65 of 1,805
registers undecided in ``u_cfg_decoder.bank_data``, 96 macro inputs
differing at the address of ``gen_bank[9]``, 8 registers of
``context_row`` without a partner). Before the stop its ``slack`` item
had failed 5 of its 84 checks, with ``out_valid[0]`` -16.5 ps from
``u_reset_ctrl.u_reset_sync.second`` in func and bist at SS, and
``cfg_rsp_ready`` to ``u_cfg_decoder.ready`` -1.2 ps. The run has no
verdict and no entry in the table of sign-off runs.

Global routing. b12-P6 rebuilt the top from the newer RTL (b12-T13),
and global routing stopped with 2,159 congestion markers, 6% of the die
over capacity and up to 151% of the tracks near (88.9, 108.3) um. In
all 1,470 nets had to cross the edge of the area from (80.9, 114.0) to
(90.1, 145.3) um, which has 1,539 tracks. That area is the middle pin
channel of the south bank row (``gen_bank[2]`` and ``gen_bank[3]``).
The lanes' bank pins, within 20 um at x 76 to 96 um, brought the
request and return buses of lanes 2 and 3 to that one spot, and b12-P1
to b12-P5 had routed with the same pins on a thin margin. The pins now
span 56 um, the middle pair and half of each gap beside it (b12-L6).
On b12-L6 ``bank_req_addr`` lies at x 71.5 to 73.8 um and
``bank_rsp_data`` at x 89.7 to 98.8 um, in the lane's coordinates.
b12-T14 routed with 30 congestion markers after global routing and
none after detailed routing.

RTL of the top. The top of b12-T14 was synthesized before the reset
copies, so it did not match the committed RTL, while b12-L6 did.
b12-P8 rebuilt the top from the committed RTL (b12-T15), and these
layouts were taken to sign-off. b12-T15 routed with 41 congestion
markers after global routing, none after detailed routing, and hold
+10.1 ps at FF. Its flat timing met all four modes with setup +15.2 ps and
hold +9.1 ps at FF, and skew at FF was 57.1 and 63.6 ps.

.. code-block:: text

   flat func     ss setup                 wns 15.2 ps, tns 0.0 ps                  slack at least 0       pass
   flat func     ff hold                  wns 9.1 ps, tns 0.0 ps                   slack at least 0       pass
   flat func     skew clk ss fall         82.8 ps (latency 302.4 to 385.2 ps)      at most 100 ps         pass

The layout figures of b12-P8 gave 1,380 to 1,382 flops in the 16
chains (0.14%), hold buffers at 4.36% of cell area (7,177 cells,
591.0 um2) and SLVT at 9.4% of the design's cells. The top's SLVT
share was 29.0% against 28% (section 12).

9 Sign-off of the first pass
============================

Sign-off ran on the lane of b12-L4, b12-L5 and b12-L6 (runs S50 to
S52) and on the top of b12-L6 and b12-T15 (run S53), without
``--record``.
Run S50 failed ``ir`` (section 8), ``rebuilt`` and ``record``. Runs S51
and S52 passed 29 items and failed only ``rebuilt`` and ``record``,
because the part's views were not committed under ``views/b12/`` and
``runs/signoff.csv`` had no row for the part. Each lane run drew 36 of
the die's 75 DRC windows.

.. code-block:: text

   SIGNOFF FAIL acs_lane_b12 (not signed off): 28 passed; failed: ir, rebuilt, record; not applicable: frozen, antenna, levels
   SIGNOFF FAIL acs_lane_b12 (not signed off): 29 passed; failed: rebuilt, record; not applicable: frozen, antenna, levels

Run S53 passed 26 items and failed six. Its ``slack`` item passed 84
of 84 (setup +17.5 ps, hold +6.3 ps), ``clocks`` 32 of 32 (skew
72.2 ps, port skew 19.9 of 40 ps, clock slew 59.5 of 60 ps at TT) and
``ir`` with 0.876% on VDD and 1.726% on VSS at ``u_lane0`` against the
top's 2.0%. Power was 146.8 mW, of which the top's logic took 2.12 mW
in its clock, 1.54 mW in its registers and 4.86 mW in combinational
cells, with each lane counted at the 17.31 mW of its own run. The
failing lines of the report read as follows.

.. code-block:: text

   FAIL  crossings    13 of 14 items passed, 212 s
           fail reset/rst_n: rst_n to u_reset_ctrl.u_reset_sync.first: stage 1 of 2 (u_reset_ctrl.u_reset_sync.first) must feed one flip-flop of its own clock and nothing else, and feeds u_reset_ctrl.u_reset_sync.g_copies.copy[0], u_reset_ctrl.u_reset_sync.g_copies.copy[1], u_reset_ctrl.u_reset_sync.second
   FAIL  electrical   24 of 25 items passed, 438 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n
   FAIL  drc          3 of 4 items passed, 1307 s
           fail rule/M4.S.2: 18 of 'Min. horizontal spacing between M4 : 40nm' at (54.49, 103.79) in acs_top, (54.46, 103.79) in acs_top, (54.49, 101.49) in acs_top and 15 more; stock blocks have none
   FAIL  levels       0 of 1 items passed, 0 s
           fail acs_lane: build/signoff/acs_lane_b12/report.json says FAIL
   SIGNOFF FAIL acs_top_b12 (not signed off): 26 passed; failed: crossings, drc, electrical, rebuilt, levels, record; not applicable: frozen, antenna

The six failures fall in the classes below.

=============  =================  ===================================================
Item           Class              Cause
=============  =================  ===================================================
crossings      RTL structure      the copies of commit 721549c make the first stage
                                  feed three flops, where the rule allows one
electrical     netlist at a port  ``rst_n`` meets the port reset multiplexer
                                  ``u_reset_ctrl.u_port_reset_mux.u_mux``, a cell
                                  that repair leaves alone, with no buffer, since
                                  the placement stage's input buffer took the other
                                  loads only
drc            layout             18 markers of ``M4.S.2`` inside lane 2 (section 12)
levels         follows the lane   run S52 failed
rebuilt        bookkeeping        no committed views under ``views/b12/acs_top``
record         bookkeeping        no row of the part in ``runs/signoff.csv``
=============  =================  ===================================================

The bench figures of runs S50 to S53 cover design review rows D1 and
D4. The uniform workload sustained 2.749 headers per cycle against the
goal of 2.7, its last measured group left in cycle 23,299, after the
power window's end at cycle 23,000, and the latency without conflicts
was 12 cycles.

10 Fixes after the first pass
=============================

Two changes followed run S53, and pass b12-P9 was built with them
(``make PART=b12 THREADS=8 top-spare``, 2 min 50 s). The lane b12-L6
was not rebuilt.

* Commit f013be2 gives the south and east port enables reset
  synchronizers of their own (``u_reset_sync_south`` and
  ``u_reset_sync_east``), and ``acs_reset_sync`` is release 2.1's
  again. The three synchronizers may release a cycle apart, which no
  port shows, because the reset pipeline still holds every ready and
  valid behind them.
* Commit e99b1eb adds a step to placement that puts any load left on
  an input pin after repair behind a buffer of its own. The part's top
  asks for it (``PORT_BUFFER_AFTER_REPAIR``). On b12-T16 ``rst_n``
  feeds one repair buffer and nothing else.

The top's timing at SS by stage is listed below for b12-T15 and
b12-T16.

==============================  ================  ==================
Stage                           b12-T15           b12-T16
                                WNS, TNS (ps)     WNS, TNS (ps)
==============================  ================  ==================
global placement                -396.6, n/r       -447.7, -30,944.7
placement                       -98.6, -3,958     -109.4, -9,710.0
clock tree                      -59.4, -103.5     -38.1, -358.4
global route                    +7.3, 0           -8.5, -8.5
route, extracted                +18.3, 0          +24.2, 0
repair on extracted wires       +15.2, 0          +15.5, 0
final                           +15.3, 0          +15.5, 0
hold at FF                      +10.1             +10.1
router markers, antenna         0, 0              0, 0
synthesized cells               9,490             9,530
==============================  ================  ==================

The final DEF files of b12-P9 have the SHA-256 digests 72a5bbbb9dbb
(lane, unchanged from b12-P8) and e0196a3a4557 (top). The spare-cell
stage placed 20 clusters of 241 cells in the top, 1.07% of its
2,524.5 um2 of cells, and the farthest cell of the west region lies
150.5 um from its nearest cluster. The committed views under
``views/b12/`` were made from these layouts.

The project's checks of the part were run again on b12-P9 (``make
PART=b12 own-checks GRADE=1250``, 1 min 32 s, every check passing),
with the figures below. The shares and slacks are those of ``make
PART=b12 lane-budgets`` and ``lane-port-slack``, and the paths from
``out_ready`` those of ``make PART=b12 out-ready-paths``.

=====================================  ============================  ============================
Figure                                 b12-P8 (b12-T15)              b12-P9 (b12-T16)
=====================================  ============================  ============================
flat setup at SS, every mode           +15.2 ps                      +12.5 ps
flat hold at FF                        +9.1 ps                       +9.1 ps
skew at SS, rise and fall              69.9, 82.8 ps                 78.5, 87.1 ps
skew at FF, rise and fall              57.1, 63.6 ps                 50.0, 54.7 ps
SLVT share, top                        29.0%                         25.6% (5,345 of 20,919)
SLVT share, design                     9.4%                          8.7% (7,165 of 82,431)
hold buffers, design                   4.36%                         4.38%
chains                                 1,380 to 1,382                1,380 to 1,382
``out_ready`` setup at SS, hold at FF  +53.5, +16.9 ps               +40.7, +13.4 ps
top share of ``bank_rsp_data``         537.9 ps                      580.3 ps (budget 580)
top share of ``bank_req_*``            585.7 ps                      584.7 ps (budget 595)
top share of ``hdr_out_ready``         485.4 ps                      513.9 ps (budget 530)
=====================================  ============================  ============================

Scan shift passes through all 16 chains, the four-state run leaves no
control output unknown in 476 cycles after reset, BIST on the final
netlists passes all 16 macros and reports the fault planted in macro
13 (``gen_bank[9]``) at address 0xA7, and the TAP table reads IDCODE
0x0AC5C001 with a 146-bit status. The scan map has 22,099 rows with no
error, and ``make PART=b12 own-selftest`` sees each of its seven
checks refuse its bad input. The share of ``bank_rsp_data`` is 0.3 ps
over its budget on b12-T16, where the lane has +21.5 ps at that
budget. It moved from 537.9 ps because the top's layout moved, with
the lane unchanged, and it is listed in section 12.

11 Eight-bank proof builds
==========================

Four builds of the eight-bank part were made from copies of the tree,
each with all shared flow files as they stood, by ``make top-spare
THREADS=4``. Each gave release 2.1's DEF digests, as listed below.

=====  =========================================  =======================  ============  ============
Build  Shared files of the copy                   Stages built             Lane DEF      Top DEF
=====  =========================================  =======================  ============  ============
1      part settings, lane budgets by bank        both levels, from an     b2531c0ca364  c95fd192356e
       count, top sizes and pin rules             empty build folder
2      build 1 with the lane's pins, the top's    both levels from         b2531c0ca364  c95fd192356e
       macros and the configurations              synthesis
3      build 2 with the SRAM strap-pair rule,     the lane from            b2531c0ca364  c95fd192356e
       the hand-off grades and the Makefile       synthesis
4      the shared files as they stood at b12-P5   the top's floorplan,     b2531c0ca364  c95fd192356e
                                                  unchanged
=====  =========================================  =======================  ============  ============

The copies held the RTL of their time, before commits b986c21,
721549c and f013be2, so they prove the flow files alone. Each of those
commits was checked to leave the eight-bank synthesized netlists equal
byte for byte to release 2.1's. Outside the RTL, the tree now differs
from the fourth copy in the part's settings, the Makefile's
sign-off targets, the defines given to the equivalence reference and
the placement step of commit e99b1eb, which runs only when a part sets
``PORT_BUFFER_AFTER_REPAIR``. A fifth build, of both levels from a
clean clone of commit f865e7c with an empty build folder (``make
top-spare THREADS=4``, 6 min 5 s), holds all of them and the final RTL,
and gave the same digests, b2531c0ca364 and c95fd192356e (SHA-1
7ad9b681c42b and 9dff1d82b096). The eight-bank layouts are therefore
L18 and T35 byte for byte.

12 Failures and next work
=========================

The failures and thin margins of the first pass are listed below by
class, with their state on b12-P9.

=============  ================================================  ===============  ==========================
Class          Failure or margin                                 Layout           On b12-P9
=============  ================================================  ===============  ==========================
RTL structure  first stage of the reset synchronizer feeds       b12-T15 (S53)    passes in S55
               three flops
port buffer    ``rst_n`` on the port reset multiplexer           b12-T15 (S53)    passes in S55
               without a buffer
DRC            18 markers of ``M4.S.2`` at the SRAM's west pin   b12-L6 inside    18 markers in S55, open
               edge in lanes 0, 2 and 3                          b12-T15 (S53)    (``tb/pending``)
SLVT share     top at 29.0% (5,890 of 20,345 cells) against      b12-T15          25.6% on b12-T16
               28%
clock slew     59.5 of 60 ps at TT                               b12-T15 (S53)    53.5 ps in S55
port budget    ``bank_req_*`` share 594.9 of 595 ps              b12-T14          584.7 ps on b12-T16
port budget    ``bank_rsp_data`` share 580.3 of 580 ps           b12-T16          open, lane +21.5 ps
check stage    utilization read at the routed stage counts       b12-P1           belongs to placement
               fill cells (96.9% and 90.6%)
bookkeeping    ``rebuilt``, ``record``, ``levels``               S50 to S53       pass in S54 and S55
=============  ================================================  ===============  ==========================

DRC. The markers lie at (54.46 to 54.49, 101.49 to 103.79) um in the
top, which is (39.37, 1.78 to 4.08) um in lane 2's coordinates, at the
west pin edge of the lane's SRAM. The SRAM has stood at x 39.312 um
since b12-L5. The lane's run on b12-L6 drew 36 of its 75 windows and
passed, and this window was not among them. The top's run drew 112 of
its 558 windows. The lane's check on that window and the cause at the
pin edge are the next DRC work. Run S55 on b12-T16 found the same 18
markers, three at the lane's x 39.34 to 39.37 um in each of lanes 0, 2
and 3, spaced 2.304 um apart in y, so the fault is in the lane and
repeats in every copy that the windows covered.

SLVT share. The top's share was 22.6% on b12-T14 and 29.0% on
b12-T15. On b12-T16, 3,601 of the top's 5,345 SLVT cells (fill and
decap left out) are buffers placed by the repair steps, by a count of
their instance names (``rebuffer``, ``load_slew``, ``max_length`` and
``wire``) in the final DEF. b12-T15 was not counted this way, and the
share of b12-T16 has not been measured with the project's layout
figures.

Margins. Clock slew passed by 0.5 ps in run S53. The share of
``bank_req_*`` came within 0.1 ps of its 595 ps budget on b12-T14, and
skew across the hierarchy within 0.3 ps of 100 ps on b12-T7 and within
3.1 ps on b12-P7.

13 Not run
==========

The checks below were not run, and count as not passed.

* ``make signoff`` of both parts from a clean checkout. The eight-bank
  part was rebuilt from a clean clone (section 11), its four
  configurations passed again on the tree (runs S56 to S59 of
  ``runs/README.rst``), and the part's runs used the tree's flow.
* DRC beyond the default draw of windows, in either level of the part.
* The named paths of section 6 other than ``out_ready`` on b12-P9.
* The lane assertions, ``scan-diagnose``, ``decoder-equiv`` and the
  power estimate at placement for the part.
* Any ``--release`` run of the part.

14 Sign-off runs
================

The part's sign-off runs are listed below with the figures of their
reports.

=====  ===================  ======  ======  ======  ==============  ========================================
Run    Layouts              Setup   Hold    Power   Drop, VDD and   Verdict
                            (ps)    (ps)    (mW)    VSS
=====  ===================  ======  ======  ======  ==============  ========================================
S50    b12-L4               +12.9   +7.6    17.389  0.695%, n/r     FAIL, ir, rebuilt and record
S51    b12-L5               +23.7   +8.0    17.4    0.357%, 0.233%  FAIL, rebuilt and record only
S52    b12-L6               +21.8   +8.1    17.315  0.353%, 0.332%  FAIL, rebuilt and record only
S53    b12-L6 and b12-T15   +17.5   +6.3    146.82  0.876%, 1.726%  FAIL, crossings, drc, electrical,
                                                                    levels, rebuilt and record
S54    b12-L6               +21.8   +8.1    17.315  0.353%, 0.332%  PASS, 30 items, figures recorded
S55    b12-L6 and b12-T16   +20.4   +8.3    147.42  1.242%, 1.726%  FAIL, drc only, figures recorded
=====  ===================  ======  ======  ======  ==============  ========================================

Runs S54 and S55 were made with ``--record`` on the layouts of b12-P9,
one after the other at 6 cores, in 21 and 20 min. The lane is signed
off. The top failed ``drc`` alone, with the lines below, and passed
``crossings``, ``electrical``, ``levels``, ``goals`` (2.749 headers per
cycle, latency 12), ``ir``, ``slack`` and 24 more items. Its logic
power over the window is 9.12 mW beside 138.30 mW of lanes and banks,
and its clock skew 82.5 ps with a clock slew of 53.5 ps.

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 918 s
           fail rule/M4.S.2: 18 of 'Min. horizontal spacing between M4 : 40nm' at (54.49, 99.19) in acs_top, (54.49, 101.49) in acs_top, (54.46, 101.49) in acs_top and 15 more; stock blocks have none
   SIGNOFF FAIL acs_top_b12 (not signed off): 30 passed; failed: drc; not applicable: frozen, antenna, record

