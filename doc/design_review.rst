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
