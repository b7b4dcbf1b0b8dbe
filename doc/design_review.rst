Design review
=============

The plan was reviewed before design work began, and its budgets were recomputed
from the requirements. A fault was recorded only when a failing case could be given
for it. Rows R1 to R12 are the faults found in the first review, S1 to S4 came from
a later review of the detailed cache, root-write, read-error and scan rules, and P1
to P3 from the two Murphi models written with the specification. The plan carries
every fix.

Bench runs are named by their ``+test`` argument to the top-level testbench. Every
bench run and both models in the last column pass, as recorded in
:doc:`verification`. On the routed top of t7 the project's clock script and flat
timing miss their targets (R9, S4). The block's clock has 127.5 ps of skew and
772.4 ps of insertion at the slow corner, against 50 ps and 500 ps. Flat timing
misses setup in ``func`` by 14.1 ps and hold in ``shift`` and ``capture`` by up to
18.7 ps.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With four response credits, a beat launched at edge 0 paid for the next beat
       at edge 4 at the earliest. One more register in the transport's credit path
       cut the rate to 0.8 beats a cycle, 500 cycles per 100 node steps against 400.
     - High
     - The credit register loads at the response pin register's edge,
       ``RSP_CREDITS`` is 8, and the integration notes allow the transport up to
       five cycles from credit to launch.
     - ``+test=workload`` with the transport model turning a credit into a launch
       after five cycles, ``cycles_per_step_x100`` at most 400
   * - R2
     - Slots A and B filled lines of one index from nodes X and Y with beats arriving
       A0 B0 A1 B1 A2 B2 B3 A3. A's check set valid a line holding Y's beats 0 to 2
       under X's tag, and a later hit completed with another tree's value. The tag
       SRAM also had a fill write and a child read in one E2 cycle.
     - High
     - A fill claims its line at beat 0 (tag write, valid cleared, owner recorded).
       Only the owner writes beats, and it sets valid at its beat 3. Tag writes
       happen at beat 0 and tag reads at beat 3.
     - Pipeline model (``make model``), ``+test=cache`` with that arrival order
   * - R3
     - With keys appended by a concurrent writer, a cached level-1 node kept pointing
       at an old rightmost leaf. Each later split added a sibling step, and once the
       chain passed the step limit every lookup of the newest keys ended in error.
     - High
     - A slot records the last cached line on its path. A sibling step or restart
       below it clears that line, and a lookup at the step limit on a cached path
       restarts once with the cache bypassed.
     - ``+test=writer`` with an appending writer and no ``STEP_LIMIT`` completion,
       protocol model (``make model``)
   * - R4
     - The arbiter took engine 2's request at edge 7, but the engine saw the
       registered ready only in cycle 7 and still showed the request, which the idle
       arbiter took again at edge 8. Two reads then carried one tag.
     - Medium
     - ``req_taken`` and ``cpl_taken`` pulses, the top ignoring an engine for two
       cycles after a take, one pending flag for each slot.
     - ``+test=single_engine`` with the check that no tag is outstanding twice
   * - R5
     - Only E2 decisions addressed the tag SRAM, so the root, which every lookup
       reads, was filled but never hit. Transport reads doubled on a depth-3 tree.
     - Medium
     - A new slot's root read goes through the tag lookup in a cycle whose E2 holds
       no beat 0 or beat 3.
     - ``+test=cache``, root hits counted on a depth-3 tree
   * - R6
     - A core reset cleared the root table and ``qm_up`` rose at once. A lookup in
       the first cycle read address 0 with remote key 0 and, on zero data, stepped to
       sibling 0 until the step limit.
     - Medium
     - Each root entry has a valid bit, cleared by a core reset. A lookup on an
       invalid entry completes at once with ``NO_TREE`` and reads nothing.
     - ``+test=errors``, a lookup in the first cycle that ``qm_req_ready`` allows
       after a core reset
   * - R7
     - The core's synchronizer caught a request raised one fab cycle before a fab
       reset, and performed the write after the reset had cleared the held address
       and data.
     - Medium
     - A fab reset clears only the request and the slave's state machine. The held
       address, data and direction keep their values, so the write takes effect with
       its own values or not at all.
     - ``+test=fab_reset``, a fab reset in each cycle of a register write crossing,
       the register then holding its old or its new value
   * - R8
     - A read issued before a cache invalidate returned after it, passed its check and
       set valid on data read before software changed the tree. A root write had the
       same hole.
     - Medium
     - Each slot has a fill permit, set at issue and cleared by an invalidate or a
       root write. A fill sets valid only while its permit stands.
     - Pipeline model, ``+test=regs`` with an invalidate while inner-node reads are
       outstanding
   * - R9
     - From an east-edge clock entry to engine 0 was about 750 um, at least 400 ps
       before the partition's own tree against a 350 ps target. The north strip and
       the south row sat on branches that split at the edge, costing about 50 ps of
       variation on every path from a column register to an engine.
     - Medium
     - ``core_clk`` enters at the middle of the north edge, each column has one
       branch for its strip registers and both engines, and the targets are 500 ps
       insertion and 50 ps skew at the slow corner.
     - The project's clock skew and insertion script on the routed top, and flat
       timing across the levels
   * - R10
     - Key 0xFFFF_FFFF_FFFF_FFFF at the rightmost leaf was at or above its high fence
       and stepped through a null sibling pointer until the step limit.
     - Medium
     - A null sibling pointer means that the node has no upper bound.
     - ``+test=errors``, which looks up the smallest and the largest key in each
       tree
   * - R11
     - At the centre of the south strip about 850 wires (dispatch spine, four 130-bit
       completion buses, the root-table read) met about 820 usable M4 and M6 tracks
       in 30 um, before supply and the strip's own logic.
     - Medium
     - Completions are merged for each column in the strip, the root table stays in
       ``lookup_dispatch``, and the strips are 50 um (north) and 40 um (south).
     - Congestion report of the global route of the first top-level placement
   * - R12
     - Taps added about 1% to the partition's utilization, and ``SLOTS`` = 12 gave
       about 56% in the first outline.
     - Medium
     - The outline is set from the first synthesis at the chosen ``SLOTS``, taps
       included.
     - The project's utilization script in CI
   * - S1
     - A slot hit a line in E3, and before its reader had read the data, a fill of
       another node claimed the same line and overwrote it. The hit completed with
       beats of the wrong node.
     - High
     - A fill cannot claim a line that a slot has hit and not finished reading, and
       that includes a hit decided in E3 in the claim's cycle.
     - Pipeline model, ``+test=cache`` with claims aimed at lines being read
   * - S2
     - Lookups dispatched before a root write still read the old tree's inner nodes
       and filled the cache with them after the write, so lookups of the new tree hit
       old nodes.
     - High
     - The root-write event travels in order with lookups and marks every lookup
       already in the engine as cache-bypassed. Bypassed lookups fill nothing.
     - Pipeline model, ``+test=regs`` with a root write during lookups
   * - S3
     - The plan did not say how many beats a failed read returns. If the transport
       stopped after the failing beat, the slot hung, and if the engine freed the
       slot early, the late beats met the slot's next read.
     - Medium
     - All four beats always return, the error may be on any of them, and the slot
       is held until beat 3.
     - ``+test=errors`` with the error on each beat position and on several
   * - S4
     - Scan capture clocks the core and fab registers from ``scan_clk``, which makes
       the paths between them synchronous. ``func`` treats them as asynchronous and
       ``shift`` times only the shift paths, so their setup and hold in capture, across
       two trees of different insertion delay, were checked in neither mode.
     - Medium
     - A ``capture`` mode (``test_mode`` = 1, ``scan_en`` = 0, both trees on
       ``scan_clk``) in the constraints, and timing runs with setup and hold on the
       core-fab crossings.
     - Timing of the ``capture`` mode at the slow and fast corners, in sign-off and
       in the flat timing script
   * - P1
     - An invalidate reached the cache at the edge at which an owner's beat 3 set its
       line valid. With the valid set winning, the line stayed valid with a node read
       before the invalidate, and a later lookup hit it.
     - High
     - An invalidate or root-write event clears the line valid flops and the fill
       permits with priority over a valid set or permit set at the same edge.
     - Pipeline model, in which a design letting the set win fails
   * - P2
     - The plan did not say in which order the remote side reads a node. A remote
       side that read beat 3 before beat 2, or the trailer word before the words
       below it, could pair the old header and trailer with new body words, and the
       version check passed on a torn node.
     - High
     - The integration notes oblige the remote side to read a node's 256 bytes in
       ascending address order, each 64-byte beat in one atomic read.
     - Protocol model, which reads in that order
   * - P3
     - The plan had the writer lock the header first and write the trailer last. A
       read could then take the old header before the lock, new body words, and the
       old trailer before its write, and pass the version check on a torn node.
     - High
     - The writer locks the header, writes the new trailer (version + 2), writes the
       body, then writes the new header with the lock clear. The order is stated
       with the node format.
     - Protocol model, whose writer keeps that order, ``+test=writer``

Review of the top's clock change after t7
-----------------------------------------

A change to the top's layout flow was reviewed before it landed. At the clock tree
stage it builds a placed route of BUFx24 stages from the ``scan_clk`` pin to both
clock muxes. In the routed-tree balance a clock gate's delay stage whose output slew
is over 60 ps takes the feeder's cell (BUFx16f). The last timing round gets one mode
for each mode and corner, and the layout stages read copies of the kit's sequential
libraries without the condition on the clock gates' arcs. The M8 and M9 supply mesh
goes from a pitch of 25 um to 12.5 um.

The checks read t7's routed databases (``8_route``, ``8_balance`` and ``9_eco``, each
with its extracted wires) and t7's sign-off reports. The new scan route was read on a
build of the change in the top's build folder, which has had no sign-off. The
router's timer ran on one thread with the partition views now in the build, so its
figures can differ by a few ps from those recorded for t7.

.. list-table::
   :header-rows: 1
   :widths: 5 20 45 8 22

   * - Case
     - Checked
     - Finding
     - Severity
     - To follow
   * - C1
     - ``scan_clk`` arrival, early and late, at both mux inputs in ``shift`` at SS
       and FF, on t7 and on the build of the change. The hold report of t7's
       sign-off at FF.
     - The sign-off report shows the loss that the change aims at. The run to the
       core mux counts early on the launch side (248.0 ps at its last buffer) and
       late on the capture side (277.5 ps), with no reconvergence credit. The new
       route shortens the run at FF from 263.4 and 295.0 ps (early and late) to
       227.7 and 259.2 ps, but the spread between early and late, which is what
       each test-mode hold window loses, stays at 31.5 ps (t7 31.6 ps). At SS it
       falls from 60.1 to 46.7 ps, where hold does not bind. The stages stand 149 to
       186 um apart on minimum-width wire (C2), each sees 60 to 100 ps of input slew
       at FF, and the extracted wire delays do not scale with the corner. The comment
       on the route counts four stages to each mux, where there are five.
     - Medium
     - Count on no gain in the hold windows at FF. Time the paths that failed in t7
       (``qm_cpl_ready`` at FF and TT) on the next build. A shorter common run needs
       shorter wires between stages or a wire that the router keeps wide, measured
       again at FF.
   * - C2
     - Routed shapes of the nets under the wide rules in t7's final DEF, and of the
       eight new scan nets in the build of the change.
     - Every routed segment of the 23 nets under ``clock_trunk``, of the 246 nets
       under ``column_wide`` and of the new scan nets is written as TAPER, at the
       layer's least width and default spacing. The router's log states that it
       keeps wide-rule wires at the least width because the cuts under them would
       have to be as wide as the metal. The trunk and the widened column nets have
       therefore not been wider than minimum, and the scan route will not be either.
       The t7 record gives 246 nets at double width as the reason for the electrical
       pass, which does not hold. Router DRC was clean at every stage of the build.
     - Medium
     - Give the rules a width and vias that the router can keep, or drop them and
       let the figures stand on minimum-width wire. Restate the reason in the t7
       record.
   * - C3
     - Arrival at both mux inputs, and the mean late arrival of the core and the fab
       registers, in ``shift``, t7 against the build of the change.
     - The two legs now reach their muxes within 8 ps of each other at FF and 10 ps
       at SS (t7 35 and 64 ps). The fab registers come 56 ps before the core
       registers' mean at FF and 36 ps at SS (t7 74 and 73 ps), so the change
       reduces the offset that the crossings of ``capture`` are padded for. The
       offset that remains does not come from this change.
     - None
     - Nothing for this change.
   * - C4
     - Masters of the new cells, slews on the new nets, and the route after the last
       timing round of the build.
     - BUFx24 and BUFx16f are RVT cells of the cell list, as in the trunk. The slew
       at the mux inputs is 11.4 ps at FF and 18.6 ps at SS. The largest slew on the
       route, 110.9 ps at a stage input at SS (100.5 ps at FF), is within the
       library limits, and no register clock pin is on these nets. The timing round
       left the route intact, with a BUFx24 at the port, which is what sign-off's
       check of port buffers asks for.
     - None
     - Nothing for this change.
   * - C5
     - Output slew of each delay stage in front of the top's 20 clock gates at SS on
       t7, before the balance (``8_route``, which round 0 reads) and after it
       (``8_balance``).
     - Before the balance the largest output slew of any stage is 34.7 ps, so no
       stage passes 60 ps and none takes the feeder's cell. The slow stages appear
       only once round 0 has moved them to the corner of their run. There each one
       drives the second half of the run at 73 to 120 ps, and the root entries'
       gates see 105 to 158 ps at ``CLK``. The build of the change printed ten moves
       and no swap. The late gates stay, and with them the skew miss (127.5 ps
       against 50 ps in t7).
     - Medium
     - Choose the cell of a moved stage at its new place, after the move, and let
       rounds 1 and 2 time it on routed wires. BUFx16f's input takes 2.18 fF against
       0.51 fF for BUFx4, so ten swapped stages on the run of ``clock_gates_1_south``
       add about 17 fF to its first half, which those rounds must see.
   * - C6
     - The register that the port budgets count from in the last timing round, with
       the former single mode and with one mode a corner, on ``8_balance`` (the
       round's input). Its place against the mean once the extracted wires are read,
       and the registers in the constraints of t7's sign-off.
     - Sign-off's procedure picks the register while the constraints are read, and
       the round reads them before any parasitics. The pick therefore rests on
       arrivals without wires (a mean of 395.7 ps at SS against 638.0 ps with
       them). At SS both schemes pick ``u_register_file.events[19]``, which is also
       the nearest register at SS alone, and which lies 23.6 ps before the SS mean
       on the wires. At FF the new pick (``u_read_arbiter.engine_req_taken[5]``)
       lies 6.7 ps before the FF mean, against 14.0 ps for the old one. Sign-off's
       registers lie within 6 ps of the mean on the same wires. The gap of about
       30 ps between the flow and sign-off on the ``func`` inputs at SS (t6, t7)
       comes mainly from picking without wires, and the change leaves those inputs
       as they were. In ``shift`` and ``capture`` at SS (on ``9_eco``) the new pick lies
       1.6 ps after the mean and sign-off's 6.2 ps before it, so the flow is now
       about 8 ps optimistic on input hold there.
     - High
     - Read the constraints only once the wires' parasitics are in (the balance
       stage's SPEF can be read first), in this round and in each stage that loads
       with the tree built. Print the picked register of each mode and corner in the
       stage log and compare them with sign-off's before the next whole sign-off.
       The split into one mode a corner can stay. The t7 record can name the
       register that the flow took.
   * - C7
     - How the round keeps sign-off's procedure to one scene.
     - It renames the timer's ``sta::scenes`` while a mode's constraints are read.
       Only the router's timer takes the branch of the procedure that calls it.
       Under OpenROAD's own timer the procedure measures arrivals another way, the
       filter has no effect there, and what that branch picks with one mode a
       corner was not checked. The round now depends on the inner working of a file
       that the project does not own.
     - Low
     - Keep the filter with the router's other hooks, where a change of tools will
       find it, and let the round fail when the procedure has not called it.
   * - C8
     - Corners of the round against those of sign-off.
     - Sign-off times setup and hold at SS, TT and FF, and picks a third register at
       TT (``u_response_router.column[2].data[193]`` in ``shift``). In t7 hold
       failed at TT in ``shift`` and ``capture`` (-6.3 ps on 31 endpoints) as well
       as at FF. The round defines slow and fast scenes only, so it matches
       sign-off at two of the three corners.
     - Medium
     - Add typical scenes for the three modes with the partition's typical view, or
       record why TT is left to the margin of the FF repair.
   * - C9
     - Arrivals at the clock gates' outputs, clocked register pins and the worst
       hold in ``shift`` on t7's ``9_eco`` (SS and FF), once with the kit's
       sequential libraries and once with the copies that sign-off reads.
     - The results are the same. Both edges reach the gates' outputs at the same
       times (``root[7]``'s gate rises at 637.0 ps at FF), all 5,935 register clock
       pins have a ``scan_clk`` arrival in both at SS, and the worst hold at FF is
       -24.89 ps in both.
       The router's timer already passes the conditional arc, so the copy changes no
       timing, while its signature reruns every top stage. The copy removes the
       condition in four groups of each ICG (the falling arc, the pulse-width check
       on ``CLK`` and two power groups), where sign-off's copy removes it from the
       falling arc alone. The layout thus reads libraries that differ from
       sign-off's, and from those of the partition's flow, which reads the kit's
       files. No run shows the check after the edit failing on a bad input.
     - Low
     - Drop the copy. If a timer is found that needs it, edit the falling arc alone,
       as sign-off does, for both levels.
   * - C10
     - Whether the change moves anything that the top takes from the partition.
     - The new cells stand ahead of the core mux or on the top's gates. The balance
       still aims the top registers at the latest partition pin plus the middle of
       the view's clock latency (346.4 + 302.9 = 649.3 ps at SS in the build of the
       change), and the test modes still time the partitions by their functional
       views, as in t7.
     - None
     - Nothing for this change.
   * - C11
     - The grid settings, the feed points of the top's sign-off configuration and
       the script that writes them.
     - At 25 um the VDD pads of the bump grid in :doc:`integration` had no VDD strap
       under them (a pad from 17 to 33 um lies between straps at 9.28 and 34.28 um),
       and their feed points stood 9.28 um off the bump, outside the pad. At 12.5 um
       each VDD pad covers one VDD strap (21.78 um) and each VSS pad two (43.58 and
       56.08 um), so the pads now sit on their straps as the integration notes
       assume. The feed points follow from the grid and must be written again with
       it, and the nearest-strap rule still feeds only one of a VSS pad's two
       straps. M8 and M9 carry no signals. No IR check has run on the new grid (t7
       VSS 2.10% against 2%).
     - Low
     - Land the grid with its new feed points and apart from the clock change. Run
       sign-off's IR check on it before it is taken as the remedy for the VSS miss,
       and state the pitch and its reason under Power in the integration notes.

The change landed with these follow-ups, built as run t11 (``runs/top_closure.rst``). C6: the last timing round
extracts the routed wires before it reads any constraints, so the reference registers are picked on them (on t8's
routed top the flow's reference at SS then lay 12 ps from sign-off's, against 25 ps before). C5: a gate's delay stage takes the feeder's
cell once round 0 has moved it to the corner of its run, and a gate still late with one stage left has that stage
swapped in the rebalancing rounds. C8: the round has typical scenes for the three modes. C9: the copy of the
sequential libraries was dropped. C7: the round fails if the arrival procedure picked a register without asking for
the scenes. C1's comment was corrected. C2 (the router writes wide-rule nets at minimum width) and C11 (no IR run
on the new grid at the time) are answered by the whole sign-off of the release run, and C2 stays listed in the
integration notes.

Review of a balance aim trial after release 1.1 (t14, not taken)
----------------------------------------------------------------

A change to the top's routed-tree balance was reviewed as a trial, before any decision
to land it. The balance aims every top register group at the latest partition clock
pin plus the partitions' own latency from their timing view (346.4 + 302.9 = 649.3 ps
at SS on release 1.1's routed top). The change keeps that aim for the partition pins
and the ``fab_clk`` tree. The ``core_clk`` groups are aimed instead at the level whose
predicted register-weighted mean equals the partitions' mean arrival, which is the
mean pin plus the same latency (641.1 ps). Six of the root table's gates and one
column gate stay late with every removable stage gone, so that level came out at 599.1
ps. Thirteen groups lost one or two stages more than in release 1.1, 17 stages in all,
and the top's ``core_clk`` registers came 21.2 ps earlier on average at SS. The change
is meant for flat timing, whose port budgets count from the register nearest the mean
of all 74,191 register clock pins, eight in nine of them the partitions'.

The checks read run t14, which is the change applied to release 1.1's ``8_route``
database followed by the same ECO. They read its balance and ECO logs and reports,
its block clock and flat timing checks, and its sign-off for slack, electrical and
clocks, each against the same figures of release 1.1. Sign-off of t14 passed
electrical and failed slack and clocks. No power analysis, IR, DRC or whole sign-off
ran on t14.

.. list-table:: Release 1.1 and t14, at SS unless named
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Release 1.1
     - t14
   * - Aim of the top's ``core_clk`` groups in the balance
     - 649.3 ps
     - 599.1 ps
   * - Delay stages in the top's clock (of them BUFx16f)
     - 92 (11)
     - 75 (12)
   * - Hold buffers in the final netlist
     - 11,476
     - 11,765
   * - Flow after the ECO, setup and hold
     - +2.1 and +8.5 ps
     - +2.9 and +4.6 ps
   * - Sign-off, setup in ``func``
     - +7.6 ps
     - +19.0 ps
   * - Sign-off, hold at FF in ``shift`` and ``capture``
     - +1.7 ps
     - -3.5 ps
   * - Sign-off, hold at FF in ``func``
     - +11.7 ps
     - +6.1 ps
   * - Sign-off, hold at TT in ``shift`` and ``capture``
     - +13.0 ps
     - +8.4 ps
   * - Sign-off, ``core_clk`` port skew at SS, TT and FF (limit 58.8 ps)
     - 25.5, 35.1 and 42.1 ps
     - 58.5, 63.6 and 64.1 ps
   * - Sign-off, mean arrival at the top's registers at SS, TT and FF
     - 625.9, 472.7 and 381.2 ps
     - 604.7, 457.9 and 370.1 ps
   * - Block skew and insertion (plan 50 and 500 ps)
     - 82.3 and 698.3 ps
     - 111.5 and 698.4 ps
   * - Flat timing, setup in ``func``
     - -28.3 ps
     - +7.9 ps
   * - Flat timing, hold in ``shift`` and ``capture`` at SS, TT and FF
     - -10.1, -3.2 and -3.5 ps
     - +6.3, +12.6 and +1.1 ps
   * - Flat timing, worst hold across the boundary at SS, TT and FF
     - +115.7, +63.7 and +31.3 ps
     - +82.7, +34.6 and +10.3 ps

.. list-table::
   :header-rows: 1
   :widths: 5 20 45 8 22

   * - Case
     - Checked
     - Finding
     - Severity
     - To follow
   * - B1
     - Sign-off slack of t14 in every mode and corner, the ECO's pad step, and the clock
       of the failing end.
     - Hold misses by 3.5 ps at FF in ``shift`` and ``capture`` on ``rdma_req_ready``
       into ``u_read_arbiter.read_pointer``, which kept 1.7 ps in release 1.1.
       ``rdma_rsp_data[0]`` and ``entry_valid[0]`` keep 0.4 and 0.9 ps (release 1.1 4.2
       and 6.2 ps). These registers are clocked from ``clock_feed_2_north``, which has
       no stage to drop and moved only by its one stage taking BUFx16f. The top's mean,
       and the reference register with it, came 21.2 ps earlier at SS and 11.1 ps at FF,
       so every input into such a group gains setup at SS and loses hold at FF. Setup on
       this end went from +7.6 to +20.8 ps. The flow read its hold at +4.6 ps (release
       1.1 +8.5 ps), 8.1 ps better than sign-off, close to the 6.5 to 7.0 ps by which
       the flow reads this input better than sign-off's parasitics. The pad step left it
       and five other ends short (release 1.1 two), because no pad kept the flow's setup
       margin of 10 ps.
     - High
     - Do not land the change as it is, since it turns the top's passing sign-off into a
       failing one. Judge any aim of the top's groups by the top's own sign-off at TT
       and FF, not by the flow or flat timing.
   * - B2
     - Sign-off's clocks check of the registers on port paths around the mean, at SS, TT
       and FF in every mode.
     - The ``core_clk`` port skew fails at TT (63.6 ps) and FF (64.1 ps) against 58.8
       ps, and passes at SS with 0.3 ps to spare (58.5 ps). At every corner the register
       is ``u_response_router.column[0].data[97]``, which was already the earliest port
       register at FF in release 1.1 (42.1 ps before the mean). Its gate lost two
       stages, 32 ps of early arrival at FF in flat timing, while the mean moved 11.1
       ps. The groups that lost two stages (response router columns 0 and 3, completion
       merge column 2 and ``clock_feed_0_south``) moved about 1.4 stages ahead of the
       reference, and those that lost none moved 0.6 stage behind it, so the change
       widens the spread that this check bounds. In ``shift`` and ``capture`` the same
       register lies up to 63.6 ps from the mean, within the limit of 500 ps for
       ``scan_clk``.
     - High
     - Read the port skew at all three corners before an aim lands. A group of port
       registers must not move against the top's mean by more than the check's margin,
       which was 16.7 ps at FF for this group in release 1.1.
   * - B3
     - Block skew and insertion at SS with both netlists and their parasitics, and the
       earliest and latest registers.
     - Skew rises from 82.3 to 111.5 ps, 2.2 times the plan's 50 ps, and insertion stays
       at 698.4 ps. The latest register is the same in both runs
       (``u_lookup_dispatch.column[2].key[23]``, behind a column gate with no stage to
       drop). The earliest is now a top register,
       ``u_response_router.column[0].data[97]`` at 586.9 ps, where release 1.1's was a
       partition's (``u_engine7/u_context_store.queue[3][3]`` at 616.0 ps). The change
       widens the spread from the early end and leaves the late end that makes the miss.
       Sign-off's clock skew figure for the top goes from 106.0 to 135.5 ps.
     - Medium
     - The regression is not acceptable against the flat gain (see below). The pending
       list keeps release 1.1's figures as the best for ``own_clock_top``.
   * - B4
     - Hold and setup across the partitions' boundary, flat at SS, TT and FF and in the
       top's sign-off through the views, and the partition's input constraints.
     - The registers of response router column 0 are now clocked 107 ps before engine
       0's capturing registers at FF (283.6 against 391.1 ps in flat timing, release 1.1
       315.8 against 390.2 ps). The worst hold across the boundary falls from 31.3 to
       10.3 ps at FF, 63.7 to 34.6 ps at TT and 115.7 to 82.7 ps at SS, in each case on
       ``column[0].data`` into ``u_engine0/rsp_data_q``. Sign-off reads these paths
       through the view at +6.1 ps at FF, now the worst hold of ``func``. The
       partition's constraints take its inputs as launched by top registers clocked at
       the partition's mean latency, with 30 ps of minimum input delay. That was not
       true in release 1.1 either, and the change moves the launch further ahead, so
       only the top's timing and flat timing see these paths. Setup from the partitions
       into the top falls from 88.0 to 69.3 ps at SS (``u_engine4`` requests into
       ``u_read_arbiter.entry_request``), with room left.
     - Medium
     - Leave the column groups that feed the partitions where they are under any new
       aim, or read boundary hold at FF before it lands. State in the partition's
       constraints how far ahead of its mean the top launches, with the top's figure.
   * - B5
     - Hold buffers, delay stages and area in both final netlists and ECO logs.
     - The main hold repair inserted 11,235 buffers (release 1.1 10,993) and the trim
       took off 107 (351), which leaves 11,765 hold buffers against 11,476. The balance
       left 75 delay stages against 92. The design area goes from 202,461 to 202,486
       um2. No power analysis ran on t14, so the net effect of 17 fewer clock stages,
       which switch every cycle, and 289 more hold buffers on data paths is not known.
     - Low
     - Run the power analysis of the sustained workload if a change of aim lands.
   * - B6
     - The ``fab_clk`` tree and the core-fab crossings in the three modes.
     - The ``fab_clk`` group kept its aim and its added stage (88 registers, one stage
       in both runs), and sign-off's ``fab_clk`` mean is unchanged (606.0 and 606.1 ps
       at SS, 332.4 ps at FF). In ``func`` the crossings are bounded without clock
       latency and do not depend on the aim (worst crossing setup in flat timing 19.3
       ps, release 1.1 18.9 ps). In ``shift`` and ``capture`` both trees run from
       ``scan_clk``, and the core registers now come 21 ps earlier at SS against the fab
       registers, which the integration notes describe as brought near the core
       registers' time. No core-fab crossing is among the worst hold paths that sign-off
       and flat timing list for any mode and corner.
     - Low
     - If the core groups move, move the fab tree with them, or read and record the
       crossing margins in ``capture`` at FF.
   * - B7
     - The definition of the aim in the change, against the balance log of both rounds.
     - The aim is not a time at which any group is placed. It is the lowest value, in 1
       ps steps from 60 ps below the partitions' mean to 20 ps above it, at which
       rounding each group's change to whole stages gives the smallest predicted gap,
       and the gap is a step function of it. An aim at the edge of that range is not
       reported. The prediction puts every group at the middle of its latest arrivals
       and every stage at 34 ps, and it leaves out the stages that the lower aim swaps
       to BUFx16f. The swap rule, written for gates late at the end of a long run, now
       also fires on completion merge column 1, lookup dispatch column 1 and
       ``clock_feed_2_north``. The last one sits on column 2's branch, whose engines 2
       and 6 now reach their pins at 340.9 and 333.5 ps (release 1.1 339.0 and 332.2
       ps). The match is computed at SS alone. It held within a few ps at the other
       corners because the top's mean moved by 21.2, 14.8 and 11.1 ps at SS, TT and FF,
       near the offsets of 23 ps at SS and 13 ps at FF, but nothing in the change checks
       this, and the offset at TT was not measured. With 34 ps stages, the mean is
       matched to 0.1 ps by moving some groups two stages and others none.
     - Medium
     - If a mean-based aim is kept, make it a target time with each group rounded to its
       nearest stage, let the balance fail when the search reaches its bounds, and check
       the result at TT and FF on the routed tree.
   * - B8
     - The change against the specification (Clock tree, Port windows) and the
       integration notes (Port timing).
     - The specification aims the top's registers at the partition pin plus the view's
       latency, and the partition's constraints rely on it. The change replaces that aim
       with one set by flat timing's reference, which changes the clock plan and needs
       the specification changed with it. Under it lies a question of definition. Port
       windows counts a budget from the mean arrival at the block's registers. Flat
       timing takes that mean over all 74,191 register clock pins, while the top's
       sign-off, which sees the partitions as views, takes it over the top's own 5,935,
       and the integration notes give sign-off's reference as the block's.
     - Medium
     - Settle in Port windows which mean the budgets count from, and for which reader
       (the top's sign-off, or a chip team that times the block flat with the handed-off
       constraints), before the tree is moved to suit either.
   * - B9
     - What flat timing's pass rests on.
     - Flat timing reads the top's parasitics from the flow's own extraction. The port
       correlation of release 1.0 and 1.1 showed the flow reading hold on
       ``rdma_req_ready`` 6.5 to 7.0 ps better than sign-off's parasitics. The flat pass on that end at FF is +1.1 ps,
       so it would miss by 5.4 to 5.9 ps on sign-off's parasitics, and the top's
       sign-off of the same layout misses it by 3.5 ps.
     - Medium
     - Run flat timing on sign-off's extraction of the top before its figures are used
       to choose a tree.
   * - B10
     - The figures given with the change against release 1.1's logs.
     - The flow figures quoted for release 1.1 (setup +2.1 ps, hold +1.7 ps) are those
       of t12 and release 1.0. Release 1.1's own ECO ended at setup +2.1 ps and hold
       +8.5 ps, so t14's hold of +4.6 ps is a loss of 3.9 ps, not a gain.
     - Low
     - Use release 1.1's figures in the record of t14.

The block-skew regression is not acceptable against the flat timing gain. The gain is
on one of the project's own checks and rests partly on the flow's extraction (B9).
Against it, the change fails two checks of the top's sign-off that release 1.1 passed
(B1, B2), takes 21 ps of hold at FF from the top's paths into the partitions (B4), and
moves a listed miss further from its target (B3).

The cause that the change works around lies at the late end of the top's tree. The
old aim lies 8.2 ps above the partitions' mean by construction, because it starts
from the latest partition pin (346.4 ps) rather than from their mean (338.2 ps). The
late groups hold the top's mean up and set the block's latest register. These are
six of the root table's gates, which needed two or three stages off at the first
round (707 to 739 ps) and had one, and the gate of lookup dispatch column 2, which has
none and clocks the block's latest register at 698.4 ps. A better fix aims the groups
at the partitions' mean pin plus their latency and rounds each group to its nearest
stage. The late gates are then brought to that aim by building the run to them from
placed stages of the trunk's cell, as the ``scan_clk`` route has been built since t8,
so that their arrival is a stage count that the balance can reduce rather than one
stage at the end of a plain run of up to 300 um. That lowers the top's mean from its
late end, so that skew and insertion fall with it instead of rising. The fix should be
judged by the top's sign-off at SS, TT and FF (slack and clocks), by flat timing on
sign-off's parasitics, and by the block clock script.

Review of the top's clock tree change after release 1.1 (t16 to t22, not landed)
--------------------------------------------------------------------------------

A change to the top's clock tree was reviewed before any decision to land it. It
answers B1 to B10 by working on the late end of the tree. At the clock tree stage each
top clock gate is placed at the mean place of its registers, clear of the partitions,
and a register more than 120 um from the median of its group is moved onto a BUFx16f
of its own beside the gate (``clock_far_0`` takes six registers of response router
column 1, ``clock_far_1`` two of column 2). The plain wire from each gates' feeder to
its gates becomes a run of placed BUFx16f stages at most 120 um apart (20 stages on the 8
of 11 runs that are longer than 120 um). The tree builder no longer delays one tree to wait for a later one. The
routed-tree balance aims the top's groups at the partitions' mean pin plus their own
latency (335.5 + 301.4 = 637.0 ps at SS) and rounds each group to its nearest stage,
a gate fed by a run or a far buffer may lose its first delay stage, and a far buffer's
change counts its gate's change. The ECO's setup repairs aim at 30 ps instead of 15,
and the hold pad step may put a pad on a cell input further back along the end's
shortest path, up to four pads an end.

The checks read the build of t22b (its stage logs and reports), its sign-off for
slack and electrical, the clocks check of t21b and t21c (the same tree apart from the
far buffers' cell), the project's block clock and flat timing checks of t22b, and
the same figures of release 1.1, whose top layout is that of t13. The router's timer
ran on one thread on the ``9_eco`` databases of t22b and release 1.1 with their own
extraction and the ``func`` constraints, to read slew and arrival on the far and run
nets and the slack at the clock gates' enable pins. The change as reviewed does not give the far
buffers' nets to the tree builder. No clocks check, power analysis, IR,
DRC or whole sign-off ran on t22b.

.. list-table:: Release 1.1 and t22b, at SS unless named
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Release 1.1
     - t22b
   * - Aim of the top's ``core_clk`` groups in the balance
     - 649.3 ps
     - 637.0 ps
   * - Delay stages (of them BUFx16f), run stages and far buffers
     - 92 (11), none
     - 88 (0), 20 and 2
   * - Hold buffers in the final netlist, counted by instance name
     - 11,477
     - 9,130
   * - Flow after the ECO, setup and hold
     - +2.1 and +8.5 ps
     - +9.7 and -8.0 ps
   * - Sign-off, setup in ``func``
     - +7.6 ps
     - +7.4 ps
   * - Sign-off, hold in ``shift`` and ``capture`` at FF and TT
     - +1.7 and +13.0 ps
     - -9.1 and +2.9 ps
   * - Sign-off, hold in ``func`` at FF
     - +11.7 ps
     - +14.8 ps
   * - Sign-off, ``core_clk`` port skew at SS, TT and FF (limit 58.8 ps)
     - 25.5, 35.1 and 42.1 ps
     - not run (t21: 40.1, 52.8 and 57.3 ps)
   * - Sign-off, mean arrival at the top's registers at SS, TT and FF
     - 625.9, 472.7 and 381.2 ps
     - not run (t21: 610.3, 454.5 and 362.0 ps)
   * - Sign-off, largest clock slew at a register at TT (limit 60 ps)
     - 26.6 ps
     - not run (t21: 300.9 ps, 8 pins over)
   * - Block skew and insertion (plan 50 and 500 ps)
     - 82.3 and 698.3 ps
     - 61.3 and 676.3 ps
   * - Flat timing, setup in ``func``
     - -28.3 ps
     - +8.4 ps
   * - Flat timing, hold in ``shift`` and ``capture`` at SS, TT and FF
     - -10.1, -3.2 and -3.5 ps
     - +5.7, +3.1 and -5.9 ps
   * - Flat timing, worst hold across the boundary at SS, TT and FF
     - +115.7, +63.7 and +31.3 ps
     - +110.4, +59.9 and +30.2 ps

.. list-table::
   :header-rows: 1
   :widths: 5 20 45 8 22

   * - Case
     - Checked
     - Finding
     - Severity
     - To follow
   * - D1
     - Sign-off hold of t22b at FF and TT in ``shift`` and ``capture``, against t13
       (release 1.1's layout) and t21c, on the ``rdma_req_ready`` ends.
     - Four ends miss at FF: ``entry_valid[1]`` by 9.1 ps, ``entry_valid[0]`` by 8.7
       ps, ``read_pointer`` by 3.5 ps and ``rdma_rsp_data[0]`` into ``beat_data[0]`` by
       5.2 ps. At TT the same ends keep 2.9 ps, where release 1.1 kept 13.0 ps. The
       reference register's clock at FF in ``shift`` (early, derated) comes at 554.4
       ps, 22.2 ps before release 1.1's (576.6 ps), while the capturing registers
       come at 649.4 to 650.2 ps, only 7.7 ps before release 1.1's. The gap between
       the two grows from 80.4 to 81.3 ps to 95.0 to 95.8 ps. The data path from
       the pin is as long as before or longer (91.2 to 98.6 ps in release 1.1,
       98.2 to 99.5 ps now), so the loss is on the clock side.
       The read arbiter's registers are clocked from ``clock_feed_2_north``, whose
       one delay stage stays because the first stage of a chain is kept. This is
       B1 again: the top's mean moves early and a port register group does not move
       with it.
     - High
     - Do not land the change in this state. Bring the group that captures the
       transport's inputs down with the mean (its kept stage, or the stage cell),
       or leave the mean where that group is, and read hold at FF and TT in both test
       modes before the next decision.
   * - D2
     - The reading of the ``rdma_req_ready`` misses given with the change, against the pad
       step's log, the flow's final report and sign-off's paths.
     - The shortest and longest paths do share their cells. The pad step found no
       place for ``entry_valid[0]`` and ``entry_valid[1]``, and its one pad on
       ``read_pointer`` (at ``_26628_/A2``) left the end 13.0 ps of setup in the
       flow. The gap between the flow and sign-off is not the same on every end:
       ``read_pointer`` goes from +3.2 to -3.5 ps (6.7 ps), ``entry_valid[1]`` from
       -3.2 to -9.1 ps (5.9 ps), but ``entry_valid[0]`` from -8.2 to -8.7 ps (0.5
       ps). The figures of 575.9 and 556.1 ps cannot be launch latency in ``func``
       at SS, where the top's mean lies at 610 to 626 ps before the derate. They
       match the reference register's early arrival at FF in the test modes
       (576.6 ps for release 1.1 and 565.3 ps for t21c in sign-off), which is where
       this hold is decided. The conclusion holds at that corner, but the cause is
       not the mean alone: it is that ``clock_feed_2_north`` did not come down with
       it. From t21c to t22b, which changed only the far buffers' cell and the ECO,
       the reference moved 10.9 ps more at FF, and no clocks check ran on t22b to
       show where the mean now lies.
     - Medium
     - State the reading at FF in ``shift`` and ``capture``, with sign-off's
       arrivals, and run the clocks check on the candidate so that its mean and
       reference are known.
   * - D3
     - Slew and arrival at the far registers on t22b at SS, their places, the clocks
       check of t21, and the change's scripts.
     - ``clock_far_0`` stands beside the column 1 gate and drives one unbuffered net
       to five registers at x = 332 to 345 um in the north strip and to
       ``column[1].data[38]`` at (272, 191) um. The slew at their clock pins is
       115.5 to 140.5 ps at SS. ``clock_far_1`` drives ``column[2].slot[1]`` and
       ``slot[2]`` at y = 191 um with 97.8 ps. The clocks check of t21 failed on
       eight pins, as many as there are far registers, the worst being
       ``column[1].data[38]`` (300.9 ps at TT with BUFx8, against 60 ps). The
       larger cell helped, but the wire sets the edge, so the check will still fail
       on t22b. The far nets are not given to the tree builder, and the six
       registers of ``clock_far_0`` spread over 10.7 ps (650.0 to 660.6 ps). Three
       of the eight far registers stand at y = 191 um, in the channel between the
       rows, where the specification keeps cells out except at the column crossings.
     - High
     - Keep registers out of the row channel by a placement blockage, so that the
       far groups are not needed. If a far group remains, place its buffer at its
       registers or build a tree on its net, and read the slew at every register
       clock pin at TT before landing.
   * - D4
     - Far registers against clock gating, scan shift and hold within their column.
     - The far buffer follows the gate, so gating is kept, and in ``shift`` the gate
       is held open as before. A far register shares no clock path with its column
       neighbours past the gate. In t21 the worst ``func`` hold at FF in sign-off was
       the scan path ``column[1].data[46]`` into ``column[1].data[38]`` (+9.2 ps). In
       t22b the worst ``func`` hold at FF is +14.8 ps elsewhere. The balance counts
       the gate's change in stages only, and leaves out a stage swapped to the
       feeder's cell.
     - Low
     - Nothing beyond D3. The far groups go away with the registers in the channel.
   * - D5
     - Enable slack at the 20 clock gates, t22b against release 1.1, ``func`` at SS
       and FF on the flow's extraction.
     - The worst setup at an enable pin is 97.5 ps (release 1.1 38.0 ps). The gate of
       lookup dispatch column 2, moved 159 um, goes from 169.6 to 101.7 ps, and that of
       response router column 0 from 429.8 to 242.9 ps. Hold at the enable pins is at
       least 113.2 ps. Sign-off's parasitics were not read at the gates.
     - None
     - Nothing for this change.
   * - D6
     - Slew and places of the 20 run stages at SS, and the wide rule on their nets.
     - Every stage whose place was read (all but the first of each run) stands in a
       strip or a column channel. Their input slew is 30.6 to 53.1 ps, the delay stages behind them see 10.6 to 11.6 ps and the root table's
       gates 26.9 to 27.1 ps at ``CLK``. The root table's gates get their clock at
       about 478 ps, 20 to 30 ps earlier than in release 1.1. The run nets go under
       the trunk's wide rule, which the router writes at minimum width (as the
       review after t7 found), so these figures stand on minimum-width wire.
     - Low
     - Record that the runs are timed on minimum-width wire. No change needed.
   * - D7
     - Port skew and the mean in sign-off, the aim against the specification (Clock
       tree, Port windows) and B7 and B8.
     - The aim is now a time at SS, and each group is rounded to its nearest stage, as
       B7 asked. The result was not read at TT and FF on t22b. On t21's tree the
       top's mean moved 15.6, 18.2 and 19.2 ps earlier at SS, TT and FF, and the port
       skew rose to 57.3 ps at FF, 1.5 ps from the limit, set by the late side
       (``u_lookup_dispatch.head_lookup[79]``). The specification still aims the top
       at the latest partition pin plus the view's latency, and Port windows still
       counts from the mean without saying which. The change's comment says that the
       budgets now count from the same time flat and at the top. No run measured the
       two references, and flat timing again ran on the flow's extraction (B9).
     - High
     - Run the clocks check at SS, TT and FF on the candidate. Change Clock tree and
       Port windows in the specification with the aim, and measure both references
       on sign-off's extraction before that claim is written.
   * - D8
     - Hold and setup across the partitions' boundary, flat and through the views, and
       the partition's input constraints.
     - The worst hold across the boundary stays where it was (30.2, 59.9 and 110.4 ps
       at FF, TT and SS, release 1.1 31.3, 63.7 and 115.7 ps). Setup from the
       partitions into the top is 80.2 ps flat at SS (release 1.1 88.0 ps). The top's
       mean is about 16 ps earlier at SS, so the partition's constraints, which take
       the top's launch at the partition's mean latency, are further from the layout
       than B4 found.
     - Low
     - State in the partition's constraints how far ahead of its mean the top
       launches, as B4 asked.
   * - D9
     - Clock cells, hold buffers and power.
     - The final netlist has 618 clock cells against 596 (20 run stages and 2 far
       buffers, all BUFx16f, 4 delay stages fewer) and 9,130 hold buffers against
       11,477. No power analysis ran on t22b.
     - Low
     - Run the power analysis of the sustained workload on the build that lands.
   * - D10
     - The ``fab_clk`` tree and the core-fab crossings.
     - The ``fab_clk`` tree takes the new aim and gained one stage in the balance. Its
       mean in t21's sign-off is 606.5, 432.7 and 332.7 ps at SS, TT and FF, as in
       release 1.1. The core registers now come about 16 ps earlier against it in
       ``capture``. No crossing is among the worst hold paths of t22b's sign-off or
       flat timing. The worst flat setup between registers is a ``fab_clk`` to
       ``core_clk`` crossing at 24.9 ps, bounded without clock latency.
     - Low
     - Read the crossing margins in ``capture`` at FF on the build that lands.
   * - D11
     - The ECO's setup margin and the new pad step, against t22b's ECO log and the
       port correlation.
     - The margin of 30 ps did nothing in t22b. The first setup repair found no end
       short of it, and the second was taken back because it ended worse than it
       began. The trim then took 339 hold buffers off 344 ends short of 15 ps of
       setup (t21c 24 off 31). The pass of the t21 setup miss therefore does not come
       from the margin, and the 26 ps by which sign-off read a path from a partition
       output worse than the flow is still unexplained. The pad step judges setup on
       the flow's extraction, which reads the response data inputs up to 7.6 ps better
       than sign-off, so a pad that keeps 10 ps there can keep 2.4 ps. An end already
       short of the margin may lose 1 ps of setup a pad, for up to four pads. A failed
       insertion is passed over and logged as "no pad keeps its setup margin". Sign-off
       still times the result, so the step hides no miss, but its log can give the
       wrong reason.
     - Medium
     - Return the repair margin to 15 ps, or measure the gap on partition outputs as
       the port correlation does and set the margin from it. Let the pad step report
       a failed insertion with its message.
   * - D12
     - The layout scripts against the tools rule.
     - The option that stops one tree waiting for another is the router's own and not
       an OpenROAD option, and it stands in the clock tree script beside the skew
       limit, which is the router's own too.
     - Low
     - Move both to the router's hooks, where a change of tools will find them.

The change moves the late end of the tree as B3 asked. Block skew and insertion fall
by 21 and 22 ps, the root table's gates come 20 to 30 ps earlier, flat setup passes,
and hold across the boundary is kept. It should not land in this state. It turns the
top's passing hold into a miss at FF in both test modes (D1), the clocks check will
fail on the far registers (D3), and the port skew has not been read on it and stood
1.5 ps from its limit on t21's tree (D7).

It can land when one build of it passes the top's sign-off for slack, electrical and
clocks at SS, TT and FF in every mode, with the transport's input registers moved
with the mean, no register in the row channel or every far net buffered to meet 60 ps
at TT, and the port skew within its limit at all three corners. The specification's
Clock tree and Port windows must then state the new aim and which mean the budgets
count from. Flat timing must run on sign-off's extraction, and the ECO margin must be
returned or set from a measured gap. The block clock target (61.3 ps and 676.3 ps
against 50 ps and 500 ps) and flat test-mode hold at FF (-5.9 ps on the flow's
extraction) stay open, and no power analysis has run on the change.

Review of the top's clock tree change as landed (t24, commit e675ec2)
---------------------------------------------------------------------

The change was reviewed as landed, before its release run is taken. It keeps the tree
of t18. Each top clock gate is placed at the mean place of its registers, and the wire
from a strip's gate feeder to its gates becomes a run of placed BUFx16f stages at most
120 um apart, the last beside the gates (20 stages on the 8 of 11 runs that are longer
than 120 um). The tree builder no longer builds a tree to end later than it can. The
routed-tree balance aims the top's groups at the partitions' mean pin plus their view
latency (337.6 + 303.0 = 640.6 ps at SS), and a gate fed by a run may lose its first
delay stage. Against t22 the far buffers are gone, so the registers far from their gate
stay on the gate's tree, and the ECO's setup repair margin is 15 ps again. The tree
builder's skew bound and the option that stops a tree waiting for a later one now come
from the router's hooks (commit de4c0c1). The ECO's hold pad step may put a pad on a cell
input further back on an end's shortest path. Where no pad fits, the cells of that path
take their SLVT flavour and the pads are tried once more, and the swaps are undone if no
pad is then kept and the end is worse than before.

The checks read the build of t24 and of t18b (stage logs, reports and final netlists),
the sign-off of t24 for slack and electrical and of t18b for slack, electrical and
clocks, the project's block clock and flat timing checks of both, the group arrivals
after the ECO of t18b and release 1.1, and the same figures of release 1.1. t18b and t24
have identical ``7_cts``, ``8_route`` and ``8_balance`` DEFs (checked by checksum), so
they differ only in the ECO. The cells that the pad step swapped were found by comparing
masters in the final netlists of t24, t18b and ``8_balance``. The router's timer ran on
one thread on a two-register test netlist to see which pins a path's points list
contains. Leakage figures are the kit's typical library values. No clocks check, power
analysis, IR, DRC or whole sign-off ran on t24.

.. list-table:: Release 1.1, t18b and t24, at SS unless named
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - Release 1.1
     - t18b
     - t24
   * - Aim of the top's ``core_clk`` groups in the balance
     - 649.3 ps
     - 640.6 ps
     - 640.6 ps
   * - Mean late arrival at the top's grouped registers after the ECO, on the flow's extraction
     - 664.5 ps
     - 656.8 ps
     - 656.8 ps
   * - Clock cells and hold buffers (pads included) in the final netlist, by instance name
     - 596 and 11,477
     - 614 and 9,061
     - 614 and 9,068
   * - Flow after the ECO, setup and hold
     - +2.1 and +8.5 ps
     - +2.7 and +3.9 ps
     - +9.4 and +7.6 ps
   * - Sign-off, setup in ``func``
     - +7.6 ps
     - +8.0 ps
     - +8.0 ps
   * - Sign-off, hold in ``shift`` and ``capture`` at FF and TT
     - +1.7 and +13.0 ps
     - -1.2 and +11.6 ps
     - +5.8 and +15.3 ps
   * - Sign-off, hold in ``func`` at FF
     - +11.7 ps
     - +15.3 ps
     - +15.3 ps
   * - Sign-off, ``core_clk`` port skew at SS, TT and FF (limit 58.8 ps)
     - 25.5, 35.1 and 42.1 ps
     - 31.2, 43.1 and 47.5 ps
     - not run (tree of t18b)
   * - Sign-off, mean arrival at the top's registers at SS, TT and FF
     - 625.9, 472.7 and 381.2 ps
     - 618.3, 462.3 and 369.6 ps
     - not run (tree of t18b)
   * - Sign-off, largest clock slew at a register at TT (limit 60 ps)
     - 26.6 ps
     - 26.6 ps
     - not run (tree of t18b)
   * - Block skew and insertion (plan 50 and 500 ps)
     - 82.3 and 698.3 ps
     - 75.2 and 691.9 ps
     - 75.2 and 691.9 ps
   * - Flat timing, setup in ``func``
     - -28.3 ps
     - +0.9 ps
     - +0.9 ps
   * - Flat timing, hold in ``shift`` and ``capture`` at SS, TT and FF
     - -10.1, -3.2 and -3.5 ps
     - +6.6, +7.3 and +2.1 ps
     - +12.0, +8.4 and +5.9 ps
   * - Flat timing in ``func``, worst hold across the boundary at SS, TT and FF
     - +115.7, +63.7 and +31.3 ps
     - +115.4, +55.7 and +25.4 ps
     - +115.4, +55.7 and +25.4 ps
   * - Flat timing in ``func``, worst setup from a partition into the top
     - +88.0 ps
     - +33.4 ps
     - +33.4 ps

.. list-table::
   :header-rows: 1
   :widths: 5 20 45 8 22

   * - Case
     - Checked
     - Finding
     - Severity
     - To follow
   * - E1
     - Sign-off hold of t24 and t18b on the transport inputs in ``shift`` and
       ``capture`` at FF and TT, the clock paths in sign-off's report, and the pad
       step's log (D1, D2).
     - Hold now passes at FF with +5.8 ps (``rdma_rsp_data[0]`` into ``beat_data[0]``),
       +6.1 ps (``entry_valid[0]``), +7.5 ps (``entry_valid[1]``) and +8.9 ps
       (``read_pointer``), and at TT with +15.3 ps. The cause that D1 named is still
       there. At FF in ``shift`` the reference register
       (``u_read_arbiter.entry_request[0][10]``) is clocked at 568.5 ps and the
       capturing registers at 655.1 and 656.1 ps, all under ``clock_feed_2_north``,
       whose one delay stage stays. The gap of 86.6 to 87.6 ps is 6 ps wider than
       release 1.1's 80.4 to 81.3 ps. The pass is bought by the pads of the ECO. The
       flow read these four ends at +7.1 to +15.0 ps, and sign-off reads them 1.0 to
       6.1 ps lower. ``entry_valid[0]`` was left at +7.1 ps in the flow, under the pad
       step's own 10 ps, because no further pad kept its setup margin. The clocks check
       ran on t18b, whose tree is the same, which answers D2 for this tree.
     - Medium
     - Take the figures from the release run's sign-off. Record these ends as the
       top's tightest hold, with the flow's figure and sign-off's. Moving the read
       arbiter's group with the top's mean remains the fix at the cause.
   * - E2
     - The cells that the SLVT step swapped, their masters in t18b and t24, and the pad
       step's log lines.
     - All nine swapped cells are hold buffers that the ECO's own hold repair had
       inserted, changed from RVT to SLVT (``hold40673``, ``hold40674`` and
       ``hold46541`` on ``entry_valid[0]``, ``hold41604`` to ``hold41608`` and
       ``hold46543`` on ``beat_data[0]``). The logic cells on both paths
       (``input9469``, ``_21271_``, ``_26629_``, ``_26630_``, ``_26632_`` and
       ``input9472``) were SLVT already. The step therefore takes back part of the
       hold repair and pays it again with pads. ``entry_valid[0]`` went from +3.7 ps
       (t18b's step on the same database) to -4.8 ps after the swap and +7.1 ps after
       one RVT pad, and ``beat_data[0]`` from +8.1 to -12.9 ps and then +10.5 ps after
       two. Setup in the flow went from 43.6 to 18.6 ps and from 87.9 to 31.3 ps across
       the pads. In sign-off ``beat_data[0]`` gained on both sides (setup from +9.4 ps
       to more than +12.4 ps, hold at FF from +3.6 to +5.8 ps), because the repair's RVT
       BUFx4 chains cost more delay at SS for each ps at FF than the pads do. The
       comment gives another reason (LVT logic cells on t22), and the step's summary
       line counts pads but not swaps.
     - Low
     - Say in the comment that the step swaps whatever lies on the path, hold buffers
       included, and why that gains. Name the swapped cells in the log. Whether the
       main hold repair should use such cells from the start is outside this change.
   * - E3
     - Whether a swap can break an end that the step has already processed.
     - It can. The ends are taken in the order that ``lsort`` gives the timer's pin
       handles, which is neither slack nor name. A swap is judged only on the end being
       padded, and undone only when no pad is then kept. ``hold40673`` and
       ``hold40674`` lie on every path from ``rdma_req_ready`` (``input9469`` drives
       only them), so the swap for ``entry_valid[0]`` also took hold from
       ``entry_valid[1]`` and ``read_pointer``. On t24 those two came later in the
       order and were padded after the swap (+12.7 and +15.0 ps in the flow). Had
       either come first, it would have lost about the 8.5 ps that ``entry_valid[0]``
       lost, after its own pads, and nothing would have looked at it again. The flow's
       final report and sign-off would still show such a miss. Setup is not at risk,
       since a swap only makes cells faster.
     - Medium
     - Time every end that was short before the step once more after it, and fail the
       step or pad again where one fell under the margin. Alternatively, take the
       swaps for all short ends before any pad is placed.
   * - E4
     - Response router columns 1 and 2: register places in t24's final layout, their
       group arrivals against release 1.1, the tree stage and balance logs, and the
       clocks check of t18b (D3, D4).
     - With the far buffers gone, the clock slew passes (26.6 ps at TT, no pin over
       60 ps), which answers D3's slew part, and D4 no longer applies. The registers
       are still where D3 found them. ``column[1].data[38]`` stands at (271.0, 191.2) um
       and ``column[2].slot[1]`` and ``slot[2]`` at y = 191.4 um, in the row channel,
       about 150 um south of their gates. Column 1 also has 22 registers at x = 320 to 360 um,
       85 to 125 um east of its gate. Both groups arrive at 672.9 to 691.9 and 678.4 to
       690.2 ps after the ECO, 32 to 51 ps after the aim, and column 1 holds the block's
       latest register (``column[1].data[213]``, 691.9 ps, about 20 um from its gate). From
       the gate's input to the registers they take 332 to 351 and 317 to 329 ps,
       against 184 to 189 and 148 to 150 ps for columns 0 and 3, which is the tree
       builder balancing all 519 registers to the far ones. Column 1's gate is fed
       straight from the feeder (a 53 um run gets no stage), so the one delay stage that
       the tree stage gave it on estimated wires (643.4 to 645.3 ps there, where release
       1.1 had none) counts as a first stage and stays. The balance only swapped it to
       BUFx16f. Column 2 has no delay stage left. The settings' comment says that the
       run to column 1 is 97 um and that its registers came on time without a delay
       stage, which t24 does not show.
     - Medium
     - Keep registers out of the row channel with a placement blockage, as D3 asked, and
       read the two groups again. Let the balance decide whether a first stage stays by
       the length of the wire in front of it, not by the driver's name. Correct the
       settings' comment.
   * - E5
     - The aim against the specification (Clock tree, Port windows), the draft
       of the specification, and the reference registers of sign-off and of flat
       timing on t24 (B8, D7).
     - The specification in e675ec2 still aims the top at the latest partition pin
       (679.7 ps in the Clock tree table) and gives the reference as about 680 ps in
       Port windows, without saying which mean. A draft of the specification read with
       the change adds both and states that the budgets then count from about the same time flat
       and at the top, as the balance's comment does. On t24 flat timing's input
       reference is clocked at 642.2 ps (late, ``func`` at SS) and the top's
       (``u_read_arbiter.u_round_robin.priority_mask[4]``) at 664.2 ps in sign-off,
       22.0 ps apart. In ``shift`` at FF they are 545.9 and 568.5 ps (early), 22.6 ps
       apart. Release 1.1 had 27 ps, so the change narrows the offset by about 5 ps.
       Flat timing still reads the top's flow extraction (B9), and its ``func`` setup
       pass of +0.9 ps (the ``rdma_up`` output) is smaller than the few ps by which that
       extraction and sign-off's were found to differ on port paths (B9, D11). The port skew stands
       at 47.5 ps at FF, 11.3 ps from the limit (release 1.1 16.7 ps).
     - Medium
     - Land the specification with the change, with the measured offset in place of
       "about the same time", the new aim and its figures in the Clock tree table, and
       in Port windows the mean for each reader. Run flat timing on sign-off's
       extraction before its pass is taken as the top's.
   * - E6
     - The partition level in the release run, the partition's constraints, and flat
       timing across the boundary (D8).
     - The release run rebuilt the partition with the hook and gave the same
       ``7_cts``, ``9_eco`` and ``final`` DEFs as release 1.1, so its views and sign-off
       stand. The partition's constraints still take the top's launch at the partition's
       mean latency. Response router column 0 lost a stage and comes 22 ps earlier
       (632.1 to 637.2 against 654.3 to 659.4 ps), and the worst flat hold across the
       boundary falls to +25.4 ps at FF and +55.7 ps at TT (``column[0].data[471]`` into
       ``u_engine0/rsp_data_q``). Setup from a partition into the top falls from +88.0 to
       +33.4 ps at SS (``u_engine0`` ``req_valid`` into
       ``u_read_arbiter.entry_request[0][64]``), the same on t18b, and neither the
       change nor its record gives a cause.
     - Low
     - State in the partition's constraints how far ahead of its mean the top launches
       (D8). Find the cause of the 55 ps setup loss into the read arbiter before it is
       taken as margin.
   * - E7
     - Hold buffers, clock cells, SLVT share and leakage in the final netlists.
     - t24 has 9,068 hold buffers with its 7 pads (release 1.1 11,477) and 614 clock
       cells (596), 20 of them run stages that switch every cycle. It has 11 SLVT cells
       more than t18b, 3,503 of 38,266 standard cells without fill and taps (9.2%,
       limit 28%). At TT the nine swaps add about 0.09 uW of leakage (BUFx4 119 pW in
       RVT and 11,914 pW in SLVT, BUFx2 68 and 6,808 pW), against 196.16 mW for the top.
       No power analysis ran on t24.
     - Low
     - Run the power analysis on the release build.
   * - E8
     - The ECO's setup margin and the pad step against t24's ECO log (D11).
     - The setup repair margin is 15 ps again. As in t18b, the first setup repair found
       8 ends short of it and was taken back, and the trim took 59 buffers off 66 ends.
       A failed insertion still leaves the place without a message, and an end already
       short of the setup margin may still lose 1 ps per pad.
     - Low
     - Log a failed insertion with the router's message, as D11 asked.
   * - E9
     - The ``fab_clk`` tree and the core-fab crossings (D10).
     - The ``fab_clk`` group gained one stage in the balance. In t18b's sign-off its mean
       is 610.1, 435.9 and 335.8 ps at SS, TT and FF (release 1.1 606.0 ps at SS and
       332.4 ps at FF), while the core's mean came 7.6 and 11.6 ps earlier, so in
       ``capture`` the core registers now come about 15 ps earlier against the fab
       registers at FF. The five worst hold paths of ``capture`` at FF in t24's sign-off
       are all transport inputs. The crossing margins were not read.
     - Low
     - Read the crossing margins in ``capture`` at FF on the release run.
   * - E10
     - The layout scripts and settings against the tools rule, and the hook's effect
       (D6, D12).
     - Outside tools/ no file names the four tools or passes the tree builder's own
       options. ``clock_max_skew`` and ``clock_tree_waits`` are plain settings that only
       the hook reads. t18b, t24 and the release run, which takes the options from the
       hook, give the same ``7_cts.def``, so the hook passes the options that t18b was
       built with. A flow run without the hooks builds the trees
       without a skew bound. The run nets go under the trunk's wide rule and are still
       written at minimum width (D6).
     - None
     - Say in the tools notes that the tree is unbounded without the hook.

The change answers D3's slew miss by dropping the far buffers, returns the ECO margin,
moves the router's options into the hooks, and on t24 passes the top's sign-off for
slack and electrical at every mode and corner (setup +8.0 ps, hold +5.8 ps) with the
clocks check passing on the same tree. Flat timing passes on the flow's extraction, and
block skew and insertion fall to 75.2 and 691.9 ps. It may land as the flow of the next
release if its release run passes, that is one ``make signoff`` from a clean checkout
with SIGNOFF PASS at both levels under ``--release`` and the project's scripts passing
but for the rows listed as pending. That run must show the top's test-mode hold at FF
(E1) and the clocks check on its own final netlist.

The following must stay listed as open:

- the block clock target (75.2 and 691.9 ps against 50 and 500 ps at SS), set by
  response router columns 1 and 2 and their registers in the row channel (E4)
- the hold of the transport inputs at FF in the test modes, which rests on the ECO's
  pads and not on the tree (E1)
- the swap step, which does not check the ends that it has already processed (E3)
- flat timing on the flow's extraction, and the mean that the port budgets count
  from (E5, B9)
- the top's launch offset in the partition's constraints, and the unexplained setup
  loss from the partitions into the read arbiter (E6)
- the power analysis of the release build (E7), the failed insertion log (E8) and the
  crossing margins in ``capture`` (E9)

When this review was written, the release run of e675ec2
had rebuilt the partition, with DEFs identical to release 1.1's, and the top through the
clock tree stage, whose ``6_place`` and ``7_cts`` DEFs are identical to t24's, and it
had started the top's routing. The top's balance, routing and ECO, the whole sign-off of
both levels and the project's own checks had not yet been written.

After the two reviews, the comments that E2, E4 and E5 found wrong were corrected and a pad that cannot be
inserted is logged (E8, commit 5953db8); the specification states the new aim, the readers of the port budgets'
mean and the measured gap between their reference registers (E5, B8); the router's own options are in the hooks
(D12, commit de4c0c1). Release 1.2 (commit 5953db8) then ran ``make signoff`` from a clean checkout: the top's clock
tree is t24's, the clocks check passes on it at every corner (port skew 47.5 ps at FF), and the top's test-mode hold
at FF is +5.8 ps (E1). Flat timing was run again on sign-off's extraction of t24's layout, as B9 and E5 ask: it misses
by 5.7 ps of setup and 5.1 ps of hold on the read arbiter's port paths, and stays listed. Still open from these
reviews: the hold of the transport inputs rests on the pads (E1), the swap step does not check ends it has already
processed (E3, listed in the integration notes), response router columns 1 and 2 are balanced to their registers in
the row channel (E4), the partition's constraints do not state the top's launch offset and the setup loss from the
partitions into the read arbiter is not explained (E6), and the crossing margins in ``capture`` were not read (E9).
The power analysis of t24's layout (E7) is in ``runs/power.rst``.

Since then (commit edaa281), flat timing on the parasitics that both levels' sign-off wrote is one of the project's
own checks, ``own-flat-timing-signoff``, as B9 and E5 ask. On release 1.2's build it misses by 0.6 ps of setup
(``rdma_up``) and 6.9 ps of hold at FF in the test modes (``rdma_req_ready`` into ``entry_valid[0]``), where the
check on the flow's extraction passes. ``make clock-correlation`` puts the cause in the top's clock trees: sign-off's
extraction reads up to 18% more capacitance on some of the tree builder's nets, and 13 of the top's 27 clock groups,
the read arbiter's among them, come 13.6 to 31.0 ps later against the partitions than the flow balanced them
(``runs/top_closure.rst``). Both stay listed.

The pad step now pads again, with pads only, any end whose hold a later SLVT swap took below the margin (E3, commit
cb29faf); rebuilt from that commit, the top's ``9_eco.def`` is identical to release 1.2's, so no end had fallen. The
crossing margins in ``capture`` (E9) were read with the timer on release 1.2's top and sign-off's parasitics of it,
the 88 ``fab_clk`` registers of ``func`` against the other 5,855: the worst hold is +60.3 ps at FF from the core
into the fab side (a scan path into ``u_fab_reset_sync``; +71.7 ps on ``access_read_data`` into ``ahb_hrdata``) and
+66.3 ps from the fab side into the core (``access_write_data`` into ``root_address``), +70.1 and +133.3 ps at TT;
setup leaves over 8.7 ns of the 10 ns test period. E1, E4 and E6 stay open.


Review of the clock tree rebuild of both levels (commits b26c2e2, 66e14cc and 68540e5)
--------------------------------------------------------------------------------------

The change rebuilds the clock trees of both levels. In the partition the tree builder uses LVT buffers
and may copy a clock gate and place each copy beside its registers (213 gates from 77). Each memory's own
clock buffer takes the size that clocks the memory nearest the flops' mean arrival, and hold is meant to be
padded only after global routing and on the routed partition. At the top the trunk, taps, feeders, delay
stages and tree buffers are LVT, and the tree stage no longer runs its functional hold repair. The
``scan_clk`` pin moves to the north end of the east edge. Its run goes west along the north strip to the
core clock mux (three stages) and on down the middle channel and west along the south strip to the fab
clock mux (four more). The ``fab_clk`` tree is aimed so that the two trees meet in the test modes rather
than in ``func`` (``fab_test_offset``, ``balance_fab_tree``). The top's register groups are aimed at the
partitions' mean pin plus their view latency under the late derate of 1.05, and the ECO takes off the hold
buffers that the routed top does not need (``trim_hold_surplus``) before its pad step.

The checks read the three commits, the partition's build and its whole sign-off with ``--record`` (SIGNOFF
PASS, 28 checks, not with the release bars), its power over the workload window at TT and SS, and the top
trials t27 to t30 (stage logs, reports, the hold causes of t27 and t28, and the project's block clock and
flat timing of t27 and t29). They also read the build of 68540e5 in the top's build folder, called the
landing build below. Its tree stage DEF is identical to t29's (checked by checksum), and it had finished its
ECO, with no sign-off and no own checks, when these lines were written. The following ran for this review,
each on one thread:

* the project's cell audit on the partition's tree stage and final DEFs and on the ECO DEFs of t29 and t30
* the router's timer on the partition's final database with the flow's extraction, at SS and FF, for the
  memories' clock arrivals and the hold and setup into them, and at SS with and without the derates, to
  compare with the clock tree arcs of the partition's timing view
* a trace of every clock gate's ``SE`` pin to its source in the partition's final netlist
* the leakage of the clock buffers from the kit's typical libraries

No sign-off, clocks check, power analysis or flat timing on sign-off's extraction ran on any top with the
change, and neither the scan shift nor the reset simulation ran on either level's new netlist.

.. list-table:: Before (release 1.3 unless named) and after the change, at SS unless named
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Before
     - After
   * - Partition, latest register and skew
     - 338.2 and 43.4 ps
     - 273.6 and 37.9 ps
   * - Partition, hold buffers in the final database (placed at the tree stage)
     - 7,160 (5,498)
     - 3,411 (637)
   * - Partition sign-off, setup in ``func`` and hold at FF
     - +75.5 and +10.7 ps
     - +145.1 and +7.8 ps
   * - Partition sign-off, worst hold into a memory at FF (estimate)
     - +13.0 ps
     - +9.1 ps
   * - Partition, clock gates and power at TT over the workload window
     - 77 and 22.17 mW
     - 213 and 22.14 mW
   * - Block skew and insertion (plan 50 and 500 ps)
     - 75.2 and 691.9 ps
     - 43.1 and 550.3 ps (t29)
   * - Top, hold buffers in the ECO's database
     - 9,068
     - 4,050 (t30), 4,036 (landing build)
   * - Top, flow after the ECO, setup and hold
     - +9.4 and +7.6 ps
     - +20.0 and +8.3 ps (landing build)
   * - Flat timing on the flow's extraction, setup in ``func`` and hold
     - +0.9 and +5.9 ps
     - +7.3 and +9.0 ps (t29)
   * - Flat timing, boundary hold at FF and setup from a partition into the top
     - +25.4 and +33.4 ps
     - +30.6 and +175.5 ps (t29)
   * - Core registers' mean in the test modes less in ``func``, at FF (hold causes)
     - +212.0 ps (t27)
     - +126.5 ps (t28)
   * - ``fab_clk`` registers against the core registers' mean in the test modes, at FF
     - 25.8 ps before (t27)
     - 22.5 ps after (t28)

.. list-table::
   :header-rows: 1
   :widths: 5 20 45 8 22

   * - Case
     - Checked
     - Finding
     - Severity
     - To follow
   * - F1
     - The trim's procedure, the ECO logs and final reports of t28, t30 and the landing build, and the pad
       step's lines after the trim.
     - The trim leaves ends under the ECO's own margin of 10 ps. t28's ECO ended at +16.1 ps of hold on the
       flow's extraction. The trim on the same routed database (t30) ended at +9.2 ps, and the landing build
       at +8.3 ps (``qm_req_data[82]`` into ``head_lookup[82]``, FF in the test modes), with at least six ends
       under 10 ps, ``qm_cpl_ready`` into ``pin_record`` and a ``func`` path between two ``counter`` bits
       among them. Three causes were found. First, the trim and the pad step read an extraction without
       coupling capacitance, and the final report reads one with it (1,349,253 coupling capacitances in the
       landing build), so the reserve of 3 ps is spent before sign-off's own extraction is read. Second, the
       promise that every path keeps the margin does not hold. ``spare_lookup[78]`` read -3.0 ps after its
       first pad and needed three, so the trim had left it near -15 ps, and seven ends of t30 needed three
       pads. Third, each buffer's delay is read as its smallest over the scenes, the fast corner's, whatever
       scene sets the group's worst slack, while cells take 1.99 times as long at SS (the partition's corners
       check). The
       surplus that the trim removes is what covered the 6.5 to 7.6 ps by which sign-off reads the port paths
       lower than the flow (B9, D11) and the 13 clock groups that sign-off reads 13.6 to 31.0 ps later. The
       trim's log counts the buffers that it named (3,172 and 2,752) where the removal refused 24 and 2 of
       them. Setup only gains (+22.6 to +44.8 ps from t28 to t30), since buffers are only removed.
     - High
     - Trim and pad on the extraction that the final report reads. Take each group's budget in the delays of
       the scene that sets its worst slack, time every end that the trim touched once more, and pad or
       restore where one fell under the margin. Log what was removed. Read the top's hold at SS, TT and FF in
       every mode in its sign-off, and flat timing on sign-off's extraction, before the trim is kept.
   * - F2
     - The ``fab_clk`` aim (``fab_test_offset``), the balance logs of t28 and t29, and the group arrivals in
       the hold causes of t27 and t28, ``func`` and the test modes at SS and FF.
     - The two trees meet at SS only. The offset is read at SS (229.0 ps at the tree stage, 265.1 to 268.7 ps
       on routed wires). From the hold causes, ``scan_clk`` reaches the fab side 264.3 ps after the core side
       at SS but only 198.5 ps at FF, because four stages 167 to 183 um apart on minimum-width wire scale
       less with the corner than the core tree does (C1, C2). In the test modes the fab registers come 6.5 ps
       before the core registers' mean at SS and 22.5 ps after it at FF, where t27 had them 25.8 ps before.
       The median arrival difference from a register feed into the fab tree went from -40 to +3 ps, so a
       core-to-fab crossing in ``capture`` loses about 43 ps of hold at FF and a fab-to-core one gains as
       much. E9's margins (+60.3 and +66.3 ps) therefore no longer describe the layout. AHB inputs in the
       test modes now reach fab registers 24 ps after the reference (119 hold buffers in t28,
       ``ahb_hwdata[20]`` at 9.7 ps in t30). The scan stitch's comment assumes that the core tree is the later
       one in shift, which no longer holds at FF. The fab tree has no delay stage left, so it cannot follow a
       larger offset. In ``func`` its registers come at 254.3 ps at SS and 157.3 ps at FF on the flow's
       reading (release 1.2's sign-off 610.1 and 335.8 ps). The crossings there are bounded without clock
       latency, and the AHB-Lite budgets count from a fab register, so neither changes, but the latency that
       the handed-off views state does.
     - Medium
     - Read the crossing margins in ``capture`` at FF and TT on the landing build (E9). Aim the fab tree at
       FF, where its hold binds, or between the corners, and say which in the comment. Correct the stitch's
       comment. State the new ``fab_clk`` latency in the integration notes (Clocks).
   * - F3
     - The pin and stage places in the landing build's DEF, the routed lengths of the ``scan_clk`` nets, and
       the group arrivals in the hold causes of t27 and t28.
     - ``scan_clk`` stands at (745.590, 356.316) um. The seven stages stand 167 to 186 um apart on the trunk's
       rule, which the router writes at minimum width (C2). The move works as meant. The core registers' mean
       in the test modes comes 126.5 ps after ``func`` at FF (t27 212.0 ps), and the input ports needed 3,228
       whole hold buffers against 3,521. The spread between early and late arrival at the muxes at FF, which
       each test-mode hold window loses (C1), was not measured. The pin has moved in the hand-off's pin order,
       and the integration notes (Pins, Clocks) and the specification (Pins) still give it at the south end,
       with five stages to each mux.
     - Medium
     - Measure the early and late ``scan_clk`` arrival at both muxes at FF on the landing build. Land the
       integration notes and the specification with the new pin, its reason and the stage counts, and tell
       the chip team that a pin moved.
   * - F4
     - Which build each figure of the change comes from.
     - No build holds the whole change with its figures. Block skew and insertion come from t29, without the
       trim. The hold buffer count of 4,050 comes from t30, which is t28's tree, without the derated aim. The
       landing build is t29's tree with the trim, and only its ECO has run (4,036 hold buffers, setup +20.0
       ps, hold +8.3 ps). The top's slack, clocks check (port skew, clock slew at TT), IR, DRC and power were
       not read on any top with LVT trees. The partition's sign-off ran with ``--record`` and not with the
       release bars.
     - Medium
     - Take the top's figures from the landing build's whole sign-off and own checks, and write the record
       from them. Run the partition's sign-off once more with the release bars.
   * - F5
     - The derated aim against the partition's timing view, the balance logs of t28 and t29, the flat timing
       of t24 and t29, and the partition's constraints (E6).
     - The premise holds. At SS and a 45.8 ps input slew the view's clock tree arcs give 214.3 and 262.9 ps,
       the partition's arrivals without derates are 214.4 and 262.9 ps, and with them 203.6 (early) and 276.1
       ps (late). The aim rises by 5% of the view's mean latency (237.1 to 248.9 ps), and block skew falls
       from 51.1 (t27) to 43.1 ps (t29). The top's sign-off and ECO read the partitions through these views.
       If the timer takes the views' latency without the derate, as the settings' comment states, the top's
       registers read about 12 ps (SS) after the partitions' there. A path from a partition into a top
       register then loses that much hold in the top's own timing, and the port budgets move with the top's
       mean. No run checked which way the timer reads it. Flat, the boundary hold at FF rises from +25.4 to
       +30.6 ps and the setup from a partition into the top from +33.4 to +175.5 ps, so E6's unexplained loss
       is not seen on t29. The partition's constraints still say that the top launches at the partition's
       mean latency. The settings' comment gives 51.1 ps as t28's skew, which is t27's, and
       ``clock_view_derate`` repeats the constraints' late derate as a number.
     - Low
     - State in the partition's constraints the top's launch offset as flat timing reads it on the landing
       build (E6). Give the aim and its figures in the specification (Clock tree, Port windows, E5). Correct
       the run in the comment, and derive the factor from the constraints or say that the two must agree.
   * - F6
     - The memory clock sizing, its log lines, the memories' clock arrivals and the hold and setup into them
       on the final database at SS and FF, and sign-off's hold into the memories.
     - The sizes are chosen at the tree stage on placement estimates at SS (262.0 to 266.0 ps against a mean
       of 265.1 ps) and not looked at again. On the final database the memories are clocked at 247.4 to
       263.1 ps against a flop mean of 256.5 ps at SS, and at 155.3 to 163.3 against 157.0 ps at FF. They
       are no longer a late group (the data memories came 26 ps after the flops at FF in e7), which is where
       most of the partition's saving comes from. Sign-off's worst hold into a memory at FF is +9.1 ps
       (``disp_id_q[2]`` into ``u_ctx_ram`` ``wd_in[162]``, release 1.3 +13.0 ps), 1.3 ps above the
       partition's worst hold. Setup into the memories keeps at least 143.7 ps at SS. All of it rests on the
       typical view, whose 50 ps of setup and hold do not change with the corner.
     - Low
     - Mark the memory paths as estimates in the record and in the specification (Memories, Clock tree), and
       say there that the memories are clocked at the flops' mean.
   * - F7
     - The clock gates of the partition's final netlist, their ``SE`` sources, sign-off's equivalence,
       gate-level runs and power, and the plan's clock gate rule.
     - The tree builder made 136 copies. All 213 gates are RVT, one ICGx1 and the rest ICGx2 to ICGx8DC.
       Every ``SE`` traces to ``scan_en`` through two (99 gates) or four (114) inverters, so every copy is
       open in shift. ``test_mode`` has no load in the partition, so ``capture`` is ``func`` there.
       Equivalence proves the clocks of all 8,525 registers equal with ``scan_en`` and ``test_mode`` at 0,
       and the final netlist passes every bench run. The clock group takes 1.97 mW of 22.14 mW at TT. The
       plan names ICGx1 and ICGx2 through ``clock_gate``, but release 1.3's 77 gates were already ICGx2 to
       ICGx8DC, and the specification does not say that gates may be copied or sized.
     - Low
     - Run the scan shift and reset simulations on the new netlist. State in the specification (Scan and
       clock gating) that the tree builder copies and sizes the gates, RVT gates of the cell list only.
   * - F8
     - Vt of the clock cells, the cell audit as changed, and leakage.
     - Flops and gates are RVT and every clock buffer is LVT at both levels (470 at the top in t30). The
       audit passes on the partition's tree stage and final DEFs and on the ECO DEFs of t29 and t30, with no
       removed cell and at most 3.1% SLVT. It knows clock cells by their instance name, so a repair buffer on
       a clock net would go unchecked, as the seven on ``scan_clk``'s net in t7 would have. At TT the kit
       gives 7,044 pW for an LVT BUFx24 against 716 pW in RVT, about 1.5 uW for the top's 470 clock cells
       against 0.15 uW, and the partition's leakage rose from 0.914 to 0.925 mW. The specification (Cell list
       and margins) still puts clock buffers at RVT.
     - Low
     - Land the specification's Vt rule with the change. Audit the cells that drive clock nets rather than
       names, if the audit is touched again.
   * - F9
     - The tree stage logs of both levels against the change's claim that hold is no longer padded there.
     - The top's shift stage (``7_cts_shift``) still pads hold on placement estimates, 4,341 buffers against
       a worst of -69.9 ps in t29 and the landing build (t24 851), and the ECO then takes them all out. In
       the partition the setup repair at the tree stage padded hold at 46 and 416 ends, 637 of the final
       3,411 buffers. The comment in the top's tree stage and the change's record do not say so.
     - Low
     - Drop the shift stage's hold repair, since the ECO removes it, or say that it remains. Correct the
       record.

.. list-table:: Earlier cases after this change
   :header-rows: 1
   :widths: 8 92

   * - Case
     - Status
   * - E1
     - Still applies. The test-mode latency is shorter (F3), but the trim may take the transport inputs down
       to the margin plus 3 ps on the flow's extraction, where sign-off read them 1.0 to 6.1 ps lower (F1).
   * - E2, E8
     - Answered before this change.
   * - E3
     - Answered for the SLVT swap. The trim is a new way for an end to fall under the margin (F1).
   * - E4
     - Answered for the skew. Block skew is 43.1 ps on t29, and no register of response router columns 1
       and 2 stands south of y = 336.7 um in the landing build. Insertion stays over the target.
   * - E5
     - Still applies. The aim changed again (F5), and flat timing on sign-off's extraction has not run.
   * - E6
     - In part. The setup loss is not seen on t29, and the launch offset is still not stated (F5).
   * - E7
     - Still applies for the top. The partition's power was measured (22.14 mW at TT).
   * - E9
     - Must be read again, since the ``fab_clk`` tree moved in every mode (F2).

The partition part may land on its own sign-off once that passes with the release bars. The change as a
whole may land as the flow of the next release if one ``make signoff`` from a clean checkout gives SIGNOFF
PASS at both levels with the release bars and the project's scripts pass but for the rows in
``signoff/pending``. That run must show the top's hold at SS, TT and FF in every mode, since the trim sets
the top's hold margins (F1). If that hold misses, the trim is taken back first. The specification (Cell list
and margins, Clock tree, Port windows, Pins, Scan and clock gating, Memories) and the integration notes
(Pins, Clocks, Port timing) must land with it, because the pin, the latencies of both clocks and the
partition's view latency all change (at SS and an 80 ps slew the view now gives 221.6 and 270.1 ps, against
262.0 and 351.0 ps).

The following must stay listed as open:

- the block clock insertion, 550.3 ps against 500 ps at SS on t29, with the skew (43.1 ps) to be confirmed
  on the landing build
- flat timing on sign-off's extraction, not run on any top with the change (E5)
- the hold of the transport and queue-manager inputs at FF in the test modes, which rests on pads and now on
  the trim's reserve (E1, F1)
- the crossing margins in ``capture`` and the ``fab_clk`` aim at FF (E9, F2)
- the top's launch offset in the partition's constraints (E6, F5)
- the power analysis of the top on the landing build (E7)
- the memory paths, estimates on a typical-only view with 9.1 ps of hold at FF (F6)
- the scan shift and reset simulations of both levels on the new netlists (F7)

After this review, the following landed (commits 81db8fd and bc52cb0) or was checked:

- F1: the trim stays. Timed once more on the extraction that the final report reads, couplings included, the same
  routed database took off the same buffers and ended at the same hold in the flow (+8.4 ps), so the extraction
  was not changed; the trim's log now counts the buffers that actually came off. Sign-off's slack check on t33
  passes with hold +3.0 ps at FF.
- F2: sign-off's slack check on t31 missed by 7.2 ps on ten AHB-Lite inputs in ``shift`` and ``capture`` at FF, and
  on t32 by 6.6 ps on the ``fab_clk`` reset synchronizer (a scan link from a core register, and ``fab_rst_n``).
  ``make port-correlation`` read the AHB-Lite inputs 14.8 ps worse (median, up to 24.6 ps) on sign-off's parasitics
  than on the flow's, against 1 to 8 ps on the other inputs, so the ECO now pads every end of a ``fab_clk`` register
  to 30 ps of hold. The ``fab_clk`` tree is still aimed at SS.
- F3: the integration notes and the specification give the new pin, its reason and the stage counts, and the
  ``scan_clk`` arrival at both muxes at FF and SS.
- F5: the run named in the settings' comment is corrected. On t33, flat on the flow's extraction at FF, the clocks
  of the top's response router column 3 registers, which launch into the partitions, come up to 24.9 ps before the
  partitions' mean register (each taken midway between its early and late arrival); the partition's constraints
  still take the launch at its mean (E6 stays open).
- F6 and F7: the specification states the memories' clock buffers and the copied gates; the scan shift (four
  chains) and reset X checks pass on the partition's new netlist.
- F8: the cell audit now also takes the top's own trunk, feeder and delay stages as clock cells (commit 161f968),
  and a planted SLVT clock buffer is seen to fail.
- F9: the tree stage's comment says that functional hold has no round there; the shift stage's round stays, and the
  ECO takes its buffers out.

Later (commits e85c6e9 and 4192f6b), for E6 and F5:

- The partition's constraints now state the top's launch offset and the earliest data that it gives, both from
  t33 at FF: the launching registers of response router column 3 come up to 24.9 ps before the partitions' mean
  register, and the data reaches the partition pins no sooner than 40.5 ps after the reference register's early
  clock (``scan_in`` 35.2 ps in ``func``, 35.5 ps in ``capture`` and ``shift``), against a budget of 30 ps. The
  new own check ``own-input-floor`` reads these floors on each layout and fails where the top's data comes sooner
  than the budget; a planted budget of 200 ps is seen to fail (``test-own-checks``).
- A budget at the floors less 2.5 to 4 ps (e12: 38 ps, ``scan_in`` 30 ps) saved 104 hold buffers a partition, but
  the placement's repairs read it too; the partition's tree came out 7 ps longer and the top rebuilt on its views
  (t35) 57.1 ps of block skew. The budget stays at 30 ps, so it is a bound with 5.2 ps or more in hand, not the
  exact floor (``runs/engine_closure.rst``, ``runs/top_closure.rst``).
- The setup loss into the read arbiter (E6) is not seen on t33: flat on sign-off's parasitics, setup from the
  partitions into the read arbiter is +182.2 ps.

Review of the cache invalidate and register reset mends (commit d034b80)
------------------------------------------------------------------------

Two defects were found in simulation of release 1.4's RTL. After ``COMMAND.CACHE_INVALIDATE``, a lookup already in
an engine set its fill permit again at its next read issue and could fill a node's line from memory that software
was about to free, so a later lookup on that engine returned the freed node's data. A core reset in the first
cycles of an AHB-Lite read crossing rewrote the held read data with reset values while the slave could still load
it, so the read ended OKAY with them. The mend sends every table event to the engines as the root-write event,
holds the engines' ``disp_invalidate`` low, and qualifies the register file's access with the core reset. The
partition is unchanged.

The review read the RTL of the change, ran the twelve bench runs and two directed cases of its own on the change and
on release 1.4's RTL, ran the cache pipeline model with two planted faults, and timed a tie-driven input in a small
netlist. It did not run layout, synthesis, sign-off or gate simulation.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 46

   * - Case
     - Finding
     - Severity
     - Action
   * - G1
     - Neither defect had a test: release 1.4's RTL passes the bench, and the ``regs`` run's invalidate case
       covers only reads issued before the event.
     - High
     - Cases in the ``cache``, ``regs`` and ``core_reset`` runs (commit 0cce698), each seen to fail on release
       1.4's RTL.
   * - G2
     - The new rule holds at every point where a permit is set again or a line claimed: a claim needs the slot
       not bypassed, the event sets the bypass mark ahead of a context load and clears the permit ahead of an
       issue, and a lookup never reaches the engine in the event's cycle. A lookup still in the dispatcher at the
       write is dispatched after the event and reads only after it.
     - Note
     - None.
   * - G3
     - ``own-input-floor`` would count the tied ``disp_invalidate`` as a partition input with no arrival and fail.
     - Medium
     - The check lists the partition inputs that the top drives from a tie cell or a constant and applies no
       floor to them; any other input without an arrival still fails.
   * - G4
     - Several sentences of the specification, interface and integration notes were wrong or unclear after the
       change (``disp_tree`` with an event, the register table's invalidate, the hit in the event's cycle, the
       software order for freeing node memory, the south strip's wire count).
     - Medium
     - Corrected in the same documents.
   * - G5
     - The engines' invalidate-only logic is constant in the top's simulation, so a mutant there may survive at
       the top.
     - Medium
     - The function checks of both levels were run on the change: mutants pass at both.
   * - G6
     - The top's netlist changes (four column registers fewer, eight tied partition inputs), so the top must be
       laid out and signed off again.
     - High
     - Runs t36 to t41 (``runs/top_closure.rst``) and the review below.
   * - G7
     - The root-write event does nothing in the engine that an invalidate must not do: no counter, event
       output, tree field or restart reads it.
     - Note
     - None.
   * - G8
     - After an invalidate every lookup in flight reads the rest of its path from the transport, as after a root
       commit.
     - Note
     - The integration notes say so.
   * - G9
     - The tied pin leaves a few faults at the top untestable, and the partition keeps an input that this top
       does not use.
     - Note
     - Left for the next hardening of the partition.
   * - G10
     - The reset mend is complete for this crossing. That no access is performed twice after a reset rests on
       the minimum core reset of 16 cycles, in which the slave drops its request.
     - Note
     - None.
   * - G11
     - The model change is sound: a root write without the bypass mark, and the engine's invalidate marking
       lookups without the bypass, both fail the new fill check.
     - Note
     - The first fault is listed in :doc:`verification`.

Review of the top's clock change for the mended RTL (t41, commit 5a4d841)
-------------------------------------------------------------------------

On the mended RTL the router ran the east trunk through the north strip (t36), and the top's flow was changed: each
column's branch buffer stands level with the trunk at the north edge, the last stage before the north partitions'
pins is sized in the tree stage to meet the south pins, and the ``fab_clk`` ends are padded to 45 ps in place of 30.
The review read the change, the flow's other stage scripts, the logs and reports of t33, t37, t40 and t41, and
sign-off's slack results of t40 and t41. It ran read-only timer sessions on the routed databases, swapping the north
stages in place, and compared the flow's extraction with sign-off's parasitics net by net. It ran no layout or
sign-off.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 46

   * - Case
     - Finding
     - Severity
     - Action
   * - H1
     - The ECO's pad step already returns every pad of its calls so far, so the change to its second call fixed
       nothing.
     - Medium
     - Taken back; the run record no longer claims a defect.
   * - H2
     - The branch at the trunk's height removes the router's choice of where the trunk turns down: on t41 both
       trunks are straight M6 runs of 185 and 188 um, and the four branch inputs come at 135.5 to 136.7 ps. It
       rests on the router taking the straight route, which nothing checks.
     - Note
     - A check of the trunk's length against its span is left as a follow-up.
   * - H3
     - The 43 um drop moves from the trunk nets to the branch nets, so the clock wire does not grow. Slews rise
       at the branch's loads (53 to 57 ps at the north loads, 100 to 109 ps at the south ones, against 26 to
       28 and 70 to 78 ps on t33) and stay within the kit's 320 ps and the flow's 150 ps. Nothing else in the flow
       depends on the branch's height.
     - Note
     - None.
   * - H4
     - Sizing the north stage on the tree's estimates picked ``BUFx3``. Swapped in place on t41's routed wires,
       ``BUFx5`` or ``BUFx8`` would leave a pin spread of 5.6 ps against 9.9 ps on the flow's extraction (7.1 or
       6.0 ps against 11.8 ps on sign-off's parasitics). The estimates ran about 4 ps off, more than the
       difference between two sizes.
     - Medium
     - Open: sizing the stage on routed wires, without rerouting the branch, and per column.
   * - H5
     - Every size in the list is LVT and on the cell list; the stages drive under 3 fF with output slews of 12 to
       21 ps.
     - Note
     - None.
   * - H6
     - The block skew of 49.9 ps (flow's extraction) passes by 0.1 ps: ``u_engine4``'s pin stands 5.7 ps above the
       pins' mean, and the earliest register, in the group of ``clock_feed_1_south``, 19.0 ps below the aim. On
       sign-off's parasitics of t41 it reads 49.6 ps.
     - Medium
     - Recorded as met with no margin. One more delay stage on the two early groups would give about 45 ps, not
       run.
   * - H7
     - On t40 the ``fab_clk`` ends launched by ``fab_clk`` registers read alike in the flow and at sign-off (median
       0.4 ps), and only those launched by ports (median 27.3 ps) and ``core_clk`` registers (29.0 ps) read worse.
       The 45 ps margin pads all of them: 176 of the 358 added pads are on ``fab_clk``-to-``fab_clk`` ends.
     - Medium
     - Open: the larger margin for ends launched by ports and ``core_clk`` registers alone. The cost on t41 is
       about 15 um2 of ``BUFx2`` and 60 ps of the ``fab_clk`` setup slack (+411.0 ps).
   * - H8
     - The settings' comment gave the capture clock's 51 ps as the cause; the launch is 14 ps later too.
     - Low
     - Reworded.
   * - H9
     - The two extractions agree within 1% on resistance; the ``scan_clk`` run's M6 nets along the strips carry 6 to
       18 fF of coupling, and their wire delays read 2 to 11 ps slower at sign-off.
     - Medium
     - Open: route the ``scan_clk`` run clear of the strips' buses, then derive the margin from a measured
       correlation.
   * - H10
     - The specification's Clock tree and the integration notes' Clocks section described t33.
     - Medium
     - Corrected to t41.

After this review the ECO's pad call was taken back (H1, commit 48f1fab; the top rebuilt from it is t41 byte for
byte) and the comment reworded (H8). The whole sign-off of t41 with ``--record`` passed, but ``own-input-floor``
found the top's scan data 0.1 ps before the partition's ``scan_in`` budget at ``u_engine7/scan_in[1]``; the ECO now
pads the partitions' ``scan_in`` pins to 35 ps of hold (commit ac3b85a, t42), and the check passes with 13.3 ps in
hand. H4, H7 and H9 stay open.
