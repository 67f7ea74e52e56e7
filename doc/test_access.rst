.. ------------------------------------------------------------------
.. test_access.rst   TAP instructions, scan chains and scan map
.. ------------------------------------------------------------------

================================
Fornacite-ACS test access
================================

1 Test access
=============

Fornacite-ACS is tested through 16 scan chains and an IEEE 1149.1 TAP.
The chains cover every ``clk`` flop of the top and of the four lane
instances. The TAP starts the March C- memory BIST of all 12 SRAM
macros (16 in the twelve-bank part of section 6) and reads its
results. The test ports, their timing and the
reset behaviour are given in the Fornacite-ACS interface specification,
sections 1 and 7. This document gives the TAP's instructions, the
layout of the BIST results, the scan chains as built, and the scan-cell
map that failure diagnosis reads.

2 TAP
=====

2.1 Instruction register
------------------------

The instruction register is 4 bits wide. It captures ``0b0001`` in
Capture-IR and takes the shifted value on the falling edge of ``tck``
in Update-IR. ``trst_n`` and the Test-Logic-Reset state both load
``IDCODE``, the state on the falling edge. Instruction and data
registers shift least significant bit first, TDI is sampled on the
rising edge of ``tck``, and TDO changes on the falling edge. TDO is 0
outside Shift-IR and Shift-DR.

2.2 Instructions
----------------

The instructions are listed below. Every code that is not listed
selects ``BYPASS``. All data registers share one shift register, whose
serial input enters at the last bit of the selected length.

=====  ================  ========  ==============================  ==============================  ===========================
Code   Instruction       DR bits   Function                        Capture-DR                      Update-DR
=====  ================  ========  ==============================  ==============================  ===========================
0x1    ``IDCODE``        32        device identification           loads 0x3AC50001                no effect
0x8    ``MBIST_CTRL``    1         BIST run bit                    loads the current run bit       loads the run bit from the
                                                                                                   shifted value
0x9    ``MBIST_STATUS``  110       BIST results (section 3)        loads the status vector         no effect
0xF    ``BYPASS``        1         one-bit path from TDI to TDO    loads 0                         no effect
=====  ================  ========  ==============================  ==============================  ===========================

Bits 31:28 of ``IDCODE`` hold the version, which is 3 in release 2.1.
Parts of release 2.0 load 0x2AC50001, parts of release 1.2 load
0x1AC50001 and parts of releases 1.0 and 1.1 load 0x0AC50001, so the
version field tells a release 2.1 part, whose scan chains and scan map
are new, from an earlier one. The TAP table of the hand-off is
measured by simulation of the final netlist, and on release 2.1's
netlist it must give the table above with 0x3AC50001.

The run bit loads the shifted value on the falling edge of ``tck`` in
Update-DR, so a run starts or stops with ``tck`` stopped low after that
edge. A rise of the run bit starts a BIST run and a fall aborts it. The
run bit is cleared by ``trst_n`` and by the rising edge of ``tck`` that
enters Test-Logic-Reset, however that state is reached, so a run in
progress is aborted by either.

3 Memory BIST
=============

3.1 Running the BIST
--------------------

A run is started and read back through the TAP as follows.

#. Load ``MBIST_CTRL``, shift in 1 and pass Update-DR.
#. Load ``MBIST_STATUS`` and read it until ``busy`` is 0 and ``done``
   is 1. The march takes 2,560 ``clk`` cycles (2.05 us at 800 ps,
   2.28 us at 888.8 ps) plus its latency, and ``table_init`` then needs
   256 more cycles.
#. Read ``fail`` and ``address`` from the same capture.
#. Load ``MBIST_CTRL`` and shift in 0, so that the next 1 makes a new
   rise.

The core starts a run only on a rise of the run bit that it sees after
its own reset has ended and after ``table_init`` has finished, so a
rise made as late as three ``clk`` cycles before ``in_ready`` rises can
be ignored. Every table entry is lost, and ``table_init`` writes all
12 macros to zero after each run, aborted or not, and also after a fall
of the run bit before the march has begun. ``PORT_CFG`` and the lane
status counters keep their values.

Counted in rising edges of ``clk`` after the falling edge of ``tck`` in
Update-DR that sets the run bit, ``in_ready`` and ``cfg_req_ready``
fall at edge 4 on quiet ports and rise again at edge 2,830. Counted
from the edge that clears the run bit during the march, or from the
assertion of ``trst_n``, they rise at edge 268. The synchronizer can
add one edge to each figure, and the Fornacite-ACS interface
specification, section 7.3, gives what headers and configuration
requests in flight add.

The BIST was simulated on the final netlists of release 2.0 with
``clk`` at 1.25 GHz. Every macro passed, and a macro model made to fail
was reported by name and first failing address (macro 1, the RID
table of lane 1, address 0x59). Release 2.1 has no final netlist yet.
On its RTL the locked bench's ``bist`` and ``bist_fault`` runs pass,
and a second bench makes two runs in a row, on quiet ports and under
traffic, with the ports back after each.

3.2 Status register
-------------------

``MBIST_STATUS`` holds the fields below. While the core is in reset
and while a run is in progress every field but ``busy`` reads 0.

========  ===========  =======================================================
Bits      Field        Meaning
========  ===========  =======================================================
0         ``done``     the last run completed
1         ``busy``     a run is in progress
13:2      ``fail``     bit ``2+n`` is set when macro ``n`` failed
109:14    ``address``  bits ``14+8n+7`` to ``14+8n`` hold the first failing
                       address of macro ``n``
========  ===========  =======================================================

``done`` and ``busy`` reach ``tck`` through two-stage synchronizers.
``fail`` and ``address`` are captured only while the synchronized
``done`` is 1, and the core holds them stable from before ``done``
rises until after it falls. The address of a macro that passed reads 0.

The macros are numbered as follows.

=======  ===============================  =======================================
Macro    Table                            Instance
=======  ===============================  =======================================
0 to 3   RID table of lanes 0 to 3        ``u_laneN/u_rid_table.u_table.u_macro``
4 to 11  PASID-context banks 0 to 7       ``gen_bank[N].u_bank.u_ram.u_macro``
=======  ===============================  =======================================

4 Scan chains
=============

4.1 Structure
-------------

Chain ``k`` runs from ``scan_in[k]`` through segment ``k`` of the top
and segment ``k mod 4`` of lane ``k / 4``, to ``scan_out[k]``. The top
segment ends with a lockup latch (``DLLx1``) on the top's clock branch
before it enters the lane. Further lockup latches sit wherever a
segment passes from one branch of the clock tree to another. Cells
are ordered by placement within each clock branch. Shift runs with
``scan_en`` and ``scan_mode`` at 1 and ``clk`` at 100 MHz.

The scan flops are ``SDFH`` cells, whose only output is QN. Each cell
inverts the data it passes on, so a value seen at ``scan_out`` is
inverted once for every scan cell between the cell that stored it and
the port, the storing cell included. Lockup latches do not invert.

Every clock gate of both levels takes ``scan_en`` as its test enable,
so shift clocks every scan flop whatever the gate's own enable. The
gates added in release 2.1 follow the same rule: in the lane, those of
the stage 10 entry, the stage 11 data, the egress second entry data,
the decode command and a fifth payload queue entry, and at the top the
two gates of ``cfg_decoder`` and one of ``mbist_ctrl``
(Fornacite-ACS specification, section 4.8). In capture ``scan_en`` is
low and each gate follows its functional enable, so a flop behind a
gate that stays closed keeps the value that was shifted in.

4.2 Lengths
-----------

The lengths below are taken from the scan map of release 1.0's layouts
of both levels, whose chains releases 1.1 and 1.2 kept. The chains are
stitched at global placement, and no later stage changes their order
or length. Each lane instance carries the same four segments, and
``make scan-chain-table`` gives the same figures chain by chain
(section 5.6). Release 2.0 stitches the chains again on its own
placement. Its 16 chains hold 1,429 to 1,431 cells each, and the scan
shift simulation passes through all of them on the final layouts. The
chain table of its hand-off gives them chain by chain.

=========  =========  ===========  ============  ==========  ============
Chains     Top        Top lockup   Lane segment  Lane cells  Chain length
           cells      latches
=========  =========  ===========  ============  ==========  ============
0          92         1            0             1,339       1,431
4, 8       91         1            0             1,339       1,430
12         91         2            0             1,339       1,430
1          92         2            1             1,339       1,431
5, 9       91         1            1             1,339       1,430
13         91         3            1             1,339       1,430
2          92         1            2             1,338       1,430
6, 10      91         1            2             1,338       1,429
14         91         2            2             1,338       1,429
3, 7       91         1            3             1,338       1,429
11, 15     91         2            3             1,338       1,429
=========  =========  ===========  ============  ==========  ============

The lane segments hold 10, 4, 5 and 4 lockup latches in segments 0 to
3. The chains hold 22,875 scan cells in all (1,459 at the top and
5,354 in each lane), and differ in length by at most 2 cells, or
0.14%. One load or unload takes 1,431 shift cycles, 14.31 us at
100 MHz.

Release 2.1 stitches its chains again on its own placement. The
synthesis of its RTL gives 5,074 scan flops in each lane, 280 fewer
than release 2.0, because the slot and check fields are no longer
copied into stages 9 and 10. The top keeps release 2.0's 1,459,
because its new clock gates add no register. That is 21,755 scan cells
in all. On the release layouts the 16 chains hold 1,359 to 1,361
cells each, and the scan map of the final netlists traces all 21,755.

4.3 Cells outside the chains
----------------------------

The sequential cells below are not scanned.

=====================================  =====  ========================================
Cells                                  Count  Reason
=====================================  =====  ========================================
``u_reset_ctrl.u_reset_sync``          2      reset synchronizer, reset
                                              asynchronously from ``rst_n``
``u_tap_ctrl``, but its synchronizers  124    TAP flops on ``tck``, reset
                                              asynchronously from ``trst_n``
``u_tap_ctrl.u_done_sync`` and         4      synchronizers on ``tck``, without
``u_tap_ctrl.u_busy_sync``                    reset
lockup latches                         115    on the chains, with no shift position
=====================================  =====  ========================================

The counts are those of release 1.0. From release 1.1 the spare flops
of the spare-cell clusters (85 in releases 1.1 and 1.2) are also left
out of the chains, with their tied clock as the reason.

5 Scan map
==========

5.1 Files
---------

``make scan-map`` writes the map from the netlists and DEF files of the
latest stage of both levels and checks it. In release 2.0 that is the
spare-cell stage, whose layouts are handed over (``build/spare``). ``make scan-chain-table``
then writes the chain table from the map. The files below are written
to ``build/scan_map/`` and are handed over with the netlists.

===========================  ================================================
File                         Content
===========================  ================================================
``acs_top_scan_map.tsv``     one row for every scan cell of the 16 chains
``acs_top_unscanned.tsv``    every other sequential cell, with its reason
``acs_top_scan_chains.tsv``  one row for every chain, for the tester
===========================  ================================================

All three files are tab-separated. Lines that begin with ``#`` name the
files read, the netlists and layouts behind them, and for the map the
chain lengths and the cut of the fan-in lists. The next line holds the
column names.

5.2 Map columns
---------------

The map has the columns below.

===============  ============================================================
Column           Content
===============  ============================================================
``chain``        0 to 15
``position``     shift cycles from ``scan_out``, 0 for the cell that drives
                 ``scan_out`` directly
``parity``       1 when the value at ``scan_out`` is the inverse of the value
                 stored in the cell, counting every QN and inverter on the
                 way to the port
``instance``     instance name in the layout, with ``u_laneN/`` in front of
                 lane cells
``register``     RTL register that the cell implements, as the name kept by
                 synthesis, with ``u_laneN.`` in front of lane registers
``bit``          bit of the register, or ``-`` for a one-bit register
``partition``    ``acs_top`` or ``u_lane0`` to ``u_lane3``
``x_um``         x of the cell's center in top-level coordinates, in um
``y_um``         y of the cell's center in top-level coordinates, in um
``fanin_count``  number of sources in the fan-in cone
``fanin``        sources of the cone, sorted by name, or ``-`` when empty
===============  ============================================================

The fan-in cone of a cell is traced from its D pin back through
combinational cells, across the lane boundary in both directions. The
trace stops at flops, latches, clock gates, SRAM macros and input
ports of ``acs_top``. Its sources are listed by instance name, and
ports as ``port:NAME`` (for example ``port:in_slot[760]``). Tie cells
add no source. A list longer than 64 sources is cut after 64 and ends
with ``+N more``. In the map of release 1.0's layouts 178 cells have
such a cut list, most of them the output registers of
``lane_access_check``, and 116 cells have an empty cone because
synthesis tied their D pin.

Register bits follow the flattened bit order of packed arrays, so
``u_mbist_ctrl.status_address`` bit 53 is address bit 5 of macro 6.
Lane cells are placed in top-level coordinates through the lane's
placement, so that the y of a cell in ``u_lane2`` and ``u_lane3``,
which are placed mirrored (``FS``), runs opposite to its y in the lane's
own layout.

5.3 Unscanned cells
-------------------

``acs_top_unscanned.tsv`` has the columns ``instance``, ``cell``,
``partition``, ``x_um``, ``y_um`` and ``reason``. Lockup latches are
listed with their chain and the two positions that they sit between.

5.4 Use in diagnosis
--------------------

After a capture, the cell at position 0 drives ``scan_out`` before the
first shift, and shift ``c`` of the unload brings position ``c`` to
the port. A tester bit that differs from the expected value on
``scan_out[k]`` in unload cycle ``c`` (cycle 0 being the strobe before
the first shift) therefore names the map row with chain ``k`` and
position ``c``. The parity column turns the level seen at the port
back into the value captured by the cell. The fault lies in that cell,
in the logic of its fan-in cone, or on one of the cone's sources.

``make scan-diagnose FAILS="K:C ..."`` takes one ``K:C`` word for each
failing bit, with ``K`` the ``scan_out`` bit and ``C`` the unload
cycle. It prints the map row and the fan-in list of each failure. A
failure that names no scan cell (a bit outside 0 to 15, or a cycle at
or beyond the length of its chain) is refused with a non-zero exit and
a message that begins ``no scan cell at``, and nothing else is printed.
``make scan-diagnose-bad`` runs the command on each line of
``tests/cases/scan_diagnose_bad.txt`` and fails unless every line is
refused with that message.

Several failing cells are combined as in *Diagnosis of Multiple
Arbitrary Faults with Mask and Reinforcement Effect*. The method traces
back from all failing observation points of a pattern together
(section "Proposed diagnosis methodology overview", slide 6), and
chooses first the candidate locations that appear in the most failures
(section "Candidate location choosing and ranking", slide 13). One
fault can mask or reinforce the effect of another (section
"Multiple-fault mask and reinforcement effect", slide 4), so a location
that explains only some of the failing cells stays a candidate. The
command applies this to the sources of the cones. Each source is
counted by the number of failing cells whose cone holds it. Sources
shared by two or more cones are listed first, ranked by that count,
and the sources unique to each cone follow with their counts. A source
that lies in every cone can explain all failures on its own. The
command traces cones and simulates no fault, so it does not score
fault tuples as the method does, and its lists are candidates to be
narrowed by fault simulation or physical analysis. When a fan-in list
was cut at 64 sources, the command says so and reports the
combination as incomplete, because the sources past the cut are
missing from both lists.

As an example, taken from the map of release 1.0's layouts, a pattern
that fails on ``scan_out[5]`` in unload cycle 1373 is traced as
follows.

::

   make scan-diagnose FAILS="5:1373"

   failure 1: scan_out[5] cycle 1373
     chain 5 position 1373 parity 0
     instance   u_cfg_decoder.target[0]$_SDFFE_PP0P_
     register   u_cfg_decoder.target bit 0
     partition  acs_top at 22.005 115.695 um
     fan-in     9 sources

The cell is bit 0 of the ``target`` field of ``cfg_decoder``. Its cone
holds the field's own flop, ``beat_data[56]``, ``beat_valid``, the
three ``state`` flops, stage 19 of the reset pipeline and the ports
``rst_n`` and ``scan_mode``.

If the same pattern also fails on ``scan_out[4]`` in cycle 1347, which
holds bit 2 of the same field, the two cones are combined.

::

   make scan-diagnose FAILS="5:1373 4:1347"

   combined cones of 2 failures
     shared by two or more cones: 7 sources, 7 of them in every cone
       2   port:rst_n                            failures 1,2      input port of the top
       2   port:scan_mode                        failures 1,2      input port of the top
       2   u_cfg_decoder.beat_valid$_SDFF_PP0_   failures 1,2      chain 5 position 1422, acs_top at 20.709 123.255
       2   u_cfg_decoder.state[0]$_SDFF_PP0_     failures 1,2      chain 5 position 1414, acs_top at 23.031 120.285
       ...
     unique to failure 1: 2 sources
       1   u_cfg_decoder.beat_data[56]$_DFF_P_   chain 2 position 1397, acs_top at 9.909 39.825
       1   u_cfg_decoder.target[0]$_SDFFE_PP0P_  chain 5 position 1373, acs_top at 22.005 115.695
     unique to failure 2: 2 sources
       1   u_cfg_decoder.beat_data[58]$_DFF_P_   chain 3 position 1375, acs_top at 9.261 85.455
       1   u_cfg_decoder.target[2]$_SDFFE_PP0P_  chain 4 position 1347, acs_top at 20.601 122.445
   diagnosis: 7 sources in every cone, so one fault among them can explain every failure

The seven shared sources feed the field's load enable (``state`` at
``IDLE`` with ``beat_valid``) and its synchronous reset, which comes
from the reset pipeline or, with ``scan_mode`` at 1, from ``rst_n``.
One fault in that logic explains both failures and is ranked first. A
fault on the data path of one bit (``beat_data[56]`` or
``beat_data[58]``) explains only its own failure, so the pair would
need two such faults. The failing cells and the shared ``state`` and
``beat_valid`` flops lie within x 20.6 to 23.3 um and y 115.7 to
123.3 um of the top, which is the first area to inspect.

5.5 Consistency check
---------------------

The map is checked after it is written. The check fails unless every
rule below holds.

* Positions 0 to length - 1 of each chain appear exactly once.
* Each chain length equals the top segment plus the lane segment
  recorded when the chains were stitched, and the cells appear in the
  stitched order.
* The parity of every row agrees with a trace forward from the cell's
  output through buffers, inverters, lockup latches and the lane
  boundary to the next cell or to ``scan_out``.
* ``scan_in[k]`` reaches the cell at the last position of chain ``k``.
* Every sequential cell of the design is in exactly one of the two
  files, and none is outside the chains without a reason.

``make scan-map-bad`` drops, repeats and inverts the rows listed in
``tests/cases/scan_map_errors.txt`` in a copy of the map, and fails
unless the check reports the missing position, the repeated position
and the wrong parity.

5.6 Chain table
---------------

``make scan-chain-table`` writes ``acs_top_scan_chains.tsv`` from an
existing map and the file of unscanned cells, and fails with a message
when either is missing. It also fails when a chain's rows do not cover
its length, or when the chain's top and lane cells interleave. The
table has the columns below.

==================  =========================================================
Column              Content
==================  =========================================================
``chain``           0 to 15
``scan_in``         scan input port of the chain
``scan_out``        scan output port of the chain
``length``          scan cells, equal to the shift cycles of one load or
                    unload
``lane_partition``  lane instance that holds the lane segment, ``u_lane0``
                    to ``u_lane3``
``top_cells``       scan cells in the top segment
``lane_cells``      scan cells in the lane segment
``lockup_latches``  lockup latches of the chain, at the top and in the lane
``parity_first``    map parity of position 0, the cell next to ``scan_out``
``parity_last``     map parity of position length - 1, the cell next to
                    ``scan_in``
==================  =========================================================

In the map of release 1.0's layouts every chain has a ``parity_first``
of 1, and ``parity_last`` is 1 on the chains of odd length and 0 on the
others.

6 Twelve-bank part
==================

The twelve-bank part, which becomes release 3.0, has the TAP, BIST and
scan structure of sections 2 to 5 with 16 macros. Its figures are
those of its first pass, layouts b12-L6 and b12-T16, unless another layout is
named.

6.1 Instructions
----------------

Two rows of the instruction table differ in the part. They are given
below, and the other rows are those of section 2.2.

=====  ================  ========  ==============================  ==============================  ===========================
Code   Instruction       DR bits   Function                        Capture-DR                      Update-DR
=====  ================  ========  ==============================  ==============================  ===========================
0x1    ``IDCODE``        32        device identification           loads 0x0AC5C001                no effect
0x9    ``MBIST_STATUS``  146       BIST results (section 6.2)      loads the status vector         no effect
=====  ================  ========  ==============================  ==============================  ===========================

The IDCODE holds version 0 and part number 0xAC5C, where the
eight-bank parts hold 0xAC50. The TAP table check of the part compares
the simulated table with ``tests/cases/tap_instructions_b12.txt``. It
passed on the final netlists of b12-L6 and b12-T16.

6.2 Status register
-------------------

``MBIST_STATUS`` of the part holds the fields below, with the rules of
section 3.2.

========  ===========  =======================================================
Bits      Field        Meaning
========  ===========  =======================================================
0         ``done``     the last run completed
1         ``busy``     a run is in progress
17:2      ``fail``     bit ``2+n`` is set when macro ``n`` failed
145:18    ``address``  bits ``18+8n+7`` to ``18+8n`` hold the first failing
                       address of macro ``n``
========  ===========  =======================================================

The macros of the part are numbered as follows.

=======  ===============================  =======================================
Macro    Table                            Instance
=======  ===============================  =======================================
0 to 3   RID table of lanes 0 to 3        ``u_laneN/u_rid_table.u_table.u_macro``
4 to 15  PASID-context banks 0 to 11      ``gen_bank[N].u_bank.u_ram.u_macro``
=======  ===============================  =======================================

A run takes 2,560 cycles plus its latency, as in the eight-bank part,
because all macros are tested in parallel. On the final
netlists of b12-L6 and b12-T16, every macro passed, and a model of macro 13
(``gen_bank[9]``) made to fail at address 0xA7 was reported by name
and address. The part's extra bench fails a bit in each of macros 12
to 15 alone, and all 16 together, and checks that the status is
exactly 146 bits long (Fornacite-ACS verification summary, section
6.2).

6.3 Scan chains
---------------

On b12-L6 and b12-T16 each lane segment holds 1,278 or 1,279 cells and
each top segment 102 or 103, so the 16 chains hold 1,380 to 1,382
cells, 22,099 in all, within 0.14% of each other. The part has three
reset synchronizers of two flops each, the west one of the eight-bank
part and one each for the south and east ports, and all six flops stay
out of the chains. The scan shift simulation passed through all 16
chains and the scan map traced 22,099 cells with no error on these
layouts. The part's scan map is written to ``build/scan_map/b12/``.
