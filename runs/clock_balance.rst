.. ------------------------------------------------------------------
.. clock_balance.rst   Skew across the hierarchy and hold padding
.. ------------------------------------------------------------------

===========================================
Clock balance across the hierarchy (L6, T6)
===========================================

1 Failing figures
=================

On layouts L4 and T5 the lane's sign-off run (S6) failed only on port
skew, and the project's flat check measured 192 ps of skew across the
hierarchy against the specification's 100 ps.

.. code-block:: text

   clocks  port_skew/func/SS/clk  0.05498 ns (at most 0.04444), u_egress.hdr_out_slot, 272 registers
   flat func  skew clk ss  191.9 ps (latency 173.8 to 365.7 ps)  at most 100 ps  FAIL

A dump of every clock pin's arrival in the flat netlist at SS showed
four causes.

* Three bank SRAMs shared one leaf of the top's tree with no buffer of
  their own. Their pins came 90 ps after the mean, and three bank
  registers on a leaf that the late-leaf step had moved came 70 ps
  before it.
* The lane's egress and status registers hung on a late branch, 55 ps
  after the lane's mean, so that their clock gates met the
  ``hdr_out_ready`` enable at its 690 ps budget.
* The lane's SRAM hung two tree levels above its leaf, 55 ps early.
* The check took the earliest rising edge against the latest falling
  edge, which no register sees.

2 Fixes
=======

Flat timing of L4 and T5 showed the top delivering ``hdr_out_ready``
580 to 590 ps after the lanes' mean arrival, so its budget moved to
630 ps (specification, section 12.1). The gate copies then hang at
the mean, and the late branch is gone.

The clock stage now hangs each SRAM pin on a buffer of its own beside
the pin, on the tree net whose arrival brings it nearest its target,
and does so after the register tree has its final delay. Gate copies
(at most six to a buffer) and lockup latch gates are hung by their
registers' measured arrival. Lanes that land early get small buffers
ahead of their own. The flat check judges each edge on its own, and
``flat-skew-bad`` holds the same layout to 20 ps, which must fail.

The tries that led to layout T6 are listed below. Each rebuilt the top
from the tree stage. Skew is the flat check at SS, rising edge, except
where the edges were still mixed. Hold buffers are the top's own.

====  ==================================================  ================  ==========  =============
Try   Change                                              Skew, SS (ps)     Top hold    Flat setup,
                                                                            buffers     hold (ps)
====  ==================================================  ================  ==========  =============
T5    as signed off in S7                                 191.9 (mixed)     1,926       +9.3, +8.5
a     own SRAM buffer at the tree driver, before the      182.1 (mixed)     n/r         +27.9, +8.4
      tree delay
b     SRAM buffer at the pin, after the tree delay,       113.8             n/r         +0.1, +6.0
      30 ps early
c     lockup gates by measured arrival, latches in the    111.5             n/r         +16.6, +6.5
      late-leaf step, SRAMs 20 ps early
d     SRAMs aimed at the mean                             76.3              2,456       +10.2, +6.5
e     d, with setup repair on global routes limited to    76.3              2,550       -5.3, +6.4
      failing paths
f     e, with hold repair that pads no end that meets     106.4             223         -40.4, -6.1
      its margin, top margin 3 ps
g     f, with the register tree aimed 8 ps before the     89.2              178         +38.6, +3.6
      lanes' mean
T6    g, with the top's hold margin at 6 ps               90.5              256         +20.0, +6.3
====  ==================================================  ================  ==========  =============

Four tries were taken back: SRAMs aimed 20 ps early with a wider
tolerance (108.2 ps, 3,041 hold buffers), a feed buffer at the tree
driver for every SRAM and moved leaf (158.8 ps, 4,521 hold buffers),
the lane's egress registers 10 ps late (flat setup -26.9 ps), and a
lane hold margin of 9 ps, whose new lane views moved the top's tree
(114.4 ps, flat setup -15.3 ps). The top's tree is built from the
lanes' views, so any change to the lane rebuilds it, and the skew of
these tries moved by up to 40 ps for small changes.

3 Hold padding
==============

In the tries with padding, 1,300 to 1,800 of the top's hold buffers
stood on the ``out_slot`` outputs, whose hold slack was +45.7 ps on
one routed layout before repair. The router pads every end that meets hold
narrowly, up to a share of the core's area, and the top's rows are
only a fifth full. Hold repair now mends only the ends that miss the
margin (``tools/pnr_commands.tcl``).

4 Register tree against the lanes
==================================

Try f moved the tree, and the top's registers came 8 to 10 ps after
the lanes on routed wires, although the tree stage's estimate put them
level. The flat check's port budgets count from the mean of all
registers, most of which are in the lanes, so the configuration ports
missed setup and hold in flat timing. The register tree now aims
8 ps before the lanes' mean, within half a delay buffer.

5 Results
=========

The figures before and after are listed below. L4 and T5 come from
S6, S7 and the own checks of that commit, and L6 and T6 from the whole
runs S9 and S10 of ``make signoff`` and the own checks of the same run.

===============================  ==============  ==============
Figure                           L4 and T5       L6 and T6
===============================  ==============  ==============
Lane port skew, SS               55.0 ps         21.6 ps
Lane setup, SS (sign-off)        +0.8 ps         +32.8 ps
Lane hold, FF (sign-off)         +8.1 ps         +2.3 ps
Top setup, SS (sign-off)         +14.9 ps        +40.1 ps
Top hold, FF (sign-off)          +9.0 ps         +4.7 ps
Flat setup, SS                   +9.3 ps         +20.0 ps
Flat hold, FF                    +8.5 ps         +6.3 ps
Flat skew, SS, rise and fall     191.9 (mixed)   90.5, 82.2 ps
Flat skew, FF, rise and fall     118.2 (mixed)   47.3, 49.5 ps
Hold buffers, lane               2,510           1,436 (4.12%)
Hold buffers, top                1,926           256 (0.98%)
===============================  ==============  ==============

The lane's hold margin is now thin at sign-off, since no end that
meets hold is padded. The skew of 90.5 ps leaves 9.5 ps to the limit,
and the tries above show that small changes to the lane move it by
more than that, so any change to either level must be followed by
``make flat-timing``.
