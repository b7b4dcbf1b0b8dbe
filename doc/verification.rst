Verification
============

The block is verified at the top level. A self-checking testbench drives
``btree_top`` through its ports and checks each completion against a reference
model, and the partitions are tested where they stand, inside the top. Two Murphi
models check the protocol and the cache pipeline. The sign-off command runs the
testbench on the RTL and on the netlists, and the project's own scripts check what
the command does not measure. The runs that decided something are recorded under
``runs/``.

Reference model
---------------

The reference model is a package in ``model/`` that the testbench imports. It holds
an image of remote memory and walks a tree as :doc:`specification` states, from the
root entry through the search rules and the decision order, to the expected status,
value and node count. The testbench keeps the image and the model in step with each
write that its tree writer makes.

With a static memory the model predicts each completion exactly, node count included.
With a concurrent writer, a completion is correct when its status and value equal
those of the key in some memory state between the lookup's acceptance and its
completion, and the node count is not checked. ``NO_TREE``, ``READ_ERROR``,
``RETRY_LIMIT`` and ``STEP_LIMIT`` are predicted from the root table and from the
errors and torn nodes that the testbench injects.

Testbench
---------

The testbench is written from :doc:`interface` and :doc:`specification` and sees
the design only through the top-level ports. It contains:

* a transport model that obeys credits, returns the four beats of each read in order
  with a chosen latency, interleaves reads at random, turns a credit into a launch
  after a chosen number of cycles (five in the workload), injects errors on chosen
  beats, sends beats that no slot expects, can hold the reads of chosen engines or
  addresses, and drops its reads while ``rdma_up`` is 0,
* a queue-manager model with random gaps on ``qm_req`` and random back-pressure on
  ``qm_cpl``,
* an AHB-Lite master,
* a tree builder and a tree writer that splits nodes under the lock and version
  discipline and can move roots,
* the reference model and a scoreboard matched by request ID.

In all runs it checks that each lookup not dropped by a core reset completes once
and correctly, that no tag is outstanding twice at the transport pins, that each
read requests 256 bytes with a well-formed tag, that valid stays stable until its
transfer, that the block returns one credit for each beat and eight after each core
reset, that no port accepts a transfer while the logic behind it is in reset, and
that the counters agree with the port traffic once the block is idle.

A run passes when its last line is ``BENCH PASS``, and a watchdog ends a run that
hangs. Two runs print a figure each, which the sign-off configuration reads as a
goal. The results below are those of the bench of commit 79476d6 in Verilator.

.. list-table::
   :header-rows: 1
   :widths: 28 36 10 26

   * - Line printed
     - Measure
     - Limit
     - Result
   * - ``FIGURE loop_cycles N``
     - Largest loop in ``+test=loop``, as the edge at which ``rdma_req_valid`` is
       first sampled 1 for a slot's next read, less the edge at which beat 3 of its
       previous read was sampled
     - 9 (7 planned)
     - 7, in all 32 loops measured
   * - ``FIGURE cycles_per_step_x100 N``
     - Mean cycles per node step in ``+test=workload``, times 100, over a window
       that opens after 60 completions and closes while more than 128 lookups are
       still pending
     - 400
     - 400, over a window of 6,927 cycles with one beat a cycle

Runs
~~~~

Each run is selected with ``+test=NAME`` and takes a seed. ``make bench`` makes the
twelve runs below in Verilator (``random`` twice, with seeds 1 and 2, the second with
a ``fab_clk`` period of 4.1 ns), each from a random initial register state. The same
runs are made in the simulator, which starts ``core_reset`` and ``both_reset`` from a
random state. All twelve pass in both, and the Verilator runs of commit 0cce698 took
22.7 s of wall time together.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it does and checks
   * - ``workload``
     - Sustained lookups (700 by default) over four trees of depth 2 to 4, with the
       cache disabled so that the transport feeds each step, latencies of 20 to 40
       cycles, no back-pressure and a credit turnaround of five cycles. Measures
       ``cycles_per_step_x100``, checks the counters and gives the activity for
       power.
   * - ``loop``
     - Twelve lookups, one at a time, with the cache disabled, a latency of six
       cycles, ``rdma_req_ready`` held 1 and no other traffic. One of them meets two
       torn reads of its root. Measures ``loop_cycles`` at each descent, sibling step
       and re-read. Then checks the round-robin order of requests at the arbiter and
       of completions at the merge.
   * - ``cache``
     - Cache enabled. Root and inner-node hits, with hits counted in ``CACHE_HITS``,
       and no caching of a tree above 2^48. ``CACHE_ENABLE`` cleared and set with the
       lines kept, and ``CACHE_INVALIDATE``. With the other engines holding all their
       contexts, two fills of one line with beats arriving A0 B0 A1 B1 A2 B2 B3 A3,
       and fill claims aimed at a line being read after a hit, made by sweeping the
       arrival of a second read's beat 0 over six offsets around the hit. A node
       unlinked and its memory reused after a ``CACHE_INVALIDATE``, once with a lookup
       in a slot on each engine and once with one waiting in each context queue, the
       root's read answered 600 cycles late. ``FILLS`` does not move until those
       lookups complete, and lookups after the reuse find the new value on every
       engine.
   * - ``writer``
     - A concurrent writer appending keys and splitting nodes under the lock and
       version order while lookups run, with no ``STEP_LIMIT`` completion allowed.
       Torn reads and locks on a static tree. A stale cached root sending lookups
       below a low fence, which restart. A stale cached parent with a sibling chain
       past the step limit, giving one restart with the cache bypassed.
   * - ``errors``
     - Read errors on each beat position at each depth, with the slot held until
       beat 3 while other lookups pass. Torn nodes and set lock bits giving re-reads
       and ``RETRY_LIMIT`` at limits 2 and 0. Sibling chains and a restart loop giving
       ``STEP_LIMIT``, and the bypass restart on a cached path. Lookups of invalid
       trees giving ``NO_TREE`` with no read. Keys 0, 1, 0xFFFF_FFFF_FFFF_FFFE and
       0xFFFF_FFFF_FFFF_FFFF in every tree, at nodes with null siblings. Beats with
       tag bits 15:7 set, slot 15, idle slots and beats out of order, counted in
       ``DROPPED_BEATS`` with their credits returned. A lookup offered during a core
       reset and taken in the first cycle that ``qm_req_ready`` allows, giving
       ``NO_TREE``.
   * - ``regs``
     - Reset value, access and side effect of each register field, unlisted offsets,
       ERROR for all other sizes and for unaligned accesses, IDLE and BUSY, bursts,
       back-to-back accesses, root staging and ``ROOT[t]`` read-back, counters after
       traffic and ``COUNTER_CLEAR``. An invalidate while every slot holds an inner-node
       read and a lookup waits in each context queue, with ``FILLS`` unchanged until
       they complete, and a root write during lookups on a tree rebuilt in place, with
       no lookup after the commit returning a result of the old tree. Last, a
       ``capture`` phase: ``core_clk`` and ``fab_clk`` stopped, ``test_mode`` = 1 and
       both trees on ``scan_clk``, with register writes and reads, counters and
       lookups, then ``func`` again.
   * - ``single_engine``
     - The other seven engines are filled with 64 lookups each whose reads the
       transport holds, so that one engine takes every lookup while the arbiter is
       otherwise idle. Three phases with ``rdma_req_ready`` held 1, at 50% and at 90%.
       Checks at the transport pins that no tag is outstanding twice and that every
       lookup ran on that engine.
   * - ``core_reset``
     - Core resets of the minimum length, with an AHB-Lite read at each of the first
       nine ``fab_clk`` edges after ``core_rst_n`` rises, the reset values and an idle
       transport checked after each. Core resets in mid-traffic at random points and
       lengths. An AHB write during a reset, refused. A core reset in each of 32
       cycles of a register write crossing. A core reset 0 to 13.5 core cycles after
       the address phase of a read of ``STATUS``, ``LOOKUPS`` and ``LIMITS``, each read
       ending ERROR or OKAY with the value before the reset, and of a write of
       ``LIMITS``, which then reads its reset value.
   * - ``fab_reset``
     - Fab resets of the minimum length with an AHB write at each of the first eight
       ``fab_clk`` edges after ``fab_rst_n`` rises, checked against the edges given
       under Resets in :doc:`interface`. A transfer during a fab reset, ignored. Fab
       resets in each cycle of a register write crossing and of a read crossing, the
       register then holding its old or new value, while lookups continue
       undisturbed.
   * - ``both_reset``
     - Both resets at their minimum lengths in traffic, the fab reset 0, 3, 6 and 9
       ``core_clk`` cycles after the core reset, with a write crossing at the time,
       and recovery of both domains.
   * - ``random``
     - Random latencies, interleaving, back-pressure and beat gaps, torn reads, read
       errors, stray beats, invalidates, root rewrites and register reads over random
       keys of five trees, a different mix for each seed.

Protocol and pipeline models
----------------------------

``make model`` runs two Murphi models outside CI, one after the other, each on two
threads with a limit of five minutes. Both are at the smallest size at which two
requests collide, and the table gives what each leaves out. Rows P1 to P3 of
:doc:`design_review` came from them.

.. list-table::
   :header-rows: 1
   :widths: 16 30 30 24

   * - Model
     - Scope
     - Checks
     - Left out
   * - Lookup and read protocol (``lookup_protocol.m``)
     - Two slots, a root over three leaves, keys from a small set, a writer that
       inserts a key, splits a leaf and updates the root, a transport that
       interleaves reads, samples memory at each beat and can fail a read, and one
       cache line holding the root, with its fill owner. A message that a state does
       not expect is an error. The remote side is taken to read a node's beats in
       address order, each beat at once, and the writer to keep the order given with
       the node format.
     - No lookup completes twice. A found value is one that the key held, and a key
       present for the whole lookup is found. Steps go only to linked siblings and
       to children. Beats reach the read that asked for them, in order. A line has
       one owner, only while it is filled, and a valid line holds a consistent
       image. No deadlock.
     - Core reset and ``rdma_up``, credits, the dispatcher, completion order at the
       pins, node counts, more than one tree, root writes and invalidates, fill
       permits, the 2^48 limit, deletes and merges (so the only restarts are bypass
       restarts at the step limit), root splits, keys past beat 0 (a node holds two
       keys), a second lookup in a slot, cycle timing, the cache reader (a hit feeds
       its four beats at once) and more than one line
   * - E1 to E3 and cache pipeline (``cache_pipeline.m``)
     - Cycle by cycle, two slots, two trees, two node addresses and two lines, the
       tag and data SRAMs as single ports, the cache reader and its two-entry
       buffer, claims, owners, permits and valid flops, the invalidate and
       root-write events, restarts and sibling steps with the last-cached-line
       record. Only the stalls and bypasses that the specification states.
       Arbitration between equal requesters and the transport's delays are free
       choices.
     - A valid line holds four beats of one checked image of its tag's node, read
       after the last event. No lookup that was in the engine at a root write sets
       a line valid. Only the owner writes a line. A hit reads one image,
       and no claim takes a line between a hit and its last read. The tag port has
       one user a cycle. No deadlock.
     - The top, credits and the path from the pins to E1, node contents, keys and
       compares (each decision is a free choice), the retry and step counters,
       leaf nodes, read errors, the 2^48 limit, ``CACHE_ENABLE``, the context queue,
       completion back-pressure, root-table contents, more than two slots, lines and
       addresses, and a second event before every trace of the first has left the
       engine

Both models stop at one engine, since engines share only the dispatcher, the arbiter
and the router.

.. list-table:: Results of ``make model``
   :header-rows: 1
   :widths: 40 30 30

   * - Model
     - States explored
     - Time
   * - ``lookup_protocol.m``
     - 3,122,447
     - 88 s
   * - ``cache_pipeline.m``
     - 551,723
     - 158 s

Both models report no error. ``make model`` took 4 min 44 s, builds included. The
models were also run with deliberate faults, and each of these failed the property
that it was meant to break:

* a slot freed before beat 3,
* a re-read issued before beat 3,
* a null sibling not lifting the high fence,
* a claim without the busy check,
* a claim on a line being read,
* a valid set winning over the event clear,
* no permit check at beat 3,
* a root tag read beside a beat 0,
* a root write without the bypass marking,
* the same with the hit check taken out, which fails the fill check,
* a cache read during a fill write.

Project scripts
---------------

``signoff/own.mk`` holds the project's own checks, and ``make own-checks`` runs them
all. Each reads the partition's final database and the routed top as they stand, and
fails when one of them is missing or older than a stage before it.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Target
     - Check
   * - ``own-scan-engine``, ``own-scan-top``
     - On the netlist of each level, shifts a pattern through every chain in
       ``shift`` and checks that it leaves at the chain's length, for all 34 chains
       at the top
   * - ``own-reset-engine``, ``own-reset-top``
     - A four-state simulation of each netlist from an unknown state, in which no
       control output (valids, readies, credits, ``rdma_up``, ``qm_up``,
       ``ahb_hreadyout``, ``ahb_hresp``, and the partition's valids, pulses and
       credit) is unknown after a reset of the minimum length
   * - ``own-layout-engine``, ``own-layout-top``
     - Skew and insertion of ``core_clk`` at the slow corner, across the partition's
       registers and flat across all registers of the block, and the partition's
       utilization after global placement, taps included
   * - ``own-flat-timing``
     - The top with the partitions' netlists and parasitics, in ``func``, ``shift``
       and ``capture`` at the slow, typical and fast corners, setup and hold,
       covering all boundary paths and the core-fab crossings in ``capture``, on the
       flow's extraction of both levels
   * - ``own-flat-timing-signoff``
     - The same on the parasitics that each level's sign-off wrote, after both
       sign-offs; it fails without them or where they are older than the database
   * - ``own-input-floor``
     - The partitions' minimum input delays against the data that the top gives them.
       At the fast corner, on both levels' sign-off parasitics, it reads the earliest
       arrival at each partition input's first cell, once in the partition alone under
       its own constraints and once flat in every mode of the top, both counted from
       the partition's reference register, and fails where the top's data comes
       sooner than the partition assumes
   * - ``test-own-checks``
     - Runs each check above on a bad input of its own in ``tests/cases/`` and
       requires the failure that names the planted fault

Two more checks run with the flow of each level. The cell audit finds removed cells
and measures the SLVT share on the synthesized netlist and at every layout stage.
The floorplan check reads the placed design and the flow's settings for utilization,
macro keep-outs, pin sides, macro orientation, scan chain counts and routing layers.
Both run in CI on the partition (``ci-engine-place``), and ``test-checks`` runs them
on bad inputs.

``make own-checks`` on the partition of e7 and the routed top of t7 gave:

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - Check
     - Figure
     - Result
   * - Removed cells and SLVT share
     - No removed cell at any stage of either level. SLVT at most 3.4% in the
       partition and 7.6% at the top.
     - Pass
   * - Partition scan shift
     - 4 chains of 2,132, 2,132, 2,132 and 2,129 flops
     - Pass
   * - Top scan shift
     - 34 chains at the pins, the top's own 2 of 2,967 and 2,968 flops
     - Pass
   * - Four-state reset
     - Every control output known in the 101 cycles after reset, partition and top
     - Pass at both levels
   * - Partition clock, slow corner
     - Skew 43.4 ps and insertion 338.2 ps across 8,525 flops, utilization 51.7%
     - Pass
   * - Block clock, slow corner
     - Skew 127.5 ps against 50 ps, insertion 772.4 ps against 500 ps
     - Miss
   * - Flat timing, ``func``
     - Setup WNS -14.1 ps at the slow corner. Hold met at every corner.
     - Miss
   * - Flat timing, ``shift`` and ``capture``
     - Setup met. Hold WNS -8.0 ps at the slow corner, -15.9 ps at the typical corner
       and -18.7 ps at the fast corner.
     - Miss

The block clock was missed in three attempts (best skew 100.1 ps and insertion
736.2 ps, in t2). The three misses stand in ``signoff/pending`` with their causes.

Sign-off
--------

The sign-off command is configured in ``signoff/`` for ``btree_engine`` and for
``btree_top``, with the locked limits included. It checks the testbench on the RTL and
the netlists, coverage and mutants, equivalence, clock-domain crossings, timing in
all modes at the slow, typical and fast corners with extracted parasitics, port
budgets, electrical rules, placement, routing, antennas, the power grid, static IR
drop, DRC and LVS. ``btree_engine`` is signed off first, and ``btree_top`` then uses
its views.

``make ci`` runs the lock, design, bench, coverage and mutant checks of both levels,
the partition's flow through global placement with the cell audit, the floorplan
check and the equivalence proof of the placed netlist, and the early sign-off check
on the placed partition and on the top's synthesized netlist. ``make signoff``
rebuilds both levels from the committed files to GDS, writes the hand-off views, runs
the sign-off command on each level and then the project's own checks.

The function checks of the whole sign-off runs (e7 and t7) gave:

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Check
     - ``btree_engine`` (e7)
     - ``btree_top`` (t7)
   * - Testbench
     - Pass
     - Pass
   * - Coverage
     - Lines 100%, branches 99.5%
     - Lines 100%, branches 99.7%
   * - Mutants
     - 30 of 30 caught, 20 of 20 in control logic
     - 30 of 30 caught, 20 of 20 in control logic

At the top the first draw caught 24 of 30 mutants (80% against 85%). The bench then
gained the tests listed in ``runs/function.rst``, each seen to fail on its mutant,
and the next draw passed.

The partition's whole sign-off passed (e7). The top's whole sign-off of t7 did not,
and its open items stand in ``signoff/pending`` with their figures.
