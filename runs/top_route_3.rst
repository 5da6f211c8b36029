aft_top route 3: scan ports under the slices, routed
====================================================

Route 3 took the frozen RTL of the top from synthesis to GDS on commit b5a87e3, four threads on four pinned cores, in the frozen outline (508.302 x 254.07 um). It placed the slices from the views of slice route 2's clock tree (``SLICE_VIEWS=build/aft_slice_freeze/...``), whose LEF matches the routed slice's outline and pins. Synthesis gave 50,128 cells.

Scan ports
----------

Top cts 2 missed setup by 44.8 ps, and its global route by 68.9 ps, on the slices' scan inputs: the ports sat at the middle of the south edge and the east slice's pins 190 um away, under a slice that blocks M2 to M6. Each slice's four scan inputs and outputs now stand on the south edge straight under its own test pins (``flow/aft_top/pins_south.txt``, groups placed ``at X PITCH``). The macro placement checks that every one lines up with its slice pin, and stops the floorplan otherwise; with slice 3's group moved by 0.048 um it did::

  [ERROR FLW-0954] Top port scan_in[12] at x = 446.028 um misses u_slice3/scan_in[0] at 445.98 um.

and on the real list::

  [INFO FLW-0955] The slices' scan ports stand under their scan pins.

The top's own chains were stitched by clock branch as at the slice (4,726 core-clock flops in 144 groups, 47 links between clock nets over three chains; the mesh chain none).

Clock tree and global route
---------------------------

After the tree, setup repair on the worst 20% of the failing endpoints ended at -14.2 ps and hold repair at -83.3 ps (719 buffers)::

  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  worst slack max -14.21
  worst slack min -83.33

The hold misses are the four chain-end flops beside the south ports (``scan_out[19:16]``), whose D pins sample ``scan_in`` with no outside delay against the mean clock arrival, while their own clock comes 127 ps later at the far end of the register tree (a 51 ps repeater on the leaf). The worst setup paths are the flow's own: the flow leaves ``scan_en`` free, so it times ``scan_in[19]`` into the first flop of the mesh chain at 1 ns, 190 um up the channel, where sign-off only times it in the shift mode at 10 ns.

Global routing needed extra iterations for one net over the slices and ended with no overflow, M7 all but unused (0.02%). Repair at global route took 24 minutes and ended at -91.9 ps on that same flow-only path, with hold at -18.1 ps on ``u_slice3/scan_in[0]``::

  final |       3 |    1441 |      125 |      1 |   211 |    +0.0% |  -91.927 |   -20219.6 |    -1397.9 |    212 | u_mesh_fifo/flit_data_q\[32\]$_DFF_P_/SI

Detailed route
--------------

Detailed routing took 2 h 50 min on four threads and ended with no markers after eight passes (15,069 after the first, 2,203, 1,536, then 8 and 4 on M1 spacing, then none).

Fill, the final report and the GDS followed. The first GDS merge stopped on an empty ``aft_slice`` cell, since the configuration named no slice layout; ``ADDITIONAL_GDS`` now names the routed slice's ``6_final.gds`` from the slice views' folder, and the merge was run again (``make top-redo-gds`` with the views of slice route 3). The picture ``aft_top_route.png`` is the flow's final image.

Sign-off
--------

The whole sign-off run (``signoff run signoff/aft_top.toml -D work=build/aft_top_r3 -D slice=build/aft_slice_r3 --record``) timed the routed top against the views of the routed slice, which the top's tree was not balanced to. By the end of the session it had judged every check but drc, mutants, levels and goals, which were still running when the session stopped and are not judged in this record. Equivalence with the synthesized netlist and with the RTL, LVS by tracing, macros, grid, routing, antenna, power, parasitics, corners, the constraints' checks, gate-level simulation of the routed netlist, bench and coverage passed; where they failed, it was only on pending rows written before a routed top existed, which are removed. It found these open:

==========  ================================================================================================
check       finding
==========  ================================================================================================
slack       setup -40.2 ps at SS, ``scan_in[14]`` into ``u_slice3/scan_in[2]`` (2 endpoints); hold -60.8 ps at SS and -37.6 ps at FF, from the slices' room outputs into the crossbar (44 and 131 endpoints); output hold -20.5 ps on four slice scan outputs
electrical  250 pins over the 0.32 ns slew limit at SS, worst 0.45 ns (``place25504/Y``, ``u_crossbar/_2103_/Y``)
clocks      port skew 80 ps on ``core_clk`` (13 of 337 port registers, at most 62.5) and 67 ps on ``mesh_clk`` (the chain-end flop ``scan_out[19]``)
ir          static drop 12.3% on VDD and 25.7% on VSS at the west configuration SRAM, against 2%
size        47,041 cells, buffers and ties aside, against 45,000
structure   bits 61:40 of ``mesh_flit_data`` are not read; they belong to no flit field and are now listed under ``[[allow]]``
crossings   the mesh crossing had no ``[[crossing]]`` entries; its synchronisers and FIFO words are now listed
==========  ================================================================================================

::

  fail hold/func/SS: -0.060843 ns (at least 0), u_slice0/room_out[44] to u_crossbar/room_in[176]$_SDFF_PN0_/D; 44 of 12625 endpoints miss, by 0.837 ns in all
  fail drop/VSS: 25.662 % (at most 2), 180 mV at u_cfg_lookup.g_ram[0].u_ram/u_macro (5.26, 231.792)

With the two entries added, a partial run (``--only structure,crossings --out build/signoff/top_r3_settings``) passes both checks on the same database; only their pending rows failed, and those are removed.

The hold misses are the latency that the note on views from a clock-tree database warns of: the top was balanced to slice route 2's tree, and the routed slice's clock reaches its outputs later. The drop sits on the SRAM at the west edge, far from the feed points, and points at its connection to the grid rather than at the grid as a whole. Neither was looked into further in this session.

Flat timing
-----------

``scripts/flat_timing/flat_timing.py`` linked both routed netlists with sign-off's SPEF of each level (four slice copies) and timed both modes at SS and FF, 29 minutes in all:

=====  ======  ==============  ===========  ==================
mode   corner  setup WNS (ps)  hold WNS     across the boundary
=====  ======  ==============  ===========  ==================
func   SS      -61.1           -62.7        setup -61.1, hold -55.4
shift  SS      +620.4          -62.7        hold -55.4
func   FF      +102.3          -51.1        hold -51.1
shift  FF      +812.7          -51.1        hold -51.1
=====  ======  ==============  ===========  ==================

Setup inside the slices in context is 11 ps worse than the slice alone (-61.1 against -50.5), and most hold misses run from a slice's outputs into the top.

Own checks
----------

On the routed databases of slice route 3 and top route 3: the scan shift simulation passes all 20 chains through the routed slices, the SLVT listing finds none in either netlist or database, the north pin order matches the pin list, the floorplan check passes both levels (slice 54.2% utilized, top 2.001:1 with 11.83 um channels), and the four-state simulation passes. The IR sum (``scripts/ir_sum.py``) needs the top's finished report and was not run.
