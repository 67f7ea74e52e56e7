.. ------------------------------------------------------------------
.. verification.rst   Bench runs, mutant survivors and known gaps
.. ------------------------------------------------------------------

==================================
Fornacite-ACS verification summary
==================================

The top-level testbench (``tb/acs_tb.sv``) drives ``acs_top`` at its
ports and checks every output against the reference model
(``model/acs_model.sv``). The lane is tested where it stands, as
``dut.u_lane0`` to ``dut.u_lane3``. The bench and the model follow the
interface specification, not the RTL.

The model and the top-level bench follow the interface specification
as it stands: the header classes, the place of OHC-A, translation
blocking, Relaxed Ordering and peer routing of PCIe 6.0 (sections 2.3
to 3.4), and the TAP's update on the falling edge of ``tck``
(section 7.2). In those points alone the RTL and the bench differ from
release 2.1, whose function was that of release 1.2 with changes seen
at no port. The decoder is proved equal to release 1.2's (section 3.5).
Release 1.2 kept its changes as a patch applied to a copy of release
1.0's sources, and its bench results below come from that copy. The
sign-off limits are the only locked files, so the top-level bench,
its package, the model, the SRAM model and the cell models
(``tb/acs_tb.sv``, ``tb/acs_tb_pkg.sv``, ``tb/acs_fault_pkg.sv``,
``tb/fakeram_256x64.sv``, ``tb/cells/`` and ``model/acs_model.sv``)
are the project's, as the lane bench (section 1.3) is. Open items of
both levels and both grades are listed in ``tb/pending``.

The bench, the model and the extra benches now also serve the
twelve-bank part of the specification, section 14. The part is chosen
at build as for the RTL, and with no part named they build the
eight-bank part, whose runs give release 2.1's logs line for line but
one added figure. Section 6 gives the changes and the part's results.

The RTL, model and bench are the same at both grades, so CI judges
function once, with sign-off's ``lock``, ``design``, ``bench``,
``coverage`` and ``mutants`` checks on the 1.25 GHz configurations of
both levels (``signoff/acs_lane_1250.toml`` and
``signoff/acs_top_1250.toml``). It runs the same checks on the
twelve-bank configurations (``signoff/acs_lane_b12.toml`` and
``signoff/acs_top_b12.toml``).

1 Runs
======

The bench has the twelve runs below. All pass on the tree's RTL with
``bash tests/run_bench.sh`` (12 passed, 0 failed, about 9 s of
simulation). ``BENCH_BUILD`` moves the build and the logs
to another folder. In the whole sign-off runs of release 2.0 (section
3), the ``bench`` and ``gatesim`` checks of both 1.25 GHz
configurations passed on the RTL and on the netlists. Release 2.1 has
no sign-off run yet, so the bench has no result on its netlists.

=================  ===========================================================
Run                Content
=================  ===========================================================
``workload``       10,000 groups of uniform traffic, prints
                   ``FIGURE headers_per_cycle`` (2.447)
``latency``        no conflicts and no back-pressure, prints
                   ``FIGURE latency_cycles`` (12)
``conflicts``      two-, three- and four-way bank conflicts and shared rows,
                   40 groups of four rows of one bank, which must reach the
                   bound of 39 cycles, and groups in which the same lanes
                   meet on one bank again and again
``backpressure``   ``out_ready`` windows at every offset, single-cycle pulses,
                   a receiver that waits for ``out_valid``
``config``         counters loaded near 0xFFFFFFFF and counted past it, reads
                   right after loads and clears, 64 RID or status reads held
                   in the arbiter by back-pressure and followed at once by a
                   context write or read, table and port register accesses
                   at every offset from a held lookup, status accesses under
                   traffic
``checks``         the directed headers of section 1.6, every reason code and
                   routing outcome, range edges, completions outside the
                   table, and from release 1.2 the directed completions of
                   section 1.4
``ecc``            single and double errors in both tables
``resets``         each reset alone in mid-traffic, reset with a refused group
``reset_timing``   minimum reset lengths, alone and together, at each cycle of
                   the clock crossings
``tap``            TAP reset with ``tck`` stopped, IDCODE (0x3AC50001),
                   BYPASS, IR capture, and a BIST run started and aborted
                   with ``tck`` stopped in Update-DR (section 1.6)
``bist``           March C- on all 12 macros, BIST with headers in flight,
                   abort by five TMS ones
``bist_fault``     one SRAM model made to fail, reported by macro and address
=================  ===========================================================

1.1 Checks in every run
-----------------------

Every run also makes the checks below against the reference model. The
rules are those of the Fornacite-ACS interface specification, in the
sections given.

=================  ===========================================================
Check              Rule
=================  ===========================================================
headers            action, egress, reason and slot of every header, in group
                   order and without loss. A slot without a header leaves
                   with ``out_valid`` low and every field 0 (sections 2 and
                   5.3).
responses          every response beat. A write gets bit 57 and data 0, a
                   write to ``PORT_ID`` is refused with status 3, and no beat
                   comes without a request (section 5.3).
lane status        a status read returns exactly the counter of sections 5.6
                   and 5.8. The bench finds the cycles ``c``, ``p`` and ``b``
                   of each access from ``in_ready``.
macro reads        the reads of each of the 12 macros against section 4.4, at
                   the end of every run, after each held read case in
                   ``config`` and after each BIST run in ``bist``.
group timing       the exit in cycle ``L(g) + m(g) + 4`` and within 39 cycles
                   (section 2.6), for every group that is taken and leaves
                   while ``out_ready`` is high and no configuration request
                   is under way. It is not judged in ``bist``,
                   ``bist_fault`` and ``reset_timing``.
=================  ===========================================================

1.2 Macro read counts
---------------------

The SRAM model (``tb/fakeram_256x64.sv``), which sign-off also uses for
the macros, counts every cycle in which its macro is enabled with the
write enable low. It adds the count to a variable of the bench package
``acs_fault_pkg`` and names no module of the bench. Each model takes
its macro number from its own hierarchical name: ``u_lane0`` to
``u_lane3`` give macros 0 to 3, and the number beside ``bank`` in one
path element gives macro 4 plus that bank. The same rule reads the
escaped names of the netlists (``\gen_bank[5].u_bank.u_ram.u_macro``).
A run fails when the 12 numbers (16 in the twelve-bank part) are not
each found exactly once.

The bench clears the counts in every cycle in which the core is in
reset, so reads made from a random or all-ones start state are not
counted. Counts are compared only when nothing is in flight. A group
taken in the ordering window of a RID or ``PORT_CFG`` write may see
either table, so its reads count as a range. A complete March C- run
adds 1,280 reads to every macro, and an aborted run adds the same
smaller number to all 12.

1.3 Lane bench
--------------

The lane's own bench (``tb/lane_tb.sv``) drives ``acs_lane`` at its
ports, with a small model of the top written from the interface
specification (sections 2.6 and 8.1) in place of the banks,
crossbars and holds. It stays in release 2.0 as an extra bench of both
lane configurations (``signoff/acs_lane_1250.toml`` and
``signoff/acs_lane.toml``), so sign-off counts it for coverage and
mutants, though not at a release, and does not run it in ``bench`` or
``gatesim``. Its four runs are listed below. On release 1.1's lane,
all passed on the RTL for seeds 1 to 100, and on the synthesized and
routed netlists from three random starts and from all ones, run by
hand.

==============  ==============================================================
Run             Content
==============  ==============================================================
``traffic``     every header type code and class, OHC-A in word 3 or 4,
                Relaxed Ordering at random, every action, egress mask and
                reason code, the PASID and privilege rewrite, single and
                double errors in both tables, bank request timing, RID reads,
                two ``PORT_CFG`` settings (sections 2.3 to 2.5, 3, 4, 5.5,
                8.1 and 8.2). Release 1.2 adds 42 directed completions at
                three port settings, with all four status counters checked
                (sections 3.2 and 5.6)
``status``      counter reads, loads, clears and saturation, the sampling
                rule of reads and loads inside a dense header stream, and no
                response to a status write (sections 5.6, 5.8 and 8.2)
``holds``       random conflicts and back-pressure, order and content of
                every header, exit four cycles after release, status timing
                under front holds, RID writes in mid-traffic (sections 2.1,
                2.6, 5.7 and 8.2)
``reset``       outputs idle in reset, slots offered in reset and in the
                first cycle after it dropped, an access in the next cycle,
                BIST result timing, three resets in mid-traffic (sections
                1.2 and 8.1)
==============  ==============================================================

The bench found release 1.1's lane on its specification. With it, the
lane's mutant check caught 28 of 30 and 20 of 20 outside the release
bars. The two survivors over all modules are those of section 2. For
the lane bench of release 1.2, which is the one in the tree, no seed
sweep and no netlist run is recorded. On release 2.1's lane RTL its
four runs pass with the default seed at 800 ps, and no other seed has
been run.

1.4 Release 1.2 cases
---------------------

Release 1.2 added 132 directed completions to each ``checks`` run, and
the bench keeps them. Each takes one of the four completion types at
random, and half of them have Relaxed Ordering set. They are judged by
the model, which follows the completion rule of the interface
specification, section 3.2, and the bench holds each to the outcome of
that rule as well. They cover the cases below.

=====================================  =====================================
Case                                   Settings
=====================================  =====================================
``uf`` and ``cr``                      all four settings, 00, 01, 10 and 11
Relaxed Ordering                       set in half of them, which forwards
                                       a completion to a peer port under
                                       ``cr``
``dest``                               ``own_port``, ``upstream_port`` and
                                       neither of them
``own_port`` equal to                  the ``upstream_port`` rule applies
``upstream_port``                      first
status counters                        counters 2 and 3, with the capture of
                                       a completion blocked with
                                       ``LOOPBACK``
RID checks                             a completion that fails checks 1 to 3
                                       is blocked by them first
=====================================  =====================================

The ``tap`` run read the IDCODE 0x1AC50001 in release 1.2 and
0x2AC50001 in release 2.0, and reads 0x3AC50001 in release 2.1. The
lane bench's own completion cases are part of its ``traffic`` run
(section 1.3).

1.5 Second top-level bench
--------------------------

Release 2.1 gates most of the BIST controller's registers. A second
bench, ``tb/top_bist_twice_tb.sv``, drives ``acs_top`` at its ports
with the top-level bench's package and reference model, and makes two
complete BIST runs in a row, each followed by configuration accesses
and traffic. It is built as the top-level bench is, with
``top_bist_twice_tb`` as the top module, and takes the same
``+test`` and ``+period_ns`` plusargs. Both top configurations
declare it as an extra bench, so sign-off counts it for coverage and
mutants, though not at a release, and does not run it in ``bench`` or
``gatesim``. Its two runs are listed below.

=================  ===========================================================
Run                Content
=================  ===========================================================
``twice``          two BIST runs on quiet ports, each followed by table and
                   port register accesses, then traffic on new tables, and a
                   core reset after which ``MBIST_STATUS`` must read 0
``twice_waiting``  two BIST runs requested under traffic with back-pressure,
                   with a group and a table read kept waiting through each
                   run and the zero fill after it, then traffic on new
                   tables
=================  ===========================================================

Each run reads the IDCODE first and checks every header and response
against the model. Both runs need the ports to return after the first
BIST run, which a register of the BIST controller stopped in ``IDLE``
would prevent by leaving ``busy`` high, and ``in_ready`` and
``cfg_req_ready`` low (design review, row P3). On the tree's RTL
both runs pass at 888.8 ps and at 800 ps. At 888.8 ps ``twice`` took
380 groups and answered 260 configuration requests, and
``twice_waiting`` took 5,061 groups and answered 519. No seed but the
default and no netlist run is recorded.

1.6 Flit-mode headers and the TAP update edge
----------------------------------------------

Random headers of every bench draw every type code of the interface
specification, section 2.4, together with 00h and other codes of class
other, and set Relaxed Ordering at random. ``build_header`` places
OHC-A in word 3 or word 4 by bit 5 of the type, and the model reads
and rewrites the same word. The ``checks`` run starts with 25 directed
headers, listed below, whose outcome the interface specification gives
directly (sections 2.3, 2.4, 3.1, 3.2 and 3.4). The bench holds each to
that outcome on the east port beside the model, and a failure names
the case. The RID entries lie at 0x6200, with port 3 as ``own_port``
and port 0 upstream. Context entries 1, 2 and 3 grant read only, write
only, and read and write, and entry 5 is not privileged.

====================================================  ===============================
Case                                                  Expected
====================================================  ===============================
MRd (03h) from below the RID base                     block, ``RID_RANGE``
MRd (03h), DMWr (5Bh), Swap (4Dh) and CAS (4Eh)       block, ``PERMISSION``
without the permission that their class needs
MRd (20h), DMWr (7Bh), Swap (6Dh) and CAS (6Eh)       forward, PASID rewritten in
to upstream with a PASID                              word 4
MWr (40h) with PASID 5 in word 3                      forward, PASID rewritten and
                                                      ``pmr`` cleared in word 3
MWr (40h) with OHC-A in word 3 without a PASID,       forward unchanged
and bit 22 set in word 4
MWr (60h and 40h) with AT 1 under ``tb``              block, ``TRANSLATED``
MWr (60h) with AT 2 to a refused peer, ``ec`` and     forward to the peer
``dt``
MWr (60h) and MRd (20h, with a PASID) to a refused    redirect, the PASID rewritten
peer, ``ec`` and ``rr``
MWr (60h) to an allowed peer, ``ec`` and ``rr``       forward to the peer
Cpl (0Ah) and CplD (4Ah) to a peer with Relaxed       forward to the peer
Ordering, under ``cr``
CplLk (0Bh) and CplDLk (4Bh) to a peer without        redirect
Relaxed Ordering, under ``cr``
CplLk and CplDLk to ``own_port`` without ``uf``,      block, ``LOOPBACK``, and
one in each lane                                      counter 3 holds the completer
                                                      ID
====================================================  ===============================

The ``tap`` run ends with a BIST run started and aborted with ``tck``
stopped. With ``in_ready`` and ``cfg_req_ready`` high, ``MBIST_CTRL``
is loaded, a 1 is shifted in, and ``tck`` is stopped low right after
its falling edge in Update-DR. Both ready outputs must fall at the
``clk`` edge that the interface specification, section 7.3, gives for
a set run bit, or one edge later, and stay low while ``tck`` stays
stopped for 600 cycles. A 0 written the same way during the march must
bring both back at the edge given there for a clear, or one edge
later. The run prints the four edges in a ``NOTE`` line. On the tree's
RTL both outputs fall at edge 4 and rise at edge 268, at 888.8 ps and
in the twelve-bank part at 800 ps.

Every directed header, the four reads of counter 3 and the TAP case
fail on the RTL of commit cd8fd00, which classes only 01h, 21h, 40h,
60h, 4Ch, 6Ch, 0Ah and 4Ah, reads OHC-A in word 4 and loads the run
bit on the rising edge that leaves Update-DR. All of them pass on the
tree's RTL in both parts.

2 Mutant survivors
==================

On release 1.0 the sign-off mutant check passed its bars on both
levels at the default draw, also at the release bars, which count the
design's own bench alone (runs S13, S14, S17 and S18 of the run
records). Its results are given below.

==========  ====================  ====================  =========
Level       All modules           Control logic         Set aside
            (26 of 30 needed)     (14 of 20 needed)
==========  ====================  ====================  =========
acs_top     29 of 30              20 of 20              1
acs_lane    28 of 30, and 1       19 of 20              1
            proved equivalent
==========  ====================  ====================  =========

Each survivor was traced through the RTL against the interface
specification. The four below change nothing that the specification
defines at the top's ports, and all twelve runs pass with each of them,
as the mutant check itself shows. The check set aside two more by its
own rule and drew others in their place: the state compare at
``cfg_decoder.sv:335`` in the logic of the beat counter, and the test
enable of a clock gate in the lane.

================================  ============================================
Mutant                            Why no test catches it
================================  ============================================
``bank_arbiter.sv:160``,          starts the round-robin order at another
bit 1 of the round-robin pointer  lane. Section 2.6 fixes the pointer but
                                  states that the order is not visible at the
                                  ports. A group is released whole, so its
                                  exit cycle and its reads do not change, and
                                  ``conflicts`` judges the exit of every group
``lane_payload.sv:79``, reset     loads an entry of the payload queue during
term of an entry's gate enable    reset. The entries have no reset and are
                                  read only after a push has written them
``lane_rid_table.sv:128``,        marks a slot without a lookup as read in the
``out_maint`` stuck at 1 in       read tracking. The macro enable does not
``table_read``                    change, so the reads do not either. The
                                  spare entry takes a word that only that
                                  slot carries, and nothing uses it
``lane_decode.sv:90``, read       makes a status write also sample the
opcode compare of a status        counter and raise ``maint_rsp_valid``.
command stuck at 1 (control       Section 8.2 forbids that response at the
logic)                            lane's ports, but the top ignores a lane's
                                  answer to a write, and the response on the
                                  link (section 5.3) does not change. The
                                  bench sees only the top's ports
================================  ============================================

The line numbers in the table above and in the next one are those of
release 2.1's RTL. In the tree's RTL, which serves both parts, the
pointer survivor stands at ``bank_arbiter.sv:162`` and the
``table_read`` survivor at ``lane_rid_table.sv:131`` (section 6.5). Up to release 2.0 the entry gate's enable stood at
``lane_payload.sv:75``, and the RID and status read compares of the
decode stage at ``lane_decode.sv:87`` and ``:89``, which are the lines
that the run results below name.

Five survivors of the earlier draw are now pinned by the specification
(sections 4.4, 5.6 and 5.8), and the draw no longer holds them. Each was
applied by hand to the RTL and the twelve runs repeated, with the
results below.

=================================================  ====================
Change                                             Runs that fail
=================================================  ====================
``lane_rid_check.sv:53``, ``lookup_read`` stuck    12 of 12, on reads
at 1
``lane_rid_table.sv:127``, ``front_hold`` term of  9 of 12, on reads
the RID macro enable removed
``lane_rid_table.sv:108``, RID access for every    10 of 12, on reads
maintenance slot
``lane_decode.sv:88``, RID read command stuck at   10 of 12, on reads
1
``lane_status.sv:120``, ``:130`` and ``:140``,     ``config``, on the
saturation compare of each counter removed         first counter read
                                                   past the top
=================================================  ====================

The mutant check was also run on release 1.2, with the patch applied
and the design's own bench alone. The release runs S32 and S33 gave
the scores and survivors below.

========================  ===========  =============  ==========================
Level                     All modules  Control logic  Survivors
========================  ===========  =============  ==========================
acs_lane, release 1.2     93.3%        95.0%          ``lane_payload.sv:75``,
                                                      ``lane_rid_table.sv:128``,
                                                      ``lane_decode.sv:89``
acs_top, release 1.2      n/r          n/r            ``bank_arbiter.sv:160``
========================  ===========  =============  ==========================

Each survivor is explained in the first table of this section. None
lies in the logic that release 1.2 adds, and the draws of S32 and S33
placed no mutant in it. Four further draws of the lane's mutant check
(``--seed`` 2 to 5) placed none there either. The rule's conditions and
outcomes were therefore mutated by hand with
``tests/completion_mutants.sh``, which edited a copy of the patched
sources of release 1.2, first saw run ``checks`` pass on the rule as
it stood, and then ran it on each mutant. All seven were caught, as
listed below.

============================================  ====================
Mutant of the completion rule                 Result
============================================  ====================
``dest`` equal to ``upstream_port`` never     caught by ``checks``
``dest`` equal to ``own_port`` never          caught by ``checks``
``dest`` equal to ``own_port`` always         caught by ``checks``
``uf`` read as 1                              caught by ``checks``
``uf`` read as 0                              caught by ``checks``
``LOOPBACK`` reason lost (reason 0)           caught by ``checks``
``cr`` read as 0                              caught by ``checks``
============================================  ====================

2.1 Release 2.0
---------------

The whole sign-off runs of the 1.25 GHz configurations on the final
layouts L13 and T22 (section 3) drew the mutants again on the RTL of
release 2.0. Their scores and survivors are listed below.

==========  ===========  =============  ==============================
Level       All modules  Control logic  Survivors
==========  ===========  =============  ==============================
acs_lane    93.3%        100%           ``rtl/lane/lane_payload.sv:75``,
                                        ``rtl/lane/lane_rid_table.sv:128``
acs_top     96.7%        100%           ``rtl/top/bank_arbiter.sv:160``
==========  ===========  =============  ==============================

The three survivors are those explained in the first table of this
section, unchanged from the earlier releases. The lane's control score
counts the lane's own bench, which sign-off counts only outside the
release bars. The logic that release 2.0 changed in ``cfg_decoder`` is
mutated by hand (section 2.2).

2.2 Hand mutants of the ready logic
-----------------------------------

In release 2.0 the ready register of ``cfg_decoder`` takes
``cfg_rsp_ready`` only at its last gates (terms ``idle_after_cycle``
and ``response_taken``). ``tests/ready_mutants.sh`` edits a copy of
the sources, first sees the configuration runs (``config``,
``checks``, ``resets``, ``reset_timing`` and ``bist``) pass on the
decoder as it stands, and then runs each of six mutants of the new
logic. Its results are listed below.

======================  =========================================  ==========================
Mutant                  Change                                     Result
======================  =========================================  ==========================
``respond_as_idle``     ``state > RESPOND`` read as                caught by ``config``
                        ``state == RESPOND``
``rsp_ready_inverted``  ``response_taken`` on ``cfg_rsp_ready``    caught by ``config``
                        low
``enable_dropped``      ``accept_enable`` removed from the ready   caught by ``resets``
                        term
``beat_term_dropped``   ``~beat_valid`` removed from the last      proved equal at the
                        term                                       decoder's ports
``idle_ignores_beat``   ``~beat_valid`` removed from the ``IDLE``  proved equal at the
                        term                                       decoder's ports
``taken_stuck_0``       ``response_taken`` stuck at 0              allowed by the interface
                                                                   specification, not counted
======================  =========================================  ==========================

The two ``~beat_valid`` terms cover each other. A beat is in flight
only in ``IDLE`` or ``DATA``, and in ``DATA`` neither term of the last
branch is set, so the next state of the ready register is the same
with either term removed. The script proves this in two steps. The
invariants of the link (``tests/ready_link_invariants.sv``) are proved
first, by k-induction of depth 12 with SBY on smtbmc and z3. The
mutant is then proved equal to the decoder at its ports, by a bounded
proof of 10 cycles and an induction of 5, with the invariants assumed
on the tree's side. ``beat_term_dropped`` is equal only with those
invariants, and ``idle_ignores_beat`` also without them. Each proof is
seen to refuse a mutant that changes ready: the invariant proof
refutes ``rsp_ready_inverted`` at step 6, and the port proof refutes
``enable_dropped`` at step 3 and ``rsp_ready_inverted`` at step 8.

With ``response_taken`` stuck at 0, ``cfg_req_ready`` rises one cycle
later after a response, from ``IDLE``. The interface specification,
section 5.3, takes a request only "at the earliest" in the cycle after
the previous response, so no bench run can fail on that delay, and the
script lists the mutant as allowed. On the tree's RTL the script
settled all six, with none left, in 219 s and exited 0. It was run on
the eight-bank part alone, since the ready logic does not depend on
the bank count.

2.3 Enables of release 2.1
--------------------------

Each clock gate that release 2.1 adds (specification, section 4.8)
must be reached by bench runs in the case that its enable decides. A
term whose removal changes only registers that no output reads while
they differ is covered by a proof or listed as an equivalent mutant.
The cases were counted in simulation of the tree's RTL at 888.8 ps,
over the twelve runs and the two runs of the second bench, with a
monitor that is not part of either bench. The runs that reach each
case are listed below.

===============================  ========================================  ===================================
Gate and enable                  Case decided by the enable                Runs that reach it
===============================  ========================================  ===================================
stage 10 entry, stage 9 valid    a header held in stage 10 by              ``backpressure``, ``config``,
and ``!back_hold``               ``back_hold`` keeps its bank entry while  ``checks``, ``resets``,
                                 stage 9 holds the next one                ``reset_timing``, ``tap``, ``bist``
stage 11 slot, egress and        a header held in stage 11 keeps its       the same seven runs
reason, stage 10 valid and       slot, egress and reason while stage 10
``!back_hold``                   holds the next header
egress second entry data,        the second entry keeps the group that     the same seven runs
stage 11 valid and               moved up in the cycle of a refusal
``!back_hold``
decode command,                  the command loads with every              every run but ``bist_fault``, and
``!front_hold && in_maint``      maintenance slot and with no header       with a slot held by ``front_hold``
                                                                           in ``config``, ``resets``,
                                                                           ``reset_timing`` and ``bist``
payload queue entries, write     five headers hold entries at once         the same seven runs
to that entry
decoder request fields,          a beat in ``IDLE`` loads the request,     every run
``state != IDLE`` or             and idle cycles leave it
``beat_valid``
decoder bank data, beat or       a context read returns the bank word      ``config``, ``ecc``, ``bist``,
context read                                                               ``twice``, ``twice_waiting``
BIST sequencer, ``busy`` or      a run starts from ``IDLE``, runs to its   ``reset_timing`` (24 starts),
``start``                        end and returns the ports                 ``bist`` (6), ``bist_fault`` (2),
                                                                           ``twice`` and ``twice_waiting``
                                                                           (2 each)
===============================  ========================================  ===================================

The ``!back_hold`` term of the three back-stage gates keeps a held
stage's data with its valid bit, so without it a header would leave
with the bank entry, slot or egress of the header behind it. The
``in_maint`` term of the decode command is the case of design review
row P2. Without the valid or the maintenance term, or without the
reset term, these registers also load in cycles whose content no
output reads: an empty stage, a header in the decode stage, or reset.
Without ``!front_hold`` the command would take the slot in stage 1
while stage 2 is held, which matters only when both stages hold
maintenance slots, a case the top never sends (interface
specification, section 8.2). Such mutants are to be listed as
equivalent.

The decoder's two gates are covered by its proof (section 3.5),
which reads each gate as a load enable and matches every output and
every register but ``bank_data`` and ``bank_status`` with release
1.2's decoder. A wrong term that changes a matched register fails the
proof. A term that changes only the bank read data, and never the
response, passes it. The BIST controller has no proof, and its gate
is judged by the runs above and by the planted fault of row P3
(section 3.1).

``tests/enable_mutants.sh`` makes, for each new enable, one mutant
for each dropped term and one with the enable forced to 1. Each mutant
goes through four steps, and the first that settles it counts:

#. The bench runs that reach the gate, of the top-level bench and of the
   unit's extra bench.
#. The reset proof. Reset is a term of every new enable (design review
   row P3), so one reset cycle from any state must put every register
   that has a reset value at that value. The unit is read with its
   gates as load enables, the registers whose next state is a constant
   under reset and not the same constant out of it are found, and each
   value is proved for the cycle after a reset from a free start state
   (Yosys ``sat``). Registers without a reset value are listed and left
   out: 4,645 of the lane's 5,080 bits, 310 of the decoder's 457 and
   267 of the BIST sequencer's 281.
#. Equivalence at the unit's ports, by induction from five matched
   cycles and a bounded proof of the first six cycles from one shared
   start state with reset in the first cycle. Registers that no output
   reads while they differ are matched through a view that reads 0
   then: the back stages' data with their valid bits, the decode
   command with its maintenance bit, the decoder's response with
   ``cfg_rsp_valid``, and in the BIST sequencer the march position
   while ``busy``, ``op_write``, ``op_addr`` and ``op_data`` while
   ``op_enable`` and each read address with its ``read_valid`` bit.
#. For the decode command alone, equivalence under the slot spacing of
   the interface specification, section 8.2 (``tests/decode_spacing_proof.sh``,
   SBY). The tree's ``lane_ingress`` feeds the tree's and the
   mutant's ``lane_decode``, the ingress's input assertions and the
   spacing are assumed, and the stage 2 maintenance bit and the
   command while it is high are proved equal by induction. The script
   also sees the same proof fail without the spacing and reaches
   every cover, or it does not decide. The top keeps that spacing by
   the proof and bench monitor of section 3.6.

A step that does not decide within ten minutes does not settle the
mutant, and one that is neither caught nor proved survives and makes
the script exit 1. The script also sees each step fail once on a known
difference before it counts any mutant: the stage 10 entry loaded under
``back_hold``, the BIST sequencer's gate without ``busy`` and the
decoder's request gate without its reset term. On release 2.1's RTL
it gave the results below (28 mutants, the script of commit 3d6843d,
42 min on four cores).

=================================  ===========================================================
Result                             Mutants
=================================  ===========================================================
caught by bench runs               the ``!back_hold`` term of stage 10, stage 11 and the second
                                   entry, and each of those forced to 1 (``backpressure``,
                                   ``config``, ``checks``, ``resets``, ``reset_timing``,
                                   ``tap``, ``bist``); the decode command forced to 1 (lane
                                   bench ``holds``); the decoder's request reset, state and
                                   beat terms and its bank read term; the BIST sequencer's
                                   ``busy`` and ``start`` terms (``reset_timing``, ``bist``,
                                   ``bist_fault``)
caught by the reset proof          the BIST sequencer's gate without its reset term
                                   (``flush_count`` keeps a start value of 4)
proved equal at the ports          the reset and valid terms of the three back-stage gates;
                                   the decode command's reset and maintenance terms; the
                                   decoder's request gate forced to 1 and the bank gate's
                                   reset and beat terms and the bank gate forced to 1; the BIST
                                   sequencer's gate forced to 1
proved equal under the spacing     the decode command without ``!front_hold``
survived                           none
=================================  ===========================================================

The reset term of the back-stage, decode and bank gates passes the
reset proof, because no register behind those gates has a reset value.
Without ``!front_hold`` the decode command takes a maintenance slot
in stage 1 while stage 2 is held, which differs from the tree only
when both stages hold maintenance slots. The proof without the spacing
finds that difference, and a scratch run of the lane bench with slots
one stage apart saw the mutant fail. The top never sends that case
(section 3.6).

The BIST sequencer forced open is proved equal only through its view.
Its raw ports differ: after a one-cycle reset during ``MARCH`` the
gated side keeps ``op_write`` at 0 while the open side moves it to 1,
with ``op_enable`` low. The view rests on the top reading ``op_write``,
``op_addr`` and ``op_data`` only through the macros' test inputs,
which the lanes and banks take only with their registered test enable.
That was read from the RTL and is not proved.

3 Project checks
================

The project's own checks run on the final netlists and layouts, and
each has a bad input that it must refuse (``make own-selftest``). They
are listed below, with the results of release 1.1: ``make signoff``
and ``make handoff`` on the ECO layouts L8 and T9 (runs S27 and S28 of
the run records), and ``make own-selftest`` on the same layouts.

====================  =======================================  ==========================================
Check                 Result                                   Bad input, refused
====================  =======================================  ==========================================
``scan-shift``        16 chains of 1,429 to 1,431 cells pass   a chain table with wrong lengths
``fourstate``         no control output unknown after reset    the bench with reset held off
``bist``              all 12 macros pass, a failing model      a stuck cell reported by macro and address
                      reported by macro and address
``tap-table``         IR of 4 bits, 16 codes measured, the     a table with a wrong length and a wrong
                      table of the interface specification     IDCODE
``layout-figures``    SLVT 3.4%, hold buffers 3.39%, lane      a small layout with planted misses
                      rows 55.5% full, chains within 0.14%
``flat-timing``       setup +18.2 ps, hold +8.5 ps, skew       a 300 ps clock, and the same layout held
                      73.8 ps rise and 84.6 ps fall at SS      to 20 ps of skew
``scan-map``          22,875 cells traced, 0 errors, the 85    a map with planted errors
                      spare flops listed as unscanned
``scan-diagnose``     failures traced to cells and cones       failures that name no scan cell
``model-timing``      model within +0.1 and -8.0 ps of the     the fast model against the slow top
                      routed top at every data port
``handoff-sdc-read``  each mode's SDC of both levels reads on   a budget left on the sign-off procedure
                      its own
lane assertions       quiet in every run of sign-off's         five patched designs, each stopped by its
                      ``bench`` and ``gatesim`` (S27, S28)     own assertion (``lane-assertions-bad``)
====================  =======================================  ==========================================

The first six and the lane assertions run in ``make signoff``, and
``scan-map`` follows them there. ``model-timing`` and
``handoff-sdc-read`` run in ``make handoff``. ``scan-diagnose`` is run
by hand on tester failures, and only its bad input is run by
``make own-selftest``. The model and the
two asynchronous resets are discussed in the Fornacite-ACS
integration notes, section 7.3.

The skew check took the earliest rising edge against the latest
falling edge until layout T6, which no register sees. It now judges
each edge on its own. On layouts L4 and T5 the mixed figure was
191.9 ps, the rising edge alone 191.6 ps and the falling edge 178.4 ps.

For release 1.2, ``make signoff`` ran the same checks on layouts L9
and T10 with the patched sources, and then the scan map and the GDS
XOR of both levels (section 3.2). The results are listed below.
``make handoff`` on the same build ran ``scan-map``, ``model-timing``
and ``handoff-sdc-read`` again, and ``make own-selftest`` on L9 and T10
saw every check refuse its bad input, the TAP table's giving the
IDCODE 0x1AC50003 where 0x1AC50001 was expected.

====================  ==============================================================
Check                 Result on L9 and T10
====================  ==============================================================
``scan-shift``        16 chains of 1,429 to 1,431 cells pass
``fourstate``         12 bench runs, no control output unknown after reset
``bist``              all 12 macros pass, a failing macro reported by name and
                      address
``tap-table``         the table with IDCODE 0x1AC50001 passes
``layout-figures``    every figure met
``scan-map``          22,875 cells traced, 0 errors, the 85 spare flops unscanned
``model-timing``      model within +0.1 and -8.0 ps of the routed top at every
                      data port
``flat-timing``       setup +18.2 ps, hold +8.5 ps, skew 73.8 ps rise and 84.6 ps
                      fall at SS and 44.3 and 47.9 ps at FF, all equal to release
                      1.1's
====================  ==============================================================

In release 2.0, ``make signoff`` runs the own checks on the layouts
of the spare-cell stage (``build/spare``) at the 1.25 GHz grade
(``GRADE=1250``), then flat timing again at the 1.125 GHz grade
(``GRADE=1125``), and then the scan map. Release 2.0 adds two checks.
``abstract-check`` compares the top's abstract with release 1.2's
(outline, every pin's position, layer and shape, and the supply pins),
and ``decoder-equiv`` proves the configuration decoder equal to
release 1.2's (section 3.5). The bad input of ``tap-table`` now gives
code 0x1 the IDCODE of release 1.2 (0x1AC50001) and code 0x9 111 bits,
and the check must report both rows and no other.

The own checks were run on the final layouts L13 and T22 at 800 ps,
and flat timing also at 888.8 ps, with the results below. Every one
passed.

====================  ==============================================================
Check                 Result on L13 and T22
====================  ==============================================================
``scan-shift``        16 chains of 1,429 to 1,431 cells pass
``fourstate``         no control output unknown after reset
``bist``              on the final netlists at 1.25 GHz, all 12 macros pass, and a
                      failing macro is reported by name and address (RID table of
                      lane 1, address 0x59)
``tap-table``         the table with IDCODE 0x2AC50001 passes
``layout-figures``    SLVT 5.4%, hold buffers 4.08% of cell area, lane rows 55.7%
                      full
``flat-timing``       setup +3.0 ps at SS (func and bist, capture +11.3 ps), hold
                      +8.1 ps at FF, skew 87.4 ps rise and 92.9 ps fall at SS and
                      58.8 and 64.2 ps at FF
``flat-timing``,      setup +86.9 ps, hold +8.1 ps
1.125 GHz grade
``abstract-check``    outline, every pin and the supply pins equal to release
                      1.2's abstract
``decoder-equiv``     976 equivalence points proved by induction
====================  ==============================================================

Of the bad inputs, ``abstract-check-bad`` sees the check fail on one
pin moved by one track (``cfg_req_data[0]``, 0.048 um), and
``decoder-equiv-bad`` sees a changed ready term refused. ``make
own-selftest`` passed on L13 and T22: every own check refused its bad
input, the lane assertions stopped each of their five patches, and
``model-timing-bad``, ``handoff-sdc-read-bad`` and
``scan-diagnose-bad`` refused theirs. ``make signoff`` from a clean
checkout of the release commit, with the release bars, ran every own
check above and the scan map (22,875 cells in 16 chains, every parity
traced), and ``make handoff`` then ran ``model-timing`` (the model
within +1.0 and -10.0 ps of the routed top at every data port and
corner) and ``handoff-sdc-read`` (all 20 resolved constraint files of
both levels, grades and modes read on their own).

On final layouts ``flat-timing`` reads the top's resolved constraints
of the grade and mode (``acs_top_GRADE_MODE.sdc``), so the top's port
budgets count from the reference register that the top picks among
its own registers, as the top's sign-off does. Counted from the mean
of every register, the lanes' included, the configuration and
``out_valid`` outputs read 8 ps short while the top's sign-off passed
them by 14 ps.

The first whole sign-off runs of the 1.25 GHz configurations on L13
and T22 (S34 and S35) gave the lane setup +17.8 ps at SS and hold
+7.3 ps at FF, and the top setup +11.0 ps and hold +7.3 ps, without
SIGNOFF PASS. In the lane's run ``rebuilt`` failed, because the views
committed in ``views/acs_lane`` were still release 1.2's. The top's
``levels`` check failed because the lane's run had failed, and its
``faults`` check failed on the patch of review row B6 (section 3.1),
which no longer applied to the decoder. After the views were renewed
and the patch rewritten, the 1.125 GHz runs (S36 and S37) passed, and
``make signoff`` from a clean checkout of the release commit, with the
release bars, passed all four configurations (S38 to S41) with every
own check.

On release 2.1's RTL ``decoder-equiv`` and ``decoder-equiv-bad`` have
been run (section 3.5). On the release layouts L18 and T35 every own
check passed in the working build (scan shift of 16 chains, four-state,
BIST and the failing macro on the final netlists, TAP table with
0x3AC50001, layout figures, flat timing at both grades, the abstract
against release 1.2's and the decoder's equivalence).

3.1 Planted faults
------------------

Sign-off's ``faults`` check plants each failing case of the design
review record that a patch to the RTL can bring back, in a copy of the
project, and requires that the named bench run fail on it and pass
without it. The patches are in ``tests/faults/`` and apply to the
tree's own sources. The entries of both levels' configurations of
release 1.1 are listed below. Each passed in runs S21 and S22, and
none is slow enough to be left to the release bars.

=====  ========  ==================================================  ==================
Row    Level     Fault planted                                       Caught by
=====  ========  ==================================================  ==================
R1     acs_top   front hold registered from "conflict or full        ``conflicts``
                 skid"
R2     acs_lane  east port register loads on the registered back     ``backpressure``
                 hold instead of ``hdr_out_ready``
R3     acs_top   back hold removed from the grant, the release and   ``backpressure``
                 the maintenance slot
R4     acs_lane  RID macro read and write in a held cycle            ``config``
R5     acs_lane  RID index without its upper bound, so it wraps      ``checks``
R6     acs_top   BIST start without the wait for ``table_init``,     ``reset_timing``
                 and the run edge forgotten by a core reset
R7     acs_top   TAP state reset only at a ``tck`` edge              ``tap``
B4     acs_top   Test-Logic-Reset no longer clears the run bit       ``bist``
B6     acs_top   a configuration request ends on the lane's answer   ``config``
=====  ========  ==================================================  ==================

The bank half of R4 (a fifth requester at the banks) and the context
half of R5 are not planted, because no small patch brings them back.
R8, R9 and B5 are floorplan faults, and B1, B2 and B3 are caught only
on a synthesized or routed netlist, so none of them is planted.

The configurations of release 1.2 kept these nine entries and added two
more, which brought back the completion rule and the IDCODE of
releases 1.0 and 1.1 in the patched copy of its sources. The lane's
``faults`` check passed 4 of 4 and the top's 7 of 7 in release 1.2.

In release 2.0 each of the four configurations holds the entries of
its level, the lane's four (R2, R4, R5 and the completion rule) and
the top's seven (R1, R3, R6, R7, B4, B6 and the IDCODE). Release 2.1
adds two entries to both top configurations, so the top holds nine.
The entries added since release 1.2 plant the faults below in the
tree, and each names the run that must fail on it.

====================================  ========  ====================================  ==========
Patch                                 Level     Fault planted                         Caught by
====================================  ========  ====================================  ==========
``old_completion_rule.patch``         acs_lane  completion to ``own_port`` routed by  ``checks``
                                                ``cr`` alone, never blocked with
                                                ``LOOPBACK``
``old_idcode.patch``                  acs_top   IDCODE 0x1AC50001 of release 1.2,     ``tap``
                                                with version 1
``release2_idcode.patch``             acs_top   IDCODE 0x2AC50001 of release 2.0,     ``tap``
                                                with version 2
``bist_finished_stopped.patch``       acs_top   BIST ``finished`` clocked through a   ``bist``
                                                gate open only outside ``IDLE``
                                                (design review, row P3)
====================================  ========  ====================================  ==========

In release 1.2, ``old_idcode.patch`` restored the IDCODE 0x0AC50001 of
releases 1.0 and 1.1. With ``finished`` stopped, the register is set
on the edge that returns the sequencer to ``IDLE`` and never clears,
so ``busy`` stays high and ``in_ready`` and ``cfg_req_ready`` stay low
after the first run. The patch of row R6
(``bist_start_across_reset.patch``) was rebased onto release 2.1's BIST
controller, where ``run_previous`` stays on ``clk``. All thirteen
patches apply to the tree's sources, three of them at shifted lines.
No ``faults`` run of release 2.1 is recorded yet.

In the whole sign-off runs of release 2.0, the lane's ``faults`` check
passed 4 of 4. The top's passed 6 of 7, and the patch of row B6
(``request_ends_on_lane_answer.patch``) did not apply, because release
2.0 moved the decoder's end-of-wait condition into the term
``wait_done``. The patch now plants the fault in ``wait_done``, so
that a request ends on the answer without waiting for its own
maintenance slot, and the top's runs S37, S39 and S41 passed
``faults`` with it.

3.2 GDS XOR of release 1.2 against release 1.1
----------------------------------------------

A stage of release 1.2 compared the GDS of each release 1.2 level with
release 1.1's, layer by layer. Both levels differed only on M2 to M6
and V1 to V5, the masks that the revision cut again, and on no base
layer. Release 2.0 is new in every mask and has no such comparison.
The lane's differing polygons of release 1.2 are listed below.

=====  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
Level  M2   V1   V2   M3   V3   M4   V4   M5   V5   M6
=====  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
lane   455  132  828  398  26   14   2    2    2    1
=====  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===

The shapes on M4 to M6 were the old wires of existing nets that were
routed again. The top held the lane's differences in each of its four
lanes. To show that the XOR saw a change of the base layers, one cell
of the release 1.2 GDS of each level was moved, and the comparison then
failed on 14 base layers, as required.

3.3 Clock latency of release 1.2 against release 1.1
----------------------------------------------------

The ECO stage of release 1.2 compared the lane's latency files at each
corner with those of release 1.1. The values are listed below in ps,
rising edge first.

======  ===============  ===============  ========================
Corner  Release 1.1      Release 1.2      Result
======  ===============  ===============  ========================
TT      136.47 / 142.42  136.47 / 142.42  equal
FF      109.72 / 113.71  109.72 / 113.71  equal
SS      183.28 / 193.64  183.29 / 193.65  failed, one step higher
======  ===============  ===============  ========================

The SS comparison failed by one rounding step (0.01 ps) on both edges.
The mean register arrival at SS rose by 0.0062 ps on the rising edge,
and the values of release 1.1 stood 0.0027 and 0.0006 ps below their
next step. The rise came from the changed wires' coupling to many
clock nets, each part below the extractor's coupling threshold and
therefore counted to ground. It was spread over the leaves of several
clock gates, with at most +0.085 ps on 24 registers. Wider clearances,
blockages under the clock trunks and a route on M2 and M3 alone gave
+0.0044 to +0.0051 ps, still past the step. The lane's SS latency file
was therefore renewed in ``views/`` with this reason, and the TT and
FF files were unchanged. Flat timing on L9 and T10 gave the figures of
release 1.1 (section 3).

3.4 Timing of the changed nets of release 1.2
---------------------------------------------

The ECO stage of release 1.2 reported the worst path through each
changed net at SS for setup and at FF for hold. The lane's worst
figures are listed below. Only the lane's reports are summarized
here.

============  ======  ==========  ==========================================
Check         Corner  Slack (ps)  Worst path
============  ======  ==========  ==========================================
setup         SS      +65.5       through the new gates, from the ``dest``
                                  compare with ``own_port`` to the
                                  reason-zero loads
hold          FF      +51.6       through the new gates
hold          FF      +23.5       on an existing net, the scan path from
                                  ``out_fields[0]`` to ``out_fields[28]``
============  ======  ==========  ==========================================

The lane's worst slack in release run S32 was +14.0 ps for setup and
+7.7 ps for hold, against +13.3 and +7.7 ps in release 1.1. A first
version of the change joined the ``dest`` compare three gates ahead of
the decision and missed flat setup by 237 ps. It was rebuilt with the
compare one gate ahead of the decision before any release.

3.5 Equivalence of the configuration decoder
--------------------------------------------

Release 2.0 changed ``cfg_decoder`` in two points, without a change
at any port. The ready register's next state takes ``cfg_rsp_ready``
only at its last gates (terms ``idle_after_cycle`` and
``response_taken``), and the context selects load on registered terms
alone (terms ``wait_done`` and ``waits_next``), since a response on
the link never leads to ``WAIT``. ``make decoder-equiv``
(``tests/decoder_equiv.sh``) reads the decoder of release 1.2 from
its commit beside the tree's and proves every output and register
equal by induction in Yosys. On release 2.0's decoder it passed over
976 equivalence points. ``make decoder-equiv-bad`` gives the check a
copy with one ready term changed, which it refuses.

Release 2.1 puts 310 of the decoder's 457 flops behind two clock
gates (specification, section 4.8), and the proof now reads each gate
as a load enable. The gate cell is read from the kit's cell model in
``tb/cells/``, and Yosys's ``formalff -declockgate`` turns every
register behind a gate into a register on ``clk`` with a load enable. The step fails if a
latch, a register on another clock or an enable that depends on
``clk`` is left, because the induction would then take a gated
register for one that loads in every cycle. The decoder of release 1.2
has no ``scan_en`` input, so it is given an unused one, and the proof
holds for either value. ``bank_data`` and ``bank_status`` are left out
of the register match, with the reason in the script. Behind their
gate they follow the bank word only while a context read is under
way, so they may differ from release 1.2's while no output reads them.
Every output and every other register is still matched, and the
response register, which reads them, among them. A proof that runs
past ten minutes fails.

On the tree's decoder of release 2.1 the proof passes over 917
equivalence points, the 976 of release 2.0 less the 59 bits of bank
data and status, in about 15 s. ``decoder-equiv-bad`` is refused with
one point unproven.

3.6 Maintenance slot spacing
----------------------------

The lane takes a maintenance slot with ``maint_valid`` high and
``hdr_in_valid`` low, and the top keeps two slots at least two stages
apart (interface specification, section 8.2). ``group_ctrl`` keeps
that spacing: it launches no slot in the cycle after another, none
while the front holds, and none into a cycle that the front hold will
stop. ``make maint-spacing`` (``tests/maint_spacing.sh``) checks the
rule in two ways. A monitor at the lane's input ports
(``tests/maint_spacing_monitor.sv``) counts each slot's place in stage
1 loads, with the ingress skid modelled. SBY proves with it, by
induction, that ``group_ctrl`` keeps the rule for every input sequence
after one reset cycle, and the same monitor, bound into every lane of
the top-level bench, stops a run on a slot closer than the rule. On
release 2.1's RTL the proof passed, and every one of the twelve runs
passed with the slots per lane and smallest spacing below (the same in
all four lanes).

=============  ==============  ===================
Run            Slots per lane  Smallest spacing
=============  ==============  ===================
workload       544             14
latency        144             14
conflicts      52              14
backpressure   144             14
config         1,192           10
checks         3,728           13
ecc            784             13
resets         1,155           10
reset_timing   288             11
tap            144             14
bist           1,883           11
bist_fault     0               none
=============  ==============  ===================

``make maint-spacing-bad`` removes the ``~maint_valid`` term from the
slot launch (``tests/cases/maint_slots_adjacent.patch``). The proof is
then refuted in its third step, and the monitor stops ``config`` at
352 ns with a slot one stage behind another. The top-level bench alone
fails three runs with that patch, thousands of cycles later. The bench
runs come no closer than ten stages, so the monitor guards the bench
traffic and the proof covers the rest.

4 Known gaps
============

The following weaknesses are known and not covered by a test.

* ``cfg_rsp_data`` is not defined while ``cfg_rsp_valid`` is low, and
  the bench does not judge it then.
* The lane's queue and skid assertions arm only after eight cycles of
  reset and are off while ``scan_en`` is high, so a run whose reset is
  shorter than eight cycles goes unchecked by them. A reset that the
  scan chains shift into the top's reset pipelines lasts at most seven
  cycles at the lane, and the assertions must not fire on it.
* A RID table read reads all four replicas, although the response
  takes one of them (interface specification, section 4.4). The three
  other reads cost power during configuration reads only.
* The group timing of the interface specification, section 2.6, is
  judged only while ``out_ready`` is high and no configuration request
  is under way. Groups under random back-pressure or configuration
  traffic are checked for content and order alone.
* Macro reads are compared only when nothing is in flight. A group in
  the ordering window of a RID or ``PORT_CFG`` write counts as a range,
  and an aborted BIST run is held only to the same count on every
  macro, at most 1,280.
* The lane's maintenance response (interface specification, section
  8.2) is not seen at the top's ports, so a lane that answers a write
  passes the top's bench (survivor ``lane_decode.sv:90``). The lane's
  own bench (section 1.3) catches it, but sign-off counts an extra
  bench only outside the release bars, so the release runs still list
  it as a survivor.
* In release 1.2 the skew across the hierarchy left 15.4 ps to its
  limit on the falling edge at SS (84.6 ps), and 26.2 ps on the rising
  edge. The clock stage's discrete choices moved it by up to 20 ps
  between tries (run record *Clock balance across the hierarchy*,
  section 8). In release 2.0 it is 92.9 ps on the falling edge at SS,
  7.1 ps inside the limit.
* On release 2.1's layouts the top's shares of ``hdr_out_slot`` and
  ``bist_*`` exceed the lane's budgets by 3.6 and 10.7 ps
  (specification, section 12.1). The lane's own paths are 50.8 and
  96.0 ps inside the budgets, and flat timing meets both paths, but
  the lane's sign-off alone does not show it. Release 2.1 moved the
  ``bist_fail`` budget to 545 ps, above the top's share of release
  2.0.
* Of the hand mutants of the configuration decoder's ready logic, two
  are proved equal only at the decoder's ports, one of them only under
  the proved invariants of the link, and ``taken_stuck_0`` is allowed
  by the interface specification and not counted (section 2.2). The
  script was run on the eight-bank part alone.
* The lane's gates of release 2.1 have no proof against release 2.0's
  lane. Their hand mutants are caught or proved equal to the tree
  (section 2.3), which judges the terms of each enable and not the
  whole change. The BIST sequencer's gate is proved equal to the
  sequencer forced open only through a view of ``op_write``,
  ``op_addr`` and ``op_data`` while ``op_enable`` is high, which rests
  on how the top reads them.
* The payload queue's depth of five rests on the occupancy argument
  of the specification, section 3.1, and on the lane's assertions in
  the bench runs that fill it. No proof covers it.
* In the twelve-bank part a second mutant draw (``--seed 2``) leaves
  five or six survivors in logic that both parts share, which have not
  been addressed (section 6.5).
* The configuration decoder's twelve-bank logic, the registered context
  row and the selects by index modulo 12, has no equivalence proof
  against a reference. ``make decoder-equiv`` compares with release
  1.2's eight-bank decoder and is run for the eight-bank part alone.
  The part's decoder is judged by the ``config`` runs of both benches
  and by sign-off's ``equiv`` of its netlists against its RTL.
* The bank-split proof holds ``front_hold`` low, considers only entries
  whose earlier checks pass, and leaves out the priority of
  ``CONTEXT_RANGE`` among the checks (section 6.3).

5 What sign-off leaves out
==========================

Sign-off judges part of each layout and rests part of each proof on
simulation. What it left out on the layouts of release 1.1, as its own
notes state, is listed below.

=================  ===========================================================
Check              Not judged
=================  ===========================================================
``drc``            The deck runs on 36 of the lane's 75 windows of about 10 um
                   and on 94 of the top's 468 in a run, drawn by a seed.
                   Markers in rules that stock blocks also break are
                   counted and not judged: 20,341 in 11 rules in the lane
                   and 112,779 in 16 rules at the top in S21 and S22, and
                   up to 12 rules in the lane's other draws.
``rtl``            111 of the lane's 16,544 and 60 of the top's 8,367 compare
                   points rest on 20,000 random cycles, not on a
                   proof: the payload queue's output entries in the lane, and
                   the configuration decoder's bank data at the top.
``lvs``            The kit has no LVS deck. The GDS's metal and vias are
                   traced to the cells' pins, and no device is extracted.
                   The SRAM is a black box taken as its LEF pins.
``frozen``         Fill and decap cells are not counted, so the fill that
                   the ECO removed and placed again is not compared.
``mutants``        At the release bars the lane's own bench is not counted.
=================  ===========================================================

On release 1.1's layouts the DRC deck was run again with further seeds
(``signoff run CONFIG --only drc --seed N``, each with a folder of its
own), and ``make drc-coverage`` listed the windows that the finished
runs drew in ``runs/drc_coverage_lane.tsv`` and
``runs/drc_coverage_top.tsv``. Every run passed. The coverage reached
is listed below. In release 2.0 the same target reads the whole runs
of the 1.25 GHz configurations (S34 and S35, whose draw equals that of
the release runs) and the seeded runs of layouts L13 and T22: 14 of
the lane with 2 to 3 cores each and 24 of the top with 3 to 6 cores
each, as far as the session allowed. Every run passed. The lane drew 72
of its 75 windows. The three not drawn lie in the column over its SRAM
(x 48.8 um, rows 1, 2 and 4), as in release 1.1, where those came
last. The top drew 384 of its 468 windows, and the 84 not drawn are
listed in ``runs/drc_coverage_top.tsv``. The deck did not check the
windows that were not drawn. In the whole runs the markers in rules
that stock blocks also break were 20,327 in the lane and 117,812 at
the top, and were not judged. The coverage of release 1.1 is listed
below.

========  =======  ==========================  ===============  ==========
Level     Windows  Runs                        Windows drawn    Not drawn
========  =======  ==========================  ===============  ==========
acs_lane  75       release draw and 30 seeds   75 (100%)        0
acs_top   468      release draw and 51 seeds   436 (93%)        32
========  =======  ==========================  ===============  ==========

The draw is weighted, not even. Of the top's windows, 42 were drawn in
40 or more of the 52 runs and 67 in only one, so each further seed
added fewer new windows: 41 for the first seed, and two on average for
each of the last ten. The lane's windows over its SRAM, whose layout
the kit lacks, came last. A top run with 4 cores takes 10 to 12
minutes, and the runs went on only as far as the session allowed. The
32 top windows not drawn were scattered over the die, and the deck did
not check them.

On release 2.1's layouts L18 and T35 the release draw and 14 seeded
runs of the lane and 32 of the top, 3 cores each, drew 72 of the
lane's 75 windows and 405 of the top's 468. Every run passed. The
three lane windows not drawn are those over the SRAM, as in release
2.0, and the 63 top windows not drawn are listed in
``runs/drc_coverage_top.tsv``.

5.1 Release 1.2
---------------

On both levels of release 1.2, sign-off's ``equiv`` compared the
netlist of layouts L9 and T10 with the patched RTL, synthesized again,
and passed in the release runs S32 and S33. Their ``frozen`` checks
held ``base_layers``, ``clock_tree``, ``pins`` and ``outline`` to those
of layouts L8 and T9 with no exception, and passed with
``nets_rerouted`` 30 in the lane and 5 at the top, the changed nets.
The configurations that made these checks left the tree with release
1.2.

The DRC deck runs on a seeded draw of windows, so a release run need
not draw the windows that the fix changed. The windows that held a
changed wire are counted below. At the top, the lane's changed wires
are counted in each of the four lanes.

========  =======  ===========================  ===========
Level     Windows  Windows with a changed wire  Drawn
========  =======  ===========================  ===========
acs_lane  75       14                           14
acs_top   468      45                           39
========  =======  ===========================  ===========

Besides the draw of the release run, seeds were chosen from the
windows that the same seeds drew on release 1.1's layouts: 8 and 9 in
the lane, and 5, 15, 27, 33, 108, 151, 101, 9, 7, 6, 35, 30, 3, 18, 109
and 104 at the top, each run with ``--only drc`` and an output folder
of its own. Every run passed. A target of release 1.2 listed the
windows and the runs that drew them in
``runs/drc_coverage_lane_metal.tsv`` and
``runs/drc_coverage_top_metal.tsv``. The six top windows not drawn
(10,4, 10,18, 11,8, 11,23, 13,9 and 13,17) lie over the lanes, where
the only changed wires were the lane's own, and no run of release 1.1
drew them either in 51 seeds. The lane's wires in them were checked in
the lane's own windows, all 14 of which were drawn, but the deck did
not check these six windows of the top, so that target reported them
and failed.

6 Twelve-bank part
==================

6.1 Benches for both parts
--------------------------

The top-level bench, the reference model, the second top-level bench
and the lane bench serve both parts. The part is chosen as for the
RTL, by the define ``ACS_NUM_BANKS``. ``BENCH_PART=b12 bash
tests/run_bench.sh`` builds the twelve-bank part with its define and
runs it at the period of its design file (800 ps), and without
``BENCH_PART`` the scripts build the eight-bank part as before.

Against release 2.1's bench the changes turn every constant of the
bank count into an expression of it: the ``MBIST_STATUS`` length
(2 + 9 x ``NUM_MACROS``) and the offset of its address field
(2 + ``NUM_MACROS``), the width of the bench's TAP register (128 or
256 bits), the stride of the standard tables (16 x ``NUM_BANKS``), the
bank shuffle of the conflict runs and the span of the workload's
context addresses (a 32nd of the entries). The status is printed in
hexadecimal at its own width. The ``workload`` run also prints
``FIGURE last_group_cycle``, the cycle in which its last measured group
leaves (design review, row D1). The second bench takes the same
widths, and the lane bench expects ``{address / NUM_BANKS, address mod
NUM_BANKS}`` on ``bank_req_addr``. The model has one change that is
not an expression of the bank count. Its array of address queues is
sized to the next power of two of ``NUM_BANKS``, because the simulator
lost pushes to a queue in an array of twelve when a loop indexed it by
a variable.

On release 2.1's RTL each of the twelve runs of the main bench gives
the same log with the new bench and model as with the old ones, but for
the added ``FIGURE last_group_cycle 25213``. The rate stays 2.447
headers per cycle and the latency 12 cycles. The four runs of the lane
bench and the two of the second bench also give their old logs.

On the twelve-bank part all twelve runs pass at 800 ps, with the
figures below.

=============================  ================  =====================
Figure                         Default seed      Seeds 1 to 10
=============================  ================  =====================
``headers_per_cycle``          2.749             2.735 to 2.763
``last_group_cycle``           23,299            23,205 to 23,377
``latency_cycles``             12
=============================  ================  =====================

The first measured group leaves in cycle 8,750, so the power window of
cycles 8,900 to 23,000 lies inside the measured traffic. The spread of
the rate over ten seeds agrees with its standard error of 0.010
headers per cycle.

6.2 Bench of the twelve-bank top
--------------------------------

``tb/top_twelve_banks_tb.sv`` drives the part's top at its ports with
the main bench's package and reference model, and covers what only the
part has. Both of the part's top configurations declare it as an extra
bench, so sign-off counts it for coverage and mutants, though not at a
release, and does not run it in ``bench`` or ``gatesim``. Its four runs
are listed below. All pass on the tree's RTL.

==============  ==============================================================
Run             Content
==============  ==============================================================
``edges``       all 3,072 context entries written and looked up, rows 0 and
                255 of banks 8 to 11, address 3,071 forwarded and 3,072
                blocked with ``CONTEXT_RANGE`` by the PASID and by the base,
                bases with each bit flipped, read-back and macro read counts,
                and a stuck cell that turns one read into a corrected one
``conflicts``   two-, three- and four-way conflicts and shared rows on banks
                8 to 11, address pairs (12 and 24, 8 and 24) whose conflict
                only the modulo-12 bank decides, a lone group in 12 cycles
                and a four-way run that reaches the bound of 39 cycles
``config``      writes and raw writes with one and two flipped bits, and reads
                of rows 0 and 255 of every bank, index 3,071 taken and 3,072
                or more refused
``bist_fault``  a stuck bit in each of macros 12 to 15 alone, each reported
                by its model's name and address, all 16 macros failing
                together, a passing run, and a status of exactly 146 bits
==============  ==============================================================

6.3 Bank-split proof
--------------------

``tests/bank_split_proof.sh`` proves the bank decode of the lane's
stages 4 to 6 (specification, section 14.5) in two parts. The first
proves that the SEC-DED decode restores every entry after any
single-bit error (SBY, abc pdr, 93 s). The second takes the RTL of
``lane_rid_table`` and ``lane_pasid_check`` with the part's define,
reads its clock gates as load enables, and proves by k-induction (SBY,
smtbmc and z3, depth 6) that the bank, the row and ``CONTEXT_RANGE``
equal those of the decoded base plus the PASID for every word that the
RID macro returns and every PASID (35 s). Row and bank are stated as
row x 12 + bank equal to the sum, with the bank below 12, and
``CONTEXT_RANGE`` as the sum being 3,072 or more. Four covers are
reached first. Together the two parts cover every base, PASID and
single-bit error of the stored entry. On the tree's RTL the script
reports ``bank-split: PASS`` in 129 s.

With ``--patch tests/cases/bank_split_sign_lost.patch``, which always
adds the corrected bit's pair and never takes it off, the proof is
refuted at step 5. The proof leaves out the following.

* ``front_hold`` is held low, so stalls are left to the benches.
* Only entries whose earlier checks pass are considered.
* The priority of ``CONTEXT_RANGE`` among the checks is not proved.

6.4 Sign-off figures of function
--------------------------------

Sign-off's function checks were run whole, with the layouts, on the
1.25 GHz configurations of the eight-bank part (runs S63 and S64) and
on both configurations of the twelve-bank part (S68 and S69), on the
tree's RTL with the flit-mode access check. Their figures are listed
below. The mutant scores count the extra benches.

==================  ============  ============  ====================  =========  ========
Configuration       Lines         Branches      Mutants, all          Control    Faults
==================  ============  ============  ====================  =========  ========
``acs_lane_1250``   100%          100%          29 of 30 (1 proved    20 of 20   5 of 5
                                                equivalent, 1 set
                                                aside)
``acs_top_1250``    99.79%        99.76%        29 of 30              20 of 20   9 of 9
``acs_lane_b12``    100%          100%          29 of 30 (1 proved    20 of 20   6 of 6
                                                equivalent, 1 set
                                                aside)
``acs_top_b12``     99.79%        99.77%        29 of 30              20 of 20   11 of 11
==================  ============  ============  ====================  =========  ========

The top's only uncovered line and branch are the ``default`` arm of a
case in ``cfg_decoder.sv`` (line 285). The survivors are
``lane_rid_table.sv:131`` in the lane and ``bank_arbiter.sv:162`` at
the top, in both parts.

In the whole sign-off runs of the part on its first pass, the design's
own bench alone covered 100% of the lane's lines and branches and
99.6% and 99.5% of the top's. At the release bars, which count that
bench alone, the lane's run on b12-L6 scored 96.7% of all mutants and
95.0% of control, and the top's run S55 96.7% and 100%. The planted faults
passed there as well, 6 of 6 in the lane and 11 of 11 at the top. The
two faults added for the part are ``twelve_bank_idcode.patch``, which
restores the eight-bank IDCODE and is caught by ``tap``, and
``base_correction_dropped.patch``, which splits the stored base without
the bit that SEC-DED corrects and is caught by ``ecc``. The faults of
earlier rows whose patches the part's RTL moved were written again and
act in both parts.

6.5 Survivors of the part
-------------------------

At the default draw each level of both parts keeps one survivor, the
same in both parts, and each changes nothing that the interface
specification defines at the top's ports.

=====================================  ==========================================
Mutant                                 Why no test catches it
=====================================  ==========================================
``bank_arbiter.sv:162``, bit 1 of the  starts the round-robin order at another
round-robin pointer                    lane, which the interface specification,
                                       section 2.6, states is not visible at the
                                       ports
``lane_rid_table.sv:131``,             the macro enable and every output stay the
``out_maint`` stuck at 1 in            same
``table_read``
=====================================  ==========================================

A second draw (``--seed 2``) leaves five or six further survivors in
logic that both parts share: the decoder's quiet term, the reset
synchronizer's first stage, the BIST compare, a ``front_hold`` term in
the arbiter and the reset of the BIST controller's ``finished``. They
have not been addressed (section 4).

6.6 Project checks of the part
------------------------------

With ``PART=b12`` the own checks read the part's layouts under
``build/b12/`` and write under ``build/own/b12/``. On the first pass,
layouts b12-L6 and b12-T16 at 800 ps, ``make PART=b12 own-checks
GRADE=1250`` passed every check in 1 min 32 s, with the results below.

====================  ==============================================================
Check                 Result on b12-L6 and b12-T16
====================  ==============================================================
``scan-shift``        16 chains pass, four of 1,382 cells, eleven of 1,381 and one
                      of 1,380 (0.14%), 200 bits compared on each
``fourstate``         12 runs on the RTL, and no unknown on the six control outputs
                      over 476 cycles on the netlist
``bist``              all 16 macros pass on the final netlists, and macro 13
                      (``gen_bank[9]``) made to fail at 0xA7 is reported by name
                      and address
``tap-table``         IDCODE 0x0AC5C001 and ``MBIST_STATUS`` of 146 bits, 18 rows
``layout-figures``    lane rows 56.0% full, SLVT 8.7% (top 25.6%), hold buffers
                      4.38%, chains 1,380 to 1,382
``flat-timing``       setup +12.5 ps at SS, hold +9.1 ps at FF, skew 78.5 and
                      87.1 ps at SS, every mode
``scan-map``          22,099 rows, every parity traced, no error
====================  ==============================================================

``make PART=b12 own-selftest`` saw every check refuse its bad input
(7 of 7). ``make PART=b12 handoff`` wrote the part's 38 views into
``build/handoff/b12``, with ``model-timing`` within +1.0 and -10.0 ps
of the routed top at every data port at each corner and
``handoff-sdc-read`` passing on every resolved constraint file. The
lane assertions, ``scan-diagnose`` and ``decoder-equiv`` have not been
run for the part, and the power estimate at placement does not take
the part. With the same scripts on the eight-bank part's release
layouts, every own check passed with release 2.1's figures, flat
timing at 888.8 ps gave +65.5 ps, the scan map traced 21,755 cells,
and ``make own-selftest`` saw all 15 bad inputs refused.

In the part's sign-off runs S54 and S55, ``rtl`` rests 124 of the lane's
15,826 compare points and 60 of the top's 9,351 on 20,000 random
cycles, and the DRC deck ran on 36 of the lane's 75 windows and 112 of
the top's 558. No ``--release`` run of the part has been made.
