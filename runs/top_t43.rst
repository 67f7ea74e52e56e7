.. ------------------------------------------------------------------
.. top_t43.rst   Eight-bank top T43: logic power, skew and lane shares
.. ------------------------------------------------------------------

==================================================================
Eight-bank top T43: logic power, skew and the lanes' output shares
==================================================================

1 Figures missed on T39
=======================

The eight-bank part's layouts of the flit-mode access check, lane L21
and top T39, missed three figures that the documents state and that
release 2.1's layouts (L18 and T35) met.

=============================  =======================  ================  ===========
Figure                         Limit                    T39 on L21        T35 on L18
=============================  =======================  ================  ===========
Top logic power at 800 ps      8.2 mW (goal of          8.330 mW (S64)    8.19 mW
over the workload window       ``acs_top_1250``)
Flat skew at SS, rise and      95 ps held (100 ps       85.0 and 98.4 ps  75.7 and
fall                           limit)                                     76.2 ps
Top's share of                 515 ps (lane budget)     543.6 ps          518.6 ps
``hdr_out_slot``
=============================  =======================  ================  ===========

Only the top changes below. The lane stays L21 (DEF SHA-256
3279ea08750c): every build in this record rebuilt it to that digest,
and its sign-off runs S63 and S65 stand.

2 Causes
========

2.1 Logic power
---------------

Sign-off's power item split the top's logic power into its classes.
T35 was judged again by the power item alone on release 2.1's tree
(commit cd8fd00) to compare instance by instance with S64.

=================  =========  =========  =======
Class (mW)         T35        T39        Change
=================  =========  =========  =======
Sequential         1.357      1.356      -0.001
Clock              1.870      1.960      +0.090
Combinational      4.964      5.014      +0.050
Logic              8.190      8.330      +0.140
=================  =========  =========  =======

The clock class rose with nine early-leaf delay buffers and a fifth
tree delay buffer ahead of the register tree (+0.06 mW together). In
the combinational class the setup-repair buffers took 0.19 mW more
(4,173 against 3,842) and the synthesized gates 0.11 mW more, while
slew, length and port buffers took 0.33 mW less (1,480 against 2,015
slew buffers, 802 against 1,047 length buffers).

The top's synthesis gave 7,978 cells on the new RTL against 7,726 on
release 2.1's, although only ``tap_ctrl`` changed, by one register.
The registers and clock gates are the same; the 251 further gates are
the same logic mapped in other cells (NOR2 435 to 46, AO221 366 to 89,
INV 1,405 to 1,241, against AND2 70 to 403, AO32 831 to 1,144, NAND2
80 to 326, OR3 91 to 315, OA21 103 to 227). Counted by the registers
and ports that each gate feeds, the configuration decoder gained 97,
the logic into the return crossbar and the east port 148, and the
bank test logic 65, while the return crossbar alone lost 41 and the
logic into ``cfg_rsp_data`` 28. Synthesis draws its cells by the order
in which it meets the gates, and any edit of the text draws them anew:
seeds 0 to 6 of the same new RTL gave 7,978, 7,720, 7,685, 7,990,
7,711, 7,679 and 7,724 cells at areas within 0.25% of each other. The
setup-repair buffers followed the draw mostly on the configuration
decoder's registers into logic (334 to 382) and on the return
crossbar's (295 to 338).

2.2 Skew across the hierarchy
-----------------------------

A dump of every clock pin's arrival at SS, derates at 1, on T39 and
T35 gave the extremes below.

* Lane 0's registers came 12.8 ps before lane 1's (2.5 ps spread over
  the lanes on T35), and lane 0's SRAM clock pin set the earliest
  arrival (294.2 ps rise, 309.8 ps fall). The extracted wires made
  lane 0's feed, the longest from the clock pin, faster than the
  clock-tree stage estimated, and the trim on extracted wires left it
  10 ps before the mean with both its feed buffers in the slowest
  flavour.
* The top's segment-end lockup latches 10 and 11 set the latest
  arrival (379.2 ps rise, 408.2 ps fall), 13 ps after the top's latest
  register. Their gate copy hung on a leaf to which the early-leaf
  step then added a delay buffer for the leaf's own registers.

With both moved to the others' spread the dump gives 72.7 and 79.1 ps.

2.3 Share of ``hdr_out_slot``
-----------------------------

The worst pin, ``u_lane1/hdr_out_slot[214]``, reaches ``out_slot[470]``
through three BUFx2 in the slowest flavour, 130.3 ps from the lane pin
against 110.3 ps through two buffers on T35. The lane drives the pin
111 ps after its registers' mean, well inside its budget, so the top's
path had 130.7 ps of slack on the lane's view, and repair saw no reason
to make it faster. The share counts the lane as if it used its whole
budget, and 45 to 48 ps of it is the gap between the lanes' late mean
arrival and the early arrival of the top's reference register, which
comes with the derates.

3 Changes and trials
====================

Each trial below is the top built from synthesis with the settings
named, at 8 threads, on L21. Power is sign-off's power item alone
(``--only power``), the share is that of ``hdr_out_slot`` from ``make
lane-budgets``, and the skew is ``make flat-timing``'s at SS.

======  ==============================================  ============  ============  =========  ====================
Layout  Change                                          Logic power   Skew, rise    Share      Result
                                                        (mW)          and fall      (ps)
                                                                      (ps)
======  ==============================================  ============  ============  =========  ====================
T40     best of eight synthesis builds (7,720 cells),   8.159         106.8 and     530.9      three latch gates
        latch gates on delayed leaves hung again, a                   118.5                    49 to 77 ps late
        lane left over 5 ps early takes a delay buffer
T41     T40 with the latch-gate search widened to the   8.243         76.0 and      532.9      flat setup +15.3 ps
        four nearest leaves past 15 ps                                84.9                     at 888.8 ps into
                                                                                               ``scan_lockup_9_end``
T42     T41 with lockup latches among the early leaves  8.250         73.3 and      531.8      share over budget
                                                                      80.3
T43     T42 with each lane output timed at its budget   8.034         73.8 and      485.2      every figure met
        in the flow                                                   82.5
======  ==============================================  ============  ============  =========  ====================

T40's search for a latch gate's net tried only the nets above the
nearest leaf, which were full, and hung three gates on that leaf. T41's
tree left a leaf of segment-end latches alone 21 ps before the mean,
which the early-leaf step, judging registers only, passed over; the
half cycle into ``scan_lockup_9_end`` then had 15.3 ps at 888.8 ps and
borrowed at 800 ps. T42 met the skew, but the share stayed over the
budget and logic power moved by 0.1 mW between T40 and T42 with the
tree alone.

T43 gives the flow a delay on each lane output pin: the lane's
registers' mean arrival (the pin's clock arrival and the lane's
internal latency) plus the period, less 25 ps of uncertainty, the
budget and 10 ps for the derates. Repair from placement on then holds
the top's share of every lane output within its budget. The final
constraints, the views and the hand-off leave these delays out. T43
ended with 3,402 setup-repair buffers against T39's 4,173 and 2,111
slew buffers against 1,480, and its combinational power was 0.25 mW
below T42's.

The settings are ``SYNTH_TRIES``, ``LATCH_GATE_TOLERANCE``,
``EARLY_LEAF_LATCHES``, ``BLOCK_TRIM_DELAY_LIMIT`` with
``BLOCK_TRIM_DELAY_CELL``, and ``BLOCK_OUTPUT_BUDGETS`` in the top's
settings (commits 0012af5, 2eb418d and 510e194). On T43 lane 0 took
the delay buffer (12.6 ps early as the mean of both edges with its
feed buffers in the slowest flavour, 1.9 ps late after it), two early
leaves took one delay buffer each, and every latch gate's latch came
within 14.8 ps of the mean at the clock-tree stage.

4 Twelve-bank part
==================

The twelve-bank part's layouts b12-L10 and b12-T20 meet all three
figures (skew 89.4 and 90.2 ps at SS, every share within the part's
budgets, logic power within its goal). A trial of its top with the new
settings and the part's budgets (b12-T21, 9,337 cells after eight
builds) missed setup on extracted wires by 31.8 ps, from bank 6's SRAM
to ``u_lane0/bank_rsp_data[9]``, and was not pursued. The part's top
keeps the settings it was signed off with, and with the new flow both
of its levels rebuild to b12-L10 and b12-T20 byte for byte in their
DEF (94d6757928f8 and 1dd89a4aab78, at 6 threads), so its sign-off
runs S68 and S69 stand.

5 Sign-off of T43
=================

Run S70 judged T43 at 1.25 GHz alone, and ``make signoff-part PART=b8
THREADS=8 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`` then judged both
levels at both grades, with the own checks at 800 ps, flat timing at
888.8 ps and the scan map, in 66 min 27 s; every run and check passed.

=====  ===========  ==================  ==========  ==============================================
Run    Layouts      Configuration       Wall time   Verdict
=====  ===========  ==================  ==========  ==============================================
S70    L21 and T43  ``acs_top_1250``    20 min 56   FAIL, ``levels`` (the lane's GDS, streamed
                                                    again by the new flow, was judged by no lane
                                                    run yet) and ``goals`` (the pending row of the
                                                    logic-power goal no longer failed)
S71    L21          ``acs_lane_1250``   66 min 27   PASS
                                        (all four)
S72    L21 and T43  ``acs_top_1250``                PASS
S73    L21          ``acs_lane``                    PASS
S74    L21 and T43  ``acs_top``                     PASS
=====  ===========  ==================  ==========  ==============================================

``make handoff`` on T43 failed one step, the comparison of the top's
timing models with the routed top (``model-timing``): at
``cfg_req_valid`` the slow and typical models read hold 2.5 and 2.9 ps
more optimistic than the routed top, against the 1.0 ps allowed. The
routed top's worst hold there runs through a hold buffer to
``u_cfg_decoder.expect_data`` (+65.2 ps at SS), and the slow model
gives that of ``u_cfg_decoder.ready`` (+67.7 ps). T39, rebuilt from
commit 6fdcf22 to its digest, passed the comparison at every corner.
The cause in the view writer was not traced.

The pending row of the logic-power goal was removed after S70. S72's
DRC draw took 94 of the top's 468 windows and S71's 36 of the lane's
75. The mutant survivors are those of the earlier runs,
``lane_rid_table.sv:131`` and ``bank_arbiter.sv:162``.

6 Figures before and after
==========================

The figures below are sign-off's at 800 ps and the own checks', with
T39's (S64) beside them. Shares are ``make lane-budgets``'s.

==================================  ===================  ===================
Figure                              L21 and T39          L21 and T43
==================================  ===================  ===================
Synthesized top cells               7,966                7,708
Top's placed cells                  17,965               17,498
Top's cell area (um2)               2,154.3              2,126.4
Setup, lane and top (ps)            +26.3 and +34.8      +26.3 and +13.8
Hold, lane and top (ps)             +6.8 and +8.2        +6.8 and +8.9
Flat setup and hold (ps)            +15.6 and +9.1       +10.5 and +9.1
Flat skew at SS, rise and fall      85.0 and 98.4        73.8 and 82.5
(ps)
Flat skew at FF, rise and fall      47.0 and 55.3        55.0 and 62.0
(ps)
Top's logic power (mW)              8.330                8.034
Top's sequential, clock and         1.356, 1.960,        1.349, 1.953,
combinational power (mW)            5.014                4.733
Top's logic power at 888.8 ps (mW)  7.51                 7.25
Top's drop                          1.699%               1.699%
Share of ``hdr_out_slot`` (ps)      543.6                485.2
Lanes' mean clock arrival, flat     365.3                381.5
at SS (ps)
SLVT share and hold-buffer area     5.7% and 3.74%       6.2% and 3.80%
==================================  ===================  ===================

Flat setup at 800 ps fell to +10.5 ps, on a path inside the top's
return crossbar (``maint_return_bank[0]`` to ``maint_word[14]``) whose
capture clock comes 29 ps before its launch clock; the specification
asks for +3.0 ps.
