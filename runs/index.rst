Runs
====

Every run that decided something, failed ones included. Timing is at SS with 5% OCV and 35 ps of setup
uncertainty; hold is the worst of the corners the stage timed. Overflow is gcell edges over the router's reduced
capacity (real tracks were free in every case). Area is standard-cell area with the utilization the flow printed.

=====  =========  =======================================  ========  =========  ========  ========  ====  ======================
Run    Commit     What changed                             Stage     WNS (ps)   TNS (ps)  Hold      DRC   Area
=====  =========  =======================================  ========  =========  ========  ========  ====  ======================
e1     11ff450    first partition flow, SLOTS 8            placed    +100.8     0         -6.4      --    51.5%
e1     11ff450                                             routed    +13.3      0         +6.3      0     12,516 um2, 57%
e1     11ff450                                             ECO       +26.6      0         +7.2      0     about 10,500 hold bufs
e2     b6d7d6e    SLOTS 12, 30 ps input hold budget        tree      +48.6      0         +5.0      --    13,435 um2, 56.1%
e3     b6d7d6e    each SRAM clock pin on its own buffer    tree      +52.1      0         +7.1      --    13,028 um2, 54.4%
e4     b6d7d6e    scan re-order after the tree             final     +62.2      0         +15.8     0     broke equivalence
e5     129b0c2    re-order dropped, BUFx12f on tied pins   final     +77.0      0         +12.5     0     13,093 um2, 55%
t1     5f1e776    first top, old partition views           routed    -64.6      -7,447    +1.0      0     192 edges over
t2     40e5d06    new views, column clock branches         routed    +3.1       0         +12.6     0     71.5% of the core
e6     --         SLVT clock buffers (dropped: base Vt)    ECO       +33.6      0         +11.4     0     12,914 um2, 54%
e7     3e2f2ca    strongest RVT clock buffers              ECO       +64.1      0         +10.9     0     13,169 um2, 55%
e7     3e2f2ca    (whole sign-off: SIGNOFF PASS)           sign-off  +75.5      0         +10.7     pass  5,779.9 um2 cells
t3     --         driver band, port buffers, balance       ECO       -3.4       -13.0     -11.9     0     sign-off -44.5 / -42.8
t4     --         double width on every column net         GR        stopped    --        --        --    3 edges over on M7
t5     --         aim raised to the latest gate            ECO       -13.5      -66.1     -24.6     0     72% of the core
t6     --         aim at the partitions' latency           ECO       +2.5       0         -26.4     0     sign-off -28.5 / -13.8
t7     d15702c    column nets widened from 200 ps          ECO       +3.2       0         -26.3     0     202,355 um2, 72%
t7     d15702c    (whole sign-off)                         sign-off  -28.8      -10,940   -13.8     10    see top_closure.rst
e9     cac2a70    vias off the memories' pin edges         sign-off  +75.5      0         +10.7     pass  views as e7
t8     --         sign-off's references, scan_clk route    sign-off  -19.5      --        -3.5      --    slack run only
t9     --         stronger gate stages                     ECO       +0.1       0         +1.5      --    not signed off
t10    --         extraction before the constraints        sign-off  +7.4       0         -8.9      --    IR 1.29 / 1.42%
t11    b385dce    typical scenes, hold trim and pad        sign-off  -20.1      --        pass      --    2 ends
t12    f274fff    padding keeps the setup margin           ECO       +2.1       0         +1.7      --    release flow
rel    f274fff    release 1.0, partition (whole sign-off)  sign-off  +75.5      0         +10.7     pass  SIGNOFF PASS
rel    f274fff    release 1.0, top (whole sign-off)        sign-off  +7.6       0         -4.8      pass  SIGNOFF OPEN, slack
t13    a9c983e    hold pads in RVT, LVT, then SLVT         sign-off  +7.6       0         +1.7      --    slack, electrical, clocks
rel    a3b3a89    release 1.1, partition, --release        sign-off  +75.5      0         +10.7     pass  SIGNOFF PASS
rel    a3b3a89    release 1.1, top, --release              sign-off  +7.6       0         +1.7      pass  SIGNOFF PASS
t14    --         aim at the partitions' mean arrival      sign-off  +19.0      0         -3.5      --    not taken, skew 111.5
t15    --         aim at the partitions' mean pin          ECO       -3.2       -3.8      -3.4      --    not taken
t16    --         runs of placed stages to the gates       ECO       +9.7       0         +7.0      --    root gates still late
t18    --         gates beside registers, no tree waits    sign-off  +8.0       0         -1.2      --    flat and clocks pass
t20    --         far registers on buffers of their own    ECO       +5.7       0         -34.3     --    skew 60.3, not taken
t22    --         far buffer BUFx16f, setup repair 30 ps   sign-off  +7.4       0         -9.1      --    not taken
t23    --         far nets with trees, SLVT swap in pads   ECO       +6.6       0         +10.0     --    far registers late
t24    e675ec2    t18's tree, t23's pad step               sign-off  +8.0       0         +5.8      --    flat passes, skew 75.2
rel    5953db8    release 1.2, partition, --release        sign-off  +75.5      0         +10.7     pass  SIGNOFF PASS
rel    5953db8    release 1.2, top, --release              sign-off  +8.0       0         +5.8      pass  record only: cell area
rel    432c9d5    release 1.2, top, again, record renewed  sign-off  +8.0       0         +5.8      pass  SIGNOFF PASS
t25    --         tree builder's nets at double width      sign-off  +1.7       0         -9.0      --    not taken
t26    --         one balance round on sign-off's SPEF     balance   --         --        --        --    read arbiter unmoved
rec    a5a9607    whole --record, partition                sign-off  +75.5      0         +10.7     pass  SIGNOFF PASS
rec    a5a9607    whole --record, top                      sign-off  +8.0       0         +5.8      pass  SIGNOFF PASS
rel    b33d379    release 1.3, partition, --release        sign-off  +75.5      0         +10.7     pass  SIGNOFF PASS
rel    b33d379    release 1.3, top, --release              sign-off  +8.0       0         +5.8      pass  SIGNOFF PASS
e10a   --         LVT tree, gate copies, no tree hold      ECO       +96.3      0         +8.8      0     3,611 hold bufs
e10b   --         e10 with a 20 ps skew bound              ECO       +79.3      0         +8.9      0     not taken, 286.4 ps
e10    66e14cc    e10a, memory buffers sized to the mean   ECO       +125.1     0         +9.0      0     3,411 hold bufs
rec    66e14cc    whole --record, partition e10            sign-off  +145.1     0         +7.8      pass  SIGNOFF PASS
t27a   --         release 1.3's top flow, partition e10    ECO       +11.9      0         +10.0     0     8,177 hold bufs
t27    --         top clock cells LVT, no tree hold round  ECO       +15.0      0         +10.9     0     skew 51.1, 5,899 bufs
t28    --         scan_clk from the east edge's north end  ECO       +22.6      0         +16.1     0     7,035 hold bufs
t29    --         t28, aim under the late derate           ECO       +15.7      0         +10.8     0     skew 43.1, 6,649 bufs
t30    --         t28's ECO with the hold trim             ECO       +44.8      0         +9.2      0     4,050 hold bufs
t31    68540e5    t29 with the trim                        sign-off  +22.5      0         -7.2      --    AHB inputs, 4,036 bufs
t32    81db8fd    AHB-Lite inputs padded to 30 ps          sign-off  +22.5      0         -6.6      --    fab reset synchronizer
t33    bc52cb0    every fab_clk end padded to 30 ps        sign-off  +22.5      0         +3.0      --    slack passes, 4,185 bufs
rec    bc52cb0    whole --record, top t33                  sign-off  +22.5      0         +3.0      pass  SIGNOFF PASS
e11    --         input hold budget 40 ps, scan_in 35      ECO       +44.2      0         +8.6      0     3,328 hold bufs
t34    --         top on e11's views                       ECO       +19.8      0         +7.6      0     scan_in 1.4 ps early
e12    e85c6e9    input hold budget 38 ps, scan_in 30      ECO       +48.4      0         +9.0      0     3,307 hold bufs
t35    e85c6e9    top on e12's views                       sign-off  +18.1      0         +3.4      --    skew 57.1, not taken
rel    4192f6b    release 1.4, partition, --release        sign-off  +145.1     0         +7.8      pass  SIGNOFF PASS
rel    4192f6b    release 1.4, top, --release              sign-off  +22.5      0         +3.0      pass  SIGNOFF PASS
t36    --         mended RTL, release 1.4's flow           sign-off  +22.0      0         -10.3     --    skew 61.0, east trunk
t37    --         branches level with the trunk            sign-off  +18.2      0         -4.6      --    skew 52.6
t38    --         t37, pins resized after routing          ECO       +15.1      0         +8.3      0     skew 67.1, not taken
t39    --         t37, pins' flavour trimmed               ECO       +13.3      0         +2.2      0     skew 57.3, not taken
t40    --         t37, last north stage sized              sign-off  +24.7      0         -3.5      --    skew 49.9, fab_clk ends
t41    5a4d841    t40, fab_clk ends padded to 45 ps        sign-off  +24.7      0         +4.8      --    skew 49.9, 4,015 bufs
rec    5a4d841    whole --record, top t41                  sign-off  +24.7      0         +4.8      pass  SIGNOFF PASS
t42    ac3b85a    partition scan_in pins padded to 35 ps   sign-off  +24.7      0         +4.8      --    input floor, 4,021 bufs
rel    ac3b85a    release 1.5, partition, --release        sign-off  +145.1     0         +7.8      pass  SIGNOFF PASS
rel    ac3b85a    release 1.5, top t42, --release          sign-off  +24.7      0         +4.8      pass  SIGNOFF PASS
=====  =========  =======================================  ========  =========  ========  ========  ====  ======================

Runs marked ``--`` were builds of uncommitted states between two commits; what they decided went into the next
commit, but for t14, t15, t20 to t23, t25, t26, e10b, e11, e12 and t34 to t40, which were not taken
(``top_closure.rst``, ``engine_closure.rst``). Overflow: t7's global routing left 231 gcell edges over the router's
reduced capacity, all with free tracks. Records: ``engine_closure.rst`` (e1 to e12), ``top_first_pass.rst`` (t1,
t2), ``top_closure.rst`` (t3 to t42 and the releases), ``function.rst`` (bench, coverage and mutants),
``hold_buffers.rst`` (hold buffers by cause, t7, release 1.0, t24, e10, t33 and t41), ``views.rst`` (the hand-off
views and their read-back), ``power.rst`` (power and the IR sum, t7 to t41). ``signoff.csv`` holds the figures of
the whole sign-offs of both levels with ``--record`` on the builds of e10 and t41 (rows ``rec``; the top's flow of
commit 5a4d841); ``signoff_btree_engine.txt`` and ``signoff_btree_top.txt`` are excerpts of those two runs.
``signoff_release_1_5.txt`` is an excerpt of release 1.5's run (one ``make signoff SIGNOFF_FLAGS="--release -j 12"``
on a clean checkout of commit ac3b85a, which rebuilt the layouts of e10 and t42 byte for byte), with its own checks,
and ``signoff_release_1_4.txt`` of release 1.4's (commit 4192f6b, the layouts of e10 and t33).
