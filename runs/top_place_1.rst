aft_top placement 1
===================

``make top-place`` on commit 4ce64ff placed the top's own logic in the 58 um strip above the four slices (483.03 x 241.65 um, channels of 11.9 um), with slice views from an earlier slice placement. Read in the functional mode's constraints, the worst endpoints are::

  scan_out[19] (output)                 320.00  517.91 -197.91 (VIOLATED)
  scan_out[18] (output)                 407.50  555.76 -148.26 (VIOLATED)
  u_queue_count/g_read[1].e1_count_q[6]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1191.52 1256.95  -65.43 (VIOLATED)

The scan outputs miss because the stitching ends chains 18 and 19 on flops about 400 ps of wire from their pins at the middle of the south edge. They carry no data in the functional mode but keep their budget there. The stitch must end each chain on a flop near its pin, which is the next flow change. The queue inflight counts miss by 65 ps in the 256-way count read. The same block is also 39,384 of the top's 60,951 cells, so it will be restructured rather than tuned.

The flow's own report (``aft_top_place.txt``) reads -314 ps, from ``scan_en`` timed as a 1.25 ns core input into the mesh domain's SE pins. That path exists only in the flow's constraints. Not run: the clock tree, routing, and the top with the latest slice views.
