.. ------------------------------------------------------------------
.. release_2_1.rst   Power recovery of release 2.0
.. ------------------------------------------------------------------

===========================================
Release 2.1: power recovery of release 2.0
===========================================

1 Release 2.0 over the power window
===================================

From release 2.1 on, power and drop are judged over cycles 8,900 to
25,200 of the workload run (7,120 to 20,160 ns at 800 ps, 7,911 to
22,397 ns at 888.8 ps), inside the 10,000 measured groups. Sign-off's
``power`` and ``ir`` items were run on release 2.0's layouts L13 and
T22 with the window (``--only power,ir``, runs B1 to B4 below). Logic
power is ``power_mw - macro_power_mw``, which leaves out the RID SRAM
in the lane and the lanes and bank SRAMs at the top. The top's runs
count each lane at its whole-run figure of release 2.0 (18.71 mW and
16.86 mW), as the lane's report of that release gives it, so its total
and drop are those of release 2.0's lanes.

The table below gives the figures by class, in mW, with release 2.0's
whole-run figures beside the window's.

====  =====================  ======  =========  ==========  =====  ==========  =======  ==============
Run   Configuration          Total   Logic      Sequential  Clock  Combin-     Drop     Whole run:
                                                                   ational              total, drop
====  =====================  ======  =========  ==========  =====  ==========  =======  ==============
B1    ``acs_lane_1250``      18.80   13.04      7.60        3.05   2.39        0.407%   18.71, 0.38%
B2    ``acs_top_1250``       130.55  9.63       2.10        2.42   5.10        1.904%   129.3, 1.90%
B3    ``acs_lane``           16.95   11.75      6.85        2.75   2.16        0.367%   16.86, 0.34%
B4    ``acs_top``            117.67  8.68       1.89        2.18   4.60        1.716%   116.6, 1.72%
====  =====================  ======  =========  ==========  =====  ==========  =======  ==============

Run B1 failed its ``ir`` item: 2.85 mV on VSS at ``_12640_`` (37.9,
19.4 um), 0.407% against the lane's 0.4% share, beside the SRAM's
halo. The lane's logic power by unit over the window at 800 ps, from
the instances of run B1, was as follows (the SRAM's Liberty power,
3.54 mW, is left out, and ``other`` holds the synthesized gates, which
carry no unit name).

=====================  =====  ==========
Unit                   Cells  Power (mW)
=====================  =====  ==========
clock tree             362    2.763
``u_payload``          1,843  1.993
``u_egress``           568    1.402
other                  7,889  1.310
``u_rid_table``        791    1.132
``u_ingress``          670    0.974
``u_access_check``     273    0.565
``u_decode``           378    0.531
``u_pasid_check``      301    0.452
``u_rid_check``        297    0.443
buffers (all kinds)    2,473  1.081
``u_status``           259    0.276
=====================  =====  ==========

At the top the largest shares over the window were the repair
buffers (4,075 from setup repair, 1.62 mW; 2,285 for slew, 0.68 mW;
921 for length, 0.46 mW), the port buffers (1,130 output, 1.02 mW;
1,049 input, 0.52 mW), the clock tree (1.96 mW, of which 25 late-gate
buffers took 0.54 mW), the configuration decoder's 457 flops
(0.78 mW), the return crossbar (0.76 mW) and the BIST controller
(0.29 mW).

2 Power estimate at placement
=============================

Each idea was judged first with the project's own estimate
(``make lane-power-estimate`` and ``make top-power-estimate``), which
runs the locked bench's workload on the stage's netlist, takes the
window's toggles and prices them in the router's power report on
placed or extracted wires. Before the clock tree each register clock
pin carries a tree allowance of 0.60 uW (lane) or 1.95 uW (top) at full
activity, fitted on release 2.0. On release 2.0's layouts it gave the
figures below against runs B1 and B2 (mW).

===========  ==========  =============  =============  =============  ==============
Level        Stage       Sequential     Clock          Combinational  Logic
===========  ==========  =============  =============  =============  ==============
lane         placement   7.621 (+0.3%)  3.049 (fit)    2.273 (-4.9%)  12.943 (-0.7%)
lane         final       7.617 (+0.3%)  3.107 (+2.0%)  2.427 (+1.5%)  13.152 (+0.9%)
top          placement   2.129 (+1.3%)  2.421 (fit)    4.839 (-5.2%)  9.389 (-2.5%)
top          final       2.110 (+0.4%)  2.448 (+1.0%)  5.224 (+2.4%)  9.782 (+1.6%)
===========  ==========  =============  =============  =============  ==============

Combinational power reads low before routing because hold buffers and
the repairs on global routes come later (1,524 hold cells and 0.28 mW
in the lane). At the final stage the difference is the flow's
parasitics against sign-off's extraction, with which every class came
within 0.3%. The locked SRAM model drives ``rd_out`` unknown between
reads, and the estimate binds a fixed random word there, as a two-state
run sees it; at the top that is worth about 0.8 mW of combinational
power, and a different draw moves it by about 0.1 mW.

3 RTL changes
=============

Each change was taken from a line of run B1's or B2's report. The
lane's changes were judged together at global placement, with release
2.0's RTL through the same flow beside them, and then on the routed
lane (L14) with sign-off's ``power`` and ``ir`` items.

* Flops carried without need (``u_payload``, 1.99 mW in run B1). The
  slot and check fields rode the payload queue and were then copied
  into stage 9 and stage 10 in every cycle without ``back_hold``. The
  queue is now five entries deep and is read at the decision stage,
  so the 572 stage flops are gone and the fifth entry (286 flops) is
  written once in five headers.
* Back stages that run empty (``u_access_check``, ``u_egress``). Stage
  10's entry register, stage 11's slot, egress and reason registers
  and the egress second entry load only with a header (``valid`` of
  the stage before, and ``!back_hold``), 591 flops behind four new
  gates.
* Maintenance-only registers (``u_decode``). The decode stage's
  76-flop command register loads only with a maintenance slot.
  ``lane_ingress``'s request register keeps release 2.0's enable, since
  its only term would be the ``maint_valid`` pin (520 ps budget).
* At the top, the configuration decoder's 374 request, bank and
  response registers and the BIST sequencer's 167 registers are gated
  on registered terms (``u_cfg_decoder`` 0.78 mW and ``u_mbist_ctrl``
  0.29 mW in run B2).

The estimate at global placement gave the lane's saving by unit below
(mW, release 2.0's RTL against release 2.1's, the same flow and 4
threads). A trial with the queue read at stage 10 and its stage-10 copy
kept and gated came to 10.597 mW, 0.51 mW above the design taken.

=====================  ============  ============  ========
Unit                   Release 2.0   Release 2.1   Change
=====================  ============  ============  ========
``u_payload``          2.257         0.931         -1.326
clock tree allowance   2.030         1.526         -0.504
``u_access_check``     0.648         0.477         -0.171
``u_egress``           1.404         1.231         -0.173
``u_decode``           0.603         0.516         -0.087
other and the rest     5.510         5.404         -0.106
logic                  12.452        10.085        -2.367
=====================  ============  ============  ========

The routed lane L14, in the flow of release 2.0, gave 10.64 mW of
logic power at 800 ps in sign-off's power item (sequential 7.60 to
6.14, clock 3.05 to 2.30, combinational 2.39 to 2.20 mW), 18% below
run B1. Its cells took 140.5 um2 less area at placement (2,571.0 to
2,430.5 um2), so the lane's outline narrowed by 6.0 um to 140.4 um at
56% of its rows. Its drop rose to 0.450% on VSS, 3.15 mV at the SRAM's
clock buffer ``sram_clock01479`` (35.7, 42.1 um), see section 4.

4 Lane closure
==============

The layouts below were each taken to the final stage and judged with
sign-off's ``power``, ``ir``, ``slack`` and ``electrical`` items at
800 ps. L15 was run at 4 threads and the rest at 8.

======  ===============================================  ======  =======  ======  ======  ================
Layout  Change                                           Logic   Drop     Setup   Hold    Result
                                                         (mW)             (ps)    (ps)
======  ===============================================  ======  =======  ======  ======  ================
L13     release 2.0                                      13.04   0.407%   +17.8   +7.3    drop over 0.4%
L14     release 2.1's RTL                                10.64   0.450%   n/r     n/r     drop over 0.4%
L15     SRAM clock buffer BUFx4                          10.58   0.370%   n/r     n/r     drop met
L15b    L15 with BUFx4 alone in the tree                 10.54   0.537%   n/r     n/r     drop over 0.4%
L16     ``scan_in`` 545 ps at speed, 300 ps minimum      10.67   0.373%   +26.7   -62.9   shift hold
L17     ``scan_in`` minimum of 300 ps in shift too       10.67   0.373%   +26.7   +7.3    met
L18     ``bist_fail`` at 545 ps; spare cells             10.64   0.374%   +20.4   +7.2    met
======  ===============================================  ======  =======  ======  ======  ================

Drop. The lane's worst drop sat where rows end against the SRAM's
halo, at the SRAM's clock buffer and its delay buffers, whose current
flows along the thin M1 and M2 rails to the nearest M5 strap. A BUFx4
in place of the BUFx12 drives the one clock pin as well and brought
the spot to 2.59 mV (0.370%). A tree of BUFx4 alone (L15b) saved a
further 0.17 mW of clock power, as it had on release 2.0's RTL
(3.05 to 2.77 mW, at 5 ps of setup), but put more delay buffers at the
SRAM's pin and read 0.537%, so the tree keeps release 2.0's buffer
list.

``scan_in``. The first top trial on L14's views (T25) missed setup by
54.7 ps from ``scan_lockup_3_end`` to ``u_lane0/scan_in[3]``. Every
lane segment starts behind a lockup latch of the top, which opens on
the falling edge, so ``scan_in`` arrives 523 ps after the lane's mean
at 800 ps. The lane's constraints took it from 0 ps for hold, and its
repair padded the path to a first flop behind the payload queue's
entry gate (230 ps of clock latency) with two inverters, until the
pin's setup arc read 113.5 ps and the top's half cycle no longer met
it. The lane now takes ``scan_in`` between 300 and 545 ps at speed
and from 300 ps in shift, where the latch opens 5 ns into the cycle
(L16 left the shift minimum at 0 and missed hold there by 62.9 ps).

``bist_fail``. The budget moved from 500 to 545 ps, above the top's
measured share of 539.6 ps in release 2.0, as the plan asks now that
both levels are built again (L18).

5 Top closure
=============

The top was taken to its final stage on the lane's views of the time,
with 8 threads, and judged with sign-off's ``power``, ``slack``,
``electrical`` and ``ir`` items at 800 ps. These runs count each lane
at release 2.0's 18.71 mW, so their drop is pessimistic against the
release layouts; logic power is independent of the lanes.

======  ================================================  ======  ======  ======  =======  ==========================
Layout  Change                                            Logic   Setup   Hold    Drop     Result
                                                          (mW)    (ps)    (ps)
======  ================================================  ======  ======  ======  =======  ==========================
T22     release 2.0                                       9.63    +11.0   +7.3    1.904%   released
T23     release 2.1's RTL on L13's views                  n/r     n/r     n/r     n/r      global route overflow
T24     T23 without design repair on global routes        n/r     -83.4   n/r     n/r      flow's own timing
T25     L14's views (lane 6 um narrower)                  9.05    -54.7   +5.8    n/r      ``scan_in`` setup
T26     L15's views, late-gate and SRAM clock buffers     8.65    +14.3   +1.9    2.565%   drop, hold
        BUFx4, gate copies ICGx2
T27     T26 with BUFx4 alone in the tree                  9.14    +8.5    +6.9    1.424%   power
T28     decoder and BIST gate copies of 32, port          8.42    0.0     +6.2    2.492%   port buffers, drop
        buffers left out where a port meets a lane
T29     T28 with BUFx12 late-gate buffers                 8.21    +25.9   +5.2    2.840%   port buffers, drop
T30     ports buffered, M5 straps every 2.7 um, other     7.97    +13.0   +5.7    0.985%   hold below 6.3 ps
        gate copies of 8
T31     T30 with gate copies of 4, as in release 2.0      8.17    +34.5   +3.1    0.986%   hold
T32     T30 with hold repair 10 ps past each miss, and    7.85    +26.5   +8.9    n/r      clock slew 149.6 ps,
        straps clear of the lanes, on L18's views                                          port skew 50.6 ps
T33     T32 with the response gate's copies of 8          n/r     +30.1   +6.9    n/r      clock slew 102.1 ps,
                                                                                           port skew 41.6 ps
T34     T33 with the request gate's copies of 8           8.28    +16.2   +8.5    1.671%   clock slew 94.9 ps,
                                                                                           port skew 68.1 ps
T35     T34 with the response registers on the free       8.19    +25.2   +9.3    1.671%   met
        clock, as in release 2.0
======  ================================================  ======  ======  ======  =======  ==========================

From T32 on, the runs read the lanes of L18 at their own figure
(16.41 mW at 800 ps), so their drop is that of the release.

Congestion. T23 overflowed at global route in the west strip (x under
20 um, y 10 to 40 um), where the decoder's cells stand beside the
bottom lane and its ``hdr_in`` wires. The first global route met, and
the design repair on global routes, which added 3,490 buffers there,
brought the overflow. The same RTL of release 2.0 with IDCODE 3 alone
overflowed in the same place, so the margin was thin before any power
change. Without that repair (T24) the top routed but the flow's own
timing read -83.4 ps, so the repair stays. The narrower lane of L14
widened the west strip by 3.0 um, and every later layout routed.

Gate copies. The top splits every clock gate into copies placed among
their registers, four registers a copy in release 2.0, and hangs six
copies on each late-gate buffer. Gating the decoder and the BIST
sequencer cut their flops' power from 1.07 to 0.34 mW (T26), but their
102 and 73 copies and 49 late-gate buffers took 0.81 mW of clock power.
Their copies now drive 32 registers each, within the plan's 30 to 60,
which took the top's clock power from 2.60 (T26) to 1.97 mW (T31), and
the other gates' copies drive 8, which took it to 1.64 mW (T30).

Port buffers. Leaving out the top's buffers on ports that meet only a
lane's pin (T28, T29) was refused by sign-off's ``port_buffers`` item
(135 and 390 ports), and the repairs put most of them back, so every
port keeps its buffer.

Drop. T26 read 2.565% at a late-gate buffer and T29 2.840% at
``clkbuf_2_3__f_clk`` (104.1, 117.7 um), where clock and late-gate
buffers stood together up to 2.7 um from the nearest M5 strap of the
top's 5.4 um pitch. With M5 pairs every 2.7 um, as in the lane, T30
read 0.985%.

Hold. The worst hold at FF in T30 was +5.7 ps at the configuration
inputs (``cfg_req_data[9]`` to ``u_cfg_decoder.beat_data[9]``), below
release 2.0's +7.3 ps less 1 ps. Hold repair now aims 10 ps past each
miss in place of 8.

M6 spacing. With the lanes at x = 15.984 um the top's M6 straps,
cut at the lane's edge, ended 48 nm from the lane's M6 obstruction,
and the router's checker left 64 spacing markers, which the spare-cell
stage refused. The straps now stop 0.216 um short of each lane (T32,
no markers).

Clock slew and port skew. Sign-off's ``clocks`` item, first run on
T32, failed in two places. The response registers, which stand at the
``cfg_rsp_data`` pins, took their clock through copies of 32 registers
and gave up to 149.6 ps of clock slew at TT against 60 ps, and sat up
to 50.6 ps from the mean arrival of the port registers, against 40 ps.
With copies of 8 for the response gate (T33), the request gate's
copies of 32, which reach registers spread along the link's pins, gave
102.1 ps, and the response registers 41.6 ps. Copies of 8 for both
gates (T34) still left 94.9 ps and 68.1 ps. The response registers went
back to the free clock, as in release 2.0 (0.1 mW of their clock pins),
and the request gate keeps copies of 8. T35 met every clock item, and
the release was built with its settings.

6 Power ledger
==============

The ledger below gives each change, the layouts between which it was
measured, its saving by class in sign-off's power item at 800 ps over
the window (mW, negative is a saving), and its cost. Buffers fall in
the combinational class and clock buffers and gates in the clock
class, as sign-off counts them.

=====  ==============================  ==========  ==========  ======  =============  ======  ===================================
Level  Change                          Layouts     Sequential  Clock   Combinational  Logic   Cost
=====  ==============================  ==========  ==========  ======  =============  ======  ===================================
lane   queue read at stage 11, back-   L13 to L14  -1.46       -0.75   -0.19          -2.39   flops 5,354 to 5,074, 5 more gates,
       stage and command gates                                                                cells 140.5 um2 smaller at
                                                                                              placement, outline 6.0 um narrower
lane   SRAM clock buffer BUFx4         L14 to L15  -0.01       -0.01   -0.06          -0.07   drop 0.450% to 0.370%
lane   ``scan_in`` and ``bist_fail``   L15 to L18  -0.01       +0.05   +0.02          +0.06   setup +20.4 ps, hold +7.2 ps
       budgets, spare cells
top    decoder and BIST gates, on      T22 to T25  -0.85       +0.52   -0.26          -0.58   102 and 73 gate copies, 49
       L14's views                                                                            late-gate buffers
top    late-gate and SRAM clock        T25 to T26  +0.01       -0.34   -0.05          -0.39   hold +1.9 ps, drop 2.565%
       buffers BUFx4, copies ICGx2
top    copies of 32 (decoder, BIST)    T26 to T30  0.00        -0.96   +0.27          -0.69   late-gate buffers BUFx12 and
       and 8 (others), M5 every 2.7                                                           copies ICGx4 again; drop 0.985%
top    hold 10 ps, straps, request     T30 to T35  +0.10       +0.23   -0.11          +0.22   setup +25.2 ps, hold +9.3 ps, every
       copies of 8, response on clk                                                           clock item met
=====  ==============================  ==========  ==========  ======  =============  ======  ===================================

Totals at 800 ps: the lane from 13.04 to 10.64 mW of logic power
(-2.39 mW, -18.4%) against its goal of 11.7 mW, and the top from 9.63
to 8.19 mW (-1.44 mW, -14.9%) against 8.2 mW.

7 Release layouts
=================

The release layouts are L18 and T35 with their spare cells (SHA-1 of
the DEF 7ad9b681c42b and 9dff1d82b096, SHA-256 b2531c0ca364 and
c95fd192356e), built with 8 threads. The
whole sign-off of all four configurations with ``--record`` ran in
the working tree on them (runs S42 to S45): every item passed but the
top's ``rebuilt`` at 1.25 GHz, whose committed views were renewed from
these layouts before the 1.125 GHz runs, and every own check passed.
The figures below are those of S42 to S45 and the own checks.

==============================  ======================  ======================  ======================
Figure                          2.1 at 800 ps           2.1 at 888.8 ps         2.0 at 800 ps
==============================  ======================  ======================  ======================
Lane power, logic (mW)          16.41, 10.64            14.79, 9.59             18.80, 13.04
Lane sequential, clock,         6.13, 2.34, 2.17        5.52, 2.11, 1.96        7.60, 3.05, 2.39
combinational (mW)
Lane drop                       0.374%                  0.337%                  0.407%
Top power, own logic (mW)       119.90, 8.19            108.08, 7.39            130.55, 9.63
Top sequential, clock,          1.36, 1.87, 4.96        1.22, 1.68, 4.48        2.10, 2.42, 5.10
combinational (mW)
Top drop                        1.671%                  1.506%                  1.904%
Setup, lane and top (ps)        +20.4, +25.2            +109.2, +78.3           +17.8, +11.0
Setup, flat (ps)                +20.3                   +65.5                   +3.0
Hold at FF, lane, top, flat     +7.2, +9.3, +9.1        the same                +7.3, +7.3, +8.1
(ps)
Skew across the hierarchy,      75.7 and 76.2           the same tree           87.4 and 92.9
rise and fall at SS (ps)
Skew at FF (ps)                 43.9 and 47.7           the same tree           58.8 and 64.2
Lane clock slew (ps)            41.2                    the same                39.7
Lane utilization of rows        55.5%                   the same                55.7%
Lane die (um2)                  6,065.3 (140.4 x 43.2)  the same                6,326.6
Placed cells, both levels       77,762                  the same                83,387
SLVT share, hold-buffer area    6.5%, 3.87%             the same                5.4%, 4.08%
Chains                          1,359 to 1,361          the same                1,429 to 1,431
==============================  ======================  ======================  ======================

The top's figures at 800 ps count each lane at its own 16.41 mW, and
at 888.8 ps at 14.79 mW. The lane's share of the drop budget is 0.4%
and the top's 2.0%, so their sum, 2.045%, stays within the 2.4% that
the specification's 3% at 1.25 times the workload power gives.

The worst flat path at both grades runs from
``u_cfg_decoder.lane_data[56]`` along a scan chain, through seven
repair buffers, to the lockup latch ``scan_lockup_5_68``, which the
chain gained where it crosses between the decoder's gated clock
branches. The latch takes its data on the falling edge, so the path
has half a cycle: +20.3 ps at 800 ps and +65.5 ps at 888.8 ps. It
gains only half of the 88.8 ps between the grades, where release
2.0's worst path, on the configuration link, gained all of it, so the
flat and top figures at 888.8 ps (+65.5 and +78.3 ps) fall behind
release 2.0's (+86.9 and +88.1 ps) while those at 800 ps are better.

Port budgets. ``make lane-budgets`` on the release layouts gave the
top's share of each lane port, counted from the lanes' mean clock
arrival of 329.8 ps. Every share lies within its budget but two.
``hdr_out_slot`` takes 518.6 ps against 515 ps (500.8 ps in release
2.0), because the narrower lane leaves 3.0 um more wire on each side
between its east pins and the top's. ``bist_*`` takes 510.7 ps against
500 ps (433.2 ps in release 2.0), at ``u_lane0/bist_addr[1]``. This
second excess is in the same report but was left out of this record
when it was first written. The path starts at ``u_table_init.op_enable``
and passes the table loader's address multiplexer (an AO32). From its
output to the lane pin the top takes 335.2 ps through eight repeaters
and slew buffers on T35, against 189.3 ps through four on T22, flat at
SS.
Flat timing meets both paths, and the lane alone has +50.8 and
+96.0 ps on them at its budgets (``make lane-port-slack``,
specification section 12.1). The share of ``hdr_out_ready`` is
521.5 ps (514.2 ps in release 2.0) against its 530 ps budget, and of
``bist_fail`` 443.8 ps against the new 545 ps.

8 Review rows P1 to P5
======================

The design review of section 14.4 of the plan gave five faults. The
checks that cover them ran as follows.

* P1 (``out_ready`` gets no new load). The egress port register and
  the status gates keep release 2.0's enables. The locked bench's
  ``backpressure`` run and the status accesses of its ``config`` run
  passed on RTL (S42 to S45, ``bench``) and on the synthesized
  netlists from four start states (``gatesim``). The top's share of
  ``hdr_out_ready`` rose from 514.2 to 521.5 ps, within its 530 ps
  budget, and flat timing at 800 ps has +20.3 ps over every path
  against release 2.0's +3.0 ps. The flat slack of the ``out_ready``
  paths alone was not reported at the release; section 11 gives it,
  and it falls behind release 2.0's.
* P2 (``valid || maint``). The planted fault
  ``maint_dropped_from_enable.patch`` gates the decode stage's command
  register on ``valid`` and is caught by the ``config`` run in both
  lane configurations (S42, S44). The ``config`` and ``checks`` runs,
  with maintenance reads and writes during traffic, pass.
* P3 (registers that change in idle cycles). The ``config``,
  ``resets``, ``bist`` and ``bist_fault`` runs pass on RTL and on the
  final netlists (own checks ``bist`` and ``bist-fault`` on the final
  netlists, and sign-off's ``gatesim`` on the synthesized ones). The
  second top bench runs two BIST runs in a row and traffic after
  (``twice``, ``twice_waiting``), and passes. The planted fault
  ``bist_finished_stopped.patch`` is caught by the ``bist`` run (S43,
  S45).
* P4 (power window). Sections 1 and 7 give the power and drop over the
  window for both releases at both grades.
* P5 (skew within 95 ps). Flat skew on the release layouts is 75.7
  and 76.2 ps at SS and 43.9 and 47.7 ps at FF. The trial layouts were
  judged by sign-off's ``clocks`` item at the top (skew at the top's
  own registers and port skew) and not by flat skew, which ran only on
  the release layouts.

9 DRC coverage
==============

Sign-off's DRC deck runs on a seeded draw of windows, 36 of the lane's
75 and 94 of the top's 468 in a run. Beside the draw of the working
runs S42 and S43, which equals that of the release runs, 14 seeded
runs of the lane and 32 of the top were made on L18 and T35
(``signoff run signoff/acs_LEVEL_1250.toml --only drc --seed N``, seeds
1 to 14 and 1 to 32, 3 cores each, 5 to 6 minutes a lane run and 12 to
14 minutes a top run). Every run passed. The first tries of top seeds
29 to 32 stopped when the build disk filled, wrote no verdict and were
removed, and those seeds were run again and passed. ``make
drc-coverage`` lists the windows drawn in ``runs/drc_coverage_lane.tsv``
and ``runs/drc_coverage_top.tsv``.

=========  =======  ===============================  ===============  ===========
Level      Windows  Runs                             Drawn            Not drawn
=========  =======  ===============================  ===============  ===========
acs_lane   75       release draw and 14 seeds        72 (96%)         3
acs_top    468      release draw and 32 seeds        405 (87%)        63
=========  =======  ===============================  ===============  ===========

The three lane windows not drawn lie in the column over the SRAM
(column 5, rows 1, 2 and 4, x 46.8 um), as in release 2.0. The 63 top
windows not drawn are scattered over the die and marked in the table.
No window drawn held a marker in a class beyond a stock block's, and
the deck did not check the windows that were not drawn.

10 Release runs
===============

``make signoff THREADS=8 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--release`` on a
fresh clone of commit c498aaa, beside the lock folder, with an empty
build folder, rebuilt L18 and T35 byte for byte in their DEF and ended
in SIGNOFF PASS on all four configurations (S46 to S49), the goals of
logic power included, with every own check, in 53 min 15 s. While it
ran, the own checks at 800 ps, flat timing at 888.8 ps and the scan
map were also run beside it in the same clone, and passed; the run's
own pass of them, which the verdict rests on, passed as well. ``make
handoff`` followed in 24 s and wrote 46 files with their manifest.

.. code-block:: text

   SIGNOFF PASS acs_lane_1250: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS acs_top_1250: 32 passed; not applicable: frozen, antenna
   SIGNOFF PASS acs_lane: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS acs_top: 32 passed; not applicable: frozen, antenna
   scan_shift: 16 chains pass
   scan map check: 21755 rows, 21755 parities traced, 0 errors

11 Checks after the release
===========================

The checks below were added or run after commit c498aaa. None of them
changes the RTL, the constraints, the flow or a sign-off configuration,
so the release's layouts and sign-off runs stand.

Maintenance slot spacing. The lane relies on the top keeping two
maintenance slots at least two stages apart (interface specification,
section 8.2), and no check held the top to it. ``make maint-spacing``
now proves the rule on ``group_ctrl`` by induction and watches it at
every lane in the twelve bench runs, where slots came no closer than
ten stages. ``make maint-spacing-bad`` relaunches a slot in the cycle
after another, and both the proof and the monitor refuse it
(verification summary, section 3.6).

Hand mutants of the gate enables. ``tests/enable_mutants.sh`` gained a
reset proof, a bounded proof of the first cycles beside each
induction, views of the BIST sequencer's registers, and a proof of the
decode command under the slot spacing. Its three survivors at the
release (the decode command without ``!front_hold``, the BIST
sequencer's gate without its reset term and forced open) are settled,
and no mutant survives.

.. code-block:: text

   enable_mutants: command_hold_dropped proved equivalent at the lane's decode under the slot spacing that the top keeps
   enable_mutants: active_reset_dropped caught by the reset proof
   enable_mutants: active_forced proved equivalent at the ports of mbist_ctrl, op_write, op_addr and op_data while op_enable
   real    42m2.900s

The last proof holds only through its view. The raw ports of the
sequencer forced open differ after a one-cycle reset during ``MARCH``,
with ``op_enable`` low, and the view rests on how the top reads the
operation, which was read from the RTL and not proved.

Port budgets. The ``lane-budgets`` report of the release layouts gives
``bist_*`` a share of 510.7 ps against its 500 ps budget (433.2 ps in
release 2.0), at ``u_lane0/bist_addr[1]``. Section 7 named only
``hdr_out_slot``, and now names both. ``make lane-port-slack`` times L18
alone with its resolved hand-off constraints and gives the lane's slack
at each budget, +96.0 ps on ``bist_*`` and +50.8 ps on
``hdr_out_slot``, so the lane meets the top's share on both, and flat
timing meets both paths. The specification's budget table, section
12.1, now holds release 2.1's shares and the lane's slack on L18.

Spare cells. The spare-cell stage's log of the release build gives the
farthest cell of each top unit from its nearest cluster on T35. The
west edge region reaches 104.3 um (101.5 um on T22), and every lane
register lies within 13.7 um of a cluster (integration notes, section
8.2).

Paths from ``out_ready``. Design review row P1 asks that flat timing
from ``out_ready`` be no worse than on L13 and T22. ``make
out-ready-paths`` times those paths alone, flat, with each top's
resolved constraints, on the release layouts and on release 2.0's
(``LAYOUT_ROOT`` set to a clean build of dd5e908). The check is not
met at either grade.

=============  ================  ================  ===============
Layouts        Setup, 800 ps     Setup, 888.8 ps   Hold, FF
=============  ================  ================  ===============
L13 and T22    +52.5 ps          +141.3 ps         +14.9 ps
L18 and T35    +24.2 ps          +113.0 ps         +33.0 ps
=============  ================  ================  ===============

Both worst paths end at a copy of a lane's egress port gate
(``u_port_gate.u_cell_copy17`` of lane 0 on T35, ``copy22`` of lane 3
on T22). Against release 2.0, the top's part from the port to the
lane's input buffer is 20.8 ps longer, the lane's part to the gate's
enable 12.0 ps longer (a buffer, a NOR2, an inverter and a buffer after
repair, where release 2.0 had one OR2), and the gate's clock arrives
15.8 ps earlier. The reference register of the port's budget launches
17.9 ps earlier, which gives some of it back. The path still meets
timing at both grades, and no layout was changed for it.

.. code-block:: text

   out_ready func ss setup: worst slack 24.2 ps to u_lane0/u_egress.u_port_gate.u_cell_copy17
   out_ready func ff hold: worst slack 33.0 ps to u_group_ctrl.back_hold$_SDFF_PP0_
