.. ------------------------------------------------------------------
.. release_2_0.rst   Trial and closure of the 1.25 GHz grade
.. ------------------------------------------------------------------

=============================================
Release 2.0: trial and closure at 800 ps
=============================================

1 Trial of release 1.2's RTL at 800 ps
======================================

Release 1.2's RTL, with the IDCODE at 0x2AC50001, was synthesized and
taken through the whole flow of both levels with ``clk`` at 800 ps,
the lane's budgets of release 1.2 and the top's pins left to the pin
placer (layouts L10 and T11). The lane took 48 s to its views and the
top 1 min 19 s to its final database. Flat timing across the hierarchy
(``make flat-timing``) ran at placement of the top (``TOP_STAGE=place``,
ideal clocks) and on the routed layouts. The failing and nearest paths
are listed below by class, at SS. Lane figures are the lane's own
timing against its budgets, flat figures the linked levels.

==================  =================================================  =========  ==============
Class               Worst path                                         Lane (ps)  Flat (ps)
==================  =================================================  =========  ==============
egress enable       ``out_ready`` pin to the ``u_egress.u_port_gate``  -60.1      +38.3
                    copies (ENA), through the top's port buffer
                    and the lane's enable OR
egress enable       ``hdr_out_ready`` to the status counter gates      -43.3      +50 or more
configuration link  ``u_cfg_decoder.ready`` to ``cfg_req_ready``       n/a        -11.9
configuration link  ``u_cfg_decoder.response[54]`` to                  n/a        +3.4
                    ``cfg_rsp_data``
configuration link  ``cfg_rsp_ready`` to ``u_cfg_decoder.ready`` (D)   n/a        +4.6
bank grant          request register to the bank SRAM address          n/a        +39.7
bank return         ``bank_rsp_valid`` to ``u_payload.stage9_valid``   -25.7      +42.7
                    (budget 650 ps)
front hold          ``front_hold`` to the lane's holds                 +48.8      +113.0
lane stage 5        RID SRAM read through SEC-DED to ``out_entry``     +9.5       +9.5
lane stage 12       status read to ``read_word``                       +13.5      +13.5
scan at speed       ``scan_in[4]`` (400 ps) to a top segment's SI      n/a        -2.6
                    pin
scan at speed       ``u_payload.out_slot`` to ``scan_out[6]``          n/a        -45.7 at
                    (200 ps)                                                      placement, met
                                                                                  routed
==================  =================================================  =========  ==============

Flat timing of the routed trial gave setup -11.9 ps (tns -14.5 ps) at
SS in func, capture and bist, hold +6.6 ps at FF, and skew across the
hierarchy of 83.9 ps rise and 83.2 ps fall at SS. Shift mode met
(+1,823.8 ps). The lane held 2,669.5 um2 of cells after scan insertion
in its estimate (``sizes.txt``), in a core of 144.3 x 42.1 um, and its
outline came out at 146.4 x 43.2 um, as in release 1.2. The top's
outline came out at 172.4 x 257.0 um.

The trial decided the RTL changes as follows.

* Egress enable (design review row G1). The path from the ``out_ready``
  pin to the lanes' egress and status clock-gate enables met by
  +38.3 ps in flat timing. The top delivered the pin to the lanes
  137 ps after the 400 ps input delay, where release 1.2's analysis had
  given 180 to 190 ps. The lane missed only against its budget of
  630 ps, which the new budgets replace (section 2). The two-entry
  output buffer of the plan is therefore not built. The path stays in
  flat timing on every layout.
* Configuration link (row G3). ``cfg_req_ready`` missed by 11.9 ps, and
  the response data met by 3.4 ps, with the decoder's registers far
  from release 1.2's pins. This called for the changes of section 3.
* Bank grant and bank return met in flat timing with about 40 ps. The
  lane's return budget of 650 ps left its stage 9 logic 25.7 ps short,
  which the new budgets replace.
* Lane stages. The tightest lane stage is the RID entry's SEC-DED
  correction at +9.5 ps. No logic was moved between stages.

2 Lane budgets from the top's measured share
============================================

``make lane-budgets`` (``tests/lane_budgets.tcl``) links both levels
flat at SS and gives, for each group of lane ports, the latest arrival
at the lane pins after the lanes' mean clock arrival (inputs), or the
time that the top needs after the lane pin, counted as an output delay
from the mean (outputs). Each budget was set between that share and
what the lane itself needs on its own layout. The figures below are
from the final layouts (section 5).

The table below gives, for each group, the budget at both grades, the
top's share on layouts L13 and T22 (counted from the lanes' mean clock
arrival of 344.8 ps at SS), and the lane's own slack at that budget on
L13. The first round took the trial's shares (L11), the second the
shares of T19 against L11's needs (L13).

==================================  =========  ==========  ==========  ==========
Ports                               Direction  Budget      Top's       Lane's
                                               (ps)        share (ps)  slack (ps)
==================================  =========  ==========  ==========  ==========
``hdr_in_valid``                    in         545         483.9       +49.0
``hdr_in_slot``                     in         505         494.6       +42.3
``hdr_out_ready``                   in         530         514.2       +41.2
``bank_rsp_data``                   in         580         538.9       +21.4
``bank_rsp_valid``                  in         580         325.2       +15.6
``front_hold``                      in         405         191.0       +39.3
``back_hold``                       in         405         291.8       +58.6
``maint_*``                         in         520         433.9       +30.0
``cfg_*``                           in         500         474.9       +91.0
``bist_*``                          in         500         433.2       +86.6
``rst_n``                           in         500         299.9       +111.4
``hdr_out_valid``                   out        545         476.8       +58.7
``hdr_out_slot``                    out        515         500.8       +37.0
``hdr_out_action``                  out        515         445.4       +70.2
``hdr_out_egress``                  out        515         444.9       +73.4
``hdr_out_reason``                  out        515         444.0       +35.8
``bank_req_*``                      out        590         532.4       +19.9
``maint_rsp_*``                     out        560         510.2       +36.2
``bist_fail``                       out        500         539.6       +87.4
==================================  =========  ==========  ==========  ==========

Every share lies inside its budget but that of ``bist_fail``, 39.6 ps
over. The lane's own path there lies 87.4 ps inside the budget, and
flat timing meets the path, but a lane that used its whole budget would
miss. Moving the budget rebuilds both levels from synthesis, so it was
left for the next change of either level, and stands among the
README's weaknesses.

3 Configuration link
====================

With release 1.2's pins, the response data pins spread over the whole
south edge (x from 4.8 to 162.4 um), and the decoder floated near the
bank strip, so ``cfg_rsp_data[43]`` left its register through ten
buffers (-50.2 ps flat). The changes were made in three steps.

* The registers that take a ``cfg_*`` input or drive a ``cfg_*``
  output, and the gates between, are found in the netlist and moved to
  their pin after global placement (``flow/common/global_place.tcl``,
  ``PIN_SIDE_PORTS``). At first they were legalized out of the south
  strip, whose region admits only its own group, and landed beside
  lane 3 at x 6 to 10 and 160 um (-140.5 ps after the tree, T15). They
  now join the strip's group (T16), and the inverters and gates between
  register and pin move with them (T17).
* In ``cfg_decoder`` the ready register's next state takes
  ``cfg_rsp_ready`` only at its last gates (``response_taken``), with
  the other terms from registers. The new module was proved equal to
  the old one by induction in Yosys (976 equivalence points), and the
  proof fails on a copy with one term changed. ``tests/ready_mutants.sh``
  plants six mutants in the new logic: runs ``config`` and ``resets``
  catch three, two change no output (a proof on a copy of the decoder
  shows that the two ``~beat_valid`` terms cover each other), and one
  delays ``cfg_req_ready`` by a cycle after a response, which the
  interface specification (section 5.3) allows. The three misses are
  listed in the verification summary.
* Setup repair aims 10 ps past each miss on both levels. With that
  margin the top's global route left the corridor beside lane 3 76
  tracks short (1,200 nets across 1,124 tracks at x 0 to 13.1 um,
  y 14.8 to 24.5 um) at a layer adjustment of 0.2. At 0.1 it routed with
  no marker, and setup rose from +5.6 ps (margin 5, adjustment 0.2) to
  +11.0 ps at the top's final stage.

4 Spare cells
=============

The pictures below mark the spare clusters of L13 and T22 in red.

.. image:: acs_lane_spare_2_0.png
   :alt: Lane L13 with its 16 spare clusters

.. image:: acs_top_spare_2_0.png
   :alt: Top T22 with its 20 spare clusters beside the units and in the edge regions

The spare-cell placement of release 1.1 is the last stage of both
levels (``make lane-spare``, ``make top-spare``). The lane's ties route
with every other net held, and the lane's latency files come out equal
to those of the views that the top was built on. At the top, ties
routed alone in the full corridors beside lane 3 left 10 router markers
on M2 and M3, and 7 markers and 2 wiring faults on M2 to M4. The top's
ties are now routed with the other nets free to make way
(``SPARE_HOLD_NETS = 0``), which routed clean and left setup at the
top's final stage at +11.0 ps.

5 Closure tries
===============

The tries after the spare-cell stage are listed below, with flat timing
at SS and FF in every mode and skew across the hierarchy at SS. Each
top change moved the configuration link's paths by up to 20 ps.

=====  ================================================  ===========  ========  ================
Top    Change                                            Flat setup   Flat      Skew, rise and
                                                         (ps)         hold      fall (ps)
                                                                      (ps)
=====  ================================================  ===========  ========  ================
T19    spares on T18b, flat timing against the mean of   -8.0         +8.3      79.6, 74.3
       every register
T19    the same, against the top's own reference         +11.0        +8.3      79.6, 74.3
       register (resolved constraints)
T19    second round of lane budgets (L13)                -2.7         +8.2      103.0, 93.9
T20    bank clock pins with six delay buffers, early     -19.1        +8.2      90.7, 90.8
       leaves past 25 ps delayed
T21    early leaves past 10 ps, context selects on       -21.1        +7.9      n/r
       registered terms
T22    decoder's control registers in the south strip    +3.0         +8.1      87.4, 92.9
=====  ================================================  ===========  ========  ================

On T19 with L13 the bank SRAMs' clock pins were hung again higher up
the tree and landed 27 to 62 ps before the registers' mean after three
delay buffers, which put the skew at 103.0 ps. With up to six buffers
they landed within 10 ps of it. The early leaves were found at the
tree stage only where the estimate already showed them, and after
routing the decoder's registers beside the banks and at the south pins
still came 40 to 52 ps before the flat mean. Holding the decoder's
control registers in the south strip beside the link's pins put its
paths from ``cfg_rsp_ready`` inside the cycle.

5.1 Lane area ledger
--------------------

The lane keeps the rows of release 1.2 (146.4 x 43.2 um, 5,190 um2 of
rows beside the SRAM). At 56% those rows hold about 2,906 um2. The
ledger below sets the lane's cells against that room. Only the lanes
of the release layouts were measured. L10 to L12 were judged on timing
alone, and their areas were not recorded.

=======  =========================================  ===============  ===========
Layout   Change                                     Cell area (um2)  Rows used
=======  =========================================  ===============  ===========
L9       release 1.2, with 16 spare clusters        2,851.6          55.5%
L13      lane budgets of release 2.0, setup margin  2,865.2          55.7%
         of 10 ps, 16 spare clusters
=======  =========================================  ===============  ===========

Closing at 800 ps took 13.6 um2 more than release 1.2, within the
room, so the lane was not widened. Its share of SLVT cells is 2.4%.

6 Final layouts
===============

The figures of L13 and T22 from the release runs (S38 to S41, section
7) are listed below, with release 1.2's beside them. They equal those
of the first whole runs S34 to S37 on the same layouts.

================================  ===============  ==============  =============
Figure                            2.0, 1.25 GHz    2.0, 1.125 GHz  Release 1.2
================================  ===============  ==============  =============
Lane setup / hold (ps)            +17.8 / +7.3     +106.6 / +7.3   +14.0 / +7.7
Top setup / hold (ps)             +11.0 / +7.3     +88.1 / +7.3    +67.6 / +8.0
Flat setup / hold (ps)            +3.0 / +8.1      +86.9 / +8.1    +18.2 / +8.5
Skew at SS, rise and fall (ps)    87.4, 92.9       87.4, 92.9      73.8, 84.6
Lane / top static drop            0.38% / 1.90%    0.34% / 1.72%   0.39% / 1.71%
Lane / top clock slew at TT (ps)  39.7 / 32.2      39.7 / 32.2     56.0 / n/r
Lane / top port skew (ps)         31.0 / 28.4      31.0 / 28.4     n/r
Lane / top power (mW)             18.7 / 129.3     16.9 / 116.6    16.82 / 115.6
Lane cell area (um2)              2,865.2          2,865.2         2,851.6
Mutants, all and control          lane 93.3% and   the same RTL    the same
                                  95%, top 96.7%
                                  and 100%
================================  ===============  ==============  =============

Margins thinner than release 1.2's, and their causes:

* The top's setup (+11.0 ps) and flat setup (+3.0 ps) fall on the
  configuration link, which at 800 ps leaves 295 ps inside the block
  against 383.8 ps at 888.8 ps, from release 1.2's pins spread over the
  south edge.
* The skew across the hierarchy (87.4 and 92.9 ps) comes from the bank
  SRAMs' clock pins and the top's early leaves, which the clock stage
  brings within a delay buffer of their targets.
* The top's drop (1.90%) rises with the workload power at 1.25 GHz,
  as the plan expected (about 1.90%).
* Hold at FF is 0.4 ps (lane), 0.7 ps (top) and 0.4 ps (flat) below
  release 1.2's. The hold repair keeps release 1.2's margins of 9 ps in
  the lane and 8 ps at the top, and the shortfall against release 1.2
  was not pursued.

7 Release runs
==============

``make signoff THREADS=8 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--release`` ran
on a fresh clone of the release commit dd5e908, beside the lock folder,
with an empty build folder. It rebuilt both levels, with the DEF digests
of the working build (L13 ``70af9ca390af``, T22 ``04f83d45d8c6``), and
took 46 min 56 s. All four configurations passed with the release bars,
and every own check passed.

.. code-block:: text

   SIGNOFF PASS acs_lane_1250: 31 passed; not applicable: frozen, antenna, levels   (S38)
   SIGNOFF PASS acs_top_1250: 32 passed; not applicable: frozen, antenna            (S39)
   SIGNOFF PASS acs_lane: 31 passed; not applicable: frozen, antenna, levels        (S40)
   SIGNOFF PASS acs_top: 32 passed; not applicable: frozen, antenna                 (S41)
   scan_shift: 16 chains pass
   test_access: run xcheck passed
   test_access: run bist passed
   test_access: run bist_fault passed
   test_access: run tap_table passed
   layout_figures: all figures met
   flat_timing: func, all figures met        (and shift, capture, bist; at both grades)
   abstract: candidate equals reference in outline, 2291 pins and supply pins
   decoder-equiv: rtl/top/cfg_decoder.sv equals release 1.2's decoder (976 are proven)
   scan map check: 22875 rows, 22875 parities traced, 0 errors

``make handoff`` followed on the same build in 32 s and wrote 47 files
with their manifest. The top's timing model lay within +1.0 and
-10.0 ps of the routed top at every data port and corner, and each of
the 20 resolved constraint files read on its own. The mutant survivors
of the release runs are those of release 1.2: ``lane_payload.sv:75``
and ``lane_rid_table.sv:128`` among all mutants and
``lane_decode.sv:89`` in control logic in the lane, and
``bank_arbiter.sv:160`` at the top. The lane's own bench catches
``lane_decode.sv:89``, and sign-off counts an extra bench only outside
the release bars, so S34 and S36 read 100% in control logic and the
release runs 95%.

8 DRC coverage
==============

Sign-off's DRC deck runs on a seeded draw of windows, 36 of the lane's
75 and 94 of the top's 468 in a run. Beside the draw of the whole
runs, which equals that of the release runs, 14 seeded runs of the
lane and 24 of the top (``signoff run CONFIG --only drc --seed N``,
each with a folder of its own) ran on L13 and T22, and ``make
drc-coverage`` listed the windows that the finished runs drew. Every
run passed.

========  =======  ==========================  ===============  ==========
Level     Windows  Runs                        Windows drawn    Not drawn
========  =======  ==========================  ===============  ==========
acs_lane  75       release draw and 14 seeds   72 (96%)         3
acs_top   468      release draw and 24 seeds   384 (82%)        84
========  =======  ==========================  ===============  ==========

The three lane windows not drawn lie in the column over the SRAM, whose
layout the kit lacks, as in release 1.1, where those came last. The
top's seeds ran two or three at a time beside other runs and took 9 to
15 minutes each, and the runs went on only as far as the session
allowed. The windows not drawn are listed in
``drc_coverage_lane.tsv`` and ``drc_coverage_top.tsv``, and the deck
did not check them.
