.. ------------------------------------------------------------------
.. signoff.rst   Whole sign-off runs of the lane and the top
.. ------------------------------------------------------------------

=====================
Sign-off runs to GDS
=====================

1 Lane, first whole run (S1, layout L1)
=======================================

The first whole run of the lane took 13 min 54 s and 3.2 GB. Timing
met in every mode and corner (setup +13.7 ps at SS, hold +8.2 ps at
FF), and placement, routing, grid, macros and crossings passed. The
GDS was missing when the decks started, so DRC and LVS did not run.
The failing items that belonged to the layout are listed below.

.. code-block:: text

   electrical  port_buffers   94 ports meet logic with no buffer or pad between
   ir          drop/VSS       0.43157 % (at most 0.4), 3.02 mV at clkbuf_3_1__f_clk
   clocks      port_skew/func/SS/clk  0.070595 ns (at most 0.04444),
               u_egress.hdr_out_slot[233]$_DFF_P_/CLK at 0.2861, mean 0.2155

The fixes were a buffer at every switching port in the placement
stage, M5 straps at 2.7 um in place of 5.4 um, and the split egress
gates of ``lane_clock_tree.rst``. A run of ``clocks``, ``electrical``,
``ir``, ``drc`` and ``lvs`` on layout L2 (S2) then failed only on rows
of the pending list under which nothing failed any more.

2 Overlapping runs (S3)
=======================

A dry run of the new ``signoff`` target (``make -n``) still executed
its recipe, because the recipe calls ``$(MAKE)``. It started whole
runs of the lane and the top while a whole lane run was already going,
and both lane runs wrote into the same folder. Their lane results are
not used. The top result of that run (layout T2) showed the setup miss
on ``scan_out[2]`` (-31.6 ps), clock slew at lockup latches (115 ps at
TT against 60 ps), a reset input without a buffer and a static drop of
4.7% (VDD) and 6.0% (VSS). The target now names the sub-make only on
the lines of the project's own checks, so that a dry run starts no
sign-off run.

3 ``make signoff`` (S4, layouts L3 and T3)
==========================================

The target rebuilt both levels from synthesis, since the platform
settings had changed, and ran the two levels in turn. The lane's
verdict and items are listed below.

.. code-block:: text

   SIGNOFF FAIL acs_lane (not signed off): 23 passed; failed: ir, clocks,
     electrical, sdc, record
   sdc  output_delay/capture  scan_out[0] .. scan_out[3]: [0, 0.2] ns against
        the mean clock arrival at SS (min at most 0, max at least 0.4)
   sdc  output_delay/bist     (the same four ports)

The ``ir``, ``clocks``, ``electrical`` and ``record`` items failed only
because rows of the pending list cover checks that now pass. The two
``sdc`` items are the capture and BIST constraints of the scan
outputs, which the mode files set to 0.2 ns against the 0.4 ns of the
limits. The lane figures of that run are listed below.

=======================  ==============
Figure                   Lane (L3)
=======================  ==============
Setup slack, SS          +2.1 ps
Hold slack, FF           +6.4 ps
Port skew, SS            39.6 ps
Clock slew at TT         32.8 ps
Static drop              0.25%
Router markers           0
DRC, LVS                 pass, pass
Cell area                2,826 um2
Utilisation              58.9%
Hold buffers             1,794 (5.2%)
=======================  ==============

The top's run of the same target failed on the items below, besides
rows of the pending list under which nothing failed.

.. code-block:: text

   rtl        registers      1 of 1587 registers' next states differ from the RTL: u_tap_ctrl.run
   crossings  reset/rst_n    rst_n reaches u_lane0.hdr_in_valid, which is no flip-flop, ...
   ir         drop/VDD       4.7163 % (at most 2), 33 mV at u_lane2 (86.184, 85.239)
   ir         drop/VSS       5.9737 % (at most 2), 41.8 mV at u_lane1 (86.202, 183.873)
   clocks     slew/func/TT   110.16 ps (at most 60), scan_lockup_13_end/CLK; 10 of 1610 pins over
   levels     acs_lane       build/signoff/acs_lane/report.json says FAIL, but changed since:
                             rtl/top/reset_ctrl.sv, rtl/top/tap_ctrl.sv

Setup (+8.1 ps) and hold (+10.1 ps) met in every mode and corner, and
DRC, LVS, routing, grid and antenna passed. The ``rtl`` and
``crossings`` items come from the synthesized netlist and the RTL,
which changed during the run.

4 Drop and clock slew at the top
================================

The drop sat under the middle of lanes 1 and 2, fed from single
1.6 um M8 and M9 straps at each bump and M7 pairs every 10.8 um. A
run of ``ir`` alone on a scratch build measured each change.

==========================================  ===========  ===========
Grid                                        VDD drop     VSS drop
==========================================  ===========  ===========
One 1.6 um M8 and M9 strap a bump           4.72%        5.97%
Three 2 um straps a bump, 5 um apart        3.04%        3.96%
The same, and M7 pairs every 5.4 um         2.36%        3.40%
==========================================  ===========  ===========

The clock slew at the lockup latches came from copies of split gates
whose group reached a latch far from the rest of it. The groups were
made compact (nearest neighbour first) and cut from eight to four
registers.

5 Top, whole run on layout T4 (S5)
==================================

The last whole run of the top judged layout T4 in 20 min 33 s and
5.1 GB. Setup (+19.9 ps at SS) and hold (+8.3 ps at FF) met in every
mode and corner, and DRC, LVS, routing, crossings, the RTL check,
equivalence, mutants and the goals passed. The other failed checks
(gatesim, rtl, crossings, power, electrical, record) failed only on
rows of the pending list under which nothing fails now, and levels
waits for a passing run of the lane. The static drop is still over the top's share of
2.0%.

.. code-block:: text

   ir  drop/VDD  2.359 % (at most 2), 16.5 mV at u_lane2 (86.184, 85.239)
   ir  drop/VSS  3.3993 % (at most 2), 23.8 mV at u_lane0 (86.202, 231.921)

The clock checks still fail on two items. Slew at lockup latches fell
from 110 ps to 85 ps (8 pins over 60 ps at TT), and four port
registers of ``u_cfg_decoder`` behind one group of a split gate came
70 ps after the mean.

.. code-block:: text

   clocks  slew/func/TT         84.956 ps (at most 60), scan_lockup_13_end/CLK; 8 of 1610 pins over
   clocks  port_skew/func/SS    0.069869 ns (at most 0.04444),
           u_cfg_decoder.context_select[3]$_SDFF_PP0_/CLK at 0.362, mean 0.2921

A lockup latch closes a segment far from the registers of its gate,
so its copy of the gate drives a long wire. Such latches need a copy
of their own, and a group's hanging point must be chosen by its own
latest register rather than by the gate's widest group. Neither was
tried.

The feed points are one point a bump, and the drop is highest under
the middle of the lanes, between bumps. A point for each strap under
a bump's pad, or more straps on M8, are the next steps. The result
also notes that the workload fails on the final netlist of the top, so
the drop rests on power that no passing workload has confirmed.
