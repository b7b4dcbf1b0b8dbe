Interface
=========

``btree_top`` takes lookups from the queue manager on its south edge, reads tree
nodes from the RDMA transport on its north edge, and is programmed over AHB-Lite on
its west edge. Test pins and the core reset are on the east edge. Each of the eight
``btree_engine`` partitions connects only to the top logic.

Top-level ports
---------------

Every port but the clocks, the asynchronous resets and ``test_mode`` is sampled or
launched on the rising edge of its clock.

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 8 12 44

   * - Name
     - Dir
     - Width
     - Edge
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - north
     -
     - Core clock, 850 MHz, at the middle of the edge
   * - ``rdma_req_valid``
     - out
     - 1
     - north
     - ``core_clk``
     - A read request is offered
   * - ``rdma_req_ready``
     - in
     - 1
     - north
     - ``core_clk``
     - The transport takes the request
   * - ``rdma_req_data``
     - out
     - 128
     - north
     - ``core_clk``
     - Read request, see `Read request`_
   * - ``rdma_rsp_valid``
     - in
     - 1
     - north
     - ``core_clk``
     - A response beat is present
   * - ``rdma_rsp_tag``
     - in
     - 16
     - north
     - ``core_clk``
     - Tag of the read that the beat belongs to
   * - ``rdma_rsp_beat``
     - in
     - 2
     - north
     - ``core_clk``
     - Beat number, 0 to 3
   * - ``rdma_rsp_error``
     - in
     - 1
     - north
     - ``core_clk``
     - The read failed. Allowed on any beat.
   * - ``rdma_rsp_data``
     - in
     - 512
     - north
     - ``core_clk``
     - Eight node words, see the node format in :doc:`specification`
   * - ``rdma_rsp_credit``
     - out
     - 1
     - north
     - ``core_clk``
     - One response credit in each cycle in which it is 1
   * - ``rdma_up``
     - out
     - 1
     - north
     - ``core_clk``
     - The block takes responses and issues reads
   * - ``qm_req_valid``
     - in
     - 1
     - south
     - ``core_clk``
     - A lookup is offered
   * - ``qm_req_ready``
     - out
     - 1
     - south
     - ``core_clk``
     - The block takes the lookup. Driven from a register.
   * - ``qm_req_data``
     - in
     - 128
     - south
     - ``core_clk``
     - Lookup, see `Lookup`_
   * - ``qm_cpl_valid``
     - out
     - 1
     - south
     - ``core_clk``
     - A completion is offered
   * - ``qm_cpl_ready``
     - in
     - 1
     - south
     - ``core_clk``
     - The queue manager takes the completion
   * - ``qm_cpl_data``
     - out
     - 128
     - south
     - ``core_clk``
     - Completion, see `Completion`_
   * - ``qm_up``
     - out
     - 1
     - south
     - ``core_clk``
     - The block takes lookups and will complete them
   * - ``fab_clk``
     - in
     - 1
     - west
     -
     - AHB-Lite clock, 400 MHz
   * - ``fab_rst_n``
     - in
     - 1
     - west
     - async
     - Reset of the fab domain, active low
   * - ``ahb_hsel``
     - in
     - 1
     - west
     - ``fab_clk``
     - Slave select
   * - ``ahb_haddr``
     - in
     - 32
     - west
     - ``fab_clk``
     - Address. Bits 11:0 select the register, bits 31:12 are ignored.
   * - ``ahb_htrans``
     - in
     - 2
     - west
     - ``fab_clk``
     - Transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - west
     - ``fab_clk``
     - Write when 1
   * - ``ahb_hsize``
     - in
     - 3
     - west
     - ``fab_clk``
     - Transfer size. Only 2 (32 bits) is accepted.
   * - ``ahb_hburst``
     - in
     - 3
     - west
     - ``fab_clk``
     - Ignored. Bursts are taken as single transfers.
   * - ``ahb_hprot``
     - in
     - 4
     - west
     - ``fab_clk``
     - Ignored
   * - ``ahb_hwdata``
     - in
     - 32
     - west
     - ``fab_clk``
     - Write data
   * - ``ahb_hready``
     - in
     - 1
     - west
     - ``fab_clk``
     - The previous transfer on the bus has ended
   * - ``ahb_hreadyout``
     - out
     - 1
     - west
     - ``fab_clk``
     - 0 inserts a wait state
   * - ``ahb_hresp``
     - out
     - 1
     - west
     - ``fab_clk``
     - 1 for ERROR
   * - ``ahb_hrdata``
     - out
     - 32
     - west
     - ``fab_clk``
     - Read data
   * - ``core_rst_n``
     - in
     - 1
     - east
     - async
     - Reset of the core domain, active low
   * - ``scan_clk``
     - in
     - 1
     - east
     -
     - Test clock, 100 MHz
   * - ``scan_en``
     - in
     - 1
     - east
     - ``scan_clk``
     - Shift enable
   * - ``test_mode``
     - in
     - 1
     - east
     - static
     - Selects ``scan_clk`` for both clock trees
   * - ``scan_in``
     - in
     - 34
     - east
     - ``scan_clk``
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 34
     - east
     - ``scan_clk``
     - Scan chain outputs. Tied to 0 in the RTL, driven by the chains stitched in
       the layout.

Partition ports
---------------

Every functional input and output of ``btree_engine``, ``rst_n`` included, is
registered at the pin, except ``cpl_record[87]`` and ``cpl_record[83]``, which are tied
to 0. The scan ports and ``test_mode`` are not registered. All ports are on ``clk``,
which carries ``core_clk`` in ``func`` and ``scan_clk`` in the test modes. ``SLOTS``
is 12, so slots 0 to 11 exist.

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 8 8 48

   * - Name
     - Dir
     - Width
     - Edge
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     - north
     -
     - Clock, at the middle of the edge
   * - ``rst_n``
     - in
     - 1
     - west
     - ``clk``
     - Synchronous reset, active low, from the top's distribution register. Low for
       at least 15 ``core_clk`` cycles when ``core_rst_n`` is held low for its minimum
       of 16. From the second edge after ``rst_n`` falls until it rises,
       ``req_valid``, ``cpl_valid``, ``disp_credit`` and the ``evt_`` outputs are 0.
   * - ``rsp_valid``
     - in
     - 1
     - north
     - ``clk``
     - A response beat for this engine
   * - ``rsp_slot``
     - in
     - 4
     - north
     - ``clk``
     - Tag bits 3:0, the slot
   * - ``rsp_beat``
     - in
     - 2
     - north
     - ``clk``
     - Beat number
   * - ``rsp_error``
     - in
     - 1
     - north
     - ``clk``
     - The beat carries a read error
   * - ``rsp_data``
     - in
     - 512
     - north
     - ``clk``
     - Beat data
   * - ``req_valid``
     - out
     - 1
     - north
     - ``clk``
     - A read request is held
   * - ``req_taken``
     - in
     - 1
     - north
     - ``clk``
     - One-cycle pulse, the top has taken the request
   * - ``req_address``
     - out
     - 64
     - north
     - ``clk``
     - Node address
   * - ``req_rkey``
     - out
     - 32
     - north
     - ``clk``
     - Remote key
   * - ``req_slot``
     - out
     - 4
     - north
     - ``clk``
     - Slot, becomes tag bits 3:0
   * - ``disp_valid``
     - in
     - 1
     - south
     - ``clk``
     - A lookup for this engine in each cycle in which it is 1
   * - ``disp_key``
     - in
     - 64
     - south
     - ``clk``
     - Search key
   * - ``disp_root``
     - in
     - 64
     - south
     - ``clk``
     - Root node address of the lookup's tree
   * - ``disp_rkey``
     - in
     - 32
     - south
     - ``clk``
     - Remote key of the tree
   * - ``disp_id``
     - in
     - 16
     - south
     - ``clk``
     - Request ID
   * - ``disp_tree``
     - in
     - 3
     - south
     - ``clk``
     - Tree index of a lookup, not read with an event
   * - ``disp_root_write``
     - in
     - 1
     - south
     - ``clk``
     - One-cycle root-write event, for a root commit or a cache invalidate
   * - ``disp_invalidate``
     - in
     - 1
     - south
     - ``clk``
     - One-cycle invalidate event, held low by the top
   * - ``disp_credit``
     - out
     - 1
     - south
     - ``clk``
     - One-cycle pulse, a context has been freed
   * - ``cpl_valid``
     - out
     - 1
     - south
     - ``clk``
     - A completion is held
   * - ``cpl_taken``
     - in
     - 1
     - south
     - ``clk``
     - One-cycle pulse, the top has taken the completion
   * - ``cpl_record``
     - out
     - 96
     - south
     - ``clk``
     - Bits 95:0 of the completion format
   * - ``cfg_cache_enable``
     - in
     - 1
     - west
     - ``clk``
     - ``CONTROL.CACHE_ENABLE``
   * - ``cfg_retry_limit``
     - in
     - 8
     - west
     - ``clk``
     - ``LIMITS.RETRY_LIMIT``
   * - ``cfg_step_limit``
     - in
     - 8
     - west
     - ``clk``
     - ``LIMITS.STEP_LIMIT``
   * - ``evt_read``
     - out
     - 1
     - west
     - ``clk``
     - Pulse, a read request was taken
   * - ``evt_hit``
     - out
     - 1
     - west
     - ``clk``
     - Pulse, a tag hit
   * - ``evt_retry``
     - out
     - 1
     - west
     - ``clk``
     - Pulse, a re-read was decided
   * - ``evt_sibling``
     - out
     - 1
     - west
     - ``clk``
     - Pulse, a sibling step was taken
   * - ``evt_restart``
     - out
     - 1
     - west
     - ``clk``
     - Pulse, a restart was taken
   * - ``evt_drop``
     - out
     - 1
     - west
     - ``clk``
     - Pulse, a beat was dropped
   * - ``evt_fill``
     - out
     - 1
     - west
     - ``clk``
     - Pulse, a cache line was set valid
   * - ``scan_en``
     - in
     - 1
     - east
     - ``clk``
     - Shift enable, also the scan enable of the clock gates
   * - ``test_mode``
     - in
     - 1
     - east
     - static
     - Static test mode. It has no load inside the partition.
   * - ``scan_in``
     - in
     - 4
     - east
     - ``clk``
     - Scan chain inputs, connected in the layout
   * - ``scan_out``
     - out
     - 4
     - east
     - ``clk``
     - Scan chain outputs. Tied to 0 in the RTL, driven by the chains that
       are stitched in the layout.

Formats
-------

Lookup
~~~~~~

.. list-table:: ``qm_req_data``
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 63:0
     - Search key
   * - 79:64
     - Request ID
   * - 82:80
     - Tree index
   * - 127:83
     - Reserved, ignored

Completion
~~~~~~~~~~

``cpl_record[95:0]`` of an engine is bits 95:0 of this format. The top adds the
engine number.

.. list-table:: ``qm_cpl_data``
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 63:0
     - Value. The leaf value for ``FOUND``, 0 for all other statuses.
   * - 79:64
     - Request ID of the lookup
   * - 83:80
     - Status
   * - 86:84
     - Tree index of the lookup
   * - 87
     - 0
   * - 95:88
     - Node count, saturating at 255
   * - 98:96
     - Engine number, 0 for ``NO_TREE``
   * - 127:99
     - 0

.. list-table:: Completion status
   :header-rows: 1
   :widths: 10 20 70

   * - Code
     - Name
     - Meaning
   * - 0
     - ``FOUND``
     - The leaf holds the key, and the value is valid
   * - 1
     - ``NOT_FOUND``
     - A leaf was reached and the key is absent
   * - 2
     - ``NO_TREE``
     - The tree's root entry is not valid. Completed by the dispatcher with no read,
       node count 0.
   * - 3
     - ``READ_ERROR``
     - A read returned ``rdma_rsp_error`` on at least one of its four beats
   * - 4
     - ``RETRY_LIMIT``
     - The version check failed with the retry counter at the retry limit
   * - 5
     - ``STEP_LIMIT``
     - The step limit was reached, after the one bypass restart where it applies

Read request
~~~~~~~~~~~~

.. list-table:: ``rdma_req_data``
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 63:0
     - Remote node address
   * - 95:64
     - Remote key
   * - 111:96
     - Tag
   * - 127:112
     - Length in bytes, always 256

.. list-table:: Tag
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 3:0
     - Slot, 0 to 11 (``SLOTS`` - 1)
   * - 6:4
     - Engine
   * - 15:7
     - 0

``rdma_req_data[127:103]`` and ``qm_cpl_data[127:99]`` are constants, tied at the top
rather than registered. The transport returns the request's tag on ``rdma_rsp_tag``
with each beat. A tag is never outstanding twice at the pins. A slot issues its next
read only after beat 3 of its previous read has been processed, failed reads
included.

Handshakes
----------

Valid and ready
~~~~~~~~~~~~~~~

``rdma_req``, ``qm_req`` and ``qm_cpl`` are valid/ready interfaces. A transfer takes
place at a rising edge at which valid and ready are both 1. Once valid is 1, it stays
1 with stable data until the transfer. The only exception is a core reset, which
withdraws an offered read request or completion without a transfer. ``qm_cpl`` is
driven from a two-entry skid whose first entry is the pin register. ``rdma_req`` is
driven from a two-entry skid whose entries are written and read alternately, and its
pins show the entry under the read pointer (see ``read_arbiter`` in
:doc:`specification`). ``qm_req_ready`` comes from a register of the two-entry input
skid.

Lookups complete in any order, including ``NO_TREE`` completions, which can overtake
earlier lookups. The request ID identifies them, and the block does not check it.
Which engine takes a lookup is chosen in round robin among the engines that hold
context credits, starting at engine 0 after a core reset. ``NO_TREE`` lookups and
events do not move it. The engine field of the completion shows the choice.

Response beats
~~~~~~~~~~~~~~

The transport sends at most one beat a cycle and has no ready. It may send a beat
only while it holds a credit, and each beat spends one. The beats of one read arrive
in order 0 to 3, and beats of different reads interleave freely. A failed read still
returns all four beats, and ``rdma_rsp_error`` may be 1 on any of them.

A beat is dropped and counted in ``DROPPED_BEATS`` when its tag bits 15:7 are not 0,
its slot is 12 or more, or its slot expects no beat (no read outstanding, or a beat
number other than the next expected). The top drops only beats whose tag bits 15:7
are not 0, and the engine named by bits 6:4 drops the others. The credit for a
dropped beat is still returned. A beat dropped for its order does not advance its
read, so a transport that breaks the order leaves that lookup without a completion.

Credits
~~~~~~~

``rdma_rsp_credit`` carries one credit in each cycle in which it is 1. The credit
for a beat taken at an edge is on the pin in the cycle after that edge, whether the
beat was used or dropped. After a core reset the block raises ``rdma_up`` and then
grants ``RSP_CREDITS`` = 8 credits, one a cycle, starting in the second cycle in
which ``rdma_up`` is 1. In a cycle that returns a beat's credit, an owed grant waits
for the next cycle that does not. The transport holds at most 8 credits.

While ``rdma_up`` is 0 the transport holds no credits, sends no beats and drops its
outstanding reads for this block. Beats that arrive while ``rdma_up`` is 0 are
ignored, and no credit is returned for them.

Partition boundary
~~~~~~~~~~~~~~~~~~

``req_valid`` holds with stable fields until the engine has registered
``req_taken``, and may change at the next edge. ``cpl_valid`` and ``cpl_record``
behave the same with ``cpl_taken``. After taking a request or a completion, the top
ignores that engine's ``req_valid`` or ``cpl_valid`` for the next two cycles.
``disp_valid`` carries one lookup in each cycle in which it is 1, and
``disp_root_write`` and ``disp_invalidate`` one event. No two of the three are 1 in
one cycle, and the events reach all eight engines at the same edge.
``disp_credit`` pulses once for each context freed. After a reset the dispatcher
holds 64 context credits for each engine, and ``disp_credit`` pulses only for
contexts freed after that. ``cfg_`` are levels. ``evt_`` are one-cycle pulses, at
most one of each kind a cycle from each engine.

Registers
---------

The registers sit in the core domain behind the AHB-Lite slave. They are 32 bits
wide and word aligned, and ``ahb_haddr[11:0]`` gives the offset. Reset values are
those after a core reset. Write-only registers read 0, and ``STATUS`` reads 0x3
whenever the slave serves an access, because the slave refuses every access while
the core is in reset.

.. list-table::
   :header-rows: 1
   :widths: 14 17 17 7 7 10 28

   * - Offset
     - Register
     - Field
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ``ID``
     -
     - 31:0
     - RO
     - 0x42545245
     - Block identifier
   * - 0x004
     - ``CONTROL``
     - ``CACHE_ENABLE``
     - 0
     - RW
     - 1
     - Node caches in use
   * - 0x008
     - ``LIMITS``
     - ``RETRY_LIMIT``
     - 7:0
     - RW
     - 8
     - Re-reads of one node before ``RETRY_LIMIT``
   * -
     -
     - ``STEP_LIMIT``
     - 15:8
     - RW
     - 32
     - Steps of one lookup before ``STEP_LIMIT``
   * - 0x00C
     - ``COMMAND``
     - ``CACHE_INVALIDATE``
     - 0
     - WO
     -
     - Writing 1 sends a cache invalidate, which reaches the engines as a
       root-write event
   * -
     -
     - ``COUNTER_CLEAR``
     - 1
     - WO
     -
     - Writing 1 sets every counter to 0
   * - 0x010
     - ``STATUS``
     - ``rdma_up``
     - 0
     - RO
     -
     - Level of the port
   * -
     -
     - ``qm_up``
     - 1
     - RO
     -
     - Level of the port
   * - 0x020
     - ``ROOT_ADDR_LO``
     -
     - 31:0
     - RW
     - 0
     - Staging, root address bits 31:0
   * - 0x024
     - ``ROOT_ADDR_HI``
     -
     - 31:0
     - RW
     - 0
     - Staging, root address bits 63:32
   * - 0x028
     - ``ROOT_RKEY``
     -
     - 31:0
     - RW
     - 0
     - Staging, remote key of the root
   * - 0x02C
     - ``ROOT_COMMIT``
     - ``TREE``
     - 2:0
     - WO
     -
     - Entry to write
   * -
     -
     - ``VALID``
     - 8
     - WO
     -
     - Valid bit for the entry. The write copies the staging address and key and this
       bit into entry ``TREE`` and sends a root-write event.
   * - 0x040
     - ``LOOKUPS``
     -
     - 31:0
     - RO
     - 0
     - Lookups taken at ``qm_req``
   * - 0x044
     - ``COMPLETIONS``
     -
     - 31:0
     - RO
     - 0
     - Completions delivered at ``qm_cpl``
   * - 0x048
     - ``READS``
     -
     - 31:0
     - RO
     - 0
     - Read requests taken by the arbiter (``evt_read``)
   * - 0x04C
     - ``CACHE_HITS``
     -
     - 31:0
     - RO
     - 0
     - Tag hits (``evt_hit``)
   * - 0x050
     - ``RETRIES``
     -
     - 31:0
     - RO
     - 0
     - Re-reads decided (``evt_retry``)
   * - 0x054
     - ``SIBLING_STEPS``
     -
     - 31:0
     - RO
     - 0
     - Sibling steps taken (``evt_sibling``)
   * - 0x058
     - ``RESTARTS``
     -
     - 31:0
     - RO
     - 0
     - Restarts of either kind (``evt_restart``)
   * - 0x05C
     - ``DROPPED_BEATS``
     -
     - 31:0
     - RO
     - 0
     - Beats dropped in the engines (``evt_drop``) and at the top
   * - 0x060
     - ``FILLS``
     -
     - 31:0
     - RO
     - 0
     - Cache lines set valid (``evt_fill``)
   * - 0x064
     - ``ERRORS``
     -
     - 31:0
     - RO
     - 0
     - Completions delivered with status 3, 4 or 5
   * - 0x100 + 16\ *t*
     - ``ROOT[t]``
     - address
     - 31:0
     - RO
     - 0
     - Entry *t* (0 to 7) of the tree-root table, address bits 31:0
   * - 0x104 + 16\ *t*
     -
     - address
     - 31:0
     - RO
     - 0
     - Address bits 63:32
   * - 0x108 + 16\ *t*
     -
     - remote key
     - 31:0
     - RO
     - 0
     - Remote key
   * - 0x10C + 16\ *t*
     -
     - valid
     - 0
     - RO
     - 0
     - Valid bit

Unlisted bits read 0 and ignore writes. The counters are 32 bits wide and wrap. A
counter adds all events of a cycle, up to one from each engine. Counters lag their
events by three cycles, and each is exact once the block has been idle for
16 ``core_clk`` cycles. ``COUNTER_CLEAR`` zeroes the counters one cycle after the core
performs the write.

The address and key words of ``ROOT[t]`` read 0 until the entry's first commit after
a core reset, whatever the entry holds. The valid word shows the entry's valid bit.

``CONTROL`` and ``LIMITS`` reach all eight engines as ``cfg_`` levels at the same
edge, two ``core_clk`` edges after the core performs the write. The root table lives
in ``lookup_dispatch``. ``ROOT_COMMIT`` writes the entry and sends the event in one
dispatch cycle, which it takes ahead of a waiting lookup. The entry is written at the
edge at which the event enters the column registers, so that each lookup is
dispatched either before the event with the old entry or after it with the new one.

AHB-Lite access
~~~~~~~~~~~~~~~

An access starts at an address phase with ``ahb_hsel`` = 1, ``ahb_hready`` = 1 and
``ahb_htrans`` NONSEQ or SEQ. IDLE and BUSY get a zero-wait OKAY.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Access
     - Response
   * - 32 bits (``ahb_hsize`` = 2) at an aligned listed offset
     - OKAY after wait states. The access takes effect once.
   * - 32 bits at an unlisted offset
     - OKAY, reads 0, no effect
   * - Write to a read-only register
     - OKAY, no effect
   * - Read of a write-only register
     - OKAY, reads 0
   * - Any other size, or ``ahb_haddr[1:0]`` not 0
     - ERROR, no effect
   * - Any access while the slave sees the core in reset
     - ERROR, no effect
   * - Any access while the fab domain is in reset
     - Ignored, see `Resets`_

ERROR is the two-cycle response of the AMBA 3 AHB-Lite Protocol Specification (Slave
Response Signaling chapter). ``ahb_hrdata`` is defined only in the last cycle of an
OKAY read.

The slave captures the address, direction and write data into holding registers
and raises a request level, which ``register_file`` synchronizes in two stages. The
core performs the access once, holds the read data and raises an acknowledge level,
which the slave synchronizes in two stages. The slave then ends the data phase with
the held read data and drops its request, and starts no new crossing until it has
seen the acknowledge low again. The holding registers load during the address and
data phases of an access, before its request rises, and keep their values until the
next access. A read returns the register's value at the core cycle in which the core
performs it.

While the core is out of reset, an access ends within 16 ``fab_clk`` cycles of its
address phase (calculation: up to 5 cycles waiting for the previous crossing's
acknowledge to fall, and up to 8 for the crossing, made of the request register, a
core synchronizer of up to 3 ``core_clk`` cycles, 2 core cycles to perform and
acknowledge, a fab synchronizer of up to 3 cycles and the data phase, plus 3 cycles
of margin).

A write to ``CONTROL``, ``LIMITS``, ``ROOT_COMMIT`` or ``COMMAND`` is seen by all
lookups taken at ``qm_req`` after the write's data phase has ended.

Resets
------

``core_rst_n`` and ``fab_rst_n`` are asynchronous and active low. Each passes a
two-stage synchronizer and an output register in ``reset_sync``, then a distribution
register for each top unit and for each partition's ``rst_n``. A partition registers
``rst_n`` once more at its pin. Every reset is synchronous. Registers that are always
written before they are read, such as the root-table entries, the column registers and
the skid entries, have no reset. The fab domain learns the core's reset state from a
register of ``register_file``, which is 0 while the core is in reset, through a
two-stage ``sync_cell``. The slave checks it in the data phase of each access and
while it waits for the acknowledge.

A change of a reset pin takes effect at a known edge of its clock, counted from
the change. One edge later is also possible when the change falls close to an edge.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Effect
     - Edge after the pin changes
   * - Top units in the core domain enter or leave reset
     - 5th ``core_clk`` edge (or 6th)
   * - Partitions enter or leave reset
     - 6th ``core_clk`` edge (or 7th)
   * - ``qm_up`` and ``rdma_up`` fall
     - 5th ``core_clk`` edge after ``core_rst_n`` falls (or 6th)
   * - ``qm_up`` and ``rdma_up`` rise
     - 5th ``core_clk`` edge after ``core_rst_n`` rises (or 6th)
   * - ``qm_req_ready`` may first be 1
     - The second cycle in which ``qm_up`` is 1
   * - First credit grant
     - The second cycle in which ``rdma_up`` is 1
   * - AHB slave enters or leaves reset
     - 5th ``fab_clk`` edge (or 6th)
   * - First AHB address phase served after ``fab_rst_n`` rises
     - 6th ``fab_clk`` edge. One at the 4th edge or earlier is ignored, and one at
       the 5th is either.

Minimum lengths
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Reset
     - Minimum
     - Reason
   * - ``core_rst_n`` low
     - 16 ``core_clk`` cycles (18.8 ns)
     - The slave must see the core in reset, drop its request, and the core must see
       the request low before it leaves reset, so that no crossing takes effect after
       the reset. That takes up to 20.6 ns from the fall (calculation: 7.1 ns to the
       core's ready register, 10.0 ns for the fab synchronizer and the slave's
       register, 3.5 ns for the core synchronizer). The core leaves reset no sooner
       than 4.7 ns after the rise (calculation: 4 x 1.176 ns), so the pin must stay
       low for 15.9 ns (13.5 cycles). The pulse also spans 7 ``fab_clk`` cycles,
       which the slave's synchronizer catches.
   * - ``fab_rst_n`` low
     - 4 ``fab_clk`` cycles (10 ns)
     - Two cycles pass the synchronizer. The others hold the slave in reset for at
       least two edges whatever the phase. No handshake needs it longer, because the
       core side clears its acknowledge when it sees the request fall.

Either reset may be asserted alone at any time, or both together in any overlap and
order. Each must meet its minimum.

What each reset clears
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - State
     - Core reset
     - Fab reset
   * - Lookups, reads and completions in flight
     - Dropped, with no completion
     - Unchanged
   * - ``qm_up``, ``rdma_up``
     - 0, then 1 as above
     - Unchanged
   * - Response credits and context credits
     - Cleared, then granted again
     - Unchanged
   * - Tree-root table
     - All entries not valid, and read as 0 until their first commit
     - Unchanged
   * - Node cache
     - All lines not valid. SRAM contents are kept but not used before they are
       written again.
     - Unchanged
   * - ``CONTROL``, ``LIMITS``, root staging
     - Reset values
     - Unchanged
   * - Counters
     - 0
     - Unchanged
   * - AHB slave request and state machine
     - An access in flight is answered with ERROR
     - Cleared. The slave waits for the acknowledge to be low before its first
       crossing.
   * - AHB holding registers (address, direction, write data)
     - Unchanged
     - Unchanged, so that a crossing cut off takes effect with its own values or not
       at all

During a core reset ``qm_req_ready``, ``qm_cpl_valid``, ``rdma_req_valid`` and
``rdma_rsp_credit`` are 0 and beats are ignored. During a fab reset
``ahb_hreadyout`` is 1 and ``ahb_hresp`` is OKAY, as the AMBA 3 AHB-Lite Protocol
Specification (Clock and Reset chapter) requires of a slave in reset, and transfers
have no effect. No port accepts a transfer while the logic behind it is in reset.

Requests that meet
------------------

Requests can meet on one slot, one cache line, one register or one transfer. Where
the outcome depends on an order that the block does not fix, the order is called
free. Edges are those of ``core_clk`` unless named.

In an engine
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Requests
     - Outcome
   * - Two lookups on one slot
     - A slot holds one lookup from the load of its context until the edge at which
       the engine registers ``cpl_taken`` for its completion. The next lookup waits
       in the context queue and takes the lowest free slot, loaded two edges after
       the release at the earliest. The completion record has been copied to the
       completion register by then. No beat of the earlier lookup can still arrive,
       because a lookup completes only at beat 3 of its last read. The new lookup's
       reads carry the same tag.
   * - A completion and a new dispatch to its context
     - The context is freed at the edge at which the engine registers ``cpl_taken``.
       The dispatcher can send a lookup on that context only after ``disp_credit``
       has reached it, so a new lookup never finds its context still in use.
   * - Two lookups with one request ID
     - Both are processed and completed, in free order.
   * - Two lookups on one node
     - Each reads the node under its own tag, or takes it from the cache. Both reads
       can be outstanding at once. Each lookup completes with the result of the node
       images that it read. The order of their completions is free.
   * - Two slots that need the request register
     - A miss decided in E3 loads the register first. Slots with a pending read
       follow in round robin. Across engines the arbiter serves requests in round
       robin, so the order of reads at the pins is free.
   * - Two slots with a completion
     - Round robin in the engine, then between the two engines of a column, then over
       the four columns and the dispatcher's ``NO_TREE`` completions. The order at
       ``qm_cpl`` is free.
   * - A transport beat and a cache beat for E1
     - The transport beat goes first. The cache beat waits in the two-entry cache
       beat buffer, and the cache reader stops while the buffer is full.
   * - A root tag lookup and a beat 0 or beat 3 in E2
     - The beat takes the tag port. Root lookups wait for a cycle without one, the
       lowest slot first.
   * - A new lookup, a restart and a slot load on the context SRAM
     - The new lookup's write goes first, then the root read of a restarting slot
       (lowest slot first), then the load of a waiting context into a free slot.

On one cache line
~~~~~~~~~~~~~~~~~

A fill claims its line at beat 0 and owns it until its beat 3. A hit marks its slot
as reading the line until the cache reader has read beat 3 from the data SRAMs.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Requests
     - Outcome
   * - A hit, then a fill claim of the line
     - The claim is refused while the hit slot reads the line, whichever node the
       claim is for. The claiming read completes from the transport and does not
       fill.
   * - A fill, then a tag lookup of the line
     - The claim clears the line's valid bit at its edge, so a lookup compared in E3
       after that edge misses and reads from the transport. A tag read in the cycle
       before the claim is compared in the claim's cycle, see the next row.
   * - A claim and an E3 hit on the line in one cycle
     - The claim is refused and the hit proceeds.
   * - Two fills of one line, of the same node or of two nodes
     - The second claim is refused while the first owner's fill is under way, and
       that read does not fill. Only the owner writes the line. It ends valid with
       the owner's image, or not valid if the owner's version check failed, a beat
       had an error, or its fill permit was cleared.
   * - A cache invalidate or root write and a fill
     - The event clears every fill permit. A fill under way keeps writing its
       beats, so the line stays claimed, but it does not set the line valid. An
       event at the edge of an owner's beat-3 valid set wins. A claim in the
       event's cycle is granted and never sets the line valid. Every lookup already
       in the engine is bypassed from then on and claims nothing.
   * - A cache invalidate or root write and a hit
     - A hit decided in E3 in the event's cycle, and every read of a line after a
       hit, finishes from the line, whose data no claim can overwrite while it is
       read. From the next cycle no line is valid until a lookup that arrived after
       the event fills it.
   * - A stale-line clear and a valid set on one line at one edge
     - The clear wins and ``FILLS`` does not count the fill. A stale-line clear of
       a line that another slot is filling has no effect on that fill.
   * - The cache reader and a fill write on the data SRAMs
     - The fill write goes first, and the reader waits.
   * - Two hits
     - The reader serves them in the order of their E3 cycles.

Register writes and lookups in flight
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lookup taken at ``qm_req`` after a write's data phase has ended sees the new value
in every decision, because the write reaches the engines, or its event leaves the
dispatcher, before the slave ends the data phase. A 32-bit aligned write is always
performed while the core is out of reset.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Register
     - Lookups in flight
   * - ``CONTROL.CACHE_ENABLE``
     - All engines see the new level from one edge. After a clear there is no new
       hit, claim or root tag lookup. Fills already claimed finish and may set their
       lines valid, and valid lines stay valid and can hit again once the bit is set.
       Which lookups in flight see the change is free.
   * - ``LIMITS``
     - Each decision at beat 3 uses the value held in its E2 cycle, old or new, in
       free order. The counters are compared for equality, so a lookup whose retry
       or step counter already exceeds a new, lower limit does not stop there. Its
       8-bit counter runs on and wraps, and the lookup ends at the new limit after up
       to 255 more re-reads or steps, unless it completes first.
   * - ``COMMAND.CACHE_INVALIDATE``
     - The event travels in order with lookups. Lookups dispatched before it
       complete normally, from the event on with the cache bypassed, so after the
       event's cycle they neither hit nor fill a line. Only lookups dispatched after
       it fill lines. A lookup taken at ``qm_req`` before the write's data phase ends
       may fall on either side.
   * - ``COMMAND.COUNTER_CLEAR``
     - No effect on lookups
   * - ``ROOT_ADDR_LO``, ``ROOT_ADDR_HI``, ``ROOT_RKEY``
     - No effect on any lookup. The staging values reach the table only with the
       next ``ROOT_COMMIT``.
   * - ``ROOT_COMMIT``
     - The event takes the dispatch cycle ahead of a waiting lookup. Lookups
       dispatched before it finish on the old entry, restarts included, and from the
       event on with the cache bypassed and no fill. Lookups dispatched after it use
       the new entry. A lookup taken at ``qm_req`` before the write's data phase ends
       may fall on either side. With ``VALID`` = 0, later lookups of the tree
       complete with ``NO_TREE``.
   * - ``ID``, ``STATUS``, counters, ``ROOT[t]``
     - Read-only, the write has no effect

Resets and transfers in flight
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The edge at which the top units enter a core reset is the edge at which ``qm_up``
and ``rdma_up`` fall (see `Resets`_). A transfer at that edge still counts as a
transfer at the pins.

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - Interface
     - Core reset
     - Fab reset
   * - ``qm_req``
     - Every lookup taken up to the edge at which ``qm_up`` falls, that edge
       included, is lost without a completion. ``qm_req_ready`` is 0 from that edge
       until the second cycle in which ``qm_up`` is 1 again.
     - No effect
   * - ``qm_cpl``
     - A completion taken at or before the edge at which ``qm_up`` falls is
       delivered. A completion offered and not yet taken is withdrawn at that edge.
     - No effect
   * - ``rdma_req``
     - A read taken at or before the edge at which ``rdma_up`` falls goes to the
       transport, which drops it with its other reads for this block. A request
       offered and not yet taken is withdrawn at that edge.
     - No effect
   * - ``rdma_rsp``
     - Beats sampled from the edge at which ``rdma_up`` falls are ignored and earn no
       credit. Beats sampled before it are discarded inside the block. The credit of
       a beat sampled at the edge before can still be on the pin in the last cycle
       with ``rdma_up`` = 1.
     - No effect
   * - AHB-Lite
     - ERROR, or OKAY if the slave saw the acknowledge before it saw the reset. The
       core performs no access in reset, so an OKAY read returns the value read
       before the reset. A write that took effect is undone by the reset.
     - The slave returns to idle with ``ahb_hreadyout`` = 1 and OKAY. A crossing cut
       off takes effect with its own address and data or not at all.
   * - Partition boundary
     - The partitions enter reset one edge after the top units. In that cycle the
       top takes no request or completion from them.
     - No effect

Clock crossing
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Requests
     - Outcome
   * - An AHB access and a core-side change of its register
     - The core performs the access in one cycle, the first out of reset in which the
       synchronized request is 1 and the acknowledge is 0. A read returns the value
       of that cycle.
       A counter event that lands in the same cycle is in a later read.
   * - An AHB access and the previous crossing's acknowledge
     - The slave holds the new access in wait states until it has seen the
       acknowledge at 0, so one crossing is under way at a time. The held read data
       stays stable until the slave has loaded ``ahb_hrdata``.
   * - An AHB access and the end of a core reset
     - An access whose address phase is sampled at the first or second ``fab_clk``
       edge after ``core_rst_n`` rises gets ERROR, and one sampled from the eighth
       edge on is served. Between them either can happen.
   * - An AHB write crossing and a core reset
     - As in the table above. All core registers read their reset values afterwards.
   * - An AHB write crossing and a fab reset
     - The write takes effect with its own address and data, or not at all. The
       register then holds its old or its new value. After the reset the slave waits
       for the acknowledge to be 0 before its first crossing.
   * - A register write and a lookup at ``qm_req``
     - Free until the write's data phase ends, then as under `Register writes and
       lookups in flight`_
