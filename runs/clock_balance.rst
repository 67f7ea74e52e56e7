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

6 Cause of the sensitivity
==========================

The top's tree moved by up to 40 ps for small changes to the lane
(section 2). Every clock pin of the flat design was dumped at SS for
layouts L6 and T6, with the arrival at each lane's clock pin, and set
against the clock stage's log of the top. Six causes were found.

* The clock stage took a lane's latency as the midpoint of its view's
  earliest and latest clock tree paths at zero input slew, 186.6 ps.
  The earliest path is the lane's SRAM, clocked 30 ps early on
  purpose, and the latest is one group of configuration registers.
  The lane's registers had a mean latency of 197.0 ps from the pin,
  at the pin's slew of 27 ps. Both ends are single pins that move
  with any change to the lane, while the mean of 5,319 registers
  does not.
* Lane pins were timed at their late arrival, and the top's registers
  at the mean of early and late, as ``mean_clock_arrival`` takes it.
  The difference is about 8 ps at SS, so the two errors partly
  cancelled.
* The SRAM pins were hung after the register tree's delay, and their
  buffers loaded the tree's nets. The top's register mean moved from
  306.2 to 321.0 ps after the tree stage had judged it.
* One mid-level net, ``clknet_2_1__f_clk``, took 46 hung loads (late
  leaves, gate-copy buffers, SRAM buffers and latch gates). Routed, it
  had a slew of 143 ps and a delay of 92 ps, and the bank arbiter's
  registers below it came 38 ps after the top's mean.
* The long wires to the lanes' pins came out 5 to 12 ps faster once
  extracted than the tree stage's estimate, while the top's own tree
  buffers moved by 1 ps on average.
* The port budgets count from the register nearest the mean clock
  arrival, which the constraints pick when they are read. The route
  and ECO stages read them before any wire was annotated, and picked
  a register 6 ps later at FF than the one sign-off picks on its
  extracted wires, so hold repair at the configuration inputs fell
  short by as much.

7 Fixes
=======

The lane's views stage now writes, beside each corner's timing view,
the mean clock arrival at its registers from an ideal edge
(``acs_lane_<corner>.latency``, 183.3 ps at SS on layout L7, and
193.6 ps for the falling edge). The top
moves it along the slope of the view's latest clock tree path to the
slew at each lane's pin, so the balance follows from the views and
the register tree aims at the lanes' mean with no offset. Every
arrival in the clock stage is taken midway between early and late.

The SRAM pins are hung before the register tree's delay, and hung
again where they then land late. A buffer hangs on the latest net
above its four nearest leaves that does not bring it late, with delay
buffers sized from BUFx2 to BUFx8 to close the gap, and a delay
buffer that brings no sink nearer is taken out again. No tree net
takes more than six hung loads. Lockup latch gates are hung last. The
buffer that drives each lane's pin is sized at the tree stage, and
after routing the buffers that feed each lane take the flavour (SLVT,
LVT or RVT) that brings the lane nearest the top's registers on
extracted wires, as the mean of the rising and the falling edge,
which changes no wire. The route and ECO stages read
the constraints again once their wires are annotated. The lane's hold
margin went from 6 to 9 ps and the top's from 6 to 8 ps.

8 Tries
=======

Each try rebuilt both levels. Tries a to d ran on the netlist of L6
and T6, the others on the netlist with the lane's counter load and
the configuration decoder's fix. Skew is the flat check at SS, rise
and fall. Sign-off figures come from ``--only slack`` runs.

====  ==============================================  =============  =============  ===========================
Try   Change                                          Skew, SS       Flat setup,    Sign-off hold, FF,
                                                      (ps)           hold (ps)      lane, top (ps)
====  ==============================================  =============  =============  ===========================
a     latency from the views' mean, midway            89.2, 105.5    -6.6, +4.4     n/r
      arrivals, SRAMs before the tree's delay, four
      loads a net, lane hold margin 9
b     a, delay buffers sized to the gap               108.6, 123.7   +35.0, +6.8    n/r
c     b, nets above four leaves, six loads a net      74.6, 88.7     +20.5, +6.4    n/r
d     c, SRAMs hung again, latch gates last           64.4, 74.3     +7.3, +6.8     +7.5, +5.5
e     d on the new netlist                            86.4, 97.2     +11.4, +2.1    n/r
f     e, lanes trimmed by delay buffers               75.9, 85.0     -46.6, -5.6    n/r
g     e, lanes trimmed by sizing their driver         78.3, 88.4     +19.4, +0.4    n/r
h     g, lanes set by flavour on extracted wires      67.0, 76.0     +25.9, +3.6    +7.6, -1.7
i     h, top hold margin 10                           64.3, 73.8     +29.4, -0.8    n/r, +3.8
j     i, three corners in the flow                    n/r            n/r            n/r, +3.5 (top setup -0.8)
k     i, top hold margin 12                           63.0, 72.4     -33.9, +8.6    n/r, +4.3
l     h, late leaves from 10 ps, top margin 8         65.2, 74.8     +34.1, +3.7    n/r, -0.3
m     h, budgets' reference picked on the wires,      93.6, 101.1    +21.7, +6.8    +8.2, +7.5
      top margin 8
n     m, each buffer on the latest net not late       75.0, 86.5     +20.4, +8.5    +7.7, +8.0
o     n, full nets tried where all others are late    83.3, 74.4     +20.7, +4.6    n/r
p     n, lanes set against the mean of both edges     73.8, 84.6     +18.2, +8.5    +7.7, +8.0 (S15, S16)
====  ==============================================  =============  =============  ===========================

Try n is layouts L7 and T7, signed off in S11 and S12. Try p changes
only the flavours of the lanes' feed buffers on T7, and is layout T8:
the top's tree comes 23 ps later on the falling edge than on the
rising one and the lanes 10 ps, so lanes set by the rising edge alone
left 13.5 ps of the falling edge's skew limit. Tries f, j, k and o
were taken back. A
lane SRAM aimed 25 ps early gave the same layouts as n, and 20 ps early
97.9 and 108.4 ps of skew. Lane hold margins of 7 and 8 ps gave lane
hold of +5.4 and +6.5 ps at sign-off and no more setup than 9 ps
(+12.9 and +14.2 against +13.3 ps), and a late-gate offset of 6 ps in
the lane put its setup at +5.9 ps. They were taken back too. One more
try set the lanes' flavours on wires that had been extracted but not
annotated, since extraction alone annotates no timing, and its
figures are not listed.
