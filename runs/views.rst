Hand-off views (t7, e7)
=======================

``make views`` writes the hand-off views of each level into ``build/views/btree_engine`` and
``build/views/btree_top`` and then reads every one of them back (``make views-check``). The run recorded here took
the top from the routed database of t7 (``9_eco.odb``, commit d15702c) and the partition from the final database
of e7 (``final.odb``, commit 3e2f2ca, with the GDS streamed again on aa0730e), through ``VIEWS_TOP_BUILD`` and
``VIEWS_ENGINE_BUILD`` pointed at copies of those two build folders and ``VIEWS_DIR=build/views_dev``. The views
rules ran uncommitted on a checkout of af92eb4. In two runs, writing took 26 and 33 s and the whole target 40 and
48 s, with three one-thread sessions at a time; ``make views-check`` alone took 16 s.

Read-back
---------

The router read each abstract with each timing view of its level and linked a netlist that holds the block once,
made from the ports of the level's final netlist. The timer read each timing view and linked the same netlist.
KLayout read each GDS and looked for every cell of the level's final netlist and every layer that its abstract
names as pin or obstruction layer. At the top it also compared the partition inside the layout with the
partition's own GDS. All 32 read-backs passed:

==================================  ===============  ===============================================================
views                               read by          result
==================================  ===============  ===============================================================
``btree_engine`` LEF and the six    router, timer    939 pins linked in each; the abstract 174.258 x 139.860 um with
Liberty views (func, shift)                          939 signal pins, VDD 916 and VSS 918 shapes, obstructions on 12
                                                     layers
``btree_top`` LEF and the nine      router, timer    1,113 pins linked in each; the abstract 745.632 x 382.320 um with
Liberty views (func, shift,                          1,113 signal pins, 30 M9 straps for each supply, obstructions on
capture)                                             15 layers
``btree_engine`` GDS                KLayout          top cell ``btree_engine``, 232 cells, 40 layers; none of the 216
                                                     masters and 39 layers expected is missing
``btree_top`` GDS                   KLayout          top cell ``btree_top``, 460 cells, 49 layers; none of the 209
                                                     masters and 41 layers expected is missing, and ``btree_engine``
                                                     equals the partition's GDS
==================================  ===============  ===============================================================

Lines from the read-back's summary (``check/summary.txt`` in the views folder)::

    read-back: router, btree_top.func.SS.lib: btree_top_func_SS/btree_top, 1113 pins linked; LEF 745.632 x 382.320 um, 1113 signal pins, VDD 30 shapes, VSS 30 shapes, obstructions on 15 layers
    read-back: timer, btree_top.capture.FF.lib: btree_top_capture_FF/btree_top, 1113 pins linked
    read-back: router, btree_engine.shift.SS.lib: btree_engine_shift_SS/btree_engine, 939 pins linked; LEF 174.258 x 139.860 um, 939 signal pins, VDD 916 shapes, VSS 918 shapes, obstructions on 12 layers
    check_gds: btree_engine equals the top cell of build/views_dev/btree_engine/btree_engine.gds
    check_gds: build/views_dev/btree_top/btree_top.gds: top cell btree_top, 460 cells, 49 layers; 209 placed masters and 41 layers expected

The partition's layout inside the top
-------------------------------------

The first run read the partition from its build folder as it stood, which had been rebuilt from uncommitted
changes to the partition's power grid after t7 was merged. Its abstract, timing views and netlist were the same as
e7's, but its GDS and parasitics were not:

====================================  =====================================================================
partition read                        top GDS check
====================================  =====================================================================
the rebuilt partition                 failed: ``btree_engine`` in t7's layout holds 28 VIA45 instances that
                                      the partition's GDS does not
e7, which t7 merged                   passed
====================================  =====================================================================

A top is therefore handed off only with the partition that its layout holds, and a partition rebuilt after the
top's GDS merge fails the check until ``make top-final`` merges it again.

Findings
--------

- Every bus of the top except ``ahb_htrans`` runs from its highest bit at the west end (north and south edges) or
  the south end (east and west edges), so the pin order file contradicts the ascending order given under Pins and
  clocks in the integration notes. Eight of the partition's 16 buses have no single order along their edge.
- The merged top GDS holds 187 cells a second time under a ``$1`` suffix (178 kit cells and 9 vias, such as
  ``AND2x2_ASAP7_75t_L$1``), the partition's copies of cells that the top also uses. Their shapes match the
  partition's own, but a reader who goes by cell names counts them as distinct cells.
- 54 outputs of the top (``qm_cpl_data[127:99]``, ``rdma_req_data[127:103]``) and 2 of the partition
  (``cpl_record[83]``, ``cpl_record[87]``) are tied low and have no timing arc in any view. The router notes them
  at every read, and the read-back accepts that note alone.
- Writing the top's func views, the router left out the path exceptions given with ``-to`` (the bounds and false
  paths between ``core_clk`` and ``fab_clk``), so the models of those crossings can be tighter than the
  constraints. In the capture views it warned about the
  partitions' ``scan_en`` pins, which capture ties low.
- The func views of both levels are written, as the flow times them, with ``scan_en`` free rather than held at 0.
- The constraints source the sign-off command's SDC procedures (``at_mean_arrival``) from
  ``/opt/signoff/sdc.tcl``, which the chip team will need as well.

Not checked: the SPEF files are not read back, the netlists only through their port lists, the pin order is not
held to the integration notes, and no timing figure of the views was compared with sign-off's.

Release 1.0
-----------

``make signoff`` on a clean checkout of commit f274fff ran ``make views`` on its own build: both folders were
written in 27 s and ``views-check`` passed, with the router and the timer reading all 15 timing views and both
abstracts, and KLayout finding the partition's GDS equal to the partition inside the merged top.

::

   read-back: router, btree_top.func.SS.lib: btree_top_func_SS/btree_top, 1113 pins linked; LEF 745.632 x 382.320 um, 1113 signal pins, VDD 59 shapes, VSS 60 shapes, obstructions on 15 layers
   read-back: timer, btree_engine.shift.FF.lib: btree_engine_shift_FF/btree_engine, 939 pins linked
   check_gds: btree_engine equals the top cell of build/views/btree_engine/btree_engine.gds
   check_gds: build/views/btree_top/btree_top.gds: top cell btree_top, 456 cells, 49 layers; 205 placed masters and 41 layers expected
