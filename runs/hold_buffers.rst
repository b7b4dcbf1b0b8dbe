Hold buffers by cause (t7, e7)
==============================

The routed top of t7 (commit d15702c) carries 10,973 hold buffers with 902 um2 of cell area. Of these, 10,914 came
from the timing round after routing and 59 are older ones that its first step could not take out. The partition
carries 5,498 at its tree stage and 7,160 in its final database. ``make hold-causes`` counts them by the cause of
the hold path that each chain of them pads. It read the top's ``9_eco`` database and SPEF from a frozen copy of t7's
build folder (``HOLD_TOP_BUILD``), timed by the partition's functional views, and the partition's ``7_cts`` database
(wires estimated from placement, as its tree stage timed them) and its ``final`` database with its SPEF, both in
``build/btree_engine``, whose netlists are e7's. Results are in ``build/hold_causes``.

Method
------

A chain is a run of hold buffers, each driving the next, between one driver and its loads. Every chain is timed in
one session a mode and corner (FF and SS; func, shift and capture at the top, func alone in the partition, whose
repairs time no other mode), with the committed constraints read as the layout flow reads them after the tree. For
each endpoint behind a chain the session takes the worst hold path through it, and the chain is put under the path
that needs it most. Each register's clock group is the clock gate or the named feeder above it (at the top), or the
memory's own clock buffer, or the partition's clock pin. The partition's own latency (the middle of its view's
clock-tree arcs, 169.1 ps at FF) is added at its pins. An input or output port is launched or captured at the
reference register of its budget.

===================  ==============================================================================================
column               meaning
===================  ==============================================================================================
difference           late arrival at the capture clock pin less late arrival at the launch clock pin, median and
                     range over the chains
check skew           late capture arrival plus the reconvergence credit less early launch arrival, as the check
                     sees it
needed               whole buffers of the path's mean buffer delay that the worst scene needs to reach the repair's
                     margin (10 ps at the top, 5 ps in the partition), as a share of each chain's buffers
saved, difference    buffers no longer needed if no capture came later than its launch
saved, test          buffers no longer needed if shift and capture needed no more than func
===================  ==============================================================================================

The sessions agree with sign-off. The top reads -16.7 ps in shift and capture at FF against sign-off's -13.8 ps. A
trial session with both corners loaded at once, as the flow loads them, picks a reference register 2.7 ps later and
reads -14.0 ps. The final partition reads +10.9 ps (sign-off +10.7 ps). Shift and capture give the same arrivals and
slacks, so the binding scene is named as shift FF.

The top
-------

==================================  ======  =======  ==========  ===============  ==========  ======  ================
cause                               chains  buffers  area (um2)  difference (ps)  check skew  needed  saved: difference,
                                                                                  (ps)                test, both
==================================  ======  =======  ==========  ===============  ==========  ======  ================
input port to register              839     4,882    404.1       -12 (-74, +80)   +72         4,100   166, 1,576, 1,692
register to output port             52      201      15.2        +71 (-10, +74)   +131        38      38, 37, 38
partition to top register           123     301      26.1        +30 (-2, +30)    +42         7       7, 0, 7
top register to partition           65      65       6.4         +12 (+9, +26)    +39         12      12, 0, 12
register to register, one group     532     736      57.9        +0 (-7, +9)      +0          17      8, 0, 8
across groups, capture later        1,189   3,446    283.2       +9 (0, +101)     +52         1,293   648, 210, 654
across groups, capture not later    556     1,342    109.2       -7 (-101, 0)     +26         444     0, 0, 0
all                                 3,356   10,973   902.1       +2 (-101, +101)  +47         5,910   879, 1,823, 2,411
==================================  ======  =======  ==========  ===============  ==========  ======  ================

Shift and capture at FF bind for 95 to 100% of the buffers of every class. The ten largest group pairs:

==================================================  ========================  =======  ===============  ======  =====
launch group                                        capture group             buffers  difference (ps)  needed  saved
==================================================  ========================  =======  ===============  ======  =====
scan_clk inputs, reference under completion gate 0  column 1 north feed       3,629    -13 (-16, -9)    3,366   1,256
scan_clk inputs, reference under completion gate 0  column 1 south feed       1,121    +25 (+18, +26)   655     379
fab_clk tree                                        column 1 south feed       473      +88 (+84, +101)  204     204
column 1 south feed                                 column 1 south feed       399      +0 (-7, +9)      12      7
column 2 south feed                                 column 2 south feed       290      +0 (-2, +4)      1       1
u_engine6                                           completion gate 2         240      +30 (+30, +30)   7       7
column 2 north feed                                 router gate 2             221      +3 (-2, +7)      91      20
column 1 south feed                                 dispatch root[3] gate     201      +17 (+8, +20)    74      63
fab_clk tree                                        scan_clk outputs          190      +71 (+71, +74)   37      37
column 1 south feed                                 column 2 south feed       170      -12 (-14, 0)     18      0
==================================================  ========================  =======  ===============  ======  =====

The saved column is both remedies together. Late arrivals of the groups at FF, from the same report::

    group                              registers  func FF  shift FF
    column 1 north feed                569        392.4    678.6
    column 1 south feed                824        426.0    712.2
    column[2] gate (lookup_dispatch)   179        487.3    773.5
    root[3] gate (lookup_dispatch)     96         440.1    726.3
    fab_clk tree                       88         370.8    620.1

Two findings stand apart from the arrival differences. First, in the test modes ``scan_clk`` reaches the core clock
mux through seven buffers that the repairs put on its net (``rebuffer110``, ``rebuffer111``, ``load_slew10128`` to
``load_slew10134``), 288 ps at FF against 33 ps for ``core_clk``. Every core register is about 285 ps later in shift
and capture, the derates act on the longer latency, and an input budget, which counts from the reference register's
early arrival and gets no reconvergence credit, sees 84 ps between that register's early and late arrival at FF (55
ps in func). The fab_clk tree, reached by another route, is 50 to 90 ps ahead of the core registers in the test
modes. Second, the paths need 5,910 of the 10,973 buffers. The rest stand on register paths whose slack without any
hold buffer already meets the margin (736 buffers of one-group paths need 17). The round repaired hold while the
2,750 nets whose wires the buffer removal had cut were still unrouted. Whether that made it pad them was not tested.

The partition
-------------

==================================  ====================  ===============================================
cause                               tree stage (7_cts)    final
                                    buffers  needed       buffers  difference (ps)  skew  needed  saved
==================================  ====================  ===============================================
input port to register              266      241          293      +3 (-3, +23)     +29   55      44
register to register, one group     37       28           55       +2 (-6, +10)     +19   26      9
across groups, capture later        3,902    3,159        4,766    +4 (0, +28)      +20   2,835   1,007
across groups, capture not later    1,293    853          2,046    -2 (-13, 0)      +16   627     0
all                                 5,498    4,281        7,160    +1 (-13, +28)    +18   3,543   1,060
==================================  ====================  ===============================================

Func at FF binds everywhere but at the input ports, where SS binds for 11% of the buffers in the final database and
44% at the tree stage. The ten largest group pairs of the final database:

====================================  =============================  =======  ===============  ======  =====
launch group                          capture group                  buffers  difference (ps)  needed  saved
====================================  =============================  =======  ===============  ======  =====
u_beat_compare.u_data_gate            u_node_cache.u_data_ram1       490      +23 (+20, +27)   288     191
u_beat_compare.u_data_gate            u_node_cache.u_data_ram0       437      +25 (+22, +28)   270     179
ungated tree                          u_context_store.u_ctx_ram      395      +6 (+3, +10)     289     85
u_beat_compare.u_data_gate            u_node_cache.u_data_ram3       337      +9 (+8, +14)     191     58
core_clk inputs, FF reference         ungated tree                   260      +3 (-2, +12)     22      14
u_beat_compare.u_data_gate            u_node_cache.u_data_ram2       246      -1 (-3, +3)      92      3
u_node_cache.u_buffer1_gate           u_node_cache.u_buffer0_gate    137      -2 (-9, +12)     85      6
u_node_cache.u_buffer0_gate           u_node_cache.u_buffer1_gate    108      +3 (-1, +9)      37      7
ungated tree                          ungated tree                   53       +2 (-6, +10)     25      8
u_slot_file.slot[7] context gate      u_slot_file.slot[3] context    35       -1 (-5, +10)     22      1
====================================  =============================  =======  ===============  ======  =====

The memories are the late groups. At FF the data memories 0 and 1 are clocked at 198 to 200 ps against 172 to 174 ps
for the flops, behind the buffer that each memory has of its own (e3). The rest of the padding comes from a check
skew of about 18 ps with no arrival difference. The 77 clock gates branch near the root, so a path between two gate
groups gets 8 ps of reconvergence credit on a 172 ps tree (FF), and the derates act on the rest. At the tree stage
the paths need 4,281 of the 5,498 buffers. On the routed database they need 3,543 of 7,160, so the routed wires left
about half of the padding surplus.

Arrival differences of the design's own making
----------------------------------------------

Estimated buffers saved, each remedy alone, from ``top_chains.csv`` and ``partition_final_chains.csv``:

===============================================================  ===================  =====
cause                                                            difference (median)  saved
===============================================================  ===================  =====
top: scan_clk through repair buffers, longer test-mode latency   +255 ps latency      1,823
top: lookup_dispatch root gates and column[2] gate late          +1 to +88 (+14) ps   362
top: fab_clk tree early against the south feeds (test)           +84 to +101 ps       204
top: input budgets' reference under completion gate 0            +12 to +79 (+25) ps  166
top: column 1 and 2 south feeds late                             +2 to +28 ps         57
top: output budgets' reference against the fab_clk tree (test)   +12 to +74 (+71) ps  38
top: other clock gates (router and completion gates)             up to +30 ps         33
top: partition pins                                              +25 to +30 ps        19
partition: data memories 0, 1 and 3 and the context memory       +2 to +28 (+23) ps   521
partition: clock gates against each other                        +0 to +19 (+4) ps    412
partition: ungated registers captured later                      +1 to +13 (+6) ps    83
partition: input budgets' reference                              +3 to +23 (+6) ps    44
===============================================================  ===================  =====

The differences alone save 879 buffers at the top and 1,060 in the partition. Together with the test-mode latency
the top saves 2,411, 22% of its count. The estimates take a remedy to move the whole difference and leave every
other path as it is.

Not checked
-----------

No layout was changed, so every saving above is an estimate from the slack and the buffers' mean delay, rounded to
whole buffers. The partitions' pins count at the middle of their views' internal latency, not at the register behind
each pin. The top's test modes were timed by the functional views, as the timing round timed them. The surplus
padding at the top is measured but its cause is not settled.
The release layout
------------------

``make hold-causes`` on the release run's databases (commit f274fff, ``build/hold_causes_release``) counts 11,476
hold buffers at the top (t7: 10,973), of which 5,984 are needed by these sessions, and 5,498 in the partition at its
tree stage (7,160 in its final database, unchanged since e7).

=================================  =======  ==========  ======  ========================  =====================
top, release                       buffers  difference  needed  saved by the difference   saved by test modes
=================================  =======  ==========  ======  ========================  =====================
input port to register             3,976    -29 ps      3,287   270                       1,446
register to output port            671      +9 ps       74      57                        6
partition to top register          581      +26 ps      4       4                         0
register to register, one group    355      0 ps        24      20                        0
across groups, capture later       4,426    +26 ps      2,046   1,061                     173
across groups, capture not later   1,448    -12 ps      549     0                         0
all                                11,476   +8 ps       5,984   1,412                     1,625
=================================  =======  ==========  ======  ========================  =====================

The placed scan_clk route did not lower the count: it shortened the run to the muxes at SS, but the spread between
its early and late arrival at FF, which is what each test-mode hold window loses, stayed about 31 ps (Design
review, C1), and the test modes still set 99 to 100% of the requirement. The largest avoidable group is now the
feeds' registers into the clock gates' registers (2,586 buffers, +41 ps median): the gates still come about one
delay stage (34 ps) after the feeds, the granularity of the balance.

On release 1.1 (commit a3b3a89, the same ``make hold-causes`` on its build) the top counts 11,477 hold buffers, of
which 5,985 are needed by these sessions, one more of each than release 1.0; release 1.1 adds one SLVT pad on
``rdma_rsp_data[0]``.

On t24, the flow of commit e675ec2 (the same ``make hold-causes`` on its build), the top counts 9,068 hold buffers,
of which 5,422 are needed by these sessions (release 1.1: 11,477 and 5,985). Input ports into the top's registers
take 4,658 buffers (4,044 needed), almost all set by ``shift`` at FF, and registers launching into a later capture
group 3,188 (1,250 needed). The largest avoidable group is still a feed's registers into clock gates' registers,
now ``column 1 north feed`` into response router columns 1 and 2 (794 buffers, 173 needed), whose trees are
balanced to their registers in the row channel and come 37 to 40 ps after the feed.

After the clock trees' rebuild (e10 and t33)
--------------------------------------------

``make hold-causes`` on the builds of commit bc52cb0 (``build/hold_causes_s7``): the partition of e10 and the top
of t33. The partition pads no longer at its tree stage but after global routing and on its extracted database, and
the top's ECO trims, on the routed top, the buffers that its ends do not need (``runs/engine_closure.rst``, e10;
``runs/top_closure.rst``, t27 to t33).

=================================  ==================  ==================  ==================  ==================
cause                              partition, e9       partition, e10      top, t24            top, t33
=================================  ==================  ==================  ==================  ==================
input port to register             --                  184 (130)           4,658 (4,044)       3,439 (3,356)
register to output port            --                  --                  --                  2 (0)
register to register               --                  3,227 (1,804)       --                  744 (537)
all, buffers (needed)              7,160 (3,543)       3,411 (1,934)       9,068 (5,422)       4,185 (3,893)
=================================  ==================  ==================  ==================  ==================

Release 1.3's partition (e9) counted 5,498 hold buffers at its tree stage on placement estimates; e10 has 646
there, from its setup repair alone. At the top, input ports still take most of the buffers, almost all set by
``shift`` at FF, where the core registers now come 126.5 ps after ``func``'s (t28) instead of 212 ps (t27); the
trim leaves 3,439 buffers where 3,356 whole ones reach the margin, against 4,658 and 4,044 in t24. The partition's
own ECO does not trim, and its groups across the tree keep 3,227 buffers where 1,804 reach the margin: 930 of them
would go if no capture came later than its launch.

The top on the mended RTL (t41)
-------------------------------

``make hold-causes-top`` on the build of t41 (flow of commit 5a4d841, rebuilt byte for byte by commit 48f1fab),
with the partition of e10, whose count above stands. The ECO pads the ``fab_clk`` ends to 45 ps in place of 30 ps
(``runs/top_closure.rst``, t36 to t41).

=================================  ==================  ==================
cause                              top, t33            top, t41
=================================  ==================  ==================
input port to register             3,439 (3,356)       2,985 (2,877)
register to output port            2 (0)               1 (0)
register to register               744 (537)           1,029 (610)
all, buffers (needed)              4,185 (3,893)       4,015 (3,487)
=================================  ==================  ==================

Of t41's register-to-register buffers, 26 (5 needed) feed partition inputs and 113 (24 needed) sit between the
``column 1 south feed`` registers and the ``fab_clk`` tree, where the 45 ps margin pads ends that launch from
``core_clk`` registers. Input ports take 2,403 buffers into the ``column 1 north feed`` group alone, set by
``shift`` at FF.

t42, the top of release 1.5, repeats t41 with six more pads on the partitions' ``scan_in`` pins (``u_engine6`` and
``u_engine7``, input port to partition), 4,021 in all; its causes were not counted again.
