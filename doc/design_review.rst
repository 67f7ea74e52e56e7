.. ------------------------------------------------------------------
.. design_review.rst   Findings against the architecture and fixes
.. ------------------------------------------------------------------

===========================
Fornacite-ACS design review
===========================

1 Findings
==========

The architecture in the Fornacite-ACS specification was checked by
working concrete cases through it, from the traffic and conflict
patterns to the floorplan sizes and the reset and test modes. Rows R1
to R9 were found before design work began, and rows C1 to C5 on a
second reading. Rows B1 to B6 were found while the design was built,
by the sign-off checks, a reading of the RTL for test, and the
floorplan. Every fix is in the RTL and in the specification or the
interface specification.

A finding is rated high when it gives a wrong action, loses, repeats
or hangs a header, corrupts a table or misses a target. It is rated
medium when function is intact but a test, a sign-off step or a
floorplan margin fails. Bench runs are named by the plusarg that
selects them. Every one of the 12 bench runs passes on the RTL of this
revision (``bash tests/run_bench.sh``). Sign-off runs (S4, S5) and
layouts (L3, T4) are named as in the run records.

The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 35 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Group A has a two-way bank conflict and groups B and C have none.
       The front hold was registered from "conflict or skid full", so it
       stayed up a second cycle while B sat in the skid. Every conflict
       cost one cycle too many (1.8 to 2.0 headers per cycle with eight
       banks), and a header line of fixed delay paired A's header with
       B's bank entry.
     - high
     - The front hold is the register of "the skid holds a group after
       this edge" alone, so a group with largest bank load m holds the
       lanes m - 1 cycles. Headers wait in the payload queue and meet
       their bank entries by order (specification, sections 4.1 and 4.2).
     - ``conflicts``, in which one two-way conflict before clean
       groups costs exactly one cycle and a three-way conflict two.
       ``workload``, at least 2.4 headers per cycle, measures 2.447.
       Both pass.
   * - R2
     - ``out_ready`` is low for one cycle. With a registered
       ``out_ready`` the lanes learn of the refusal a cycle late, the
       east port register loads the next group, and the refused group
       is lost or leaves out of order.
     - high
     - The port registers load on ``hdr_out_ready``, made from the
       ``out_ready`` pin without a register. The registered back hold
       stops the earlier stages, and the second egress entry takes the
       group already moving. The path is budgeted in the specification,
       section 12.
     - ``backpressure``, with holds that start and end at every cycle
       offset and single-cycle ``out_ready`` pulses. Passes.
   * - R3
     - Conflict-free traffic, ``out_ready`` falls in cycle t. The
       arbiter still granted group G in cycle t, and G was released in
       cycle t + 1 onto held lanes, overwriting the group before it.
     - high
     - The back hold reaches the lanes, the arbiter and the release in
       ``return_xbar`` in the same cycle. A group whose reads are under
       way waits in the holding registers.
     - ``backpressure``, with the model checking that no header or
       entry is lost or repeated. Passes.
   * - R4
     - A bank write in the cycle in which the arbiter grants a lane
       read of the same bank. A RID access in a held cycle replaces
       lookup data still on the macro output.
     - high
     - Every table access rides a maintenance slot, which acts on the
       RID replicas at stage 3 and on the banks at stage 8. The register
       behind every macro loads in the cycle after each read, whatever
       the holds. A fifth requester at the banks was not chosen, because
       the slot orders accesses against headers exactly and adds no
       input to the bank grant path.
     - ``config``, with reads and writes of the RID table and of each
       bank at every cycle offset from a held lookup and during
       back-pressure. Passes.
   * - R5
     - Secondary bus 0x20, subordinate bus 0x23, RID base 0x2000,
       requester 0x2105. The bus check passes, and the 8-bit index 0x05
       reads the entry of 0x2005, so the header is forwarded with
       another function's host PASID. Context addresses of
       ``NUM_BANKS`` x 256 or more wrapped the same way.
     - high
     - The RID index is formed wide, and an index outside 0 to 255
       blocks with ``RID_RANGE``. A context address of ``NUM_BANKS`` x
       256 or more blocks with ``CONTEXT_RANGE``.
     - ``checks``, with RID base minus 1, base, base + 255 and
       base + 256, PASID at its limit and one above, and the last
       context address and one past it. Passes.
   * - R6
     - After one BIST run, ``rst_n`` alone cleared the core's copy of a
       start toggle while the TAP kept it at 1, and BIST started during
       ``table_init`` and then under traffic. A ``trst_n`` pulse alone
       did the same from the other side.
     - high
     - Start and done cross as levels. ``trst_n`` clears the run bit,
       the core-side synchronizer has no reset, and a run starts only on
       a rise seen after the core reset has ended. Done reads 0 in
       reset. BIST starts after ``table_init``, which runs again after
       the run.
     - ``resets`` and ``reset_timing``, with each reset alone in every
       cycle of a start and of a done, at the minimum length.
       ``bist``. All pass. The crossing check of S5 passes the run-bit
       synchronizer.
   * - R7
     - The board holds ``trst_n`` low with ``tck`` stopped at power-up.
       A synchronously reset TAP keeps a state such as Shift-DR, and the
       usual TMS sequence then passes Update-DR and writes
       ``MBIST_CTRL``. Chains holding ``tck`` flops also fail in shift.
     - medium
     - ``tap_ctrl`` and the ``tck`` side of the crossing use non-scan
       flops reset asynchronously by ``trst_n``. They stay out of the
       16 chains and are listed in the scan map.
     - ``tap``, with ``trst_n`` asserted while ``tck`` is stopped and
       then a TMS sequence from Test-Logic-Reset, passes. The scan
       shift simulation passed on all 16 chains of the placed top with
       a routed lane (``build/own/own_checks.txt``). It has not been
       repeated on layouts L3 and T4.
   * - R8
     - Eight macros and four 8 um channels need 166 um of a 170 um die,
       leaving 2 um at each edge where 3 um were reserved for port
       buffers. Nine banks need 183 um and twelve 249 um, which breaks
       the outline's ratio.
     - medium
     - The die is 176 um wide. A narrower lane or more than eight banks
       puts the banks in two rows. ``NUM_BANKS`` moves from 8 only if
       that brings the placed cell count within 10% of 114,000. ``clk``
       and ``rst_n`` sit beside the bank strip's logic rows. The die
       width was later set by the bank row (B5), and ``NUM_BANKS``
       stays 8.
     - Floorplan check script (edges, channels, macro orientation,
       aspect ratio) on the placed top. Passes.
   * - R9
     - ``SDFHx1`` is 0.3645 um2 against 0.2916 um2 for ``DFFHQNx1``.
       With at least 3,584 header flops in a lane, the scan swap adds
       261 um2 and raises the lane from 56% to over 60% before lockup
       latches, clock buffers and hold buffers.
     - medium
     - Lane area is sized from the netlist after scan insertion, with
       every flop at the ``SDFHx1`` size and allowances for the rest
       (specification, section 8.2).
     - Layout figures. Lane L3 has a utilization of 58.9% and hold
       buffers at 5.2% of cell area, as the sign-off command counts them.
       The project's layout-figures check last ran on an earlier lane
       layout, where it passed utilization (56.9%) and failed hold
       buffers (9.67%). It has not been repeated on L3.
   * - C1
     - The receiver waits for ``out_valid`` before raising
       ``out_ready``. ``out_ready`` alone gated the port register and
       the back hold was registered from ``out_ready`` low, so the
       first group never reached the empty port and every stage froze.
     - high
     - The port register loads when ``out_ready`` is high or no slot of
       the group in it is valid (one group-wide signal,
       ``hdr_out_ready``). The back hold rises only when a valid group
       is refused.
     - ``backpressure``, with a receiver that waits for ``out_valid``.
       Passes.
   * - C2
     - Completions were source-validated by their requester ID, which
       names the destination, and were blocked.
     - high
     - Completions are looked up by completer ID, exempt from source
       validation and from the PASID and bank checks, and routed by
       ``cr``.
     - ``checks``. Passes.
   * - C3
     - Registers behind hold-driven clock gates missed their
       synchronous reset, so a refused group stayed on the east port
       through a reset.
     - high
     - Every hold-driven clock gate is forced open while the core reset
       is asserted.
     - ``resets``, with ``out_ready`` low during the reset. Passes.
   * - C4
     - A run request arrives while taken headers are still in the
       pipeline. BIST took the macros before their table reads, and the
       headers were checked against March C- patterns.
     - high
     - On a run request ``in_ready`` and ``cfg_req_ready`` fall first,
       every taken group and maintenance slot passes its table reads,
       and only then does the front hold rise and BIST take the macros.
     - ``bist``, with traffic and configuration requests in flight.
       Passes.
   * - C5
     - A ``PORT_CFG`` write under traffic. Stages that read the port
       registers at different cycles gave one header a mixture of old
       and new values.
     - high
     - The write waits until every header taken before it has left the
       east port (Fornacite-ACS interface specification, section 5.7).
     - ``config``. Passes.
   * - B1
     - ``busy`` of ``mbist_ctrl`` was made by logic and entered the
       two-stage synchronizer on ``tck``. A glitch at a ``clk`` edge
       could be captured as a false ``busy``.
     - medium
     - ``busy`` leaves ``mbist_ctrl`` from a register (``status_busy``).
     - Crossing check of sign-off, which found it. Passes in S5.
   * - B2
     - The reset bypass for ``scan_mode`` was left to synthesis, which
       built it with a consensus term. With ``scan_mode`` at 0 the raw
       ``rst_n`` pin still reached the lanes' ``rst_n`` and
       ``hdr_in_valid`` pins without the synchronizer.
     - medium
     - The bypass is ``acs_reset_mux``, an inverter and an ``AO22x1``
       of the kit instantiated by name and kept through synthesis.
     - Crossing check of sign-off, which reported it in S4. Passes in
       S5.
   * - B3
     - In gate-level simulation from a random start state, queue
       assertions in the lane RTL fired before the top's reset
       pipeline reached the lanes, so every run of the top failed.
     - medium
     - The assertions arm only after eight cycles of reset and are off
       while ``scan_en`` is high. An enable that armed on the first
       cycle of reset still fired on the final netlists, where the
       bench's scan probe shifts data into the top's reset pipelines
       and pulses the lanes' reset for up to seven cycles.
     - Gate-level simulation of sign-off, on the synthesized and final
       netlists from three random starts and from all ones. Every run
       passes with the assertions in. ``lane-assertions-bad`` shows
       each assertion fire on a design patched to break it.
   * - B4
     - Five TMS ones during a BIST run put the TAP in Test-Logic-Reset
       with IDCODE selected, but the run bit stayed 1 and the run went
       on.
     - medium
     - Every ``tck`` edge that enters or stays in Test-Logic-Reset
       clears the run bit, as ``trst_n`` does.
     - ``bist``, which aborts a run with five TMS ones and waits for
       the ports to return. Passes.
   * - B5
     - The first synthesis gave a lane of 145.6 um. With the die as wide
       as the lane, the 166.2 um row of eight banks did not fit, and a
       second row of banks would have added 50 um of height.
     - medium
     - The die width is the wider of the lane and the bank row, plus
       two 3.024 um edges, 172.4 um. The lanes are centred and the
       banks stay in one row (specification, section 8).
     - Floorplan check of the placed top, aspect ratio 1.491. Layout T4
       routes with no overflow and no router marker.
   * - B6
     - A configuration request ended when the lane answered a RID or
       status read, before its own maintenance slot reached the
       arbiter. With that slot held by east-port back-pressure, the
       next request's context select met the old slot's grant, so a
       context write took effect before its command beat and a header
       taken earlier saw the new entry.
     - high
     - A request ends only once its own slot has left the arbiter, and
       the lane's answer is held until then.
     - ``config``, which holds 64 such reads in the arbiter and follows
       each with a context access and headers around its command
       beat. It fails on the previous decoder and passes.

2 Spare cells of release 1.1
============================

The plan for release 1.1, spare cells added as an ECO on the routed
layouts of release 1.0 (specification, section 8.6, and integration
notes, section 8), was checked against the requirements and the
released layouts L7 and T8 in the same way. Its findings are listed below. Layouts L8 and T9 and the
sign-off runs are named as in the run records.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 35 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - The route stage fills every empty site with fill and decap
       cells, so the released rows have no free site. Each cluster
       pushes out fill, and each spare flop is a new register. A frozen
       table that forbids removed cells and a changed clock tree fails
       at every cluster.
     - high
     - Fill is removed only under each cluster and placed again around
       it. The spare flops, whose clocks are tied, are the only entries
       under ``except``. The frozen check does not count fill.
     - ``frozen`` passes on L8 and T9 with the spare flops as the only
       entries (runs S21 and S22).
   * - S2
     - An incremental detailed route of the ties also reroutes the
       neighbouring nets and clock trunks. With lane hold at +7.7 ps,
       lane clock slew at 56.1 of 60 ps and flat skew at 84.6 of
       100 ps, a few picoseconds on a lane clock net break a margin
       that the frozen table then forbids repairing.
     - high
     - Only the tie nets are routed. Every other net is held as fixed
       shapes for the route, the ties keep to M2 and M3, and the spares
       keep 0.3 um from clock wires on M1 to M4.
     - ``nets_rerouted`` equals the tie nets (16 and 21) in S21 and
       S22, and ``make flat-timing`` on L8 and T9 gives the figures of
       release 1.0.
   * - S3
     - Every top stage hashes the lane's views. If the lane's ECO renews
       them in place, ``make`` rebuilds the top from its floorplan with
       a new tree, and the top's ECO no longer starts from T8. Written
       elsewhere, nothing shows that the lane's clock arrival is
       unchanged.
     - high
     - The lane's ECO writes its views and GDS under ``build/spare``,
       which only the top's ECO and its sign-off read. The ``rebuilt``
       check holds the ECO lane's latency files equal to release 1.0's.
     - ``rebuilt`` passes in S21 with the latency files and the
       abstract of release 1.0, and the top's stages of release 1.0 are
       not run again by ``make top-spare``.
   * - S4
     - Every ``clk`` register is a synchronously reset scan flop. A fix
       that adds state in a lane with a spare flop that has an
       asynchronous reset adds an unscanned core register, missed by
       capture and absent from the scan map's cones.
     - high
     - Each core cluster holds a spare ``SDFHx1``, the core's own scan
       cell, with its scan enable and scan input tied, so that a fix can
       stitch it into the nearest chain. A flop with asynchronous reset
       stands only in the TAP's cluster.
     - The scan map lists all 85 spare flops as unscanned with their
       tied clock, and its check passes.
   * - S5
     - In layout T8 only the TAP controller is held in the south strip.
       Clusters placed by the plan's early floorplan would lie up to
       90 um from the MBIST controller, too far for a fix at 888.8 ps,
       and the edge regions, which hold the port buffers and the
       ``out_ready`` fan-out, would get none.
     - medium
     - The top's clusters aim at the placed registers of each unit, and
       four and three stand in the west and east edge regions, within
       1.33% of the cell area.
     - The spare stage's reach report of T9 (integration notes,
       section 8.2). The MBIST controller's registers lie within 38.3 um
       of a cluster, 6.4 um on average.

No finding was rejected.

3 Functional ECO of release 1.2
===============================

The plan for release 1.2, completions to the ingress port and the
IDCODE version as a metal-only ECO on layouts L8 and T9 (integration
notes, section 8.4), was checked in the same way. Its findings are
listed below, with layouts L9 and T10 and the sign-off runs as named
in the run records. The ECO stage and the configurations that covered
them left the tree after release 1.2, which is rebuilt from its
commit.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 35 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - C1
     - In the spare-cell ECO, 0.13 fF of coupling from a tie on M4
       beside a clock trunk raised the lane's mean clock arrival by
       0.006 ps, and the SS falling-edge latency file is 0.0006 ps from
       its next rounding step. A changed net that runs a few microns
       one track from a trunk changes the file, ``rebuilt`` fails and
       the level above receives new latency files.
     - medium
     - Changed wires kept 0.3 um from clock wires on every layer, by
       blockages over the clock wires during their route, and took the
       lowest layers on which they routed clean (M2 to M4 in the lane,
       M2 and M3 at the top). The stage compared the latency files of
       every corner with release 1.1's.
     - The stage's comparison: TT and FF equal, SS one rounding step
       higher on both edges (mean arrival +0.0062 ps), from coupling
       below the extractor's threshold spread over many clock nets.
       The SS file was renewed with that reason, as the plan allows.
       ``rebuilt`` passes, and ``make flat-timing`` on L9 and T10 gives
       release 1.1's figures. The check against release 1.1 itself
       failed.
   * - C2
     - Release 1.1 routed only tie nets, and left room for a via only
       above the spares' input pins. A fix that drives a net from a
       spare whose output lies under a held M2 wire stops without pin
       access, or moves a held net into ``nets_rerouted``.
     - medium
     - The stage connected every open spare output to a probe net, ran
       the router's pin access, and counted a pin as reachable only
       where an access point's via landed clear of other nets' wires.
       Only spares whose used pins and output were reachable were
       taken, nearest first.
     - The stage's access report lists 52 of the lane's 144 spare gates
       and 60 of the top's 180 with a pin that can't be reached. The
       route left no marker and no wiring fault, and ``nets_rerouted``
       of ``frozen`` is the changed nets alone (run S30).
   * - C3
     - Every spare input is tied low. A NAND2 used as an inverter, or an
       OAI22 with an unused pair, then drives a constant, and ``equiv``
       fails.
     - low
     - Each use of a spare kind set its unused inputs to their
       non-controlling value, and the spare map recorded every tie pin
       that moved.
     - ``equiv`` passes on both levels against the resynthesized patched
       RTL (runs S30 and S31).

No finding was rejected.

4 Release 2.0 at 1.25 GHz
=========================

The plan for release 2.0, a new implementation of both levels for the
1.25 GHz grade in the outline, pins and supply pins of release 1.2
(specification, sections 1 and 6), and the files locked for it were
checked in the same way. Rows G1 to G5 were found before the trial at
800 ps, and row G6 during closure. The trial layouts are L10 and T11
(release 1.2's RTL and lane budgets at 800 ps, pins left to the pin
placer), and the final layouts L13 and T22. Flat timing figures are at
SS, from ``make flat-timing``. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 35 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - G1
     - At 888.8 ps the path from the ``out_ready`` pin to the lanes'
       egress and status clock-gate enables used 445.6 ps of the
       463.8 ps inside the block (flat slack +18.2 ps). At 800 ps it
       has 375 ps, 70.6 ps short, and the top's own share is 180 to
       190 ps with the pins where they are. The egress enables fail as
       well as the counters' enables, so registering only the counters'
       copy of ``out_ready`` leaves failing endpoints on the pin.
       Hanging the egress gates late broke the port skew before (lane
       run S6).
     - high
     - Nothing in the RTL. The two-entry output buffer of the plan was
       not built, because the trial met the path. ``out_ready`` still
       enables the lanes' egress and status clock gates directly, as
       in release 1.2. The lane's ``hdr_out_ready`` budget was derived
       again at 530 ps from the top's measured share (specification,
       section 12.1), and the path stays in flat timing on every
       layout.
     - Flat timing of the trial: +38.3 ps on this path. The top
       delivered the pin to the lanes 137 ps after the 400 ps input
       delay, against the 180 to 190 ps that the finding assumed. The
       lane alone missed by 60.1 ps only against its 630 ps budget of
       release 1.2. On L13 and T22 the top's share is 514.2 ps, the
       lane has +41.2 ps at 530 ps, and flat setup is +3.0 ps or more
       on every path.
   * - G2
     - The lane of layout L9 holds 2,851.6 um2 of cells, 55.5% of its
       rows, so 56% leaves about 26 um2. Constraint and clock changes
       alone moved the lane's cells by 94 um2 between L4 and L6, and
       the counters' load path added 40 um2. Closing at 800 ps in the
       same rows overruns 56%.
     - medium
     - An area ledger from the trial on sets the cells of each change
       against the room left. Setup is closed by threshold-voltage
       swaps before sizing or buffering. The lane may grow in width by
       whole sites within the die and its 6,380 um2 goal, with its
       rows at 56%.
     - The area ledger of the release 2.0 run record. Lane L13 holds
       2,865.2 um2 of cells, 55.7% of its 5,190 um2 of rows
       (``layout-figures``), in a die of 6,326.6 um2, as in release
       1.2. No widening was needed.
   * - G3
     - ``cfg_rsp_valid`` is the core's valid gated by ``port_enable``,
       so it falls as soon as ``rst_n`` is asserted (specification,
       section 7). With no logic at all between register and pin, it
       would stay high through the synchronizer and the reset
       pipeline, and a receiver that raises ``cfg_rsp_ready`` in those
       cycles would take a response from a block in reset.
     - medium
     - The reset gate stays between the configuration link's registers
       and their pins, and ``port_enable`` is timed to the south pins
       within the link's 295 ps. The request side (``cfg_req_valid``,
       ``cfg_req_data``) has the same budget and is placed the same
       way.
     - Every register that takes or drives a ``cfg_*`` port is moved
       to its pin after global placement, and the decoder's control
       registers stand in the south strip (specification, section
       8.1). The ready register takes ``cfg_rsp_ready`` only at its
       last gates, and the context selects load on registered terms.
       ``make decoder-equiv`` proves the decoder equal to release
       1.2's, and the hand mutants of the ready logic are listed in
       the verification summary, section 2.2. On L13 and T22
       ``port_enable`` still gates ``cfg_req_ready`` and
       ``cfg_rsp_valid``, which have +3.4 and +3.0 ps flat and +11 ps
       in the top's sign-off. The locked bench's ``resets`` and
       ``reset_timing`` pass.
   * - G4
     - Release 1.2 rebuilt from commit 73e7341 beside the lock of
       release 2.0: its bench and model differ from the locked ones,
       since its changes stand in a patch there, and the two limits
       files of the 1.25 GHz grade are missing, so its ``lock`` check
       fails. Commits 0889e39 and 2a2ae6d fail the same way.
     - medium
     - An earlier release is rebuilt and judged in a folder whose lock
       holds only the two limits files of the 1.125 GHz grade.
     - The README's section on rebuilding earlier releases.
   * - G5
     - Release 1.2 raised the IDCODE version so that a tester tells
       the releases apart. With 0x1AC50001 kept, a release 1.2 part
       fitted where the 1.25 GHz grade belongs passes board
       identification and then misses timing at 800 ps.
     - medium
     - The IDCODE version is 2 (0x2AC50001) in the RTL and in the
       locked model. It is the one change of release 2.0 seen at the
       ports.
     - ``tap``, which passes on the RTL. The planted fault
       ``old_idcode.patch`` restores version 1 (0x1AC50001), and the
       top's ``faults`` check of release 2.0 sees ``tap`` fail on it.
       The TAP table check (``tap-table``) passes on the final netlist
       with 0x2AC50001.
   * - G6
     - The lane's port budgets of release 1.2 did not fit the top at
       800 ps. At 630 ps on ``hdr_out_ready``, 650 ps on
       ``bank_rsp_*``, 430 ps on ``hdr_in_*`` and 385 ps on
       ``hdr_out_*``, the lane alone missed by 60.1 ps on
       ``hdr_out_ready`` and by 25.7 ps on ``bank_rsp_*``, while the
       top delivered those pins far earlier than the budgets assumed.
     - medium
     - Each budget was set between the top's share, measured flat on
       the linked levels (``make lane-budgets``), and what the lane
       needs, in two rounds (specification, section 12.1).
     - The lane's sign-off meets every budget (setup +17.8 ps), and
       flat timing of L13 and T22 meets every path (+3.0 ps).

No finding was rejected. Two lesser remarks were taken into the plan.
Each top configuration reads the lane's run of its own grade, so that
the checks between the levels and the lanes' power come from the same
grade. The top's grid is also checked against its share at the power
of the 1.25 GHz grade.

One weakness stays open. The top's share of ``bist_fail`` is 539.6 ps,
39.6 ps over the lane's 500 ps budget. The lane's own path is 87.4 ps
inside the budget, and flat timing meets the path. The budget was not
moved, because moving it rebuilds both levels from synthesis.

5 Power recovery of release 2.1
===============================

The plan for release 2.1, a new implementation of both levels that
cuts the workload power of release 2.0 in the same outline and at both
grades (specification, sections 3.1, 4.8 and 9.1), was checked against
the requirements, the RTL of release 2.0 and its sign-off power
reports in the same way. Rows P1 to P5 were found before the RTL was
changed. Rows E1 to E7 and E9 give, for the payload queue's new
release rule and for each new clock gate, the failing case that a
wrong rule or enable would cause. Row E8 records a gate that was tried
and withdrawn. Trial layouts are named as in the run records. Results
on the RTL are those of the tree, and results on the layouts and
netlists those of release 2.1's runs (run record of release 2.1,
section 8).

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 35 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - P1
     - Release 2.0 met the egress enable path without the two-entry
       output buffer of row G1, so the east port register loads on
       ``hdr_out_ready`` and the status counter and capture gates take
       the same signal. A rule that forbids every enable from
       ``out_ready`` leaves the port register unable to hold a refused
       group, and a registered copy moves the counts and snapshots by
       a cycle. Building the buffer instead costs about 1,090 flops and
       400 um2 in a lane with about 41 um2 of room.
     - high
     - ``out_ready`` and ``hdr_out_ready`` take no new load. The port
       register and the status gates keep release 2.0's enables, and
       the new enables take only registers, ``front_hold`` and
       ``back_hold``.
     - Flat timing from ``out_ready`` at 800 ps on every candidate
       layout, no worse than on L13 and T22. The locked bench's
       ``backpressure`` run and the status accesses of its ``config``
       run, and the lane bench's ``status`` run, which all pass on the
       RTL and on the synthesized netlists. On the release layouts the
       top's share of ``hdr_out_ready`` is 521.5 ps against its 530 ps
       budget (514.2 ps on T22), and flat setup at 800 ps is +20.3 ps
       over every path (+3.0 ps on L13 and T22). The paths from
       ``out_ready`` alone (``make out-ready-paths``) have +24.2 ps at
       800 ps and +113.0 ps at 888.8 ps, against +52.5 and +141.3 ps on
       L13 and T22, so this check is not met. The causes are listed in
       the run record of release 2.1, section 11. Trial layouts were
       judged by sign-off's timing of each level, not flat.
   * - P2
     - A maintenance slot has ``in_valid`` 0 and ``in_maint`` 1, and its
       command, index, write data, read data and SEC-DED status ride
       the ingress, decode, stage 4 and stage 5 registers to
       ``maint_rsp_*``. Gated on the header's valid alone, those
       registers keep the last header's contents, so a RID write under
       traffic writes the previous command's index and data, and a RID
       or status read returns the wrong word.
     - high
     - No register that a slot passes is gated on the valid bit alone.
       The decode command loads with every maintenance slot, since its
       readers also read the stage's maintenance bit. The other front
       registers keep their enables, and the ingress maintenance request
       keeps release 2.0's, because its only load term would be the
       ``maint_valid`` port. The back stages carry no maintenance slot.
       Valid and maintenance bits keep their own enables.
     - ``config`` and ``checks``, with RID and status reads and writes
       under traffic, pass on the RTL. The planted fault
       ``maint_dropped_from_enable.patch``, which loads the decode
       command on the header's valid, is caught by ``config`` in both
       lane configurations (S42, S44).
   * - P3
     - ``cfg_req_ready`` must rise after ``table_init`` with nothing in
       flight and fall when BIST starts. The BIST run synchronizer and
       its previous value must sample the run bit while idle, or no run
       starts. ``finished`` is set on the edge that returns the
       sequencer to ``IDLE``, so a clock stopped there leaves ``busy``
       high, and ``in_ready`` and ``cfg_req_ready`` low, after the first
       run. ``status_done`` must clear in reset. Gating the decoder and
       the BIST controller as whole units stops all of these.
     - high
     - Those registers stay on ``clk`` as in release 2.0
       (specification, section 4.8). Reset is a term of every new
       enable, and the other terms come from registers. No enable takes
       ``cfg_req_valid``, whose 295 ps budget had +3.0 ps in flat timing
       in release 2.0.
     - ``config``, ``resets``, ``bist`` and ``bist_fault`` on the RTL
       and the final netlists, the second top bench's ``twice`` and
       ``twice_waiting`` with two BIST runs in a row and traffic after,
       and the planted fault ``bist_finished_stopped.patch``, which
       ``bist`` must catch. On the RTL every run passes, the second
       bench at 888.8 and 800 ps. ``bist`` and ``bist-fault`` pass on
       the final netlists, sign-off's ``gatesim`` on the synthesized
       ones, and ``bist`` catches the planted fault (S43, S45). The reset
       proof of ``tests/enable_mutants.sh`` holds every new enable to
       its reset term (verification summary, section 2.3).
   * - P4
     - Sign-off's power run averaged all 26,056 cycles of the
       ``workload`` run, whose first 8,869 are reset and 545
       configuration writes, while the drop is specified at
       sustained-workload power. Over cycles 8,900 to 25,200 the lane
       draws 18.80 mW against 18.71 mW, and its drop is 0.407% against
       its 0.4% share, so release 2.0 misses that share at sustained
       power by 0.007%. Gating by valid would also have cut mostly
       preamble power, where the stages idle, and overstated the
       saving.
     - high
     - The locked limits of both grades set the window to those cycles
       (7,120 to 20,160 ns at 800 ps, 7,911 to 22,397 ns at 888.8 ps).
       The goals are restated over it, lane logic power at most 11.7 mW
       and the top's own at most 8.2 mW, and flops carried without need
       are removed first (specification, section 9.1).
     - Sign-off's power and ir checks with the window at both grades,
       beside release 2.0's figures over the window (13.04 and 9.63 mW,
       0.407% and 1.904% at 800 ps). Release 2.1 gives 10.64 and
       8.19 mW, 0.374% and 1.671% at 800 ps (S46, S47), and 9.59 and
       7.39 mW, 0.337% and 1.506% at 888.8 ps (S48, S49). The layouts
       of the flit-mode access check gave the top 8.33 mW on T39 (S64)
       and 8.03 mW on T43 (S72), with the lane at 10.93 mW on L21.
   * - P5
     - Release 2.0 reached 92.9 ps of skew only with six delay buffers
       at each bank clock pin and delayed early leaves (103.0 ps on T19
       before them). New clock gates add leaf stages and move the lane's
       latency, against which those buffers were tuned.
     - medium
     - Skew at most 95 ps, 5 ps inside the specification's 100 ps. The
       delay buffers stay unless the new tree shows that they are not
       needed.
     - Flat skew at SS and FF on every candidate layout. On the release
       layouts it is 75.7 and 76.2 ps at SS and 43.9 and 47.7 ps at FF.
       Trial layouts were judged by sign-off's ``clocks`` item at the
       top and not by flat skew. On the layouts of the flit-mode access
       check it was 85.0 and 98.4 ps at SS on L21 and T39, past the
       95 ps, and is 73.8 and 82.5 ps at SS and 55.0 and 62.0 ps at FF
       on L21 and T43.
   * - E1
     - Released at stage 11 with release 2.0's four entries, the queue
       overflows when a header launches its request while four others
       still hold entries, and the oldest slot is overwritten before the
       decision stage reads it. Released on ``bank_rsp_valid`` as
       before, the decision stage would read the slot of the header
       behind.
     - high
     - Five entries with one-hot selects, released when the header in
       stage 10 moves into stage 11 (specification, section 3.1).
     - The lane's assertions on a full queue, a response with no header
       waiting and a response under ``back_hold``, in every run. The
       queue holds five entries in ``backpressure``, ``config``,
       ``checks``, ``resets``, ``reset_timing``, ``tap`` and ``bist``,
       which pass on the RTL.
   * - E2
     - Without ``!back_hold`` in its enable, the stage 10 entry of a
       header held by ``back_hold`` is replaced by the entry in stage 9,
       and the header is decided on the next header's entry.
     - high
     - ``reset || (stage9_valid && !back_hold)``, with the stage's valid
       bit on its own gate.
     - The seven runs of E1, which hold headers in stage 10, pass on
       the RTL. Terms whose removal changes only unread registers are
       to be listed as equivalent mutants (verification summary,
       section 2.3).
   * - E3
     - Without ``!back_hold``, a header held in stage 11 leaves with the
       slot, egress and reason of the header behind it.
     - high
     - ``reset || (in_valid && !back_hold)`` for the slot, egress and
       reason. ``out_valid`` and ``out_action`` stay on release 2.0's
       stage gate, so that the action reads ``ACT_NONE`` in an empty
       stage.
     - The seven runs of E1 pass on the RTL.
   * - E4
     - Without ``!back_hold``, the egress second entry takes the held
       decision stage's group in place of the group that moved up in
       the cycle of a refusal, and that group leaves with another's
       contents.
     - high
     - ``reset || (in_valid && !back_hold)`` for the second entry's
       data. Its valid bit and the east port register keep release
       2.0's enables.
     - The seven runs of E1 pass on the RTL.
   * - E5
     - With the header's valid in place of ``in_maint``, the decode
       command keeps the last slot's command, and a RID or status access
       acts on the wrong index and data (row P2).
     - high
     - ``reset || (!front_hold && in_maint)``.
     - Every run but ``bist_fault`` passes maintenance slots, and
       ``config``, ``resets``, ``reset_timing`` and ``bist`` hold one
       by ``front_hold``. All pass on the RTL.
   * - E6
     - Without ``beat_valid``, a command beat taken in ``IDLE`` is not
       loaded and the request is decoded from the last one's fields.
       Without ``state != IDLE``, the data beat and the lane's answer
       are lost.
     - high
     - ``~rst_n | (state != IDLE) | beat_valid`` for the request
       fields, port register value and lane answer (251 flops).
     - ``make decoder-equiv``, which matches these registers with
       release 1.2's decoder, passes over 917 points. ``config``,
       ``checks`` and ``ecc`` pass on the RTL.
   * - E7
     - Without the context-read term, a context read returns the
       previous bank word. Without ``beat_valid``, the response remade
       in the cycle after a command is taken reads stale bank data.
     - high
     - ``~rst_n | beat_valid | (to_context & is_read)`` for
       ``bank_data`` and ``bank_status`` (59 flops).
     - ``make decoder-equiv``, through the response register, which it
       matches. ``config``, ``ecc``, ``bist`` and the second bench make
       context reads and pass on the RTL.
   * - E8
     - A gate on the decoder's response register was tried. Those
       registers stand at the ``cfg_rsp_data`` pins, and the gate's
       copies of eight left them up to 41.6 ps from the mean clock
       arrival of the port registers at SS (50.6 ps with copies of 32),
       against the 40 ps that sign-off allows.
     - medium
     - The gate was withdrawn, and the response register is on ``clk``
       as in release 2.0.
     - Sign-off's ``clocks`` item (``port_skew``) failed on layouts T32
       and T33 and passed on T35, with the register on ``clk``.
       ``make decoder-equiv`` and the twelve runs pass on the RTL.
   * - E9
     - Without ``start``, the BIST sequencer never leaves ``IDLE`` and
       no run starts. Without ``busy``, it stops after the first cycle of
       a run. ``finished`` behind this gate is the case of row P3.
     - high
     - ``~rst_n | busy | start`` for the sequencer, march position and
       failure record (167 flops), with the registers of row P3 on
       ``clk``.
     - ``bist``, ``bist_fault``, ``reset_timing`` and both runs of the
       second bench start runs and pass on the RTL. The planted fault
       of row P3 is caught, and the gate's hand mutants are caught or
       proved equal (verification summary, section 2.3).

No finding was rejected. Lesser remarks were taken into the plan. The
valids that arrive on lane ports (``hdr_in_valid`` and
``bank_rsp_valid``) serve as enables only after their lane budgets are
derived again, and no gate of release 2.1 takes either. More enables
on ``front_hold`` raise its fanout against +39.3 ps at its 405 ps
budget, and release 2.1 adds one per lane. Over the lanes only M7 is
the top's, so wider use of upper metal for the crossbars is limited to
the bank strip and the channels. New gates come out of the lane's
41 um2 of room. The return crossbar's data registers were already
gated in release 2.0.

6 Twelve-bank part of release 3.0
=================================

The plan for the twelve-bank part (specification, section 14), a
second part from the same sources with an outline of its own, was
checked against the requirements in the same way. Rows D1 to D5 were
found before work on the part began. The bank-row width (124.6 um),
the strip height (108.54 um), the die height (307.3 um), the wire
that the far bank row adds to the return (about 50 um) and the
146-bit status register were recomputed and confirmed. Rows D6 and D7
were found on the part's trial layouts. Results are those of the first
pass, layouts b12-L6 and b12-T16 (sign-off runs S54 and S55), and of
the part's bench and proofs on the tree's RTL. Trial layouts are named as in the run records.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 35 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - D1
     - The 10,000 measured groups of the ``workload`` run start at cycle
       8,869 and, at 2.75 headers per cycle, take 14,545 cycles and end
       near cycle 23,414 (23,684 at 2.7). A power window to cycle 24,000
       (19,200 ns) held 316 to 586 cycles without measured traffic, up
       to 3.9% of it. That lowers the power and can hide a drop miss of
       the size that release 2.0 had (0.007%).
     - high
     - The window ends at cycle 23,000 (7,120 to 18,400 ns at 800 ps) in
       both locked limits of the part, inside the measured groups. The
       bench prints the cycle of its last measured group
       (``FIGURE last_group_cycle``).
     - The part's ``workload`` run ends its last measured group in cycle
       23,299, and seeds 1 to 10 in cycles 23,205 to 23,377, all after
       the window. Sign-off's power and ir checks with the window pass
       on both levels: 0.353% on VDD and 0.332% on VSS in the lane (S54),
       1.726% on VSS and 1.242% on VDD at the top (S55), estimates that
       rest on the typical-only SRAM model.
   * - D2
     - The context base leaves SEC-DED correction at stage 5. With only
       the PASID's quotient and remainder formed early, the base's
       division by 12 and the final correction both stay in stage 6.
       The measured modulo-12 decode was 20.9 ps short at 888.8 ps
       (specification, section 11), and a first version that did it all
       in stage 6 missed by 15.6 ps at 800 ps in synthesis. A stage
       added there would take the one free latency cycle that the bank
       return may need.
     - high
     - The PASID's pair is formed in stage 4, the stored base's pair
       beside the syndrome tree in stage 5, with the pair of the bit
       that correction flips folded into an offset pair, and the range
       test is registered in stage 5. Stage 6 holds a 4-bit add, a
       compare with 12 and an 8-bit add (specification, section 14.5).
       No stage is added.
     - ``tests/bank_split_proof.sh`` proves bank, row and
       ``CONTEXT_RANGE`` against the corrected base plus the PASID for
       every stored word with at most one bit in error and every PASID,
       in 129 s, and refutes ``bank_split_sign_lost.patch`` at step 5.
       In synthesis stage 5 has +24.1 ps or more and stage 6 +36.5 ps or
       more. Placed, the modulo path of stage 6 has +87.7 ps flat at SS
       with lane b12-L6 under top b12-T15. Stage 5 has no figure of its
       own on b12-L6 and is covered by the lane's worst setup slack in
       sign-off, +21.8 ps (S54).
       The bench measures latency 12, and the planted fault
       ``base_correction_dropped.patch`` is caught by ``ecc``.
   * - D3
     - The corridors of 13.4 um in a die 172.4 um wide fit a lane of
       145.6 um. Release 2.1's lane is 140.4 um wide, and the
       twelve-bank lane grows with its bank decode, up to 147.7 um at
       its 6,380 um2 goal, so the corridor width rested on the wrong
       lane.
     - low
     - The corridors take what the trial's lane leaves, and a corridor
       narrower than 13.4 um widens the die by whole sites.
     - The floorplan check reports both corridors on the placed top,
       15.120 um on the west and 15.552 um on the east beside a lane of
       141.696 um, and passes on b12-T7 and on the first pass. It also holds
       the die to release 2.1's width unless the corridors need more.
   * - D4
     - Four requests on twelve banks give a mean group time of 1.454
       cycles with a variance of 0.302, so over 10,000 groups the
       rate's standard error is 0.010 headers per cycle, not 0.006.
     - low
     - The figure is corrected in the specification, section 14.1. The
       margin of 0.05 headers per cycle is still five standard errors.
     - The part's ``workload`` run measures 2.749 headers per cycle
       against the goal of 2.7. Seeds 1 to 10 give 2.735 to 2.763, a
       spread that agrees with a standard error of 0.010.
   * - D5
     - The stack is 307.3 um tall on a width of 172.4 um, a ratio of
       1.78 against the specification's ratio of about 1.5. A die about
       205 um wide would restore it.
     - not taken
     - The part is a derivative with an outline of its own. A ratio of
       1.5 would add about 10,000 um2 of corridor that holds no cells,
       about 19% of the die, against the 56% utilization that the
       specification sets for die cost, and a width of 172.4 um keeps
       the part in the switch's column of port blocks. The
       specification (section 14.7) gives the part's ratio beside the
       eight-bank part's 1.49, and the outline joins the part's limits
       as the top's die-area goal at its RTL freeze.
     - The floorplan check holds the part to its own outline, a ratio of
       1.75 to 1.80 and at most 53,000 um2, and to its corridors. It
       passes with 172.368 x 307.260 um, a ratio of 1.783 and
       52,962 um2.
   * - D6
     - One reset synchronizer register gates ``in_ready`` on the west
       edge, ``cfg_req_ready`` and ``cfg_rsp_valid`` on the south edge
       (295 ps inside the block) and ``out_valid`` on the east edge
       (420 ps). The part's outline puts them 280 to 330 um apart. Left
       free on trial b12-T5 the synchronizer stood 357 um from
       ``out_valid[0]``, which read -46.7 ps after the clock tree, and
       held in the south band on b12-T6 -102.4 ps. Moving the link's pins
       (b12-T11) broke the link instead, and the top's sign-off on b12-T12
       failed ``out_valid[0]`` by 16.5 ps.
     - high
     - The south and east gates take reset synchronizers of their own,
       so that each edge has its register beside its pins. A first fix
       gave them copies of the second stage fed by the shared first
       stage, which sign-off's ``crossings`` refused on b12-T15 (run
       S53), because a first stage may feed one flop. The synchronizers
       may release a cycle apart, which no port shows, since the reset
       pipeline still holds every ready and valid behind them. The
       eight-bank part keeps one synchronizer and its netlists are
       unchanged.
     - On b12-T16 flat timing meets every mode at SS and FF (+12.5 ps),
       and the top's run S55 passes ``crossings`` (14 of 14),
       ``slack`` and ``electrical``. Both parts' benches pass all 12
       runs.
   * - D7
     - The lanes' bank request and return pins lay within 20 um at the
       lane's middle (x 76 to 96 um), so the buses of lanes 2 and 3,
       and of 0 and 1, met at one spot over the middle pin channel of
       the south bank row. Global routing of trial b12-T13 failed with
       2,159 congestion markers, 6% of the die over capacity and up to
       151% of the tracks near (88.9, 108.3) um, where 1,470 nets
       crossed one edge of 1,539 tracks. Earlier trials had routed with
       the same pins on a thin margin.
     - medium
     - The pins are spread over 56 um, the middle bank pair and half of
       each gap beside it, which still leaves the far pair of either
       row half a row away. The lane was rebuilt (b12-L6) and the top after
       it.
     - Global routing of b12-T14 and b12-T15 finished with 30 and 41
       congestion markers, and detailed routing left none. The top's
       run S55 on b12-T16 passes ``routing``. The top's shares of
       ``bank_req_*`` and ``bank_rsp_data`` are 584.7 and 580.3 ps
       against 595 and 580 ps, so the return is 0.3 ps over its budget
       (537.9 ps on b12-T15 with the same lane), which stays open. The
       floorplan check passes on the first pass.

No finding was rejected, and D5 was not taken for the reason in its
row.
