.. ------------------------------------------------------------------
.. lane_clock_tree.rst   Lane clock tree, hold and egress enable
.. ------------------------------------------------------------------

=====================================
Lane clock tree: hold and late enable
=====================================

1 Failing paths
===============

The first tree of the lane was built by the router alone, with every
clock gate at its synthesized RVT cell and the RID SRAM on a macro
tree of its own. Hold repair after the tree stopped at its buffer
limit with the figures below.

.. code-block:: text

   Found 2146 endpoints with hold violations.
   final |  1 | 2934 | 0 | +7.0% | 9.366 | 0.000 | u_payload.stage9_valid$_SDFF_PP0_/D
   [ERROR RSZ-0060] Max buffer count reached.
   The worst path runs from hdr_out_ready to u_status.u_count_gate.u_cell/ENA, with slack -70.462.

2 Diagnosis
===========

Three causes were found in the paths.

* The tree was balanced at the slow corner, where the RVT gates and the
  LVT buffers scale apart. At the fast corner every gated branch
  reached its registers about 35 ps before the free branches, so
  register-to-register and port paths into free branches missed hold
  (``secondary_bus[2]`` at -51 ps).
* The SRAM clock pin sat on a leaf 48 ps after the registers' mean,
  and the macro asks for 50 ps of input hold.
* The egress and status gates take ``hdr_out_ready``, whose budget is
  690 ps into the cycle. Clocked near the root, 160 ps ahead of the
  mean, their enable check missed by 70 to 85 ps. Hanging a whole
  gate later moved its 290 egress port registers 70 ps after the mean,
  which the first sign-off run failed as port skew (0.0706 ns against
  0.0444 ns).

3 Fix
=====

The clock stage now swaps every gate to the flavour of the clock
buffers before the tree is built, hangs the SRAM two levels above its
nearest leaf, and splits each gate whose enable comes from
``hdr_out_ready`` into strong copies (``ICGx4``) of twelve registers
each, with no buffer below them. Each split gate gets one buffer of
its own on the tree net whose arrival puts its registers 20 ps after
the mean. The hold margin was lowered from 12 to 6 ps.

4 Results
=========

The figures before and after are listed below, at the stage named.

=========================  ===============  ===============  ===============
Figure                     First tree       Whole gates      Split gates
                                            hung late
=========================  ===============  ===============  ===============
Setup, SS, final (ps)      not routed       +14.1            +3.0
Hold, FF, final (ps)       not routed       +8.3             +6.4
Hold buffers added at CTS  2934 (stopped)   2925             1794 in all
Egress enable slack (ps)   -70.5            +25              met
Port skew, SS (ns)         not checked      0.0706           within 0.0444
=========================  ===============  ===============  ===============

The last column is the lane that the second whole sign-off run judged
(clock, skew and slew checks passed). Hold buffers take 5.2% of the
lane's cell area.
