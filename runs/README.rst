Runs
====

Each row is one flow run of a level at full size, on the commit named. Timing is at SS (0.63 V, 100 C) with 5% derates and 30 ps uncertainty, scan flops in. Placement rows have ideal clocks and read after detailed placement, and their overflow is the global placer's congestion estimate (share of tiles over capacity). Clock-tree and global-route rows are the flow's own figures after its repair, with propagated clocks, and their overflow is the global router's.

========  =========  =======  =================  ========  ========  =========  ========  ===  ===========  ======
run       level      commit   stage reached      WNS (ps)  TNS (ns)  hold (ps)  overflow  DRC  utilization  cells
========  =========  =======  =================  ========  ========  =========  ========  ===  ===========  ======
place 1   aft_slice  397d98d  detailed place     -290      -542      -9.5       8.35%     \-   55.6%        67,934
place 2   aft_slice  4ce64ff  detailed place     -158      -102      -8.6       5.27%     \-   54.9%        66,467
place 3   aft_slice  6550dd3  detailed place     -35.4     -1.2      -8.9       3.35%     \-   53.7%        61,890
route 1   aft_slice  9c0423a  clock tree         +0.35     0         +14.4      \-        \-   60.0%        73,892
route 1   aft_slice  9c0423a  global route       -1.5      \-        +15.0      0         \-   61.1%        76,585
route 1   aft_slice  9c0423a  detail route [3]   \-        \-        \-         \-        38k  61.1%        76,585
route 2   aft_slice  7ff08cc  clock tree [4]     +0.90     0         +14.7      \-        \-   53.1%        74,128
route 3   aft_slice  68f3eeb  clock tree         -0.15     \-        +8.0       \-        \-   54.1%        86,453
route 3   aft_slice  6ed2be4  global route       +0.3      \-        \-         0         \-   54.2%        86,620
route 3   aft_slice  6ed2be4  GDS [6]            -50.5     -5.6      -3.2       \-        0    54.2%        86,620
eco 1     aft_slice  c3211dd  GDS [7]            -114.0    -3.0      -22.5      \-        0    \-           \-
eco 2     aft_slice  c3211dd  detail route [8]   \-        \-        \-         \-        \-   \-           \-
eco 3     aft_slice  7c868ee  GDS [10]           -17.1     -0.56     -8.8       \-        0    \-           \-
eco 4     aft_slice  6055589  GDS [11]           -33.7     -0.94     -5.0       0         0    \-           \-
eco 5     aft_slice  efc459b  GDS [13]           -33.7     -0.94     -5.0       \-        0    \-           \-
vt 1      aft_slice  1ea9b7f  database [14]      +15.0     0         +2.8       \-        \-   \-           \-
eco 6     aft_slice  5a2aea4  GDS [13]           +0.3      0         -12.8      \-        0    \-           \-
vt 2      aft_slice  2fe0e21  GDS [17]           +13.9     0         -1.3       \-        0    \-           \-
vt 3      aft_slice  53c50c1  GDS [14]           +15.9     0         -1.3       \-        \-   \-           \-
eco 7     aft_slice  53c50c1  GDS [13]           -0.7      -0.0007   -14.7      \-        0    \-           \-
eco 8     aft_slice  ebf4a8c  GDS [18]           +8.1      0         +8.0       \-        0    \-           \-
vt 4      aft_slice  ff7092a  GDS [32]           +8.1      0         +8.0       \-        0    \-           \-
chain 1   aft_slice  cc09cb3  GDS [34]           -65.6     -4.55     +8.0       \-        0    \-           \-
chain 2   aft_slice  6d17d52  GDS [35]           -64.9     -3.93     -49.2      \-        0    \-           \-
chain 2   aft_slice  6d17d52  GDS [36]           +10.6     0         -38.6      \-        0    51.2%        67,702
chain 3   aft_slice  a35661a  GDS [37]           +14.1     0         +6.2       \-        0    51.3%        67,798
chain 3   aft_slice  feee297  GDS [38]           +14.1     0         +6.2       \-        0    51.3%        67,798
chain 6   aft_slice  b1bcbef  GDS [42]           -113.8    -14.33    -0.8       0         0    53.5%        70,668
chain 6   aft_slice  bb27486  GDS [43]           -164.4    -8.10     -163.2     \-        0    \-           71,289
chain 6   aft_slice  1265a17  GDS [44]           -92.3     -0.76     +3.5       \-        0    53.9%        67,963
probe     aft_slice  fbfc3f5  detail route [45]  -70.0     -5.90     +1.3       0         0    53.7%        \-
chain 7   aft_slice  22bb1a3  GDS [47]           -82.1     \-        -31.4      0         0    54.5%        \-
chain 7   aft_slice  6b07860  GDS [48]           +11.1     \-        -24.4      \-        0    \-           \-
chain 7   aft_slice  6b07860  GDS [49]           -135.3    -1.50     -47.6      \-        0    \-           \-
chain 7   aft_slice  669e927  GDS [50]           +10.7     0         +8.0       \-        0    54.7%        70,018
chain 7   aft_slice  2831c96  GDS [52]           +10.8     0         +8.0       \-        0    54.7%        70,019
chain 8   aft_slice  2169a41  GDS [53]           +10.8     0         +8.0       \-        0    54.7%        70,019
chain 9   aft_slice  586ceb3  GDS [56]           +10.8     0         +8.0       \-        0    54.7%        70,019
chain 10  aft_slice  8d54960  GDS [59]           +11.2     0         +8.1       \-        0    54.7%        70,024
place 1   aft_top    4ce64ff  detailed place     -198      -1.0      +17.9      0.5% [1]  \-   75.6% [2]    60,423
place 2   aft_top    9c0423a  detailed place     -200      -0.37     \-         \-        \-   74.8% [2]    49,888
place 3   aft_top    f9720be  detailed place     -172      -0.32     \-         \-        \-   \-           \-
place 4   aft_top    400f860  detailed place     -188      -0.97     \-         \-        \-   \-           \-
place 5   aft_top    1833966  detailed place     -65       -2.2      \-         \-        \-   \-           \-
cts 1     aft_top    1833966  clock tree [5]     -44.8     \-        -635       \-        \-   \-           \-
cts 2     aft_top    2ba7b5b  clock tree         -44.8     \-        +15.0      \-        \-   \-           61,842
cts 2     aft_top    2ba7b5b  global route       -68.9     -19.9     +15.0      0         \-   \-           \-
place 6   aft_top    6e2e2dc  detailed place     -12.2     -0.20     +22.2      \-        \-   76.0% [2]    59,482
route 3   aft_top    b5a87e3  clock tree         -14.2     \-        -83.3      \-        \-   \-           \-
route 3   aft_top    b5a87e3  global route       -91.9     -1.4      -18.1      0         \-   \-           \-
route 3   aft_top    b5a87e3  GDS [6]            -40.2     \-        -60.8      \-        0    76.6% [2]    \-
eco 1     aft_top    c3211dd  detail route [9]   -657.1    -38.1     +3.0       \-        0    \-           \-
eco 2     aft_top    6055589  GDS [12]           -0.4      -0.0006   +4.8       0         0    \-           \-
eco 3     aft_top    603d975  GDS [15]           -1.4      -0.0014   +9.7       \-        0    \-           \-
vt 1      aft_top    2fe0e21  GDS [16]           -1.7      -0.0017   +9.8       \-        0    \-           \-
vt 1      aft_top    073616a  GDS [19]           -1.9      -0.0019   +9.8       \-        0    \-           \-
eco 4     aft_top    57387d9  GDS [20]           +5.7      0         -6.6       \-        0    \-           \-
eco 5     aft_top    6c39e00  GDS [21]           +4.4      0         +10.5      \-        0    \-           \-
eco 5     aft_top    e66a32a  GDS [22]           +4.4      0         +10.5      \-        0    \-           \-
eco 6     aft_top    bb7de4c  GDS [21]           -19.4     -0.019    +9.1       \-        0    \-           \-
vt 2      aft_top    82b099c  GDS [23]           +4.6      0         +10.2      \-        0    \-           \-
eco 7     aft_top    015d6be  GDS [21]           -22.1     -0.066    +8.2       \-        0    \-           \-
vt 3      aft_top    015d6be  database [24]      +11.5     0         +10.6      \-        \-   \-           \-
vt 3      aft_top    e6b2658  GDS [25]           +11.5     0         +10.6      \-        0    \-           \-
route 4   aft_top    183f737  clock tree         +0.7      \-        +15.0      \-        \-   75.2% [2]    \-
route 4   aft_top    183f737  global route       -30.5     \-        +1.0       0         \-   \-           \-
route 4   aft_top    183f737  GDS [26]           -35.9     -0.22     -28.2      \-        0    \-           \-
eco 1     aft_top    0fc2998  detail route [27]  -65.3     -0.28     +8.2       \-        \-   \-           \-
eco 1     aft_top    3675f6c  GDS [28]           -16.5     -0.019    +18.1      \-        0    \-           \-
eco 2     aft_top    71a1fa8  GDS [29]           +9.7      0         +14.0      \-        0    \-           \-
vt 4      aft_top    f11838c  GDS [30]           +10.1     0         +10.9      \-        0    \-           \-
eco 3     aft_top    70ab17f  GDS [31]           +9.9      0         +10.9      \-        0    \-           \-
vt 5      aft_top    5c66854  GDS [33]           +16.1     0         +10.9      \-        0    \-           \-
chain 3   aft_top    3f11ded  GDS [39]           -34.6     \-        -28.5      \-        0    \-           \-
chain 4   aft_top    3f11ded  GDS [40]           +9.8      0         +10.5      \-        0    \-           \-
chain 4   aft_top    3f11ded  GDS [41]           +16.0     0         +10.5      \-        0    \-           \-
chain 6   aft_top    b1bcbef  GDS [46]           -71.4     -0.18     -24.2      0         0    \-           53,217
chain 7   aft_top    14e1a2c  GDS [51]           -27.7     -0.08     -2.5       0         0    \-           \-
chain 8   aft_top    8041154  GDS [54]           +4.9      0         +2.9       0         0    \-           \-
chain 8   aft_top    8ce7994  GDS [55]           +2.1      0         -2.6       \-        0    \-           \-
chain 9   aft_top    586ceb3  GDS [57]           +2.0      0         +9.6       \-        0    \-           \-
chain 9   aft_top    586ceb3  GDS [58]           +3.5      0         +9.7       \-        0    \-           46,870
chain 10  aft_top    8d54960  GDS [60]           +23.9     0         +9.7       \-        0    \-           46,870
========  =========  =======  =================  ========  ========  =========  ========  ===  ===========  ======

[1] Tiles at 1.16 in the top 0.5%; the 63% that read as overflowed lie over the slices, which block M2 to M6. [2] The slices count as macros. The top's figures are in the functional mode's constraints (``constraints/aft_top_func.sdc``), read on the database of ``make top-place``. Place 1 used the slice views of an earlier slice placement, places 2 to 5 those of slice route 1's clock tree. [3] Stopped in the second of the router's passes, 2 h 5 min in. The DRC count is the router's own after its first pass (38,162 markers). [4] The frozen outline, 117.342 x 190.62 um. Stopped after the clock tree to free the cores for CI. [5] Stopped in hold repair, which read the tree's latency as a hold miss at every SE pin. Place 6 is in the flow's own constraints (``aft_top_place.txt``), in the frozen outline.

[6] Timing from the whole sign-off run on the routed database (functional mode, SS); the DRC column is the detailed router's final count. Route 3's flow figures at the top are in the flow's own constraints, which time the scan inputs at the functional period.

[7] ECO stage on route 3's database, its own figures after routing (OpenRCX, flow constraints of the functional mode); not run through sign-off. [8] Crashed in detailed routing (signal 11) after 14,353 ``pin not visited`` lines on nets that it had not touched.

[9] ECO stage on route 3's database, its own figures after routing (OpenRCX, functional mode); the slew buffers that it added were timed with no wire. Not taken, and not run through sign-off.

[10] ECO stage with placement estimates for the changed nets, its own figures after routing (OpenRCX, functional mode). Its new nets had no guide and no wire; sign-off's LVS read 441 nets open, and the run was stopped there. [11] Whole sign-off run on the routed database (setup at SS, hold at FF); 13 nets open, 0 global-route overflow on the 970 nets routed. [12] ECO stage on route 3's database, its own figures after routing (OpenRCX, functional mode, hold at FF), against the views of slice ECO 3; written after the extraction, so its wires lack their patches. Not run through sign-off.

[13] Sign-off's parasitics, slack and clocks checks alone (``--only``; ECO 7 electrical as well) on the routed database; hold at FF. [14] The threshold-voltage stage's own timing on the sign-off parasitics of its source, whose wires it keeps; vt 1 fed ECO 6 and had no final report, vt 3 had no sign-off run. [15] Sign-off's parasitics, slack, clocks and electrical checks alone, against the views of slice ECO 4; hold passed. [16] Sign-off run with every check but DRC, against the views of slice vt 2, on the GDS merged with that slice's. [17] Whole sign-off run on the routed database (setup at SS, hold at FF): no net open, and routing, DRC and LVS pass. [18] Whole sign-off run on the routed database (commit fa15107, setup at SS, hold at FF): SIGNOFF PASS. [19] Whole sign-off run with ``--record`` against slice ECO 8's views, on the GDS merged with that slice's (setup at SS, hold at FF): DRC passes on 266 of 1,326 windows. [20] Sign-off's parasitics, slack, clocks and electrical checks alone against slice ECO 8's views; hold at FF. Not taken. [21] The same checks alone. ECO 5: setup and slew pass, port skew open. ECO 6: port skew passes, setup misses at scan_out[19] and slew at 2 pins. [22] Whole sign-off run with ``--record`` against slice ECO 8's views: 27 checks pass, DRC on 266 of 1,326 windows among them; open are size and port skew. [23] The threshold-voltage stage on ECO 6 (``build/aft_top_r3_eco6_vt``); whole sign-off run with ``--record`` against slice ECO 8's views: 28 checks pass, port skew and DRC on 266 of 1,326 windows among them; open is only size. [24] The threshold-voltage stage on ECO 7 (``build/aft_top_r3_eco7_vt``); sign-off's parasitics, slack, clocks and electrical checks alone pass, and later, with its GDS, every check but DRC and the RTL's bench, coverage and mutants passes but for size. No DRC run. [25] The same database; whole sign-off run with ``--record`` against slice ECO 8's views: 28 checks pass, DRC on 266 of 1,326 windows among them; open is only size. The top's recorded database. [26] Route 4: the queue counts' two-step update (39,730 cells by sign-off's count) through the flow on route 3's settings, ten threads; sign-off's parasitics, slack, clocks and electrical checks alone, against slice ECO 8's views (utilization from the floorplan's report). [27] The ECO stage on route 4 with sign-off's parasitics of it; its own figures after repair. Detailed routing stopped with DRT-1231 (no access point) on the scan input of a flop the ECO had not touched, and the stage was run again with that flop's nets rerouted as well, which stopped on another untouched flop; a third run keeps a free site beside each new or resized cell. [28] The third run of route 4's ECO 1 (``build/aft_top_r4_eco1``); sign-off's parasitics, slack, clocks and electrical checks alone: hold passes at every corner (the column gives the ECO's own SS figure), 21 pins over the slew limit, port skew 76.4 ps on core_clk. [29] Route 4's ECO 2 (``build/aft_top_r4_eco2``): lane 0's late clock leaf fed from a buffer 22 um away, five hold buffers off u_slice3's scan inputs; sign-off's parasitics, slack, clocks and electrical checks alone: slack and clocks pass (port skew 52.6 and 47.1 ps at SS), 8 pins over the slew limit. [30] The threshold-voltage stage on route 4's ECO 2 (``build/aft_top_r4_eco2_vt``); whole sign-off run with ``--record`` against slice ECO 8's views (commit 12c0222): 28 checks pass, size, DRC on 266 of 1,326 windows, LVS and IR among them; electrical fails on 4 pins over the slew limit at SS. [31] Route 4's ECO 3 (``build/aft_top_r4_eco3``): three LVT drivers resized; whole sign-off run with ``--record`` against slice ECO 8's views (commit 70ab17f): SIGNOFF PASS, 29 checks. The top's recorded database. [32] The threshold-voltage stage on slice ECO 8 with 15 scan-input buffers named to LVT (``build/aft_slice_r3_eco8_vt``); whole sign-off run with ``--record``: SIGNOFF PASS, 27 checks. The slice's recorded database. [33] The threshold-voltage stage on route 4's ECO 3 with nine reset buffers named to LVT (``build/aft_top_r4_eco3_vt``); whole sign-off run with ``--record`` against slice vt 4's views (commit 5c66854): SIGNOFF PASS, 29 checks; flat timing with slice vt 4 passes. The top's recorded database. [34] ``make signoff``'s chain in a clean clone, through the slice's base flow; sign-off's parasitics, slack and electrical checks alone (hold passes at every corner, the column gives the flow's margin after global routing), 57 pins over the slew limit at SS. [35] The chain's slice ECO on chain 1's database (chain 2, the same clone), routed after two DRT-1231 retries; its own figures on OpenRCX after the route, hold at FF. [36] The chain's threshold-voltage stage on it; whole sign-off run (the chain's ``signoff-slice`` stage, commit 6d17d52's table): 24 checks pass, setup and DRC among them; slack fails on hold at TT and FF (the column gives FF), electrical on 28 pins over the slew limit at SS, and record against the recorded slice; utilization and cells by sign-off's count. [37] The chain's second slice ECO round and second threshold-voltage stage on chain 2's first-round database (chain 3, the same clone); whole sign-off run (``signoff-slice``): 25 checks pass, hold among them (FF in the column); electrical fails on 3 pins over the slew limit at SS, and record on the wire length against the recorded slice. [38] The same round with one inverter resized by name for those pins: whole sign-off run, 26 checks pass, electrical among them; only record fails, on the wire length (662,145 um against the recorded slice's 677,560 um). [39] ``make signoff``'s chain in a clean clone (chain 3, the table of commit 3f11ded), the top's base flow on the base slice's views, filled and written to GDS in chain 4: 0 router markers; the column gives the first ECO's reading before its edits, on sign-off's extraction against the views of the slice's second threshold-voltage stage (setup at SS, hold at SS). [40] The chain's top ECO on it (chain 4), routed after two DRT-1231 retries; sign-off's parasitics, slack, clocks and electrical checks alone (hold at FF): slack passes, electrical fails on 16 pins over the slew limit at SS, clocks on the mesh clock's port skew (76.6 ps at SS). [41] The chain's threshold-voltage stage on it; its own figures on sign-off's extraction of the ECO (hold at FF). Its whole sign-off run (the chain's ``signoff`` stage) was running when this row was written. [42] ``make signoff``'s chain 6 in a clean clone: the repaired decrement pool and the slice of 117.342 x 181.98 um; sign-off's parasitics, slack, clocks and electrical checks alone (hold at SS; 108.4 ps of clock slew at TT, 86 pins over the slew limit at SS); utilization by ``check_floorplan.py``. [43] The chain's first slice ECO round on it, with swaps of one layout keeping their wires (commit bb27486); its own figures on OpenRCX after the route, setup and hold at SS. Its first try (commit b1bcbef's scripts) read -287.0 ps and -172.9 ps and was not taken. [44] The second ECO round and threshold-voltage stage (slice vt 2); whole sign-off run (``signoff-slice``, hold at FF): 22 checks pass, DRC, LVS, IR and clock slew among them; slack fails on setup at SS, electrical on 38 pins over the slew limit at SS, record against slice vt 4, and rtl and gatesim only on rows of ``signoff/pending`` under which nothing failed; utilization and cells by sign-off's count. [45] Probe from chain 6's placement with the clock leaves split after the tree (``CTS_CLOCK_SPLIT``), routed with no marker (not filled or written to GDS); sign-off's parasitics, slack, clocks and electrical checks alone on it (hold at FF): clocks pass (57.9 ps at TT), 50 pins over the slew limit at SS. Overflow and utilization are the global route's. [46] The chain's top base flow on the base slice's views; sign-off's parasitics, slack, clocks and electrical checks alone against those views (hold at FF): 235 pins over the slew limit at SS, mesh_clk port skew 51.9 ps. Its first ECO round was stopped after its repair, which read setup -58.7 ps at SS against the final slice's views. [47] ``make signoff``'s chain 7 (run record "make signoff: repair margins, the slices' clock delay at the top, the slice's swap before its ECO"): the slice's base flow with the tree's 40 ps setup margin, 0 ps at global routing and 20% slew margin; setup at SS and hold at FF on sign-off's extraction as the stages after it read them; utilization by ``check_floorplan.py``; the DRC column is the detailed router's count. [48] The threshold-voltage stage on it (``slice-vt``), its own figures on the base's extraction. [49] The table's ECO round on it with clock and slew splits; its own figures after routing (OpenRCX, setup at SS, hold at FF); not taken. [50] The ECO round without splits or port buffer and the second threshold-voltage stage, which swapped nothing (slice vt 2); whole sign-off run (``signoff-slice``, hold at FF): 25 checks pass, clock slew 59.5 ps at TT; electrical fails on ``port_buffers`` (``scan_in[0]``) and record against slice vt 4. Cells by sign-off's count of placed cells. [51] The chain's top base flow on the base slice's views, with the slices' clock pins delayed after the tree; sign-off's parasitics, slack, clocks and electrical checks alone against those views (hold at FF): 37 pins over the slew limit at SS, port skew 77.1 ps on core_clk and 72.1 ps on mesh_clk at SS, clock slew 75.9 ps at TT. Its first ECO round was stopped in its detailed route. [52] The ECO round again with its buffer on ``scan_in[0]`` (commit 2831c96), the second threshold-voltage stage (slice vt 2); whole sign-off run (``signoff-slice``, hold at FF): 26 checks pass, clock slew 59.5 ps at TT; ``record`` alone fails, against slice vt 4's outline. [53] ``make signoff``'s chain 8 from an empty ``build/`` (run record "make signoff from a clean machine: the slices' clock 30 ps late at the top, one top ECO round"), the slice's stages keyed at commit 2169a41, whose slice inputs are those of 2831c96: slice vt 2, the same database as chain 7's; whole sign-off run (``signoff-slice``, hold at FF): 27 checks pass, ``record`` alone fails against slice vt 4; a second whole run with ``--record`` read SIGNOFF PASS (its rows were not committed, since the record is renewed with both levels). [54] The chain's top base flow with the slices' port registers aimed 30 ps after the top's registers, on the base slice's views; sign-off's parasitics, slack, clocks and electrical checks alone against the final slice's views (hold at FF): slack passes, 45 pins over the slew limit at SS, port skew 72.9 ps on core_clk and 76.2 ps on mesh_clk at SS, clock slew 72.6 ps at TT. [55] The top's ECO round (commit 8ce7994's named lift and resizes) and threshold-voltage stage (``build/aft_top_vt``); the stage's own figures on sign-off's extraction of the round (hold at FF). Its whole sign-off run (the chain's ``signoff`` stage) read SIGNOFF FAIL: 25 checks pass; slack (hold at FF, 3 endpoints), clocks (clock slew at TT, 1 pin), electrical (3 pins over the slew limit at SS), levels and record fail. [56] ``make signoff``'s chain 9 (run record "make signoff: the top's second ECO round, both levels recorded"): chain 8's slice vt 2; whole sign-off run with ``--record`` (``scripts/signoff.sh slice``), then again with the recorded rows: SIGNOFF PASS, 27 checks. The slice's recorded database. [57] The top's second ECO round on chain 8's top vt (``build/aft_top_eco2``: two repeaters each on two split trunks and on ``u_steer.req_slot[26]``'s clock, 2 slew and 8 hold buffers); its own figures on OpenRCX after the route (hold at FF). [58] The second threshold-voltage stage on it (``build/aft_top_vt2``, no cell swapped); whole sign-off run with ``--record`` against slice vt 2's views: SIGNOFF PASS, 29 checks. The top's recorded database; the project's flat timing of the pair fails (-32.2 ps setup at SS, -0.8 ps hold at FF). Cells by sign-off's count of placed cells. [59] ``make signoff``'s chain 10 from an empty ``build/`` (run record "make signoff from an empty build: the scan inputs' feed-through mended in a second slice ECO round"): slice vt 2 as in chains 8 and 9, then the second slice ECO round for the scan inputs' paths (``build/aft_slice_eco2``) and the third threshold-voltage stage, which swapped nothing (slice vt 3); whole sign-off run (``signoff-slice``, hold at FF): SIGNOFF PASS, 28 checks. The slice's recorded database. Cells by sign-off's count of placed cells. [60] The top's stages as in chains 8 and 9, the last threshold-voltage stage against slice vt 3's views with slice vt 3's GDS merged (``build/aft_top_vt2``, no cell swapped); whole sign-off run against slice vt 3's views (the chain's ``signoff`` stage, hold at FF): SIGNOFF PASS, 30 checks; the project's flat timing of the pair passes (setup +8.6 ps at SS, hold +8.1 ps at FF). The top's recorded database. Cells by sign-off's count of placed cells.

Records: ``chain_10.rst`` (``make signoff`` from an empty ``build/``, the scan inputs' feed-through mended in a second slice ECO round, both levels signed off), ``chain_9.rst`` (the top's second ECO round and threshold-voltage stage, both levels' whole runs with ``--record``, flat timing), ``chain_8.rst`` (``make signoff`` from an empty ``build/``, the slices' clock 30 ps late at the top, one top ECO round), ``chain_7.rst`` (``make signoff`` with repair margins, the slices' clock delay set at the top, the slice's swap ahead of one ECO round), ``chain_6.rst`` (``make signoff`` on the repaired decrement pool and the 54% slice outline: both base flows, the slice's ECO rounds, the clock split after the tree), ``chain_4.rst`` (the top's ECO and threshold-voltage stage in the chain, sign-off's timing checks on the ECO, the top's second ECO round), ``chain_3.rst`` (the slice's second ECO round and threshold-voltage stage, its sign-off runs before and after one named resize), ``chain_2.rst`` (the chain's two branches side by side, the slice's ECO with its DRT-1231 retries, threshold-voltage stage and sign-off), ``chain_1.rst`` (the first run of ``make signoff``'s chain), ``top_route_4.rst`` (route 4, its ECOs 1 to 3, the threshold-voltage stages vt 4 and vt 5, their whole runs and flat timing), ``slice_eco_5.rst`` (ECOs 5 to 8, the threshold-voltage stages, the slice's passing runs), ``top_eco_5.rst`` (ECO 5's whole run, flat timing, ECO 6 and its threshold-voltage stage, ECO 7), ``top_eco_4.rst`` (ECOs 4 and 5), ``top_eco_3.rst`` (ECO 3, its threshold-voltage stage, vt 1's whole run and flat timing), ``top_eco_2.rst``, ``slice_eco_3.rst`` (ECOs 3 and 4), ``top_eco_1.rst`` (the top's grid and ECO 1), ``slice_eco_1.rst`` (ECOs 1 and 2), ``slice_route_3.rst``, ``top_route_3.rst``, ``slice_place_1.rst``, ``slice_place_2.rst``, ``slice_route_1.rst`` (routes 1 and 2), ``top_place_1.rst``, ``top_place_2.rst``. The pictures ``aft_slice_route.png`` and ``aft_top_route.png`` are the flow's final images of the routed levels, ``aft_slice_eco8.png`` that of slice ECO 8 and ``aft_top_vt1.png`` that of top vt 1 and ``aft_top_eco7_vt.png`` that of top ECO 7's threshold-voltage stage and ``aft_top_r4_eco2_vt.png`` that of route 4's threshold-voltage stage on ECO 2 and ``aft_top_r4_eco3.png`` that of route 4's ECO 3 and ``aft_slice_chain1.png``, ``aft_slice_chain2.png`` and ``aft_slice_chain3.png`` those of chain 1's base slice, chain 2's threshold-voltage stage and chain 3's second threshold-voltage stage, and ``aft_top_chain4.png`` that of chain 4's top ECO, ``aft_slice_chain6.png`` and ``aft_top_chain6.png`` those of chain 6's base slice and base top, ``aft_slice_chain7.png`` and ``aft_top_chain7.png`` those of chain 7's final slice vt 2 (row [52]) and base top, ``aft_top_chain8.png`` that of chain 8's top vt (row [55]) ``aft_top_chain9.png`` that of chain 9's top vt 2 (row [58]) and ``aft_top_chain10.png`` that of chain 10's top vt 2 (row [60]), the top's recorded database. ``aft_slice_place.png`` and ``aft_top_place.png`` are written by ``make slice-report`` and ``make top-report`` (placement with the congestion map) and reduced with ImageMagick (``convert -resize 480x -colors 48``) before they are committed. The report excerpts ``aft_slice_place.txt`` and ``aft_top_place.txt`` are written by the same targets.
