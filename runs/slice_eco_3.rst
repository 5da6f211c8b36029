aft_slice ECO 3 and 4: repair on sign-off's extraction with estimates for the changed nets
==========================================================================================

Both took the routed database of slice route 3 and the parasitics of its whole sign-off run through ``make slice-eco`` (``flow/scripts/eco.tcl``), with the edits of ECO 1: 15,514 unloaded tie cells removed, 102 clock leaves of the port records' gated branches split with 349 BUFx4f, and now a BUFx2 after ``scan_in[0]``, which reached the first flop of chain 0 straight (sign-off's ``port_buffers`` item, and a hold miss of 3.2 ps in shift mode).

Parasitics for the repair
-------------------------

ECO 1 repaired on SPEF alone, so the nets that it made were timed with no wire and came out 600 ps optimistic at the top. The stage now copies sign-off's SPEF without the nets that the edits touched (``flow/scripts/spef_keep.py``), reads that after ``estimate_parasitics -placement``, and the repair estimates each net that it changes in the same way::

  [INFO FLW-0971] before, slow: setup -50.5 ps, hold 2.2 ps
  spef_keep.py: 67650 nets kept, 103 dropped, 350 listed nets not in .../SS.spef
  [INFO FLW-0971] edits, slow: setup -50.5 ps, hold -8.2 ps
  [INFO FLW-0971] repair, slow: setup 5.0 ps, hold 27.3 ps
  [INFO FLW-0971] repair, fast: setup 247.4 ps, hold 8.0 ps

Three ways of giving the changed nets a route failed on the way, each in a few minutes:

- The global router's estimate (``estimate_parasitics -global_routing`` after an incremental global route of the edits) stopped ``repair_design``: ``[ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_history/_0632_/Y' and net 'u_history/write_mask\[208\]' ... found route to 1 pins, expected 4``. The routes that the global router reads back from the routed database's guides don't reach the SRAMs' pins.
- The incremental global router open during the repair, with placement estimates, stopped ``repair_timing`` at its first move with ``[ERROR GRT-0703] No segment was found in the routing that connects to the pin position``. The setup-critical paths end at the history banks' write data pins, whose nets are of that kind.
- ECO 3 kept the global router out of the repair and started it afterwards, marking each touched net by taking a pin off it and putting it back. The router keeps a net whose pins did not move, so the 350 nets that the edits and the repair had made got no guide and no wire. The detailed router reported none of them; its own figures were clean (0 markers, OpenRCX -17.1 ps setup, -8.8 ps hold at FF), and sign-off's LVS found them::

    fail opens: 441 of 68283 nets open: u_history/u_write_buffer/net31030 (u_history/u_write_buffer/place27522/A on M1 at 75.745 97.542 um does not reach u_history/u_write_buffer/_20761_/A), ...

  The sign-off run was stopped there. ECO 3's figures are not a result.

The stage now runs ``pin_access`` and a plain ``global_route`` after the repair. With the other nets' wires in place, the global router routes only the nets without a wire (``[INFO GRT-0014] Routed nets: 970``, 16 s), and each gets its guides.

ECO 4
-----

The first run of ECO 4 stopped after 40 minutes of detailed routing on two nets that no edit touched, as ECO 3's first run had::

  Error: u_history/u_write_buffer/_05078_ 1 pin not visited #guides = 14
  Error: u_history/u_write_buffer/_03939_ 1 pin not visited #guides = 3
  [ERROR DRT-0206] checkConnectivity error.

``ECO_REROUTE_NETS`` takes their wires off as well, as for DRT-1231 in the note on closing, and the run was started again with them.

The detailed route then ended with no markers (6,740 after the first pass, on eight threads beside the top's ECO). OpenRCX read::

  [INFO FLW-0971] after, slow: setup -33.7 ps, hold 1.1 ps
  [INFO FLW-0971] after, fast: setup 247.9 ps, hold -5.0 ps

Sign-off
--------

The whole sign-off run (``signoff run signoff/aft_slice.toml -j 5 -D work=build/aft_slice_r3_eco4 --out build/signoff/slice_eco4 --record``) agreed with OpenRCX on timing:

===========================  ========================  ==========================================
figure                       route 3                   ECO 4
===========================  ========================  ==========================================
setup at SS                  -50.5 ps, 285 endpoints   -33.7 ps, 92 endpoints, 0.943 ns in all
hold at FF                   -3.2 ps (shift, SS)       -5.0 ps, 25 endpoints (SI pins of records)
pins over 320 ps at SS       4                         0 (electrical passes)
clock slew at TT             83 ps at 171 pins         71.8 ps at 7 pins
scan_in[0] without a buffer  fails                     passes
open nets                    0                         13
DRC and routing checks       pass                      fail (wires without patches)
===========================  ========================  ==========================================

::

  fail setup/func/SS: -0.033723 ns (at least 0), append1_record[3]$_DFF_P_/QN to u_port_records/stage1_tail[4]$_DFF_P_/D; 92 of 16903 endpoints miss, by 0.943 ns in all
  fail hold/func/FF: -0.004963 ns (at least 0), u_port_records/gen_record[25].record_size[8]$_DFF_P_/QN to u_port_records/gen_record[25].record_size[9]$_DFF_P_/SI; 25 of 16903 endpoints miss, by 0.0558 ns in all
  fail slew/func/TT: 71.837 ps (at most 60), u_port_records/gen_record[1].record_base[1]$_DFF_P_/CLK; 7 of 7757 pins over
  fail opens: 13 of 68283 nets open: u_port_records/net26033 (u_port_records/place26040/A on M1 at 60.193 132.498 um does not reach u_port_records/place26042/Y), ...
  fail gds/wires: 3 wires, vias or pins of the database are missing from the GDS: on M2 at 46.734 4.437 um, on M2 at 70.674 110.277 um, on M2 at 9.114 148.077 um

The repair's own figures (+5.0 ps setup) were 39 ps better than the routed result on the tail selects: the nets that it changed there were timed by placement estimate, and came out longer once routed. The hold misses are SI pins of registers whose clock leaf the ECO split.

Its DRC and routing checks failed where route 3's had passed, on nets all over the block, most of which the ECO did not touch::

  fail rules/Min_Area/M2: 17986 in .../routing/violations.txt: _0001_ at 19.161 88.335 um, ...
  fail rules/Corner_Spacing/M3: 6506 in .../routing/violations.txt: ...
  fail rule/V1.M2.EN.2: 15079 of 'enclosure of V1 by M2 on one side : 5nm' ...
  note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The ECO stage wrote its database after its own extraction (``read_parasitics after``), which took the patches off every wire. The stage now writes the database, its SDC and the final SDC before that extraction. The top's ECO 2 was written in the same way and is no candidate either.

The 13 open nets are none that the ECO touched. Each has guides and a wire in the database, and the detailed router ended with no connectivity error. Read in the database, the four checked had 10 to 89 guides and a wire each. They may have the same cause as the markers; that was not shown in this session. ECO 4's database is therefore no candidate for sign-off, although its timing is the best of the slice's runs. The slice's views for the top were written from it (``make slice-abstract SLICE_WORK=build/aft_slice_r3_eco4``).

Next: ECO 4 again with the database written before the extraction, then a second round on its sign-off parasitics, with the open nets' wires taken off (``ECO_REROUTE_NETS``), and a larger setup margin on the changed nets than the 5 ps used here.
