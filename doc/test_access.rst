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
macros and reads its results. The test ports, their timing and the
reset behaviour are given in the Fornacite-ACS interface specification,
sections 1 and 7. This document gives the TAP's instructions, the
layout of the BIST results, the scan chains as built, and the scan-cell
map that failure diagnosis reads.

2 TAP
=====

2.1 Instruction register
------------------------

The instruction register is 4 bits wide. It captures ``0b0001`` in
Capture-IR and takes the shifted value in Update-IR. ``trst_n`` and
the Test-Logic-Reset state both load ``IDCODE``. Instruction and data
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
0x1    ``IDCODE``        32        device identification           loads 0x0AC50001                no effect
0x8    ``MBIST_CTRL``    1         BIST run bit                    loads the current run bit       loads the run bit from the
                                                                                                   shifted value
0x9    ``MBIST_STATUS``  110       BIST results (section 3)        loads the status vector         no effect
0xF    ``BYPASS``        1         one-bit path from TDI to TDO    loads 0                         no effect
=====  ================  ========  ==============================  ==============================  ===========================

A rise of the run bit starts a BIST run and a fall aborts it. The run
bit is cleared by ``trst_n`` and by the Test-Logic-Reset state, however
it is reached, so a run in progress is aborted by either.

3 Memory BIST
=============

3.1 Running the BIST
--------------------

A run is started and read back through the TAP as follows.

#. Load ``MBIST_CTRL``, shift in 1 and pass Update-DR.
#. Load ``MBIST_STATUS`` and read it until ``busy`` is 0 and ``done``
   is 1. The march takes 2,560 ``clk`` cycles (2.28 us at 888.8 ps)
   plus its latency, and ``table_init`` then needs 256 more cycles.
#. Read ``fail`` and ``address`` from the same capture.
#. Load ``MBIST_CTRL`` and shift in 0, so that the next 1 makes a new
   rise.

The core starts a run only on a rise of the run bit that it sees after
its own reset has ended and after ``table_init`` has finished. Every
table entry is lost, and ``table_init`` writes all 12 macros to zero
after each run, aborted or not.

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

4.2 Lengths
-----------

The lengths below are those of the final (routed) stage of both
levels. The chains are stitched at global placement, and no later
stage changes their order or length. Each lane instance carries the
same four segments.

=========  =========  ===========  ============  ==========  ============
Chains     Top        Top lockup   Lane segment  Lane cells  Chain length
           cells      latches
=========  =========  ===========  ============  ==========  ============
0          92         1            0             1,330       1,422
4, 8       91         1            0             1,330       1,421
12         91         2            0             1,330       1,421
1          91         2            1             1,330       1,421
5, 9       91         1            1             1,330       1,421
13         91         3            1             1,330       1,421
2, 6, 10   91         1            2             1,330       1,421
14         91         2            2             1,330       1,421
3, 7       91         1            3             1,329       1,420
11, 15     91         2            3             1,329       1,420
=========  =========  ===========  ============  ==========  ============

The lane segments hold 6, 4, 5 and 4 lockup latches in segments 0 to
3. The chains hold 22,733 scan cells in all (1,457 at the top and
5,319 in each lane), and differ in length by at most 2 cells, or
0.14%. One load or unload takes 1,422 shift cycles, 14.22 us at
100 MHz.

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
lockup latches                         99     on the chains, with no shift position
=====================================  =====  ========================================

5 Scan map
==========

5.1 Files
---------

``make scan-map`` writes the map from the netlists and DEF files of the
latest stage of both levels and checks it. The files below are written
to ``build/scan_map/`` and are handed over with the netlists.

==========================  ================================================
File                        Content
==========================  ================================================
``acs_top_scan_map.tsv``    one row for every scan cell of the 16 chains
``acs_top_unscanned.tsv``   every other sequential cell, with its reason
==========================  ================================================

Both files are tab-separated. Lines that begin with ``#`` name the
netlists and layouts read, the chain lengths and the cut of the fan-in
lists. The next line holds the column names.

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
with ``+N more``. In the final stage 179 cells have such a cut list,
most of them the output registers of ``lane_access_check``, and 116
cells have an empty cone because synthesis tied their D pin.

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
the port. A tester bit that differs from the expected value at
position ``c`` of chain ``k`` names the map row with that chain and
position. Its fan-in cone gives the candidate locations that the
method of *Diagnosis of Multiple Arbitrary Faults with Mask and
Reinforcement Effect* traces back from each failing observation point.
The parity column turns the level seen at the port back into the value
captured by the cell.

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
