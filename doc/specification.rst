.. ------------------------------------------------------------------
.. specification.rst   Design plan, floorplan, clocking and test
.. ------------------------------------------------------------------

===========================
Fornacite-ACS specification
===========================

1 Design
========

Fornacite-ACS is the requester-ID and PASID access-check stage of one
x16 port of a PCIe 6.0 switch. A 144-lane switch carries nine of them.
Up to four flit-mode headers arrive per cycle as one group. Each header
is decoded, checked against the port's requester-ID (RID) context table
and a PASID-context table, marked forward, redirect or block, and has
its OHC-A PASID and privilege fields rewritten when it goes upstream.
The block is built in ASAP7 for 1.25 GHz (800 ps) at the SS corner
(0.63 V, 100 C). The same layouts are also signed off at 1.125 GHz
(888.8 ps), so one part serves both speed grades (section 6).

Slot ``i`` of a group is handled by lane ``i`` from entry to exit. The
lane decodes its header, checks the requester's bus range, and reads
its own replica of the RID context table. The context base of that
entry plus the header's PASID gives a context address, which selects
one of ``NUM_BANKS`` PASID-context banks at the top. The four lanes
share the banks through a 4x8 request crossbar and an 8x4 return
crossbar. The lane then checks permissions, address type, domain and
egress, and rewrites the header. Ports, field formats, the order of the
checks and the reason codes are given in the Fornacite-ACS interface
specification, sections 2 to 5.

This document describes the design as the tree builds it: release
2.1, a new implementation of both levels in every mask that cuts the
workload power of release 2.0, with the access check corrected for
PCIe 6.0 flit mode and the TAP updated on the falling edge of ``tck``
(Fornacite-ACS interface specification, sections 2.3 to 3.4 and 7.2).
Those corrections were laid out again as lane L21 and top T43, which
are not a release yet. The design keeps the outline, pins and supply
pins of releases 1.2, 2.0 and 2.1, so that it takes their place in the
switch. Release 2.1 had the function of release 2.0 cycle for cycle at
the top's ports. Each field is carried only as
far as the last stage that reads it, and registers that idle in
sustained traffic are clock-gated by their content (sections 3.1 and
4.8). Release 2.1's one change seen at the ports was the IDCODE version
(section 10.4). Release 2.0 was the first implementation for 1.25 GHz, with the
function of release 1.2. The earlier releases were built for 1.125 GHz
alone.
Release 1.1 added the spare cells of section 8.6 to the routed layouts
of release 1.0. Release 1.2 changed the function in two points, in the
metal and via layers alone, with those spare cells. A completion
addressed to ``own_port`` became redirected or blocked by the ``uf``
control (section 5), and the IDCODE version went from 0 to 1. Releases
1.0 and 1.1 routed such a completion by ``cr`` alone, so with ``cr`` 0
it left by the port it came in on. The tree also builds a twelve-bank
part from the same sources (section 14), which becomes release 3.0 and
is in progress. The releases are listed below.

=======  =======  ========  ====================================  ==========
Release  Commit   Layouts   Change                                IDCODE
=======  =======  ========  ====================================  ==========
1.0      0889e39  L7, T8    first implementation, 1.125 GHz       0x0AC50001
1.1      2a2ae6d  L8, T9    spare cells, placed as an ECO         0x0AC50001
1.2      73e7341  L9, T10   completions to ``own_port`` and the   0x1AC50001
                            IDCODE version, in metal only
2.0      dd5e908  L13, T22  new implementation in every mask,     0x2AC50001
                            1.25 GHz grade
2.1      c498aaa  L18, T35  power recovery, new implementation    0x3AC50001
                            in every mask
3.0                         twelve-bank part, 2.7 headers per     0x0AC5C001
                            cycle, in an outline of its own
=======  =======  ========  ====================================  ==========

1.1 Levels
----------

The design is hardened at two levels. The lane partition is hardened
once and placed four times, and the top holds everything the lanes
share. The plan started from estimated cell counts. The table below
sets them beside the counts of the first synthesis
(``build/<level>/synth_counts_first.txt``) and of the layouts of
release 1.0 (sign-off figure ``placed_cells`` of runs S15 and S16,
layouts L7 and T8). Synthesis counts leave out the macros and the lane
instances. Layout counts include scan, clock, hold and port buffer
cells but no tap or filler cells.

==============  ========  ============  ===========  ===============  ============  ======
Level           Module    Instances     Planned      First synthesis  Release 1.0   Macros
==============  ========  ============  ===========  ===============  ============  ======
lane partition  acs_lane  ``u_lane0``   24,000 each  12,546 each      15,940 each   1
                          to
                          ``u_lane3``
top             acs_top   1             18,000 own   7,689 own        16,297 own    8
total                                   114,000      57,873           80,057        12
==============  ========  ============  ===========  ===============  ============  ======

The lane's first synthesis holds 5,319 flops and 19 clock gates, and
the top's 1,381 flops and 4 clock gates. The specification's figure of
114,000 cells was an estimate. No logic was added to reach it, and the
planned size is corrected to the measured one (section 11).

The synthesis counts of release 2.1's RTL are compared below with
those of release 2.0's RTL, from the project's synthesis script at
800 ps. They are synthesis figures. The figures of release 2.1's
layouts L18 and T35 are in the project's README and release record.

=============  ====================  ====================
Level          Release 2.0           Release 2.1
=============  ====================  ====================
lane flops     5,354                 5,074
lane gates     23                    28
top flops      1,589                 1,589
top gates      7                     10
=============  ====================  ====================

The lane loses the 572 flops of the slot and check-field copies in
stages 9 and 10 and gains a fifth payload queue entry of 286 flops and
six pointer flops (section 3.1). The top keeps its flop count and
gains three clock gates, two in ``cfg_decoder`` and one in
``mbist_ctrl`` (section 4.8).

1.2 Lane units
--------------

The lane contains the following units, listed from the hardest to
close.

=====================  ====================================================
Unit                   Function
=====================  ====================================================
``lane_decode``        header base and OHC decode (type, RID, address
                       type, OHC-A PASID, PV, PMR, ER)
``lane_rid_check``     source validation against the bus range, RID
                       index formed as RID minus RID base
``lane_rid_table``     RID context SRAM wrapper, maintenance mux, read
                       register
``acs_secded_dec``     (64,57) SEC-DED correction, used once for the RID
                       entry and once for the bank entry
``lane_pasid_check``   ACS controls, PASID enable and limit, context
                       address, bank and row, bank request register
``lane_access_check``  permission and address-type checks, action and
                       reason code
``lane_rewrite``       OHC-A PASID and privilege rewrite
``lane_payload``       payload queue, response register (stage 9) and
                       bank entry register (stage 10)
``lane_ingress``       input register with a skid of one group
``lane_egress``        east port register with a second entry
``lane_status``        action counters and first blocked header
=====================  ====================================================

1.3 Top units
-------------

The top contains the following units.

=================  ========================================================
Unit               Function
=================  ========================================================
``bank_arbiter``   request register, skid of one group, conflict
                   detection, round-robin grant, address mux, maintenance
                   slot handling
``bank_sram``      one wrapper for each bank SRAM with its maintenance mux
``return_xbar``    8x4 return crossbar, holding registers for each lane,
                   release of complete groups
``group_ctrl``     ``in_ready``, front and back holds, egress enable,
                   insertion of maintenance slots
``cfg_decoder``    configuration packets, port registers, table access,
                   responses
``table_init``     writes every entry of every macro to zero after reset
                   and after BIST
``mbist_ctrl``     March C- sequencer and results for each macro
``tap_ctrl``       IEEE 1149.1 TAP, instruction and data registers
``reset_ctrl``     reset synchronizer and a reset pipeline of equal depth
                   to every lane and to the top
=================  ========================================================

SRAMs, clock gates and synchronizers are instantiated only through
their wrappers (``acs_sram_256x64``, ``acs_clock_gate`` and
``acs_sync``). ``NUM_BANKS`` is defined in the package ``acs_pkg`` and
used by both levels, because a hardened block takes no parameter
overrides. The package takes it from the build define
``ACS_NUM_BANKS``, which is 8 when it is not defined (section 14.2).

1.4 RTL freeze
--------------

The RTL of release 1.0 was frozen at commit 07135c9. From then on every
RTL change needs a reason from a report, a review or a failing test,
and CI also runs coverage (90% of lines and branches). Release 2.0
starts from the RTL of release 1.2 with the IDCODE at version 2.
Release 2.1 changes the RTL of both levels for power alone, with the
IDCODE at version 3, and the locked top-level bench judges that the
ports behave as before. The RTL freeze of the twelve-bank part is
given in section 14.10.

2 Targets
=========

The design is signed off against the targets below at the SS and FF
corners, in every mode. Both speed grades are held to them on the same
layouts (section 6).

===================================  =====================================
Target                               Limit
===================================  =====================================
setup and hold                       met in every mode and corner, with
                                     extracted parasitics and 5% OCV
sustained rate, 8 banks              at least 2.4 headers per cycle
latency without conflicts or holds   at most 13 cycles
SLVT cells                           at most 28% of cells
hold buffers                         under 8% of cell area
clock skew across the hierarchy      within 100 ps
scan chain lengths                   within 2% of each other
utilization of each lane             56% (section 8.2)
static IR drop                       3% per rail at 1.25 times the
                                     sustained-workload power (section 9)
===================================  =====================================

Release 2.1 must also meet the power goals of section 9.1 at 1.25 GHz
and give up none of release 2.0's margins at either grade. The worst
setup slack at 800 ps must stay at +17.8 ps or more in the lane,
+11.0 ps at the top and +3.0 ps in flat timing, and hold at FF may
fall by at most 1 ps from release 2.0's. Skew across the hierarchy is
held to 95 ps, 5 ps inside the limit, because the new clock gates add
leaf stages to a tree whose falling edge reached 92.9 ps in release
2.0.

3 Pipeline
==========

A header taken in cycle 0 is on the east port in cycle 12 when there
is no bank conflict, no configuration traffic and no back-pressure.
This is one cycle inside the limit of 13. The stages are listed below.
The bench reports the latency (``FIGURE latency_cycles``) only from a
run without conflicts and back-pressure.

=====  =================  =====  ===========================================
Cycle  Register           Level  Logic before the register
=====  =================  =====  ===========================================
1      ingress            lane   none, the skid is bypassed when empty
2      decode             lane   header base and OHC decode
3      RID SRAM address   lane   bus range check, RID index, maintenance
                                 mux
4      RID read           lane   SRAM clock-to-output only
5      RID entry          lane   SEC-DED correction
6      bank request       lane   ACS and PASID checks, context address,
                                 bank and row
7      request register   top    wire from the lane, the skid is bypassed
                                 when empty
8      bank SRAM address  top    conflict detection, round robin, address
                                 and maintenance mux, wire to the bank
9      response           lane   SRAM clock-to-output, return mux, wire to
                                 the lane
10     bank entry         lane   SEC-DED correction
11     decision           lane   read of the slot and check fields from
                                 the payload queue, permission and
                                 address-type checks, rewrite
12     egress             lane   none, the second entry is bypassed when
                                 empty
=====  =================  =====  ===========================================

3.1 Payload queue
-----------------

From stage 6 to stage 11 a header's slot (256 bits) and its check
fields (30 bits) wait in the lane's payload queue, and no stage
register carries them. The queue has five entries, each behind a clock
gate of its own, with one-hot write and read selects. A header is
written into the entry at the write select in the cycle in which it
launches its bank request (``in_valid`` with ``front_hold`` low). The
decision stage reads the slot and fields of the entry at the read
select, and the entry is released in the cycle in which the header in
stage 10 moves into stage 11 (stage 10 valid and ``back_hold`` low).
``bank_rsp_valid`` loads only the stage 9 response register. Headers
and bank entries therefore meet in order, as in every earlier release.

A header holds its entry from its bank request until it enters stage
11. In that span it stands in one of five places, each of which holds
at most one group: the top's skid, the top's request register, the
holding registers of ``return_xbar`` before its release, stage 9 and
stage 10. Five entries are therefore enough under any mix of holds. In
simulation of the twelve bench runs the queue holds five entries in
the runs ``backpressure``, ``config``, ``checks``, ``resets``,
``reset_timing``, ``tap`` and ``bist``, and assertions in the lane
stop a run that writes a full queue, gets a bank response with no
header waiting, or gets one under ``back_hold``.

In release 2.0 the queue had four entries, was released on
``bank_rsp_valid``, and the slot and fields were copied into stages 9
and 10. Reading them at stage 11 instead removes those 572 flops.

4 Holds and ordering
====================

4.1 Normal flow
---------------

Every lane launches its bank request at stage 6 and, in the same
cycle, pushes its header into its payload queue. The top samples the
four requests into the request register. In stage 8 the arbiter grants
at most one read per bank, round robin over lanes, and lookups of the
same bank and row share one read. Read data are collected in the
holding registers of ``return_xbar``. When the last read of a group
has returned, the whole group is released to the four lanes in one
cycle (``bank_rsp_valid``), and each lane loads the bank entry into
stage 9 for its oldest header still waiting for one. The header's slot
and check fields stay in the payload queue until stage 11 reads them
(section 3.1). A header that needs no bank read travels with its group
and is released with it. Headers are therefore matched to
their bank entries by order, never by a fixed delay. Every valid slot
leaves with an action, in group order and on the slot it entered, and
nothing is dropped.

A group whose largest bank load is ``m`` stays ``m`` cycles in the
request register, and the groups behind it wait for it in the skid and
the lanes. The round-robin order starts at a lane pointer that moves
with every load of the request register. All reads of a group are made
before the next group is loaded, so a losing lane waits at most three
cycles while the back hold is low, and never across groups. The exact timing of each group, as seen
at the ports, is given in the Fornacite-ACS interface specification,
section 2.6.

4.2 Front hold
--------------

``front_hold`` is the registered value of a single condition, that the
skid in front of the request register holds a group after this clock
edge. While it is
high, the lanes launch no bank request and stages 1 to 6 stand still.
The group that the lanes launch in the cycle before they see the hold
is caught by the skid, so a group with largest bank load ``m`` holds
the lanes for exactly ``m - 1`` cycles. Registering the hold on
anything wider (for example on "conflict or skid full") costs one
cycle per conflict and loses the rate (section 11).

``in_ready`` is a register. The ingress skid absorbs the group taken in
the cycle in which the front stops, and it is bypassed when empty.

4.3 Back hold and the east port
-------------------------------

The east port register of every lane (stage 12) loads when
``hdr_out_ready`` is high. This is one signal for the whole group, made
at the top from the ``out_ready`` pin. It is high when ``out_ready`` is
high or when no slot of the group in the port register is valid. It
drives the clock-gate enables of the four port registers directly,
without a register. A refused group therefore stays on the port, and an
empty port always takes the next group, so a receiver that waits for
``out_valid`` before raising ``out_ready`` cannot hang the link.

The same signal enables the clock gates of the lanes' status counters.
Release 2.0 keeps both at 800 ps. A two-entry output buffer at the
east pins, which would have taken ``out_ready`` into registers alone,
was planned for the 1.25 GHz grade (Fornacite-ACS design review, row
G1) and not built, because the trial at 800 ps met the path in flat
timing. The path is timed across the hierarchy on every layout
(section 12).

``back_hold`` is the register of "a valid group on the east port was
refused". It reaches stages 9 to 11 of every lane, the grants of
``bank_arbiter`` and the release in ``return_xbar`` in the same cycle.
Grants stop in that cycle, and a group whose reads are already under
way waits in the holding registers. The second entry of each egress
buffer takes the group that leaves stage 11 in the cycle of the
refusal, before the back hold arrives.

4.4 Macro read registers
------------------------

The register behind every macro loads in the cycle after each read,
whatever the holds, and a second entry takes the data when the stage
behind is held. The kit's SRAM model drives unknown data while the
macro is not selected, so read data must never wait on a macro output.

4.5 Configuration and headers
-----------------------------

Every configuration read or write of a table rides a maintenance slot.
``group_ctrl`` inserts the slot as an empty group by holding
``in_ready`` low for one cycle, and the slot then moves with the holds
like any group. The four RID wrappers act on it at stage 3, so a RID
write reaches all four replicas in the same cycle. A RID read also
reads all four replicas, and the top returns the one that the index
selects. A status write loads one counter or clears the counters of
one lane (Fornacite-ACS interface specification, section 5.6).
``bank_arbiter`` acts on it at stage 8, where it meets no lane
request. A lookup and a configuration access therefore never meet on
one macro. The order seen at the ports is given in the Fornacite-ACS
interface specification, section 5.7.

A ``PORT_CFG`` write does not use a maintenance slot, because the port
registers are read by every stage from 3 to 11. The top holds
``in_ready`` low until every header taken before the write has left the
east port, and only then writes the register. Without this wait a
header under traffic could be checked with a mixture of old and new
port values.

4.6 Start of a BIST run
-----------------------

BIST takes every macro, so it must not start while a taken header or
maintenance slot still needs a table read. A run request is handled in
this order:

#. ``in_ready`` falls, and ``cfg_req_ready`` falls once no write waits
   for its data beat.
#. Every group and maintenance slot already taken passes its table
   reads, and every configuration request whose command beat was taken
   is carried out with its table access and answered. A read returns
   the entry as it was before the run. Under back-pressure this waits
   until every taken group has had its bank reads, which lasts as long
   as ``out_ready`` is low.
#. ``front_hold`` rises and ``mbist_ctrl`` takes the macros.

Headers already past their bank reads leave normally during the run.
``table_init`` runs again when BIST ends, and ``in_ready`` and
``cfg_req_ready`` rise after it has finished.

4.7 Hold-driven clock gates
---------------------------

The holds and ``hdr_out_ready`` drive the enables of ``acs_clock_gate``
instances, which keeps each hold net to a few dozen loads per lane.
Every hold-driven gate is forced open while the core reset is asserted
and while ``scan_en`` is high. Without the reset term, a register behind
a closed gate misses its synchronous reset, and a refused group stays
on the east port through a reset.

4.8 Gating by content
---------------------

In release 2.0 a stage register took every clock edge in which its
stage moved, whether it carried a header or not. Release 2.1 gates a
register group by its content where the group is read only with a
valid header or a maintenance slot. The new gates follow these rules:

* Each is an ``acs_clock_gate`` with ``scan_en`` as its test enable,
  so shift, capture and BIST behave as before.
* The level's synchronous reset is a term of every new enable, and
  every other term comes from a register, or from ``front_hold`` or
  ``back_hold`` through at most one gate.
* ``out_ready`` and ``hdr_out_ready`` take no new load. The egress
  port register and the status counter gates keep release 2.0's
  enables (Fornacite-ACS design review, row P1).
* A stage's valid and maintenance bits keep their own enable, so that
  an emptied stage clears. Registers that must change in idle cycles
  stay on ``clk``.
* A data register that a maintenance slot passes through is never
  gated on the header's valid bit alone (design review, row P2).

The lane's gates are listed below by stage, with the enable of each
beside its reset term and the flops behind it in the synthesis of
release 2.1's RTL. The status counter value gate alone has no reset
term, as in release 2.0. The rows marked *new* are release 2.1's.

=====  ===========================================  ==================================  =====
Stage  Register group                               Enable                              Flops
=====  ===========================================  ==================================  =====
1      ingress register                             ``!front_hold``                     334
1      ingress skid                                 skid load                           334
2      decode register                              ``!front_hold``                     301
2      decode command, *new*                        ``!front_hold && in_maint``         76
3      RID check register                           ``!front_hold``                     293
4      RID read register                            ``!front_hold``                     357
4      RID spare entry                              ``front_hold && read_pending``      64
5      RID entry register                           ``!front_hold``                     350
6      bank request register                        ``!front_hold``                     300
6      payload queue, five entries of 286, each     write to that entry                 1,430
       behind its own gate
9      response register                            ``!back_hold``                      65
10     bank entry valid                             ``!back_hold``                      1
10     bank entry and uncorrectable bit, *new*      stage 9 valid and ``!back_hold``    51
11     decision valid and action                    ``!back_hold``                      3
11     decision slot, egress and reason, *new*      stage 10 valid and ``!back_hold``   269
12     second entry valid                           ``!back_hold``                      1
12     second entry data, *new*                     stage 11 valid and ``!back_hold``   271
12     east port register                           ``hdr_out_ready``                   272
-      status counters, capture and read data,      loads, clears, ``hdr_out_ready``    213
       six gates
-      on ``clk``: port settings, BIST inputs,      none                                89
       queue selects, reset and control bits
=====  ===========================================  ==================================  =====

Stage 10 keeps 51 of its 58 entry bits, because no check reads the
reserved bits 56:50 of a PASID-context entry. The decision stage's
``out_action`` stays on the stage gate with ``out_valid``, so that it
turns to ``ACT_NONE`` when the stage empties, as in release 2.0. The
decode command is read only together with the stage's maintenance
bit, so it loads only with a maintenance slot. The ingress register's
maintenance request keeps release 2.0's enable, because its only load
term would be the ``maint_valid`` port, whose budget was not derived
again for a gate enable. The front stages carry a header in nearly
every cycle of sustained traffic and keep their enables.

At the top, ``cfg_decoder`` and ``mbist_ctrl`` idle over the workload,
and their gates are listed below. The registers that must move in idle
cycles stay on ``clk`` (design review, row P3). In the decoder these
are ``beat_data``, ``beat_valid``, ``expect_data``, ``ready``,
``response_valid``, ``state``, ``context_select``, ``read_answered``,
``slot_granted``, ``bank_valid`` and ``lane_valid``. In the BIST
controller they are the run synchronizer, ``run_previous``,
``finished``, ``status_done`` and ``status_busy``. No enable takes
``cfg_req_valid``, whose 295 ps budget had +3.0 ps in flat timing in
release 2.0. The bank arbiter's two gates, the four holding-register
gates of ``return_xbar`` and the BIST result gate are release 2.0's.

=================  ===========================================  ==========================================  =====
Unit               Register group                               Enable                                      Flops
=================  ===========================================  ==========================================  =====
``cfg_decoder``    ``opcode``, ``target``, ``tag``, ``index``,  ``~rst_n | (state != IDLE) | beat_valid``   251
                   ``beat``, ``word``, ``port_cfg``,
                   ``lane_data``, ``lane_status``
``cfg_decoder``    ``bank_data``, ``bank_status``               ``~rst_n | beat_valid |``                   59
                                                                ``(to_context & is_read)``
``cfg_decoder``    ``response``, at the ``cfg_rsp_data`` pins   none                                        64
``cfg_decoder``    link and sequence registers listed above     none                                        83
``mbist_ctrl``     sequencer state, march position, failure     ``~rst_n | busy | start``                   167
                   record
``mbist_ctrl``     ``status_fail``, ``status_address``          ``flush_end & ~aborted``                    108
``mbist_ctrl``     run synchronizer, ``run_previous``,          none                                        6
                   ``finished``, ``status_done``,
                   ``status_busy``
=================  ===========================================  ==========================================  =====

The decoder's response register stays on ``clk``, as in release 2.0.
It stands at the ``cfg_rsp_data`` pins (section 8.1), where the copies
of a gate of its own left it outside the skew that sign-off allows at
port registers (design review, row E8). Of the decoder's 457 flops,
310 are behind its two gates. The bank read data also load when a
command is taken, because the response is remade from them in the next
cycle. The BIST controller's gated registers hold their values in
``IDLE`` once ``finished`` has passed, so they are clocked from the
start of a run to the cycle after its end.

5 Tables
========

All 12 macros (16 in the twelve-bank part) are the kit's
``fakeram_256x64`` (16.72 x 42.0 um, pins on M4 along one 42 um edge,
one read or write per cycle). The kit provides only a typical Liberty
view, so the macros carry a 10% derate, and every timing or power
figure that rests on them is an estimate.

The tables and their use are summarized below. Entry formats and the
SEC-DED code are given in the Fornacite-ACS interface specification,
section 4.

=================  ========================  ===============================
Table              Instances                 Index
=================  ========================  ===============================
RID context        one replica in each lane  RID minus RID base
PASID context      ``NUM_BANKS`` banks at    bank is the context address
                   the top                   modulo ``NUM_BANKS``, row is
                                             the address divided by
                                             ``NUM_BANKS``
=================  ========================  ===============================

Tables are written only through the maintenance port of each wrapper,
by ``cfg_decoder``, ``table_init`` or ``mbist_ctrl``. The RID index is
formed wide, and an index below 0 or above 255 blocks the header
before the RID table is read. A context address of ``NUM_BANKS`` x 256
or more blocks the header before any bank is read. Neither index ever
wraps into another requester's entry.

Completions are looked up by their completer ID, because their
requester ID names the destination. They are exempt from source
validation and from the PASID and bank checks. A completion to
``upstream_port`` is forwarded. One to ``own_port`` is redirected when
``uf`` is 1 and blocked with ``LOOPBACK`` otherwise, so it never leaves
by the port it came in on. Any other completion is redirected by the
``cr`` control unless it has Relaxed Ordering set (Fornacite-ACS
interface specification, section 3.2).

6 Clocks and modes
==================

The core clock ``clk`` and the test clock ``tck`` are asynchronous to
each other. The design has two speed grades on the same layouts, which
differ only in the period of ``clk`` in the at-speed modes. The
periods in each mode are given below.

=======  ===========  ===========  =======  ===========  =============  ===========================
Mode     ``clk``,     ``clk``,     ``tck``  ``scan_en``  ``scan_mode``  Use
         1.25 GHz     1.125 GHz
=======  ===========  ===========  =======  ===========  =============  ===========================
func     800 ps       888.8 ps     20 ns    0            0              traffic and configuration
shift    10 ns        10 ns        20 ns    free         1              scan load and unload
capture  800 ps       888.8 ps     20 ns    0            1              at-speed capture
bist     800 ps       888.8 ps     20 ns    0            0              March C- started by the TAP
=======  ===========  ===========  =======  ===========  =============  ===========================

Setup uncertainty is 25 ps and hold uncertainty 8 ps on both clocks, at
both grades.

Each grade has one setting of the core period, which is read ahead of
the mode settings and the level's constraints:
``constraints/grades/1250.sdc`` (800.0 ps) and
``constraints/grades/1125.sdc`` (888.8 ps). Without a grade setting the
level's constraints take 800 ps, which is the period that the flow
closes. Each level has a sign-off configuration for each grade, with
the limits of that grade, as listed below.

=========  ===========================  ======================
Level      1.25 GHz grade               1.125 GHz grade
=========  ===========================  ======================
acs_lane   ``signoff/acs_lane_1250``    ``signoff/acs_lane``
acs_top    ``signoff/acs_top_1250``     ``signoff/acs_top``
=========  ===========================  ======================

Each top configuration reads the lane's run of its own grade.

The only crossings are between ``tap_ctrl`` and ``mbist_ctrl``, and
they carry levels, never toggles. They are listed below.

=====================  ============  ====================================
Signal                 Direction     Receiver
=====================  ============  ====================================
MBIST run bit          tck to clk    two-stage ``acs_sync`` with no reset
``busy``, ``done``     clk to tck    two-stage ``acs_sync`` on ``tck``
``fail``, ``address``  clk to tck    captured only while the synchronized
                                     ``done`` is 1
=====================  ============  ====================================

``mbist_ctrl`` starts a run only on a rise of the synchronized run bit
that it sees after its own reset has ended. Its edge detector follows
the synchronized bit during reset, so a bit that is already 1 when the
reset ends does not start a run. A fall of the bit aborts a run. The
result fields are set before ``done`` rises and are held until the next
run or a core reset, so a capture on the ``tck`` side never sees them
change.

``busy`` and ``done`` leave ``mbist_ctrl`` from registers on ``clk``.
A ``busy`` taken from logic can glitch into the synchronizer, which
the crossing check reported before the register was added.

6.1 Clock distribution
----------------------

Each lane builds its own tree from its ``clk`` pin. Its SRAM clock pin
has a buffer of its own and lands 20 to 30 ps ahead of the lane's mean
register arrival, which eases the SRAM's 50 ps input hold. The clock
gates behind ``hdr_out_ready`` are split into copies that each drive
up to twelve registers with no buffer between, and the copies are hung
where their registers meet the mean.

At the top, every clock gate on ``clk`` is split into copies placed
among their registers, eight registers a copy (four in release 2.0).
The copies of the decoder's bank gate and of the BIST sequencer's
gates drive 32, within the 30 to 60 registers that a gate should
serve, but the decoder's request registers lie spread along the link's
pins, where 32 a copy gave 102 ps of clock slew, so they keep eight.
The tree is then built, and the steps below place the remaining sinks
by their arrival at SS, taken midway between early and late as the
registers' mean is. A sink's buffer hangs on the latest tree net above
its nearest leaves that does not bring it late, and delay buffers
sized to the gap bring it to its target. No tree net takes more than
six such loads.

#. Copies of a gate are taken in groups of six neighbours, each group
   with a buffer of its own, hung where its registers meet the mean.
#. Each lane's clock pin is joined where the top's registers are early
   by the lane's latency, and a buffer at that net drives the wire to
   the lane. Lanes that land early get delay buffers until they are
   within 10 ps of the latest.
#. Each bank SRAM gets a buffer beside its clock pin, hung where the
   pin meets the registers' mean, and up to six delay buffers bring it
   within 10 ps of the mean.
#. The register tree is delayed ahead of its first level until its
   mean meets the lanes' mean, within half a buffer. The buffer that
   drives each lane's pin is then sized to bring the lane nearest the
   later of the two, and SRAM pins that now land late are hung again
   higher in the tree and take their delay buffers again. With at most
   three, six of the eight banks landed 27 to 62 ps before the mean,
   which is why step 3 allows six.
#. Lockup latch gates are hung where their latches meet the mean,
   among the nets up to three levels above the nearest leaf, and above
   the four nearest leaves where the latch would stay more than 15 ps
   from the mean. Leaves whose registers or lockup latches come more
   than 20 ps after the mean are fed from higher up.
#. A leaf whose earliest register or lockup latch comes more than
   10 ps before the mean takes up to three delay buffers ahead of its
   driver, aimed at 5 ps before the mean, and the latch gates on a
   delayed leaf are hung again. A leaf beside the root comes early once
   the register tree's delay stands ahead of the others, an early
   register at the end of a port path leaves that path less of its
   budget, and an early segment-end latch shortens the half cycle into
   it.

A lane's latency is the mean arrival at its registers, midway between
early and late, that the lane's views stage measures at each corner
from an ideal clock edge, for the rising and for the falling edge, and
writes beside the timing view (``acs_lane_<corner>.latency``). The top
moves it along the slope of the view's latest clock tree path to the
slew at the lane's pin. The
midpoint of the view's earliest and latest paths is no substitute:
the earliest is the lane's SRAM, clocked early on purpose, and the
midpoint put the lanes 10 ps before their registers' mean.

The long wires to the lanes' pins come out faster once extracted than
the tree stage estimates, by 5 to 12 ps, while the top's own tree
moves by about 1 ps. After routing, each buffer that feeds a lane is
set to the flavour (SLVT, LVT or RVT) that brings the lane's registers
nearest the top's on the extracted wires, as the mean of the rising
and the falling edge. The top's deeper tree comes about 23 ps later on
the falling edge than on the rising one, and a lane about 10 ps. A
flavour keeps the footprint and pins, so no wire changes. A lane that
stays more than 5 ps before the mean with every flavour takes a BUFx4
between its last feed buffer and its pin, which is placed, routed and
extracted before the flavours are set again; on layout T43 lane 0,
whose feed is the longest, took one.

From the placement on, the top's flow times each lane output at the
latest arrival that the lane's budget allows (section 12.1): the
lane's registers' mean arrival, which is the pin's clock arrival and
the lane's latency, plus the period, less the 25 ps of setup
uncertainty, the budget and 10 ps for the derates that the latency
leaves out. Timed by the lane's views alone, a lane output that the
lane drives early leaves the top's path slack, and the top's share can
exceed the budget that a later lane would use.

After the tree, setup repair on both levels aims 10 ps past each miss
(``SETUP_MARGIN``), to cover differences between the router's
extraction and sign-off's.

Skew across the hierarchy is the spread of rising-edge arrival over
every register and macro clock pin of the flat design, and that of the
falling edge, each with derates of 1. Both must stay within 100 ps at
SS and FF. The project's ``flat-timing`` check measures them.

6.2 Port delays by grade
------------------------

The top's external delays are the same in absolute time at both
grades, because the clock-to-output and the wires of the neighbouring
blocks do not shrink with this block's clock. The time left inside the
block for a functional port is the period less the external delay and
the 25 ps setup uncertainty, as derived below.

===============================================  =========  ========  ==========  ============
Ports                                            Direction  External  Inside at   Inside at
                                                            (ps)      800 ps      888.8 ps
===============================================  =========  ========  ==========  ============
``in_valid``, ``in_slot``, ``out_ready``         in         400       375         463.8
``in_ready``, ``out_valid``, ``out_slot``,       out        355       420         508.8
``out_action``, ``out_egress``, ``out_reason``
``cfg_req_valid``, ``cfg_req_data``,             in         480       295         383.8
``cfg_rsp_ready``
``cfg_req_ready``, ``cfg_rsp_valid``,            out        480       295         383.8
``cfg_rsp_data``
===============================================  =========  ========  ==========  ============

The scan pins keep 4 ns in shift and the TAP pins 8 ns against ``tck``
at both grades. The full list of port budgets, with the scan pins
outside shift, is given in the Fornacite-ACS integration notes,
section 5.4.

7 Resets
========

``rst_n`` is asserted asynchronously and released through a two-stage
synchronizer and a reset pipeline of four stages, equal in depth to
every lane and to the top. The core leaves reset 6 cycles after
``rst_n`` rises, and ``table_init`` then writes all 12 macros in 256
cycles before ``in_ready`` and ``cfg_req_ready`` rise. Core registers
use synchronous resets, because ASAP7 scan flops have no asynchronous
reset. Only the reset synchronizer and the ``tck`` flops are reset
asynchronously.

In ``scan_mode`` the core reset comes from ``rst_n`` directly. The
select is ``acs_reset_mux``, an inverter and an ``AO22x1`` of the kit
instantiated by name and kept through synthesis. With ``scan_mode`` at
0 the raw ``rst_n`` pin then has no path into the functional reset
tree. A mux left to synthesis was built with a consensus term that
kept such a path, which the crossing check reported.

``in_ready``, ``cfg_req_ready``, ``out_valid`` and ``cfg_rsp_valid``
are gated by the output of the synchronizer, through a further
``acs_reset_mux``. They fall as soon as ``rst_n`` is asserted, without
waiting for the reset pipeline, so no transfer is taken or delivered
while the logic behind the ports is in reset.

``trst_n`` resets the TAP alone, asynchronously, also with ``tck``
stopped. The ``tck`` flops are not scanned.

The minimum length of each reset and the effect of each reset alone
are given below.

==========  ==================  ===============================================
Reset       Minimum assertion   Effect when asserted alone
==========  ==================  ===============================================
``rst_n``   8 ``clk`` cycles,   Clears every register of the core: headers,
            ``clk`` running     maintenance slots, configuration requests and
                                responses in flight, port registers, status
                                counters and BIST results. A running BIST is
                                aborted, and the end of the reset never starts
                                one. The TAP keeps its instruction and its run
                                bit.
``trst_n``  20 ns               Puts the TAP in Test-Logic-Reset with IDCODE
                                selected and clears the run bit. A running
                                BIST is aborted within four ``clk`` cycles and
                                ``table_init`` then runs again. Headers and
                                configuration traffic are otherwise not
                                affected.
==========  ==================  ===============================================

Test-Logic-Reset clears the run bit on every ``tck`` edge that enters
or stays in it, so five ``tck`` cycles with ``tap_tms`` high abort a
run in the same way as ``trst_n``.

The 8 cycles of ``rst_n`` cover the two synchronizer stages and the
four pipeline stages with margin, let every register clock at least
once with its reset asserted, and let the run-bit synchronizer settle,
so that the edge detector leaves reset holding the current level.
20 ns is one ``tck`` period and far above the minimum pulse width of
the asynchronous flops.

8 Floorplan
===========

The plan sized the floorplan from estimated cell counts. The flow now
derives every size from the synthesized netlists
(``flow/lane/sizes.tcl`` and ``flow/top/sizes.tcl``), and the figures
below are those of layouts L3 and T4
(``build/lane/reports/sizes.txt`` and ``build/top/reports/sizes.txt``).
The plan's figures are kept where they show the starting point.

Release 2.0 keeps the outline of release 1.2, its pin positions and
layers and its supply pins, so that it drops into release 1.2's place.
The lane may grow in width by whole sites within the die, with its rows
at 56% and its area at most 6,380 um2. It did not need to. The lane of
release 2.0 is 146.448 x 43.2 um (6,326.6 um2), as in release 1.2, and
its 2,865.2 um2 of cells fill 55.7% of its 5,190 um2 of rows. The bank
strip is 58.32 um and the south strip 14.04 um tall, as before.

Release 2.1 keeps the same outline, pins and supply pins. Its lane
rows at 56% hold about 41 um2 more than the cells of release 2.0's
lane. The new clock gates and their enables take area from that room,
and the flops removed from stages 9 and 10 give area back. The lane
may still widen by whole sites within the same limits.

8.1 Outline
-----------

The die is 172.4 x 257.0 um, 1.49 times taller than wide. From north
to south it holds lane 0, a channel, lane 1, the bank strip, lane 2, a
channel, lane 3 and the south strip. Headers flow from the west edge
of each lane to its east edge. The lanes are centred in the die width,
which leaves a corridor of 13.4 um beside each lane on the west and
east. Lanes 2 and 3 are mirrored about the x axis (``MX``), so the
bank request and response edge of every lane faces the bank strip.
Lanes 0 and 3 reach the bank strip over lanes 1 and 2 on M7, which the
partitions leave free.

The regions and their sizes are listed below, with the plan's
estimate for comparison.

===================  ============  ==============  ============================================
Region               Plan (um)     Built (um)      Contents
===================  ============  ==============  ============================================
die                  176 x 264     172.4 x 257.0   44,305 um2
lane (each)          170 x 42.12   145.6 x 43.2    RID SRAM unrotated, spanning every row
bank strip           176 x 70      172.4 x 58.32   eight banks in one row
south strip          176 x 14      172.4 x 14.04   ``tap_ctrl`` and the test and configuration
                                                   pins
channels             5             4.86            between lanes 0 and 1 and between lanes 2
                                                   and 3
corridors            3             13.4            beside each lane, port buffers, repeaters,
                                                   lockup latches
north edge           1.5           1.62            none
===================  ============  ==============  ============================================

Up to release 1.2 only ``tap_ctrl`` was held in the south strip.
``cfg_decoder`` and ``mbist_ctrl`` are placed freely, near the banks
and lanes that they read. Held in the strip as whole units, their buses
to every bank and lane were drawn up the west corridor and overflowed
it beside lane 3 (run T1, run record *Top routing: overflow beside
lane 3*).

At 800 ps the configuration link leaves 295 ps inside the block
(section 6.2). In the trial, with the decoder placed freely and the
pins of release 1.2, ``cfg_req_ready`` missed by 11.9 ps in flat
timing. Release 2.0 therefore places the link's port registers at
their pins. After global placement every register that takes a
``cfg_*`` input or drives a ``cfg_*`` output, with the gates between,
is moved to its pin and joins the south strip's group. Such a register
is found for 130 of the 132 ``cfg_*`` ports. The decoder's control registers
(``ready``, ``response_valid``, ``beat_valid``, ``expect_data``,
``state``, ``context_select``, ``read_answered`` and ``slot_granted``)
are also held in the strip, and the rest of ``cfg_decoder`` is placed
freely as before.

``port_enable``, the output of the reset synchronizer through the
test-mode mux, still drives the reset gates of ``cfg_req_ready`` and
``cfg_rsp_valid`` at the south pins (section 7). On the final layouts
those outputs have +3.4 and +3.0 ps in flat timing at SS and +11 ps in
the top's sign-off.

8.2 Lane size
-------------

The lane is 156 rows of 0.27 um (42.12 um), just over the macro's
42.0 um, with a margin of 0.54 um above and below, so it is 43.2 um
tall. Its width follows from the area. Utilization is the standard-cell
area over the row area, where the row area is the lane core less the
macro and its keep-out. The cell area is counted after scan insertion,
with every flop at the ``SDFHx1`` size (0.3645 um2), and with
allowances for lockup latches, clock buffers (one ``BUFx4`` for 12
flops) and hold buffers (one for four flops).

The cell area of the lane is built up below. The plan's figures come
from the estimate of section 1.1, and the built figures from the first
synthesis.

==========================  =============  =============  ===============
Item                        Plan (um2)     Built (um2)    Built count
==========================  =============  =============  ===============
cells after scan insertion  3,258          2,500.9        5,319 flops
lockup latches              2              5.0            23 allowed
clock buffers and gates     100            45.2           allowance
hold buffers                170            96.9           allowance
total                       3,530          2,648.1
==========================  =============  =============  ===============

The macro adds 702.2 um2. Tap cells take 0.43% of the row area, so the
cells and macro need (2,648.1 + 702.2) / (0.56 - 0.0043) = 6,029 um2
of core. Over 42.12 um that is a core of 143.1 um, and with a margin
of 1.08 um at each side the lane is 145.6 um wide on the 0.432 um
width grid. The plan expected 170 um. The hold-buffer allowance is
3.7% of the cell area, inside the 8% target. The routed lane of run L3
has a cell area of 2,826 um2 and a utilization of 58.9% as the sign-off
command counts it (run record *Sign-off runs to GDS*, section 3).

The SRAM starts at a third of the core (x 38.448 um in the eight-bank
lane) and steps east on the 0.432 um grid until its halo begins at most
0.9 um past the end of an M5 strap pair and its west edge stands
0.1 um clear of every pair. It stands at x 39.744 um in both parts,
with the halo 0.79 um past the pair at 36.48 um. Rows that end at a
halo covering a pair are fed from the pair before it, and the clock
buffers at their ends read the lane's worst drop (0.412% against the
lane's 0.4% at x 38.448 um). A pair over the SRAM's west edge lands its
vias to the SRAM's M4 supply bars within 40 nm of the M4 pins, which
breaks rule ``M4.S.2`` (at x 39.312 um).

8.3 Bank strip
--------------

The banks stand in one row, in facing pairs (``FN`` and ``N``) around
8.1 um channels that hold their pins. One row needs
8 x 16.72 + 4 x 8.1 = 166.2 um, wider than the 145.6 um lane, so the
bank row and not the lane sets the die width. The pairs are spread
across the die with equal gaps of 0.864 um, starting at the west
edge. Each 8.1 um channel carries about 280 signal pins of two macros
out to the logic rows on M3, M5 and M7.

The strip is 42.0 um of macro with an 8.1 um gap for logic rows above
and below, 58.2 um, rounded up to whole rows as 58.32 um. The top's
own cells need less. At 56% they and the banks need 12,357 um2, or
71.7 um of the die width. Less the channels, the north edge and the
14.04 um south strip, that leaves 46.3 um, so the macros set the
height of the strip.

8.4 Die size
------------

The die width is the bank row plus two edges of 3.024 um,
166.16 + 2 x 3.024 = 172.2 um, rounded up on the 0.432 um grid to
172.4 um. The height is the sum of a 0.27 um core margin at north and
south, the north edge, four lanes, two channels, the bank strip and
the south strip:

0.54 + 1.62 + 4 x 43.2 + 2 x 4.86 + 58.32 + 14.04 = 257.0 um

The aspect ratio is 257.0 / 172.4 = 1.49. A lane that grows up to the
166.2 um of the bank row widens only the corridors. Beyond that, the
lane sets the die width again. More than eight banks would not fit one
row of this die and move the banks into two rows.

8.5 Pins and layers
-------------------

Every signal pin of the top is placed at the position, layer and shape
that release 1.2's abstract gives it. The floorplan reads that
abstract (``tests/cases/acs_top_release_1_2.lef``), so the block drops
into release 1.2's place. In the trial, where the pin placer placed
them, 2,232 of the 2,291 pins had moved. ``make abstract-check``
compares the top's abstract with release 1.2's (outline, every pin and
the supply pins) and passes on the final layout. ``make
abstract-check-bad`` sees it fail on one pin moved by one track
(``cfg_req_data[0]``, 0.048 um). The span of each port group, as read
from that abstract, is given in the Fornacite-ACS integration notes,
section 2. The rules below are those by which release 1.0 placed the
pins.

The header pins of slot ``i`` lie on the west and east edges within
lane ``i``'s span. The east edge of one lane carries 272 pins (valid,
slot, action, egress and reason). A span of 42.12 um gives 292 sites
on M4 at three tracks (0.144 um), so every lane's pins fit on one
layer. ``clk`` and ``rst_n`` are on the west edge beside the bank
strip's logic rows, never behind a macro. The configuration, scan and
TAP pins and ``tck`` and ``trst_n`` are on the south edge.

The partitions route M2 to M6 and the top routes up to M7. M8 and M9
carry only power. The macros block M1 to M4.

The corridor beside lane 3 carries the configuration link from the
south strip up the die. With the 10 ps setup margin of section 6.1,
global routing at the top's layer adjustment of 0.2 left that
corridor 76 tracks short, so the top routes with an adjustment of 0.1.
The lane keeps 0.2.

8.6 Spare cells
---------------

From release 1.1 both levels hold spare cells for fixes in the metal
and via layers alone. Release 1.1 placed them as an ECO on the routed
layouts of release 1.0. Release 2.0 places the same clusters by the
same rules as the last stage of its own flow. A cluster holds two
``NAND2x1``, a ``NOR2x1``, an ``AOI22x1``, an ``OAI22x1``, two
``INVx1``, a ``BUFx2``, an ``XOR2x2``, the core's scan flop ``SDFHx1``
and a tie-low and a tie-high cell, 12 cells and 1.33 um2. The cluster
beside the TAP adds a ``DFFASRHQNx1`` for a fix on ``tck``. The spares are limited to 1.4%
of each level's cell area, which keeps the lane's rows under 56%.
Release 1.1 placed 16 clusters in the lane (0.75%) and 20 at the top
(1.33%). Release 2.0 places 16 in the lane (192 cells, 21.2 um2, 0.75%)
and 20 at the top (241 cells, 26.9 um2, 1.25%).

The lane's clusters stand on a grid of two rows and eight columns
beside the SRAM, two columns west of it and six east of it. The grid's
cells are 21.1 um tall, 18.7 um wide in the west and 14.3 um wide in
the east, so that no register lies more than about 20 um from a
cluster. The top's clusters stand beside the placed registers of each
unit and in the west and east edge regions. Their places and uses are
given in the integration notes, section 8.

The lane's tie nets are routed with every other net held, so that the
lane's clock arrival stays that of the views the top was built on. At
the top the tie nets are routed with the other nets free to make way,
because routed alone in the full corridors beside lane 3 they left
router markers.

9 Power grid and IR drop
========================

In the lanes, the grid uses the M1 and M2 rails with M5 and M6 straps,
and the lane's supply pins are on M6. The top adds M7 straps over the
lanes and M8 and M9 straps fed from bumps on a 50 um pitch, which
sign-off takes as the power sources.

The IR-drop limit is 3% per rail at 1.25 times the sustained-workload
power. Static drop scales with current, so the limit equals
3% / 1.25 = 2.4% at the sustained-workload power, which is the power
that the analysis uses. A lane's current passes through the top's grid
on its way to the bumps, so the drops of the two levels add. The limit
is divided between the levels as follows.

=====  ==========================  ======================================
Level  Static drop at sustained    Reason
       power
=====  ==========================  ======================================
lane   0.4%                        short M5 and M6 straps fed from above
                                   at every M7 crossing
top    2.0%                        the whole current of the die through
                                   M9, M8 and M7
sum    2.4%
=====  ==========================  ======================================

Each SRAM is counted at 2.0 mW while active at 1.125 GHz, and at
2.23 mW at 1.25 GHz, scaled with the clock and rounded up. The
analysis has every bank reading, so the 12 macros take 24 mW and
26.8 mW. The logic power comes from the activity of the sustained
workload on the bench, at the grade's clock. The shares are the same at both grades,
so the 1.25 GHz grade, whose power is higher, sets the grid of each
level.

9.1 Power window and goals
--------------------------

The drop is stated at sustained-workload power with all banks
reading. The ``workload`` run spends its first 8,869 cycles on reset
and 545 configuration writes before the groups whose rate it measures,
so from release 2.1 power and drop are judged over cycles 8,900 to
25,200 of that run alone. The window is set in the locked limits of
each grade, from 7,120 to 20,160 ns at 800 ps and from 7,911 to
22,397 ns at 888.8 ps. The same window gives the logic power, which is
the level's power less that of its macros
(``logic_power_mw = power_mw - macro_power_mw``). In the lane that
leaves out the RID SRAM, and at the top the four lanes and the eight
bank SRAMs.

The power goals of release 2.1 stand in the locked limits of the
1.25 GHz grade and are listed below. The figures at 1.125 GHz are
recorded beside them but carry no goal. The drop of each level must
stay within its share of section 9 over the window, at both grades.

=====================  ===============  ======================
Level                  Goal at 800 ps   Cut from release 2.0
=====================  ===============  ======================
lane logic power       11.7 mW          10% below 13.04 mW
top own logic power    8.2 mW           15% below 9.63 mW
=====================  ===============  ======================

Release 2.0's figures over the window are the baseline. They come from
sign-off's power and ir checks with the window, on layouts L13 and
T22, and are listed below.

==================================  ==========  ===========
Figure                              At 800 ps   At 888.8 ps
==================================  ==========  ===========
lane power                          18.80 mW    16.95 mW
lane logic power                    13.04 mW    11.75 mW
lane sequential                     7.60 mW     6.85 mW
lane clock network                  3.05 mW     2.75 mW
lane combinational                  2.39 mW     2.16 mW
lane static drop                    0.407%      0.367%
top own logic power                 9.63 mW     8.68 mW
top combinational                   5.10 mW     4.60 mW
top clock network                   2.42 mW     2.18 mW
top sequential                      2.10 mW     1.89 mW
top static drop                     1.904%      1.716%
==================================  ==========  ===========

Over the window release 2.0's lane misses its 0.4% share by 0.007% at
800 ps, while the two levels together take 2.311% of the 2.4%. Over
the whole run the lane drew 18.71 mW and dropped 0.377%, because the
stage registers draw nearly the same power with or without a header.
A scan flop that takes every edge costs about 1.3 uW of clock-pin
power at 1.25 GHz, so release 2.1 first removes the flops that carried
fields past their last reader (section 3.1), and then gates the
registers that run empty (section 4.8). The back stages run empty in
about 39% of cycles in sustained traffic.

10 Test
=======

10.1 Scan chains
----------------

The package offers 16 tester channels, so there are 16 scan chains.
Chain ``k`` runs from ``scan_in[k]`` through segment ``k`` of the top
and then through segment ``k mod 4`` of lane ``k / 4`` (integer
division) to ``scan_out[k]``. Flops are replaced by ``SDFHx1``
cells after the floorplan and stitched after global placement. Within
each level, cells are grouped by the net on their clock pin, so the
cells behind one clock gate run together. Cells and groups follow a
path through columns 10.8 um wide, west to east, up one column and down
the next. The order is then cut into equal segments, four in the lane
and 16 at the top.

A lockup latch (``DLLx1``) is inserted in a segment wherever two
consecutive cells sit behind different clock nets. It is clocked by
the net of the cell before it and placed beside that cell. Every top
segment also ends with such a latch before it enters its lane segment.
A lane segment ends at its ``scan_out`` pin without a latch, because
that pin reaches the top's ``scan_out`` port directly and no top flop
follows it. The reset synchronizer and the ``tck`` flops stay out of
the chains and are listed in the scan map.

The chain lengths are given below. The figures of release 1.2 are
those of the segment files (``build/<level>/reports/scan_chains.txt``)
of its layouts, which kept the chains of release 1.0 and hold 23
lockup latches in each lane and 23 at the top. Release 2.0 stitches
its chains again on its own placement.

===========  ===================  =================  ==============
Source       Lane flops a chain   Top flops a chain  Chain length
===========  ===================  =================  ==============
plan         about 1,000          not counted        not counted
release 1.2  1,338 or 1,339       91 or 92           1,429 to 1,431
===========  ===================  =================  ==============

In release 1.2 the chains differ by at most two flops (0.14%), inside
the 2% target. The chains of release 2.0 also hold 1,429 to 1,431
cells each, as the scan shift check on the final layouts shows. Shift runs at 100 MHz at both grades, so one load of
1,431 cycles takes 14.31 us.

Release 2.1 stitches its chains again on its own placement. In the
synthesis of its RTL each lane holds 5,074 flops, all of them scanned,
and the top 1,459 scan flops besides its 2 reset synchronizer flops
and 128 ``tck`` flops. That is 21,755 scan cells in all, against
22,875 in release 2.0. The lengths of its chains are given by the scan
shift check on its final layouts.

10.2 Scan map
-------------

ASAP7 scan flops have only an inverted output, so a chain may invert
between cells. The scan map gives the columns below for every scan
cell. They are what diagnosis of multiple faults needs to trace a
failing position back to candidate locations, after the method of
*Diagnosis of Multiple Arbitrary Faults with Mask and Reinforcement
Effect*.

================  =========================================================
Column            Content
================  =========================================================
chain             0 to 15
position          distance from ``scan_out``, 0 for the last cell
parity            1 when the value at ``scan_out`` is inverted
instance          placed instance name
register          RTL register and bit
partition         ``u_lane0`` to ``u_lane3`` or top
location          placed x and y in um
fan-in            scan cells and ports in the cell's fan-in cone
================  =========================================================

10.3 Memory BIST
----------------

``mbist_ctrl`` runs March C- on all 12 macros in parallel at the
functional clock. March C- makes 10 operations on each word, so a run
takes 2,560 cycles (2.05 us at 1.25 GHz, 2.28 us at 1.125 GHz) plus
its latency. For each macro it reports pass or fail and the first
failing address. Macros 0 to 3 are the RID tables of lanes 0 to 3 and
macros 4 to 11 are banks 0 to 7. The final netlist is simulated at
1.25 GHz with every macro passing, and again with one macro
model made to fail, which must be reported by its macro number and
first failing address.

10.4 TAP
--------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. The
instruction and the MBIST run bit are loaded on the falling edge of
``tck`` in Update-IR and Update-DR, so they take effect with ``tck``
stopped low. The run bit is a register on that edge with no logic
between it and its synchronizer. The rising edge that enters
Test-Logic-Reset clears it asynchronously through a register of the
next state, since a falling-edge register alone would clear it half a
cycle later. Its instructions (``IDCODE``, ``MBIST_CTRL``, ``MBIST_STATUS`` and
``BYPASS``) and the layout of the status register are given in the
Fornacite-ACS interface specification, sections 7.2 and 7.3.
``IDCODE`` reads 0x3AC50001. Its version field (bits 31:28) is 3, so a
tester can tell a release 2.1 part, new in every mask with its own scan
chains and scan map, from a release 2.0 part (0x2AC50001), from a
release 1.2 part (0x1AC50001), which would miss timing at 800 ps, and
from a part of release 1.0 or 1.1 (0x0AC50001).

11 Bank count and rate
======================

With uniformly spread context addresses, a group of four needs as many
cycles as the largest number of its lookups that fall on one bank. The
sustained rate is therefore 4 / E[max], where E[max] is the expected
largest load when four lookups are drawn uniformly over ``NUM_BANKS``
banks. The values below were computed by enumerating every draw,
without the small gain from lookups that share a row.

=============  ======  =====  =====  =====  =====  =====  =====
``NUM_BANKS``  6       7      8      9      10     11     12
=============  ======  =====  =====  =====  =====  =====  =====
E[max]         1.824   1.726  1.648  1.586  1.534  1.491  1.454
headers/cycle  2.19    2.32   2.43   2.52   2.61   2.68   2.75
=============  ======  =====  =====  =====  =====  =====  =====

Eight banks give 2.43 against the target of 2.4, a margin of 1.1%.
Fewer than eight miss the target. The bench measures the rate
(``FIGURE headers_per_cycle``) with all four slots valid, uniform
context addresses, ``out_ready`` high and no configuration traffic. The
standard deviation of the cycles per group is 0.59, so the run must
last at least 20,000 groups. The standard error of the rate is then
0.006 headers per cycle, under a quarter of the margin. The
``workload`` run of the current bench measures 2.447 headers per
cycle.

The first synthesis counts the cells. ``NUM_BANKS`` is then set,
between 8 and 12, to the value that brings the placed cell count
nearest 114,000, and the design has 4 + ``NUM_BANKS`` macros. If no
value brings the count within 10% of 114,000, ``NUM_BANKS`` stays at 8,
which gives the 12 macros required, and the planned size is corrected.
A value above 8 also widens the context address, the status register
and the macro numbering of the Fornacite-ACS interface specification.

The first synthesis gave 57,873 cells for the four lanes and the top,
and the layouts of release 1.0 hold 80,057 with scan, clock, hold and
port buffer cells (section 1.1). The band within 10% of 114,000 starts
at 102,600. Extra banks add a macro each and widen the crossbars and the
arbiter, all of which sit in the top.

To measure that growth, the design was synthesized once with 12 banks,
with the project's synthesis script and settings and nothing else
changed. The bank count was then a package constant, and ``BANK_BITS``
(3) and ``CTX_ADDR_BITS`` (11) did not follow it, so the three were set
to 12, 4 and 12 together. The comparison was made on the RTL before the
lane's status counters gained their load path. The table below
compares the two counts from the same command line.

=============  ==============  ==============
Level          8 banks         12 banks
=============  ==============  ==============
Top            7,580 cells     9,897 cells
Lane           12,607 cells    12,597 cells
Design         58,008 cells    60,285 cells
Macros         12              16
=============  ==============  ==============

Twelve banks add 3.9% to the synthesized design. At the ratio of
placed to synthesized cells of release 1.0's layouts, that is about
82,500 placed cells, still far below the band. The modulo-12 bank decode also
becomes the top's worst synthesized path (20.9 ps short), right ahead
of the bank grant.

The outline rules out more banks as well. The 16.72 um macros stand in
pairs with an 8.1 um channel between pairs, so ten banks in one row
are 207.7 um wide and twelve 249.2 um, against the 144.7 um of a lane.
The die would then be 213.8 or 255.3 um wide at the same height, a
height-to-width ratio of 1.20 or 1.01 against about 1.5, and 55,000 or
65,600 um2 against the 45,000 um2 goal. A second bank row adds about
50 um of height and gives a ratio near 2. ``NUM_BANKS`` therefore stays
at 8, which gives the 12 macros and eight banks of section 1.1 and the
outline of section 8, and the planned size is corrected to the
measured one. The twelve-bank part of section 14 is a derivative with
an outline and a bank decode of its own.

12 Boundary timing
==================

The tightest paths cross partitions or the width of the top. At the
1.25 GHz grade a cycle allows the period less the setup uncertainty,
800 - 25 = 775 ps, and at the 1.125 GHz grade 863.8 ps. Every path is
timed across the hierarchy by ``make flat-timing`` on the linked
levels, with extracted parasitics, at SS for setup and FF for hold.

A trial took release 1.2's RTL through the flow of both levels at
800 ps, with release 1.2's lane budgets and the top's pins left to the
pin placer (layouts L10 and T11). Its flat figures for the boundary
paths and the tightest lane stage are given below.

=================  ============================================  ==========
Path               From and to                                   Flat slack
                                                                 (ps)
=================  ============================================  ==========
egress enable      ``out_ready`` pin to the lanes' egress clock  +38.3
                   gate enables
bank grant         request register to the bank SRAM address     +39.7
bank return        bank SRAM to the lane's stage 9 registers     +42.7
lane stage 5       RID SRAM read through SEC-DED correction      +9.5
configuration      ``ready`` register to ``cfg_req_ready``       -11.9
=================  ============================================  ==========

The worst path of the trial was ``cfg_req_ready``, and the
configuration link's registers now stand at their pins (section 8.1).
No logic was moved between pipeline stages. On the final layouts L13
and T22 every path meets in flat timing at 800 ps, with setup +3.0 ps
or more at SS (``cfg_rsp_valid`` +3.0 ps and ``cfg_req_ready``
+3.4 ps) and hold +8.1 ps at FF. At 888.8 ps flat setup is +86.9 ps.

12.1 Lane port budgets
----------------------

The lane is hardened alone, so each of its ports carries a budget for
the part of the path that lies outside it. The budgets are the
external delays of ``constraints/acs_lane.sdc``, the same at both
grades, and the lane's sign-off configurations repeat them. They
count from the mean clock arrival at the lane's registers, and every
minimum delay is 0 but that of ``scan_in``.

``make lane-budgets`` (``tests/lane_budgets.tcl``) times the linked
levels flat at SS and gives the top's share of each port group. For an
input it is the latest arrival at the lane pin, and for an output the
time that the top needs after the lane pin, both counted from the
lanes' mean clock arrival (381.5 ps on layouts L21 and T43). The
budgets, the top's share on those layouts and the lane's own slack at
that budget are listed below. The slack is that of the worst path of
each group in layout L21 alone, routed, at SS and 800 ps, with the
lane's resolved hand-off constraints of the mode ``func`` (``capture``
for ``scan_in``), as ``make lane-port-slack`` gives it.

=================================  =========  ===========  =================  =================
Ports                              Direction  Budget (ps)  Top's share (ps)   Lane slack (ps)
=================================  =========  ===========  =================  =================
``hdr_in_valid``                   in         545          492.3              +55.1
``hdr_in_slot``                    in         505          487.4              +45.4
``hdr_out_ready``                  in         530          505.1              +26.8
``bank_rsp_data``                  in         580          530.8              +30.9
``bank_rsp_valid``                 in         580          391.8              +33.8
``front_hold``                     in         405          274.7              +30.1
``back_hold``                      in         405          270.2              +40.4
``maint_*``                        in         520          433.7              +34.3
``rst_n``                          in         500          293.9              +90.0
``cfg_*``                          in         500          429.7              +95.1
``bist_*``                         in         500          425.9              +87.3
``hdr_out_valid``                  out        545          449.4              +34.5
``hdr_out_slot``                   out        515          485.2              +15.4
``hdr_out_action``                 out        515          450.3              +70.0
``hdr_out_egress``                 out        515          451.5              +101.5
``hdr_out_reason``                 out        515          449.9              +59.9
``bank_req_*``                     out        590          523.5              +32.6
``maint_rsp_*``                    out        560          457.1              +45.3
``bist_fail``                      out        545          482.7              +63.3
``scan_in`` at speed               in         300 to 545   523 (trial)        +78.9
=================================  =========  ===========  =================  =================

The valid bits of ``hdr_out_*`` also return through the top's
empty-port term to the egress enable of every lane, so they carry a
budget of their own. ``scan_out``, ``scan_en`` and ``scan_mode`` take
200 ps at speed, because the tester drives and strobes the scan pins
only while shifting. In shift mode the scan pins take 4,000 ps.

From release 2.1 ``scan_in`` arrives no earlier than 300 ps after the
lanes' mean clock arrival in every mode, and no later than 545 ps at
speed. Each lane segment is fed by the lockup latch at the end of its
top segment, which opens on the falling edge of the top's clock, so
the bit reaches the lane pin in the second half of the cycle. A trial
of the top at 800 ps measured it 523 ps after the mean. With the
minimum taken from 0 ps, as in release 2.0, the lane's hold repair
padded the path from ``scan_in`` to a first scan flop behind a late
clock gate until the top's half cycle no longer held it, and the same
trial missed setup by 54.7 ps from ``scan_lockup_3_end`` to
``u_lane0/scan_in[3]``. On the release layouts the lane met every
budget in sign-off, at both grades.

Each budget was set between the top's share and what the lane needs,
which is its budget plus its slack. A trial at release 1.2's budgets
gave the first shares, and the budgets were set again in two rounds
for release 2.0. Release 2.1 moved ``bist_fail`` from 500 to 545 ps,
above its share of 539.6 ps in release 2.0. The top's flow times each
lane output at the latest arrival that its budget allows (section 6.1),
so that repair holds the top's share of every lane output within the
lane's budget; the final constraints, the views and the hand-off leave
those delays out. On release 2.1's layouts, whose flow timed the
outputs by the lane's views alone, the shares of ``hdr_out_slot`` and
``bist_*`` exceeded their budgets by 3.6 and 10.7 ps, and on layout T39
that of ``hdr_out_slot`` by 28.6 ps. The lane's inputs are not held so
by the flow, and on L21 and T43 every input share is inside its
budget, ``hdr_out_ready`` with the least room (24.9 ps).

Release 1.2's budgets were derived for 888.8 ps, from estimates split
between the levels and, for ``hdr_out_ready``, from flat timing of
layouts L4 and T5. They were 630 ps for ``hdr_out_ready``, 650 ps for
``bank_rsp_*``, 430 ps for ``hdr_in_*`` and 385 ps for ``hdr_out_*``.
At 800 ps the lane alone missed them by 60.1 ps on ``hdr_out_ready``
and by 25.7 ps on ``bank_rsp_*``, while the top delivered those pins
far earlier (Fornacite-ACS design review, row G6).

13 Risks
========

#. The bank grant is the critical path of the clock. Conflict detection
   uses only the bank and row fields of the request register, and the
   address mux is placed beside each bank.
#. The M7 tracks over lanes 1 and 2 carry the wires to lanes 0 and 3,
   the clock and the M7 power straps.
#. Lockup latches and shift-mode hold buffers compete with the
   crossbars for sites in the bank strip.
#. The rate margin is 1.1%, so configuration traffic in the workload
   run would hide a real shortfall.
#. The lane's height is set by its SRAM, so any growth of the lane
   makes it wider. The bank row is 20.6 um wider than the lane, which
   absorbs that growth before the die must widen.
#. The egress enable comes from the ``out_ready`` pin without a
   register. At 800 ps it has 375 ps inside the block, against
   463.8 ps at 888.8 ps (section 6.2), and the lane's budget rests on
   the top's measured share (section 12.1).
#. The top's flow holds its share of each lane output within the
   lane's budget, but not its share of the lane's inputs (section
   12.1). On layouts L21 and T43 ``hdr_out_ready`` has the least room,
   24.9 ps, and any change to the top's pins or BIST wiring must be
   checked with ``make lane-budgets``.
#. The gates of release 2.1 add three enables on ``back_hold`` and one
   on ``front_hold`` in every lane (section 4.8). In release 2.0 those
   inputs had +58.6 and +39.3 ps at their 405 ps budgets, and in
   release 2.1 +87.7 and +51.9 ps.

14 Twelve-bank part
===================

The tree also builds a second part from the same sources, with twelve
PASID-context banks in place of eight. It serves a switch whose
headers are shorter and arrive at a higher rate, and it becomes
release 3.0, which is in progress. Its function, pipeline, holds,
tables, resets and test are those of sections 3 to 7 and 10 with
``NUM_BANKS`` at 12. The values that differ at the ports are given in
the Fornacite-ACS interface specification, section 9. Both levels are
implemented anew, in an outline of their own, and the part is signed
off at the 1.25 GHz grade alone. The eight-bank part remains release
2.1 (commit c498aaa, layouts L18 and T35), and the tree still builds
and signs it off.

14.1 Targets
------------

The part must meet every target of section 2 at 800 ps. The targets
below replace the rate target and add the part's own.

====================================  ======================================
Target                                Limit
====================================  ======================================
sustained rate, 12 banks              at least 2.7 headers per cycle
latency without conflicts or holds    12 cycles, within the limit of 13
power and drop window                 cycles 8,900 to 23,000 of the
                                      ``workload`` run (7,120 to 18,400 ns)
lane die                              at most 6,380 um2, rows at 56%
top die                               the outline of section 14.7
cells of each level                   at most 48,000
====================================  ======================================

Section 11 gives 2.75 headers per cycle for twelve banks, so the rate
target has a margin of 1.8%. Over the 10,000 measured groups of the
``workload`` run the standard error of the rate is 0.010 headers per
cycle, a fifth of that margin. At 1.25 GHz the target is about 3.4 G
headers per second. The power window must end before the last measured group
leaves (Fornacite-ACS design review, row D1), and on the part's bench
that group leaves in cycle 23,299.

14.2 Choosing the part
----------------------

The part is chosen at build by the define ``ACS_NUM_BANKS``, which
``acs_pkg`` reads. Without the define the package takes 8, and the
eight-bank netlists are those of release 2.1 byte for byte. With the
define at 12 the same RTL elaborates the twelve-bank part. A hardened
lane is never built with a parameter override, because its views hold
only for the netlist that they were made from, and the lane of the
eight-bank part is not reused, because the bank request gains a bit.

``make PART=b12`` followed by a target builds the part under
``build/b12/``, with the settings of ``flow/parts/b12.mk`` and of
``flow/parts/b12/`` for each level. Without ``PART`` the tree builds
the eight-bank part under ``build/``. The part's sign-off
configurations are ``signoff/acs_lane_b12.toml`` and
``signoff/acs_top_b12.toml``, with the locked limits
``acs_lane_b12.limits.toml`` and ``acs_top_b12.limits.toml``, and
``make PART=b12 signoff`` runs them with the project's own checks.

14.3 Sizes
----------

The sizes below follow from the bank count in ``acs_pkg``.

=================================  =============  ===============
Size                               Eight banks    Twelve banks
=================================  =============  ===============
``NUM_BANKS``                      8              12
``BANK_BITS``                      3              4
``CTX_ADDR_BITS``                  11             12
``NUM_MACROS``                     12             16
context entries                    2,048          3,072
``MBIST_STATUS`` bits              110            146
IDCODE                             0x3AC50001     0x0AC5C001
bank count in ``PORT_ID``          8              12
=================================  =============  ===============

The status register holds 2 + 9 x ``NUM_MACROS`` bits. The part's
IDCODE carries part number 0xAC5C and version 0, so a tester tells it
from every eight-bank part (part number 0xAC50). On the first pass
(section 14.9) the lane holds 11,669 cells in synthesis and 15,378 as
placed, and the top 9,474 and 20,345 of its own.

14.4 Banks and rows
-------------------

The bank is the context address modulo 12 and the row is the address
divided by 12. The context addresses run from 0 to 3,071, so each
bank holds rows 0 to 255 as in the eight-bank part. A context address
of 3,072 or more is blocked with ``CONTEXT_RANGE`` before any bank is
read. The lane sends the pair as ``{row, bank}`` on its 12-bit
``bank_req_addr``. With eight banks the same pair is the context
address itself, so the eight-bank lane is unchanged. The configuration
decoder splits a context index of the link in the same way.

14.5 Bank decode in the lane
----------------------------

With eight banks the bank is a bit field of the context address. With
twelve it is the remainder of a 12-bit sum by 12, which is deeper, and
done whole in stage 6 of a first version it missed by 15.6 ps at
800 ps in synthesis. The context base leaves SEC-DED correction only
at stage 5, so its division cannot wait for the corrected entry
(Fornacite-ACS design review, row D2). The work is therefore spread
over stages 4 to 6 as listed below. Each term is a pair of quotient
and remainder by 12.

=====  ============  ========================================================
Stage  Register      Work before the register
=====  ============  ========================================================
4      RID read      pair of the PASID's low 12 bits, and a flag for a PASID
                     of 3,072 or more (the stage otherwise holds only the
                     SRAM clock-to-output)
5      RID entry     pair of the stored base, uncorrected, formed beside the
                     syndrome tree. The pair of the base bit that correction
                     flips is added to the PASID's pair, which gives an offset
                     pair. The range test on the corrected base plus the
                     PASID is registered here.
6      bank request  4-bit add of the two remainders, compare with 12, and
                     8-bit add of the two quotients with the carry, giving
                     ``{row, bank}``
=====  ============  ========================================================

Where correction clears a bit of the base, that bit's pair (q, r) is
taken off by adding (-q - 1, 12 - r), which keeps the remainder sum
positive. The quotients are kept modulo 256, which is exact for every
address in range, and the range test is therefore made on the
corrected base and the PASID themselves. The split adds 38 flops to
each lane. In the eight-bank part a generate block ties the new terms
to 0, and its netlists are unchanged.

The slacks of the split's paths in synthesis at 800 ps are listed
below, with the first version's figures where the path existed.

============================  ============  ==================
Path                          Slack (ps)    First version (ps)
============================  ============  ==================
stage 4, PASID pair           +40.1
stage 5, corrected entry      +108.1        +89.7
stage 5, base pair            +36.0
stage 5, offset pair          +24.1
stage 5, range flag           +33.7
stage 6, ``bank_req_addr``    +58.3         -15.6
stage 6, ``bank_req_read``    +36.5
stage 6, reason               +52.6
============================  ============  ==================

On the first pass the modulo path of stage 6 has +87.7 ps in flat
timing at SS, and the lane's worst setup slack in its own sign-off is
+21.8 ps. ``tests/bank_split_proof.sh`` proves that the bank, the row
and ``CONTEXT_RANGE`` are those of the corrected base plus the PASID,
modulo and divided by 12 and compared with 3,072, for every stored
word with at most one bit in error and every PASID. Its scope and
gaps are given in the Fornacite-ACS verification summary, section 6.3.

14.6 Top
--------

The top's units are those of section 1.3 with twelve banks, a 4x12
request crossbar and a 12x4 return crossbar, and with 16 macros in
``table_init`` and ``mbist_ctrl``. Two changes in the RTL act only in
the part.

The configuration decoder registers its context row, the index divided
by 12, in the cycle after the command is taken, so that the divider
does not stand in front of the wire to the far bank row. The
maintenance slot reaches the banks several cycles after that. In synthesis the path from the
index to the row register has +118.8 ps and the path from that
register to a bank address +431.0 ps. On the first pass every path
into a bank address has +83.5 ps or more in flat timing at SS.

The reset gates of the south ports (``cfg_req_ready`` and
``cfg_rsp_valid``) and of the east ports (``out_valid``) take reset
synchronizers of their own, while ``in_ready`` keeps the original. The
part's outline puts the west, south and east ports 280 to 330 um
apart. From one synchronizer, the path to ``out_valid[0]`` read -102.4
to +10.3 ps in the top's own timing of trials b12-T5 to b12-T12,
wherever the synchronizer was placed, and the top's sign-off on
b12-T12 failed it by 16.5 ps. A first try gave the south and east
ports copies of the second stage fed by the shared first stage, which
sign-off's crossing check refused on b12-T15 (section 14.9). Each
synchronizer may leave reset a cycle apart from the others. No port
shows this, because every ready and valid behind the three port gates
is still held low by the reset pipeline for four more cycles. The part
has six synchronizer flops, none of them scanned.

The macros are numbered 0 to 15. Macros 0 to 3 are the RID tables of
lanes 0 to 3, and macros 4 to 15 are banks 0 to 11 (``gen_bank[0]`` to
``gen_bank[11]``).

14.7 Floorplan
--------------

The regions stand from north to south as in section 8.1: lane 0, a
channel, lane 1, the bank strip, lane 2, a channel, lane 3 and the
south strip. The bank strip holds two rows of six banks. Each row is
three facing pairs (``FN`` and ``N``) around 8.1 um pin channels, so it
is 6 x 16.72 + 3 x 8.1 = 124.62 um wide, narrower than the lane. The
lane and its corridors therefore set the die width. The sizes below
are those of the flow's size reports for layouts b12-L6 and b12-T16.

The lane is 43.2 um tall, 156 rows and their margins, as in section
8.2. Its cells after scan insertion, with the allowances of that
section, take 2,562.1 um2 and the macro 702.2 um2, so the lane needs
(2,562.1 + 702.2) / (0.56 - 0.0043) = 5,874 um2 of core. Over 42.12 um
that is 139.5 um, rounded up to 139.536 um on the 0.432 um grid, and
with a margin of 1.08 um at each side the lane is 141.696 um wide. Its
die is 141.696 x 43.2 um, 6,121.3 um2, within the goal of 6,380 um2.
The SRAM stands at x 39.744 um by the rule of section 8.2. At
x 38.880 um the halo cut a strap pair, and the lane's drop on layout
b12-L4 was 0.695% on VDD against its 0.4% share.

The die keeps release 2.1's width of 172.368 um, so that the part fits
the switch's column of port blocks. It widens by whole sites only when
a corridor beside the lanes would be narrower than release 2.0's
13.4 um. The lane leaves 30.672 um, and placed on the 0.432 um grid at
x 15.120 um it leaves corridors of 15.120 um on the west and 15.552 um
on the east. With the flit-mode RTL the lane synthesizes to 11,940
cells and is one grid step wider, 142.128 um (6,139.9 um2, layout
b12-L10), and both corridors are 15.120 um. The three pairs of each bank row stand with equal gaps of
11.664 um.

The bank strip is two macro rows of 42.0 um with a logic band of at
least 8.1 um above, between and below them, 2 x 42.0 + 3 x 8.1 =
108.3 um, rounded up to whole rows as 108.54 um, which gives three
bands of 8.18 um. The top's own cells need less. At 56% they and the
banks need 17,906 um2, which is 103.9 um of height over the die's
width. Less the channels, the north edge and the 14.04 um south strip,
that leaves 78.5 um for the strip, so the macros set its height. The height of the die is

0.54 + 1.62 + 4 x 43.2 + 2 x 4.86 + 108.54 + 14.04 = 307.26 um

The die is 172.368 x 307.260 um, 52,962 um2, and 1.783 times taller
than wide, against 1.49 for the eight-bank part. This ratio is the
part's own (Fornacite-ACS design review, row D5). The specification's
ratio of about 1.5 would need a die about 205 um wide at the same
height, and its 10,000 um2 of added corridor would hold no cells,
against the 56% utilization that the specification sets for die cost.
The width of 172.368 um also keeps the part in the switch's column of
port blocks. The project's floorplan check holds the part to a ratio
of 1.75 to 1.80, at most 53,000 um2, two equal bank rows and corridors
of at least 13.4 um.

Placement regions are used as follows.

* The middle band holds ``bank_arbiter`` and ``group_ctrl``: the
  request registers, conflict detection, round robin and the holds.
* The holding registers of ``return_xbar`` are left to the placer. Held
  in the bands that face each lane pair (trial b12-T4), they pulled the
  return multiplexers away from the lane pins. The return from the
  south row to lane 0 fell from +119.3 to +74.8 ps after placement, and
  from the north row to lane 3 from +124.3 to +77.1 ps, against trial
  b12-T3.
* The reset synchronizer is also left free. Held in the south band
  (trial b12-T6), it went to the band's west end, 320 um from
  ``out_valid[0]``, which then missed by 102.4 ps after the clock
  tree.
* The decoder's context selects are not held in the south strip with
  its other control registers, because they drive the maintenance
  multiplexer of every bank in both rows. Held there (trial b12-T1), they
  missed by 42.7 ps at the chip enable of ``gen_bank[11]`` after
  placement.

The part has no reference abstract, so its pins are placed by the
rules of section 8.5 on the new outline: the header pins of slot ``i``
within lane ``i``'s span on the west and east edges on M4, the
configuration, scan and TAP pins on the south edge on M5, and ``clk``
and ``rst_n`` on the west edge beside the bank strip's logic rows. The
configuration link's pins lie at the west end of the south edge. Moved
into its middle third (trial b12-T11), they drew the link's registers away
from the decoder's control, and the link missed its 295 ps by up to
49.2 ps, so the move was taken back.

The bank request and return pins of every lane lie over 56 um at the
lane's middle, which spans the middle bank pair and half of each gap
beside it. The far pair of either row is then half a row away and not
a whole row. Within 20 um they drew the buses of lanes 2 and 3 to one
spot over the middle pin channel of the south bank row, and global
routing of the top failed on trial b12-T13, with up to 151% of the tracks
used near (88.9, 108.3) um. On layout b12-L6 ``bank_req_addr`` lies at
x 71.5 to 73.8 um and ``bank_rsp_data`` at x 89.7 to 98.8 um, in the
lane's coordinates.

14.8 Lane port budgets
----------------------

The lane's budgets are set by part in ``constraints/acs_lane.sdc``,
which reads ``ACS_NUM_BANKS`` as the RTL does. Each budget must lie
between the top's share and what the lane needs, which is its budget
plus its slack, as in section 12.1. The budgets of both parts, the
top's share on the first pass and the lane's slack at the part's
budgets are listed below. The shares are those of ``make lane-budgets``
on the first pass (b12-L6 and b12-T16), counted from the lanes' mean
clock arrival, and the slack is that of ``make lane-port-slack`` on
b12-L6.

====================  =========  =======  ========  ===========  ===========
Ports                 Direction  8 banks  12 banks  Top's share  Lane slack
                                 (ps)     (ps)      (ps)         (ps)
====================  =========  =======  ========  ===========  ===========
``hdr_in_valid``      in         545      545       489.3        +57.5
``hdr_in_slot``       in         505      505       456.4        +46.7
``hdr_out_ready``     in         530      530       513.9        +27.0
``bank_rsp_data``     in         580      580       580.3        +21.5
``bank_rsp_valid``    in         580      580       356.4        +34.9
``front_hold``        in         405      405       308.9        +53.3
``back_hold``         in         405      405       273.3        +42.6
``maint_*``           in         520      520       467.2        +32.6
``rst_n``             in         500      500       293.9        +98.0
``cfg_*``             in         500      500       470.8        +93.9
``bist_*``            in         500      500       450.2        +98.8
``hdr_out_valid``     out        545      580       506.6        +58.4
``hdr_out_slot``      out        515      535       478.3        +44.5
``hdr_out_action``    out        515      535       450.5        +52.5
``hdr_out_egress``    out        515      535       447.3        +93.0
``hdr_out_reason``    out        515      535       451.2        +47.0
``bank_req_*``        out        590      595       584.7        +24.2
``maint_rsp_*``       out        560      560       467.6        +48.1
``bist_fail``         out        545      570       400.4        +37.3
====================  =========  =======  ========  ===========  ===========

Four budgets were moved after trial b12-T7, where the top's shares of
``hdr_out_valid``, ``hdr_out_slot``, ``bank_req_*`` and ``bist_fail``
were 552.4, 504.5, 578.7 and 539.2 ps against 545, 515, 590 and
545 ps. At the eight-bank budgets the lane of trial b12-L3 had +61.6,
+53.4, +19.4 and +60.6 ps on those outputs, so each new budget stays
below what the lane needs. The bank return budget was not moved. Its
share rose to 593.2 ps on trial b12-T12, over its 580 ps, with the
top's layout alone, and a budget moves only after the return path has
been fixed in the floorplan. With the bank pins over 56 um the share
was 563.5 ps on b12-T14 and 537.9 ps on b12-T15. On b12-T16, whose top
changed only in its reset synchronizers and their placement, it is
580.3 ps, 0.3 ps over the budget, while the lane has +21.5 ps there.
Every other share of the first pass lies within its budget. The scan
input keeps the eight-bank rule of section 12.1.

14.9 First pass
---------------

The first full pass of both levels to GDS consists of layouts b12-L6
(lane) and b12-T16 (top), built from the frozen RTL. Its figures are
listed below, from the project's flat timing and layout figures and
from the sign-off runs S54 and S55 (run record of the twelve-bank
part's first pass). Flat timing covers the four modes at SS and FF.
Figures of paths that start or end at a macro rest on the typical-only
SRAM model and are estimates (section 5).

==========================  ======================  ============================
Figure                      Target                  b12-L6 and b12-T16
==========================  ======================  ============================
flat setup at SS            met                     +12.5 ps
flat hold at FF             met                     +9.1 ps
skew at SS, rise and fall   within 100 ps           78.5, 87.1 ps
skew at FF, rise and fall   within 100 ps           50.0, 54.7 ps
SLVT cells, lane            at most 28%             3.0% (455 of 15,378)
SLVT cells, top             at most 28%             25.6% (5,345 of 20,919)
SLVT cells, design          at most 28%             8.7% (7,165 of 82,431)
hold buffers, design        under 8% of cell area   4.38%
chain lengths               within 2%               1,380 to 1,382 (0.14%)
lane utilization            56%                     56.0% of 4,990 um2 of rows
lane setup, hold (S54)      met                     +21.8, +8.1 ps
top setup, hold (S55)       met                     +20.4, +8.3 ps
lane drop (S54)             0.4%                    0.353% VDD, 0.332% VSS
top drop (S55)              2.0%                    1.242% VDD, 1.726% VSS
rate, latency               2.7 headers/cycle, 13   2.749, 12 cycles
==========================  ======================  ============================

On the earlier top b12-T15, with the same lane and the reset
synchronizer of section 14.6 still shared, the stage 6 modulo path had
+87.7 ps, the bank grant +94.9 ps to a bank address and +133.2 ps to a
chip enable, and the bank return +47.6 ps at its worst (south row to
lane 3), all flat. On b12-T16 the paths from ``out_ready`` have
+40.7 ps at SS and +13.4 ps of hold at FF.

The lane is signed off at this pass: run S54 ends in SIGNOFF PASS with
30 items passed. The top is not. Run S55 passed 30 items, among them
``crossings``, ``electrical``, ``slack``, ``ir``, ``levels``, ``goals``,
``bench``, ``gatesim``, ``mutants`` and ``faults``, and failed one,
``drc``: 18 markers of rule ``M4.S.2`` (M4 horizontal spacing), three
at the west pin edge of the lane's SRAM in each lane that the drawn
windows covered. The lane's own run did not draw that window. The
top's share of ``bank_rsp_data`` is 0.3 ps over its budget (section
14.8). Both are the next work, and the first is listed in
``tb/pending``.

14.10 RTL freeze
----------------

The RTL of the part is frozen at commit f013be2. The outline of
section 14.7, 172.368 x 307.260 um (52,962 um2), is the top's die-area
goal and joins the part's locked limits at that freeze. From then on
every RTL change needs a reason from a report, a review or a failing
test, as in section 1.4. Two changes after the first synthesis had
such reasons: the registered context row of the decoder and the port
reset synchronizers of section 14.6, the second from the trial's path
reports and the crossing failure of run S53.
