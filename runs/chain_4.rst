make signoff from a clean clone: the top's ECO and threshold-voltage stage
=========================================================================

Chain 4 goes on from chain 3 in the same clone (``/var/cache/babol-aft/chain``), brought to commit b803558, whose chain table is commit 3f11ded's. Chain 3's stamps held the whole slice branch, the slice's sign-off stage included, and the top's base flow to ``top-route``; ``top-finish`` had been stopped at the end of chain 3's session without a stamp. The sign-off runs below ran in the clone, where the lock check has nothing to compare.

The chain's own lines (one call, ``make signoff``, at 23:37)::

  top-finish        done in 0:08:30
  top-rc            done in 0:05:03
  top-eco           done in 4:24:35
  top-eco-rc        done in 0:06:55
  top-vt            done in 0:11:51
  signoff           running (no stamp), log build/chain/logs/signoff.log

and a second call at 04:55 under the table of commit b869889, which adds the top's second ECO round (below), with ``CHAIN_ARGS="--until top-vt2"``, beside the first::

  top-eco2          running (no stamp), log build/chain/logs/top-eco2.log

The top's ECO
-------------

``top-eco`` starts from the base flow's filled database with sign-off's extraction of it (``top-rc``) and the views of the slice's second threshold-voltage stage. Its settings are the table's: a buffer of its own for each configuration SRAM's clock pin, the slew split of the top's broadcasts, the outer slices' clock-pin chains, the hold-buffer removal and one free site beside each new or resized cell; no named clock lift or clock move, since those of route 4 name buffers of another tree. Its own lines::

  [INFO FLW-0971] before, slow: setup -34.6 ps, hold -28.5 ps
  [INFO FLW-0971] before, fast: setup 179.2 ps, hold -24.1 ps
  [INFO FLW-0977] Nets with a pin over 300.0: 391; split 390, with 983 new buffers.
  [INFO FLW-1018] 2 fakeram7_256x32 clock pins clk driven by a BUFx12f_ASAP7_75t_L each.
  [INFO FLW-1015] u_slice0/clk: 2 repeaters and 3 more BUFx12f_ASAP7_75t_L beside it.
  [INFO FLW-1015] u_slice3/clk: 2 repeaters and 3 more BUFx12f_ASAP7_75t_L beside it.
  [INFO FLW-0994] Hold buffers removed: 13.
  [INFO RSZ-0038] Inserted 802 buffers in 364 nets.
  [INFO RSZ-0032] Inserted 37 hold buffers.
  [INFO FLW-0971] repair, slow: setup 7.4 ps, hold 28.5 ps
  [INFO FLW-0971] repair, fast: setup 179.2 ps, hold 15.0 ps
  [INFO FLW-0972] 2337 new or resized cells, 3282 nets touched, 946 wires removed.

Route 4's first ECO, with the same steps, repaired only to -65.3 ps of setup at SS, on the scan inputs of the outer slices; here the base flow's repair after global routing (1 h 50 min in ``top-route``) had already closed those paths, and the ECO ends its repair with setup +7.4 ps.

Detailed routing stopped twice with DRT-1231, each time on a cell in the queue counts that no edit had touched::

  [ERROR DRT-1231] Pin u_queue_count/u_counts/_12010_/A does not have access point
  [ERROR DRT-1231] Pin u_queue_count/u_counts/_15829_/A does not have access point

Both pins stand in the first try's log, but the retry takes only the last one (``tail -1`` in ``flow/eco_retry.mk``), so the first retry stopped on ``_12010_`` again and the second routed with the wires of both cells removed. Each stopped try cost about 25 minutes. The retry should take every pin that the log names; the change waits for the next time the ECO stages must run again, since ``flow/eco_retry.mk`` is an input of the slice's ECO stages and a change would send the chain back to the slice's first ECO.

The second retry routed with no marker (14,083, 888, 644, 5, 0; 552,280 vias, 525,741 um of wire), on four threads; its first pass alone took 65 minutes. OpenRCX then read::

  [INFO FLW-0971] after, slow: setup 4.7 ps, hold 3.2 ps
  [INFO FLW-0971] after, fast: setup 154.0 ps, hold -5.2 ps

The threshold-voltage stage
---------------------------

``top-vt`` on sign-off's extraction of the ECO (``top-eco-rc``), with ``VT_HOLD_MARGIN=10`` and ``TOP_VT_SLEW_LIMIT=300``::

  [INFO FLW-0991] before, slow: setup 8.5 ps hold 25.5 ps
  [INFO FLW-0991] before, fast: setup 169.1 ps hold 10.5 ps
  [INFO FLW-0997] Slew: 37 pins over 300 ps, 18 of 18 drivers to LVT.
  [INFO FLW-0992] Setup pass 1: 1 paths under 10 ps, 13 cells to LVT.
  [INFO FLW-0991] hold, slow: setup 16.0 ps hold 25.5 ps
  [INFO FLW-0991] hold, fast: setup 169.1 ps hold 10.5 ps
  [INFO FLW-0994] 31 cells swapped to LVT for setup, 0 to RVT for hold.

On sign-off's extraction the ECO's hold at FF reads +10.5 ps, where OpenRCX in the ECO read -5.2 ps.

Sign-off's timing checks on the ECO
-----------------------------------

Sign-off's parasitics, slack, clocks and electrical checks alone on the ECO's database (``--only``, eight jobs on cores 0 to 7 beside ``top-vt``, ``build/signoff/probe_top_eco`` in the clone)::

  PASS  parasitics   3 of 3 items passed, 257 s
  PASS  slack        42 of 42 items passed, 257 s
  FAIL  electrical   7 of 13 items passed, 251 s
        fail slew/func/SS: 16 pins over; worst slewsplit_94228685/A 0.5646 ns (at most 0.32), slewsplit_65728400/A 0.4666 ns (at most 0.32)
  FAIL  clocks       13 of 16 items passed, 747 s
        fail port_skew/func/SS/mesh_clk: 0.07659 ns (at most 0.05), scan_out[19]$_DFF_P_/CLK at 0.3912, mean 0.3147; 1 of 46 port registers over
  figures: period_ns=1.25 setup_slack_ns=0.009797 hold_slack_ns=0.010465

Setup passes (+9.8 ps at SS) and hold too (+10.5 ps at FF); the core clock's port skew and the clock slew pass. Two classes of miss remain, both known from route 4:

- Slew. A probe of the threshold-voltage database with the same extraction (SS, functional constraints; ``openroad`` session of its own) found the drivers of the worst pins. Three are trunks along the die's south edge (y = 1.9 um): the scan enable's ``net24272`` from ``place24273`` (BUFx2, at x = 240 um) to two slew-split buffers at x = 57 and 187 um (521 ps at the farther after the swap to LVT), and test_mode's ``net11101`` from ``input11102`` (BUFx4, x = 253 um) to four at x = 58, 187, 316 and 446 um (434 and 367 ps at the two farthest). Resizing does not mend them: the largest buffer leaves 402 and 362 ps, since the wire's resistance dominates; a repeater halfway does. The others are crossbar inverters (INVx2, one INVx1) that drive the slices' pins (``dec1_valid[0]``, ``dec0_slot[38,39,41,44]``, ``app0_slot[5,24]``), at 301 to 370 ps; INVx4 takes them to 235 to 298 ps (INVx3 for the INVx1, 130 ps), with more setup slack on every one.
- Port skew of the mesh clock. ``scan_out[19]``'s register hangs on a repeater pair (``wire24529``, ``wire24528``) fed from the leaf-level ``clkbuf_3_0_0_mesh_clk``, over a wire with 206 ps of slew and 68 ps of delay at SS: 416.8 ps of latency, 77 ps after the port registers' mean, as at route 4, whose first ECO fed its pair two levels higher.

The top's second ECO round
--------------------------

``top-eco2`` (the table from the commit after b803558) starts from ``top-vt``'s database with ``top-eco-rc``'s extraction, which the swap did not change, and makes those three fixes by name: ``TOP_ECO_CLOCK_LIFT='wire24529 wire24529'``, ``TOP_ECO_PIN_BUFFERS`` with two BUFx4f repeaters (LVT) from each trunk's driver to ``slewsplit_94228685/A``, ``slewsplit_65728400/A`` and ``slewsplit_65828401/A`` (one halfway, one at the pin), and ``ECO_RESIZE`` of the seven inverters; no slew split (a split makes new nets that the ECO times on estimates), no grid rebuild, one free site beside each new or resized cell. ``top-eco2-rc`` and ``top-vt2`` follow as in the first round, and the final ``signoff`` stage now judges ``build/aft_top_vt2``.

A dry run of the same settings (``ECO_DRY_RUN=1``, three threads on cores 12 to 14, in ``/var/cache/babol-aft/probe``; repair and global route only)::

  [INFO FLW-0971] before, slow: setup 16.0 ps, hold 25.5 ps
  [INFO FLW-0971] before, fast: setup 169.1 ps, hold 10.5 ps
  [INFO FLW-1012] wire24529 moved from clknet_3_0_0_mesh_clk to clknet_2_0_0_mesh_clk, about 45.0 ps earlier.
  [INFO FLW-1012] wire24529 moved from clknet_2_0_0_mesh_clk to clknet_1_0_0_mesh_clk, about 31.8 ps earlier.
  [INFO FLW-1015] slewsplit_94228685/A: 2 repeaters and 0 more BUFx4f_ASAP7_75t_L beside it.
  [INFO FLW-0971] edits, slow: setup -25.3 ps, hold 25.5 ps
  [INFO FLW-0994] Hold buffers removed: 2.
  [INFO RSZ-0032] Inserted 6 hold buffers.
  [INFO FLW-0971] repair, slow: setup 16.0 ps, hold 25.5 ps
  [INFO FLW-0971] repair, fast: setup 169.1 ps, hold 15.0 ps
  [INFO FLW-0972] 51 new or resized cells, 102 nets touched, 58 wires removed.

The earlier clock at ``scan_out[19]``'s register took setup on ``scan_in[19]`` to -25.3 ps, and the hold-buffer removal took two of that input's hold buffers off (``hold26562``, ``hold24586``), which closed it.

State when this record was written
----------------------------------

The chain's final ``signoff`` stage (the first call, under the table of commit 3f11ded) was running on the first round's database (``build/aft_top_vt``) on cores 0 to 11, and ``top-eco2`` (the second call) on cores 8 to 11 with four threads; ``top-eco2`` had repaired as its dry run did (``repair, slow: setup 16.0 ps``, ``repair, fast: hold 15.0 ps``, 51 cells) and was routing.

The whole run of the top in the final stage (``signoff run signoff/aft_top.toml -j 8`` against the slice's second threshold-voltage stage) had, 41 minutes in, passed size, placement, structure, design, crossings, grid, equiv, parasitics, slack, corners, bench, macros, routing, coverage, gate-level simulation, power, exceptions, constrained, sdc, mutants, IR, LVS and rtl, and failed the two checks that the probe above predicted, now on the threshold-voltage database::

  FAIL  electrical   7 of 13 items passed, 478 s
        fail slew/func/SS: 7 pins over; worst slewsplit_94228685/A 0.521 ns (at most 0.32), slewsplit_65728400/A 0.434 ns (at most 0.32)
  FAIL  clocks       13 of 16 items passed, 1524 s
        fail port_skew/func/SS/mesh_clk: 0.07659 ns (at most 0.05), scan_out[19]$_DFF_P_/CLK at 0.3912, mean 0.3147; 1 of 46 port registers over

The swap to LVT took the slew misses at SS from 16 pins to 7, the figure that the probe of the threshold-voltage database read (521 ps worst). DRC was still running, and the project's own checks of the stage (scan shift, SLVT listings, pin order, floorplan, flat timing, IR sum) had not started. Its stamp belongs to the old table's command and will not be taken by the new one, which judges ``build/aft_top_vt2``. ``aft_top_chain4.png`` is the flow's final image of the ECO's database (``build/aft_top_eco`` in the clone).

Still weak:

- ``flow/eco_retry.mk`` takes one pin per DRT-1231 retry although the log names every pin that stopped the route; with two pins the ECO lost a try of about 25 minutes.
- The second round's names (``wire24529``, the slew-split buffers, the crossbar inverters) belong to this chain's tree and netlist; another seed or another slice view would give other names, as route 4's did.

The final stage's whole run of the top, finished
------------------------------------------------

The whole run of the top finished at 06:02 (DRC alone 5,352 s, on the deck's 266 of the die's 1,326 windows)::

  PASS  drc          3 of 3 items passed, 5352 s
  FAIL  levels       0 of 1 items passed, 0 s
        fail aft_slice: build/signoff/aft_slice/report.json says FAIL
  PASS  record       20 of 20 items passed, 0 s
  figures: ... synth_cells=43256 ... wire_length_um=5.2577e+05 power_mw=245.34 period_ns=1.25 setup_slack_ns=0.016033 hold_slack_ns=0.010465 ...
  SIGNOFF FAIL aft_top (not signed off): 26 passed; failed: clocks, electrical, levels; not applicable: lock, frozen, antenna, rebuilt, faults

Setup +16.0 ps at SS, hold +10.5 ps, power 245.3 mW. ``levels`` fails because the slice's run in the same folder (chain 3's ``signoff-slice``) failed on its ``record`` against the recorded slice vt 4; ``record`` of the top passes within its margins against the recorded top vt 5. The project's own checks in the stage: scan shift through every chain passes (313 s), no SLVT instance in the synthesized netlist or the routed database, the north pin order (240 bits) and the floorplan pass. Flat timing of the two levels' databases and sign-off extractions passes (``scripts/flat_timing/flat_timing.py``, 06:08 to 06:43), with no LVT named by hand, where route 4 vt 4 had needed vt 5's nine reset buffers::

  mode   corner  setup WNS        TNS   hold WNS        TNS  cross setup  cross hold  seconds
  func   SS           11.2        0.0       23.5        0.0         11.2        31.0      421
  shift  SS          581.8        0.0       23.5        0.0       3268.1        31.0      358
  func   FF          168.7        0.0        6.9        0.0        230.4         7.6      455
  shift  FF          793.1        0.0        6.9        0.0       3372.3         7.6      452

The IR sum of the slice's and the top's runs: 1.762% on VDD and 1.815% on VSS, against 3%. The stage failed (``chain: signoff failed with exit 1``) on the top's and the slice's sign-off steps alone; it has no stamp, and the new table's stage judges ``build/aft_top_vt2``.
