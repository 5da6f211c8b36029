make signoff from a clean clone: the slice's ECO and threshold-voltage stage
============================================================================

Chain 2 goes on from chain 1 in the same clone (``/var/cache/babol-aft/chain``), brought to later commits; the stamps of chain 1 held every stage up to sign-off's extraction of the base slice (``slice-rc``), and each call skipped those stages by them.

Two branches side by side
-------------------------

The chain ran its stages one after another, so the top's base flow waited for the slice's ECO, threshold-voltage stage and views, and the whole chain came to about nine hours. From commit 678d9a2 a stage starts as soon as the stages that it needs are done, and the table has two branches on cores of their own: the slice's ECO, threshold-voltage stage, views and sign-off on cores 0 to 7, and the top's base flow on cores 8 to 11 on the base slice's views (``slice-base-views``), which the top's extraction compares with the final slice's LEF before the top's ECO and threshold-voltage stage time against the final views. ``scripts/signoff.sh`` runs a slice part and a top part; the top's part gives the verdict on both. From commit 45b61d4 each stage runs under a lock of its own, so that a second chain in the same clone waits for a stage that another chain runs and then reads its stamp. Unit tests of both (two stages that finish only if they run at the same time; two chains that never run one stage twice) fail on the driver before each change.

The chain's own lines, in order (two calls: ``--until top-finish`` from 12:24, the whole chain from 12:29)::

  slice-base-views  done in 0:04:30
  top-synth         done in 0:01:59
  top-floorplan     done in 0:01:17
  top-place         done in 0:31:22
  top-cts           done in 0:10:02
  top-route         waiting (another chain runs it)
  slice-eco         done in 2:59:45
  slice-eco-rc      done in 0:08:48
  slice-vt          done in 0:09:34
  slice-views       done in 0:04:19
  signoff-slice     done in 0:40:09

The slice's ECO: DRT-1231 on flops it had not touched
-----------------------------------------------------

The ECO (``SLICE_ECO_CLOCK_SPLIT='50 0 10 BUFx4f_ASAP7_75t_L'``, a free site beside each new or resized cell) read the extraction as sign-off did and repaired on its placement estimates::

  [INFO FLW-0971] before, slow: setup -65.6 ps, hold 17.7 ps
  [INFO FLW-0975] Clock leaves over 50.0: 125; split 124, with 514 new buffers.
  [INFO FLW-0977] Nets with a pin over 300.0: 26; split 26, with 84 new buffers.
  [INFO RSZ-0032] Inserted 49 hold buffers.
  [INFO FLW-0971] repair, slow: setup 5.0 ps, hold 25.8 ps
  [INFO FLW-0971] repair, fast: setup 219.9 ps, hold 8.0 ps
  [INFO FLW-0972] 791 new or resized cells, 1296 nets touched, 627 wires removed.

Its detailed route stopped in the second pass, 55 minutes into the stage, on a flop that no edit had moved or resized, and a second run of the same stage stopped at the same point (the run repeats exactly at eight threads)::

  [ERROR DRT-1231] Pin u_history/u_write_buffer/gen_slot\[23\].slot_data\[11\]$_DFF_P_/SE does not have access point

Pin access itself found an access point for every pin (a separate ``pin_access`` run on the ECO's global route: ``#stdCellPinNoAp = 0`` of 236,068 pins), and no new cell abuts the flop, so the router loses the access within its passes. The note on closing gives the way out (take those nets' wires off and route again). The ECO now saves its database after global routing (``6_0_eco_grt.odb``), and ``flow/eco_retry.mk`` (commit 6d17d52), where the route stops with DRT-1231, takes the wires off every signal net on the failing pin's cell and routes again from that database, without a second repair, up to three times. ``flow.mk`` is unchanged, so that the stages with no ECO keep their keys. The chain's ECO stages call it.

The first try stopped at the same pass on a second flop of the same buffer, ``gen_slot\[20\].slot_data\[4\]$_DFF_P_/SI``; the second, with the nets of both flops rerouted (``FLW-1037 2 pins without access point: 8 nets on their cells, 3 wires removed``), routed with no marker (8,327, 604, 418, 12, 0). Each try took about 35 minutes, of which 12 are pin access (twice) and global routing.

OpenRCX's figures after the route::

  [INFO FLW-0971] after, slow: setup -64.9 ps, hold -23.2 ps
  [INFO FLW-0971] after, fast: setup 233.7 ps, hold -49.2 ps

The worst setup ends at ``u_history/push_entry[21]`` (-64.9 ps), the worst hold at scan inputs of the port records (``gen_record[59].record_last[3]/SI``, -49.2 ps at FF), and 52 pins read over 320 ps of slew at SS, the worst on a new slew-split buffer's input (445 ps). The repair's placement estimate for the nets of the 514 new clock buffers and 84 slew buffers, routed only afterwards, was short: hold passed at +8.0 ps at FF before the route.

The threshold-voltage stage
---------------------------

On sign-off's extraction of the ECO (``slice-eco-rc``), whose figures it read the same as OpenRCX's::

  [INFO FLW-0997] Slew: 87 pins over 300 ps, 14 of 18 drivers to LVT.
  [INFO FLW-0991] setup, slow: setup 10.6 ps hold -23.2 ps
  [INFO FLW-0993] Hold pass 3: 7 paths under 3 ps, 0 cells to RVT, 7 with no LVT cell over 30 ps of setup slack.
  [INFO FLW-0991] hold, slow: setup 10.6 ps hold 7.8 ps
  [INFO FLW-0991] hold, typical: setup 156.1 ps hold -20.9 ps
  [INFO FLW-0991] hold, fast: setup 222.3 ps hold -38.6 ps
  [INFO FLW-0994] 699 cells swapped to LVT for setup, 67 to RVT for hold.

Setup at SS closes (+10.6 ps); hold at FF stays 38.6 ps short at ``gen_record[59].record_last[3]/SI``, where no cell on the path can go to RVT, and 28 pins stay over 320 ps at SS in its own timing (up to 369 ps, at a slew-split buffer's input). A threshold-voltage swap moves no wire and adds no buffer, so neither miss is its to mend: the chain needs a second ECO round on the first one's extraction (hold buffers and slew repair on routed parasitics), as the recorded slice took ECOs 3 to 8.

===================  ========================  ========================  ========================
figure               chain 1 (base)            chain 2 ECO (OpenRCX)     chain 2 vt (own timing)
===================  ========================  ========================  ========================
setup at SS          -65.6 ps (253 endpoints)  -64.9 ps                  +10.6 ps
hold at FF           passes                    -49.2 ps                  -38.6 ps
hold at TT           passes                    not read                  -20.9 ps
pins over 320 ps     57 at SS                  52 at SS                  28 at SS
DRC markers          0                         0                         0 (no wire moved)
===================  ========================  ========================  ========================

Sign-off on the slice
---------------------

The chain's ``signoff-slice`` stage (commit 6d17d52's table: the first round's threshold-voltage database, ``build/aft_slice_vt`` in the clone; whole sign-off run at eight jobs on cores 0 to 7, then the slice's own checks)::

  FAIL  electrical   11 of 13 items passed, 494 s
        fail slew/func/SS: 28 pins over; worst slewsplit_530881/A 0.3694 ns (at most 0.32), u_port_records/slewsplit_6930945/A 0.3662 ns (at most 0.32)
  FAIL  slack        32 of 36 items passed, 502 s
        fail hold/func/TT: -0.02092 ns (at least 0), u_port_records/gen_record[59].record_base[1]$_DFF_P_/QN to u_port_records/gen_record[59].record_last[3]$_DFF_P_/SI; 2 of 16903 endpoints miss, by 0.02572 ns in all
        fail hold/func/FF: -0.038553 ns (at least 0), u_port_records/gen_record[59].record_base[1]$_DFF_P_/QN to u_port_records/gen_record[59].record_last[3]$_DFF_P_/SI; 6 of 16903 endpoints miss, by 0.08344 ns in all
  FAIL  record       17 of 19 items passed, 0 s
        fail hold_slack_ns: -0.038553, recorded as 0.008023 (within 0.025)
        fail wire_length_um: 6.6213e+05, recorded as 6.7756e+05 (within 1.36e+04)
  SIGNOFF FAIL aft_slice (not signed off): 24 passed; failed: slack, electrical, record; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

The shift mode reads the same two misses. Every other check passes, among them setup (+10.6 ps at SS), the clocks (clock slew 45.2 ps at TT, port skew 43.2 ps), routing, DRC, LVS, IR (0.43%) and power (56.6 mW). ``record`` compares the run with the recorded slice (vt 4), which the chain does not rebuild: its figures differ as the databases do. The slice's own checks in the same stage pass (scan shift through the 4 chains, the four-state run, no SLVT in the synthesis netlist or the routed database, the floorplan); the stage's verdict is the sign-off command's, so ``scripts/signoff.sh slice`` exits 1.

The top's branch
----------------

The top's base flow on the base slice's views reached detailed routing: ``top-place`` 31 min, ``top-cts`` 10 min, and in ``top-route`` the flow's repair after global routing took 1 h 48 min (``Took 6496 seconds: repair_timing``) on four threads, chasing setup on the scan inputs at the functional period (-379 ps at ``u_slice0/scan_in[3]``, 20.4 ns in all). Sign-off's functional mode times the same paths: the slice view's setup arcs on ``scan_in`` and the scan flops' SI setup do not depend on ``scan_en``, so its case analysis leaves them in. The route's global-route database read in a session of its own with the functional constraints (SS, global-route parasitics, read after the stage was stopped) gives +31.3 ps from ``scan_in[3]`` to ``u_slice0`` and -9.3 ps from ``scan_in[19]`` to ``u_mesh_fifo/flit_data_q[35]/SI``. The repair's time is the flow's cost of closing them, not a mismatch of modes as this record first said. Its detailed route read 17,188 markers after the first pass and was still in the second at 16:38; the stage ends with the session and starts again in the next one, having no stamp. The top's ECO, threshold-voltage stage and sign-off have not run.

Next
----

A second slice ECO round on the first round's threshold-voltage database and extraction (hold and slew repair on routed parasitics, no clock split, no port buffer), with a second threshold-voltage stage, is in the table from commit a35661a and has not run; the views, the slice's sign-off and the top's later stages now take its database. The top's global-route repair spends most of the top's base flow on the scan inputs at the functional period, which sign-off's functional mode times as well.

``aft_slice_chain2.png`` is the flow's final image of the threshold-voltage stage's database (``build/aft_slice_vt`` in the clone), reduced as the other pictures are.
