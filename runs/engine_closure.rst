Partition closure (e1 to e5)
============================

The first flow (e1) placed the partition at SLOTS = 8 with 51.5% utilization and +100.8 ps of setup slack, but
the clock tree brought about 10,500 hold buffers, most on the input registers. Each input carried a minimum delay
of 0 against the mean clock arrival, while the capture register sees the early derate on its own 370 ps clock.
The inputs are all driven by registers of the top, whose clock-to-output at FF is at least 33 ps, so e2 set a
30 ps minimum input delay in both modes. That alone left 10,723 hold buffers.

Reading the hold paths showed the SRAMs clocked about 155 ps after the flops at FF: the tree builder had hung
them on a tree of their own. e3 gives each SRAM clock pin a buffer of its own, fed from the net above the nearest
leaf buffer, and the count fell to 6,036 at the tree. e4 re-ordered the scan chains after the tree to shorten the
shift paths; it halved the hold buffers but broke equivalence::

    fail registers: 3 of 8525 registers' next states differ from the synthesised netlist:
      u_completion_issue.record_context[4], u_completion_issue.record_tree[0], u_context_store.read_context[4]
    fail final/test=workload: fails from seed1, seed2, seed3, ones

The cause was not found; the re-order was dropped (e5). The whole sign-off of e4 also failed electrical on the two
tied outputs (0.227 ns slew against 0.15); a BUFx12f on each cleared it.

==============================  ============  ============
Figure (sign-off)               e4 (run 1)    e5 (rerun)
==============================  ============  ============
setup WNS func SS               +70.2 ps      +87 ps
hold WNS, all modes             -11.0 ps      +8 ps
tied-output slew at SS          0.227 ns      within 0.15
placed cells                    29,389        --
IR drop                         0.53%         0.53%
DRC, LVS                        pass          pass
==============================  ============  ============

Run 1 was whole; the reruns took the logic, function, timing, layout and deck groups on the layout of their time,
and the last one electrical and slack on e5. The record check was not run with --record, so it stays open.

e6 and e7: the partition's clock latency
-----------------------------------------

The block's insertion target (500 ps from ``core_clk`` at SS) leaves the partition about 250 ps, and e5's tree
took 358 to 396 ps to the flops: seven cells from the clock pin, 45 to 65 ps each in RVT at SS, with a clock gate
in the middle. Two trees were built from the same placement (the own check ``own-layout-engine`` on each final
database; the clock tree stage's worst latency in brackets):

==============================  ==================  =========================  ==========================
Run (commit)                    e5 (129b0c2)        e6 (not committed)         e7 (3e2f2ca)
==============================  ==================  =========================  ==========================
clock buffers                   BUFx4/8/12 RVT      BUFx4/8/12/16f SLVT        BUFx4/8/12f/16f/24 RVT
insertion at SS                 395.5 ps (367.0)    258.3 ps (253.3)           338.2 ps (331.2)
skew across 8,525 flops         37.8 ps             34.7 ps                    43.4 ps
memory clock pins               378.1 to 398.2 ps   232.5 to 252.1 ps          320.5 to 372.6 ps
setup at the ECO stage          +77.0 ps            +33.6 ps                   +64.1 ps
==============================  ==================  =========================  ==========================

The plan's base Vt for flops and clock buffers is RVT, and the cell audit fails e6 on it (``clock tree cell off
the base Vt``), so e6 was dropped. e7 keeps RVT and gives the tree builder the strongest sizes, so that it needs
fewer levels; a second trial with larger sink clusters (40 sinks, 60 um) reached 341.6 ps at the tree stage and
was not taken.

The whole sign-off of e7 (``signoff run signoff/btree_engine.toml --record``) passed 27 checks and failed only
``record``, on the pending row that the run itself made stale; that row is gone and ``runs/signoff.csv`` holds
the run's figures: setup +75.5 ps, hold +10.7 ps, cell area 5,779.9 um2, 23,844 synthesized cells.

e8: the memories off the M5 straps (not taken)
-----------------------------------------------

The top's deck found M4 spacing markers where the partition's grid puts VIA45 pads on a memory's M4 supply bars
38 nm from the wire ends at its pin edge (``runs/top_closure.rst``, t7). e8 moved each memory, or back-to-back
pair, by whole sites until no M5 strap crossed it within 0.25 um of its pin edge: the context memory moved 12
sites west and the tag pair 6 sites east. The partition still met timing at the ECO stage (+79.9 ps, hold
+8.4 ps), but its own clock check failed: skew 68.1 ps across the flops against 50 (e7: 43.4 ps), insertion
362.5 ps. With the top's and the partition's whole sign-offs still to run on it, e8 was not committed, and the
DRC item stays open in ``signoff/pending`` with this fix named.

e9: the vias at the memories' pin edge removed (commit cac2a70)
---------------------------------------------------------------

In place of moving the memories, the grid stage removes each VIA45 that lies on a memory's M4 supply bars within
0.25 um of its pin edge, once the grid is built. Only the tag memories have a strap that close; 28 vias go, and
their bars keep the vias of the straps further in. Placement is untouched, so the tree and timing are those of e7:
the final report reads setup +63.9 ps and hold +10.9 ps at the ECO stage as before, the six timing views are the
same, and so is the tree. The partition's whole sign-off of e9 (``build/signoff/engine_e9``, not recorded) gave
SIGNOFF PASS, 29 checks, with setup +75.5 ps and hold +10.7 ps; its worst supply drop rose from 0.53% to 0.80%
(limit 1%), at ``u_node_cache.u_tag_ram1``, one of the two memories that lost vias (VSS 0.53%). Whether the top's
deck finds the markers gone is read from the release run, since the partition's own deck draws only 51 of its 252
windows.

e10: LVT tree, gate copies, memory clocks and hold on routed wires (commit 66e14cc)
-----------------------------------------------------------------------------------

The partition took 338.2 ps from its clock pin to its latest flop in RVT (e7), and its 77 clock gates branched near
the root: the buffer and slot gates stood two to six cells from the pin with one to three levels below them, so a
path between two gate groups shared little of its clock path. Three memories and the context memory were clocked
20 to 28 ps after the flops behind buffers of their own, and hold was padded at the tree stage on placement
estimates, where 3,543 of the final 7,160 hold buffers turned out to be needed (``runs/hold_buffers.rst``).

e10 changes four things at once, each read on the same placement (the own check ``own-layout-engine`` on the final
database; counts of hold buffers from the DEF of each stage):

- clock buffers LVT (BUFx4/8/12f/16f/24), which the plan now allows for clock buffers and inverters;
- the tree builder may copy clock gates and place each copy beside its registers (213 gates from 77);
- each memory's own buffer takes the size whose arrival at the memory comes nearest the flops' mean arrival;
- no hold round at the tree stage; hold is padded after global routing and again on the extracted partition.

==============================  ======================  ======================  ======================
Run                             e9 (release 1.3)        e10a                    e10 (66e14cc)
==============================  ======================  ======================  ======================
clock buffers                   RVT                     LVT, gate copies        LVT, gate copies
insertion at SS                 338.2 ps                272.6 ps                273.6 ps
skew across 8,525 flops         43.4 ps                 39.1 ps                 37.9 ps
memory clock pins               320.5 to 372.6 ps       255.3 to 293.0 ps       247.4 to 263.1 ps
hold buffers, tree stage        5,498                   862                     646
hold buffers, routed            6,218                   2,610                   2,388
hold buffers, final             7,160                   3,611                   3,411
setup / hold at the ECO stage   +64.1 / +10.9 ps        +96.3 / +8.8 ps         +125.1 / +9.0 ps
==============================  ======================  ======================  ======================

e10a had the first, second and fourth change; its memories behind the leaf buffer's size (BUFx4 or BUFx8) were up
to 20 ps later than the latest flop, and e10 sizes them to BUFx16f or BUFx24. The setup repair of the tree stage
still pads hold where its own sizing takes it (646 buffers). A tighter skew bound for the tree builder (e10b, 20 ps
against 30) gave 36.1 ps of skew but 286.4 ps of insertion, and was not taken.

The whole sign-off of e10 (``signoff run signoff/btree_engine.toml --record``, build ``build/signoff/btree_engine``)
gave SIGNOFF PASS, 28 checks, with setup +145.1 ps, hold +7.8 ps and cell area 5,466.1 um2 (e9: +75.5 ps,
+10.7 ps, 5,779.9 um2); ``runs/signoff.csv`` holds its figures. The equivalence and structure checks pass with the
copied gates. Power over the bench's workload window at TT is 22.14 mW (release 1.3: 22.17 mW), with 1.97 mW in the
clock tree (``make power`` steps for the partition, ``build/power_s7``).

e11 and e12: the partition's input hold budget (commits e85c6e9 and 4192f6b)
----------------------------------------------------------------------------

The partition's constraints took every input as launched by a top register clocked at the partition's mean, with
30 ps of minimum input delay. Flat at FF on t33, the top clocks the registers that launch into the partition (the
response router's column 3 the furthest) up to 24.9 ps before the partitions' mean register, mid early to late,
and yet their data reaches the partition pins no sooner than 40.5 ps after the partition's reference register's
early clock (``scan_in`` 35.2 ps), since the launching registers' clock-to-output at FF is 34 ps and more and the
top's wires add to it. The new own check ``own-input-floor`` measures these floors: the earliest arrival at each
input's first cell, once in the partition alone under its constraints and once flat in each mode of the top, both
from the same reference register, at FF on sign-off's parasitics.

Two builds tried budgets near the floors. Both leave the RTL and synthesis as they were; the rest of the flow
ran again, since the placement's setup repair reads the minimum input delays too.

==============================  ======================  ======================  ======================
Run                             e10 (66e14cc)           e11 (--)                e12 (e85c6e9)
==============================  ======================  ======================  ======================
minimum input delay, func       30 ps                   40 ps, scan_in 35       38 ps, scan_in 30
minimum input delay, shift      30 ps                   37 ps, scan_in 32       37 ps, scan_in 30
setup / hold after the ECO      +125.0 / +9.0 ps        +44.2 / +8.6 ps         +48.4 / +9.0 ps
hold buffers, tree stage        646                     --                      46
hold buffers, final             3,411                   3,328                   3,307
latest register at SS           273.6 ps                --                      280.6 ps
skew across 8,525 flops         37.9 ps                 --                      40.1 ps
top on these views              t33                     t34                     t35
==============================  ======================  ======================  ======================

The same flow with the constraints of e10 gives e10's ``final.def`` byte for byte, so the differences come from the
budget. e12 saves 104 hold buffers a partition, but its placement and tree came out otherwise, and the top rebuilt
on its views (t35, ``top_closure.rst``) missed the block skew target. t34 read e11's floors on the flow's
parasitics: ``scan_in`` came 1.4 ps sooner than e11's budget of 35 ps in ``capture``, so e12 took 30 ps there. The
partition stays at e10's layout, and its constraints keep 30 ps and now state the offset and the floors (commit
4192f6b).

A trim of the partition's hold buffers, as the top's ECO does, was tried on e10's routed partition (uncommitted,
build ``eng_trim``): the ECO's hold round pads 1,034 ends that already meet the margin (the router reports them as
meeting hold too narrowly for coupling and variation, and pads them unless the margin is set under 0), and the top's
trim with a 3 ps reserve then takes 653 of the 3,411 buffers off. A second hold round after the trim padded the
narrow ends again (3,766 buffers in all); without it the partition kept 2,758 with the flow's hold at +7.2 ps
against +9.0 ps. Neither went through sign-off, and neither is in release 1.4.
