.. ------------------------------------------------------------------
.. interface.rst   Ports, registers, formats and ordering rules
.. ------------------------------------------------------------------

=====================================
Fornacite-ACS interface specification
=====================================

Fornacite-ACS checks up to four flit-mode headers per cycle against the
port's requester-ID context table and PASID-context table, rewrites the
OHC-A PASID and privilege fields of headers that go upstream, and marks
every header forward, redirect or block. This document gives everything
that is visible at the ports of ``acs_top`` and of the lane partition
``acs_lane``. Bit 0 is the least significant bit everywhere, and all
numbers are hexadecimal where they carry the prefix ``0x``.

This document describes the design as the tree builds it. Its ports
differ from release 2.1's in the header classes and the place of OHC-A
(sections 2.3 and 2.4), translation blocking, completion redirect and
peer routing (sections 3.1 and 3.2), and the edge on which the TAP
updates (section 7.2). Release 2.1's parts forward MRd, DMWr, Swap,
CAS, CplLk and CplDLk unchecked and read OHC-A in word 4 for every
type. The IDCODE is still release 2.1's. Releases 2.1, 2.0 and 1.2
behave alike at the ports but for the IDCODE, whose version field
(bits 31:28) is 3 in release 2.1 (0x3AC50001), 2 in release 2.0
(0x2AC50001), 1 in release 1.2 (0x1AC50001) and 0 in releases 1.0 and
1.1 (0x0AC50001).
Releases 1.0 and 1.1 also differed in one point of function. They
routed a completion that passes checks 1 to 3 by ``cr`` alone unless
``dest`` equals ``upstream_port``, so a completion to ``own_port`` with
``cr`` 0 left by the port it came in on (section 3.2).

The same sources also build a twelve-bank part, which becomes release
3.0 and is in progress. Its ports behave as this document states with
``NUM_BANKS`` at 12, and the values that differ from the eight-bank
part are given in section 9.

1 Clocks and resets
===================

1.1 Clock and reset pins
------------------------

The design has one core clock and one test clock, as listed below.
They are asynchronous to each other.

==========  =========  ===================================================
Pin         Direction  Function
==========  =========  ===================================================
``clk``     in         core clock, 800 ps (1.25 GHz grade) or 888.8 ps
                       (1.125 GHz grade) in functional, capture and
                       BIST modes, 10 ns in scan shift
``rst_n``   in         core reset, active low, asserted asynchronously
``tck``     in         test clock of the TAP, 20 ns
``trst_n``  in         TAP reset, active low, asynchronous
==========  =========  ===================================================

1.2 Core reset
--------------

``rst_n`` is asserted asynchronously and released through a two-stage
synchronizer followed by a reset pipeline of four ``clk`` stages. Every
core register is reset synchronously from the end of that pipeline,
so the core leaves reset six ``clk`` cycles after ``rst_n`` rises.

The minimum assertion of ``rst_n`` is 8 cycles of ``clk`` with
``clk`` running. That lets the assertion pass the reset pipeline and
hold every synchronous reset for at least four cycles.

``in_ready``, ``cfg_req_ready``, ``out_valid`` and ``cfg_rsp_valid``
fall as soon as ``rst_n`` is asserted, without waiting for the reset
pipeline, so no transfer takes place in any cycle in which ``rst_n`` is
low. Headers and configuration requests taken before that are lost.

While the core is in reset and until ``table_init`` has written every
macro, ``in_ready`` and ``cfg_req_ready`` are low and
``out_valid``, ``cfg_rsp_valid`` are low. Every egress port register is
cleared by the reset whatever the level of ``out_ready``. The table
initialization takes 256 cycles, so ``in_ready`` first rises 262 to 270
cycles after ``rst_n`` rises. A transfer offered while ``in_ready`` is
low is not taken and must be held by the sender.

A core reset alone aborts a running BIST, clears every header, every
configuration request and response in flight, and clears the port
registers and status counters. The TAP is not affected: its instruction
register and the MBIST run bit keep their values. A BIST run is not
started by the end of a core reset, even with the run bit at 1; it
needs a rising edge of the run bit seen after the reset ends.

1.3 TAP reset
-------------

``trst_n`` resets the TAP controller to Test-Logic-Reset, loads IDCODE
into the instruction register and clears the MBIST run bit. The
Test-Logic-Reset state clears the run bit too when it is reached
through ``tap_tms``, so five rising edges of ``tck`` with ``tap_tms``
high abort a BIST run like a TAP reset. It acts
asynchronously, with or without ``tck`` running. Its minimum assertion
is 20 ns. A TAP reset alone clears the run bit, which aborts a running
BIST in the core within four ``clk`` cycles. Headers and configuration
traffic are not affected by a TAP reset unless a BIST run is aborted,
in which case ``table_init`` runs again as after any BIST run.

2 Header link
=============

2.1 Ports
---------

Headers arrive on the west edge and leave on the east edge. A transfer
takes place in a cycle in which valid and ready are both high. The four
slots of a cycle form one group. Slot ``i`` is processed by lane ``i``
and leaves on slot ``i``.

==================  =========  =====  ==========================================
Port                Direction  Width  Function
==================  =========  =====  ==========================================
``in_valid``        in         4      slot ``i`` holds a header
``in_ready``        out        1      the group is taken in this cycle
``in_slot``         in         1024   slot ``i`` is bits ``256*i+255:256*i``
``out_valid``       out        4      slot ``i`` holds a header
``out_ready``       in         1      the receiver takes the group
``out_slot``        out        1024   the header, rewritten where stated
``out_action``      out        8      action of slot ``i``, bits ``2*i+1:2*i``
``out_egress``      out        36     egress port mask of slot ``i``, bits
                                      ``9*i+8:9*i``
``out_reason``      out        16     reason code of slot ``i``, bits
                                      ``4*i+3:4*i``
==================  =========  =====  ==========================================

``in_valid`` may have any pattern, including gaps between valid slots.
A group with no valid slot is not a transfer and may be offered at any
time. ``out_valid``, ``out_slot``, ``out_action``, ``out_egress`` and
``out_reason`` are held while ``out_valid`` is nonzero and ``out_ready``
is low. A group appears on the east port whatever the level of
``out_ready``, so a receiver may wait for ``out_valid`` before raising
``out_ready``. A group leaves the east port whole, with every valid
slot in the same cycle. Fields of an invalid slot are 0, except in the
first six ``clk`` cycles after ``rst_n`` falls. ``out_valid`` is then
already 0, while ``out_slot``, ``out_action``, ``out_egress`` and
``out_reason`` can still carry headers until the reset clears the port
registers at the sixth rising edge of ``clk``.

Every output of ``acs_top`` comes from a register (``scan_out`` is tied
to 0 in the RTL, section 7.1). ``in_ready``, ``cfg_req_ready``,
``out_valid`` and ``cfg_rsp_valid`` are also forced low by ``rst_n``
(section 1.2).

2.2 Latency and rate
--------------------

A header taken in cycle 0 leaves in cycle 12 when there is no bank
conflict, no configuration traffic and ``out_ready`` is high: it is on
the east port during cycle 12 and is taken at the end of that cycle.
Headers leave in the order of their groups. Each slot leaves on the
slot it entered, and every valid slot leaves with an action.

A group whose bank reads hit distinct banks advances every cycle. The
bank load ``m`` of a group is the largest number of different context
addresses that its headers read from one bank, or 1 when no header of
the group reads a bank. A group stays ``m`` cycles in the arbiter.
Headers of one group that read the same context address share one
read. Section 2.6 gives the order of the reads and the timing of every
group.

2.3 Slot format
---------------

A slot holds the header as eight 32-bit words. Word ``n`` is bits
``32*n+31:32*n`` of the slot. The fields that the stage reads or writes
are given below. All other bits pass through unchanged.

======  ========  ==================================================
Word    Bits      Field
======  ========  ==================================================
0       31:24     ``type``, header type (section 2.4)
0       20:16     ``ohc``, OHC presence flags; bit 16 is OHC-A
0       12:10     ``attr``, attributes; bit 11 is ``ro``, Relaxed
                  Ordering
1       31:16     ``requester_id``
2       31:16     ``completer_id`` (completions only)
2       1:0       ``at``, address type, for types with a 32-bit address
3       1:0       ``at``, address type, for types with a 64-bit address
3 or 4  22        ``pv``, PASID valid (OHC-A)
3 or 4  21        ``pmr``, privileged mode requested (OHC-A)
3 or 4  20        ``er``, execute requested (OHC-A)
3 or 4  19:0      ``pasid`` (OHC-A)
7       3:0       ``dest``, egress port chosen by ingress routing, 0 to 8
======  ========  ==================================================

OHC-A follows the header base, so it is word 3 for a type with a
32-bit address (bit 5 of ``type`` clear) and word 4 for a type with a
64-bit address (bit 5 set). A header carries a PASID when ``ohc`` bit
16 and ``pv`` are both 1. The OHC-A word is read only when ``ohc`` bit
16 is 1, and the other of words 3 and 4 is never read or written as
OHC-A.

2.4 Header classes
------------------

The stage sorts headers into four classes by ``type``, with the flit-mode
type codes of PCIe 6.0 (Table 2-5), as listed below. Bit 5 of ``type``
selects the 64-bit address form, so the address type is in word 3,
otherwise in word 2.

======================  ==========  ==========================================
``type``                Class       Headers
======================  ==========  ==========================================
0x03, 0x20, 0x01, 0x21  read        MRd and MRdLk
0x40, 0x60, 0x5B, 0x7B  write       MWr and DMWr
0x4C, 0x6C, 0x4D, 0x6D  atomic      FetchAdd, Swap and CAS, which need read
0x4E, 0x6E                          and write permission
0x0A, 0x0B, 0x4A, 0x4B  completion  Cpl, CplLk, CplD and CplDLk
any other value         other       no table lookup, forwarded to ``dest``
======================  ==========  ==========================================

Read, write and atomic headers are requests.

2.5 Actions, egress mask and reason codes
-----------------------------------------

Each valid slot leaves with one of the actions below. ``out_egress``
is a one-hot mask of the port that the header is sent to: ``dest`` for
forward, the upstream port register for redirect, and 0 for block.

======  ==========
Value   Action
======  ==========
0       no header
1       forward
2       redirect
3       block
======  ==========

The reason code is 0 for forward and redirect. A blocked header carries
the code of the first failing check in the order of section 3.1, or of
section 3.2 for a completion.

=====  =======================  ===============================================
Code   Name                     Cause
=====  =======================  ===============================================
1      ``RID_RANGE``            lookup ID below the RID base or more than 255
                                above it; the RID table is not read
2      ``RID_ECC``              uncorrectable error in the RID entry
3      ``RID_INVALID``          RID entry not valid
4      ``SOURCE_BUS``           source validation: requester bus outside the
                                secondary to subordinate range
5      ``AT_RESERVED``          address type 3
6      ``TRANSLATED``           translation request or translated address
                                with translation blocking
7      ``PASID_OFF``            PASID present and PASID not enabled
8      ``PASID_LIMIT``          PASID above the entry's limit
9      ``CONTEXT_RANGE``        context address of ``NUM_BANKS`` x 256 or
                                more; no bank is read
10     ``CONTEXT_ECC``          uncorrectable error in the bank entry
11     ``CONTEXT_INVALID``      bank entry not valid
12     ``DOMAIN``               bank entry domain differs from the RID entry's
13     ``PERMISSION``           read, write or execute not permitted
14     ``EGRESS``               egress control: ``dest`` not in the egress mask
                                and request redirect off
15     ``LOOPBACK``             ``dest`` is the ingress port and upstream
                                forwarding is off, for a request or a
                                completion
=====  =======================  ===============================================

2.6 Bank arbitration
--------------------

The top grants at most one read per bank in each cycle. In every cycle
in which a group waits in the request register and ``back_hold`` is
low, each bank with pending reads is read for the first pending lane in
the group's lane order. Every pending lane of that group with the same
context address is served by the same read. The lane order of a group
starts at lane ``p`` and continues with lanes ``p + 1``, ``p + 2`` and
``p + 3``, modulo 4. ``p`` counts, modulo 4, the earlier cycles since
the end of the core reset in which the request register loaded. The
register loads in every cycle except those in which the group or
maintenance slot in it is held for a further read or by ``back_hold``,
so ``p`` also moves in cycles without a group. The order is not visible
at the ports, and a test must not depend on it.

All reads of a group are made before the next group enters the request
register. A losing lane therefore waits only within its own group. Its
read is made at most ``m - 1`` cycles after the group entered the
register, which is never more than 3 cycles, not counting cycles with
``back_hold`` high. The wait does not add up over repeated conflicts,
even for a lane that loses in every group.

With ``out_ready`` high, and with no configuration request, table
initialization or BIST run under way, the timing of every group can be
predicted from the ports. Number the groups in the order in which they
are taken, and let group ``g`` be taken in cycle ``T(g)`` with bank load
``m(g)``.

#. ``E(g)`` is the seventh cycle after ``T(g)`` in which ``in_ready`` is
   high.
#. The group enters the request register in cycle ``L(g)``, the later of
   ``E(g)`` and ``L(g-1) + m(g-1)``. For the first group after reset,
   ``L(g)`` is ``E(g)``.
#. The group leaves the east port in cycle ``L(g) + m(g) + 4``.

Without conflicts this gives the latency of 12 cycles of section 2.2.
Consecutive groups leave at least ``m(g)`` cycles apart. When a group
is taken, at most eight groups are ahead of it in the six lane stages,
the skid and the request register, and each of them and the group
itself adds at most 3 cycles. A header therefore leaves at most
12 + 9 x 3 = 39 cycles after it was taken. Traffic in which every group
holds four requests for different rows of one bank reaches this bound.

3 Access check
==============

3.1 Requests
------------

For a request, the lookup ID is ``requester_id``. The index into the
RID table is ``requester_id - rid_base``, formed as a signed 17-bit
difference. The context address is ``context_base + pasid`` for a
header that carries a PASID and ``context_base`` otherwise. The bank is
the context address modulo ``NUM_BANKS`` and the row is the context
address divided by ``NUM_BANKS``. The checks below are made in this
order, and the first that fails blocks the header with its code.

#. Index below 0 or above 255: ``RID_RANGE``.
#. RID entry uncorrectable: ``RID_ECC``.
#. RID entry ``valid`` is 0: ``RID_INVALID``.
#. ``sv`` is 1 and ``requester_id[15:8]`` is below ``secondary_bus`` or
   above ``subordinate_bus``: ``SOURCE_BUS``.
#. ``at`` is 3: ``AT_RESERVED``.
#. ``at`` is 1 or 2 and ``tb`` is 1: ``TRANSLATED``.
#. PASID present and ``pasid_enable`` is 0: ``PASID_OFF``.
#. PASID present and ``pasid`` above ``pasid_limit``: ``PASID_LIMIT``.
#. Context address at or above ``NUM_BANKS`` x 256: ``CONTEXT_RANGE``.
#. Bank entry uncorrectable: ``CONTEXT_ECC``.
#. Bank entry ``valid`` is 0: ``CONTEXT_INVALID``.
#. Bank entry ``domain`` differs from RID entry ``domain``: ``DOMAIN``.
#. Read or atomic without ``read``, write or atomic without ``write``,
   or ``er`` with PASID present and without ``execute``: ``PERMISSION``.
#. Routing, in this order:

   * ``dest`` equals ``upstream_port``: forward.
   * ``dest`` equals ``own_port``: redirect if ``uf`` is 1, else block
     with ``LOOPBACK``.
   * ``at`` is 2 and ``dt`` is 1: forward, whatever ``ec`` and ``rr``
     say.
   * ``ec`` is 1 and bit ``dest`` of ``egress_mask`` is 1: forward.
   * ``ec`` is 1 and bit ``dest`` of ``egress_mask`` is 0: redirect if
     ``rr`` is 1, else block with ``EGRESS``.
   * ``rr`` is 1: redirect.
   * Otherwise forward.

This is the order of PCIe 6.0, section 6.12.3 and Table 6-11.

A ``dest`` above 8 is taken as a peer port that no egress mask holds.
A header forwarded to such a ``dest`` leaves with ``out_egress`` 0.

3.2 Completions
---------------

A completion is routed by its requester ID, which names its
destination, so it is looked up by ``completer_id``. Source validation,
address type, PASID and bank checks do not apply, and no bank is read.
Checks 1 to 3 of section 3.1 are made with the completer ID, and the
first that fails blocks the completion with its code. A completion
that passes them is routed as follows, in this order.

#. ``dest`` equals ``upstream_port``: forward.
#. ``dest`` equals ``own_port``: redirect if ``uf`` is 1, else block
   with ``LOOPBACK``.
#. ``cr`` is 1 and ``ro`` is 0: redirect.
#. Otherwise forward.

A completion with ``ro`` set is routed as if ``cr`` were 0, as PCIe
6.0, section 6.12.1.1, asks. When ``own_port`` equals ``upstream_port``, the first rule applies, as
it does for requests.

3.3 Other headers
-----------------

A header of class other is forwarded to ``dest`` with reason 0. Neither
table is read.

3.4 Rewrite
-----------

A request whose action is forward to ``upstream_port`` or redirect,
and which carries a PASID, is rewritten as follows. All other headers
leave exactly as they entered.

* ``pasid`` is replaced by the bank entry's ``host_pasid``.
* ``pmr`` is cleared when the bank entry's ``privileged`` is 0.

Both fields are those of the OHC-A word that the type selects
(section 2.3).

4 Tables
========

4.1 Storage and protection
--------------------------

Every table entry is stored as a 64-bit word with a (64,57) SEC-DED
code. Bit ``k`` of the stored word is position ``k`` of the code.
Position 0 is the overall parity, positions 1, 2, 4, 8, 16 and 32 are
the Hamming check bits, and the 57 data bits fill the other positions
in ascending order, data bit 0 at position 3. Check bit ``2^j`` is the
even parity of every position from 1 to 63 whose index has bit ``j``
set. The overall parity makes the whole word even.

On a read, the syndrome is the 6-bit index of the position in error.
With odd overall parity the error at the syndrome is corrected (a
syndrome of 0 names the parity bit). With even parity and a nonzero
syndrome the entry is uncorrectable. The all-zero word is a valid entry
with ``valid`` 0.

4.2 RID context entry
---------------------

Each lane holds a replica of the 256-entry RID context table. The data
bits of an entry are listed below.

=======  ==================  ============================================
Bits     Field               Meaning
=======  ==================  ============================================
0        ``valid``           entry in use
1        ``sv``              source validation
2        ``tb``              translation blocking
3        ``rr``              peer-to-peer request redirect
4        ``cr``              peer-to-peer completion redirect
5        ``uf``              upstream forwarding
6        ``ec``              egress control
7        ``dt``              direct translated peer-to-peer
8        ``pasid_enable``    PASID-tagged requests allowed
28:9     ``pasid_limit``     largest PASID allowed
40:29    ``context_base``    first context address of the requester
56:41    ``domain``          protection domain
=======  ==================  ============================================

4.3 PASID-context entry
-----------------------

The PASID-context table holds ``NUM_BANKS`` x 256 entries, spread over
``NUM_BANKS`` banks at the top (``NUM_BANKS`` is 8, or 12 in the part
of section 9). The data bits of
an entry are listed below. Bits 56:50 are stored and returned but not
interpreted.

=======  ==================  ============================================
Bits     Field               Meaning
=======  ==================  ============================================
0        ``valid``           entry in use
20:1     ``host_pasid``      PASID used upstream
21       ``read``            read permitted
22       ``write``           write permitted
23       ``execute``         execute permitted
24       ``privileged``      privileged mode permitted
33:25    ``egress_mask``     egress ports allowed, bit ``n`` for port ``n``
49:34    ``domain``          protection domain
56:50    reserved            stored only
=======  ==================  ============================================

4.4 Macro reads
---------------

A macro read is a cycle in which a macro is enabled with its write
enable low. Each macro is read only in the cases listed
below. Table initialization, configuration writes, port register and
lane status accesses, and refused requests read no macro. Every count
can be made from the top's ports.

The RID macros (macros 0 to 3, one in each lane) are read as follows.

======================================  ======================================
Event                                   Reads
======================================  ======================================
header taken in slot ``i`` of class     one read of lane ``i``'s macro, at
read, write, atomic or completion,      entry lookup ID minus ``rid_base``
with a lookup ID from ``rid_base`` to
``rid_base`` + 255
slot ``i`` of a taken group with a      none
header of class other, a lookup ID
outside that range, or no header
RID table read on the configuration     one read of each of the four macros,
link (opcode 1, target 1, index         at index bits 7:0
below 1024)
complete March C- run                   1,280 reads of each macro
======================================  ======================================

A header is read once, in the cycle in which it leaves the lane's
decode stage, however long a front hold keeps it there. A RID table
read reads all four replicas, and the response carries the replica
that index bits 9:8 select.

A request needs a bank read when it passes checks 1 to 9 of section
3.1. Completions, headers of class other and requests blocked by one of
those checks need none. The PASID-context banks (macros 4 to 11 for
banks 0 to 7, and section 9.1 for the twelve-bank part) are read as
follows.

======================================  ======================================
Event                                   Reads
======================================  ======================================
group taken                             for each bank, one read for each
                                        different context address on that
                                        bank among the group's headers that
                                        need a bank read
context table read on the               one read of bank index modulo
configuration link (opcode 1, target    ``NUM_BANKS``, at row index divided by
2, index below ``NUM_BANKS`` x 256)     ``NUM_BANKS``
complete March C- run                   1,280 reads of each macro
======================================  ======================================

A group is read once however long it is held. Under ``back_hold`` no
read is made, and reads already made are kept at the top until the
group is released.

March C- makes five passes that read all 256 words and five that write
them, so a complete run reads and writes every macro 1,280 times. The
table initialization that follows writes each macro 256 times. A run
that is aborted reads fewer words.

5 Configuration link
====================

5.1 Ports
---------

The configuration link is on the south edge. A beat moves in a cycle in
which valid and ready are both high.

=================  =========  =====  ======================================
Port               Direction  Width  Function
=================  =========  =====  ======================================
``cfg_req_valid``  in         1      request beat valid
``cfg_req_ready``  out        1      request beat taken
``cfg_req_data``   in         64     request beat
``cfg_rsp_valid``  out        1      response beat valid
``cfg_rsp_ready``  in         1      response beat taken
``cfg_rsp_data``   out        64     response beat
=================  =========  =====  ======================================

5.2 Request packets
-------------------

A request is one command beat, followed by one data beat for a write.
The command beat holds the fields below. Bits not listed are ignored.

=======  ===========  ======================================================
Bits     Field        Meaning
=======  ===========  ======================================================
63:60    ``opcode``   1 read, 2 write, 3 raw write; others are refused
59:56    ``target``   0 port registers, 1 RID table, 2 PASID-context table,
                      3 lane status
51:48    ``tag``      returned in the response
11:0     ``index``    register, entry or counter, per target (section 5.4)
=======  ===========  ======================================================

A write's data beat holds the 57 data bits in bits 56:0, and the
check bits are computed on the way in. Bits 63:57 of a write's data
beat are ignored. A raw write's data beat is the
whole 64-bit stored word, written without change, so that single and
double errors can be placed in an entry. A raw write to port
registers or lane status is handled as a write. A refused write still
takes its data beat.

5.3 Responses
-------------

Every request gets exactly one response beat, in request order. A
request is taken only when the previous response has been taken, at
the earliest in the cycle after it. ``cfg_rsp_valid`` and
``cfg_rsp_data`` are held until the response is taken.

=======  ===========  ======================================================
Bits     Field        Meaning
=======  ===========  ======================================================
63:62    ``status``   0 done, 1 corrected error, 2 uncorrectable error,
                      3 refused (unknown opcode, target or index)
61:58    ``tag``      the request's tag
57       ``write``    1 for a write or raw write
56:0     ``data``     read data, corrected where possible; 0 for writes
                      and refused requests
=======  ===========  ======================================================

A read with status 2 returns the stored data bits without correction.

A write or raw write gets its response like a read, with bit 57 set and
data 0, and with status 0 or, when refused, status 3. This holds for
every target. Nothing else on the link produces a response. A
maintenance slot produces nothing on the east port.

Let ``c`` be the cycle in which the request's last beat is taken, the
command beat of a read or the data beat of a write. While
``cfg_rsp_ready`` and ``out_ready`` are high and no reset, table
initialization or BIST run is under way, ``cfg_rsp_valid`` is high by
cycle ``c + 46``, and by cycle ``c + 15`` when no header is in flight.
A context table read behind headers in which every group reads four
rows of one bank reaches 46 cycles. While ``out_ready`` is low, a
``PORT_CFG`` write and every table or status access can wait as long
as the headers taken before them.

A slot without a header (a bit of ``in_valid`` low in a taken group)
produces no response anywhere. It leaves the east port with its group
with ``out_valid`` low for that slot and its ``out_slot``,
``out_action``, ``out_egress`` and ``out_reason`` fields 0. It is not
counted by the lane status and reads no macro. A group with no valid
slot is not taken (section 2.1). At the lane's ports a write produces
no response either (section 8.2).

5.4 Targets
-----------

The table below gives the index of each target.

========================  ==============================================
Target                    Index
========================  ==============================================
0 port registers          0 ``PORT_CFG``, 1 ``PORT_ID`` (read only)
1 RID table               bits 7:0 entry; bits 9:8 the replica read;
                          a write goes to all four replicas
2 PASID-context table     bits 10:0 context address (section 9 for
                          the twelve-bank part)
3 lane status             bits 3:2 lane, bits 1:0 counter (section 5.6)
========================  ==============================================

An index outside these ranges is refused with status 3 and no access.
A write to ``PORT_ID`` is refused in the same way.

5.5 Port registers
------------------

The port registers are reset to 0. ``PORT_CFG`` holds the fields below.

=======  ====================  ==============================================
Bits     Field                 Meaning
=======  ====================  ==============================================
15:0     ``rid_base``          requester ID of RID table entry 0
23:16    ``secondary_bus``     lowest bus number below the port
31:24    ``subordinate_bus``   highest bus number below the port
35:32    ``own_port``          this port's number, 0 to 8
39:36    ``upstream_port``     the switch's upstream port number, 0 to 8
=======  ====================  ==============================================

A read of ``PORT_CFG`` returns 0 in bits 56:40. ``PORT_ID`` reads
``NUM_BANKS`` in bits 3:0 and 0xAC5 in bits 19:8.

5.6 Lane status
---------------

Each lane counts the headers that it has sent with each action, and
captures the first header it blocked after the last clear. Counters
are 32 bits wide and stop at their largest value (0xFFFFFFFF). A core
reset clears them. The counters are listed below.

=======  ======================================================
Counter  Content
=======  ======================================================
0        headers forwarded
1        headers redirected
2        headers blocked
3        first blocked header: bit 31 captured, bits 19:16 reason,
         bits 15:0 lookup ID
=======  ======================================================

Completions count like requests. A completion blocked by checks 1 to 3
or with ``LOOPBACK`` counts in counter 2. When it is the first header
blocked after the last clear, counter 3 captures it with its reason and
with ``completer_id`` as the lookup ID.

A read returns the counter in bits 31:0 of the response data, and bits
56:32 are 0. A write or raw write acts on the counter that index bits
1:0 select, as given below. Its value is bits 31:0 of the write's data
beat for both opcodes, and bits 63:32 of the beat are ignored.

===============  ==============================================
Index bits 1:0   Write
===============  ==============================================
0                loads counter 0 with the value
1                loads counter 1 with the value
2                loads counter 2 with the value
3                clears counters 0 to 3, so that the next
                 blocked header is captured again
===============  ==============================================

A load leaves the other counters and the captured header unchanged. A
loaded counter counts on from the loaded value and stops at
0xFFFFFFFF. Section 5.8 gives the headers that a read counts and those
that a load or clear acts after.

5.7 Ordering of configuration and headers
-----------------------------------------

Every configuration access travels as a maintenance slot, a group with
no header that the top inserts at the ingress by holding ``in_ready``
low for one cycle. The slot passes the RID tables at stage 3 and the
banks at stage 8, so it never meets a header's lookup on a macro.
Seen from the ports, the rules are these.

* A header taken before the first beat of a write sees the old entry.
* A header taken after the write's response has been delivered sees the
  new entry.
* For a header taken in between, the order is free: it sees either the
  old or the new entry, never a mixture.
* Reads follow the same rule against earlier writes on the link: a
  read returns the value of every earlier write.

A write of ``PORT_CFG`` is not carried by a maintenance slot. The top
holds ``in_ready`` low until every header taken before the write has
left the east port, then writes the register, so every header sees one
consistent set of port register values: the old set if it was taken
before the command beat, the new set if taken after the response.

Status reads, loads and clears are ordered against the headers on the
east port as given in section 5.8.

5.8 Timing of status accesses
-----------------------------

A status access acts on the counters in a cycle that is found from the
ports as follows. The rule holds while no core reset, table
initialization or BIST run is under way or requested.

#. ``c`` is the cycle in which the request's last beat is taken, the
   command beat of a read or the data beat of a write.
#. ``p`` is the first cycle from ``c + 5`` on in which ``in_ready`` is
   high. The request's maintenance slot enters the lanes in cycle
   ``p - 1``.
#. ``b`` is the second cycle after ``p`` in which ``in_ready`` is high.

A header is counted in the cycle in which it leaves the east port
(``out_valid`` and ``out_ready`` high). A read returns the counter with
every header that left up to cycle ``b - 2`` and none that left later.
A load or clear takes effect at the end of cycle ``b``. Headers that
left up to cycle ``b`` are overwritten by it, and those that leave from
cycle ``b + 1`` on count from the new value. A clear re-arms the
capture of counter 3 at the same point.

Without holds, ``p`` is ``c + 5`` and ``b`` is ``c + 7``. Bank
conflicts and back-pressure on the east port move both, because a front
hold in one cycle keeps ``in_ready`` low in the next.

A read made after the response to a load therefore returns the loaded
value plus the headers of that action that left from cycle ``b + 1`` of
the load up to cycle ``b - 2`` of the read, and at most 0xFFFFFFFF.
When no such header left, it returns exactly the loaded value. A read
after a clear returns 0 in the same case.

6 Places where requests meet
============================

The table below gives the outcome wherever two requests can meet on
one address or resource.

=========================================  ==================================
Case                                       Outcome
=========================================  ==================================
Two lanes of one group, same bank, rows    the group takes one more cycle
differ                                     per extra row. The order of the
                                           reads is free at the ports, and
                                           the wait is bounded as in
                                           section 2.6
Two lanes of one group, same bank and row  one read serves both, no delay
A status access and headers on the east    counted or overwritten as in
port                                       section 5.8
A maintenance slot and a header            ordered as section 5.7
A configuration read and write of one      served in request order
entry
BIST and traffic                           BIST waits until every taken
                                           group and maintenance slot has
                                           passed its table reads, and until
                                           every configuration request whose
                                           command beat was taken has been
                                           carried out with its table access
                                           and answered. A read returns the
                                           entry as it was before the run.
                                           Headers already in the back
                                           stages leave normally.
                                           ``in_ready`` stays low during BIST
                                           and the table initialization that
                                           follows it, and ``cfg_req_ready``
                                           too once no write waits for its
                                           data beat (section 7.3)
Two writes to one RID entry                the later write wins in all four
                                           replicas
=========================================  ==================================

7 Test access
=============

7.1 Ports
---------

=============  =========  =====  ==========================================
Port           Direction  Width  Function
=============  =========  =====  ==========================================
``tap_tms``    in         1      IEEE 1149.1 TMS, sampled on rising ``tck``
``tap_tdi``    in         1      IEEE 1149.1 TDI, sampled on rising ``tck``
``tap_tdo``    out        1      IEEE 1149.1 TDO, changes on falling
                                 ``tck``; 0 outside Shift-IR and Shift-DR
``scan_in``    in         16     scan chain inputs
``scan_out``   out        16     scan chain outputs
``scan_en``    in         1      scan shift enable; also opens every
                                 clock gate
``scan_mode``  in         1      test mode: the core reset comes from
                                 ``rst_n`` directly, bypassing the
                                 synchronizer and the reset pipeline
=============  =========  =====  ==========================================

In functional use ``scan_en`` and ``scan_mode`` are 0 and ``scan_in``
is ignored. ``scan_out`` is 0 in the RTL and carries the chains after
scan insertion. Outside shift mode, ``scan_out`` of a netlist carries
the last cell of each chain and is not defined by this interface.

7.2 TAP instructions
--------------------

The instruction register is 4 bits wide and captures ``0b0001`` in
Capture-IR. The instructions are given below. Every code not listed
selects BYPASS.

=====  =================  =======  ===========================================
Code   Instruction        DR bits  Data register
=====  =================  =======  ===========================================
0x1    ``IDCODE``         32       0x3AC50001 (read only)
0x8    ``MBIST_CTRL``     1        run bit; a rise starts March C-, a fall
                                   aborts it
0x9    ``MBIST_STATUS``   110      results (read only, section 7.3)
0xF    ``BYPASS``         1        bypass
=====  =================  =======  ===========================================

Data registers shift least significant bit first. ``MBIST_CTRL``
captures the run bit in Capture-DR and takes the shifted value on the
falling edge of ``tck`` in Update-DR, and the instruction register
likewise takes the shifted instruction on the falling edge in
Update-IR, as IEEE 1149.1 asks. ``tck`` may be stopped low right after
that edge. ``trst_n`` selects ``IDCODE``. The twelve-bank part has its
own IDCODE and a longer ``MBIST_STATUS`` (section 9).

7.3 Memory BIST
---------------

A rise of the run bit, seen by the core after its own reset has ended
and after ``table_init`` has finished, starts March C- on every macro
in parallel, once every header and maintenance slot taken has
passed its table reads. The run takes 2,560 cycles plus its latency.
``table_init`` then writes every entry to zero again, after which
``in_ready`` and ``cfg_req_ready`` rise. A fall of the run bit aborts
the march. A fall before the march has begun also ends in
``table_init``, so the tables read zero after every run. Table
contents are lost, while ``PORT_CFG`` and the lane status counters
keep their values through a run.

The ports follow the run bit as listed below. The delays are counted
in rising edges of ``clk`` after the ``tck`` edge that changes the run
bit, the first rising edge after it being edge 1. The run bit reaches
``clk`` through a two-stage synchronizer, so each delay can be one
edge longer.

=========================================  ================================  =====
Event                                      Ports                             Edge
=========================================  ================================  =====
run bit set, on the falling edge of        ``in_ready`` low, and             4
``tck`` in Update-DR                       ``cfg_req_ready`` unless a write
                                           waits for its data beat
the same run, with no header or            both high again                   2,830
configuration request in flight
run bit cleared during the march, on the   both high again                   268
falling edge of ``tck`` in Update-DR, by
``trst_n`` or on the rising edge of
``tck`` that enters Test-Logic-Reset
=========================================  ================================  =====

Headers and configuration requests taken before the ports fall hold
back the march. With ``out_ready`` high, and the data beat of a
pending write offered as soon as ``cfg_req_ready`` allows, they delay
the return of the ports by at most 42 edges, to edge 2,872. Headers in
which every group reads four rows of one bank, with a context table
read taken in the last cycle before the ports fall, reach this bound.
While ``out_ready`` is low, headers that still need a bank read wait,
and the march waits with them.

A rise of the run bit that the core sees while ``table_init`` is still
running is ignored, and the run bit must be cleared and set again.
This can happen to a rise made as late as three ``clk`` cycles before
``in_ready`` rises.

The macros are numbered as follows: 0 to 3 are the RID tables of lanes
0 to 3, and 4 to 11 are banks 0 to 7. ``MBIST_STATUS`` holds the fields
below. They read 0 while the core is in reset and while a run is in
progress, except ``busy``.

========  ===========  ====================================================
Bits      Field        Meaning
========  ===========  ====================================================
0         ``done``     the last run completed
1         ``busy``     a run is in progress
13:2      ``fail``     bit ``2+n``: macro ``n`` failed
109:14    ``address``  bits ``14+8*n+7:14+8*n``: first failing address of
                       macro ``n``
========  ===========  ====================================================

The address field of a macro that passed reads 0. The numbering and
the status layout of the twelve-bank part are given in sections 9.1
and 9.2.

8 Lane partition ports
======================

8.1 Ports
---------

``acs_lane`` is hardened once and placed four times. Its ports are
given below. Every input but the holds and ``hdr_out_ready`` is
registered at the lane's edge, and every output comes from a register.

=======================  =========  =====  ======================================
Port                     Direction  Width  Function
=======================  =========  =====  ======================================
``clk``                  in         1      core clock
``rst_n``                in         1      synchronized core reset, active low
``hdr_in_valid``         in         1      header valid, from ``in_valid[i]``
``hdr_in_slot``          in         256    header, from ``in_slot``
``hdr_out_valid``        out        1      port register valid
``hdr_out_slot``         out        256    port register header
``hdr_out_action``       out        2      action
``hdr_out_egress``       out        9      egress mask
``hdr_out_reason``       out        4      reason code
``hdr_out_ready``        in         1      load enable of the port register
``bank_req_valid``       out        1      the lane's slot of a group holds a
                                           header
``bank_req_read``        out        1      the header needs a bank read
``bank_req_addr``        out        11     ``{row, bank}``, which is the
                                           context address (12 bits in
                                           the part of section 9)
``bank_req_maint``       out        1      the group is a maintenance slot
``bank_rsp_valid``       in         1      the header's group is released
``bank_rsp_data``        in         64     stored bank word
``front_hold``           in         1      stages 1 to 6 hold
``back_hold``            in         1      stages 9 to 11 hold
``maint_valid``          in         1      maintenance slot enters stage 1
``maint_op``             in         2      1 read, 2 write, 3 raw write
``maint_target``         in         2      1 RID table, 3 lane status
``maint_index``          in         8      entry, or counter in bits 1:0
``maint_data``           in         64     write data
``maint_rsp_valid``      out        1      RID or status read data valid
``maint_rsp_data``       out        64     read data, corrected
``maint_rsp_status``     out        2      0 done, 1 corrected, 2 uncorrectable
``bist_en``              in         1      BIST owns the RID table
``bist_we``              in         1      BIST write
``bist_addr``            in         8      BIST address
``bist_data``            in         1      BIST background, copied to all bits
``bist_fail``            out        1      the read that the top drove three
                                           cycles earlier mismatched
``cfg_rid_base``         in         16     ``PORT_CFG`` field ``rid_base``
``cfg_secondary_bus``    in         8      ``PORT_CFG`` field ``secondary_bus``
``cfg_subordinate_bus``  in         8      ``PORT_CFG`` field
                                           ``subordinate_bus``
``cfg_own_port``         in         4      ``PORT_CFG`` field ``own_port``
``cfg_upstream_port``    in         4      ``PORT_CFG`` field ``upstream_port``
``scan_in``              in         4      scan chain inputs
``scan_out``             out        4      scan chain outputs
``scan_en``              in         1      scan shift enable
``scan_mode``            in         1      test mode, not read (the reset
                                           bypass is at the top)
=======================  =========  =====  ======================================

The holds are registers at the top. ``front_hold`` is high in a cycle
when the skid in front of the top's request register holds a group,
and the lane then neither launches a bank request nor moves stages 1 to
6. The lane's bank request register is sampled by the top in every
cycle in which ``front_hold`` is low. ``back_hold`` is high in a cycle
after a valid group on the east port was refused, and the lane then
keeps stages 9 to 11. ``hdr_out_ready`` is ``out_ready`` or an empty
east port, the same for all four lanes, and enables the port register
directly. ``bank_rsp_valid`` loads ``bank_rsp_data`` into the response
register at stage 9 as the bank entry of the oldest header still
waiting for one. The header's slot stays in the lane's payload queue
until the header enters stage 11, the decision stage, which reads it
there. Where the slot waits is not visible at the lane's ports, and
the timing of ``bank_rsp_valid`` and of the east port is that of
release 2.0.

``maint_data`` is the 64-bit word to store, with its check bits made at
the top for a write and as sent for a raw write. ``maint_rsp_data``
holds the 57 data bits in bits 56:0, and bits 63:57 are 0. A lane acts
on a maintenance slot only when ``maint_target`` is 1 or 3, so the top
sends target 0 to the lanes that must ignore a status access or a
context access. The ``cfg_*`` inputs change only while no header is in
the pipeline (section 5.7). The lane registers ``rst_n`` once more at
its edge, so the lanes leave reset one cycle after the top's own
registers, which is not visible at the ports.

8.2 Maintenance slots at the lane
---------------------------------

A maintenance slot enters the lane in a cycle with ``maint_valid`` high
and ``hdr_in_valid`` low, and moves through stages 1 to 6 with the
front hold like a header. The lane acts on it as listed below, in the
cycle in which the slot leaves stage 2.

========================  ==========================================  ===================
``maint_target``,         Action                                      Response
``maint_op``
========================  ==========================================  ===================
1, read                   reads the RID macro at ``maint_index``      ``maint_rsp_valid``
1, write or raw write     writes ``maint_data`` to the RID macro at   none
                          ``maint_index``
3, read                   samples the counter that ``maint_index``    ``maint_rsp_valid``,
                          bits 1:0 select                             status 0
3, write                  loads counter 0, 1 or 2 with data bits      none
                          31:0 of the code word in ``maint_data``,
                          or clears all four when ``maint_index``
                          bits 1:0 are 3
3, raw write              as a write, with ``maint_data`` bits 31:0   none
                          as the value
0 or 2, any               none                                        none
========================  ==========================================  ===================

``maint_rsp_valid`` is high for one cycle, the cycle after the slot
leaves stage 4. ``maint_rsp_data`` and ``maint_rsp_status`` are valid
only in that cycle. No other slot and no header raises it.

A lane whose ``hdr_in_valid`` is low in a group launches no bank
request (``bank_req_valid`` low), gets no ``bank_rsp_valid`` when the
group is released, and holds ``hdr_out_valid`` low with every field 0
in its port register when the group leaves.

The lane counts a header at the end of a cycle in which
``hdr_out_valid`` and ``hdr_out_ready`` are both high. Let ``t`` be the
cycle in which a status slot leaves stage 2, the first cycle without
``front_hold`` after it entered that stage. A read samples the
counters with the headers counted up to cycle ``t - 1``. A load or
clear takes effect at the end of cycle ``t + 1``, and a header counted
in cycle ``t + 1`` is overwritten. Seen from the top's ports, ``t + 1``
is cycle ``b`` of section 5.8. A read that leaves stage 2 in cycle
``t + 1``, directly behind a write, sees a clear but not a load. The
top keeps maintenance slots at least two stages apart, so it never
sends that case.

9 Twelve-bank part
==================

The twelve-bank part has the ports, formats, checks, ordering rules
and timing of sections 1 to 8 with ``NUM_BANKS`` at 12. Latency without
conflicts stays 12 cycles, and the bound of 39 cycles of section 2.6
holds as stated. The values that differ from the eight-bank part are
listed below.

=====================================  ==================  ==================  =========
Item                                   Eight-bank part     Twelve-bank part    Section
=====================================  ==================  ==================  =========
``NUM_BANKS``, ``PORT_ID`` bits 3:0    8                   12                  5.5
context addresses                      0 to 2,047          0 to 3,071          3.1, 4.3
bank                                   address mod 8       address mod 12      3.1
row                                    address / 8         address / 12        3.1
``CONTEXT_RANGE``                      2,048 or more       3,072 or more       3.1
context index (target 2)               bits 10:0, below    bits 11:0, below    5.4
                                       2,048               3,072
macros                                 12                  16                  4.4, 7.3
``IDCODE``                             0x3AC50001          0x0AC5C001          7.2
``MBIST_STATUS`` bits                  110                 146                 7.3
lane ``bank_req_addr`` bits            11                  12                  8.1
=====================================  ==================  ==================  =========

The part's IDCODE holds version 0 in bits 31:28 and part number 0xAC5C
in bits 27:12, where every eight-bank part holds 0xAC50, so a tester
tells the two parts apart. A configuration read of ``PORT_ID`` returns
0xAC5 in bits 19:8 and 12 in bits 3:0. A context table read on the
link reads bank index modulo 12 at row index divided by 12, and an
index of 3,072 or more is refused with status 3.

9.1 Macro numbering
-------------------

The 16 macros of the part are numbered as follows.

=======  ==============================  =========================================
Macro    Table                           Instance
=======  ==============================  =========================================
0 to 3   RID tables of lanes 0 to 3      ``u_laneN/u_rid_table.u_table.u_macro``
4 to 15  PASID-context banks 0 to 11     ``gen_bank[N].u_bank.u_ram.u_macro``,
                                         ``N`` from 0 to 11
=======  ==============================  =========================================

9.2 BIST status
---------------

``MBIST_STATUS`` of the part holds the fields below, with the rules of
section 7.3.

========  ===========  ====================================================
Bits      Field        Meaning
========  ===========  ====================================================
0         ``done``     the last run completed
1         ``busy``     a run is in progress
17:2      ``fail``     bit ``2+n``: macro ``n`` failed
145:18    ``address``  bits ``18+8*n+7:18+8*n``: first failing address of
                       macro ``n``
========  ===========  ====================================================

9.3 Bank request at the lane
----------------------------

The lane's ``bank_req_addr`` is 12 bits wide in the part. Bits 3:0
carry the bank (0 to 11) and bits 11:4 the row (0 to 255). In the
eight-bank part bits 2:0 carry the bank and bits 10:3 the row, which
together are the context address.
