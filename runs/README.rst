.. ------------------------------------------------------------------
.. README.rst   Runs of the flow from placement to GDS
.. ------------------------------------------------------------------

=================================
Fornacite-ACS runs to GDS
=================================

1 Layouts
=========

The lane partition and the top were taken from placement through the
clock tree, global and detailed routing, a repair round on extracted
wires, and the GDS merge. The pictures below show the final layouts
of the eight-bank part, lane L21 and top T43, without their supply
straps. Those of release 2.1 (``acs_lane_final.png`` and
``acs_top_final.png``) and that of top T39 (``acs_top_t39.png``) stay
beside them.

.. image:: acs_lane_l21.png
   :alt: Routed lane partition L21, 140.4 x 43.2 um

.. image:: acs_top_t43.png
   :alt: Routed top T43 with four lanes and eight banks, 172.4 x 257.0 um

2 Runs
======

Each run in the table below went from the placed database of its
level to the stage named. Timing is at the end of that stage: setup
at SS and hold at FF, on estimated wires at global route and on
extracted wires after routing. Overflow counts gcell edges short of
tracks at global route, and markers are the router's checker after
detailed routing. Cell area leaves out taps, fillers and macros.

=====  =====  ============================================  ==========  =======  ========  =======  ========  =======  ===========
Run    Level  Change                                        Stage       WNS      TNS (ps)  Hold     Overflow  Markers  Cell area
                                                                        (ps)               (ps)                        (um2)
=====  =====  ============================================  ==========  =======  ========  =======  ========  =======  ===========
L0     lane   router's tree, gates in RVT                   CTS         -70.5    -134.9    n/r      n/r       n/r      n/r
L1     lane   gates in LVT, SRAM above leaf, late gates     final       +14.1    0         +8.3     0         0        2905.5
              hung whole
L2     lane   late gates split, port buffers, M5 at 2.7 um  final       +17.6    0         +7.8     0         0        n/r
L3     lane   compact gate groups, reset buffered           final       +3.0     0         +6.4     0         0        2826.3
T0     top    first routed lane views                       global      -227.1   -754.5    +6.7     1,036     n/r      n/r
                                                            route
T1     top    seven floorplan tries (``top_routing.rst``)   global      n/r      n/r       n/r      590 to    n/r      n/r
                                                            route                                   4,054
T2     top    only the TAP in the south strip,              final       -53.3    -325.9    +8.8     0         0        2222.4
              lanes hung at the root
T3     top    register tree delayed to meet the lanes       final       +4.3     0         +10.6    0         0        1999.6
T4     top    three M8 and M9 straps a bump, M7 at 5.4 um   final       +35.9    0         +7.8     0         0        2127.0
              gate groups of four
L4     lane   new RTL, a gate copy for the lockup latch,    final       +3.4     0         +8.5     0         0        2884.0
              a clock buffer ahead of each late gate
T5     top    new RTL, gate copies at lockup latches, late  final       +6.3     0         +9.6     0         0        2109.2
              leaves fed higher, M8 every 5 um, M7 pair
              on the lanes' middle
L5     lane   ``hdr_out_ready`` budget of 630 ps, gates     final       +21.3    0         n/r      n/r       n/r      2825.2
              at the mean, SRAM on a buffer of its own
L6     lane   hold repair without padding, setup repair on  final       +22.0    0         +6.3     8         0        2790.4
              global routes limited to failing paths
T6     top    SRAM pins, gate groups and lockup gates hung  final       +37.3    0         +6.5     5         0        1989.6
              by measured arrival, lanes balanced, tree
              8 ps before the lanes, hold margin of 6 ps
L7     lane   status counter load, late gates on the        final       +14.5    0         +9.1     80        0        2830.4
              latest net not late, hold margin of 9 ps
T7     top    configuration decoder fix, lane latency from  final       +42.2    0         +8.5     52        0        2027.0
              the views' mean, no tree offset, lanes set
              by flavour on extracted wires, hold margin
              of 8 ps
T8     top    T7 with the lanes' feed buffers set against   final       +42.2    0         +8.5     52        0        2027.0
              the mean of both clock edges
L8     lane   L7 with 16 spare clusters, ties routed alone  final       +14.5    0         +9.1     n/a       0        2851.6
T9     top    T8 with 20 spare clusters on L8's views       final       +42.2    0         +8.5     n/a       0        2053.9
L9     lane   L8 with release 1.2's change on 12 spares     final       +14.5    0         +9.1     n/a       0        2851.6
T10    top    T9 with release 1.2's change on 2 spares,     final       +42.2    0         +8.5     n/a       0        2053.9
              on L9's views
L10    lane   release 1.2's RTL at 800 ps, release 1.2's    final       -60.1    -2465.7   n/r      0         0        n/r
              budgets (trial)
T11    top    release 1.2's RTL at 800 ps, pins left to     final       +2.1     0         n/r      0         0        n/r
              the pin placer (trial)
L11    lane   budgets from the top's measured share         final       +5.0     0         n/r      0         0        n/r
T12    top    on L11, south strip holds the link's control  final       n/r      n/r       n/r      0         0        n/r
              registers (flat +5.2)
T13    top    pins at release 1.2's positions               final       -16.5    -16.5     n/r      0         0        n/r
T14    top    ready logic with the link's input last        final       n/r      n/r       n/r      0         0        n/r
T15    top    link registers moved to their pins,           CTS         -140.5   -168.4    n/r      n/r       n/r      n/r
              legalized out of the strip
T16    top    moved registers join the strip's group        CTS         -115.6   -629.7    n/r      n/r       n/r      n/r
T17    top    the gates between register and pin move too   final       0.0      0         +8.4     0         0        n/r
L12    lane   setup margin of 10 ps                         final       +4.1     0         +7.9     0         0        n/r
T18    top    setup margin of 10 ps, adjustment 0.2         global      n/r      n/r       n/r      over      n/r      n/r
                                                            route
T18b   top    setup margin of 10 ps, adjustment 0.1         final       +11.0    0         +8.3     0         0        n/r
L13    lane   second round of budgets                       final       +16.5    0         +7.9     0         0        2865.2
T19    top    spares on T18b (flat -2.7, skew 103.0 ps)     final       n/r      n/r       +8.2     0         0        n/r
T20    top    bank clock pins with six delay buffers,       final       -19.1    n/r       +8.2     0         0        n/r
              early leaves past 25 ps delayed
T21    top    early leaves past 10 ps, context selects on   final       -21.1    -21.1     +7.9     0         0        n/r
              registered terms
T22    top    decoder's control registers in the south      final       +3.0     0         +8.1     0         0        2210.2
              strip, spares (release 2.0)
L14    lane   release 2.1's RTL: payload queue read at      final       +21.0    0         n/r      0         0        n/r
              stage 11, back-stage and command gates
L15    lane   SRAM clock buffer BUFx4 (4 threads)           final       +21.8    0         n/r      0         0        n/r
L16    lane   ``scan_in`` 300 to 545 ps at speed            final       +26.7    0         -62.9    0         0        n/r
L17    lane   ``scan_in`` from 300 ps in shift too          final       +26.7    0         +7.3     0         0        n/r
L18    lane   ``bist_fail`` at 545 ps, spares (release      final       +20.4    0         +7.2     0         0        2712.8
              2.1)
T23    top    release 2.1's RTL on L13's views              grt         n/r      n/r       n/r      overflow  n/r      n/r
T24    top    T23 without design repair on global routes    final       -83.4    -183.6    n/r      0         0        n/r
T25    top    L14's views                                   final       -54.7    n/r       +5.8     0         64       n/r
T26    top    late-gate and SRAM clock buffers BUFx4,       final       +14.3    0         +1.9     0         64       n/r
              copies ICGx2
T27    top    T26 with BUFx4 alone in the tree              final       +8.5     0         +6.9     0         64       n/r
T28    top    decoder and BIST copies of 32, lane-only      final       0.0      0         +6.2     0         64       n/r
              ports unbuffered
T29    top    T28 with BUFx12 late-gate buffers             final       +25.9    0         +5.2     0         64       n/r
T30    top    ports buffered, M5 every 2.7 um, other        final       +13.0    0         +5.7     0         64       n/r
              copies of 8
T31    top    T30 with copies of 4                          final       +34.5    0         +3.1     0         64       n/r
T32    top    hold 10 ps past each miss, straps clear of    final       +26.5    0         +8.9     0         0        n/r
              the lanes, L18's views
T33    top    response gate's copies of 8                   final       +30.1    0         +6.9     0         0        n/r
T34    top    request gate's copies of 8                    final       +16.2    0         +8.5     0         0        n/r
T35    top    response registers on the free clock,         final       +25.2    0         +9.3     0         0        n/r
              spares (release 2.1)
=====  =====  ============================================  ==========  =======  ========  =======  ========  =======  ===========

Layouts L14 to T35 are release 2.1's, at 800 ps; their record is
``release_2_1.rst``. WNS and hold of L16 to L18 and T25 to T35 are
sign-off's ``slack`` item on the top's own timing and the lanes'
views; L14, L15 and T24 give the flow's own final timing. T23 stopped
at global route, overflowing in the west strip beside lane 3. The 64
markers of T25 to T31 were M6 spacing between the top's straps and
lane 3, which T32 cleared. Cell area of L18 is sign-off's figure of run S42.

Layouts L10 to T22 are release 2.0's, at 800 ps; their record is
``release_2_0.rst``. T18 stopped at global route, 76 tracks short in
the corridor beside lane 3. The WNS of T12 and of T17 to T22 is the
top's own timing at its final stage, on the lanes' views; flat timing
of each is in ``release_2_0.rst``. Cell area of L13 and T22 is
sign-off's figure of runs S34 and S35.

Release 1.0 (commit 0889e39) rebuilt layouts L7 and T8 from a clean
checkout, byte for byte in their DEF, netlist and SPEF files
(``signoff.rst``, section 14, and ``handoff.rst``). L8 and T9 are the
spare-cell ECO of release 1.1 on L7 and T8 (``spare_eco.rst``), and
L9 and T10 the metal-only ECO of release 1.2 on L8 and T9
(``metal_eco.rst``). Their new nets were routed without a global route
of the rest, so overflow does not apply, and their cell area holds the
spares.

The overflow of L6, T6, L7 and T7 is gcell edges one track over at
global route, which detailed routing cleared. The tries between T5 and
T6, and between T6 and T7, are listed in ``clock_balance.rst``. Entries marked n/r were not recorded
for that run. The timing of T0
is that after the tree, where ``scan_en`` was still timed at speed
from its 400 ps input delay. The flow now times its setup at the
shift period, as the sign-off modes do, and keeps its hold check at
speed.

The twelve-bank part's layouts are listed in the table below, in the
same terms as above. Their names carry the prefix b12 so that they
stand apart from the eight-bank layouts of the same numbers.

=======  =====  ============================================  ==========  =======  =========  =======  ========  =======  ===========
Run      Level  Change                                        Stage       WNS      TNS (ps)   Hold     Overflow  Markers  Cell area
                                                                          (ps)                (ps)                        (um2)
=======  =====  ============================================  ==========  =======  =========  =======  ========  =======  ===========
b12-L1   lane   twelve-bank RTL, base split by 12 in stage 5  final       +26.8    0          +9.1     n/r       0        n/r
b12-L2   lane   bank pins in 20 um at the lane's middle       final       +19.4    0          n/r      n/r       n/r      n/r
b12-L3   lane   b12-L2 built again, the lane of b12-T5 to     final       +19.4    0          n/r      n/r       n/r      n/r
                b12-T7 and of the part's budgets
b12-T1   top    first floorplan, no band regions              place       -116.7   -4662.4    n/r      n/r       n/r      n/r
b12-T2   top    band regions, context selects free, on        place       -184.7   -12616.2   n/r      n/r       n/r      n/r
                b12-L2
b12-T3   top    arbiter and group control alone in the        place       -86.1    -5331.6    n/r      n/r       n/r      n/r
                middle band
b12-T4   top    b12-T3 with the holding registers in the      place       -102.9   -7978.4    n/r      n/r       n/r      n/r
                north and south bands
b12-T5   top    b12-T3 to the clock tree                      CTS         -46.7    -85.0      n/r      n/r       n/r      n/r
b12-T6   top    reset synchronizer in the south band          CTS         -102.4   -259.7     n/r      n/r       n/r      n/r
b12-T7   top    b12-T3, regions only for bands with members   final       +1.8     0          +10.0    68        0        n/r
b12-L4   lane   the part's budgets (b12-P1)                   final       +11.0    0          +9.1     n/r       0        2765.2
b12-T8   top    on b12-L4 (b12-P1)                            final       +10.3    0          +10.2    n/r       0        n/r
b12-L5   lane   SRAM at x 39.312 um, clear of the M5 pair     final       +17.4    0          n/r      n/r       0        2745.0
                (b12-P2)
b12-T9   top    on b12-L5 (b12-P2)                            final       +10.1    0          +9.9     n/r       0        n/r
b12-T10  top    hang limit of 8 (b12-P3)                      final       -32.3    -73.8      n/r      n/r       0        n/r
b12-T11  top    configuration pins in the middle third of     final       -58.9    -576.1     n/r      n/r       0        n/r
                the south edge (b12-P4)
b12-T12  top    b12-T10's settings built again (b12-P5)       final       -32.3    -73.8      n/r      n/r       0        n/r
b12-T13  top    decoder's context row registered (b12-P6)     global      n/r      n/r        n/r      2,159     n/r      n/r
                                                              route
b12-L6   lane   bank pins over 56 um (b12-P7)                 final       +21.5    0          +9.1     n/r       0        2766.0
b12-T14  top    on b12-L6 (b12-P7)                            final       +14.3    0          +10.3    30        0        n/r
b12-T15  top    reset synchronizer's copies, committed RTL    final       +15.2    0          +10.1    41        0        2475.8
                (b12-P8)
b12-T16  top    south and east synchronizers of their own,    final       +15.5    0          +10.1    n/r       0        n/r
                port buffer step (b12-P9)
=======  =====  ============================================  ==========  =======  =========  =======  ========  =======  ===========

Layouts b12-L1 to b12-T16 are the twelve-bank part's, at 800 ps, and
their record is the run record *Twelve-bank part: trial and first full
pass*. WNS and TNS are the flow's own timing at the stage named, after
the spare-cell stage where the pass ran it (b12-L4 to b12-L6, b12-T8
to b12-T12 and b12-T14 to b12-T16), and hold is the flow's at FF. The
part's overflow counts the congested gcells or markers that global
routing reported. Detailed routing cleared them, and b12-T13 stopped
at global routing. Cell area of b12-L4 to b12-L6 and b12-T15 is
sign-off's figure of runs S50 to S53.

Layouts L19 to T39 and b12-L7 to b12-T20 carry the flit-mode access
check of commit 67acb47 in both parts, each level built from synthesis.
Their record is ``flit_rules_layouts.rst``. WNS is the flow's own
figure at SS after the spare-cell stage; hold and cell area are
sign-off's where a whole run judged the layout.

=======  =====  ============================================  ==========  =======  =========  =======  ========  =======  ===========
Run      Level  Change                                        Stage       WNS      TNS (ps)   Hold     Overflow  Markers  Cell area
                                                                          (ps)                (ps)                        (um2)
=======  =====  ============================================  ==========  =======  =========  =======  ========  =======  ===========
L19      lane   new RTL                                       final       +18.3    0          +8.3     n/r       0        2691.5
T36      top    new RTL on L19                                final       +15.7    0          n/r      n/r       n/r      n/r
T37      top    input pins buffered after global-route        final       +13.8    0          n/r      n/r       n/r      n/r
                repair
L20      lane   SRAM at 39.312 um                             final       +20.3    0          +8.6     n/r       0        2705.8
T38      top    on L20                                        final       +19.7    0          n/r      n/r       n/r      n/r
L21      lane   SRAM at 39.744 um                             final       +15.4    0          +6.8     n/r       0        2711.8
T39      top    on L21                                        final       +33.2    0          +8.2     n/r       0        2154.3
b12-L7   lane   new RTL                                       final       +23.9    0          n/r      n/r       n/r      n/r
b12-T17  top    new RTL on b12-L7                             final       +24.5    0          n/r      n/r       n/r      n/r
b12-L8   lane   late leaves past 25 ps                        final       +18.1    0          n/r      n/r       n/r      n/r
b12-T18  top    on b12-L8                                     final       +19.9    0          n/r      n/r       n/r      n/r
b12-L9   lane   late leaves past 10 ps, three searches,       final       +25.4    0          +7.7     n/r       n/r      n/r
                eight hung loads
b12-T19  top    on b12-L9                                     final       +12.9    0          +5.9     n/r       n/r      n/r
b12-L10  lane   SRAM at 39.744 um                             final       +21.0    0          +7.0     n/r       0        2747.1
b12-T20  top    on b12-L10, gate groups end at 20 um steps    final       +16.3    0          +8.0     n/r       0        2536.3
T40      top    on L21, best of eight synthesis builds,       final       +24.1    0          n/r      n/r       0        n/r
                latch gates hung again after early leaves,
                early lanes take a delay buffer
T41      top    latch-gate search over four leaves            final       0.0      0          n/r      n/r       0        n/r
T42      top    lockup latches among the early leaves         final       +18.8    0          n/r      n/r       0        n/r
T43      top    lane outputs timed at their budgets           final       +10.5    0          +8.9     n/r       0        2126.4
b12-T21  top    on b12-L10 with T43's settings (trial)        final       -31.8    -313.3     n/r      n/r       0        n/r
=======  =====  ============================================  ==========  =======  =========  =======  ========  =======  ===========

Layouts T40 to T43 and the trial b12-T21 mend the eight-bank top's
logic power, skew across the hierarchy and share of ``hdr_out_slot``.
Their record is the run record *Eight-bank top T43: logic power, skew
and the lanes' output shares*. WNS is the flow's own figure at SS
after the eco stage for T40 to T42 and after the spare-cell stage for
T43 and b12-T21. T41's
0.0 ps is a path into the lockup latch ``scan_lockup_9_end`` that
borrows at 800 ps. Hold and cell area of T43 are sign-off's.

3 Records
=========

The runs that decided something have a record of their own:

* ``lane_clock_tree.rst``: hold at the lane's fast corner and the late
  egress enable (runs L0 to L3).
* ``top_routing.rst``: global routing overflow beside lane 3 (runs T0
  to T2).
* ``top_clock_tree.rst``: the top's tree balanced against the lanes'
  internal latency (runs T2 and T3).
* ``signoff.rst``: the whole sign-off runs, their failing items, the
  drop and clock slew fixes of runs T4 and T5, and the late gates of
  run L4.
* ``clock_balance.rst``: skew across the hierarchy, the lane's port
  skew and the top's hold padding (runs L5, L6 and T6), and the lanes'
  latency from their views with the tries to L7, T7 and T8.
* ``release.rst``: the release bars on L6, L7 and T7, and the mutant
  survivors that they held.
* ``spare_eco.rst``: the spare-cell ECO of release 1.1, its tries and
  its figures against release 1.0 (layouts L8 and T9).
* ``metal_eco.rst``: the metal-only ECO of release 1.2, its tries, the
  lane's latency files and its figures against release 1.1 (layouts L9
  and T10).
* ``release_2_0.rst``: the trial at 800 ps, the lane budgets, the
  configuration link, the spare-cell stage and the closure of release
  2.0 (layouts L10 to T22), with its sign-off runs.
* ``flit_rules_layouts.rst``: both parts laid out again for the
  flit-mode access check, the failures on the way (input pin buffer,
  drop and DRC at the SRAM's edge, the twelve-bank lane's port skew and
  a gate copy's clock slew) and sign-off runs S60 to S69.
* ``top_t43.rst``: the eight-bank top's logic power, skew across the
  hierarchy and share of ``hdr_out_slot`` traced to their causes and
  mended (layouts T40 to T43, trial b12-T21), with sign-off runs S70
  to S74.
* ``timing_models_by_mode.rst``: the top's timing models read hold at
  ``cfg_req_valid`` optimistic, because the views stage left the scan
  controls free; models written by mode and joined, with the hand-off
  of both parts and sign-off runs S75 to S80.

4 Sign-off runs
===============

The sign-off runs are summed up below. Their failing items and
figures are in ``signoff.rst``.

=====  ===========  =======================  ==========  ====================
Run    Layouts      Checks                   Wall time   Verdict
=====  ===========  =======================  ==========  ====================
S1     L1           whole lane               13 min 54   FAIL
S2     L2           clocks, electrical, ir,  10 min      FAIL on stale
                    drc, lvs (lane)                      pending rows only
S3     L2 and T2    whole lane, whole top    n/r         FAIL (overlapped)
S4     L3 and T3    ``make signoff``         38 min 43   FAIL (both levels)
S5     T4           whole top                20 min 33   FAIL, ir and clocks
S6     L4           whole lane               21 min 25   OPEN, port skew
S7     L4 and T5    whole top                19 min 58   OPEN, levels
S8     L5           whole lane               19 min 08   FAIL, record only
S9     L6           ``make signoff`` from a  38 min 00   PASS
                    clean checkout, lane     (both)
S10    L6 and T6    the same run, top                    PASS
R0     L6           whole lane, release      12 min 39   PASS
                    bars
S11    L7           ``make signoff`` from a  23 min 29   PASS
                    clean checkout, lane     (both)
S12    L7 and T7    the same run, top                    PASS
S13    L7           whole lane, release      11 min 07   PASS
                    bars
S14    L7 and T7    whole top, release bars  12 min 32   PASS
S15    L7           ``make signoff`` from a  24 min 13   PASS
                    clean checkout, lane     (both)
S16    L7 and T8    the same run, top                    PASS
S17    L7           ``make release``, lane   10 min 43   PASS
S18    L7 and T8    the same run, top        11 min 10   PASS
S19    L7           ``make signoff`` from a  23 min 04   PASS
                    clean checkout with the  (both)
                    release bars, lane
S20    L7 and T8    the same run, top                    PASS
S21    L8           whole lane, ECO          n/r         FAIL, record only
                    configuration
S22    L8 and T9    whole top, ECO           n/r         FAIL, levels and
                    configuration                        record
S23    L8           whole lane, record       n/r         PASS
S24    L8 and T9    whole top, record        n/r         PASS
M1     L8           lane, mutants alone,     n/r         PASS, 20 of 20 in
                    with the lane's bench                control logic
S25    L8           ``make signoff`` from a  25 min 41   PASS
                    clean checkout of        (both)
                    92dffac, release bars,
                    lane
S26    L8 and T9    the same run, top                    PASS
S27    L8           ``make signoff`` from a  26 min 29   PASS
                    clean checkout of        (both)
                    2a2ae6d, release bars,
                    lane
S28    L8 and T9    the same run, top                    PASS
D      L8 and T9    drc alone, 30 lane and   5 to 12     PASS, each
                    51 top seeds, ``make     min a run
                    drc-coverage``
S29    L9           whole lane, release 1.2  n/r         FAIL, rebuilt and
                    configuration                        record
S30    L9           whole lane, record       n/r         PASS
S31    L9 and T10   whole top, record        n/r         FAIL, faults (disk
                                                         full); 7 of 7 in a
                                                         run of their own
S32    L9           ``make signoff`` from a  28 min 20   PASS
                    clean checkout of        (both)
                    73e7341, release bars,
                    lane
S33    L9 and T10   the same run, top                    PASS
D2     L9 and T10   drc alone, seeds chosen  5 to 15     PASS, each
                    for the changed wires,   min a run
                    ``make
                    drc-coverage-metal``
S34    L13          whole lane, 1.25 GHz,    12 min 20   FAIL, rebuilt only
                    record
S35    L13 and T22  whole top, 1.25 GHz,     13 min 38   FAIL, levels and
                    record                               faults (B6 patch)
S36    L13          whole lane, 1.125 GHz,   n/r         PASS
                    record
S37    L13 and T22  whole top, 1.125 GHz,    13 min 39   PASS
                    record
S38    L13          ``make signoff`` from a  46 min 56   PASS
                    clean checkout of        (all four)
                    dd5e908, release bars,
                    lane at 1.25 GHz
S39    L13 and T22  the same run, top at                 PASS
                    1.25 GHz
S40    L13          the same run, lane at                PASS
                    1.125 GHz
S41    L13 and T22  the same run, top at                 PASS
                    1.125 GHz
D3     L13 and T22  drc alone, lane seeds 1  9 to 15     PASS, each
                    to 14, top seeds 1 to    min a run
                    8, 13 to 23, 25 to 29
                    (``make drc-coverage``)
B1     L13          power and ir over the    3 min       FAIL, drop 0.407%
                    window, 1.25 GHz
B2     L13 and T22  the same, top            3 min       PASS
B3     L13          the same, lane,          4 min       PASS
                    1.125 GHz
B4     L13 and T22  the same, top,           3 min       PASS
                    1.125 GHz
S42    L18          whole lane, 1.25 GHz,    n/r         PASS
                    record
S43    L18 and T35  whole top, 1.25 GHz,     n/r         FAIL, rebuilt only
                    record
S44    L18          whole lane, 1.125 GHz,   n/r         PASS
                    record
S45    L18 and T35  whole top, 1.125 GHz,    66 min 20   PASS
                    record                   (all four)
S46    L18          ``make signoff`` from a  53 min 15   PASS
                    clean checkout of        (all four)
                    c498aaa, release bars,
                    lane at 1.25 GHz
S47    L18 and T35  the same run, top at                 PASS
                    1.25 GHz
S48    L18          the same run, lane at                PASS
                    1.125 GHz
S49    L18 and T35  the same run, top at                 PASS
                    1.125 GHz
D4     L18 and T35  drc alone, lane seeds 1  8 to 10     PASS, each
                    to 6, 9 and 10           min a run
                    (``make drc-coverage``)
D5     L18 and T35  drc alone, lane seeds 7  5 to 14     PASS, each
                    and 8 and 11 to 14, top  min a run
                    seeds 1 to 32 (``make
                    drc-coverage``)
=====  ===========  =======================  ==========  ====================

The twelve-bank part's sign-off runs are listed below. Their failing
items and figures are in the part's run record, section 14, and runs
S54 and S55 are those with ``--record`` on pass b12-P9.

=====  ===================  =======================  ==========  ====================================
Run    Layouts              Checks                   Wall time   Verdict
=====  ===================  =======================  ==========  ====================================
S50    b12-L4               whole lane               23 min      FAIL, ir, rebuilt and record
S51    b12-L5               whole lane               23 min      FAIL, rebuilt and record only
S52    b12-L6               whole lane               25 min      FAIL, rebuilt and record only
S53    b12-L6 and b12-T15   whole top                31 min      FAIL, crossings, drc, electrical,
                                                                 levels, rebuilt and record
S54    b12-L6               whole lane, record       21 min      PASS
S55    b12-L6 and b12-T16   whole top, record        20 min 19   FAIL, drc only (``M4.S.2``)
=====  ===================  =======================  ==========  ====================================

The eight-bank part was judged again on the tree that builds both
parts, on layouts L18 and T35 rebuilt byte for byte, by ``make
signoff-part PART=b8 THREADS=8 SIGNOFF_CORES=8``. A first try failed
``record`` in the lane's run at 800 ps, because the bench's new figure
``bench_last_group_cycle`` had no row in ``runs/signoff.csv``. The row
was added (cycle 25,213) and the runs below followed.

=====  ===================  =======================  ==========  ====================================
Run    Layouts              Checks                   Wall time   Verdict
=====  ===================  =======================  ==========  ====================================
S56    L18                  whole lane, 1.25 GHz     59 min      PASS
                                                     (all four)
S57    L18 and T35          whole top, 1.25 GHz                  PASS
S58    L18                  whole lane, 1.125 GHz                PASS
S59    L18 and T35          whole top, 1.125 GHz                 PASS
=====  ===================  =======================  ==========  ====================================

The layouts of the flit-mode access check were judged by the runs
below, each with ``--record``. Their failing items and the fixes are
in ``flit_rules_layouts.rst``, section 5.

=====  ===================  =======================  ==========  ====================================
Run    Layouts              Checks                   Wall time   Verdict
=====  ===================  =======================  ==========  ====================================
S60    L19                  whole lane, 1.25 GHz     n/r         FAIL, ``ir`` alone
S61    L20                  whole lane, 1.25 GHz     n/r         PASS
S62    L20 and T38          whole top, 1.25 GHz      stopped     FAIL, ``drc`` (``M4.S.2``)
S63    L21                  whole lane, 1.25 GHz     20 min      PASS
S64    L21 and T39          whole top, 1.25 GHz      22 min      FAIL, ``goals`` alone (logic power)
S65    L21                  whole lane, 1.125 GHz    18 min      PASS
S66    L21 and T39          whole top, 1.125 GHz     19 min 26   PASS
S67    b12-L10              whole lane               stopped     FAIL, ``rebuilt`` (stale views)
S68    b12-L10              whole lane, record       40 min 18   PASS
                                                     (both)
S69    b12-L10 and b12-T20  whole top, record                    PASS
S70    L21 and T43          whole top, 1.25 GHz      20 min 56   FAIL, ``levels`` (lane GDS not yet
                                                                 judged) and ``goals`` (stale pending
                                                                 row)
S71    L21                  whole lane, 1.25 GHz     66 min 27   PASS
                                                     (all four)
S72    L21 and T43          whole top, 1.25 GHz                  PASS
S73    L21                  whole lane, 1.125 GHz                PASS
S74    L21 and T43          whole top, 1.125 GHz                 PASS
S75    L21                  whole lane, 1.25 GHz     51 min 34   PASS
                                                     (all four)
S76    L21 and T43          whole top, 1.25 GHz                  PASS
S77    L21                  whole lane, 1.125 GHz                PASS
S78    L21 and T43          whole top, 1.125 GHz                 PASS
S79    b12-L10              whole lane, record       26 min 20   PASS
                                                     (both)
S80    b12-L10 and b12-T20  whole top, record                    PASS
=====  ===================  =======================  ==========  ====================================

Runs S70 to S74 judged top T43 with ``--record``; S71 to S74 are one
``make signoff-part PART=b8`` with the own checks. Their record is the
run record *Eight-bank top T43: logic power, skew and the lanes'
output shares*, section 5. Runs S75 to S80 judged the same layouts
again, with the top's timing models written by mode, as one ``make
signoff-part`` of each part with ``--record`` and the own checks.
Their record is the run record *Timing models written by mode: T43
and b12-T20*.
