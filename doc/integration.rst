Integration notes
=================

``btree_top`` is delivered as a hard block of 745.632 x 382.320 um, with its core
from (1.080, 1.080) to (744.552, 381.240) um. The transport connects on the north
edge, the queue manager on the south edge and AHB-Lite on the west edge. The test
pins and ``core_rst_n`` are at the south end of the east edge, and ``scan_clk`` is at
its north end. The block contains
eight placements of one hardened partition, ``btree_engine`` (174.258 x 139.860 um,
instances ``u_engine0`` to ``u_engine7``), which is handed off with its own views
because the top's views and layout refer to it. Signals and clocks use M1 to M7 at
the top and M1 to M6 in the partition. M8 and M9 carry supply only.

The sizes are derived in :doc:`specification`, and the ports, registers and resets
are defined in :doc:`interface`. The delivered layout is that of release 1.5 (commit
ac3b85a), which holds the partition of run e10 and the top of run t42. t42 repeats the
top of t41 but for six hold pads on partition ``scan_in`` pins, so figures measured on
t41 stand for it where they are named. Each measured figure below names the run or
release that made it.

Pins
----

Pins sit on a pitch of 0.192 um, on M5 on the north and south edges and on M4 on the
east and west edges. Positions are pin centres in the routed layout of t42, the same as
in t33.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Edge
     - Pins
     - Position (um)
   * - North
     - ``rdma_rsp_valid``, ``rdma_rsp_error``, ``rdma_rsp_credit``,
       ``rdma_rsp_beat``, ``rdma_rsp_tag``, ``rdma_rsp_data``
     - x = 269.532 to 371.676, west to east
   * - North
     - ``core_clk``
     - x = 372.828
   * - North
     - ``rdma_up``, ``rdma_req_valid``, ``rdma_req_ready``, ``rdma_req_data``
     - x = 373.980 to 401.436
   * - South
     - ``qm_req_data``, ``qm_cpl_data``, ``qm_cpl_ready``, ``qm_cpl_valid``,
       ``qm_req_ready``, ``qm_req_valid``, ``qm_up``
     - x = 345.372 to 395.292, west to east
   * - West
     - ``ahb_`` pins, ``fab_rst_n`` (y = 5.916) and ``fab_clk`` (y = 6.108)
     - y = 2.076 to 26.268, south to north
   * - East
     - ``scan_in`` (y = 2.076 to 8.412), ``scan_out`` (8.604 to 14.940),
       ``test_mode`` (16.476), ``scan_en`` (16.668), ``core_rst_n`` (16.860)
     - y = 2.076 to 16.860, south to north
   * - East
     - ``scan_clk``
     - y = 356.316

Every bus of the top runs in descending order. On the north and south edges its
highest bit is at the west end, and on the east and west edges at the south end.
The one exception is ``ahb_htrans``, whose bit 0 (not read by the block) stands at
y = 2.076 um and bit 1 at y = 6.492 um. The pin order file of the hand-off views
lists every pin with its direction, edge, layer and position, and then each bus
with its range and order. It is generated from the final layout by
``scripts/pin_order.py``.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 26 12 48

   * - Clock
     - Pin (um)
     - Period
     - Tree
   * - ``core_clk``
     - North edge, middle (372.828, 382.278)
     - 1.176 ns
     - Port buffer and core clock mux at the pin, then a BUFx24 trunk east and
       west along the north strip with one branch for each partition column
   * - ``fab_clk``
     - West edge, south-west corner (0.042, 6.108)
     - 2.5 ns
     - Port buffer and fab clock mux at the pin, then the AHB-Lite slave and its
       synchronizers (88 registers)
   * - ``scan_clk``
     - East edge, north end (745.590, 356.316)
     - 10 ns
     - Three placed BUFx24 stages to the core clock mux and four more to the fab
       clock mux

``test_mode`` = 1 switches both clock muxes to ``scan_clk``. The ``scan_clk`` route
runs west along the north strip to the core clock mux, three stages from the pin, and
on down the middle channel and west along the south strip to the fab clock mux, four
stages more. In the test modes the core clock mux's ``scan_clk`` input is reached 125
ps after the pin at FF and 174 ps at SS, and the fab clock mux's 309 and 419 ps (t41,
earliest arrivals on the flow's extraction). The ``fab_clk`` tree carries no delay
stages. In ``func`` its registers are reached 259 to 261 ps after the ``fab_clk`` pin
at SS and 162 to 164 ps at FF (t41, latest arrivals), and in the test modes the long
``scan_clk`` run to its mux brings them near the time of the core registers.
``fab_clk`` is asynchronous to ``core_clk`` and needs no phase relation to it.

The partition's timing views state the latency from its ``clk`` pin to its earliest
and latest register as clock tree path arcs. At an input slew of 50 ps, near the
46 ps that the flow reads at the partitions' clock pins at SS (t41), the functional
views of e10 give:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Corner
     - Earliest (ps)
     - Latest (ps)
     - Difference (ps)
   * - SS
     - 215.2
     - 263.8
     - 48.6
   * - TT
     - 163.7
     - 200.0
     - 36.3
   * - FF
     - 133.6
     - 163.4
     - 29.8

Measured on the partition's own routed database (e10), its tree reaches its 8,525
flops at SS with 273.6 ps of insertion and 37.9 ps of skew, under the constraints'
derates. Its clock buffers are LVT and its clock gates RVT.

At the top the clocks check of sign-off reads the arrival at each of the top's own
registers, with the partitions timed by their views. The figures below are from the
whole sign-off of t41, and release 1.5's sign-off of t42 reads the same. The port skew
is the spread of the registers on port paths around their mean, and its limit is 5% of
the period (58.8 ps for ``core_clk``).

.. list-table::
   :header-rows: 1
   :widths: 34 12 27 27

   * - Clock and modes
     - Corner
     - Port registers' mean (ps)
     - Port skew (ps)
   * - ``core_clk``, ``func``
     - SS
     - 484.5
     - 17.1
   * -
     - TT
     - 374.1
     - 24.4
   * -
     - FF
     - 310.5
     - 28.6
   * - ``fab_clk``, ``func``
     - SS
     - 250.6
     - 0.7
   * -
     - TT
     - 192.2
     - 0.6
   * -
     - FF
     - 158.8
     - 0.6
   * - ``scan_clk``, ``shift`` and ``capture``
     - SS
     - 670.4
     - 55.2
   * -
     - TT
     - 531.7
     - 65.2
   * -
     - FF
     - 450.3
     - 68.3

The largest slew at a register clock pin is 29.0 ps at TT (t41). Across the whole
block, partition flops included, the project's clock script measured 550.5 ps of
insertion and 49.9 ps of skew at SS on t41, against targets of 500 ps and 50 ps.
The chip's clock tree must therefore be balanced against the latency that the block's
timing views state for each clock pin, not against the target.

Resets
------

``core_rst_n`` and ``fab_rst_n`` are asynchronous and active low, and both edges may
come at any time. Each is synchronized inside the block. The constraints bound each
pin to 1,176 ps into the first synchronizer stage, with no hold check. ``core_rst_n`` must
stay low for at least 16 ``core_clk`` cycles (18.8 ns) and ``fab_rst_n`` for at least
4 ``fab_clk`` cycles (10 ns). Either may be asserted alone, or both in any overlap.

A core reset drops every lookup, read and completion in flight without a completion,
invalidates the tree roots and the node cache, clears the credits and counters, and
returns ``CONTROL`` and ``LIMITS`` to their reset values. ``qm_up`` and ``rdma_up``
fall, and an AHB-Lite access in flight is answered with ERROR. A fab reset clears
only the AHB-Lite slave's request and state machine, and lookups continue. The
edges at which each effect takes place and the full list of what each reset clears
are given under Resets in :doc:`interface`.

Port timing
-----------

The constraints give every interface an outside budget. The input and output delays
count from the register whose clock arrives nearest the mean arrival at the block's
registers, at each corner, so a budget is measured from the clock as the block's
registers see it, not from the pin. The constraints pick that register with
``at_mean_arrival``, which they source from ``/opt/signoff/sdc.tcl``. The chip team
needs that file to read the block's constraints.

.. list-table::
   :header-rows: 1
   :widths: 26 16 18 20 20

   * - Interface
     - Pins
     - Clock
     - Input delay, max and min (ps)
     - Output delay, max and min (ps)
   * - Transport
     - ``rdma_``
     - ``core_clk``
     - 765 and 0
     - 765 and 0
   * - Queue manager
     - ``qm_``
     - ``core_clk``
     - 470 and 0
     - 470 and 0
   * - AHB-Lite
     - ``ahb_``
     - ``fab_clk``
     - 1,250 and 0
     - 1,250 and 0
   * - Scan pins in ``func``
     - ``scan_in``, ``scan_out``
     - ``core_clk``
     - 100 and 0
     - 100 and 0
   * - Every port in ``shift`` and ``capture``
     -
     - ``scan_clk``
     - 5,000 and 0
     - 5,000 and 0

Inputs are driven by a BUFx4 and outputs see 5 fF. Timed flat, the mean arrival also
counts the partitions' registers, as described under Port windows in
:doc:`specification`.

Every end of the top meets setup and hold at every mode and corner in its sign-off of
t42 (release 1.5: setup +24.7 ps at SS in ``func``, hold +4.8 ps at FF). Timed flat
with the partitions of e10, on the parasitics that each level's sign-off wrote, every
path passes, with a worst setup slack of +16.1 ps at SS in ``func`` and a worst hold
slack of +4.8 ps at FF (release 1.5's own checks).

Transport
---------

The transport engine sits across the die and launches late, which is why the
``rdma_`` budgets are 65% of the period. The transport must keep these rules:

* Every read returns exactly four beats, in order 0 to 3, each with the request's
  tag. A failed read also returns all four beats, with ``rdma_rsp_error`` on one or
  more of them. The block holds the read's slot until beat 3 arrives, so a missing
  beat leaves the lookup without a completion.
* A beat is sent only against a credit, one beat for each credit, at most one beat a
  cycle.
* While ``rdma_up`` is 0 the transport holds no credits, sends no beats and drops
  all reads outstanding for this block. A request offered on ``rdma_req`` can be
  withdrawn when ``rdma_up`` falls. When ``rdma_up`` rises, the transport starts from
  zero credits and receives eight.
* Reads may be interleaved in any order across tags.
* A read must take a node's 256 bytes from remote memory in ascending address order,
  and each 64-byte beat in one atomic read. The version check relies on this order,
  because the header must be read before the body and the trailer after it.

The block returns a credit in the cycle after the beat that it pays for, so the
transport can capture it two edges after it launched the beat. The transport may then
take up to five cycles from capturing a credit to launching a beat with it. A credit
comes round every 7 cycles (2 + 5), and the 8 credits sustain one beat a cycle with
one to spare. With a turnaround of *d* cycles the rate is 8 / (2 + *d*) beats a cycle
once *d* exceeds 6. Full throughput also needs the read latency given under
Throughput in :doc:`specification`.

Queue manager
-------------

* ``qm_req_valid`` and ``qm_req_data`` hold until the lookup is taken.
* Completions return in any order and are matched by request ID.
* ``qm_cpl_ready`` must not wait for the block to take a lookup. The block stops
  taking lookups when its contexts are full, and frees them only as completions are
  taken.
* When ``qm_up`` falls, all lookups without a completion are lost and must be offered
  again after ``qm_up`` rises.

Software
--------

A tree is made known by writing ``ROOT_ADDR_LO``, ``ROOT_ADDR_HI`` and ``ROOT_RKEY``
and then ``ROOT_COMMIT`` with the tree index and ``VALID`` = 1. After a core reset
all entries are invalid, and the roots must be written again before lookups of those
trees can succeed.

Writers of the remote trees keep to the B-link discipline that the engines rely on.
A node is changed in the writer order given with the node format in
:doc:`specification`: lock the header, write the new trailer, write the body, then
write the new header with the lock clear. Keys move only to the right, by splits that
set the new high fence and sibling, and nodes are 256-byte aligned. Nodes below 2^48
can be cached.

Cached inner nodes are not read again while they stay valid. The engines correct for
stale inner nodes through sibling steps, restarts and the bypass restart, but they
cannot notice a node whose memory has been freed or reused. Software frees or reuses
node memory in these steps:

1. Unlink the nodes in the writer order.
2. Write ``COMMAND.CACHE_INVALIDATE`` or commit a root.
3. Wait until every lookup taken at ``qm_req`` before that write's data phase ended
   has completed, because such a lookup can still read any node reachable from the
   images it has already read. From the write on, these lookups fill no line.
4. Free or reuse the memory.

An invalidate costs as much as a root commit: every lookup in flight reads the rest
of its path from the transport, so frees are best batched.

Power
-----

Each level brings VDD and VSS out as straps on its highest supply layer.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Level
     - Supply pins
   * - ``btree_engine``
     - 26 M6 straps for each of VDD and VSS across the full width, 0.288 um wide on
       a 5.4 um pitch, with the M1 and M2 rails also given in the abstract
   * - ``btree_top``
     - M9 straps for each rail, 1.6 um wide every 12.5 um, given as pins in the
       abstract. M8 carries straps of the same size in the other direction, and the
       top's M7 straps drop onto the partitions' M6 straps.

The M8 and M9 mesh carries the whole block's current, about 0.51 A a rail (357 mW at
0.7 V in the whole sign-off of t7), from the bumps to the M7 straps. At a pitch of
25 um VSS dropped 2.10% against the top's 2% share (t7). M8 takes no strap wider
than 2.0 um, so the pitch was halved instead, which doubles the mesh's conductance.

The top's IR figures assume power bumps at a pitch of 50 um for each rail, the VDD
and VSS grids offset by 25 um in both directions. Each bump has a pad 16 um square
that sits on an M9 strap of its rail and feeds it over the pad's length.
``scripts/top_power_sources.py`` writes these feed points, one every 2 um under each
pad, into the top's sign-off configuration.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Item
     - Figure
     - Calculation
   * - VDD bumps
     - 120
     - 15 columns x 8 rows, at x = 25 + 50\ *i* and y = 25 + 50\ *j* um
   * - VSS bumps
     - 98
     - 14 columns x 7 rows, at x = 50 + 50\ *i* and y = 50 + 50\ *j* um
   * - Largest distance from a point to a bump of its rail
     - 35 um
     - 25 um x 1.414
   * - Partition current at TT
     - 60.4 mA
     - 42.3 mW / 0.7 V (e7)
   * - Bump areas over one partition
     - 9.75
     - 24,372 um2 / 2,500 um2
   * - Current per bump over a partition
     - 6.2 mA
     - 60.4 mA / 9.75

The static IR limit of 3% is shared between the levels, 2% (14 mV) for the top and
1% (7 mV) for the partition, since their drops add.

.. list-table::
   :header-rows: 1
   :widths: 25 20 20 35

   * - Level
     - VDD
     - VSS
     - Run
   * - ``btree_top``
     - 1.27%
     - 1.42%
     - t42 (release 1.5)
   * - ``btree_engine``
     - 0.80%
     - 0.53%
     - e10 (release 1.5)
   * - Sum
     - 2.06%
     - 1.95%
     - against 3%

The drops rest on sign-off's power at TT (354.5 mW for the block in t42 and 42.3 mW
a partition in e10), which adds the specification's SRAM estimates of 20.6 mW a
partition to the power that the libraries give.

The power of each level over the sustained workload's measurement window (6,927
cycles of ``+test=workload``) is recorded in ``runs/power.rst``, on the partition of
e10 and the top of t41. The top is timed flat, with each partition's netlist and
parasitics in place. The memories count with their typical Liberty view at both
corners (2.42 mW each), without the SRAM estimates. The shares are of each row's
total, and the clock tree is the buffers and clock gates that drive only clock nets.

.. list-table::
   :header-rows: 1
   :widths: 16 8 11 11 10 10 9 9 8 8

   * - Level
     - Corner
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
     - SRAMs
     - Clock tree
     - Registers
     - Hold buffers
   * - ``btree_engine``
     - TT
     - 19.08
     - 2.13
     - 0.925
     - 22.14
     - 76.4%
     - 8.9%
     - 9.5%
     - 0.2%
   * - ``btree_engine``
     - SS
     - 18.47
     - 1.67
     - 1.105
     - 21.24
     - 79.6%
     - 7.5%
     - 8.0%
     - 0.2%
   * - ``btree_top``
     - TT
     - 159.52
     - 27.14
     - 7.448
     - 194.11
     - 69.7%
     - 9.5%
     - 10.7%
     - 0.6%
   * - ``btree_top``
     - SS
     - 153.33
     - 21.39
     - 9.215
     - 183.93
     - 73.6%
     - 8.1%
     - 9.1%
     - 0.5%

With the SRAM estimates added as sign-off adds them, the partition comes to 42.7 mW
and the block to 358.9 mW at TT (calculation: 22.14 + 20.6 and 194.11 + 8 x 20.6).
The simulation has no cell delays, so glitch power is not counted.

Scan
----

The design is fully scanned. ``test_mode`` and ``scan_en`` select the mode, and
``test_mode`` changes only while the clocks are stopped. Patterns shift at up to
100 MHz on ``scan_clk``.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Use
   * - ``func``
     - 0
     - 0
     - Normal operation
   * - ``shift``
     - 1
     - 1
     - Load and unload the chains, every clock gate open
   * - ``capture``
     - 1
     - 0
     - One capture on ``scan_clk``, the core-fab paths timed as paths of one clock

``test_mode`` = 0 with ``scan_en`` = 1 is not a legal state. The 34 chains at the pins
are listed below with the lengths of t7. A chain marked inverting delivers the
complement of what was shifted in.

.. list-table::
   :header-rows: 1
   :widths: 20 45 15 20

   * - Chain
     - Registers
     - Flops
     - Inverting
   * - 0
     - The top's own
     - 2,967
     - Yes
   * - 1
     - The top's own, ending on a ``fab_clk`` register of the AHB-Lite slave
     - 2,968
     - No
   * - 2 + 4\ *e* + *c*, *c* = 0 to 2
     - Chain *c* of ``u_engine``\ *e*
     - 2,132
     - No
   * - 2 + 4\ *e* + 3
     - Chain 3 of ``u_engine``\ *e*
     - 2,129
     - Yes

Chain 1 crosses once from the core domain to the fab domain. The memories are not on
the chains, and their outputs must be taken as unknown in capture until they have
been written.

Hand-off views
--------------

``make views`` writes the views of each level into ``build/views/btree_engine`` and
``build/views/btree_top`` from the partition's final database and the top's routed
database, and then reads every view back (``make views-check``). ``make signoff``
runs it after both levels are built. Each folder holds a ``README.txt`` that names
the database, the commit and the source of every file. The views recorded in
``runs/views.rst`` were made from t7 and e7, and the release run makes them again.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - View
     - ``btree_engine``
     - ``btree_top``
   * - GDS
     - Partition layout, memories as empty boxes
     - Top layout with the eight partitions merged in, memories as empty boxes
   * - LEF
     - Abstract with the M6 supply straps as pins
     - Abstract with the M9 supply straps as pins
   * - Liberty
     - ``func`` and ``shift`` at SS, TT and FF
     - ``func``, ``shift`` and ``capture`` at SS, TT and FF
   * - Netlists
     - Synthesized, and final with scan and physical cells
     - Synthesized, and final with scan, the partitions as instances
   * - SPEF
     - SS, TT and FF
     - SS, TT and FF
   * - SDC
     - ``func``, ``shift``
     - ``func``, ``shift``, ``capture``
   * - Pin order
     - ``btree_engine.pins.txt``
     - ``btree_top.pins.txt``
   * - Cell list
     - The kit's cells removed from use, by class
     - The same list

The kit has one set of RC rules, so the three SPEF files of a level hold the same
extraction. A top is handed off only with the partition that its layout holds. The
read-back compares the partition inside the top's GDS with the partition's own GDS.

In the partition's pin order, ``rsp_data``, ``req_address``, ``req_rkey``,
``disp_key``, ``disp_root`` and ``cpl_record`` run descending, ``rsp_beat`` and
``scan_in`` ascending, and eight buses have no single order along their edge.

Open items and known limits
---------------------------

Both levels are signed off (SIGNOFF PASS with the release bars, release 1.5). One of
the project's own figures stays open, and stands in ``signoff/pending``:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Figure and cause
   * - Block clock (``own_clock_top``)
     - The skew meets its target of 50 ps, and the insertion delay misses its target
       of 500 ps at SS (t41 and t42, figures under `Clocks`_). The skew meets its
       target with no margin (49.9 ps). The partition's own tree and
       the top's run from the pin to the partition pins take about half of the
       insertion each, as derived under Clock tree in :doc:`specification`.

These limits of the delivered views and layout are known:

* The ECO's pad step judges an SLVT swap on the end that it pads, and pads again,
  without a swap, any end padded before whose hold the swap took below the margin.
  An end that the second padding cannot mend stays as it is, and only sign-off's hold
  check would show it.
* The router writes the nets under the wide clock rule (the trunk, the branches and
  the ``scan_clk`` route) and the widened column broadcasts at the layer's least
  width. Their timing and slew figures stand on minimum-width wire.
* The merged top GDS holds cells twice, under a ``$1`` suffix (187 in the views of
  t7, 178 kit cells and 9 vias, such as ``AND2x2_ASAP7_75t_L$1``). These are the
  partition's copies of cells that the top also uses. Their shapes match, but a
  reader that goes by cell names counts them as distinct cells.
* The ``func`` timing views of both levels are written with ``scan_en`` free, as the
  flow times them, rather than held at 0.
* In the top's ``func`` views the path exceptions given with ``-to`` (the bounds and
  false paths between ``core_clk`` and ``fab_clk``) are left out, so the models of
  those crossings can be tighter than the constraints.
* 54 outputs of the top (``qm_cpl_data[127:99]``, ``rdma_req_data[127:103]``) are
  constants, all 0 except ``rdma_req_data[120]``, which is 1 because the length field
  is always 256. Two outputs of the partition (``cpl_record[83]``, ``cpl_record[87]``)
  are tied low. None of these has a timing arc in any view.
* The SDC files of the views source ``/opt/signoff/sdc.tcl``.

In release 1.5 (t42) the top's DRC check ran on the deck's sample of 585 of the die's
2,925 windows and passed, and its electrical check found no pin over its slew limit.
