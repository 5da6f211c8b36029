make signoff from a clean machine: the slices' clock 30 ps late at the top, one top ECO round
=============================================================================================

Chain 8 is ``make signoff`` from an empty ``build/`` (the machine kept nothing of chain 7), the slice at eight threads on cores 0 to 7 and the top at seven threads on cores 8 to 14 (``make signoff SLICE_CPUS=0-7 SLICE_THREADS=8 TOP_CPUS=8-14 TOP_THREADS=7``). A first call ran the slice's stages alone (``CHAIN_ARGS="--until signoff-slice"``); a second call, in the same checkout, waited on the slice's stages through their locks and ran the top. The second call was stopped and called again three times before the top's ECO round, each time before a top stage had started or with the ECO round's key changed, as below.

Changes ahead of and during the run
-----------------------------------

* Commit 94edcf1 gave the top's scan ports 55% and 60% of the period outside, to leave the top's wire and buffer from its scan inputs to the slices' scan pins a share of the period. CI's early sign-off check failed on it (``sdc``)::

    fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 16 more: [0, 0.6875] ns as written at SS (min at most 0, max at least 0.75)

  Sign-off's kit bar gives every port that has no limit of its own at least 60% of the period outside for inputs and 65% for outputs, so commit 8041154 put the budgets back. 94edcf1 also marks the slices' clock wires after the top's hook do-not-touch and sets the top ECO's slew split at 320 ps, sign-off's limit.
* Commit 8041154: the top's hook after its tree aims the slices' port registers ``SLICE_CLOCK_LAG`` = 30 ps after the top's registers. The scan inputs' feed-through (the top's port, one buffer, the slice's pin) has no share of the period at either level and no repair at the top can shorten it; a later slice clock gives it setup and takes hold from it, and it gives hold to the paths out of the slices and takes setup from them, which the repairs mend.
* Commit 7a9b0c7: the chain gives the top one ECO round and one threshold-voltage stage, and the final sign-off stage reads that stage (``build/aft_top_vt``).
* Commit 8ce7994, after the probes below: the top's ECO round lifts ``wire24453`` and resizes ``clkbuf_leaf_23_core_clk_regs`` and ``clkbuf_5_13_0_core_clk_regs``.

Stage times, from the chain's own lines::

  slice-synth       done in 0:02:06
  slice-floorplan   done in 0:01:07
  slice-place       done in 0:06:14
  slice-cts         done in 0:05:32
  slice-route       done in 1:23:44
  slice-finish      done in 0:04:17
  slice-base-views  done in 0:02:47
  slice-rc          done in 0:04:14
  slice-vt          done in 0:07:30
  slice-eco         done in 0:44:50
  slice-eco-rc      done in 0:05:13
  slice-vt2         done in 0:06:13
  slice-views       done in 0:03:20
  signoff-slice     done in 0:24:41
  top-synth         done in 0:00:57
  top-floorplan     done in 0:00:41
  top-place         done in 0:10:15
  top-cts           done in 0:08:37
  top-grt           done in 0:11:24
  top-route         done in 1:04:42
  top-finish        done in 0:06:05
  top-rc            done in 0:03:59

The slice
---------

Every slice stage read the same inputs as in chain 7 and gave the same figures: sign-off's extraction of the base at -82.1 ps of setup at SS and -31.4 ps of hold at FF, the threshold-voltage stage at +11.1 ps and -24.4 ps, the ECO round's routed figures and the second threshold-voltage stage (no cell swapped)::

  [INFO FLW-0971] after, slow: setup 10.8 ps, hold 25.2 ps
  [INFO FLW-0971] after, fast: setup 220.0 ps, hold 8.0 ps
  [INFO FLW-0994] 0 cells swapped to LVT for setup, 0 to RVT for hold.

The whole sign-off run of slice vt 2 (the chain's ``signoff-slice`` stage)::

  FAIL  record       16 of 19 items passed, 0 s
          fail core_area_um2: 20906, recorded as 21911 (within 438)
          fail die_area_um2: 21354, recorded as 22368 (within 447)
          fail wire_length_um: 6.5702e+05, recorded as 6.7756e+05 (within 1.36e+04)
  SIGNOFF FAIL aft_slice (not signed off): 27 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Setup +10.8 ps at SS, hold +8.0 ps at FF, clock slew 59.5 ps at TT, port skew 58.6 ps, IR 0.37%, power 56.7 mW, DRC 0, 70,019 placed cells, 54.7% utilization by the floorplan check; scan shift through its four chains, the four-state run, the SLVT listings and the floorplan check pass. ``record`` compares with slice vt 4 in the older outline and is renewed with both levels.

The top's base flow
-------------------

After the tree the hook put 29 buffers on the slices' clock wires::

  [INFO FLW-1049] u_slice0/clk: 9 BUFx12_ASAP7_75t_L from its driver to the pin, port registers at 732.4 to 851.0 ps, the top's registers at 812.9 ps, aimed 30.0 ps after them.
  [INFO FLW-1049] u_slice1/clk: 6 BUFx12_ASAP7_75t_L from its driver to the pin, port registers at 714.1 to 846.4 ps, the top's registers at 812.9 ps, aimed 30.0 ps after them.
  [INFO FLW-1049] u_slice2/clk: 5 BUFx12_ASAP7_75t_L from its driver to the pin, port registers at 727.1 to 836.5 ps, the top's registers at 812.9 ps, aimed 30.0 ps after them.
  [INFO FLW-1049] u_slice3/clk: 9 BUFx12_ASAP7_75t_L from its driver to the pin, port registers at 729.1 to 847.8 ps, the top's registers at 812.9 ps, aimed 30.0 ps after them.

The tree's repair ended at +0.23 ps of setup and -5.6 ps of hold (2,524 hold buffers, RSZ-0064), the global route's repair put in 154 hold buffers (RSZ-0062 and RSZ-0064), and the detailed route read 16,038, 2,453, 1,842, 35, 2, 1, 1 and 0 markers in 1 h 05 min. A probe of the global route's database on placement estimates (not committed) read +8.5 ps of setup at ``u_slice2/scan_in[3]`` and -5.6 ps of hold at ``u_slice0/scan_in[3]``. The BUFx24 ``wire24452`` on ``u_slice2``'s clock wire, which chain 7's record laid to the global route's repair, is the tree's own wire repair (``-repair_clock_nets``) ahead of the hook's buffers; the hook measures after it.

The slices' ``scan_in[3]`` is the tightest input of their views at SS: setup -23.1 ps and hold 141.7 ps, against -165.8 ps and 197.1 ps at ``req_queue[7]``. Inside the slice it feeds chain 3's first flop and the ``scan_out[3]`` placeholder flop at the pin through a run of hold buffers (placed around the pin), so its path is long at SS and short at FF, and the top's wire and buffer in front of it leave the feed-through a window of a few ps between setup at SS and hold at FF.

Sign-off's parasitics, slack, clocks and electrical checks on the routed base top against the final slice's views (``build/signoff/probe_top_base8``, six jobs on cores 0 to 6)::

  PASS  slack        42 of 42 items passed, 128 s
  fail slew/func/SS: 45 pins over; worst u_crossbar/_2079_/Y 0.3672 ns (at most 0.32), place23337/Y 0.366 ns (at most 0.32)
  fail port_skew/func/SS/core_clk: 0.07297 ns (at most 0.0625), scan_out[18]$_DFF_P_/CLK at 0.8364, mean 0.7635; 3 of 337 port registers over
  fail port_skew/func/SS/mesh_clk: 0.076239 ns (at most 0.05), scan_out[19]$_DFF_P_/CLK at 0.3892, mean 0.313; 1 of 47 port registers over
  fail slew/func/TT: 72.638 ps (at most 60), u_steer.req_slot[26]$_SDFF_PN0_/CLK; 6 of 5494 pins over

Setup and hold pass in both modes at every corner (setup +4.9 ps at SS, hold +2.9 ps at FF): the lag closed the feed-through (chain 7: -27.7 ps at SS). A probe script outside the repository, in OpenROAD with the same parasitics, traced the clock paths:

- ``scan_out[16:18]``'s registers at the south edge hang on ``clkbuf_leaf_255`` at (253.6, 2.2) um, fed by ``wire24453`` at (256.9, 90.7), which ``clkbuf_5_16_0`` feeds from (292.2, 188.7): the branch climbs from the root at (250.4, 126.1) to y = 221 um and comes back down, 92.7 ps after the port registers' mean by the ECO's reading. Their D pins take ``scan_in[16:18]`` through 12 hold buffers each (setup +62.2 ps at SS, hold +22.4 ps at FF).
- ``clkbuf_leaf_23`` (15 registers of request lane 0, BUFx12) sits at (18.0, 242.7) um, 126 um from ``clkbuf_5_14_0``, with 81 ps of slew at its registers at SS; ``clkbuf_5_13_0`` (BUFx8) drives ``u_steer.req_slot[26]`` 90 um away at 84 ps.
- ``scan_out[19]`` hangs from repeaters behind ``clkbuf_3_0_0_mesh_clk``, 68 ps after the mesh port registers' mean.

The top's ECO round
-------------------

The round's first run (commit 7a9b0c7's settings) lifted ``scan_out[19]``'s repeater and moved or lifted the late lane 0 port registers, but turned down the lift of ``scan_out[16:18]``'s leaf::

  [INFO FLW-0971] before, slow: setup 2.2 ps, hold 8.8 ps
  [INFO FLW-0971] before, fast: setup 136.5 ps, hold 2.9 ps
  [INFO FLW-0977] Nets with a pin over 320.0: 367; split 367, with 984 new buffers.
  [INFO FLW-0987] Port register scan_out\[16\]$_DFF_P_ (core_clk) at 886.9 ps, mean 793.8: a copy of its leaf would leave -23.8 ps of setup slack.
  [INFO FLW-0988] Port register scan_out\[19\]$_DFF_P_ (mesh_clk) at 413.9 ps, mean 352.4: max_length24457 lifted from clkbuf_3_0_0_mesh_clk's output to its input, about 375.6 ps.

and left the clock slews alone. It was stopped in its detailed route. Commit 8ce7994 runs the round with ``TOP_ECO_CLOCK_LIFT=wire24453`` and ``ECO_RESIZE`` of the two clock buffers::

  [INFO FLW-1034] clkbuf_leaf_23_core_clk_regs resized from BUFx12_ASAP7_75t_L to BUFx24_ASAP7_75t_L.
  [INFO FLW-1034] clkbuf_5_13_0_core_clk_regs resized from BUFx8_ASAP7_75t_L to BUFx16f_ASAP7_75t_L.
  [INFO FLW-1012] wire24453 moved from clknet_5_16_0_core_clk_regs to clknet_4_8_0_core_clk_regs, about 87.2 ps earlier.
  [INFO FLW-0971] edits, slow: setup -58.3 ps, hold -76.4 ps
  [INFO FLW-0993] Hold buffers off paths short of setup, pass 1: hold26320 hold26328 hold26332.
  [INFO FLW-0993] Hold buffers off paths short of setup, pass 2: hold24490 hold24492 hold24494.
  [INFO FLW-0993] Hold buffers off paths short of setup, pass 3: hold26853 hold26327.
  [INFO FLW-0971] repair, slow: setup 9.0 ps, hold 11.7 ps
  [INFO FLW-0971] repair, fast: setup 170.3 ps, hold 3.8 ps

The ECO's slew split counts 367 nets with a pin over 320 ps where sign-off counts 45 pins; the difference was not traced.

The detailed route of the changed nets read 14,084, 889, 691, 8, 2, 2 and 0 markers (``top-eco`` 1 h 07 min in all, with its final report and GDS). Besides the split's 984 buffers, repair_design put 650 buffers on 338 nets for slew (5% margin) and hold repair 48 hold buffers (RSZ-0064). OpenRCX on the routed round::

  [INFO FLW-0971] after, slow: setup -28.4 ps, hold 21.5 ps
  [INFO FLW-0971] after, fast: setup 177.1 ps, hold -4.6 ps

with the four ``scan_in[3]`` feed-throughs last in setup (-28.4 to -14.2 ps) and three paths from the slices' ``room_out`` into ``u_crossbar/room_in`` last in hold (-4.6 to -2.2 ps).

The threshold-voltage stage (``top-vt``, 7 min) read sign-off's extraction of the round differently, and swapped 32 cells to LVT and 16 to RVT::

  [INFO FLW-0991] before, slow: setup -9.8 ps hold 14.5 ps
  [INFO FLW-0991] before, fast: setup 177.1 ps hold -4.6 ps
  [INFO FLW-0997] Slew: 19 pins over 300 ps, 18 of 18 drivers to LVT.
  [INFO FLW-0993] Hold pass 3: 10 paths under 10 ps, 0 cells to RVT, 10 with no LVT cell over 30 ps of setup slack.
  [INFO FLW-0991] hold, slow: setup 2.1 ps hold 20.8 ps
  [INFO FLW-0991] hold, fast: setup 177.1 ps hold -2.6 ps

Setup ends at +2.1 ps at SS on ``u_slice2/scan_in[3]``; hold misses at FF by 2.6, 0.5 and 0.5 ps at ``u_crossbar/room_in[80]``, ``[68]`` and ``[28]``, whose capture registers are RVT already, and no cell of those paths could go to RVT without taking setup under 30 ps.

The top's whole sign-off run
----------------------------

The chain's final stage (``scripts/signoff.sh top``: the top's whole run against slice vt 2, eight jobs on cores 0 to 11, then the project's own checks, flat timing and the IR sum) started at the end of the threshold-voltage stage. What it had printed when this record was written (the run's verdict and the steps after it had not ended)::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  placement    4 of 4 items passed, 39 s
  PASS  size         2 of 2 items passed, 42 s
  PASS  design       14 of 14 items passed, 48 s
  PASS  structure    7 of 7 items passed, 73 s
  PASS  equiv        6 of 6 items passed, 99 s
  PASS  grid         7 of 7 items passed, 102 s
  PASS  crossings    5 of 5 items passed, 265 s
  PASS  parasitics   3 of 3 items passed, 279 s
  FAIL  electrical   7 of 13 items passed, 280 s
          fail slew/func/SS: 3 pins over; worst slewsplit_1127222/A 0.4248 ns (at most 0.32), slewsplit_1327224/A 0.3348 ns (at most 0.32)
          fail slew/func/TT: 1 pins over; worst slewsplit_1127222/A 0.4026 ns (at most 0.32)
          fail slew/func/FF: 1 pins over; worst slewsplit_1127222/A 0.3916 ns (at most 0.32)
          fail slew/shift/SS: 3 pins over; worst slewsplit_1127222/A 0.4248 ns (at most 0.32), slewsplit_1327224/A 0.3348 ns (at most 0.32)
          fail slew/shift/TT: 1 pins over; worst slewsplit_1127222/A 0.4026 ns (at most 0.32)
          fail slew/shift/FF: 1 pins over; worst slewsplit_1127222/A 0.3916 ns (at most 0.32)
  FAIL  slack        40 of 42 items passed, 282 s
          fail hold/func/FF: -0.00263 ns (at least 0), u_slice0/room_out[20] to u_crossbar/room_in[80]$_SDFF_PN0_/D; 3 of 12625 endpoints miss, by 0.003585 ns in all
          fail hold/shift/FF: -0.00263 ns (at least 0), u_slice0/room_out[20] to u_crossbar/room_in[80]$_SDFF_PN0_/D; 3 of 12625 endpoints miss, by 0.003585 ns in all
  PASS  corners      11 of 11 items passed, 285 s
  PASS  bench        16 of 16 items passed, 496 s
  PASS  macros       11 of 11 items passed, 640 s
  PASS  power        4 of 4 items passed, 698 s
  PASS  coverage     3 of 3 items passed, 705 s
  FAIL  clocks       14 of 16 items passed, 816 s
          fail slew/func/TT: 73.954 ps (at most 60), u_steer.req_slot[26]$_SDFF_PN0_/CLK; 1 of 5494 pins over
          fail slew/shift/TT: 73.954 ps (at most 60), u_steer.req_slot[26]$_SDFF_PN0_/CLK; 1 of 5494 pins over
  PASS  constrained  19 of 19 items passed, 816 s
  PASS  exceptions   3 of 3 items passed, 816 s
  PASS  sdc          21 of 21 items passed, 816 s
  PASS  routing      6 of 6 items passed, 935 s
  PASS  lvs          7 of 7 items passed, 995 s
  PASS  gatesim      24 of 24 items passed, 995 s
  PASS  ir           2 of 2 items passed, 1078 s
  PASS  rtl          6 of 6 items passed, 1513 s
  PASS  mutants      2 of 2 items passed, 2171 s
  PASS  drc          3 of 3 items passed, 3012 s
  FAIL  levels       0 of 1 items passed, 0 s
          fail aft_slice: build/signoff/aft_slice/report.json says FAIL
  PASS  goals        5 of 5 items passed, 0 s
  FAIL  record       18 of 20 items passed, 0 s
          fail cell_area_um2: 6445.9, recorded as 6593.6 (within 132)
          fail wire_length_um: 5.065e+05, recorded as 5.1968e+05 (within 1.04e+04)

The two new slew pins are the inputs of two of the slew split's buffers: ``slewsplit_1127222`` and ``slewsplit_1327224`` (BUFx4f) at x = 71 um take ``app0_slot[42]`` and ``[46]`` from the crossbar's INVx4 drivers at x = 253 and 242 um, one load each over about 180 um of wire. The split put each group's buffer at the group's middle and left the trunk from the driver unbuffered, and the repair, which reads placement estimates on the changed nets, did not buffer it.

Every check that had ended passes but slack (hold at FF), electrical (slew) and clocks (clock slew at TT, 1 pin); ``levels`` fails because the slice's own run fails on record; the port skew of both clocks passes, as do DRC, LVS, routing, IR, power, gate-level simulation (24 of 24), bench, coverage, mutants and equivalence. ``aft_top_chain8.png`` is the flow's final image of this database.

Not run or not done
-------------------

* The top of the current RTL is not signed off. After its one ECO round and threshold-voltage stage it misses hold at FF by 2.6 ps on three paths from the slices' ``room_out`` into ``u_crossbar/room_in``, the slew limit on three pins behind two long split trunks, and the clock slew limit at TT on one pin (``u_steer.req_slot[26]``, 74.0 ps, 90 um from ``clkbuf_5_13_0``, which the resize did not mend); the rest of its whole run is given above as far as it had run.
* The whole run's record and verdict, the project's own checks on the top (scan shift through 20 chains, pin order, floorplan, SLVT listings), flat timing and the IR sum had not ended when this record was written; their results are not known.
* ``runs/signoff.csv`` still records slice vt 4 and top route 4 vt 5. A whole run of chain 8's slice vt 2 with ``--record`` read SIGNOFF PASS; its rows were not committed, since the record is renewed with both levels.
* The slices' ``scan_in[3]`` feed-through keeps a window of a few ps between setup at SS and hold at FF at the top (setup +2.1 ps at SS after the threshold-voltage stage). Its cause is inside the slice: the ``scan_out[3]`` placeholder flop at the pin and chain 3's first flop take ``scan_in[3]`` through a run of hold buffers. Not changed in this run, since the slice's flow would have run again from its placement.
* The ECO's slew split counts 367 nets with a pin over 320 ps where sign-off counts 45 pins; not traced.

Next
----

* A second top ECO round on ``build/aft_top_vt`` with its own extraction: a repeater on the two split trunks (``app0_slot[42]``, ``[46]``), a hold buffer on the three ``room_in`` paths, a split of ``u_steer.req_slot[26]``'s clock, then the threshold-voltage stage and the whole runs of both levels with ``--record``.
* The slice's scan inputs: the hold buffers between ``scan_in`` and the placeholder and first flops of each chain, which set the feed-through's window at the top.
