Specification
=============

``btree_top`` walks B-link trees that are held in remote memory, on behalf of the
NIC's queue manager. A lookup carries a 64-bit key, a tree index and a request ID.
The block starts at the root of the indexed tree and reads 256-byte nodes over the
RDMA transport. It compares the key with each node's separator keys and fences, and
descends until it reaches a leaf. The leaf's value, or the reason why the lookup
ended, goes back to the queue manager as a completion.

Eight engines (``btree_engine``) do the walking. The shared top logic dispatches
lookups to them, arbitrates their read requests, broadcasts read responses to them
and merges their completions. Software programs the tree roots and reads counters
over AHB-Lite.

The block is built on ASAP7 with the restricted cell list, for 850 MHz at the slow
corner. It holds about 229,000 instances before taps (estimate: 8 x 27,000 in the
engines and 13,000 at the top) and 56 SRAM macros.

The ports, formats, registers and reset behaviour are given in :doc:`interface`.

Operation
---------

A lookup is taken from ``qm_req`` into the dispatcher. The dispatcher reads the root
entry of the lookup's tree, picks an engine that holds a context credit and sends the
lookup, with the root address and remote key, to that engine. A lookup whose root
entry is not valid is completed by the dispatcher at once with status ``NO_TREE`` and
reads nothing.

The engine stores the lookup in one of its 64 contexts. When one of its interleave
slots is free, the context is loaded into that slot and keeps it until the lookup
completes. The slot first looks up the root in the engine's node cache. On a miss it
issues a read of the root node. The read arbiter passes the request to the transport
with a tag that names the engine and the slot.

The four response beats of the read come back on ``rdma_rsp`` and are broadcast to
the engine named by the tag. Beats of different reads interleave freely. Each beat
is compared against the slot's key as it arrives. At beat 3 the engine checks the
node's versions and decides the next move: read the child, step to the right
sibling, read the same node again, restart from the root, or complete. Inner nodes
(level 1 and up) are also written into the node cache, so that later lookups can
take them from there without a read.

The completion is passed to the completion merge and then to ``qm_cpl``. The slot
and the context are freed when the top has taken the completion, and the engine
returns a context credit to the dispatcher.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Top level (module and sign-off name)
     - ``btree_top``
   * - Partition (module and sign-off name)
     - ``btree_engine``, hardened once and placed eight times as ``u_engine0`` to
       ``u_engine7``
   * - Locked limits
     - ``signoff/btree_top.limits.toml``, ``signoff/btree_engine.limits.toml``
   * - Sizing parameter
     - ``SLOTS`` in ``btree_engine``, 12 (planned 8, accepted 4 to 12), the value
       whose synthesized partition came nearest the size estimate. It is the
       module's default and the build's setting.
   * - ``core_clk``
     - 850 MHz, period 1.176 ns, clocks everything but the AHB-Lite slave
   * - ``fab_clk``
     - 400 MHz, period 2.5 ns, asynchronous to ``core_clk``, clocks the AHB-Lite slave
       only
   * - ``scan_clk``
     - 100 MHz, period 10 ns, clocks both trees in the test modes

The partition has one clock port, ``clk``. Its constraints name the clock on it
``core_clk`` in ``func`` and ``scan_clk`` in ``shift``. The partition has no
``capture`` mode of its own, because its paths are paths of one clock that ``func``
already times, and hold does not depend on the period.

.. list-table:: Modes of ``btree_top``
   :header-rows: 1
   :widths: 12 12 10 22 44

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clock of both trees
     - Timed
   * - ``func``
     - 0
     - 0
     - ``core_clk`` and ``fab_clk``
     - All paths of each clock. Paths between the two clocks are bounded as given
       under `Timing`_.
   * - ``shift``
     - 1
     - 1
     - ``scan_clk``
     - Scan shift paths
   * - ``capture``
     - 1
     - 0
     - ``scan_clk``
     - All functional paths, the core-fab crossings included, as paths of one clock
       with setup and hold

``test_mode`` = 0 with ``scan_en`` = 1 is not a legal state. ``test_mode`` is static
and changes only while the clocks are stopped. A clock mux at the top, behind the
``clock_mux`` wrapper, selects ``scan_clk`` for each tree when ``test_mode`` is 1.

In ``capture`` the core and fab registers run on one clock, so the paths between them,
which are asynchronous in ``func``, become ordinary synchronous paths. They are
timed for setup and hold in this mode, because the two trees reach them with
different insertion delays.

Every reset is synchronous, since the kit has no flop with asynchronous set or
reset. ``core_rst_n`` and ``fab_rst_n`` are asynchronous pins. Each passes through a
``reset_sync`` in its own domain and is then distributed by registers to the top
units and to each partition's ``rst_n``, where it is registered again at the pin. A
reset of one domain leaves the other running.

Node format and search
----------------------

A node is 256 bytes, 32 little-endian 64-bit words, read as four beats of eight
words. Beat *b* carries words 8\ *b* to 8\ *b* + 7, and word 8\ *b* + *j* lies in
``rdma_rsp_data[64j+63:64j]``. The beats of one read arrive in order 0 to 3.

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Word
     - Beat
     - Content
   * - 0
     - 0
     - Header version. Bit 0 is the lock bit.
   * - 1
     - 0
     - Bits 7:0 key count *n* (values above 12 are taken as 12), bits 15:8 level
       (0 for a leaf). Other bits are ignored.
   * - 2
     - 0
     - Low fence
   * - 3
     - 0
     - High fence
   * - 4
     - 0
     - Right sibling address, 0 for none
   * - 5 to 16
     - 0 to 2
     - Keys 0 to 11, strictly ascending, unsigned
   * - 17 to 29
     - 2, 3
     - Children 0 to 12. In an inner node these are child node addresses, in a leaf
       they are values, value *i* belonging to key *i*.
   * - 30
     - 3
     - Reserved
   * - 31
     - 3
     - Trailer version

All compares are unsigned 64-bit. With search key *K*, the rank is the number of
keys *i* < *n* with key\ *i* <= *K*. The rank is complete after beat 2. Child *i*
lies in beat 2 at word position 1 + *i* for *i* up to 6, and in beat 3 at word
position *i* - 7 for *i* of 7 and up. An inner node's next node is child[rank]. A leaf
gives ``FOUND`` with value child[rank - 1] when key[rank - 1] equals *K*, and
``NOT_FOUND`` with value 0 otherwise. Keys at positions *n* and above are ignored.
For a node whose keys are not strictly ascending the result is not specified, but
the lookup still completes.

The version check passes when the header and trailer versions are equal in all
64 bits and the lock bit is 0. A null sibling address means that the node has no
upper bound, and its high fence is then ignored.

A writer changes a node in this order:

1. Write the header with the lock bit set.
2. Write the trailer with the new version, the old header version plus 2.
3. Write the body (words 1 to 30).
4. Write the header with the new version and the lock bit clear.

A read that mixes words written before and after the change then fails the version
check, provided that the remote side reads a node as :doc:`integration` requires.

The engine decides at beat 3, in this order:

1. If any beat of the read had ``rdma_rsp_error`` set, the lookup completes with
   ``READ_ERROR``.
2. If the version check fails, the same node is read again and the retry counter
   is incremented. If the retry counter already equals the retry limit, the lookup
   completes with ``RETRY_LIMIT`` instead.
3. If *K* is below the low fence, the lookup restarts from the root with the cache
   bypassed.
4. If *K* is at or above the high fence and the sibling address is not null, the
   lookup steps to the sibling.
5. A leaf completes with ``FOUND`` or ``NOT_FOUND``.
6. An inner node descends to child[rank].

Moves 3, 4 and 6 are steps. The step counter counts them over the whole lookup, and
the retry counter is cleared whenever a step is taken. A step is not taken when the
step counter already equals the step limit. If the lookup has then used the cache at
least once and has not yet made its bypass restart, it restarts from the root with
the cache bypassed and the step and retry counters cleared. Otherwise the lookup
completes with ``STEP_LIMIT``. The bypass restart happens once per lookup. A restart
at the low fence is not the bypass restart. The retry and step limits come from the
``LIMITS`` register.

A lookup that is bypassed (after a restart of either kind, or when a root write or
cache invalidate marks it) makes no tag lookup and fills nothing until it completes. The root address
for a restart is read again from the context SRAM.

The completion reports the number of node images processed, counting each image
whose beat 3 has been decided on, from the transport or the cache, failed reads and
re-reads included. The count saturates at 255.

Top-level units
---------------

.. list-table::
   :header-rows: 1
   :widths: 20 58 22

   * - Unit
     - Job
     - Place
   * - ``response_router``
     - Response pin register, one column register for each pair of engines (four),
       per-engine valid decoded from the tag, drop of beats whose tag bits 15:7 are
       not 0, credit register and the credit grants after reset
     - North strip, beside the pins
   * - ``read_arbiter``
     - Round robin over the eight engines' requests, insertion of the engine number
       into the tag and of the length, two-entry output skid read alternately
     - North strip, centre
   * - ``lookup_dispatch``
     - Two-entry input skid, the eight-entry tree-root table with a valid bit for each
       entry, context credits for each engine, round robin over engines holding
       credits, four column registers carrying lookups and events with a one-hot
       valid, ``NO_TREE`` completions
     - South strip, centre
   * - ``completion_merge``
     - Round robin over the two engines of each column into a column register, then
       round robin over the four columns and the dispatcher's ``NO_TREE``
       completions into a two-entry output skid at the pins
     - South strip
   * - ``register_file``
     - Control, limits, counters, commands, the root staging registers and the write
       port into the tree-root table, in the core domain
     - South strip, west
   * - ``ahb_slave``
     - AHB-Lite slave on ``fab_clk``. Each access crosses to ``register_file`` by a
       four-phase request and acknowledge handshake with its address, direction and
       data held stable.
     - South-west corner
   * - ``reset_sync``, ``clock_mux``, ``clock_gate``, ``sync_cell``
     - Wrappers for reset synchronizers, the test clock muxes, the kit's clock gate
       and synchronizer flops
     - Where used

The response path never stalls. The credit register is loaded from
``rdma_rsp_valid`` at the same edge as the response pin register, so the credit
for a beat is on ``rdma_rsp_credit`` in the cycle after the beat. Beats are taken and
paid for only while ``rdma_up`` is 1. The top drops a beat only when its tag bits 15:7
are not 0. Every other beat goes to the engine named by bits 6:4, which drops it if
its slot expects no beat.

The read arbiter's output skid holds two entries, written and read alternately. The
arbiter loads the entry under the write pointer whenever that entry is empty, and
the request pins show the entry under the read pointer. ``rdma_req_ready`` arrives
late, so it moves only the read pointer and clears the valid bit of the entry read,
and it never reaches a load enable.

The dispatcher's tree-root entries have no reset. A core reset clears only their
valid bits, and an entry reads as zero over AHB-Lite until its first commit. A lookup
on an entry that is not valid becomes a ``NO_TREE`` completion, which the dispatcher
holds until the completion merge takes it, so it makes at most one every two
cycles. Each completion column register likewise takes one record
every two cycles, because it is refilled only after the merge has taken its record.

Root-table writes and cache invalidates leave the dispatcher as events on the same
path as lookups, in order with them, each in a dispatch cycle of its own. Both reach
the engines as the root-write event on ``disp_root_write``, and ``disp_invalidate``
is held low. An event
takes the dispatch cycle ahead of a waiting lookup, and it needs no context credit, so
a lookup that waits for a credit does not hold it back. A root write updates its entry
at the edge at which the event enters the column registers. ``register_file`` raises
the acknowledge of a ``ROOT_COMMIT`` or ``COMMAND`` write at the edge at which it
hands the event to the dispatcher, and the dispatcher sends it at the next edge. The
slave sees the acknowledge two synchronizer stages later, so the event has always left
before the write's data phase ends.

When the read arbiter takes engine *e*'s request into the skid, it pulses
``req_taken`` to *e* and ignores *e*'s ``req_valid`` for the next two cycles, until
the engine's registered output shows the take. The completion merge treats
``cpl_taken`` the same way. A registered boundary therefore cannot deliver one
transfer twice, and an engine issues at most one read every three cycles.

Engine
------

Each engine keeps 64 lookup contexts in one 64x256 SRAM and ``SLOTS`` interleave
slots in flops. A context waits in a queue for a free slot, then keeps that slot for
every read of its traversal. An engine has at most ``SLOTS`` reads
outstanding, and a slot at most one.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Job
   * - ``context_store``
     - Context SRAM (key, root address, remote key, request ID, tree index), free
       list of 64 flops, queue of contexts waiting for a slot, context credits to the
       dispatcher. A new lookup takes the lowest free context. SRAM writes have
       priority over reads.
   * - ``slot_file``
     - ``SLOTS`` slot registers, each behind its own clock gate enabled by a write
       to that slot
   * - ``beat_compare``
     - E1. Eight 64-bit compares (less than, equal) of one beat against the slot's
       key, and the two fence compares on beat 0
   * - ``step_decide``
     - E2. Rank and equal match, capture of header, count, level, fences and sibling
       at beat 0, child or value select, version check and decision at beat 3
   * - ``node_cache``
     - 64 nodes direct-mapped. Data in four 256x128 SRAMs, tags in two 64x21 SRAMs,
       valid bits, line owners and busy flags in flops. Tag compare in E3, fills from
       transport beats, and the cache reader that feeds hits back into E1.
   * - ``request_issue``
     - Read requests from decisions and from newly loaded slots, one pending flag
       for each slot, the engine request register at the pins
   * - ``completion_issue``
     - Completion record and the engine completion register at the pins. Frees the
       slot and the context when ``cpl_taken`` arrives and pulses ``disp_credit``.

A slot holds the context index, key, remote key, request ID, tree index, node
address, header version, sibling, selected child or value, rank, key count, level,
equal-found, below-low and above-high flags, error flag, next expected beat,
outstanding and pending flags, fill permit, bypass, filling flag and line, cache
reading flag and line, last cached line on the path with its flag, path-used-cache
flag, bypass-restart-done flag, retry counter, step counter, node count, and a
completion-pending flag with its status.

Pipeline
~~~~~~~~

Every functional input and output of the partition is registered at the pin, apart
from the two completion bits tied to 0 (see Partition ports in :doc:`interface`).

E1
   The beat comes from the engine input register if it holds one, else from the
   cache beat buffer. Transport beats always have priority. E1 reads the slot's key,
   compares all eight words, and registers the beat, its slot, beat number, error
   bit, source and the compare results.
E2
   E2 reads the slot's state, drops the beat if the slot expects none, accumulates
   the rank and equal match, selects the child or value, and at beat 3 runs the
   version check and the decision. It writes the slot back in the same stage, so
   back-to-back beats of one read need no bypass. E2 also drives the tag SRAM: a tag
   write for a fill claim at beat 0, and a tag read for the next node when the
   beat-3 decision is a descent or a sibling step of a slot that is not bypassed.
   A newly loaded slot reads the tag of its root in a cycle whose E2 holds neither a
   beat 0 nor a beat 3.
E3
   E3 compares the tag. On a hit the slot is queued for the cache reader. On a miss
   the engine request register is loaded at once if it is free or freed in this
   cycle, else the slot's pending flag is set. Re-reads and reads of bypassed slots
   skip the tag lookup and set the pending flag. The request register takes pending
   slots in round robin when it is free.

Loading the request register sets the slot's outstanding flag and its fill permit.
The next expected beat is already 0, because it wraps after each beat 3. Cache beats
pass through E1 to E3 like transport beats, but they do not fill and are not
dropped.

Dependent loop
~~~~~~~~~~~~~~

The loop runs from a node's last response beat at the block's pins to the next read
request of the same slot at the pins. The table counts the edges at which each stage
loads, taking edge 0 as the edge at which the transport launches beat 3. No stage
may be added to the loop without first being entered here.

.. list-table::
   :header-rows: 1
   :widths: 10 55 35

   * - Edge
     - Stage
     - Place
   * - 1
     - Response pin register takes beat 3
     - North strip
   * - 2
     - Column register
     - North strip
   * - 3
     - Engine input register
     - Partition, north edge
   * - 4
     - E1, compare
     - Partition
   * - 5
     - E2, rank, version check, child select, decision, tag SRAM address
     - Partition
   * - 6
     - E3, tag compare, engine request register
     - Partition, north edge
   * - 7
     - Read arbiter into the output skid, request on the pins
     - North strip, centre
   * - 8
     - The transport samples ``rdma_req_valid``
     - Outside the block

The loop takes 7 cycles (calculation: edge 8 - edge 1) against the limit of 9,
without contention. A restart takes 9 cycles, because the root address is read again
from the context SRAM first. Edge 7 is the longest boundary path, about 455 um from
a south-row engine (calculation: 151 um over the row channel and the north engine,
25 um into the north strip, 278 um along it from the middle of column 0 to the
centre). A column request register there would make the loop 8 cycles. It was not
needed, since flat timing of run t7 at the slow corner left +70.7 ps on the worst of
these paths (``u_engine0`` to the read arbiter's skid).

Throughput
~~~~~~~~~~

The block takes one response beat a cycle and makes one node step per four cycles
in aggregate. Each engine then needs one read every 32 cycles (calculation: 8
engines x 4 cycles), against its limit of one every three. With 12 slots in each
engine the block holds 96 reads, and one step per four cycles holds while a read
takes no more than 377 cycles from the transport's sampling of the request to the
block's sampling of beat 3 (calculation: 96 x 4 - 7). The transport may interleave
reads to any depth that this allows.

Node cache
----------

The cache holds 64 inner nodes in each engine, direct-mapped by node address bits
13:8. A tag holds the tree index and address bits 47:14 (37 of its 42 bits, the
rest written 0). Nodes at or above 2^48 are not cached. Node addresses are
256-byte aligned, and the cache does not look at address bits 7:0. A line takes
four entries, at address {line, beat}, in each of the four data SRAMs, and each SRAM
holds two words of each beat. A hit in E3 needs an equal tag, a valid line, a node address
below 2^48, ``CACHE_ENABLE`` set and a slot that is not bypassed.

The rules below keep each valid line equal to one image of its node that passed
the version check, read after the last invalidate or root write and filled by a
lookup that arrived at the engine after the last root write.

Claim
   A fill claims its line when beat 0 of a transport read of an inner node is in E2,
   provided the cache is enabled, the slot is not bypassed, its fill permit is set,
   the beat has no error, the address is below 2^48, the line is not busy with
   another fill, no slot is reading the line after a hit, and E3 is not deciding a
   hit on that line in the same cycle. The claim writes the tag, clears the line's
   valid flop, records the slot as the line's owner and marks the line busy. A read
   that cannot claim does not fill.
Fill
   Each of the owner's beats 0 to 3 is written into the data SRAMs in E2 as it
   arrives. At the owner's beat 3 the line is set valid only if the version check
   passes, no beat had an error and the fill permit still stands. The busy flag
   clears in any case.
Hit
   A hit queues the slot for the cache reader and marks the slot as reading that
   line. The reader serves hit slots in order. It reads the four beats in cycles
   without a fill write, into a two-entry cache beat buffer, and starts a read only
   when the buffer has room for it. The reading mark clears when beat 3 has been read
   from the SRAM. A line being read cannot be claimed, and a line being filled is
   not valid, so it cannot hit.
Fill permit
   A slot's permit is set when its read is issued and cleared by an invalidate
   or root-write event. The clear wins over an issue at the same edge. A bypassed
   slot claims no line, so a permit set again after a root write fills nothing.
Invalidate event
   All line valid flops and all fill permits are cleared. The clear wins over an
   owner's beat-3 valid set at the same edge, so a fill whose check passes in the
   event's cycle leaves its line not valid. A lookup already in the engine sets its
   permit again at its next read issue, so this event alone does not stop it from
   filling. The top therefore holds ``disp_invalidate`` low.
Root-write event
   The same as an invalidate, and in addition each context already in the engine,
   waiting or in a slot, is marked cache-bypassed until it completes, so no lookup
   that was in the engine at the event sets a line valid after it. A lookup that
   arrives after the event is not marked, and the event acts on all trees alike.
Stale parents
   When a slot descends from a node that came from the cache, it records that line
   as the last cached line on its path. A sibling step or restart taken while the
   record is set clears that line's valid flop and the record. Together with the
   bypass restart at the step limit, this refreshes inner nodes that remote splits
   have made stale.
Tag port
   Tag writes happen at beat 0 and tag reads at beat 3 or in a cycle with neither,
   so the single port never has two users in one cycle.

Memories
--------

All macros are single-port with whole-word writes, with pins on the left edge on M4.
Each sits behind its own wrapper (``sram_64x256``, ``sram_256x128``, ``sram_64x21``),
which the testbench and the netlists use with the project's own simulation model.
Their only timing view is typical. The clock-to-data time of 218 ps and the setup
and hold of 50 ps come from that view, so all slack figures on paths to or from
SRAM pins are estimates. Each memory is clocked by a buffer of its own beside its pin,
sized so that the memory is clocked at the flops' mean arrival (247 to 263 ps at SS
against a mean of 257 ps in e10).

.. list-table::
   :header-rows: 1
   :widths: 26 22 20 10 10 12

   * - Instances in each engine
     - Macro
     - Size (um)
     - Per engine
     - In the block
     - Use
   * - ``u_ctx_ram``
     - ``fakeram7_64x256``
     - 33.25 x 46.80
     - 1
     - 8
     - Contexts
   * - ``u_data_ram0`` to ``u_data_ram3``
     - ``fakeram_256x128``
     - 16.72 x 84.00
     - 4
     - 32
     - Cache data
   * - ``u_tag_ram0``, ``u_tag_ram1``
     - ``fakeram7_64x21``
     - 5.51 x 11.20
     - 2
     - 16
     - Cache tags

Timing
------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Slow corner
     - SS, 0.63 V, 100 C, maximum RC
   * - Fast corner
     - FF, 0.77 V, 0 C, minimum RC
   * - Setup and hold uncertainty
     - 35 ps and 8 ps, all clocks and modes
   * - On-chip variation
     - 5% early and late on cells and nets, with extracted parasitics
   * - SRAM cell delays
     - Derated by 10% instead of 5%, because their view is typical only
   * - Transport ports (``rdma_``)
     - 765 ps input and output delay of ``core_clk`` (65%)
   * - Queue-manager ports (``qm_``)
     - 470 ps of ``core_clk`` (40%)
   * - AHB-Lite ports (``ahb_``)
     - 1,250 ps of ``fab_clk`` (50%)
   * - All ports in ``shift`` and ``capture``
     - 5 ns of ``scan_clk`` input and output delay
   * - Partition ports
     - 588 ps input and output delay in ``func``, half the period on each side of the
       boundary; minimum input delay 30 ps, under the earliest data that the top gives
       (Port windows)

Port windows
~~~~~~~~~~~~

A port budget counts from the mean clock arrival at the block's registers. The
constraints time it from a reference register whose clock lies nearest that mean,
about 680 ps after the clock pin at the slow corner. The top's sign-off sees the
partitions as views and takes the mean over the top's own registers. Timed flat, the
same constraints take it over every register of the block, eight in nine of them the
partitions'. The two reference registers lay 27 ps apart at the slow corner in
release 1.1 and 22 ps apart in run t24, whose layout release 1.2 repeats. Both
readings must meet every budget. The outside launch is therefore
delayed by the late derate on the reference register's clock, and the capturing
register's clock is advanced by the early derate. The timer credits no common clock
path to these two, so each input loses 5% of both latencies. The table derives the
window left for the path from an input pin to its register at the slow corner,
with the clock figures of the transport and AHB-Lite paths in the whole sign-off of
run t7 (the queue-manager inputs take the transport's figures).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Item (ps)
     - ``rdma_``
     - ``qm_``
     - ``ahb_``
   * - Period
     - 1,176
     - 1,176
     - 2,500
   * - Outside budget
     - -765
     - -470
     - -1,250
   * - Setup uncertainty
     - -35
     - -35
     - -35
   * - Late derate on the reference clock, 5% of 671 and 651 ps
     - -34
     - -34
     - -33
   * - Early derate on the capturing clock, 5% of 630 and 637 ps
     - -32
     - -32
     - -32
   * - Setup time of the scan flop
     - -22
     - -22
     - -36
   * - Left for the path from the pin to the register
     - 288
     - 583
     - 1,114

An output loses the same two derates, and the register's clock-to-output takes the
place of the setup time. A port register whose clock comes earlier than the
reference register's loses the difference as well. In run t7 the worst transport
input (``rdma_rsp_tag[7]`` into the response pin register) had its register 41 ps
ahead of the reference, so 248 ps were left against a path of 277 ps, most of it
hold buffers::

    1.4697 v input external delay
    1.7466   data arrival time
    1.7178   data required time
   -0.0288   slack (VIOLATED)

A partition's inputs take their earliest data from the top, and its constraints
state how early that comes, counted like the other budgets from its reference
register's early clock. The top clocks the registers that launch into the partition
pins (the response router's and the dispatch's columns) ahead of the partitions:
at FF, in flat timing of run t33 on the flow's parasitics, response router column 3
comes up to 24.9 ps before the partitions' mean register, each register taken midway
between its early and late arrival. Their clock-to-output (34 ps and more at FF where
the data comes earliest, on sign-off's parasitics) and the top's wires more than
make up for it. ``own-input-floor`` reads the earliest data at each partition input
against the reference clock, flat at FF on both levels' sign-off parasitics:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Earliest data at FF (ps)
     - ``func``
     - ``capture``
     - ``shift``
   * - Data inputs, t42
     - 34.4
     - 34.4
     - 34.4
   * - ``scan_in``, from the top's own scan inputs, t42
     - 44.9
     - 43.3
     - 43.3
   * - Budget (minimum input delay)
     - 30
     - 30
     - 30

The budget of 30 ps leaves the top 4.4 ps or more on t42, whose ECO pads the
``scan_in`` pins to 35 ps of hold because on t41 their data came 0.1 ps before it. Run e12 raised it toward the
floors (38 ps, ``scan_in`` 30 ps in ``func``; 37 and 30 ps in ``shift``), and the
partition padded its inputs less: 3,307 hold buffers against 3,411. The placement's
repairs read the budget too, so its placement and tree came out otherwise (latest
register 280.6 ps against 273.6 ps at SS), and the top rebuilt on its views (t35) got
a tree whose run to ``u_engine4`` came 12 ps behind the other seven partition pins:
block skew 57.1 ps against the target of 50 ps, 4,545 hold buffers by name at the
top against 3,899, and hold +3.5 against +8.4 ps in the flow. The budget stays at
30 ps, and ``own-input-floor`` fails where the top's data comes sooner than it.

Every top-level output is driven from a register, and no path runs from an input
port to an output port. ``rdma_req_valid`` and ``rdma_req_data`` pass a two-way
select by the skid's read pointer register. The constant bits ``rdma_req_data[127:103]``
and ``qm_cpl_data[127:99]`` are tied, not registered. ``qm_cpl_ready`` goes into the
load enables of the completion skid, and ``rdma_req_ready`` only into the read
pointer and valid bits of the request skid.

Clock crossings
~~~~~~~~~~~~~~~

In ``func`` the only paths between ``core_clk`` and ``fab_clk`` are the request and
acknowledge levels into their ``sync_cell`` synchronizers, the core's reset state
into the fab domain, and the held address, direction, write data and read data. Each
is bounded to one ``core_clk`` period (1.176 ns) from launch to capture. The held
values are read no sooner than two synchronizer stages after the level that
announces them, and that takes longer than one ``core_clk`` period. The slave drives
``ahb_hrdata`` from a ``fab_clk`` register loaded from the core's held read data. The
asynchronous reset pins reach only the first stage of their ``reset_sync``.

Floorplan
---------

The floorplan scripts set the partition's outline from its synthesized netlist and
the die from the partition's abstract. The derivations below use the figures that
the scripts printed in runs e7 (partition) and t7 (top).

Partition outline
~~~~~~~~~~~~~~~~~

Utilization is the area of standard cells, taps and macros over the partition's core
area, and its target is 52%. The core is sized at that target from the synthesized
cell area, grown by the scan flops and by the buffers that placement repair adds.

.. list-table::
   :header-rows: 1
   :widths: 34 24 42

   * - Item
     - Figure
     - Derivation
   * - Synthesized cells, ``SLOTS`` = 12
     - 4,136.6 um2
     - 23,844 cells (e7)
   * - Scan flops in place of plain flops
     - +621.5 um2
     - Area of each flop's scan version less its own
   * - Growth from scan to placement
     - 6%
     - Repair buffers, as a share of the cell area
   * - Logic area
     - 5,043.6 um2
     - (4,136.6 + 621.5) x 1.06
   * - Macros
     - 7,297.4 um2
     - 33.25 x 46.80 + 4 x 16.72 x 84.00 + 2 x 5.51 x 11.20
   * - Taps
     - 132.1 um2
     - A cap at each row end and a tap every 25 um, counted on a first guess of
       the core
   * - Core area
     - 23,986.7 um2
     - (5,043.6 + 7,297.4 + 132.1) / 0.52
   * - Core
     - 174.258 x 137.700 um
     - Width from an aspect of 0.79, which brings the die near 2:1, rounded up to
       3,227 sites of 0.054 um. Height 0.79 x 174.25 = 137.66 um, rounded up to an
       even count of 510 rows of 0.27 um.
   * - Outline
     - 174.258 x 139.860 um, 24,372 um2
     - Core and a 1.08 um band on the north and south edges for the pins
   * - Measured utilization
     - 51.7% placed, 55% final
     - e7, the final figure with the hold buffers

Each macro carries a placement keep-out of 1.5 um on every side. The keep-outs are
not counted in the utilization. Inside the core they block 953 um2 beyond the
macros, so the standard cells and taps (5,175.7 um2) have 15,745 um2 of free rows
and fill 33% of them.

The beat datapath and the ``rsp_`` and ``req_`` pins lie along the north edge in word
order. The four data SRAMs stand along the south edge as two back-to-back pairs, each
an R0 macro with an MY macro to its east, so that every pin edge faces a logic
channel (about 18, 28 and 28 um wide in e7). The cache beat buffer and the fill path
sit in those channels. The context SRAM stands in the south-east corner by the
``disp_`` and ``cpl_`` pins, its pins facing the second pair's, and the tag SRAMs
stand back to back above the data SRAMs in the decision logic. No macro is turned by
90 degrees. The clock pin is at the middle of the north edge, the ``cfg_``, ``evt_``
and ``rst_n`` pins are on the west edge and the scan pins on the east edge.

Die, channels and strips
~~~~~~~~~~~~~~~~~~~~~~~~

Engines 0 to 3 stand in the north row from west to east and engines 4 to 7 below
them, all in R0, so that column *c* holds engines *c* and *c* + 4. The transport side
of the top lies in a strip north of the partitions and the queue-manager side in a
strip south of them. The top places each partition on a grid of 0.432 x 2.16 um, where
its pins meet the top's tracks (12 M3, 9 M5 and 8 sites in x, 45 M4 tracks and 8 rows
in y).

A channel may be at most 12 um wide. Each partition corner is snapped to the nearest
grid point, which moves a row channel by up to 1.08 um and a column channel by up to
0.432 um. The channel is therefore set to 10.8 um, the largest whole number of grid
steps (5 x 2.16, 25 x 0.432) below 12 - 1.08 = 10.92 um. Its wires need far less. A
column channel carries the side pins of the four partitions that face it (2 x 25 on
the west edges, 2 x 10 on the east edges) and the column's clock branch. These 71
wires meet 693 vertical tracks (300 on M3, 225 on M5, 168 on M7), or 519 after the
router's 25% adjustment. The channel between the rows carries only the drops from M7
to the pins of the two facing edges, so cells stay out of it except at the crossings
with the column channels. The outer columns stand 8 um in from the die edge, for the
side pins of those partitions.

The strips carry the horizontal buses between the pins, the column registers and the
units at the centre. Their heights follow from the wire count at the busiest cut,
next to the centre. Horizontal signal tracks are on M4 (pitch 0.048 um) and M6
(pitch 0.064 um), 36.5 tracks for each um of height, or 27.3 after the router's 25%
adjustment for the supply straps and cell access.

.. list-table::
   :header-rows: 1
   :widths: 14 50 14 22

   * - Strip
     - Wires at the cut
     - Least height
     - Set, and tracks used
   * - North
     - 935. The beat spine 527 (512 data, 4 slot, 2 beat, 1 error, 8 engine
       valids) and the requests of four engines 4 x 102 (64 address, 32 remote key,
       4 slot, valid, taken).
     - 34.2 um
     - 50 um, 68%
   * - South
     - About 576. The dispatch spine 188 (64 key, 64 root, 32 remote key, 16 ID,
       3 tree, 8 valids, 1 event), two column completion buses 2 x 99, 4 context
       credits, 17 ``cfg_``, 28 ``evt_``, and 141 for the root-table write and the
       register read.
     - 21.1 um
     - 40 um, 53%

The rest of the height holds the strips' logic, the supply straps and the band of
40 rows (10.8 um) along each partition edge that holds the drivers of the column
broadcasts. A taller strip would move the die away from 2:1.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Item
     - Figure
     - Derivation
   * - Width
     - 745.632 um
     - 8 + 4 x 174.258 + 3 x 10.8 + 8, snapped up to the grid
   * - Height
     - 382.320 um
     - 40 + 2 x 139.860 + 10.8 + 50, snapped up to the grid
   * - Aspect ratio
     - 1.95:1, long side east-west
     - 745.632 / 382.320
   * - Channels after snapping
     - 10.638, 10.638 and 11.070 um between columns, 11.340 um between rows
     - t7
   * - Strips after snapping
     - North 50.220 um, south 41.040 um
     - t7

The north strip carries the transport pins in the middle of the north edge, the
response pin register beside them, the beat spine running east and west to the four
column registers, and the read arbiter at the centre. The south strip mirrors it for
the queue manager, with ``lookup_dispatch`` and the completion merge at the centre,
``register_file`` to the west and ``ahb_slave`` in the south-west corner.

A column register drives its north engine directly and its south engine over the
north one on M7. Dispatch and completion wires reach the north row over the south
row in the same way. Buffers cannot sit over a partition, so these crossings are
single unbuffered M7 runs of about 150 um. Over a north engine run the 622 wires of
the south engine's north edge (520 ``rsp_``, 101 ``req_``, ``req_taken``), 23% of
the 2,722 M7 tracks across the partition before the top's supply straps. Over a south
engine run the 281 wires of the north engine's south edge.

Pins
~~~~

Signal pins are on M4 on the east and west edges at both levels. On the north and
south edges they are on M5 at the top and on M3 and M5 in the partition. A pitch of
four tracks (0.192 um) is assumed in the figures below. A partition has its
transport pins on the north edge, dispatch and completion on the south edge,
``cfg_``, ``evt_`` and ``rst_n`` on the west edge, and ``scan_`` and ``test_mode``
on the east edge. The side pins are reached from the south strip, which holds
``register_file`` and the reset distribution, along the vertical channels.

.. list-table::
   :header-rows: 1
   :widths: 18 42 12 28

   * - Edge
     - Pins
     - Count
     - Span (calculation)
   * - Top north
     - ``rdma_`` and ``core_clk``, in the middle
     - 665
     - 128 um of 746
   * - Top south
     - ``qm_``, in the middle
     - 261
     - 50 um
   * - Top west
     - ``ahb_``, ``fab_clk``, ``fab_rst_n``, at the south end
     - 115
     - 22 um
   * - Top east
     - ``core_rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``, at the
       south end, and ``scan_clk`` at the north end
     - 72
     - 14 um
   * - Partition north
     - ``rsp_``, ``req_``, ``req_taken``, ``clk`` at the middle
     - 623
     - 120 um of 174
   * - Partition south
     - ``disp_``, ``disp_credit``, ``cpl_``
     - 281
     - 54 um
   * - Partition west
     - ``cfg_``, ``evt_``, ``rst_n``
     - 25
     - 5 um
   * - Partition east
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 10
     - 2 um

Routing layers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Level
     - Layers
   * - ``btree_engine``
     - Signals and clocks on M1 to M6. Supply pins brought out as M6 straps.
   * - ``btree_top``
     - Signals and clocks on M1 to M7. M8 and M9 carry supply only. The top grid
       drops from M9 and M8 through M7 straps onto the partitions' M6 straps.

Clock tree
----------

``core_clk`` enters at the middle of the north edge, beside the response pin
register and the read arbiter. Its trunk runs east and west along the north edge to
each column's branch buffer, which stands level with it, so that the trunk is one
straight run. The branch drops down the vertical channel on the side of the column
towards the die centre. It serves the column's north-strip registers and the north
engine's clock pin from the strip, the south engine's clock pin from the row channel,
and ends at the column's south-strip registers. The north engine's pin buffer has a
delay stage in front of it, because the south pin's run down the channel is longer,
and the stage takes the size that best meets the south pins in the tree stage. Each path between a column
register and its two engines therefore shares most of its clock path. The top's tree
is balanced to each partition's clock latency as stated by its timing view.

Each clock gate of the top stands at the mean place of its registers. Its clock comes
from its column's gate feeder through a run of placed buffers at most 120 um apart,
the last beside the gate, followed by the gate's own delay stages. The top's register
groups are aimed at the partitions' mean clock pin plus the latency of their timing
view, which is the partitions' mean register, and each group is rounded to its
nearest delay stage. The timer reads the top's arrivals under the late derate, so the
view's latency is taken under the same derate (1.05). This brings the top's registers
to the partitions' mean register, from which flat timing counts the port budgets.

Clock buffers and inverters are LVT at both levels, and flops and clock gates stay RVT.
In RVT each stage took 45 to 65 ps at the slow corner, the partition's tree 338 ps and
the top's run from its pin to the partitions' pins about 340 ps, and the 5% derates act
on that whole latency. In LVT the two come to 274 ps and 276 ps.

Inside the partition the tree builder may copy a clock gate and place each copy beside
the registers that it feeds, so that the gates stand deep in one balanced tree and a
path between two gate groups shares most of its clock path. Each memory has a clock
buffer of its own beside its pin, sized so that the memory is clocked at the flops'
mean arrival.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Target, routed design at the slow corner, ``func``
     - Limit
   * - Skew across every ``core_clk`` register of the block, partitions included
     - 50 ps at most
   * - Insertion delay from the ``core_clk`` pin to every such register
     - 500 ps at most

The latency splits between the levels as follows, at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Part
     - Figure
     - Source
   * - Partition tree, clock pin to its flops
     - 273.6 ps
     - e10, latest flop, skew 37.9 ps
   * - Partition latency stated by its timing view
     - 214.4 to 263.0 ps
     - e10 views, at the pins' 46.0 ps slew
   * - Top, ``core_clk`` pin to the partition clock pins
     - 266.2 to 275.9 ps
     - t41, balance stage, routed
   * - Top registers, aimed at the partition pin plus the view's latency
     - 519.6 ps
     - t41, balance stage
   * - Block, every ``core_clk`` register
     - 500.6 to 550.5 ps
     - t41, skew 49.9 ps

With 274 ps inside a partition, the 500 ps insertion target leaves the top about
226 ps from its pin to the partition pins, against the 276 ps that the route from the
middle of the north edge to the far partitions takes in LVT. The skew target is met,
by 0.1 ps in t41, and the insertion target stays open.

The 5% derates act on the whole latency. A path loses the late derate on its
launching clock and the early derate on its capturing clock, except on the part of
the two clock paths that they share, which the timer credits back. A path whose two
clocks share nothing past the pin, such as a port path timed from its reference
register, loses 0.05 x 530 + 0.05 x 550 = 54 ps of the 1,176 ps period. A path from a
column register to its engines shares the column's branch and loses only on the part
after the split, which is why each column has one branch for its strip registers and
both engines.

``fab_clk`` enters on the west edge and serves only the AHB-Lite slave and its
synchronizers in the south-west corner. ``scan_clk`` enters at the north end of the
east edge, level with the middle of the north strip, and runs west along the strip
to the ``core_clk`` mux, three stages from the pin, and on down the middle channel
and west along the south strip to the ``fab_clk`` mux, four more. The muxes stand
next to the entries of ``core_clk`` and ``fab_clk``. The short run to the
``core_clk`` mux keeps the test modes' latency near the functional one, since every
port path loses a tenth of it to the derates. In the test modes both trees run from
``scan_clk``, and the ``fab_clk`` tree's delay stages are set so that its registers
meet the ``core_clk`` registers there. Where the ``fab_clk`` tree is late even without
stages of its own, delay stages on the ``scan_clk`` run to the ``core_clk`` mux hold
the core tree back in the test modes alone.

Scan and clock gating
---------------------

The design is fully scanned at both levels. Scan flops replace plain flops after the
floorplan, and the chains are stitched by location after the first global placement.
No chain ends on the first stage of a synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Chains
     - Registers
   * - 0 and 1
     - The top's own registers
   * - 2 + 4\ *e* + *c*, for *c* = 0 to 3
     - Chain *c* of engine *e* (``scan_in[c]`` and ``scan_out[c]`` of ``u_engine``\ *e*)

Clock gates are the kit's ICGs behind ``clock_gate``, with the scan enable on
``scan_en``, so that all gates pass the clock in ``shift``. In the engine each
slot register has its own gate. The partition's tree builder may copy a gate and
size it among the RVT gates of the cell list (213 gates from 77 in e10), and each
copy takes the enable and scan enable of its original. At the top the four response column registers are
gated by the beat valid of their column, the dispatch column registers by a lookup or
event for their column, the completion column registers by their load, and each
tree-root entry by its commit.

Cell list and margins
---------------------

A build-time script derives the cell list from the installed Liberty and LEF files
by removal only, so that the kit's decks still apply. Synthesis, each repair step
and the clock tree builder use it.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Removed
     - Rule
   * - Sub-unit drives
     - Cells with ``xp`` in their drive name
   * - Latches
     - Latches other than the integrated clock gates
   * - Wide complex gates
     - Gates with more than six inputs
   * - Flops with asynchronous set or reset
     - All such flops
   * - Exempt
     - Fill and tap cells

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Margin
     - Limit
   * - Removed cells, from the synthesized netlist through the routed database, at
       each level
     - 0 instances
   * - SLVT share of the standard-cell instances of each level, fill and taps
       excluded
     - 28% at most

Base Vt is RVT, used for flops and clock gates. Clock buffers and inverters are LVT.
LVT and SLVT are used for timing.

Power and IR drop
-----------------

The static IR drop is at most 3% of the supply on each rail. The two levels' drops
add, because the partition's cells draw through the top's grid and then their own,
so the limit is shared between them. At the typical corner, where the workload's
power is taken, 1% of 0.7 V is 7 mV.

.. list-table::
   :header-rows: 1
   :widths: 18 34 16 32

   * - Level
     - Path
     - Share
     - Measured
   * - ``btree_top``
     - M9 supply sources to the partitions' M6 straps
     - 2%, 14 mV
     - VDD 1.27%, VSS 1.42% (t41)
   * - ``btree_engine``
     - M6 pins to the cells
     - 1%, 7 mV
     - VDD 0.80%, VSS 0.53% (e10)
   * - Sum
     -
     - 3%
     - VDD 2.06%, VSS 1.95%

The top takes the larger share because its grid carries the whole block's current,
357 mW at the typical corner in the whole sign-off of run t7 (510 mA at 0.7 V), from
the bumps across the strips and over the partitions. A partition's grid carries only
its own 42.3 mW (60 mA, e7) over at most 174 um, on straps 2.7 um apart.

The SRAM powers below are estimates.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Macro
     - Power each (estimate)
     - Per engine
     - In the block (calculation)
   * - 256x128
     - 4.0 mW
     - 16.0 mW
     - 128.0 mW
   * - 64x256
     - 3.0 mW
     - 3.0 mW
     - 24.0 mW
   * - 64x21
     - 0.8 mW
     - 1.6 mW
     - 12.8 mW
   * - Total
     -
     - 20.6 mW
     - 164.8 mW

Cell power is taken from the power analysis of the sustained workload. The bump
pitch assumed for the top's share is stated in :doc:`integration`.
