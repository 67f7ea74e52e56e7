.. ------------------------------------------------------------------
.. verification.rst   Bench runs, mutant survivors and known gaps
.. ------------------------------------------------------------------

==================================
Fornacite-ACS verification summary
==================================

The top-level testbench (``tb/acs_tb.sv``) drives ``acs_top`` at its
ports and checks every output against the reference model
(``model/acs_model.sv``). The lane is tested where it stands, as
``dut.u_lane0`` to ``dut.u_lane3``. The bench was written from the
interface specification by an engineer who did not write the RTL.

1 Runs
======

The bench has the twelve runs below. All pass on the RTL with
``bash tests/run_bench.sh`` (12 passed, 0 failed, about 4 s of
simulation).

=================  ===========================================================
Run                Content
=================  ===========================================================
``workload``       10,000 groups of uniform traffic, prints
                   ``FIGURE headers_per_cycle`` (2.447)
``latency``        no conflicts and no back-pressure, prints
                   ``FIGURE latency_cycles`` (12)
``conflicts``      two-, three- and four-way bank conflicts and shared rows
``backpressure``   ``out_ready`` windows at every offset, single-cycle pulses,
                   a receiver that waits for ``out_valid``
``config``         table and port register accesses at every offset from a
                   held lookup, status counters
``checks``         every reason code and routing outcome, range edges,
                   completions outside the table
``ecc``            single and double errors in both tables
``resets``         each reset alone in mid-traffic, reset with a refused group
``reset_timing``   minimum reset lengths, alone and together, at each cycle of
                   the clock crossings
``tap``            TAP reset with ``tck`` stopped, IDCODE, BYPASS, IR capture
``bist``           March C- on all 12 macros, BIST with headers in flight,
                   abort by five TMS ones
``bist_fault``     one SRAM model made to fail, reported by macro and address
=================  ===========================================================

2 Mutant survivors
==================

The sign-off mutant check passes its bars on both levels. The
survivors of its default draw were each traced through the RTL and
simulated against the unmutated design over 40,000-cycle random runs.
None changes a port value that the interface specification defines,
so no test was added for them. They are listed below with the reason.

================================  ============================================
Mutant                            Why no port shows it
================================  ============================================
``lane_payload.sv:75`` reset      payload entries are read only after a push
term of the entry gate enable     has written them
``lane_rid_table.sv:128``         fills the spare entry for a slot with no
``out_maint`` stuck at 1          lookup, which nothing reads
``lane_rid_table.sv:108``         an extra RID read for a maintenance slot
``command[74]`` stuck at 1        that carries no header
``lane_rid_check.sv:53``          extra SRAM reads and a request address
``lookup_read`` stuck at 1        that the arbiter ignores; only
                                  ``cfg_rsp_data`` changes while
                                  ``cfg_rsp_valid`` is low
``lane_decode.sv:78`` read        an extra read response for a write, which
opcode compare stuck at 1         the top ignores
``lane_status.sv:107`` status     counts headers that left after the command
load enable stuck at 1            beat, which the specification allows
``lane_rid_table.sv:127``         a power-saving SRAM enable; only
``!front_hold`` stuck at 1        ``cfg_rsp_data`` changes while
                                  ``cfg_rsp_valid`` is low
``lane_status.sv:75`` counter     needs 2^32 forwarded headers
saturation
``lane_decode.sv:76``             an unused RID read and a response that the
``command[75]`` stuck at 1        top does not select
``bank_arbiter.sv:160``           changes the round-robin order, which the
round-robin pointer bit           specification leaves free
================================  ============================================

3 Project checks
================

The project's own checks run on the final netlists and layouts, and
each has a bad input that it must refuse (``make own-selftest``). They
are listed below, with the last results of ``make signoff`` (runs S9
and S10 of the run records).

====================  =======================================  ==========================================
Check                 Result                                   Bad input, refused
====================  =======================================  ==========================================
``scan-shift``        16 chains of 1,420 to 1,422 cells pass   a chain table with wrong lengths
``fourstate``         no control output unknown after reset    the bench with reset held off
``bist``              all 12 macros pass, a failing model      a stuck cell reported by macro and address
                      reported by macro and address
``layout-figures``    SLVT 2.3%, hold buffers 3.65%, lane      a small layout with planted misses
                      rows 55.1% full, chains within 0.14%
``flat-timing``       setup +20.0 ps, hold +6.3 ps, skew       a 300 ps clock, and the same layout held
                      90.5 ps at SS and 47.3 ps at FF           to 20 ps of skew
``scan-map``          22,733 cells traced, 0 errors            a map with planted errors
====================  =======================================  ==========================================

The skew check took the earliest rising edge against the latest
falling edge until layout T6, which no register sees. It now judges
each edge on its own. On layouts L4 and T5 the mixed figure was
191.9 ps, the rising edge alone 191.6 ps and the falling edge 178.4 ps.

4 Known gaps
============

The following weaknesses are known and not covered by a test.

* ``cfg_rsp_data`` is not defined while ``cfg_rsp_valid`` is low, so
  two of the survivors above can change it unseen. Defining it (held or
  0) would need an RTL change after the freeze.
* The lane's payload queue and ingress skid carry no overflow
  assertion. The assertions that stood there fired from random start
  states in the netlist simulations before reset had acted, and were
  removed. The scoreboard checks order and loss of every header.
* The reference model fixes ``NUM_BANKS`` at 8, and every run checks
  ``PORT_ID`` against it.
* The hold slack at FF is thin at sign-off, +2.3 ps in the lane and
  +4.7 ps at the top, since hold repair no longer pads ends that meet
  it. The skew across the hierarchy leaves 9.5 ps to its limit, and
  the top's tree moves with every change to the lane's views.
