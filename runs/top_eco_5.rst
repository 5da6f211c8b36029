aft_top ECO 5's whole run, flat timing, ECOs 6 and 7
====================================================

Top ECO 5's whole run
---------------------

Top ECO 5 (``build/aft_top_r3_eco5``, run record "aft_top ECO 4") went through the whole sign-off run against slice ECO 8's views at commit e66a32a, with ``--record``, nine jobs on cores 0 to 8 (about 75 minutes, 37 of them in DRC)::

  signoff run signoff/aft_top.toml -j 9 -D work=build/aft_top_r3_eco5 -D slice=build/aft_slice_r3_eco8 --record

  OPEN  size         1 of 2 items passed, 46 s
          fail cells: 47041 cells (at most 45000), buffers and ties aside; 30000 planned
  PASS  electrical   13 of 13 items passed, 274 s
  PASS  slack        42 of 42 items passed, 278 s
  OPEN  clocks       13 of 16 items passed, 1358 s
  PASS  ir           2 of 2 items passed, 1597 s
  PASS  lvs          7 of 7 items passed, 1798 s
  PASS  drc          3 of 3 items passed, 4441 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF OPEN aft_top (not signed off): 27 passed; open: size, clocks; not applicable: frozen, antenna, rebuilt, faults, record

Setup, hold and slew now pass in the whole run, as they had in the timing checks alone. The clocks check reads the port skew that ECO 5 left alone: 69.4 ps on core_clk and 61.0 ps on mesh_clk at SS, and 50.7 ps on mesh_clk at TT. The project's own checks on the same databases pass: ``check_slvt.py``, ``check_pin_order.py`` (240 bits), ``check_floorplan.py``, ``scan_shift.py`` (20 chains through the routed slices, 315 s) and ``ir_sum.py`` (1.68% on VDD and 1.73% on VSS, the top's 1.33% and 1.36% on the slice's 0.35% and 0.37%).

Flat timing
-----------

Until now the flat session took the mean clock arrival over every register of the flat design, so the sign-off command's helper picked a register inside a slice as the reference of the port budgets, and the scan inputs read hold misses of up to 64 ps that the top's own run, where the slices are no sinks of the tree, can't have. The script now narrows the helper's register list to registers outside ``u_slice*`` in its own session, once the SDC has sourced the helper, and fails when the SDC doesn't. The reference registers are now top registers (``u_crossbar/room_in[29]`` and ``u_cred_merge/entry_q[3][134]`` on core_clk, ``u_mesh_fifo/storage_q`` registers on mesh_clk). On slice ECO 8 and top ECO 5::

  mode   corner  setup WNS        TNS   hold WNS        TNS  cross setup  cross hold  seconds
  func   SS          -21.8     -195.4       10.5        0.0        -21.8        24.1      571
  shift  SS          621.3        0.0       10.5        0.0       3332.1        24.1      547
  func   FF          101.3        0.0       -9.7      -53.9        243.9        -8.6      557
  shift  FF          812.1        0.0       -9.7      -53.9       3372.6        -8.6      531
  func SS setup violators by start>end: u_slice0>top 3 u_slice3>u_slice3 26 u_slice0>u_slice0 9
  func FF hold violators by start>end: u_slice3>u_slice3 21 top>u_slice3 1 u_slice0>u_slice0 2

The check still fails, now on paths that are real. The worst setup path runs from ``u_slice0/u_history/popped_slot[1]`` to ``u_crossbar/dec1_slot[7]`` (-21.8 ps; +16.2 ps in the top's own run with the slice's view). On its launch side, the top's ``wire26717`` (a BUFx24 with three loads, 40 fF) drives the first buffer inside u_slice0 (``delaybuf_50_core_clk``) through 79.8 ps of wire, with a slew of 242.5 ps at its input and 58.8 ps through it. The top's own run, which reads this path through the slice's view, is 38 ps more hopeful; why the view's clock-to-output arc at that slew differs by so much was not traced. The misses inside u_slice3 and u_slice0 can't show in the top's run at all. The one read in the run record "aft_top ECO 3 and its threshold-voltage stage" comes from the same slew at the slice's clock net, on the macro tree's root. A top ECO that puts a clock buffer beside each slice's clock pin, with the slices' latency balanced again against the top's registers, is the fix that follows; it was not made.

Top ECO 6: the port registers' clock lifted
-------------------------------------------

A probe on ECO 5 with its own sign-off parasitics (``build/signoff/top_eco5_rc``) traced the late port registers. scan_out[16:18] (and the reset synchronizer on a neighbouring leaf) sit at the die's south edge, at about (253, 2) um; their leaves hang from ``wire26719`` at (257, 117), which ``clkbuf_5_16_0`` feeds from (299, 207), at the end of a branch that climbs from the root at (250, 126) to y = 230 and comes back down. scan_out[19] hangs from ``wire26723`` and ``wire26722`` behind ``clkbuf_3_0_0_mesh_clk`` at (363, 224). The new step ``clock_lift`` feeds a named buffer from its driver's input net (``ECO_CLOCK_LIFT = wire26719 wire26723``), so that the driver's delay drops out. The port registers' data pins then lose that gain in setup slack, and the unbuffering step takes hold buffers off the paths from scan_in that go short. Commit bb7de4c, from ECO 5 with ECO 5's sign-off parasitics, five threads on cores 9 to 13 (``build/aft_top_r3_eco6``)::

  [INFO FLW-1012] wire26719 moved from clknet_5_16_0_core_clk_regs to clknet_4_8_0_core_clk_regs, about 74.2 ps earlier.
  [INFO FLW-1012] wire26723 moved from clknet_3_0_0_mesh_clk to clknet_2_0_0_mesh_clk, about 46.3 ps earlier.
  [INFO FLW-0971] edits, slow: setup -72.4 ps, hold 11.2 ps
  [INFO FLW-0994] Hold buffers removed: 6.
  [INFO RSZ-0032] Inserted 6 hold buffers.
  [INFO FLW-0971] repair, slow: setup 5.9 ps, hold 11.2 ps
  [INFO FLW-0971] repair, fast: setup 144.5 ps, hold 15.0 ps
  [INFO DRT-0199]   Number of violations = 0.
  [INFO FLW-0971] after, slow: setup -3.8 ps, hold 10.9 ps
  [INFO FLW-0971] after, fast: setup 117.5 ps, hold 9.1 ps

Sign-off's parasitics, slack, clocks and electrical checks (``--only``, out folder ``build/signoff/top_eco6_rc``) pass the port skew at every corner: 57.9 ps on core_clk (at most 62.5) and 23.0 ps on mesh_clk at SS, against 69.4 and 61.0 ps on ECO 5. They miss setup by 19.4 ps at scan_out[19]'s data pin (the repair had read +15.8 ps there with the lifted clock net estimated, and the routed net is longer), and slew at 2 pins (``slewsplit_032506/A`` at 0.334 ns, ``u_crossbar/_2374_/Y`` at 0.326 ns).

Top ECO 6's threshold-voltage stage and its whole run
-----------------------------------------------------

The threshold-voltage stage on ECO 6, with ECO 6's sign-off parasitics, a hold margin of 10 ps and a slew limit of 300 ps (``make top-vt``, two threads, ``build/aft_top_r3_eco6_vt``), took the chain of hold buffers from scan_in[19] to LVT and one slew driver::

  [INFO FLW-0991] before, slow: setup -4.9 ps hold 10.9 ps
  [INFO FLW-0997] Slew: 5 pins over 300 ps, 1 of 2 drivers to LVT.
  [INFO FLW-0992] Setup pass 1: 3 paths under 10 ps, 12 cells to LVT.
  [INFO FLW-0993] Hold pass 1: 1 paths under 10 ps, 1 cells to RVT, 0 with no LVT cell over 30 ps of setup slack.
  [INFO FLW-0991] hold, slow: setup 5.8 ps hold 10.9 ps
  [INFO FLW-0991] hold, fast: setup 116.3 ps hold 10.2 ps
  [INFO FLW-0994] 13 cells swapped to LVT for setup, 1 to RVT for hold.

Its timing checks alone (``build/signoff/top_eco6vt_rc``) passed, so the clocks row came out of ``signoff/pending`` and the whole run followed (commit 82b099c, ``--record``, nine jobs, about 76 minutes, DRC 4,569 s of it)::

  OPEN  size         1 of 2 items passed, 47 s
  PASS  slack        42 of 42 items passed, 290 s
  PASS  clocks       16 of 16 items passed, 1094 s
  PASS  ir           2 of 2 items passed, 1707 s
  PASS  lvs          7 of 7 items passed, 2020 s
  PASS  drc          3 of 3 items passed, 4569 s
  SIGNOFF OPEN aft_top (not signed off): 28 passed; open: size; not applicable: frozen, antenna, rebuilt, faults, record

=====================  ==========  ==========  ===================
figure (SS unless      top ECO 5   top ECO 6   top ECO 6,
named)                             (--only)    threshold voltage
=====================  ==========  ==========  ===================
setup (ps)             +4.4        -19.4       +4.6
hold, worst corner     +10.5       \-          +10.2
slew, worst (ns)       0.318       0.334       0.319
port skew core_clk     69.4        57.9        57.9
port skew mesh_clk     61.0        23.0        23.0
=====================  ==========  ==========  ===================

The worst slew (0.3192 ns at ``u_crossbar/slewsplit_132507/A``) passes by less than a picosecond. The project's own checks on this database pass: SLVT, pin order, floorplan, scan shift through 20 chains, and the summed IR drop (1.68% on VDD and 1.73% on VSS; the top's own 1.33% and 1.36% are unchanged from ECO 5). Only the size ceiling is open at the top.

Top ECO 7: the outer slices' clock pins buffered
------------------------------------------------

The flat misses come from the two slices whose clock pins hang at the end of 160 um of wire. A probe on ECO 5 with the sign-off parasitics::

  pin u_slice0/clk net net26716 at (60.4 4.4) arr 271.7 slew 230.7      driver wire26717 (BUFx24) at (220.5 1.9)
  pin u_slice1/clk net delaynet_9_core_clk at (189.6 4.4) arr 322.9 slew 33.9   driver at (195.8 1.9)
  pin u_slice2/clk net delaynet_5_core_clk at (318.7 4.4) arr 319.5 slew 35.2   driver at (312.7 1.9)
  pin u_slice3/clk net net26717 at (447.9 4.4) arr 325.0 slew 389.9      driver wire26718 (BUFx24) at (288.4 1.9)

A first try with one BUFx12f beside each of the two pins (commit 92039a0) clocked those slices 45 to 60 ps earlier through their views (the slices' timing arcs at a 30 ps edge against those at 230 and 390 ps), and its repair read -78 ps of setup into their scan inputs; it was stopped before detailed routing. Probes with placement estimates then tried chains: three repeaters spread along the wire clocked them 30 to 60 ps early still, and two repeaters with three more buffers beside the pin (``ECO_PIN_BUFFERS = u_slice0/clk BUFx12f_ASAP7_75t_L 2 3 u_slice3/clk BUFx12f_ASAP7_75t_L 2 3``) left the worst slack at the two slices' pins within 30 ps of ECO 5's. Top ECO 7 is ECO 6 with that chain (commit 015d6be, from ECO 5 with ECO 5's sign-off parasitics, five threads on cores 4 to 8, ``build/aft_top_r3_eco7``)::

  [INFO FLW-1015] u_slice0/clk: 2 repeaters and 3 more BUFx12f_ASAP7_75t_L beside it.
  [INFO FLW-1015] u_slice3/clk: 2 repeaters and 3 more BUFx12f_ASAP7_75t_L beside it.
  [INFO FLW-0971] edits, slow: setup -72.4 ps, hold -26.6 ps
  [INFO FLW-0971] edits, fast: setup 144.5 ps, hold -53.8 ps
  [INFO RSZ-0032] Inserted 16 hold buffers.
  [INFO FLW-0971] repair, slow: setup -20.7 ps, hold 11.2 ps
  [INFO FLW-0971] after, slow: setup -22.1 ps, hold 11.8 ps
  [INFO FLW-0971] after, fast: setup 115.6 ps, hold 8.2 ps

Sign-off's timing checks alone (``build/signoff/top_eco7_rc``) missed setup by 22.1 ps (u_slice0's ``pop_slot[1]`` into the crossbar, 4 endpoints) and slew at 2 pins. The threshold-voltage stage on it with those parasitics (``build/aft_top_r3_eco7_vt``, written first as a database alone, its final report and GDS later) took 35 cells to LVT and 5 back to RVT, and sign-off's parasitics, slack, clocks and electrical checks on it (``build/signoff/top_eco7vt_rc``) pass: setup +11.5 ps at SS, hold +13.6 ps at SS and +10.6 ps at FF, worst slew 0.306 ns, port skew 57.9 and 22.7 ps. Flat timing with slice ECO 8 (``--out build/flat_eco7vt``)::

  mode   corner  setup WNS        TNS   hold WNS        TNS  cross setup  cross hold  seconds
  func   SS          -17.4      -17.4       13.1        0.0        -17.4        28.0      439
  shift  SS          621.3        0.0       13.1        0.0       3312.4        28.0      452
  func   FF          100.0        0.0        6.8        0.0        228.7         6.8      469
  shift  FF          812.1        0.0        6.8        0.0       3391.3         6.8      459
  func SS setup violators by start>end: top>u_slice3 1

The 38 setup misses (26 inside u_slice3, 9 inside u_slice0, 3 from u_slice0 into the top) and 24 hold misses of ECO 6's threshold-voltage stage are gone; one path is left, from scan_in[14] into u_slice3's own scan_out[2] register through the slice's scan_in[2] pin (-17.4 ps flat; the top's run reads it through the slice's view with its 11.5 ps of slack to spare at worst). ECO 7's threshold-voltage stage is the better database, but it has no whole sign-off run; ECO 6's threshold-voltage stage stays the recorded one.

With its GDS written (merged with slice ECO 8's), sign-off ran every check on ECO 7's threshold-voltage stage but DRC and the bench, coverage and mutant checks of the unchanged RTL (``--only``, 14 jobs, out folder ``build/signoff/top_eco7vt_nodrc``, about 20 minutes)::

  OPEN  size         1 of 2 items passed, 43 s
  PASS  slack        42 of 42 items passed, 219 s
  PASS  clocks       16 of 16 items passed, 790 s
  PASS  routing      6 of 6 items passed, 947 s
  PASS  ir           2 of 2 items passed, 1087 s
  PASS  lvs          7 of 7 items passed, 1221 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PARTIAL aft_top (not signed off): 23 passed; open: size; not run: bench, coverage, mutants, frozen, antenna, drc, rebuilt, goals, faults, record

DRC, the one check of the layout left, takes about 75 minutes here and was not run, so this database is not the recorded one.

ECO 7's threshold-voltage stage: whole run
------------------------------------------

Sign-off's whole run on ``build/aft_top_r3_eco7_vt`` against slice ECO 8's views, with ``--record`` (commit e6b2658, nine jobs on cores 0 to 8, 68 minutes, out folder ``build/signoff/aft_top``; ECO 6's threshold-voltage stage's run folder was kept as ``build/signoff/aft_top_eco6vt``)::

  OPEN  size         1 of 2 items passed, 36 s
  PASS  slack        42 of 42 items passed, 252 s
  PASS  clocks       16 of 16 items passed, 1028 s
  PASS  coverage     3 of 3 items passed, 1057 s
  PASS  ir           2 of 2 items passed, 1636 s
  PASS  mutants      2 of 2 items passed, 1884 s
  PASS  lvs          7 of 7 items passed, 1979 s
  PASS  drc          3 of 3 items passed, 4082 s
          note: the deck ran on 266 of the die's 1326 windows; --seed draws others
  SIGNOFF OPEN aft_top (not signed off): 28 passed; open: size; not applicable: frozen, antenna, rebuilt, faults, record

Its items: setup +11.5 ps at SS (scan_in[14] into u_slice3's scan_in[2] pin), hold +13.6 ps at SS and +10.6 ps at FF, worst slew 0.306 ns at SS (at most 0.32), port skew at SS 57.9 ps on core_clk (at most 62.5) and 22.7 ps on mesh_clk (at most 50), IR drop 1.33% on VDD and 1.36% on VSS, lines 97.8% and branches 95.7%, mutants 86.7% (26 of 30) and 90% (18 of 20), power 245.1 mW. The open item is the size ceiling alone (47,041 cells against 45,000, from route 3's synthesis, which every top ECO database carries). This database replaces ECO 6's threshold-voltage stage as the top's recorded one.

On this run's folder, the project's own checks pass: ``check_slvt.py`` (98,355 RVT and 100,378 LVT instances, no SLVT), ``check_pin_order.py`` (240 bits), ``check_floorplan.py`` (every item, 76.5% with the slices as macros, channels 11.83 um), ``scan_shift.py`` with slice ECO 8's database (20 chains, 272 s) and ``ir_sum.py`` (1.68% on VDD, 1.73% on VSS, against 3%). Flat timing with slice ECO 8 (``--out build/flat_eco7vt_whole``) reads as it did on the timing checks' parasitics: func SS setup -17.4 ps on the one path from scan_in[14], every other mode and corner passes, hold +6.8 ps at FF.
