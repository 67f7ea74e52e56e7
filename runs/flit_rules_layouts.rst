.. ------------------------------------------------------------------
.. flit_rules_layouts.rst   New layouts of both parts for the flit-mode rules
.. ------------------------------------------------------------------

=======================================================
Flit-mode access check: new layouts of both parts
=======================================================

1 The change
============

Commit 67acb47 changed the lane and the TAP of both parts. The lane
classes headers by the flit-mode type codes of PCIe 6.0, reads and
rewrites OHC-A in word 3 or word 4 by type bit 5, blocks address type
1 as well as 2 under translation blocking, routes a completion with
Relaxed Ordering as if ``cr`` were 0, and routes peer requests in the
order of PCIe 6.0 section 6.12.3 and Table 6-11. The TAP loads its
instruction and the MBIST run bit on the falling edge of ``tck``
(Fornacite-ACS interface specification, sections 2.3 to 3.4 and 7.2).
The reference model and the benches followed in commit f16208d.

Both levels of both parts were built again from synthesis with the
tree's flow. No ECO or metal change was made, and none of an earlier
release is needed by these layouts. The eight-bank layouts are L19 to
T39 and the twelve-bank layouts b12-L7 to b12-T20. Commit messages
42f3c5e to 5bed3bd call the eight-bank layouts of their time L19 and
T36, and those of the twelve-bank part b12-L7 and b12-T17, whatever
their build. The names below follow the DEF digests. Every build ran at
8 threads, except L20 and T38, whose first build ran at 6 threads and
was rebuilt at 8 threads to the same DEF digests.

2 Synthesis
===========

The cell counts below are those of each level's synthesis log, with
the RTL before the change (release 2.1's and the twelve-bank part's
first pass) beside them.

========  =====  ==========  =========
Part      Level  Before      After
========  =====  ==========  =========
8 banks   lane   11,641      11,662
8 banks   top    7,726       7,978
12 banks  lane   11,670      11,940
12 banks  top    9,530       9,336
========  =====  ==========  =========

The lane gains the wider class decode and the OHC-A word select of
stages 2 and 11. The top changes by one register of ``tap_ctrl``, and
the rest of its difference is synthesis mapping the same logic in
other cells. At 800 ps the eight-bank lane's worst internal path in
the synthesis estimate is +40.0 ps (``u_pasid_check.bank_req_read``),
against +35.0 ps before.

3 Builds
========

Each build below took one level from synthesis to the spare-cell stage.
WNS is the flow's own figure at SS after the spare-cell stage, on
extracted wires. The verdicts are those of sign-off's early runs on
the layout (``--only``) and of the whole runs of section 5.

========  ============  =========================================  =======  ===============================
Layout    DEF SHA-256   Change                                     WNS      Sign-off
                                                                   (ps)
========  ============  =========================================  =======  ===============================
L19       72bef87fa91c  new RTL                                    +18.3    drop 0.412% on VSS (S60)
T36       a7412f34cd2c  new RTL on L19                             +15.7    ``rst_n`` meets logic with no
                                                                            buffer (early run)
T37       1c39ab002616  input pins buffered after the repair on    +13.8    not run
                        global routes
L20       e851fd5eb375  SRAM at 39.312 um                          +20.3    PASS (S61)
T38       48bd61747155  on L20                                     +19.7    ``M4.S.2``, 14 markers (S62)
L21       3279ea08750c  SRAM at 39.744 um                          +15.4    see section 5
T39       6529cbe1a864  on L21                                     +33.2    see section 5
b12-L7    427afb9c5b48  new RTL                                    +23.9    port skew 40.4 ps (early run)
b12-T17   42c52e3ab3d9  new RTL on b12-L7                          +24.5    not run
b12-L8    cf55a1b22952  late leaves past 25 ps fed from higher up  +18.1    port skew 41.1 ps (early run)
b12-T18   a92b3af56a82  on b12-L8                                  +19.9    not run
b12-L9    70315964b14a  late leaves past 10 ps, three searches,    +25.4    port skew 39.2 ps, passes
                        eight hung loads                                    (early run)
b12-T19   662a649c9b65  on b12-L9                                  +12.9    clock slew 89.9 ps at TT,
                                                                            ``M4.S.2``, 18 markers (early
                                                                            run)
b12-L10   94d6757928f8  SRAM at 39.744 um                          +21.0    see section 5
b12-T20   1dd89a4aab78  on b12-L10, gate groups end at a step of   +16.3    see section 5
                        20 um
========  ============  =========================================  =======  ===============================

Late-leaf searches with limits of 15 and 10 ps on b12-L8's settings
rebuilt b12-L8 byte for byte, and are not listed.

4 Failures and fixes
====================

4.1 Input pin without a buffer
------------------------------

The early run of T36 failed ``electrical`` on one item::

  fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

Repair on global routes had joined a remapped copy of a scan-mode reset
multiplexer (an AO22) to the ``rst_n`` pin beside its buffers. The step
that puts such loads behind a buffer of their own ran in the
twelve-bank part only, and only after placement. It became a
procedure of the flow, runs for the top of both parts, and runs again
after the repair on global routes (commit 4e60595). T37 had one buffer
added there, and every later top passed ``electrical``.

4.2 Static drop at the SRAM's row ends
--------------------------------------

Run S60 of L19 failed ``ir`` alone::

  fail drop/VSS: 0.41186 % (at most 0.4), 2.88 mV at sram_clock01614 (35.991, 42.12)

The SRAM stood at 38.448 um, a third of the core, so its halo (2.16 um)
covered the M5 strap pair at 36.48 um whole. Rows ending at the halo
were fed from the pair before it, 2.2 um west, and the SRAM clock
buffer and its delay buffer at the row end, both on the VSS rail at
42.12 um, read the lane's worst drop. The twelve-bank part's floorplan
rule, which stepped the SRAM east only while the halo's edge cut a
pair, did not see a pair lying wholly under the halo. The rule was made
to put the halo at most a set gap past the end of a pair, for both
parts (commit 1979d78). L20, with the SRAM at 39.312 um, read 0.331%
and passed run S61 whole.

4.3 M4 spacing at the SRAM's west edge
--------------------------------------

Run S62 of T38 failed DRC alone, with the same markers as the
twelve-bank part's open item of its first pass::

  fail rule/M4.S.2: 14 of 'Min. horizontal spacing between M4 : 40nm' at (55.36, 103.79) in acs_top, ...

At 39.312 um the pair at 39.18 um crosses the SRAM's west edge, and the
vias of its second strap (39.372 um) to the SRAM's M4 supply bars land
within 40 nm of the SRAM's M4 pins at that edge (lane x 39.34 to
39.37 um). The lane's own DRC draw never took that window. The rule now
also keeps the SRAM's west edge 0.1 um clear of every pair, with the
halo at most 0.9 um past the pair before it, and both parts' SRAM stands
at 39.744 um, 0.79 um past the pair at 36.48 um (commit ba83e72).

4.4 Port skew of the twelve-bank lane
-------------------------------------

The early run of b12-L7 failed ``clocks`` at SS in every at-speed
mode::

  fail port_skew/func/SS/clk: 0.040422 ns (at most 0.04), u_status.load[1]$_SDFF_PP0_/CLK at 0.2569, mean 0.2165; 10 of 1156 port registers over

The status counters' load registers take ``front_hold``. Their leaf
hangs with four other leaves and five lockup-latch gates below one
level-3 buffer, and at extraction every sink below it came 37 to 41 ps
after the mean, while the clock tree stage estimated the leaf under
10 ps late. A late-leaf limit of 25 ps moved two of the leaves and left
this one at 41.1 ps (b12-L8). Limits of 15 and 10 ps moved nothing
more, because the nets above had taken their six hung loads. The
search now repeats while it moves a leaf, and the part's lane takes a
10 ps limit and eight hung loads (commit 5bed3bd): all four other
leaves move, and the worst port register comes 39.2 ps after the mean
(b12-L9). The margin is 0.8 ps.

4.5 Clock slew behind a gate copy at the twelve-bank top
--------------------------------------------------------

The early run of b12-T19 failed ``clocks`` at TT::

  fail slew/func/TT: 89.877 ps (at most 60), u_cfg_decoder.port_cfg[35]$_SDFFE_PP0P_/CLK; 8 of 1844 pins over

Copy 29 of the decoder's request gate drove three ``port_cfg``
registers at (140 to 145, 106) um and five ``word`` registers at (45,
60) um from (83, 62) um. The nearest-neighbour chain that orders a
gate's registers before they are cut into groups of eight jumps
between clusters, and this group straddled a jump. The twelve-bank top
now ends a group where the chain steps more than 20 um
(``GATE_GROUP_BREAK``, commit ba83e72). The eight-bank top sets nothing,
and its groups are as before.

5 Sign-off runs
===============

The whole runs below judged the layouts of section 3, each with
``--record`` and 6 or 8 cores, one at a time. The own checks at
800 ps, flat timing at 888.8 ps and the scan map ran on L21 and T39
(``make own-checks GRADE=1250``, ``make flat-timing GRADE=1125``,
``make scan-map``), and all passed. S68 and S69 are one ``make
signoff-part PART=b12`` with the part's own checks, which all passed.

=====  ==================  ========================  ==========  ===========================================
Run    Layouts             Configuration             Wall time   Verdict
=====  ==================  ========================  ==========  ===========================================
S60    L19                 ``acs_lane_1250``         n/r         FAIL, ``ir`` alone (0.412% on VSS)
S61    L20                 ``acs_lane_1250``         n/r         PASS
S62    L20 and T38         ``acs_top_1250``          stopped     FAIL, ``drc`` (``M4.S.2``, 14 markers);
                                                                 stopped before ``faults`` and ``record``
S63    L21                 ``acs_lane_1250``         20 min      PASS
S64    L21 and T39         ``acs_top_1250``          22 min      FAIL, ``goals`` alone (logic power
                                                                 8.330 mW against 8.2 mW)
S65    L21                 ``acs_lane``              18 min      PASS
S66    L21 and T39         ``acs_top``               19 min 26   PASS
S67    b12-L10             ``acs_lane_b12``          stopped     FAIL, ``rebuilt``: the committed views were
                                                                 still b12-L9's and b12-T19's
S68    b12-L10             ``acs_lane_b12``          40 min 18   PASS (the wall time holds S68, S69 and
                                                                 the part's own checks)
S69    b12-L10, b12-T20    ``acs_top_b12``                       PASS
=====  ==================  ========================  ==========  ===========================================

Run S62 was stopped once DRC had failed, after its ``goals`` had
passed, and runs at 888.8 ps on L20 and T38 were not made. Wall times
of S60 to S62 were not recorded. S64's other 30 checks passed, mutants, faults
and ``levels`` among them, with the survivors ``lane_rid_table.sv:131``
and ``bank_arbiter.sv:162`` of the earlier releases.


6 Figures before and after
==========================

The eight-bank figures below are sign-off's at 800 ps, with release
2.1's (L18 and T35, runs S46 and S47) beside them. Flat timing and the
layout figures are the own checks'.

==================================  ===================  ===================
Figure                              Release 2.1          L21 and T39
==================================  ===================  ===================
Synthesized cells, lane and top     11,640 and 7,714     11,661 and 7,966
Placed cells, all levels            77,762               78,121
Setup, lane and top (ps)            +20.4 and +25.2      +26.3 and +34.8
Hold, lane and top (ps)             +7.2 and +9.3        +6.8 and +8.2
Flat setup and hold (ps)            +20.3 and +9.1       +15.6 and +9.1
Flat skew at SS, rise and fall      75.7 and 76.2        85.0 and 98.4
(ps)
Logic power, lane and top (mW)      10.64 and 8.19       10.93 and 8.33
Drop, lane and top                  0.374% and 1.671%    0.291% and 1.699%
SLVT share and hold-buffer area     6.5% and 3.87%       5.7% and 3.74%
Scan chains (cells)                 1,359 to 1,361       1,359 to 1,361
==================================  ===================  ===================

The twelve-bank figures below are sign-off's at 800 ps on the second
pass, with the first pass (b12-L6 and b12-T16, runs S54 and S55)
beside them.

==================================  ===================  ===================
Figure                              First pass           b12-L10 and b12-T20
==================================  ===================  ===================
Synthesized cells, lane and top     11,669 and 9,474     11,939 and 9,336
Lane die                            141.696 x 43.2 um    142.128 x 43.2 um
Setup, lane and top (ps)            +21.8 and +20.4      +21.1 and +20.0
Hold, lane and top (ps)             +8.1 and +8.3        +7.0 and +8.0
Flat setup and hold (ps)            +12.5 and +9.1       +16.0 and +9.1
Flat skew at SS, rise and fall      78.5 and 87.1        89.4 and 90.2
(ps)
Lane port skew at SS (ps)           n/r                  24.8
Drop, lane and top                  0.353% and 1.726%    0.234% and 1.730%
DRC                                 18 markers of        none
                                    ``M4.S.2``
==================================  ===================  ===================


7 Not run
=========

* ``make signoff`` of both parts from a clean checkout was not run;
  the runs above used the tree's build folder, rebuilt by its own
  content hashes.
* No ``--release`` run and no ``make handoff`` were made on these
  layouts.
* The DRC deck ran on each run's own draw of windows only; no seeded
  draw was run.
* Run S62 stopped before its last checks, and L20 and T38 were not
  judged at 888.8 ps.
* The top's logic-power goal at 800 ps is missed (``tb/pending``).
* The twelve-bank part was judged without the release bars.

