aft_top grid and ECO 1
======================

Power grid
----------

Top route 3's whole sign-off run read a static drop of 12.3% on VDD and 25.7% on VSS, against 2%. The drop was not local to the west configuration SRAM, where the worst point lay: the average over all VSS pins was 151 mV, so the whole grid was too weak for its current::

  Total power      : 2.45e-01 W
  Average IR drop  : 1.51e-01 V
  Worstcase IR drop: 1.80e-01 V
  Percentage drop  : 25.66 %

The four slices draw 56.5 mW each in that analysis and the strip the rest, about 1.8 W/mm2 over the top. M7 to M9 read 0.4 ohm a square, and the kit allows M8 and M9 no wider than 2 um. Route 3 had one 1.6 um strap of each net every 21.6 um on M8 and M9 (7% of each layer for a net), and each bump fed one 1.6 um point. The grid now has the same straps 1 um apart (31% of each layer for a net), with twice the V8 cut pitch since the straps cross about 17 times as often, and each 20 um bump pad feeds every strap of its net under it (``scripts/power_sources.py``).

We built the new grid on route 3's routed database with ``pdngen -ripup`` and the new ``flow/aft_top/pdn.tcl``. Only M8, M9 and their vias changed, and the ends of 47 M7 straps, which now reach the outermost M8 straps (from y = 1.449 to 1.280 um at the south end and from 250.137 to 252.480 um at the north). The sign-off command's IR check alone (``--only ir``) on that database gave:

===================================  =========  =========  ==================================
grid and sources                     VDD        VSS        worst point
===================================  =========  =========  ==================================
route 3, one point a bump            12.3%      25.7%      west configuration SRAM
new straps, pads, 20 bumps inside    1.33%      2.66%      west SRAM, (5.26, 231.4) um
new straps, pads overlapping         1.33%      1.35%      u_slice0 and u_slice1 pins
===================================  =========  =========  ==================================

The second row took the bumps whose centres lie inside the outline, as the plan then listed them, but left out VSS at x = 500 um (inside the 508.302 um outline) and every bump whose pad overlaps the edge. The west SRAM lies 95 um from the nearest VSS bump and 45 um from the nearest VDD bump, which is why VSS reads twice VDD there. The sources now take every bump whose pad overlaps the outline (15 for VDD, 18 for VSS), and the third row passes the top's 2% on both rails (``--only ir --out build/signoff/top_ir_regrid2``). Added to the slice's own drop from its whole sign-off run (0.40% and 0.36%), ``scripts/ir_sum.py`` reads 1.73% on VDD and 1.72% on VSS against 3%, and passes. With the second row's sources it read 3.03% on VSS and failed.

ECO 1
-----

``make top-eco`` on route 3's database and sign-off's parasitics, against slice route 3's views, twelve threads on cores 0 to 11. Two earlier starts were stopped: the first crashed in setup repair while removing a buffer in front of a slice's pins (signal 11 in ``rsz::Resizer::stitchTrees``), so the top's repair now skips buffer removal; the second ran beside the slice's second ECO and the kernel ended it for memory at 17 GB. An earlier order of the stage also built the grid before the repair, and the timing after ``pdngen`` no longer came from the SPEF (-78.7 ps against -36.0 ps before it), so the grid is now built after the repair.

The strip's broadcasts to the slices' north pins run 340 um, and sign-off read slew up to 0.45 ns on 250 pins. The stage's repair missed them (its wire estimate), so the stage now gives each group of loads over 40 um from a driver whose slew is over 300 ps a BUFx4f::

  [INFO FLW-0971] before, slow: setup -36.0 ps, hold -60.8 ps
  [INFO FLW-0971] before, fast: setup 118.4 ps, hold -37.6 ps
  [INFO FLW-0976] 10932 tie cells without a load removed.
  [INFO FLW-0977] Nets with a driver over 300.0: 294; split 294, with 789 new buffers.
  [INFO RSZ-0038] Inserted 416 buffers in 206 nets.
  [INFO RSZ-0032] Inserted 485 hold buffers.
  [INFO FLW-0972] 1803 new or resized cells, 2575 nets touched, 885 wires removed.

Repair ended at +0.5 ps setup (one endpoint, ``u_slice3/scan_in[2]``) and +2.5 ps hold in the stage's own timing, short of the top's 15 ps hold margin.

Its detailed route reached 0 markers (12,208 after the first pass). OpenRCX then read the routed result far worse::

  [INFO FLW-0971] after, slow: setup -657.1 ps, hold 3.0 ps
  [INFO FLW-0971] after, fast: setup 109.6 ps, hold 4.7 ps
  slewsplit_42130612/A                  320.00 1035.22 -715.22 (VIOLATED)
  wire31287/A                           320.00 1028.18 -708.18 (VIOLATED)

The cause is the one of the slice's ECO 1. The new buffers stand at the slices' pins, 40 um and more from their drivers, and the repair timed the new nets from the drivers to them with no wire (EST-0027), so it left the drivers as they were. The slew at the new buffers' inputs reached 1.0 ns. The result was not taken, and the top stays at route 3.
