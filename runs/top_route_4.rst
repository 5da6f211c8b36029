aft_top route 4: the cheaper queue-count update through the flow
===============================================================

Route 4 took the top from synthesis to GDS with the queue counts' two-step update (commit 445dbf7, merged as 183f737), on route 3's settings and outline, ten threads on pinned cores (``make top-finish``, ``TOP_THREADS=10``, ``build/aft_top_r4``), against slice ECO 8's views. The flow files were those of commit 183f737.

Synthesis and size
------------------

Sign-off's size check alone on route 4's synthesized netlist (``--only size``, ``build/signoff/top_r4_size``)::

  cells pass 39730 cells (at most 45000), buffers and ties aside; 30000 planned
  pending/* fail nothing fails under the pending row aft_top:size: remove the row

against 47,041 in route 3's netlist. The floorplan reads 75.2% utilization with the slices as macros (route 3: 75.6%).

Placement to detailed route
---------------------------

Stage times on ten threads: global placement 17 minutes, the clock tree and its repair 9 minutes, global route with repair 20 minutes, detailed route 1 h 25 min (route 3: 2 h 50 min on four threads). After the tree, repair ended at +0.7 ps setup and hold at its 15 ps margin (3,619 hold buffers); at global route, with no overflow (M7 at 0.02%), setup ended at -30.5 ps on the flow-only scan path into ``u_mesh_fifo/flit_data_q[32]``'s scan input (the flow leaves ``scan_en`` free; sign-off times it only in the shift mode at 10 ns) and hold 14 ps inside its margin::

  final |       4 |      84 |       13 |      0 |     5 |    +0.0% |  -30.457 |   -20747.0 |      -52.9 |      4 | u_mesh_fifo/flit_data_q\[32\]$_DFF_P_/SI

Detailed routing ended with no markers (2,774 after the first pass, then 55, 3, 3, 0). Route 3 at the same stages read -14.2 and -91.9 ps of setup.

Sign-off's timing checks on the routed database
-----------------------------------------------

``--only parasitics,slack,clocks,electrical`` on ``6_1_fill`` (five jobs, ``build/signoff/top_r4_rc``, 11 minutes)::

  fail setup/func/SS: -0.035924 ns (at least 0), scan_in[12] to u_slice3/scan_in[0]; 10 of 12625 endpoints miss
  fail hold/func/FF: -0.02586 ns (at least 0), u_slice0/room_out[23] to u_crossbar/room_in[92]$_SDFF_PN0_/D; 132 of 12625 endpoints miss
  fail slew/func/SS: 287 pins over; worst place23318/Y 0.4447 ns (at most 0.32)
  fail port_skew/func/SS/core_clk: 0.090467 ns (at most 0.0625), g_lane[0].u_lane/skid_data_q[4]$_DFFE_PP_/CLK at 0.8623, mean 0.7719; 38 of 337 port registers over
  fail port_skew/func/SS/mesh_clk: 0.09524 ns (at most 0.05), scan_out[19]$_DFF_P_/CLK at 0.4132, mean 0.3179; 1 of 46 port registers over
  fail slew/func/TT: 71.077 ps (at most 60), g_lane[0].u_lane/skid_data_q[4]$_DFFE_PP_/CLK; 9 of 5494 pins over

Route 3 read -40.2 ps setup and -60.8 ps hold here. Setup, hold and data slew are what the ECO steps already repair (route 3's ECOs). The clock misses are new and have two causes, read from the clock paths at SS with sign-off's parasitics:

- All 66 late core_clk registers are request lane 0's port registers at the strip's west end. Their ten leaves hang on ``clkbuf_5_10_0_core_clk_regs``, which the tree left at (128.1, 228.2) um, 100 um east of every one of them (x = 15 to 37 um, around the two configuration SRAMs): leaf 10 took 93 ps for 6.8 fF of load. Leaf 16 also drives the two SRAMs' clock pins, which the flow hangs on the nearest register leaf after the tree (25 fF each in their Liberty): 57.7 fF, 105 ps, and 79 ps of slew at its 12 registers.
- ``scan_out[19]``, the mesh chain's last register at the die's south edge, is clocked from ``clkbuf_3_0_0_mesh_clk`` through two repeaters and 310 um of wire, 68 ps after the mesh port registers' reference at SS.

A probe with placement estimates (``estimate_parasitics -placement`` on the routed database) measured the fixes one after another at the registers' clock pins: a buffer of its own for each SRAM clock pin, -24 ps at leaf 16; ``clkbuf_5_10_0`` moved to the middle of its leaves, -24 and -29 ps; resized to BUFx16f there, -16 ps more (-64 and -45 ps in all); ``wire24426`` fed one level higher, -40 ps at ``scan_out[19]``, and two levels higher, -74 ps; feeding ``wire24425`` one level higher instead made it 2 ps later.

ECO 1
-----

Two new ECO steps carry those fixes (commit 0fc2998): ``ECO_MACRO_CLOCK_BUFFERS`` puts a buffer of its own beside the clock pin of every instance of a macro, and ``ECO_CLOCK_MOVE`` moves a clock buffer to the middle of its loads' span and resizes it. ECO 1 ran on route 4 with route 4's sign-off parasitics and these settings, ten threads on cores 5 to 14 (``build/aft_top_r4_eco1``)::

  TOP_ECO_REGRID=                      (route 4's grid comes from the current PDN_TCL)
  TOP_ECO_CLOCK_LIFT="wire24426 wire24426"
  TOP_ECO_MACRO_CLOCK_BUFFERS="fakeram7_256x32 clk BUFx12f_ASAP7_75t_L"
  TOP_ECO_CLOCK_MOVE="clkbuf_5_10_0_core_clk_regs BUFx16f_ASAP7_75t_L"

with the defaults for the rest: the slew split of the top's broadcasts, the hold-buffer removal (5 20 20) and the outer slices' clock-pin chains (two repeaters and three buffers beside each pin, as in top ECO 7; route 4's tree again reached those pins over 164 and 161 um of wire). Its own lines::

  [INFO FLW-0977] Nets with a pin over 300.0: 385; split 384, with 995 new buffers.
  [INFO FLW-1018] 2 fakeram7_256x32 clock pins clk driven by a BUFx12f_ASAP7_75t_L each.
  [INFO FLW-1021] clkbuf_5_10_0_core_clk_regs moved from (128.1, 228.2) to (26.2, 233.0) um as BUFx16f_ASAP7_75t_L.
  [INFO FLW-1012] wire24426 moved from clknet_3_0_0_mesh_clk to clknet_2_0_0_mesh_clk, about 41.0 ps earlier.
  [INFO FLW-1012] wire24426 moved from clknet_2_0_0_mesh_clk to clknet_1_0_0_mesh_clk, about 31.3 ps earlier.
  [INFO FLW-0994] Hold buffers removed: 9.
  [INFO RSZ-0038] Inserted 803 buffers in 358 nets.
  [INFO RSZ-0032] Inserted 30 hold buffers.
  [INFO FLW-0971] repair, slow: setup -65.3 ps, hold 8.2 ps
  [INFO FLW-0971] repair, fast: setup 88.8 ps, hold 15.0 ps

The setup that repair could not mend is on the scan inputs of u_slice3 and u_slice0 (-65.3 ps at u_slice3/scan_in[0], -29.9 ps at u_slice0/scan_in[0]), paths of three buffers from the top's ports to the slices' pins, whose input budget counts from the top registers' mean latency (818 ps at SS) and whose capture the slices' views give from their clock pins. The ECO's own reading of these paths before any edit was -53.5 ps, where sign-off read -35.9 ps; the pin chains then cost about 12 ps.

Detailed routing stopped in its third pass::

  [ERROR DRT-1231] Pin g_lane\[1\].u_lane/wait_count_q\[1\]$_SDFF_PN0_/SI does not have access point

on a flop that the ECO had not touched. ``ECO_REROUTE_NETS`` now finds a bus bit's net whose bracket escapes make and the environment drop (commit 56ead13), and ECO 1 ran again with the three nets of that flop's D, SI and QN pins rerouted as well.

The second run (commit 56ead13, the same edits and repair: 2,469 new or resized cells, 3,511 nets touched) stopped in the same pass on another untouched flop::

  [ERROR DRT-1231] Pin u_crossbar/dec1_slot\[41\]$_SDFF_PN0_/SE does not have access point

Two flops with no repair of their own losing pin access in turn points at the legalisation of the 2,469 new and resized cells against locked neighbours, which leaves new cells abutting flops whose routed access no longer fits. ``ECO_PAD_SITES`` (commit 3675f6c) keeps free sites beside each new or resized cell as it is legalised; ECO 1 runs a third time with one site a side and the nets of both flops' failing pins rerouted.

The third run (commit 3675f6c, ``ECO_PAD_SITES=1``: ``[INFO FLW-1023] 2468 new or resized cells padded by 1 sites a side.``) legalised without error and repaired to the same figures, and its detailed route went through the pass where the first two had stopped (14,480 markers after the first pass, then 977, 739, and 271 at 70% of the fourth), with no DRT-1231.

It routed with no markers (14,480, 977, 739, 3, 0) and wrote its final report and GDS (about 1 h 40 min in all). Its own figures on the routed database: ``after, slow: setup -33.9 ps, hold 18.1 ps``, ``after, fast: setup 91.0 ps, hold 14.0 ps``. Sign-off's timing checks alone on it (``--only parasitics,slack,clocks,electrical``, ten jobs, ``build/signoff/top_r4_eco1_rc``)::

  fail slew/func/SS: 21 pins over; worst slewsplit_1228339/A 0.419 ns (at most 0.32), slewsplit_11928446/A 0.4068 ns (at most 0.32)
  fail setup/func/SS: -0.016472 ns (at least 0), scan_in[12] to u_slice3/scan_in[0]; 2 of 12625 endpoints miss, by 0.01908 ns in all
  fail port_skew/func/SS/core_clk: 0.076377 ns (at most 0.0625), g_lane[0].u_lane/e0_word_q[0]$_DFFE_PP_/CLK at 0.8485, mean 0.7722; 7 of 337 port registers over

Every hold item passes, and so do the mesh clock's port skew and the clock slew. Against route 4: setup -35.9 to -16.5 ps (10 to 2 endpoints), hold -28.2 to passing, slew 287 to 21 pins, port skew on core_clk 90.5 to 76.4 ps (38 to 7 registers, all in lane 0) and on mesh_clk 95.2 ps to passing. Not yet run: the threshold-voltage stage on it (which took route 3's ECO 7 from -22.1 ps to +11.5 ps and cleared its slew), the remaining lane 0 skew, and a whole run.

The threshold-voltage stage on it, with those parasitics and without its final report (``VT_HOLD_MARGIN=10``, ``TOP_VT_SLEW_LIMIT=300``, ``build/aft_top_r4_eco1_vt``), read the database differently from sign-off::

  [INFO FLW-0997] Slew: 43 pins over 300 ps, 23 of 26 drivers to LVT.
  [INFO FLW-0991] setup, slow: setup -37.2 ps hold -24.1 ps
  [INFO FLW-0994] 62 cells swapped to LVT for setup, 43 to RVT for hold.
  [INFO FLW-0991] hold, fast: setup 143.1 ps hold -23.9 ps

Where sign-off passes hold and misses setup by 16.5 ps, the stage reads -24 ps of hold and -37 ps of setup on the same parasitics, as ECO 1 read -53.5 ps before its edits where sign-off read -35.9 ps. The flow's scripts and sign-off do not agree on these port paths at route 4, so the stage's result was not taken and has had no sign-off check; the cause (the port budgets' reference latency is the first suspect) is open.

Cause of the disagreement
-------------------------

The port budgets count from the register nearest the mean clock arrival, which ``at_mean_arrival`` picks when the SDC is read, and the reference pin then stays. Sign-off reads the parasitics before the SDC, one corner a session; ``eco.tcl`` and ``vt_swap.tcl`` read the SDC first, so with no wire yet loaded they picked a register (``u_crossbar/dec0_slot[1]`` on core_clk, ``u_mesh_fifo/freed_q[2]`` on mesh_clk) that lies apart from the mean once the wires are read. A probe on ECO 1's database with sign-off's parasitics, both corners in one session, read each order (``/tmp`` probe, not committed)::

  SDC first:  slow setup -37.2 ps (u_slice3/scan_in[0]), slow hold -24.1 ps, fast hold -26.4 ps (u_mesh_fifo/flit_data_q[1])
  SPEF first: slow setup -16.9 ps (u_slice3/scan_in[0]), slow hold  +5.1 ps, fast hold  +1.6 ps

With the parasitics first the reading is within 0.4 ps of sign-off's -16.5 ps and passes hold as sign-off does. Commit 5828417 reads the parasitics first in both scripts. It also made ``post_cts.tcl`` estimate the wires before sourcing the constraints after the tree; the clock tree stage of route 4 run again with that change (four threads, ``build/aft_top_r4_ctsfix``) picked the same reference registers and repaired alike (71 setup endpoints, 3,619 hold buffers, worst slack +0.71 ps and +15.0 ps), since the flow's own CTS script estimates the wires before the hook runs, so the change was taken back.

ECO 2
-----

Two causes read from ECO 1's database with sign-off's parasitics (probes in ``/tmp``, not committed):

- Port skew. The seven late registers and four others of lane 0 hang on ``clkbuf_leaf_9_core_clk_regs`` at (16.6, 211.4) um, fed from ``clkbuf_5_11_0_core_clk_regs`` at (128.1, 227.3) um: 34 ps of wire and 123 ps of slew at the leaf's input at SS (early arrival 796.6 ps at the register). Its sibling ``clkbuf_5_10_0_core_clk_regs``, which ECO 1 moved to the middle of its own ten leaves, sits at (19.5, 233.0) um under the same ``clkbuf_4_5_0_core_clk_regs``. With sign-off's parasitics the port registers' spread at SS reads 76.4 and 75.4 ps for the two worst (both on leaf 9) and 32.1 ps for the tenth. With placement estimates, feeding leaf 9 from ``clkbuf_5_10_0`` takes its worst register from 78.3 to under 39.8 ps after the mean; resizing ``clkbuf_4_5_0`` to BUFx16f as well would give about 10 ps more and was left out, to keep the change small.
- Setup on the scan inputs into u_slice3. Hold slack on those paths at FF is 91 to 118 ps, and yet the base flow's hold repair (which timed against a reference register picked before any wire) left five hold buffers on them. With placement estimates, removing the five moves u_slice3/scan_in[0], [2] and [3] to +38.8, +39.8 and +62.8 ps of setup with 156 ps or more of hold at SS.

Settings (commit 71a1fa8, ten threads): source ECO 1, sign-off's parasitics of ECO 1 (``build/signoff/top_r4_eco1_rc``), ``ECO_CLOCK_REHANG="clkbuf_leaf_9_core_clk_regs clkbuf_5_10_0_core_clk_regs"``, ``ECO_REMOVE_BUFFERS="hold28214 hold28215 hold28074 hold28075 hold28095"``, ``ECO_PAD_SITES=1``, no grid rebuild, no lift, pin buffer, SRAM clock buffer or clock move (ECO 1 made them), slew split, unbuffer and setup arguments at their defaults.

ECO 2 ran in 1 h 15 min (``build/aft_top_r4_eco2``)::

  [INFO FLW-0971] before, slow: setup -16.9 ps, hold 5.1 ps
  [INFO FLW-0977] Nets with a pin over 300.0: 27; split 27, with 33 new buffers.
  [INFO FLW-1027] clkbuf_leaf_9_core_clk_regs moved from clknet_5_11_0_core_clk_regs to clknet_5_10_0_core_clk_regs.
  [INFO FLW-1030] 5 buffers removed by name.
  [INFO FLW-0971] edits, slow: setup -2.6 ps, hold 5.1 ps
  [INFO FLW-0971] repair, slow: setup 8.1 ps, hold 5.7 ps
  [INFO FLW-0972] 60 new or resized cells, 122 nets touched, 63 wires removed.
  [INFO FLW-0971] after, slow: setup 9.5 ps, hold 5.6 ps
  [INFO FLW-0971] after, fast: setup 112.7 ps, hold 13.7 ps

Its reading before the edits now matches sign-off's on ECO 1 (-16.9 against -16.5 ps). Detailed route: 1,548 markers after the first pass, then 222, 202 and 0; GDS written. Sign-off's timing checks alone on it (``build/signoff/top_r4_eco2_rc``)::

  PASS  parasitics   3 of 3 items passed
  PASS  slack        42 of 42 items passed
  PASS  clocks       16 of 16 items passed
  FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 8 pins over; worst slewsplit_1330791/A 0.391 ns (at most 0.32), slewsplit_2630804/A 0.3855 ns (at most 0.32)
  figures: period_ns=1.25 setup_slack_ns=0.009722 hold_slack_ns=0.003529

Setup +9.7 ps at SS (u_core_reset/rst_n into a queue count), hold +3.5 ps at SS (scan_in[17] into u_crossbar) and +14.0 ps at FF; port skew at SS 52.6 ps on core_clk (scan_out[16], at most 62.5) and 47.1 ps on mesh_clk (u_mesh_fifo/flit_data_q[33], at most 50). The project's own checks on its database pass: pin order, floorplan (20 scan chains), no SLVT instance, and the scan shift simulation through every chain with slice ECO 8's database (305 s).

Threshold-voltage stage on ECO 2 (vt 4)
---------------------------------------

On sign-off's parasitics of ECO 2 (commit f11838c, ``VT_HOLD_MARGIN=10``, ``TOP_VT_SLEW_LIMIT=300``, four threads, ``build/aft_top_r4_eco2_vt``), with final report and GDS::

  [INFO FLW-0991] before, slow: setup 9.5 ps hold 5.6 ps
  [INFO FLW-0997] Slew: 19 pins over 300 ps, 15 of 15 drivers to LVT.
  [INFO FLW-0991] hold, slow: setup 9.5 ps hold 13.0 ps
  [INFO FLW-0991] hold, fast: setup 112.7 ps hold 13.7 ps
  [INFO FLW-0994] 21 cells swapped to LVT for setup, 1 to RVT for hold.

The stage's reading now agrees with sign-off's. The project's own checks on its database pass: pin order (240 bits), floorplan, no SLVT instance in the routed database or the synthesized netlist, and the scan shift through all 20 chains with slice ECO 8's database (346 s). Flat timing of slice ECO 8 and this database (``build/flat_r4_eco2vt``, two jobs) fails by 11 setup endpoints at SS in the functional mode, all across the slice boundary::

  mode   corner  setup WNS        TNS   hold WNS        TNS  cross setup  cross hold  seconds
  func   SS          -15.2     -101.2       11.0        0.0        -15.2        34.4      554
  shift  SS          624.9        0.0       11.0        0.0       3169.4        34.4      523
  func   FF          112.7        0.0        8.0        0.0        221.3        11.5      932
  shift  FF          815.1        0.0        8.0        0.0       3334.2        11.5      936

Nine are scan inputs into the slices' first scan registers (scan_in[8] -15.2 ps, scan_in[4] -14.7 ps, down to scan_in[3] -2.4 ps), the class of ECO 7's flat miss, and two are the core reset into the slices' reset registers (u_slice3 -11.7 ps, u_slice0 -0.2 ps). Through the slices' timing views, as sign-off times them, these paths pass.

Four pins stayed over the slew limit in the whole sign-off run below, each on a net whose driver was LVT already: ``net11101`` from the test_mode input buffer ``input11102`` (BUFx4) to two of the slew split's buffers (0.350 and 0.349 ns), and the crossbar's ``dec0_slot[41]`` and ``app0_rec[1]``, each from an INVx2 (0.351 and 0.330 ns).

Whole sign-off run of vt 4
--------------------------

With the size row taken out of ``signoff/pending`` (commit f11838c), ``signoff run signoff/aft_top.toml -j 10 -D work=build/aft_top_r4_eco2_vt -D slice=build/aft_slice_r3_eco8 --record`` (about 92 min beside ECO 3, DRC alone 5,519 s)::

  PASS  size         2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  ir           2 of 2 items passed
  PASS  slack        42 of 42 items passed
  PASS  clocks       16 of 16 items passed
  FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 4 pins over; worst slewsplit_1330791/A 0.3513 ns (at most 0.32), slewsplit_2630804/A 0.3496 ns (at most 0.32)
  figures: ... synth_cells=43256 ... power_mw=245.09 period_ns=1.25 setup_slack_ns=0.010093 hold_slack_ns=0.010904 ...
  SIGNOFF FAIL aft_top (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

Size: 39,730 cells, buffers and ties aside. DRC ran on 266 of the die's 1,326 windows with no marker judged. IR: 1.33% on VDD (at u_slice0), 1.46% on VSS. Coverage 97.8% of lines and 95.7% of branches; mutants 86.7% (26 of 30) and 85% on control (17 of 20, two proved equivalent). Gate-level simulation passes all 24 runs. ``scripts/ir_sum.py`` with slice ECO 8's run: 1.68% on VDD and 1.83% on VSS, against 3%. The four slew pins stand in ``signoff/pending``.

ECO 3
-----

On vt 4 with its whole run's parasitics (commit e3edb6a, eight threads, ``build/aft_top_r4_eco3``): ``ECO_RESIZE="input11102 BUFx12f_ASAP7_75t_L u_crossbar/_2314_ INVx5_ASAP7_75t_L u_crossbar/_2387_ INVx5_ASAP7_75t_L"``, no slew split (a split makes new nets that the ECO times on estimates, which is how ECO 2's own buffers came out over the limit), ``ECO_PAD_SITES=1``, the rest as ECO 2::

  [INFO FLW-0971] before, slow: setup 9.5 ps, hold 13.0 ps
  [INFO FLW-1034] input11102 resized from BUFx4_ASAP7_75t_L to BUFx12f_ASAP7_75t_L.
  [INFO FLW-1034] u_crossbar/_2314_ resized from INVx2_ASAP7_75t_L to INVx5_ASAP7_75t_L.
  [INFO FLW-1034] u_crossbar/_2387_ resized from INVx2_ASAP7_75t_L to INVx5_ASAP7_75t_L.
  [INFO RSZ-0034] Found 1 slew violations.
  [INFO FLW-0971] repair, slow: setup 9.5 ps, hold 13.0 ps
  [INFO FLW-0972] 6 new or resized cells, 12 nets touched, 9 wires removed.
  [INFO FLW-0971] after, slow: setup 9.1 ps, hold 13.2 ps
  [INFO FLW-0971] after, fast: setup 112.6 ps, hold 14.0 ps

Detailed route: 349 markers after the first pass, then 156, 155 and 0; final report and GDS written (the stage in about 1 h 55 min, beside the whole run of vt 4). Sign-off's parasitics, slack and electrical checks alone on it (``build/signoff/top_r4_eco3_rc``, stopped before its clocks check finished, since the whole run below repeats it): slack passes all 42 items, and the only electrical item that fails is the pending row's own (``nothing fails under the pending row aft_top:electrical:slew/*/SS: remove the row``), so no pin is over the slew limit. The own checks on its database pass: pin order, floorplan, no SLVT instance and the scan shift through all 20 chains (326 s). The slew row was taken out of ``signoff/pending`` (commit 70ab17f) for its whole run.

Whole sign-off run of ECO 3
---------------------------

``signoff run signoff/aft_top.toml -j 15 -D work=build/aft_top_r4_eco3 -D slice=build/aft_slice_r3_eco8 --record`` on commit 70ab17f (61 min, DRC 3,419 s)::

  PASS  size         2 of 2 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        42 of 42 items passed
  PASS  clocks       16 of 16 items passed
  PASS  ir           2 of 2 items passed
  PASS  lvs          7 of 7 items passed
  PASS  drc          3 of 3 items passed
  figures: ... synth_cells=43256 ... power_mw=245.09 period_ns=1.25 setup_slack_ns=0.009944 hold_slack_ns=0.010915 ...
  SIGNOFF PASS aft_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Port skew at SS 52.7 ps on core_clk (scan_out[16]) and 47.1 ps on mesh_clk (u_mesh_fifo/flit_data_q[33]); IR 1.33% on VDD and 1.46% on VSS (``scripts/ir_sum.py`` with slice ECO 8: 1.68% and 1.83% against 3%); DRC on 266 of the die's 1,326 windows; coverage 97.8% and 95.7%; mutants 86.7% and 85%; 24 of 24 gate-level runs.

Flat timing of slice ECO 8 with this database (``build/flat_r4_eco3``) fails as on vt 4::

  mode   corner  setup WNS        TNS   hold WNS        TNS  cross setup  cross hold  seconds
  func   SS          -15.3     -102.4       10.9        0.0        -15.3        34.3      552
  shift  SS          624.9        0.0       10.9        0.0       3169.5        34.3      519
  func   FF          112.6        0.0        8.0        0.0        221.1        11.4      638
  shift  FF          815.1        0.0        8.0        0.0       3334.3        11.4      621

The worst path, scan_in[8] into u_slice2's scan_out[0] register, passes the top's input buffer and then, inside the slice, ``u_slice2/portbuf_031028`` (BUFx2, RVT) driving 23.3 fF with 193 ps of slew, which slows the hold buffers after it (64.7 ps for the first); the slice's view gives the top slack on the same path. The fix lies in the slice (a stronger port buffer on its scan inputs, then the slice's views and both levels' runs again) and was not made.

Threshold-voltage stage on ECO 3 (vt 5): flat timing closed
------------------------------------------------------------

Two of the eleven flat misses were the core reset into u_slice3's and u_slice0's reset registers (-11.9 and -0.4 ps at SS). Each runs from ``u_core_reset`` through six to eight of the placer's repair buffers across the top, most of them RVT (``place23537`` BUFx3 with 164 ps of slew, then ``place23536``, ``place23535``, ``wire28049`` and ``load_slew28048`` towards u_slice3, ``place23555``, ``place23554``, ``place23552`` and ``place23550`` towards u_slice0), about 780 ps before the slice pin. Inside the slice the path holds by only 14.7 ps at FF, so it is mended here. The other nine lie inside the slices and were mended there (slice vt 4, run record "aft_slice ECO 5 and 6").

The threshold-voltage stage on ECO 3 took those nine buffers to LVT by name (``VT_TO_LVT``, commit ff7092a), with the parasitics of ECO 3's whole run, no setup margin, ``VT_HOLD_MARGIN=10``, ``TOP_VT_SLEW_LIMIT=300``, four threads, and no final report (``build/aft_top_r4_eco3_vt``)::

  [INFO FLW-0991] before, slow: setup 9.3 ps hold 13.1 ps
  [INFO FLW-1001] 9 cells named in VT_TO_LVT to LVT.
  [INFO FLW-0991] named, fast: setup 112.6 ps hold 14.0 ps
  [INFO FLW-0997] Slew: 0 pins over 300 ps, 0 of 0 drivers to LVT.
  [INFO FLW-0993] Hold pass 1: 0 paths under 10 ps, 0 cells to RVT, 0 with no LVT cell over 30 ps of setup slack.

Its final report and GDS were then written against slice vt 4's views, so that the GDS holds that slice (``make top-redo-6_report``, ``top-redo-gds`` with ``SLICE_VIEWS`` on ``build/aft_slice_r3_eco8_vt``). The own checks on the database pass: pin order (240 bits), floorplan (20 chains, channels of 11.83 um), no SLVT instance, and the scan shift through all 20 chains with slice vt 4's database (508 s).

Its first whole sign-off run (commit cc09cb3) failed only ``levels``::

  FAIL  levels       0 of 1 items passed, 0 s
        fail aft_slice: no run of its own has judged this GDS; see 'signoff help levels'

The command looks for the slice's own run under ``build/signoff/aft_slice`` unless the slice's macro entry names its report, and slice vt 4's run had its own out folder. The same run also counted only the top's 18.9 mW of power, without the four slices' 56.6 mW each. ``signoff/aft_top.toml`` now names the report (``-D slice_report``, by default ``build/signoff/aft_slice/report.json``, commit 5c66854), and ``levels`` alone then passed.

Flat timing of slice vt 4 with vt 5 (``build/flat_vt5``, two jobs), on the sign-off netlists and parasitics of the slice's whole run and of the first top run::

  mode   corner  setup WNS        TNS   hold WNS        TNS  cross setup  cross hold  seconds
  func   SS           14.4        0.0       10.9        0.0         25.1        34.3      957
  shift  SS          624.9        0.0       10.9        0.0       3169.5        34.3      935
  func   FF          112.6        0.0        8.0        0.0        226.7        11.4      892
  shift  FF          815.1        0.0        8.0        0.0       3334.3        11.4      864

=====================================  ==================  ==================
flat timing, functional mode           ECO 3 with ECO 8    vt 5 with vt 4
=====================================  ==================  ==================
setup WNS at SS                        -15.3 ps            +14.4 ps
setup TNS at SS                        -102.4 ps           0
setup misses at SS                     11                  0
worst path across the boundary, SS     -15.3 ps            +25.1 ps
hold WNS at FF                         +8.0 ps             +8.0 ps
=====================================  ==================  ==================

The worst flat path now lies inside u_slice2 (a write-buffer valid bit into the history register file, +14.4 ps), and the worst across the boundary is scan_in[3] into u_slice0's ``scan_out[3]`` register (+25.1 ps).

Whole sign-off run of vt 5
--------------------------

``signoff run signoff/aft_top.toml -j 11 -D work=build/aft_top_r4_eco3_vt -D slice=build/aft_slice_r3_eco8_vt -D slice_report=build/signoff/aft_slice_vt/report.json --out build/signoff/aft_top_vt5 --record`` (commit 5c66854, about 75 minutes beside a slice route on four cores)::

  PASS  slack        42 of 42 items passed
  PASS  clocks       16 of 16 items passed
  PASS  drc          3 of 3 items passed
  PASS  levels       1 of 1 items passed
  SIGNOFF PASS aft_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=========================  ==================  ==================
figure                     ECO 3               vt 5
=========================  ==================  ==================
setup at SS                +9.9 ps             +16.1 ps
hold, worst corner         +10.9 ps (SS)       +10.9 ps (SS)
hold at FF                 not read            +14.0 ps
port skew at SS            52.7 / 47.1 ps      52.7 / 47.1 ps
IR drop VDD / VSS          1.33 / 1.46%        1.33 / 1.46%
power (workload, TT)       245.1 mW            245.1 mW
flat setup at SS           -15.3 ps            +14.4 ps
=========================  ==================  ==================

Size 39,730 cells; DRC on 266 of the die's 1,326 windows; coverage 97.8% of lines and 95.7% of branches; mutants 86.7% and 85%; 24 of 24 gate-level runs. ``scripts/ir_sum.py`` with slice vt 4's run: 1.68% on VDD and 1.83% on VSS against 3%. No wire moved from ECO 3, so ``aft_top_r4_eco3.png`` shows this layout too. This is the top's database from here on.
