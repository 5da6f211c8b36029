aft_slice ECO 5 and 6, and the threshold-voltage stage
======================================================

ECO 5: the write order fixed, the open nets not
-----------------------------------------------

ECO 5 is ECO 4 again (``make slice-eco`` on slice route 3 with the parasitics of its whole sign-off run, eight threads) with the stage writing its database before its own extraction (commit efc459b). It repeated ECO 4 exactly, up to the router::

  [INFO FLW-0971] repair, slow: setup 5.0 ps, hold 27.3 ps
  [INFO FLW-0971] repair, fast: setup 247.4 ps, hold 8.0 ps
  [INFO FLW-0972] 557 new or resized cells, 972 nets touched, 544 wires removed.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO FLW-0971] after, slow: setup -33.7 ps, hold 1.1 ps
  [INFO FLW-0971] after, fast: setup 247.9 ps, hold -5.0 ps

Sign-off's timing checks alone (``--only parasitics,slack,clocks``, out folder ``build/signoff/slice_eco5_rc``) read the same 13 nets with no or partial parasitics as on ECO 4::

  fail SS: 13 of 68176 loaded nets have no or partial parasitics (unrouted or open?): u_history/u_write_buffer/_03971_, u_port_records/net25442, ...

So the missing patches were not their cause. Comparing each net's pins in the netlist with the pins in sign-off's SPEF named all 13 (``u_port_records/net25442``: 24 pins, 13 in the SPEF). The repair's own lines give the way in::

  [INFO RSZ-0059] Removed 5 buffers.
  [INFO RSZ-0043] Swapped pins on 6 instances.

A removed buffer joins two nets into one, and a pin swap moves nets between the pins of a cell that keeps its master and place. The stage told touched nets by master and place alone, so these kept their old wires and got no guide, and the detailed router left them open without a marker. That this is the cause of all 13 is the fit of those lines, not shown net by net. The stage now compares every cell's pins and nets as well, and takes the nets of removed cells (commits 5a2aea4, 4e07c8b).

Threshold-voltage stage
-----------------------

In the kit's LEF the RVT and LVT flavours of a cell differ only in their implant layers, so swapping them leaves every wire as routed, and sign-off's extraction of the source stays valid. ``make slice-vt`` (``flow/scripts/vt_swap.tcl``) times the routed database on that extraction at SS, TT and FF, swaps to LVT every RVT cell on a setup path under 15 ps, then on each hold path under the margin swaps to RVT the LVT cell with the most setup slack at its output, above a guard. Clock-network cells stay as they are. Its first reading equalled sign-off's to 0.1 ps (ECO 4: -33.7 ps setup at SS, -5.0 ps hold at FF, -2.4 ps at TT).

On ECO 5 (``build/aft_slice_r3_eco5_vt``, written without a final report, to feed ECO 6)::

  [INFO FLW-0992] Setup pass 1: 243 paths under 15 ps, 391 cells to LVT.
  [INFO FLW-0991] setup, slow: setup 15.0 ps hold 1.1 ps
  [INFO FLW-0993] Hold pass 1: 53 paths under 3 ps, 53 cells to RVT, 0 with no LVT cell over 30 ps of setup slack.
  [INFO FLW-0991] hold, fast: setup 254.5 ps hold 2.8 ps
  [INFO FLW-0994] 399 cells swapped to LVT for setup, 66 to RVT for hold.

ECO 6: every register of a slow leaf behind a buffer
----------------------------------------------------

ECO 4 left clock slew at TT up to 71.8 ps at 7 registers (60 ps allowed). The split had left the registers within 15 um of the leaf's driver on the driver's net, which still ran to the far groups' buffers: ``gen_record[1].record_base[1]`` sat on the net of ``clkbuf_2_2_0`` with four BUFx4f and one other register. ECO 6 (on ECO 5's threshold-voltage database, with ECO 5's sign-off parasitics, whose wires it shares) split every leaf over 55 ps at SS with a reach of 0, so that each register of such a leaf goes behind a buffer near it, and took the wires off the 13 open nets (``ECO_REROUTE_NETS``)::

  [INFO FLW-0975] Clock leaves over 55.0: 17; split 16, with 33 new buffers.
  [INFO FLW-0971] repair, fast: setup 254.5 ps, hold 8.1 ps
  [INFO FLW-0972] 101 new or resized cells, 519 nets touched, 417 wires removed.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO FLW-0971] after, slow: setup 0.3 ps, hold -0.0 ps
  [INFO FLW-0971] after, fast: setup 254.2 ps, hold -12.8 ps

Sign-off's timing checks on it (``build/signoff/slice_eco6_rc``): every net has its parasitics; setup passes in both modes; hold misses by 12.8 ps at FF (6 endpoints), 5.9 ps at TT and 0.04 ps at SS, all on SI pins of the port records; clock slew at TT 64.3 ps at 3 registers (``gen_record[35].record_last[9]``, ``[10]``, ``[2]``), on a leaf that read under 55 ps at SS before the ECO and was not split.

The threshold-voltage stage on ECO 6, on those parasitics (``build/aft_slice_r3_eco6_vt``)::

  [INFO FLW-0991] before, fast: setup 253.6 ps hold -12.8 ps
  [INFO FLW-0992] Setup pass 1: 91 paths under 15 ps, 163 cells to LVT.
  [INFO FLW-0993] Hold pass 3: 3 paths under 3 ps, 0 cells to RVT, 3 with no LVT cell over 20 ps of setup slack.
  [INFO FLW-0991] hold, slow: setup 13.9 ps hold 22.8 ps
  [INFO FLW-0991] hold, fast: setup 253.6 ps hold -1.3 ps
  [INFO FLW-0994] 163 cells swapped to LVT for setup, 10 to RVT for hold.

The whole sign-off run on it (``signoff run signoff/aft_slice.toml -j 5 -D work=build/aft_slice_r3_eco6_vt --out build/signoff/slice_eco6_vt --record``, commit 2fe0e21) passed 20 checks, routing, DRC and LVS among them (no net open, no marker in the judged rules on the deck's 48 windows). Routing, DRC, LVS and parasitics failed only on the pending rows that had named ECO 4's faults, which are now removed. What is left::

  fail slew/func/SS: 28 pins over; worst u_port_records/gen_record[60].record_base[9]$_DFF_P_/D 0.3483 ns (at most 0.32), ...
  fail hold/func/FF: -0.001321 ns (at least 0), u_port_records/gen_record[51].record_base[7]$_DFF_P_/QN to u_port_records/gen_record[51].record_last[0]$_DFF_P_/SI; 1 of 16903 endpoints miss, by 0.001321 ns in all
  fail slew/func/TT: 64.274 ps (at most 60), u_port_records/gen_record[35].record_last[9]$_DFF_P_/CLK; 3 of 7757 pins over

===========================  ========================  ==========================================
figure                       ECO 4                     ECO 6 and threshold-voltage stage (vt 2)
===========================  ========================  ==========================================
setup at SS                  -33.7 ps, 92 endpoints    +13.9 ps
hold at FF                   -5.0 ps, 25 endpoints     -1.3 ps, 1 endpoint
hold at TT                   -2.4 ps                   +10.9 ps
clock slew at TT             71.8 ps at 7 pins         64.3 ps at 3 pins
pins over 320 ps at SS       0                         28 (one net, 348 ps)
open nets                    13                        0
routing, DRC, LVS            fail                      pass
===========================  ========================  ==========================================

The slew miss is new: ``u_port_records/_07045_``, an AND2x6 to 29 record bases, was among the nets that ECO 6 rerouted, and the repair's placement estimate had passed it. The stage's threshold-voltage step for slew (commit 53c50c1) took its driver to LVT on vt 2 (``build/aft_slice_r3_eco6_vt3``, not signed off); in the stage's own timing on sign-off's parasitics the net still read 334 ps at 10 pins, so its wire needs a buffer. A run of the stage with a setup guard of 10 ps (``build/aft_slice_r3_eco6_vt2``) found no LVT cell on the hold path with that much setup slack either; its launching register drives the records' tail selects.

The flow's final image of vt 2 was committed as ``aft_slice_vt2.png`` until ECO 8's (``aft_slice_eco8.png``) replaced it.

ECO 7: not taken
----------------

ECO 7 (commit 53c50c1, ``build/aft_slice_r3_eco7``) started from vt 3 with vt 2's sign-off parasitics, whose wires it shares. Its clock split took leaves over 50 ps at SS, all registers behind buffers; the stage now takes off only the wires of the pins that changed, so 221 nets were touched where ECO 6 had 519::

  [INFO FLW-0975] Clock leaves over 50.0: 43; split 37, with 110 new buffers.
  [INFO RSZ-0032] Inserted 35 hold buffers.
  [INFO FLW-0971] repair, fast: setup 260.4 ps, hold 8.0 ps
  [INFO FLW-0972] 147 new or resized cells, 221 nets touched, 74 wires removed.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO FLW-0971] after, slow: setup -0.7 ps, hold 3.0 ps
  [INFO FLW-0971] after, fast: setup 260.4 ps, hold -14.7 ps

Sign-off's parasitics, slack and electrical checks on its database (``--only``, ``-D stage=6_1_fill``, out folder ``build/signoff/slice_eco7_rc``) agreed: every net has its parasitics, hold misses by 14.7 ps at FF (7 endpoints, SI pins of the port records, ``gen_record[39].record_last[0]`` to ``record_last[3]``), setup by 0.7 ps at one clock gate's enable, and the broadcast ``_07045_`` still reads 0.331 ns at 10 pins. As in ECO 6, hold read +8.0 ps at the repair and 13 to 15 ps worse once routed, on SI pins between registers of one record; both ECOs split clock leaves, and the repair timed the new clock nets by placement estimate. That the routed clock nets are the cause is not shown. Its clock checks passed at every pin (clock slew at TT within 60 ps, port skew within its limit), so a split limit of 50 ps at SS with every register behind a buffer cures the clock slew miss. ECO 7 is not taken for its hold; vt 2 stays the slice's candidate.

ECO 8: hold repaired on the routed clock
----------------------------------------

ECO 8 (commit ebf4a8c, ``build/aft_slice_r3_eco8``) starts from ECO 7's routed database with ECO 7's own sign-off parasitics (``build/signoff/slice_eco7_rc/parasitics``), so the split clock leaves are timed as routed, not by placement estimate. No clock split, no port buffer; the long-net split now judges every pin of a net, not only its driver, at 300 ps at SS (``SLICE_ECO_SLEW_SPLIT``). The stage's lines::

  [INFO FLW-0971] before, slow: setup -0.7 ps, hold 3.0 ps
  [INFO FLW-0971] before, fast: setup 260.4 ps, hold -14.7 ps
  [INFO FLW-0977] Nets with a pin over 300.0: 3; split 3, with 8 new buffers.
  [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 0 down, 2 VT
  [INFO RSZ-0032] Inserted 29 hold buffers.
  [INFO FLW-0971] repair, slow: setup 8.1 ps, hold 25.3 ps
  [INFO FLW-0971] repair, fast: setup 260.4 ps, hold 8.1 ps
  [INFO FLW-0972] 39 new or resized cells, 74 nets touched, 37 wires removed.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO FLW-0971] after, slow: setup 8.1 ps, hold 25.3 ps
  [INFO FLW-0971] after, fast: setup 260.4 ps, hold 8.0 ps

The stage's 'before' reading equalled sign-off's on ECO 7 (-0.7 ps, -14.7 ps), and its 'after' reading equals its repair to 0.1 ps: with the clock read from the routed extraction, the gap of 13 to 15 ps between repair and routing seen in ECOs 6 and 7 is gone. The broadcast ``_07045_`` is one of the three nets split.

Sign-off's parasitics, slack, clocks and electrical checks on it (``--only``, ``-D stage=6_1_fill``, out folder ``build/signoff/slice_eco8_rc``) all pass but for the pending rows that named vt 2's misses: setup +8.1 ps at SS, hold +8.0 ps at FF (+13.7 ps at TT, +25.3 ps at SS), shift mode the same for hold; clock slew 43.0 ps, port skew 32.5 ps; no pin over its slew limit. The slack, clocks and electrical rows are removed, and the slice's views are written from its routed database (``make slice-abstract``, one corner a session). The whole sign-off run on it is the slice's candidate run (below).

Whole sign-off run of ECO 8
---------------------------

``signoff run signoff/aft_slice.toml -j 7 -D work=build/aft_slice_r3_eco8 --record`` (commit fa15107, out folder ``build/signoff/aft_slice``, 40 minutes)::

  SIGNOFF PASS aft_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Every check that applies passes, DRC and LVS on the 6_final GDS among them, with setup +8.1 ps at SS and hold +8.0 ps at FF; its figures are in ``runs/signoff.csv``. The project's own scan shift (``scripts/scan/scan_shift.py``) first failed on this database: its trace stopped at the kit's hold buffers (HB4xp67), which this repair put on the chains for the first time. They are buffers (``function : "A"``); with them taken as such it passes all four chains (1,943, 1,942, 1,936 and 1,936 flops), and the shift through the Verilator model of the routed netlist passes as before. ``scripts/check_slvt.py`` reads no SLVT instance in the routed database.

After the top's queue-count update was merged (commit 183f737), whose RTL the slice's bench runs, the same command ran again on the same database (five jobs on cores 0 to 4, 42 minutes)::

  PASS  bench        15 of 15 items passed, 766 s
  PASS  coverage     3 of 3 items passed, 1659 s
  PASS  drc          3 of 3 items passed, 2339 s
  PASS  mutants      2 of 2 items passed, 2488 s
  SIGNOFF PASS aft_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its recorded figures equal the first run's; lines 100%, branches 99.4%, mutants 29 of 30 and 19 of 20 caught.

Threshold-voltage stage on ECO 8 (vt 4): the scan inputs for flat timing
-------------------------------------------------------------------------

Flat timing of slice ECO 8 with top route 4 ECO 3 missed setup at SS on nine paths from the top's scan inputs into the slices' port registers (``scan_out[0]``, ``[2]`` and ``[3]``, whose D pins take ``scan_in`` in the functional mode). In the slice's own constraints these paths keep 173 to 200 ps of setup at SS, because the input budget counts from the slice registers' mean clock arrival. In the flat netlist the slices' registers are clocked about 220 ps ahead of the top's, from whose mean the top's port budgets count, so the same 60% reaches the slice pin that much later. Inside the slice each path runs through four to seven BUFx2 RVT cells that hold repair left there against a minimum input delay of zero. A probe with OpenSTA (``replace_cell`` on sign-off's netlists and parasitics, in ``/tmp``, not committed) took the 15 buffers of the three paths to LVT:

==============================  =========================  =========================
path (u_slice2, flat, SS/FF)    ECO 8                      15 buffers LVT
==============================  =========================  =========================
scan_in[8] to scan_out[0], SS   -15.3 ps                   +48.5 ps
scan_in[10] to scan_out[2], SS  -12.6 ps                   +43.6 ps
scan_in[11] to scan_out[3], SS  -2.5 ps (u_slice0)         +34.5 ps
worst hold of these, FF         61.5 ps                    56.8 ps
slice alone, worst hold, FF     12.1 ps (scan_in[3])       7.5 ps (scan_in[3])
==============================  =========================  =========================

The reset register's path (``rst_n`` to ``reset_n``) was left as it is, since alone the slice holds it by only 14.7 ps at FF; its flat miss is mended at the top. The threshold-voltage stage now takes cells by name (``VT_TO_LVT``, commit ff7092a), before its passes and kept out of the hold step. It ran on ECO 8 with the parasitics of ECO 8's whole run, with no setup margin (so that no other cell moves), ``VT_HOLD_MARGIN=3``, eight threads (``build/aft_slice_r3_eco8_vt``)::

  [INFO FLW-0991] before, fast: setup 245.3 ps hold 8.0 ps
  [INFO FLW-1001] 15 cells named in VT_TO_LVT to LVT.
  [INFO FLW-0991] named, slow: setup 8.1 ps hold 25.3 ps
  [INFO FLW-0991] named, fast: setup 245.3 ps hold 7.8 ps
  [INFO FLW-0993] Hold pass 1: 0 paths under 3 ps, 0 cells to RVT, 0 with no LVT cell over 30 ps of setup slack.

No wire changed, so the LEF written from it (``make slice-abstract``, one corner a session) equals ECO 8's. In the slow view the setup constraint of ``scan_in[3]`` fell from -140.4 to -165.4 ps and its hold constraint rose from 221.8 to 237.3 ps. The project's own checks on the routed database pass: floorplan (four chains), no SLVT instance, and the scan shift through all four chains.

Its whole sign-off run (``signoff run signoff/aft_slice.toml -j 6 -D work=build/aft_slice_r3_eco8_vt --out build/signoff/aft_slice_vt --record``, 45 minutes)::

  SIGNOFF PASS aft_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup +8.1 ps at SS and hold +8.0 ps at FF, as on ECO 8; power 56.557 mW (ECO 8: 56.556 mW). This is the slice's database from here on.
