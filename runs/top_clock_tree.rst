.. ------------------------------------------------------------------
.. top_clock_tree.rst   Top clock tree balanced against the lanes
.. ------------------------------------------------------------------

==========================================
Top clock tree: balance against the lanes
==========================================

1 Failing paths
===============

With the router's own tree the lanes' clock pins were macro sinks, and
the top's gated branches came late. After the tree the latencies
spread as below (slow corner, ps).

.. code-block:: text

   Latency 280.0 - 451.7 ps, skew 171.7 ps
   clk reaches a clock gate or divider 311.1 ps before its last register
   gen_bank[7].u_bank.test_data_q  clock at 491.4
   u_lane3/clk                     clock at 70.1

Once the lanes were hung near the root, the first routed top still
missed setup on paths out of lane 0 and held 12.0% of its cell area in
hold buffers, 2,598 of them in the west corridor on the ``in_slot``
inputs of lanes 2 and 3.

.. code-block:: text

   final slow: setup -53.3 hold 27.6
   scan_out[2]  u_lane0/scan_out -> scan_out[2]  -53.3
   block clock: u_lane0 on clk, pin at 136.7 ps for a target of 50.7 ps

2 Diagnosis
===========

Each lane's timing view gives a mean internal clock latency of 171 ps
(slow corner). To place a lane's registers at the top's mean, its pin
must be clocked 171 ps ahead of the top's registers. The top tree's
mean was 222 ps, so the target at the lane pin was 51 ps, but the
buffered wire from the clock port to the farthest lane takes 100 to
135 ps on its own. The lanes' registers therefore came 60 to 90 ps
after the top's, which cost the lane-to-port paths their setup and the
port-to-lane paths their hold.

3 Fix
=====

The clock stage of the top now works in this order.

#. Every clock gate on ``clk`` is split into copies of eight registers
   each and hung by its own buffer where its registers meet the mean.
#. The banks hang one level above their nearest leaf.
#. Each lane's clock pin gets a buffer of its own at the tree net
   nearest its target, and the long wire to the lane is buffered.
#. Where the lanes still land later than the registers, the register
   tree is delayed by buffers ahead of its first level until the two
   means meet within 10 ps. Three buffers were needed.

Before the tree, the flow sets a clock latency on each lane pin equal
to minus the view's internal latency, so that placement repair does
not chase the lanes' arcs.

4 Results
=========

The figures at the final stage of the top are listed below.

===============================  ================  ================
Figure                           Lanes at root     Register tree
                                                   delayed
===============================  ================  ================
Register mean, slow (ps)         222               290
Lanes' register mean, slow (ps)  294               285
Setup, SS (ps)                   -53.3             +4.3
Hold, FF (ps)                    +8.8              +10.6
Hold buffers                     2,898 (12.0%)     884 (3.4%)
Router markers                   0                 0
===============================  ================  ================
