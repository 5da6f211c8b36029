aft_top ECO 2: repair on sign-off's extraction with estimates for the changed nets
=================================================================================

``make top-eco`` on top route 3's database and the parasitics of its whole sign-off run, seven threads on cores 8 to 14 beside slice ECO 4, with the slice views of slice ECO 3 (``SLICE_VIEWS=build/aft_slice_r3_eco3/...``; ECO 4's were not written yet). The stage ran the scripts of commit 6055589: the grid again (M8 and M9 straps 1 um apart), the broadcast split, the port-skew move, the repair on sign-off's SPEF with placement estimates for the changed nets, and a plain global route of the nets without a wire.

Edits and repair
----------------

::

  [INFO FLW-0971] before, slow: setup -35.6 ps, hold -60.7 ps
  [INFO FLW-0976] 10932 tie cells without a load removed.
  [INFO FLW-0977] Nets with a driver over 300.0: 294; split 294, with 789 new buffers.
  [INFO FLW-0981] Clock core_clk: 340 port registers, mean arrival 797.8 ps, 18 over 50.0 ps.
  [INFO FLW-0981] Clock mesh_clk: 47 port registers, mean arrival 319.7 ps, 1 over 40.0 ps.
  [INFO FLW-0984] Port registers moved to another leaf: 12; left: 7.
  [INFO FLW-0971] repair, slow: setup -0.1 ps, hold 15.4 ps
  [INFO FLW-0971] repair, fast: setup 118.4 ps, hold 15.0 ps

The port-skew move (``port_skew_fix``, 4% of the period, 30 um, six registers a leaf) took the twelve latest core-clock port registers of lane 0 (``skid_data_q``, ``e0_data_q``, 75 ps over the mean in this timing, 80 in sign-off's) to two leaves that clock near the mean, 20 to 29 um away. Seven stay: ``scan_out[16:18]``, the core reset synchronizer and ``scan_out[19]`` on the mesh clock, for which no leaf of their branch lies within 30 um. The repair added 669 slew buffers, resized 20 cells and added 101 hold buffers; the last setup path, ``scan_in[14]`` into ``u_slice3/scan_in[2]``, stayed at -0.1 ps.

Routing
-------

The global route took the 2,715 touched nets (no overflow). The detailed route ended with no markers after 1 h 52 min (14,856, 1,061, 874, 13, then 0), peak 18.6 GB. OpenRCX then read::

  [INFO FLW-0971] after, slow: setup -0.4 ps, hold 11.0 ps
  [INFO FLW-0971] after, fast: setup 117.8 ps, hold 4.8 ps

with nine pins over the 320 ps slew limit, worst 360 ps at ``u_crossbar/slewsplit_57730768/A``. Route 3 read -36.0 ps setup, -60.8 ps hold and 250 pins over the limit in sign-off.

Not a result
------------

The stage wrote this database after its own extraction, as it did slice ECO 4's, whose sign-off run then found every wire without its patches (run record "aft_slice ECO 3 and 4"). This database was not run through sign-off, and its figures above are the flow's own. The stage now writes the database first. The top stays at route 3 for its sign-off record; its grid, port skew and slack have no whole sign-off run on an ECO database yet.
