Top closure (t3, t4)
====================

t3 and t4 build the top against the partition views of e7 (commit 3e2f2ca). Figures are from the flow's reports
of each stage (SS unless named) and from ``signoff run signoff/btree_top.toml --only slack,electrical,clocks``
where marked as sign-off.

t3: column drivers, port buffers, a routed-tree balance and the timing rounds after routing
-------------------------------------------------------------------------------------------

**Column drivers.** In t2 the legalizer had spread dense runs of the column broadcasts' drivers 20 to 45 um along
the strip, and the far partitions' pins saw up to 0.51 ns of slew. Two faults lay behind it: nets whose source was
no column register were held unbuffered but their drivers never moved (``disp_root_write``, ``disp_invalidate``),
and the legalizer moved the rest. t3 gives each driver a fixed site in a band of 40 rows along its near
partition's edge, in the order of its pin; the furthest sits 1.89 um from its pin. Sign-off then found 6 of the
2,800 far pins over their limit (worst 0.359 ns against 0.315), all with the driver at the pin's x.

**Port buffers.** ``buffer_ports`` put 631 input and 276 output buffers on the ports, and the clock ports each got
a BUFx12f ahead of their muxes (t2: 92 ports without a buffer).

**The routed tree.** The tree stage balances on estimated wires. Read on the extracted routing, the top's
registers spread from 626 to 773 ps at SS against 617 to 655 ps at the tree stage; the clock gates of the root
table came 100 to 120 ps late, at the end of a 300 um plain wire from their feeder in the row channel. A new stage
(``8_balance``) measures every group on extracted wires and adds or drops delay stages in two rounds; the aim is
the latest partition pin plus the partitions' own latency, or later where a gate that has dropped all but its
first stage still comes later. After it the top's registers lay within 20 ps of the aim of 749.6 ps, and the
partition pins were delayed to match.

**Timing rounds after routing.** Repairing hold one mode at a time broke functional setup: the test modes' hold
repair padded shared input paths without seeing functional setup (func setup -91.6 ps after the rounds). The
round now runs every mode at both corners at once (one scene per mode and corner), after taking out the 9,848 hold
buffers that the earlier stages had set against the unbalanced tree: 10,435 went back in, and the flow ended at
setup -3.4 ps and hold -11.9 ps, on paths from ``rdma_req_ready`` where both bind.

**Sign-off of t3** (slack, electrical, clocks; ``build/signoff/top_t3``):

============================  =======================================================================
check                         result
============================  =======================================================================
slew                          34 pins over at SS: ``test_mode`` unbuffered across the die (5.48 ns at
                              the fab clock mux), the feeder of the root-table gates (0.387 ns), 6 far
                              column pins (up to 0.359 ns)
setup func SS                 -44.5 ps, 667 endpoints on port paths; the mux that ``test_mode``
                              selects passed its 5.48 ns edge on as 0.156 ns at its output, which put
                              the reference register's clock about 50 ps later than the flow saw
hold shift and capture        -42.8 ps at SS from ``rdma_req_ready`` to the read arbiter's pointer
============================  =======================================================================

t4: the remedies
----------------

- ``repair_design -case_ports`` at placement gives ``test_mode`` a buffer tree.
- The clock gates' feeder stands amid its gates, so that the long run is the branch's, under its rule.
- The column broadcasts route at double width (a non-default rule), halving the resistance of the run across the
  near partition.
- The timing round after routing repairs slew and capacitance too (``repair_design``) before setup and hold.

t4 stopped: the rule on every column net
-----------------------------------------

Giving all 2,800 column broadcasts the double-width rule at routing took global routing 854 s; the router dropped
the rule on more than 1,000 of them for congestion and still left 3 gcell edges over their tracks on M7 above the
partitions. The run was stopped there. The gates' feeder amid its gates (the other remedy of t4) made the branches
longer and the partition pins 70 ps apart, and was taken back. t5 onwards widen only the nets whose far pin comes
near its limit, in the timing round after routing.

t5 to t7: the aim of the routed-tree balance, and the last round
-----------------------------------------------------------------

=====  ==========================================================  =========  =========  ============================
Run    What changed                                                flow WNS   flow hold  sign-off
=====  ==========================================================  =========  =========  ============================
t5     the gates' first stage moved to the corner of its run;      -13.5 ps   -24.6 ps   not run
       the aim raised to the latest gate (783 ps)
t6     the aim held at the partitions' (680 ps), late gates left   +2.5 ps    -26.4 ps   setup -28.5, hold -13.8 ps,
       late; 6 column nets widened (aim 260 ps)                                          4 far pins over slew
t7     column nets widened from 200 ps of slew (246 nets)          +3.2 ps    -26.3 ps   whole run, below
=====  ==========================================================  =========  =========  ============================

Raising the aim to the latest gate cost every port path: the derates take a tenth of the clock latency from each
side of an input's window. Holding it at the partitions' leaves the root table's and some column gates up to 85 ps
late, and the inputs into their registers need that much more hold padding in the test modes.

The flow's timing and sign-off's differ on the port paths by about 30 ps (t6: flow +2.5 ps, sign-off -28.5 ps on
the same paths). The port budgets count from the register nearest the mean clock arrival; sign-off's report names
``u_lookup_dispatch.root[7].address[48]`` at 706.5 ps, behind one of the late gates. Which register the flow took,
with every mode and corner loaded at once, was not read out, so the cause is not settled.

Whole sign-off of t7 (commit d15702c)
-------------------------------------

``signoff run signoff/btree_top.toml --record``; excerpt in ``runs/signoff_btree_top.txt``.

24 checks passed, among them levels (the partition's passing run on the same GDS), electrical (every far column
pin within its limit once 246 nets went at double width), clocks, routing and LVS on the merged GDS, bench,
coverage (lines 100%, branches 99.7%) and mutants (30 of 30, 20 of 20). It failed:

==========  ================================================================================================
check       finding and what followed
==========  ================================================================================================
slack       open: setup -28.8 ps at func SS on 616 input paths (``rdma_rsp_*``, ``qm_*``), hold -13.8 ps in
            shift and capture at FF on 31 paths from ``qm_cpl_ready``
structure   the allowed names were written as bus ranges, which match nothing; listed bit by bit in commit
            d34bf08, the check passes on this layout
crossings   the partitions' tied completion bits 83 and 87 and the scan output behind the second chain's last
            register had no entry; listed in commit d34bf08, the check passes
ir          3.42% (VDD) and 3.31% (VSS) against 2%: the partitions now count with their own runs' 42.3 mW
            each (357 mW in all; t2 counted 18 mW). With each bump fed along its 16 um pad (commit d34bf08),
            VDD passes at 1.94% and VSS stays over at 2.10%
drc         10 markers of M4.S.2 at x 252.9 um, y 149.5 to 152.6 um inside u_engine5: VIA45 pads of the
            partition's grid on an SRAM's M4 supply bars, 38 nm from the wire ends at that SRAM's pin edge.
            The partition's layout is the same in all eight; its own deck drew 51 of 252 windows and missed
            this one, so its pass does not clear it. The deck ran on 585 of the top's 2,925 windows
==========  ================================================================================================

The own checks on t7 (``make own-checks``): removed cells 0 and SLVT at most 7.6% at every stage of both levels;
scan shift through all 34 chains; no control output unknown after reset; block skew 127.5 ps and insertion
772.4 ps at SS (missed); flat timing missed setup at func SS by 14.1 ps and hold in shift and capture by 8.0 ps
(SS), 18.7 ps (FF) and 15.9 ps (TT), where the top alone timed by the partition views reads 13.8 ps at FF.

t8 to t12: the port paths as sign-off times them
------------------------------------------------

t7's worst input (``rdma_rsp_tag[7]`` into ``u_response_router.beat_tag[7]``) carried six hold buffers, 235 ps at
SS, against a window that the derates had already cut by 106 ps: the reference register's clock counts late and the
capturing register's early, with no credit for the tree they share. The padding was set for hold in the test modes
at FF, and three causes made it larger than sign-off needs.

- The flow picked the port budgets' reference register with both corners in one mode and before any wires were
  extracted; sign-off picks it at each corner alone on extracted wires. On t8 the flow's reference at SS lay 25 ps
  before sign-off's (``arbiter_rst_n`` at 647.7 ps against ``u_register_file.counter[166]`` at 673.1 ps late).
- In the test modes scan_clk reached the clock muxes through seven repair buffers, 0.29 ns at FF, and a tenth of
  that came off every hold window. ``runs/hold_buffers.rst`` puts 1,823 of t7's 10,973 hold buffers on this cause.
- The round padded hold while the wires that it had cut were unrouted and read as bare pins: on t8 an input that
  missed setup by 19.5 ps still had 37.4 ps of hold slack at FF in shift.

The late clock gates of t7 had one BUFx4 stage driving a run of up to 300 um (210 ps at SS at the gates of
``u_lookup_dispatch.column[2]`` and root entries 3 to 5).

==========  =====================================================================================================
Run         What changed
==========  =====================================================================================================
t8          one mode for each mode and corner in the last round; scan_clk through placed BUFx24 stages; M8 and M9
            straps at 12.5 um; delay stages with more than 60 ps of output slew take BUFx16f (it never fired)
t9          (not signed off) a stage moved to the corner of its run, or left as a late gate's only stage, takes
            BUFx16f; the gates then came within half a stage of the aim, but for ``u_completion_merge.column[2]``
t10         the round extracts the wires before it reads the constraints; a setup margin of 15 ps; a hold buffer
            that drives a port stays (t8 had left seven outputs without a port buffer)
t11         typical scenes in the round; hold buffers on paths short of the setup margin are taken out where hold
            can spare them (351), and hold ends left short are padded; the copy of the sequential libraries
            without the clock gates' condition was dropped (it changed no timing; Design review, C9)
t12         padding keeps the setup margin; a late gate's stage at the end of a long run keeps its cell
==========  =====================================================================================================

Sign-off of each layout (``signoff run signoff/btree_top.toml --only slack,electrical,clocks``), against the
flow's last figures:

=====  ==========  ==========  ==============================================  =========================================
Run    flow setup  flow hold   sign-off slack                                  sign-off electrical
=====  ==========  ==========  ==============================================  =========================================
t7     +3.2 ps     -26.3 ps    setup -28.8 ps (616 ends), hold -13.8 ps (31)   pass
t8     -1.7 ps     +1.7 ps     setup -19.5 ps (425 ends), hold -3.5 ps (1)     7 outputs without a port buffer
t10    +17.9 ps    -1.3 ps     setup +7.4 ps; hold -8.9 ps FF, -1.2 ps TT (3)  1 column pin 10 ps over its slew limit
t11    -26.8 ps    +10.7 ps    setup -20.1 ps (2 ends); hold passes             1 gate stage input 0.8 ps over
=====  ==========  ==========  ==============================================  =========================================

The flow now reads the port paths within about 10 ps of sign-off (t10: +17.9 against +7.4 ps), where t7 read them
32 ps better. What is left is one group of two or three ends, ``rdma_req_ready`` into
``u_read_arbiter.read_pointer``: 26 ps of setup at SS against about 9 ps of hold padding needed at FF in the test
modes, where the register's clock comes about 80 ps after its reference register's. A BUFx2, the smallest buffer,
costs more setup than is left (t11), and without it hold misses (t10). The item stays in ``signoff/pending``. The
flow's worst setup of t11 (-26.8 ps) was not read out; sign-off found only the two ends above. Supply drop on the
new mesh (``--only ir`` on t10): VDD 1.29%, VSS 1.42% at ``u_engine4`` (t7: 1.94% and 2.10%).

t12 is the flow of commit f274fff, built once in a folder of its own (flow setup +2.1 ps, hold +1.7 ps) and again by
the release run from a clean checkout, whose whole sign-off is recorded below.

Release 1.0 (commit f274fff)
----------------------------

``make signoff`` on a clean checkout built the top as t12 did (flow setup +2.1 ps, hold +1.7 ps; 351 hold buffers
trimmed, none padded), and its whole sign-off with ``--record`` (``runs/signoff_btree_top.txt``) gave SIGNOFF
OPEN: 27 checks pass, slack stays open.

============  ===================================================================================================
check         result
============  ===================================================================================================
slack         setup passes at every mode and corner (+7.6 ps at func SS); hold misses by 4.8 ps at FF in shift
              and capture on one end, ``rdma_rsp_data[0]`` into ``u_response_router.beat_data[0]``
electrical    pass (19 items); no column pin over its slew limit in this layout
ir            VDD 1.29% at ``clock_pin_1``, VSS 1.42% at ``u_engine4``, against 2%
drc           pass on the deck's sample of 585 of 2,925 windows; the vias that made t7's M4.S.2 markers are gone
              from the partition's grid (commit cac2a70), but whether this run drew the window that held them was
              not read
lvs, levels   pass, on the GDS with the partitions of the same run merged
============  ===================================================================================================

Own checks on the same build: block skew 82.3 ps and insertion 698.3 ps at SS (t7 127.5 and 772.4 ps); flat
timing passes every register and boundary path, and misses input port paths (setup -28.3 ps at func SS, hold
-10.4 ps at FF and -3.2 ps at TT in the test modes), whose budgets flat count from a reference register chosen
among the partitions' registers too.

t13: the last input hold end, and the flow read against sign-off's parasitics
-----------------------------------------------------------------------------

Release 1.0's one miss was ``rdma_rsp_data[0]`` into ``u_response_router.beat_data[0]``: hold -4.8 ps at FF in
shift and capture. The ECO's pad step had listed it among 3 short hold ends and placed nothing, since the flow
read 30.3 ps of setup there at func SS and an RVT BUFx2 takes about as much. Timed in the router's timer with
sign-off's own parasitics of the same layout, the end read hold -4.6 ps (flow +1.7 ps) and setup +35.6 ps (flow
+30.3 ps): the two extractions place the capturing register's clock a few ps apart relative to its reference
register, which moves setup and hold by about the same amount in opposite directions. On the clock nets read
(``clock_scan_run_net``, ``clock_feed_2_north_net``), both give the same resistance within 1% and capacitance
within 11%, but sign-off writes a long straight run as one resistor with its capacitance at both ends, where the
router's extraction splits it into segments of about 50 ohm. A trial with the router's limit on a segment's
resistance raised moved the medians below by under 1 ps for the rdma and qm groups, so no extraction setting was
found that closes the gap.

``make port-correlation`` (commit 62102a9) times every input-port end both ways, one mode at one corner a
session, with the same libraries. On release 1.0 (flow minus sign-off's parasitics, ps):

==================  =====  =====================  =====================
port group          ends   func SS setup          capture FF hold
                           median (min, max)      median (min, max)
==================  =====  =====================  =====================
``qm_cpl_ready``    202    -14.7 (-18.4, -13.2)   +10.9 (+10.3, +13.5)
``qm_req_valid``    99     -15.0 (-21.3, -12.7)   +11.1 (+10.4, +11.9)
``rdma_req_ready``  3      -6.7 (-7.0, -6.2)      +6.9 (+6.5, +7.0)
``rdma_rsp_data``   512    +4.0 (-5.4, +7.6)      -1.9 (-3.8, +6.2)
``rdma_rsp_tag``    16     +4.6 (+2.3, +5.3)      -2.3 (-2.6, -1.2)
==================  =====  =====================  =====================

Of the input ends within 100 ps of failing setup, none read more than 7.6 ps better in the flow. The pad step now
tries a BUFx2 in RVT, then LVT, then SLVT, keeps the first that leaves 10 ps of setup in the flow (the 15 ps of
the repair rounds, which work before the last routing, stays), and says which ends it leaves. The lower threshold
voltages cost less setup at the slow corner for each ps of hold they give at the fast one: a trial that swapped one
hold buffer of that end between BUFx2 and BUFx4 on sign-off's parasitics read 2.5 ps of setup for each ps of hold in
RVT and 2.0 in SLVT.

t13 is the flow of commit a9c983e, built whole in a folder of its own against release 1.0's partition; its ECO wrote
the same DEF as the same ECO run on release 1.0's ``8_balance`` database, and trimmed the same 351 hold buffers.
The pad step left ``read_pointer``
(8.5 ps) and ``entry_valid[0]`` (8.9 ps) from ``rdma_req_ready``, where no pad leaves 10 ps of setup, and put
one SLVT BUFx2 on ``beat_data[0]`` (flow: hold 10.5 ps, setup 12.6 ps). Sign-off
(``--only slack,electrical,clocks``):

=========================  ==================  ===============================================================
check                      release 1.0         t13
=========================  ==================  ===============================================================
setup, worst (func SS)     +7.6 ps             +7.6 ps
hold, worst                -4.8 ps (FF, test)  +1.7 ps (FF, shift and capture: ``rdma_req_ready`` into
                                               ``u_read_arbiter.read_pointer``); ``beat_data[0]`` +4.2 ps
slack                      open                pass (54 of 54 items)
electrical                 pass                pass (19 of 19)
clocks                     pass                pass (18 of 18)
=========================  ==================  ===============================================================

Release 1.1 (commit a3b3a89)
----------------------------

``make signoff SIGNOFF_FLAGS="--release -j 8"`` on a clean checkout of commit a3b3a89 built both levels from the
committed files (the partition as e9 and release 1.0, the top as t13), wrote and read back the hand-off views, and
ran both whole sign-offs with the release bars (``runs/signoff_btree_engine.txt``, ``runs/signoff_btree_top.txt``):

============  ==================================================================================================
level         result
============  ==================================================================================================
partition     SIGNOFF PASS, 28 checks: setup +75.5 ps, hold +10.7 ps, IR 0.80% VDD and 0.53% VSS
top           SIGNOFF PASS, 29 checks: setup +7.6 ps (func SS), hold +1.7 ps (FF, shift and capture), IR 1.29%
              VDD and 1.42% VSS, DRC on the deck's sample of 585 of 2,925 windows, LVS, clocks, electrical, levels,
              and the record check against ``runs/signoff.csv`` (17 figures)
============  ==================================================================================================

The top's slack figures were then renewed in ``runs/signoff.csv`` with ``--record --only slack`` on the same
build. ``make port-correlation`` on it gives the table above again (the flow's extraction is unchanged); the padded
end ``beat_data[0]`` reads hold +10.7 ps in the flow and +4.4 ps on sign-off's parasitics.

The own checks on the same build: removed cells 0 and SLVT at most 13.4% at every stage of both levels, scan shift
and the reset X check pass; block skew 82.3 ps and insertion 698.3 ps at SS, as in release 1.0 (missed); flat
timing misses on port paths only: setup -28.3 ps at func SS on ``rdma_req_data`` outputs, and hold in shift and
capture on inputs, -10.1 ps at SS (``rdma_rsp_valid``), -3.5 ps at FF (``rdma_req_ready``; release 1.0 read
-10.4 ps on ``rdma_rsp_data[0]``) and -3.2 ps at TT. Flat, the constraints take a partition's register,
``u_engine1/u_context_store.queue[8][4]``, as the reference of the ``core_clk`` budgets (548.1 ps, early, at SS),
where the top's sign-off takes ``u_response_router.column[1].data[479]`` (625.9 ps). A timing session of the
flat check's kind on the same netlists and parasitics, with the mean arrival queried (not a committed check),
read at SS: the constraints' mean of all 74,191 register clock pins at 595.2 ps (midway between early and late),
the flat reference at 595.2 ps and the top's reference at 622.4 ps; late arrivals average 641.9 ps over the
partitions' 68,256 registers and 664.5 ps over the top's 5,847 (at FF 388.4 and 401.6 ps). The partitions'
registers, eight in nine of the block's, come about 23 ps before the top's, so the flat budgets count from a
register 27 ps earlier than the top's own.

t14 (not taken): the top's registers aimed at the partitions' mean arrival
--------------------------------------------------------------------------

A trial on release 1.1's routed database (``8_route``), then the same ECO, with one change to the routed-tree
balance: the top's register groups are aimed, not at the latest partition pin plus the partitions' own latency
(649.3 ps), but at the level that brings the register-weighted mean of the top's groups, as their delay stages
would move them, to the partitions' mean (mean partition pin plus own latency, 641.1 ps). With the root table's
gates and a column gate still 30 to 90 ps late on one stage, that level came out at 599.1 ps, and most groups
lost one or two stages; the partition pins and the ``fab_clk`` tree kept the old aim. The change was reviewed
(``doc/design_review.rst``, balance aim trial) and is not in the repository.

========================================  ============================  ============================
figure                                    release 1.1                   t14
========================================  ============================  ============================
flow after the ECO, setup / hold          +2.1 / +8.5 ps                +2.9 / +4.6 ps
own flat timing, worst setup              -28.3 ps (func SS, outputs)   +7.9 ps (func SS)
own flat timing, worst hold               -10.1 ps (SS, test modes)     +1.1 ps (FF, test modes)
block skew / insertion at SS              82.3 / 698.3 ps               111.5 / 698.4 ps
sign-off setup (func SS)                  +7.6 ps                       +19.0 ps
sign-off hold                             +1.7 ps                       -3.5 ps (FF, shift and capture)
sign-off core_clk port skew, TT / FF      35.1 / 42.1 ps                63.6 / 64.1 ps (limit 58.8)
========================================  ============================  ============================

Sign-off ran ``--only slack,electrical,clocks`` on t14: electrical passes; slack misses on ``rdma_req_ready`` into
``u_read_arbiter.read_pointer`` (-3.5 ps at FF in shift and capture), whose clock group had no stage to drop while
the reference register moved 11 ps earlier at FF; clocks misses the port skew at TT and FF on
``u_response_router.column[0].data[97]``, whose gate lost two stages. Flat timing passes at every mode and corner
once the top's registers sit at the partitions' mean, which confirms the cause given for release 1.1, but on the
flow's extraction, which reads the ``rdma_req_ready`` ends 6.5 to 7 ps better on hold than sign-off's parasitics.
The trial is not taken: it turns two passing checks of the top's sign-off into misses and raises the block skew by
29 ps. The review places the cause at the late end of the tree (the root table's gates and the gate of lookup
dispatch column 2, on one stage at the end of plain runs of up to 300 um) and the next step there: aim at the
partitions' mean pin plus their latency, and build the runs to the late gates from placed stages of the trunk's
cell, so that the late end comes down instead of the early end moving away.

t15 (not taken) tried the first half of that step alone: every group, the ``fab_clk`` tree's among them, aimed at
the partitions' mean pin plus their latency (641.1 ps in place of 649.3 ps), each rounded to its nearest stage. The
flow after the ECO read setup -3.2 ps and hold -3.4 ps (``read_pointer`` left at -3.6 ps, no pad keeping 10 ps of
setup); flat timing passed setup (+1.0 ps at func SS) and missed hold in the test modes by more than release 1.1
(-14.1, -14.8 and -10.3 ps at SS, FF and TT); block skew 82.4 ps. It was not signed off. Moving groups by whole
34 ps stages does not bring the top's mean to the partitions' without the late gates brought down first.

t16 to t24: the late end of the tree brought down at its cause
--------------------------------------------------------------

The review of t14 put the cause of the flat-timing misses and of the block clock figures at the late end of the
top's tree. In release 1.1 the root table's eight gates stood in the middle channel at the end of a plain run of
about 300 um from their strip's gates' feeder, with one delay stage left, and their registers came at 666 to 698 ps
at SS after the ECO; the placer had left the gate of lookup dispatch column 2 159 um from its registers, which came
at 696 to 698 ps, the block's latest. The top's registers averaged 664.5 ps against an aim of 649.3 ps. Each trial
below was built whole from release 1.1's synthesized netlist and partition, and judged on its group arrivals after
the ECO, then on sign-off's slack, electrical and clocks checks and the project's block clock and flat timing checks.

======  ================================================  ==========  ============  ==================================  ==============  ================
run     change                                            top mean    flow          sign-off                            block clock     flat timing
======  ================================================  ==========  ============  ==================================  ==============  ================
rel     release 1.1                                       664.5 ps    +2.1 / +8.5   pass (+7.6 / +1.7)                  82.3 / 698.3    -28.3 / -10.1
t16     runs of placed stages to the gates                662.0 ps    +9.7 / +7.0   --                                  --              --
t18     and gates beside their registers; no waiting      656.8 ps    +2.7 / +3.9   hold -1.2 (FF, test modes);         75.2 / 691.9    +0.9 / +2.1
        trees                                                                       electrical and clocks pass
t20     and far registers on a buffer of their own        647.0 ps    +5.7 / -34.3  --                                  60.3 / 676.2    +12.6 / -42.5
t21     and pads along the shortest path                  --          +3.6 / -7.7   setup -7.3, hold -7.2, clock slew   --              --
t22     and a stronger far buffer, setup repair at 30 ps  645.8 ps    +9.7 / -8.0   hold -9.1 (FF, test modes)          61.3 / 676.3    +8.4 / -5.9
t23     and far nets given trees, SLVT swaps in the pads  --          +6.6 / +10.0  --                                  --              --
t24     t18's tree with t23's pad step                    656.8 ps    +9.4 / +7.6   slack and electrical pass           75.2 / 691.9    +0.9 / +5.9
                                                                                    (+8.0 / +5.8)
======  ================================================  ==========  ============  ==================================  ==============  ================

Top mean: the late arrival at SS averaged over the top's 5,847 registers of the clock gates and feeders, on the
flow's extraction after the ECO. Flow and sign-off: worst setup / hold in ps. Block clock: the project's skew and
insertion at SS in ps. Flat timing: the project's worst setup / hold over every mode and corner in ps.

t16 replaced the plain wire from each gates' feeder by a run of placed stages of the feeder's cell at most 120 um
apart. The root table's gates then came as late as before (683 to 705 ps): the run's last stage stood a whole step
from the gates, and its 146 um wire to their eight delay stages, which the balance had just swapped to the feeder's
cell, reached them with 138 ps of slew. From t18 on the last stage stands beside the gates and a gate fed by a run
may lose its first delay stage. t18 also moved each gate to the mean place of its registers, before the trunk takes
its sinks (lookup dispatch column 2 moved 159 um, the other gates 6 to 45 um), and kept the tree builder from building
a tree to end later than it could, which it had done by up to 152 ps on t17's trees. The root table's registers came
at 636 to 669 ps and lookup dispatch column 2's at 638 to 641 ps. The routed-tree balance now aims at the partitions'
mean pin plus their latency (640.6 ps on t24) where it took the latest pin; a trial of each aim on the same tree
(t18a and t18b) moved only the six registers of one feeder and gave the same top mean.

Response router columns 1 and 2 stay late (673 to 692 ps): each has one or two of its 519 registers in the row
channel, 150 um south of the rest, and the tree builder balances the whole group to them. t19 to t23 gave those
registers a buffer of their own beside the gate, balanced as a group of their own. That brought the top's mean to
647.0 ps and the block skew to 60.3 ps, but the top's reference register came 22 ps earlier at FF in the test modes
while the read arbiter's registers, which take ``rdma_req_ready``, kept their feeder's delay stage: the hold window
of those inputs closed, and sign-off missed hold there by 9.1 ps in t22, where the pad step found no place for a
pad. The far registers' own net missed the clocks' slew limit on a single buffer (300.9 ps at TT in t21, limit 60 ps)
and came about 250 ps after the aim with a tree of its own at the tree stage (t23). The far buffers were therefore
dropped, and t24 keeps t18's tree.

The ECO's pad step changed in t21 and t23, and t24 keeps both changes. Where no pad at an end keeps the setup margin,
it tries the cell inputs further back on the end's shortest path, where the longest paths through that input keep
the margin (t21: ``credits_owed`` ends mended through inputs up to two cells back, where the end itself kept too
little setup for a pad). Where none fits either, the cells of the shortest path take their SLVT flavour, which
narrows the gap between the path's delays at SS and FF, and the pads are tried again; a swap that leaves the end
worse is undone. On t24 that turned 3 of the repair's RVT hold buffers on ``rdma_req_ready`` into SLVT ones for
``entry_valid[0]`` (hold -4.8 ps after the swap, +7.1 ps after one pad) and 6 on ``rdma_rsp_data[0]`` for
``beat_data[0]`` (-12.9 ps, then +10.5 ps after two pads); the logic cells of both paths were SLVT already. t18, the
same tree with release 1.1's pad step, had missed sign-off by 1.2 ps on ``read_pointer``. The step judges a swap on
the end that it pads alone, and a swap on a shared cell can take hold from an end padded before it (review E3); on
t24 the ends that share the swapped cells came later in the order.
A setup repair margin of 30 ps (t22) was not kept: the review of t22 found that it changed nothing.

t24's sign-off ran for slack and electrical on t24 and for clocks on t18, whose tree is the same up to the ECO
(identical ``7_cts.def``): clocks passed all 18 items, the ``core_clk`` port skew at 31.2, 43.1 and 47.5 ps at SS, TT
and FF against 58.8 ps (release 1.1: 25.5, 35.1 and 42.1 ps), and sign-off's mean arrival at the top's registers at
SS fell from 625.9 to 618.3 ps.

The project's flat timing passes on t24 at every mode and corner on the flow's extraction of the top. Run again on
sign-off's extraction of the same layout (its slack run's SPEF in place of the flow's), it misses on the read
arbiter's port paths: setup -5.7 ps at func SS on ``rdma_req_data[72]`` from ``entry_request[1][72]``, and hold
-5.1 ps at FF and -2.9 ps at TT in the test modes on ``rdma_req_ready`` into ``entry_valid[0]``. Flat timing counts
from a reference register about 22 ps earlier than the top's own sign-off does (review E5), and the read arbiter's
feed, which keeps its one delay stage, did not come earlier with the top's mean (review E1). Block skew and
insertion fall to 75.2 and 691.9 ps, still over the plan's 50 and 500 ps; the latest register is now in response
router column 1 and the earliest a partition's. The flow of t24 is commit e675ec2, with the tree builder's options in
the router hooks (commit de4c0c1). The change was reviewed twice (``doc/design_review.rst``, t16 to t22 and t24).

Release 1.2 (commit 5953db8)
----------------------------

``make signoff SIGNOFF_FLAGS="--release -j 8"`` on a clean checkout of commit 5953db8 rebuilt both levels: the
partition's DEFs came out identical to release 1.1's and the top's ``9_eco.def`` identical to t24's. It ran in
6,460 s (``runs/signoff_btree_engine.txt``, ``runs/signoff_btree_top.txt``).

============  ==================================================================================================
level         result
============  ==================================================================================================
partition     SIGNOFF PASS, 28 checks: setup +75.5 ps, hold +10.7 ps, IR 0.80% VDD and 0.53% VSS
top           28 checks pass: setup +8.0 ps (func SS), hold +5.8 ps (FF, shift and capture), IR 1.40% VDD and
              1.42% VSS, DRC on the deck's sample of 585 of 2,925 windows, LVS, clocks (port skew 31.2, 43.1 and
              47.5 ps at SS, TT and FF), electrical, levels. The record check failed: cell area 6,755.6 um2
              against 7,004.6 um2 recorded from release 1.0 (bound 140 um2)
============  ==================================================================================================

The cell area fell with the hold buffers (9,068 against 11,477 on the same layout, t24). The figure was renewed with
``--record --only placement`` on the release build (commit 432c9d5), and the top's whole sign-off, repeated with
``--release`` on the same build against the renewed record, gave SIGNOFF PASS with 29 checks and the same figures
(4,571 s).

The own checks on the same build: removed cells 0 and SLVT at most 10.7% at every stage of both levels, scan shift and
the reset X check pass, flat timing passes at every mode and corner (setup +0.9 ps at func SS, hold +5.9 ps at FF in
the test modes), block skew 75.2 ps and insertion 691.9 ps at SS (missed).

Flat timing on sign-off's extraction, and t25
---------------------------------------------

The project's flat timing check reads the flow's extraction of both levels. Run on the parasitics that each
level's sign-off wrote for the same layouts (release 1.2's build; since commit edaa281 the own check
``own-flat-timing-signoff``), it misses where the flow's reading passes:

==============================  ==========================  ==========================  =========================
reading (release 1.2's build)   setup, func SS              hold, shift and capture FF  hold, shift and capture TT
==============================  ==========================  ==========================  =========================
flow's extraction, both levels  +0.9 ps (``rdma_up``)       +5.9 ps                     +8.4 ps
sign-off's, both levels         -0.6 ps (``rdma_up``)       -6.9 ps                     -4.0 ps
==============================  ==========================  ==========================  =========================

The hold misses are ``rdma_req_ready`` into ``u_read_arbiter.entry_valid[0]`` (-6.9 ps at FF; ``entry_valid[1]``
-1.2 ps) and ``rdma_rsp_data[0]`` into ``u_response_router.beat_data[0]`` (-3.0 ps at FF); the setup miss is
``rdma_up`` from ``u_response_router.rdma_up``, and ``rdma_req_data[72]`` from the read arbiter keeps +0.7 ps. The
top's own sign-off reads the same ends at +6.1 ps of hold (``entry_valid[0]``, FF) and +28.9 ps of setup, since its
budgets count from a register of the top.

Both readings of ``entry_valid[0]`` at FF in shift mode, path by path with the clock expanded (the timer, both
netlists, release 1.2's build): the reference register, a partition's, comes 13.6 ps later on sign-off's extraction
(545.9 against 559.5 ps) and the read arbiter's register 25.4 ps later (629.4 against 654.8 ps). About 12 to 13 ps of
each is the scan clock's run to the clock mux, which both paths share; the rest of the read arbiter's is its feeder's
tree, whose first buffer alone reads 8.8 ps slower. ``make clock-correlation`` (commit edaa281) reads every group's
latest register at SS in functional mode both ways:

===============================================  =====  ===========  ========  ==========
group (release 1.2's build, SS, late arrival)    regs   flow (ps)    sign-off  difference
===============================================  =====  ===========  ========  ==========
partition clock pins (8)                         --     331 to 346   333-347   -0.3 to +6.5
``clock_feed_2_south`` (read arbiter's other)    251    646.5        677.6     +31.0
root table gates (8)                             768    638 to 669   659-692   +19.5 to +22.3
``clock_feed_1_south``                           816    683.2        699.4     +16.2
lookup dispatch column 1                         179    653.9        669.4     +15.5
``clock_feed_2_north`` (read arbiter)            244    651.2        666.5     +15.3
completion merge column 1                        97     638.2        651.8     +13.6
the other 14 groups                              3,492  --           --        -4.2 to +8.8
mean of the top's 5,847 registers                5,847  656.8        665.2     +8.4
===============================================  =====  ===========  ========  ==========

Net by net (``scripts/clock_correlation.py`` for arrivals, the two SPEF files for resistance and capacitance), the
difference follows capacitance. The tree builder's net below the read arbiter's other feeder,
``clknet_0_clock_feed_2_south_net``, has 1,983 ohm in 43 resistors of at most 50 ohm and 16.5 fF in the flow, and
1,990 ohm in 8 resistors, one of them 1,494 ohm, and 19.3 fF at sign-off; the feeder's own net reads 20.3 and 24.0
fF. The trunk's ``clock_branch_2_net`` is lumped the same way at sign-off (1,850 ohm in one resistor) but reads 17.9
fF both ways, and its arrival differs by -1.3 ps. Sign-off's extraction thus counts up to 18% more capacitance on
some of the tree builder's nets, which run over the logic, and none of the router's extraction settings reproduced
it on the same layout: the kit's via resistances set on the cut layers (flat timing unchanged, +0.9 and +5.9 ps),
a neighbour reach of 10 tracks with a context of 5 layers (the same file as without them), and each of the
extraction's four older versions (within 0.4 fF of the current one on these nets). Release 1.1's record (t13)
found the lumping; the capacitance is what moves these arrivals.

t25 (not taken) gave the tree builder's 159 nets the trunk's rule of double width and spacing at the tree stage,
to lower their resistance. Sign-off's extraction still read the same groups 15 to 31 ps later than the flow
(root table +16.6 to +20.7, ``clock_feed_2_north`` +25.2, ``clock_feed_2_south`` +30.6 ps), the flow's own trees
came later (the top's mean 665.3 against 656.8 ps; response router column 2 up to 717.9 ps and
``clock_feed_1_south`` 736.2 ps), and sign-off's slack check missed hold by 9.0 ps at FF on ``entry_valid[0]``
and its electrical check a port buffer (``rdma_rsp_valid``).

The flow can therefore not read the top's trees as sign-off does, and its balance aims the groups on its own
reading. t26 (stopped, not taken) ran one more balance round on release 1.2's routed top with sign-off's
parasitics read in place of the flow's, feeders allowed to lose their last delay stage: the aim rose to 645.2 ps
with the partitions' pins, and the round took one stage from completion merge column 2, lookup dispatch column 1
and ``clock_feed_2_south``. It left the read arbiter's feeder as it was, since its registers (656.9 to 666.5 ps)
lie within half a stage (17 ps) of the aim, so such a round alone does not mend ``entry_valid[0]``; its ECO was not
run. What remains is a finer step than a whole stage for the read arbiter's feeder, pads placed on sign-off's own
parasitics, or trees without long nets over the logic; none is done. Flat timing on sign-off's extraction stays
open in ``signoff/pending``.

Release 1.3 (commit b33d379)
----------------------------

``make signoff SIGNOFF_FLAGS="--release -j 8"`` on a clean checkout of commit b33d379 rebuilt both levels from the
committed files in 8,641 s, the partition's DEFs and the top's ``9_eco.def`` identical to release 1.2's. It differs
from release 1.2 in the project's own checks (flat timing on sign-off's extraction, commit edaa281) and in
``runs/signoff.csv``, which whole sign-offs with ``--record`` of both levels had written on a clean build of commit
a5a9607 with the same layouts (both SIGNOFF PASS; ``signoff run`` takes ``--record`` and ``--release`` only in
separate runs). In this one run both levels gave SIGNOFF PASS with the release bars, the record check included
(``runs/signoff_btree_engine.txt``, ``runs/signoff_btree_top.txt``):

============  ==================================================================================================
level         result
============  ==================================================================================================
partition     SIGNOFF PASS, 28 checks: setup +75.5 ps, hold +10.7 ps, IR 0.80% VDD and 0.53% VSS, DRC on the
              deck's sample of 51 of 252 windows
top           SIGNOFF PASS, 29 checks: setup +8.0 ps (func SS), hold +5.8 ps (FF, shift and capture), IR 1.40% VDD
              and 1.42% VSS, DRC on the deck's sample of 585 of 2,925 windows, LVS, clocks (port skew 31.2 ps at
              SS against 58.8 ps), electrical, levels, record
============  ==================================================================================================

The own checks then passed for removed cells (0 at every stage of both levels), the SLVT share (10.7% at most),
scan shift (4 chains in the partition, 34 at the top's pins), the reset X check, the partition's clock tree and
utilization, and flat timing on the flow's extraction; they missed the block clock (skew 75.2 ps, insertion
691.9 ps at SS) and flat timing on sign-off's extraction (setup -0.6 ps, hold -6.9 ps at FF), both listed in
``signoff/pending``, so ``make signoff`` ended with an error after both sign-offs had passed. Commit cb29faf, after
the release, changes the ECO's pad step (review E3); the top rebuilt from it gives the same ``9_eco.def``.

t27 to t33: trees in LVT, scan_clk from the north, hold recovered
-----------------------------------------------------------------

All on the partition of e10 (commit 66e14cc, ``runs/engine_closure.rst``), whose latest register comes 273.6 ps
after its pin at SS. Release 1.3's top flow on the new partition (t27a) counted 8,177 hold buffers against release
1.3's 9,068.

t27 made the top's clock cells LVT (trunk, branches, pins, drops, feeders, taps, delay stages, tree buffers and
the clock port buffer) and dropped the tree stage's own hold round, since the ECO takes every hold buffer out and
pads all modes afresh on the routed top. The run from the pin to the partitions' pins fell from about 340 ps to
264.7 to 274.2 ps at the tree stage; one delay stage is 25.9 ps. Block skew 51.1 ps and insertion 551.4 ps at SS;
hold buffers 5,899. ``make hold-causes`` on t27 put 3,912 of them on input ports, 3,103 of those on the response
pin registers in ``shift`` at FF, where the test modes' clock came 212 ps later than ``func``'s, through the
``scan_clk`` run from the south end of the east edge (five BUFx24 stages to each mux).

t28 moved ``scan_clk`` to the north end of the east edge, level with the middle of the north strip: three stages
reach the ``core_clk`` mux and four more the ``fab_clk`` mux. The response pin registers' check skew fell from
+70 to +48 ps, and the buffers needed by cause from 4,079 to 3,974, but the ECO's repair put 7,035 buffers in,
6.5 a chain where 4.9 reached the margin: it pads while the wires that it cut are unrouted. The ``fab_clk`` tree,
whose delay stages had served the test modes alone, is now aimed at the ``core_clk`` registers less the
difference between the two ``scan_clk`` legs (265 ps on the routed top), which leaves it without stages.

t29 took the partitions' view latency under the late derate in the aim (1.05), as the timer reads the top's
arrivals: block skew 43.1 ps (t28: 51.1 ps), insertion 550.3 ps, flat timing on the flow's extraction setup
+7.3 ps and hold +9.0 ps. t30 ran the ECO of t28 again with a trim of surplus hold buffers on the routed top:
3,172 of 7,034 came off, and 163 pads went back on 122 ends where a path crossed two trimmed groups; 4,050 hold
buffers, setup +44.8 ps, hold +9.2 ps.

t31 (commit 68540e5, the three together) gave block skew 43.1 ps, insertion 550.3 ps, 4,036 hold buffers, setup
+20.0 ps and hold +8.3 ps in the flow. Sign-off's slack check (``--only parasitics,slack,electrical,clocks``)
passed all but hold in ``shift`` and ``capture`` at FF, -7.2 ps on ten AHB-Lite inputs. ``make port-correlation``
on t31 read those inputs 14.8 ps worse on sign-off's parasitics than on the flow's (median, up to 24.6 ps), against
1 to 8 ps on the transport and queue-manager inputs; the ``scan_clk`` run's nets read within 3% of each other, and
the ``fab_clk`` tree's first net 10% more on sign-off's side. t32 padded the AHB-Lite inputs to 30 ps, and
sign-off then missed by 6.6 ps on four ends of the ``fab_clk`` reset synchronizer (a scan link from a core
register and ``fab_rst_n``). t33 pads every end of a ``fab_clk`` register to 30 ps.

t33 is the flow of commit bc52cb0 at the default thread count; the top rebuilt from that commit gives the same
``9_eco.def`` and database, byte for byte. It carries 4,185 hold buffers (``runs/hold_buffers.rst``), and the
flow reads setup +20.0 ps and hold +8.4 ps. Sign-off's slack check passed with setup +22.5 ps (func SS) and hold
+3.0 ps (FF), and the whole sign-off with ``--record`` then ran on the same build: SIGNOFF PASS, 29 checks (setup
+22.5 ps at func SS, hold +3.0 ps at FF, IR 1.29% VDD and 1.42% VSS, DRC on the deck's sample of 585 windows,
LVS, clocks with port skew 15.9 ps at SS and 24.8 ps at FF, electrical, levels; ``runs/signoff_btree_top.txt``). The own checks on
t33 and e10:

=================================  ==========================================================================
check                              result
=================================  ==========================================================================
block clock, SS                    skew 43.1 ps (target 50), insertion 550.3 ps (target 500, listed)
flat timing, flow's extraction     pass: setup +7.9 ps at func SS, hold +9.0 ps at FF
flat timing, sign-off's            pass: setup +15.1 ps at func SS, hold +3.1 ps at FF (a scan link into
parasitics                         ``column_root_write[3]``); across the boundary hold +25.1 ps at FF, setup
                                   from the partitions into the read arbiter +182.2 ps (t24: +33.4 ps)
scan shift, reset X                pass: 4 chains in the partition, 34 at the top's pins; resets known
removed cells, SLVT share          0 at every stage; SLVT at most 3.4% (partition) and 2.1% (top)
=================================  ==========================================================================

Flat timing on sign-off's parasitics read the top's parasitics from a sign-off parasitics run of its own on the
same build (``build/signoff/t33_par``), since the top's stages had been rewritten, identical in content, after the
record run had extracted them.
