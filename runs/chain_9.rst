make signoff: the top's second ECO round, both levels recorded
==============================================================

Chain 9 continues chain 8 in the same ``build/`` (the machine kept it): every stage up to the top's threshold-voltage stage was up to date, and the chain ran the top's second ECO round, its extraction and its second threshold-voltage stage, at seven threads on cores 8 to 14 (``make signoff SLICE_CPUS=0-7 SLICE_THREADS=8 TOP_CPUS=8-14 TOP_THREADS=7 CHAIN_ARGS="--until top-vt2"``). The whole sign-off runs of both levels were then run with ``--record`` through ``scripts/signoff.sh`` (``SIGNOFF_ARGS=--record``), as below.

Chain 8's whole run of the top, which had not ended when chain 8's record was written, ended with::

  FAIL  levels       0 of 1 items passed, 0 s
          fail aft_slice: build/signoff/aft_slice/report.json says FAIL
  PASS  goals        5 of 5 items passed, 0 s
  FAIL  record       18 of 20 items passed, 0 s
          fail cell_area_um2: 6445.9, recorded as 6593.6 (within 132)
          fail wire_length_um: 5.065e+05, recorded as 5.1968e+05 (within 1.04e+04)
  SIGNOFF FAIL aft_top (not signed off): 25 passed; failed: slack, clocks, electrical, levels, record; not applicable: frozen, antenna, rebuilt, faults

The machine stopped during the top's scan-shift check after it, so chain 8's own checks of the top, its flat timing and IR sum never ran.

The cause of each miss
----------------------

A probe script outside the repository loaded chain 8's ``build/aft_top_vt`` in OpenROAD with sign-off's extraction of it and the functional constraints:

- ``app0_slot[42]``: the crossbar's INVx4 ``u_crossbar/_2381_`` at (253.5, 180.2) um drives a single load, the slew split's ``slewsplit_1127222`` (BUFx4f) at (71.0, 188.9) um, 182 um away, with 40.1 fF: 424.8 ps at its input at SS. ``app0_slot[46]`` is the same from (241.9, 190.5) um (334.9 ps). The paths have over 650 ps of setup slack at SS.
- ``u_steer.req_slot[26]`` hangs on ``clknet_5_13_0_core_clk_regs`` itself, with eleven leaf buffers: its register lies at (125.2, 117.0) um and the net's driver at (133.3, 199.4) um. Its clock arrives 676.5 ps after the root at SS, about 115 ps before the top's other registers, and its clock pin reads 72.1 ps of slew at SS. The base flow's tree already hangs it there (``build/aft_top``'s netlist).
- The three hold misses at FF run from ``u_slice0/room_out`` through one AND2x2 into ``u_crossbar/room_in[80]``, ``[68]`` and ``[28]`` (-2.6, -0.5 and -0.5 ps).

The third pin that sign-off counted over 320 ps at SS is ``slewsplit_327214/A`` (321.4 ps); the next under the limit is ``slewsplit_1227223/A`` (315.2 ps), which the ECO's repair (5% slew margin) takes as well.

Changes
-------

* ``flow/chain.toml``: stages ``top-eco2``, ``top-eco2-rc`` and ``top-vt2``; the final ``signoff`` stage reads ``build/aft_top_vt2``. The round starts from ``build/aft_top_vt`` with the first round's extraction (the threshold-voltage stage swaps cells of one footprint and keeps every wire), gives each of the three pins above two repeaters (``TOP_ECO_PIN_BUFFERS``: one halfway from the driver, one at the pin; BUFx4f RVT on the data nets, BUFx4f LVT on the clock), and makes none of the first round's edits again (no slew split, clock lift, port-skew move, SRAM clock buffers or new grid).
* ``scripts/signoff.sh``: ``SIGNOFF_ARGS`` passes more arguments to the sign-off command, used here for ``--record``.

The second ECO round
--------------------

``top-eco2`` (52 min 54 s with its final report and GDS)::

  [INFO FLW-0971] before, slow: setup 2.1 ps, hold 20.8 ps
  [INFO FLW-0971] before, fast: setup 177.1 ps, hold -2.6 ps
  [INFO FLW-1015] slewsplit_1127222/A: 2 repeaters and 0 more BUFx4f_ASAP7_75t_R beside it.
  [INFO FLW-1015] slewsplit_1327224/A: 2 repeaters and 0 more BUFx4f_ASAP7_75t_R beside it.
  [INFO FLW-1015] u_steer.req_slot?26??_SDFF_PN0_/CLK: 2 repeaters and 0 more BUFx4f_ASAP7_75t_L beside it.
  [INFO FLW-0994] Hold buffers removed: 0.
  [INFO RSZ-0034] Found 2 slew violations.
  [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
  [INFO RSZ-0046] Found 58 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 8 hold buffers.
  [INFO FLW-0971] repair, slow: setup 1.1 ps, hold 21.1 ps
  [INFO FLW-0971] repair, fast: setup 177.1 ps, hold 9.2 ps
  [INFO FLW-0972] 64 new or resized cells, 125 nets touched, 61 wires removed.

The 58 hold endpoints are those under the 15 ps margin; hold repair stopped short of the margin (RSZ-0064) with all of them over 9 ps. The detailed route read 353, 136, 136 and 0 markers, with no DRT-1231 retry. OpenRCX on the routed round::

  [INFO FLW-0971] after, slow: setup 2.0 ps, hold 21.8 ps
  [INFO FLW-0971] after, fast: setup 177.1 ps, hold 9.6 ps

``top-eco2-rc`` (3 min) extracted it with sign-off's command, and ``top-vt2`` (5 min 42 s) swapped nothing::

  [INFO FLW-0991] before, slow: setup 2.2 ps hold 21.6 ps
  [INFO FLW-0991] before, fast: setup 177.1 ps hold 9.5 ps
  [INFO FLW-0997] Slew: 2 pins over 300 ps, 0 of 2 drivers to LVT.
  [INFO FLW-0994] 0 cells swapped to LVT for setup, 0 to RVT for hold.

Setup is last at the slices' ``scan_in[3]`` feed-through, as in chain 8.

Sign-off's parasitics, slack, clocks and electrical checks alone on ``build/aft_top_vt2`` against slice vt 2's views (``build/signoff/probe_vt2``, seven jobs on cores 8 to 14) passed every item, and failed only on the three rows of ``signoff/pending`` under which nothing failed any more, which were then removed: setup +3.5 ps at SS, hold +9.7 ps at FF, port skew 37.4 ps (the larger of the two clocks), clock slew 48.9 ps at TT; the mean clock arrival at the top's registers is 764.3 ps on ``core_clk`` and 314.6 ps on ``mesh_clk`` at SS.

Whole sign-off runs with --record
---------------------------------

The slice's part (``SIGNOFF_ARGS=--record SLICE_WORK=build/aft_slice_vt2 SIGNOFF_CORES=8 taskset -c 0-7 bash scripts/signoff.sh slice``) renewed the slice's rows of ``runs/signoff.csv`` and failed only on the pending row ``aft_slice:record``, under which nothing failed any more::

  FAIL  record       0 of 1 items passed, 0 s
          fail pending/*: nothing fails under the pending row aft_slice:record: remove the row

With that row gone (and the row on the old slice's utilization, which the new record no longer holds), the slice's part ran again; the whole run of slice vt 2 read::

  SIGNOFF PASS aft_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup +10.8 ps at SS, hold +8.0 ps at FF, clock slew 59.5 ps at TT, port skew 58.6 ps, IR 0.37%, 56.7 mW, 70,019 placed cells, 54.7% utilization, mutants 96.7% (all) and 100% (control); scan shift through four chains, the four-state run, the SLVT listings and the floorplan check pass. A third run of the slice's part, with ``--record`` again, started as the chain's ``signoff-slice`` stage when the chain was called for the final stage (its inputs had changed); the chain was stopped and that run ended on its own.

The top's part (``SIGNOFF_ARGS=--record SLICE_WORK=build/aft_slice_vt2 TOP_WORK=build/aft_top_vt2 SIGNOFF_CORES=7 taskset -c 8-14 bash scripts/signoff.sh top``, 55 min for the whole run)::

  PASS  drc          3 of 3 items passed, 3215 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF PASS aft_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  figures: ... cell_area_um2=6452.6 wire_length_um=5.0644e+05 power_mw=245.66 period_ns=1.25 setup_slack_ns=0.003545 hold_slack_ns=0.009729 ...

Setup +3.5 ps at SS, hold +9.7 ps at FF, port skew 37.4 ps, clock slew 48.9 ps at TT, IR 1.39%, 245.7 mW, 46,870 placed cells, mutants 93.3% and 95%, gate-level simulation 24 of 24. The mean clock arrival at the top's registers is 764.3 ps at SS, 571.2 ps at TT and 462.7 ps at FF on ``core_clk``, and 314.6, 248.1 and 209.6 ps on ``mesh_clk``.

The project's own checks after it::

  signoff-top: exit 0
  scan-top: exit 0
  slvt-top-synth: exit 0
  slvt-top-routed: exit 0
  pin-order: exit 0
  floorplan-top: exit 0
  flat-timing: exit 1
  ir-sum: exit 0

The IR sum reads 1.73% on VDD and 1.76% on VSS (limit 3%). Flat timing of slice vt 2 with top vt 2 fails::

  mode   corner  setup WNS        TNS   hold WNS        TNS  cross setup  cross hold  seconds
  func   SS          -32.2      -96.5       21.6        0.0        -32.2        39.1      202
  shift  SS          626.3        0.0       21.6        0.0       3304.0        39.1      189
  func   FF          177.1        0.0       -0.8       -0.8        225.8        -0.8      201
  shift  FF          814.2        0.0       -0.8       -0.8       3382.5        -0.8      196

The four setup misses are the scan inputs' feed-through in the functional mode into each slice's ``scan_out[3]`` placeholder flop (``scan_in[3]`` into ``u_slice0``, -32.2 ps; ``scan_in[15]`` into ``u_slice3``, -25.4 ps; ``scan_in[7]`` into ``u_slice1``, -19.7 ps), and the hold miss is ``scan_in[7]`` through ``u_slice1``'s run of hold buffers into the head flop of its chain. The slices' views give the same paths +3.5 ps of setup and more hold at the top; the difference between the views and the flat netlist was not traced. ``aft_top_chain9.png`` is the flow's final image of top vt 2.

Not run or not done
-------------------

* The project's flat timing of the signed-off pair fails (above), listed in ``signoff/pending``. Its cause is the slices' ``scan_in`` feed-through, which inside the slice runs through a run of hold buffers to the ``scan_out[3]`` placeholder and the chain's first flop; mending it needs the slice laid out again from its placement, which this run did not do.
* The chain's ``signoff`` stage has no stamp: the whole runs were called through ``scripts/signoff.sh`` by hand with ``--record``. A later ``make signoff`` in this ``build/`` runs ``signoff-slice`` and ``signoff`` again, since their inputs (``runs/signoff.csv``, ``signoff/pending``, ``scripts/signoff.sh``) changed; every other stage is up to date.
* No ``make signoff`` from an empty ``build/`` has run with the two top ECO rounds in one call; chain 9's stages ran on chain 8's databases, with the same commands and keys.
