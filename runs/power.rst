Power and static IR drop (e7, t7)
=================================

The power of both levels was taken over the bench's sustained workload on their final databases, at TT and at SS,
with ``make power``. The top was read from a frozen copy of t7's build folder (``POWER_TOP_BUILD``, stage
``9_eco``). The partition was read from ``build/btree_engine``, which then held a later build whose netlist is
e7's byte for byte and whose SPEF differs from e7's in the last digit of one value. The static drop is not
measured again; it is read from the sign-off runs. Results are in ``build/power``.

Activity
--------

Sign-off's own power check ran bench run ``test=workload`` on the final netlists and counted every pin over the
whole run, from 0 to 11,807.6 ns, reset and the building of the trees included. Its partition run put the
partition's netlist into all eight engines of the RTL top and counted the first. Its top run took the top's
netlist with the partitions in RTL and counted each partition at its own run's 42.35 mW. That figure holds
21.75 mW from the Liberty, memories included, plus the specification's SRAM estimates of 20.6 mW a partition,
which sign-off adds on top.

Here the activity is that of the bench's measurement window, from the 60th completion until 128 or fewer lookups
are pending: 6,927 core cycles of run ``test=workload`` (``+period_ns=1.176``), from 1,828.1 to 9,974.3 ns. This
is the window in which the bench measures 400 cycles per 100 steps. The bench writes no files, so
``scripts/power_report.py`` wraps it in a module of its own that opens a VCD dump when ``window_start`` is set
and closes it when ``window_end`` is. Both runs were four-state gate-level simulations at two threads, and both
ended in ``BENCH PASS``:

=========  ================================================================  ===========  ===========  ======
level      netlists                                                          dumped       dump         time
=========  ================================================================  ===========  ===========  ======
partition  the partition's final netlist in every engine of the RTL top      u_engine0    0.52 GB      12 min
top        the routed top (``9_eco``) with the partition's netlist in all 8  the top      5.93 GB      14 min
=========  ================================================================  ===========  ===========  ======

The simulation has no cell delays, so every net changes at clock edges alone and glitches are not counted, as in
sign-off. The timer reads the dump with ``read_vcd`` on the dumped scope. Every pin of both designs had its
activity from the dump (134,275 and 1,181,694 pins). The clock network takes its activity from the clocks of the
constraints, and the gated clocks take theirs from the dump. As a check of the dump's time base, a registered
output (``req_valid``, ``rdma_req_valid``) was counted by the simulator as well; the timer's reading matched it
(391 and 2,715 toggles).

Power
-----

Each corner runs in a session of its own. The partition is its final database and SPEF under its functional
constraints. The top is flat: the routed top's netlist and SPEF, with the partition's netlist and SPEF at each of
the eight instances (``read_spef -path``), under the top's functional constraints. TT is 0.7 V and 25 C, SS
0.63 V and 100 C. The memories have a typical view only, which both corners read, so their power is the same at
both. A partition session took about a minute, a top session about 16 minutes, most of it reading the dump.

============  ======  ========  =========  =======  ========  =====  ==========  =========  ============  ===========
level         corner  internal  switching  leakage  total     SRAMs  clock tree  registers  hold buffers  other logic
                      (mW)      (mW)       (mW)     (mW)
============  ======  ========  =========  =======  ========  =====  ==========  =========  ============  ===========
btree_engine  TT      19.31     1.94       0.914    22.17     76.3%  8.8%        9.6%       0.5%          4.8%
btree_engine  SS      18.62     1.52       1.024    21.16     79.9%  7.2%        8.1%       0.5%          4.3%
btree_top     TT      161.95    27.33      7.372    196.65    68.8%  9.4%        10.7%      1.1%          10.0%
btree_top     SS      154.87    21.61      8.660    185.14    73.1%  7.8%        9.1%       1.0%          9.1%
============  ======  ========  =========  =======  ========  =====  ==========  =========  ============  ===========

The shares are of each row's total:

============  ======================================================================================================
share         what it holds
============  ======================================================================================================
SRAMs         the 7 memories of a partition (56 in the block), 2.42 mW each at both corners, 95% of it internal
clock tree    the timer's clock group: buffers, inverters and clock gates that drive only clock nets
registers     the timer's sequential group, with the registers' clock pins; the timer does not split a cell's
              internal power by pin, so the clock pins' share is not given
hold buffers  the instances named ``hold*``: 7,160 in a partition, 68,253 in the block (10,973 at the top)
other logic   the rest of the combinational cells
============  ======================================================================================================

In the flat top every partition lies within 0.4% of the partition alone (22.10 to 22.18 mW at TT, 21.11 to
21.17 mW at SS), and the top's own cells take 19.39 mW at TT and 15.90 mW at SS, 1.24 and 0.99 mW of it in its
hold buffers. Over the whole run sign-off read 21.75 mW for the partition and 17.99 mW for the top's cells before
its SRAM estimates, against 22.17 and 19.39 mW in the window here. With the estimates added as sign-off adds them,
the partition comes to 42.8 mW and the block to 361.5 mW at TT.

Static IR drop
--------------

The specification gives the two levels together 3% of the supply on each rail. Both levels' figures are sign-off's,
taken at TT at its own power (42.35 mW a partition, 356.8 mW for the block), so they carry the SRAM estimates:

====  ===========================  ===========================  =====  ======  ===============================
rail  partition                    top                          sum    budget  top with bump feed points
====  ===========================  ===========================  =====  ======  ===============================
VDD   0.52% (3.66 mV), limit 1%    3.42% (23.90 mV), limit 2%   3.94%  3%      1.94% (13.60 mV), sum 2.47%
VSS   0.53% (3.74 mV), limit 1%    3.31% (23.20 mV), limit 2%   3.85%  3%      2.10% (14.70 mV), sum 2.63%
====  ===========================  ===========================  =====  ======  ===============================

==================================  =================================  ==============================================
figure                              run folder                         run
==================================  =================================  ==============================================
partition                           ``build/signoff/btree_engine``     whole sign-off on aa0730e (e7's layout)
top                                 ``build/signoff/btree_top``        whole sign-off of t7, commit d15702c
top with bump feed points           ``build/signoff/top_t7_fix``       t7's layout with the sign-off set-up of
                                                                       d34bf08, ``--only structure,crossings,power,ir``
==================================  =================================  ==============================================

The partition's worst point is at ``u_node_cache.u_tag_ram1.u_mem`` on both rails. The top's lie in ``u_engine1``
(VDD) and ``u_engine4`` (VSS) as t7's whole run read them, and in ``u_engine0`` and ``u_engine4`` with the
feed points. Adding the two levels' worst points, which do not lie at one place, gives an upper bound.

With the whole run's set-up, one feed point a bump (120 for VDD, 98 for VSS), the sum misses 3% on both rails.
With each bump fed along its 16 um pad (1,065 and 882 points) both sums fall within 3%, by 0.53 and 0.37 points,
though VSS at the top stays 0.10 point over its own 2%.

Not measured
------------

- The registers' clock-pin power apart from the rest of the registers' power, which the timer does not separate.
- Glitch power, since the simulation has no cell delays.
- Power of the memories from anything but the kit's typical Liberty, at either corner; the specification's SRAM
  figures are estimates and are not part of the table.
- The static drop at these power figures: it was read from sign-off, not computed again. With the SRAM estimates
  added, the window's power is 1.0% above sign-off's for the partition and 1.3% above it for the block.
- The decap, fill and tap cells, which have no Liberty view and count as nothing.

Release 1.0 (commit f274fff)
----------------------------

``make power`` on the release run's databases (``POWER_DIR=build/power_release``), with the same window of run
``test=workload`` (6,927 cycles, both simulations ended in BENCH PASS). The partition's drop is that of e9's
whole sign-off, whose layout the release build repeats; the top's is the release run's.

============  ======  ===========  ============  ==========  ========  =====  ==========  =========  ============
level         corner  internal mW  switching mW  leakage mW  total mW  SRAMs  clock tree  registers  hold buffers
============  ======  ===========  ============  ==========  ========  =====  ==========  =========  ============
btree_engine  TT      19.31        1.94          0.914       22.17     76.3%  8.8%        9.6%       0.5%
btree_engine  SS      18.62        1.52          1.024       21.16     79.9%  7.2%        8.1%       0.5%
btree_top     TT      161.93       26.84         7.384       196.16    69.0%  9.3%        10.8%      1.1%
btree_top     SS      154.86       21.22         8.737       184.82    73.2%  7.8%        9.1%       1.0%
============  ======  ===========  ============  ==========  ========  =====  ==========  =========  ============

====  ===============  ===============  =====  ======
rail  btree_engine     btree_top        sum    budget
====  ===============  ===============  =====  ======
VDD   0.80% (5.58 mV)  1.29% (9.02 mV)  2.08%  3%
VSS   0.53% (3.74 mV)  1.42% (9.92 mV)  1.95%  3%
====  ===============  ===============  =====  ======

The denser M8 and M9 mesh took the top's VSS drop from 2.10% to 1.42%; the partition's VDD drop rose from 0.52%
to 0.80% with the vias taken off its tag memories' pin edges (e9).

Release 1.1 (commit a3b3a89): ``make power`` on its build gave the same figures as release 1.0 at both corners
(partition 22.17 mW at TT and 21.16 mW at SS, top 196.16 mW and 184.82 mW), and the same sums per rail from its
sign-off's drops (VDD 2.08%, VSS 1.95%).

Release 1.2 (commit 5953db8): the top's layout is that of t24 (identical ``9_eco.def``), and ``make power-activity-top``
and ``make power-top`` on t24's build gave 196.36 mW at TT and 185.17 mW at SS (release 1.1: 196.16 and 184.82 mW).
The clock tree's share is 18.36 and 14.38 mW (18.33 and 14.37) and the hold buffers' 2.21 and 1.84 mW (2.13 and
1.78), although the top carries 9,068 hold buffers against 11,477; the analysis reports the buffers' power as a
whole, and which of them carry it was not read. The partition is release 1.1's layout, so its figures (22.17 mW at
TT, 21.16 mW at SS) stand.

Clock trees in LVT (e10 and t33, commit bc52cb0)
-------------------------------------------------

``make power-activity-engine``, ``power-engine``, ``power-activity-top`` and ``power-top`` on the builds of e10 and
t33 (``POWER_DIR=build/power_s7``), with the same window of run ``test=workload`` (6,927 cycles). The drops are
those of the whole sign-offs with ``--record`` of the same builds.

============  ======  ===========  ============  ==========  ========  =====  ==========  =========  ============  ===========
level         corner  internal mW  switching mW  leakage mW  total mW  SRAMs  clock tree  registers  hold buffers  other logic
============  ======  ===========  ============  ==========  ========  =====  ==========  =========  ============  ===========
btree_engine  TT      19.08        2.13          0.925       22.14     76.4%  8.9%        9.5%       0.2%          5.0%
btree_engine  SS      18.47        1.67          1.105       21.24     79.6%  7.5%        8.0%       0.2%          4.7%
btree_top     TT      159.27       26.47         7.425       193.16    70.1%  9.4%        10.8%      0.6%          9.1%
btree_top     SS      153.10       20.85         9.064       183.01    73.9%  8.0%        9.2%       0.5%          8.3%
============  ======  ===========  ============  ==========  ========  =====  ==========  =========  ============  ===========

====  ===============  ===============  =====  ======  ===============
rail  btree_engine     btree_top        sum    budget  margin (points)
====  ===============  ===============  =====  ======  ===============
VDD   0.80% (5.58 mV)  1.29% (9.00 mV)  2.08%  3%      +0.92
VSS   0.53% (3.74 mV)  1.42% (9.92 mV)  1.95%  3%      +1.05
====  ===============  ===============  =====  ======  ===============

Against release 1.2's measurement (t24, whose layout release 1.3 repeats), the block draws 193.16 mW at TT against
196.36 mW and 183.01 mW at SS against 185.17 mW. The clock tree takes 18.19 mW at TT (18.36 mW) with LVT cells and
shorter trees, and the hold buffers 1.20 mW (2.21 mW) for 31,473 buffers in the block against 66,348. The
partition draws 22.14 mW at TT (22.17 mW); its leakage rose from 0.914 to 0.925 mW with the LVT clock cells. The
tables are those that ``make power-tables`` wrote from the analysis results and the sign-offs' drops.

The top on the mended RTL (t41, commit 5a4d841)
-----------------------------------------------

``make power-activity-engine``, ``power-engine``, ``power-activity-top``, ``power-top`` and ``power-tables`` on the
build of t41 with the partition of e10, with the same window of run ``test=workload`` (6,927 cycles) on the
testbench of commit 0cce698. The drops are those of the whole sign-offs with ``--record`` of the same builds.

============  ======  ===========  ============  ==========  ========  =====  ==========  =========  ============  ===========
level         corner  internal mW  switching mW  leakage mW  total mW  SRAMs  clock tree  registers  hold buffers  other logic
============  ======  ===========  ============  ==========  ========  =====  ==========  =========  ============  ===========
btree_engine  TT      19.08        2.13          0.925       22.14     76.4%  8.9%        9.5%       0.2%          5.0%
btree_engine  SS      18.47        1.67          1.105       21.24     79.6%  7.5%        8.0%       0.2%          4.7%
btree_top     TT      159.52       27.14         7.448       194.11    69.7%  9.5%        10.7%      0.6%          9.4%
btree_top     SS      153.33       21.39         9.215       183.93    73.6%  8.1%        9.1%       0.5%          8.7%
============  ======  ===========  ============  ==========  ========  =====  ==========  =========  ============  ===========

====  ===============  ===============  =====  ======  ===============
rail  btree_engine     btree_top        sum    budget  margin (points)
====  ===============  ===============  =====  ======  ===============
VDD   0.80% (5.58 mV)  1.27% (8.87 mV)  2.06%  3%      +0.94
VSS   0.53% (3.74 mV)  1.42% (9.92 mV)  1.95%  3%      +1.05
====  ===============  ===============  =====  ======  ===============

btree_engine: build/signoff/btree_engine; VDD pass against 1% at u_node_cache.u_tag_ram1.u_mem (68.203, 113.424); VSS pass against 1% at u_node_cache.u_tag_ram1.u_mem (68.203, 113.424)
btree_top: build/signoff/btree_top; VDD pass against 2% at u_engine0 (78.027, 270.929); VSS pass against 2% at u_engine4 (77.875, 119.774)

The block draws 194.11 mW at TT against t33's 193.16 mW, and 183.93 mW at SS against 183.01 mW, below release
1.3's 196.36 mW and 185.17 mW. The partition's figures are unchanged. The tables are those that
``make power-tables`` wrote.
