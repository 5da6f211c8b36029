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
