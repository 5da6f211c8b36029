make signoff from an empty build: the scan inputs' feed-through mended in a second slice ECO round
================================================================================================

Chain 10 is ``make signoff`` from an empty ``build/`` on a machine that kept nothing of chain 9, the slice at eight threads on cores 0 to 7 and the top at seven threads on cores 8 to 14. It was called in parts in one checkout, each call waiting on the stages that another ran through their locks: ``CHAIN_ARGS="--until top-finish"`` (both base flows), ``--until slice-vt2``, ``--until top-vt2``, ``--until slice-views3`` and, last, the whole chain with ``SIGNOFF_CPUS=0-14 SIGNOFF_JOBS=12``. The second slice ECO round ran three times with changed scripts, and ``top-vt2`` and ``signoff`` twice (the second time with ``TOP_CPUS=0-14``), as below; no other stage ran twice.

Stage times, from the chain's own lines::

  slice-synth       done in 0:01:34
  slice-floorplan   done in 0:00:43
  slice-place       done in 0:04:39
  slice-cts         done in 0:03:51
  slice-route       done in 1:09:02
  slice-finish      done in 0:03:02
  slice-base-views  done in 0:02:45
  slice-rc          done in 0:04:11
  slice-vt          done in 0:07:14
  slice-eco         done in 0:32:34
  slice-eco-rc      done in 0:04:24
  slice-vt2         done in 0:06:12
  slice-views       done in 0:02:34
  slice-vt2-rc      done in 0:03:56
  top-synth         done in 0:00:54
  top-floorplan     done in 0:00:42
  top-place         done in 0:08:50
  top-cts           done in 0:06:47
  top-grt           done in 0:08:49
  top-route         done in 0:50:05
  top-finish        done in 0:05:01
  top-rc            done in 0:02:30
  top-eco           done in 0:46:30
  top-eco-rc        done in 0:02:33
  top-vt            done in 0:05:16

The stages that chain 8 and chain 9 ran came out as they did there, at the same thread counts: slice vt 2 with setup +10.8 ps at SS and hold +8.0 ps at FF on sign-off's extraction and no cell swapped by its threshold-voltage stage; the top's first ECO round with the same detailed-route marker counts (14,084 in the first iteration) and its threshold-voltage stage with 32 cells to LVT and 16 to RVT.

The cause of chain 9's flat-timing miss
---------------------------------------

A probe script outside the repository loaded slice vt 2 in OpenROAD with sign-off's extraction of it and the slice's functional constraints, and traced each scan input:

- The base flow's hold repair, which times the chain's first flop from each ``scan_in[n]``, put its hold buffers at the port, ahead of both of the port's loads: the chain's first flop (SI) and the feed-through register (``scan_out[n]$_DFF_P_``, D). ``scan_in[3]`` passes ten BUFx2 and the port's input buffer (about 330 ps at SS) to its feed-through register. The chain's first flop there, ``u_history/u_write_buffer/gen_slot[10].slot_data[0]``, clocks 93 ps after the slice's mean at FF; the feed-through register clocks 46 ps before the mean at SS.
- The slice's own timing reads +40.3 ps of setup at SS on ``scan_in[3]`` into its feed-through register and +27.9 ps of hold at FF into its first flop. Chain 9's flat timing read -32.2 ps and -0.8 ps on the same pins of ``u_slice0`` and ``u_slice1``. The top's wire and buffers from its ports to the slice pin, and the slices' clock set about 30 ps after the top's registers, come on top of the slice's own budget. Every other input of the slice had 113 ps of setup or more at SS there.
- The slice's views are timed without the derates. ``write_timing_model`` sets the constraints' derating factors aside while it times the model: without them the same paths read +97.6 ps of setup and +61.5 ps of hold. A path across a slice pin therefore reads more slack at the top against the views than in the flat netlist, by about 5% of its delay inside the slice and of the slice's clock latency.

The flat timing of slice vt 2 with chain 10's base top (``build/signoff/chain_slice_vt2_rc`` with ``chain_top_rc``, functional mode) read setup -29.5 ps at SS on one scan input into each slice, and hold -3.4 ps at FF.

Changes
-------

* ``flow/scripts/eco.tcl``: hooks for further edits (``ECO_EDITS_TCL``) and for targets of the repair alone (``ECO_REPAIR_TCL``, after which the constraints are read again). Unset, the round runs as before.
* ``flow/scripts/scan_feed.tcl`` (the edits): each feed-through register takes its D from the earliest net of its run at which its hold slack at FF stays at least 40 ps, as estimated from the arrivals, and the cells that its D pin alone kept go; each first flop that a scan input reaches through buffers alone gets BUFx2 at its SI pin until its hold slack at FF reaches 40 ps, as long as its setup slack at SS stays at least 80 ps.
* ``flow/scripts/eco_input_margins.tcl`` (the repair's targets): the scan inputs arrive 80 ps later for setup during the repair.
* ``flow/chain.toml``: stages ``slice-vt2-rc``, ``slice-eco2``, ``slice-eco2-rc``, ``slice-vt3`` and ``slice-views3``. The slice's sign-off and the top's final sign-off read slice vt 3; the top's ECO rounds keep slice vt 2's views, as in chain 9.

Tries of the second slice ECO round
-----------------------------------

1. D moved to the net after the first cell at each port (commit 353a66e): the registers were left up to 80 ps short of hold at FF with the repair's 42 ps hold margin, and the repair mended 2 ps of it (RSZ-0064). Stopped in its detailed route.
2. The edits above with two BUFx2 also at ``scan_out[1]``'s register, whose hold read 28.9 ps (commit ac394ab): routed with no marker, setup +11.2 ps at SS and hold +8.1 ps at FF on OpenRCX. Its flat timing with the top's first ECO round (``chain_top_eco_rc``) read -15.2 ps of setup at SS on ``scan_in[1]`` into ``u_slice0``'s feed-through register: the top puts five buffers of its own ahead of that pin, and the two more cost 57 ps at SS. The same run read -14.7 ps on four paths from ``u_slice0`` into the crossbar and -10.8 ps of hold at FF on eight, which the top's second ECO round had mended in chain 9. Its threshold-voltage stage swapped nothing; its sign-off was stopped.
3. The feed-through registers get no buffer (commit 3830de2), the round of record (``build/aft_slice_eco2``): the edits moved one register (``scan_out[3]``'s, from 12 cells to 8 from its port), removed the two buffers that its D pin alone kept and put six BUFx2 at four first flops, and the repair put in one hold buffer, routed with no marker; setup +11.2 ps at SS and hold +8.1 ps at FF on OpenRCX. The threshold-voltage stage (slice vt 3) swapped nothing.

Flat timing of slice vt 3 with top vt 2, from the chain's extractions (``build/signoff/chain_slice_eco2_rc`` and ``chain_top_eco2_rc``; top vt 2 swapped no cell of its ECO round), ahead of the chain's own run, which read the same table::

  mode   corner  setup WNS        TNS   hold WNS        TNS  cross setup  cross hold  seconds
  func   SS            8.6        0.0       21.6        0.0          8.6        38.8      338
  shift  SS          626.3        0.0       21.6        0.0       3304.5        38.8      352
  func   FF          177.1        0.0        8.1        0.0        243.6         8.1      373
  shift  FF          814.2        0.0        8.1        0.0       3382.9         8.1      361

The worst paths across the boundary at SS are ``scan_in[1]`` into ``u_slice0`` and ``scan_in[14]`` into ``u_slice3`` (+8.6 ps); ``scan_in[3]`` into ``u_slice0``, the worst of chain 9 at -32.2 ps, reads +27.4 ps.

The top's stages
----------------

``top-eco2`` (42 min 47 s), ``top-eco2-rc`` and ``top-vt2`` came out as in chain 9: after the second round setup +2.0 ps at SS and hold +9.6 ps at FF on OpenRCX, and no cell swapped by the threshold-voltage stage.

Sign-off
--------

The chain's ``signoff-slice`` stage (``scripts/signoff.sh slice`` on slice vt 3, twelve jobs on cores 0 to 7, 22 min 13 s)::

  SIGNOFF PASS aft_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Setup +11.2 ps at SS and hold +8.1 ps at FF, clock slew 59.5 ps at TT, port skew 58.6 ps, IR drop 0.37%, power 56.7 mW, DRC 0, 70,024 placed cells and 63,793 synthesized, 54.7% utilization; the project's own checks of the slice pass (scan shift through its four chains, the four-state run, the SLVT listings of the synthesized netlist and the routed database, the floorplan check).

The chain's first ``signoff`` stage (the top's whole run against slice vt 3's views, twelve jobs on cores 0 to 14) read::

  FAIL  lvs          1 of 3 items passed, 377 s
          fail gds/cells: 1 cells differ between the GDS and the database: aft_slice is not drawn as in its library
  FAIL  drc          2 of 3 items passed, 1775 s
          fail gds/cells: 1 cells differ between the GDS and the database: aft_slice is not drawn as in its library
  SIGNOFF FAIL aft_top (not signed off): 28 passed; failed: drc, lvs; not applicable: frozen, antenna, rebuilt, faults

Top vt 2's GDS held slice vt 2's layout, which its threshold-voltage stage had merged in. The other checks passed: setup +23.9 ps at SS (against slice vt 2's views it was +3.5 ps in chain 9, on the scan inputs' feed-through), hold +9.7 ps at FF, port skew 37.4 ps, clock slew 48.9 ps at TT, IR drop 1.39%, 245.7 mW. The stage was stopped during the top's own checks after it. Commit 8d54960 has ``top-vt2`` time against slice vt 3's views and merge slice vt 3's GDS; the chain then ran ``top-vt2`` and ``signoff`` again.

The second ``signoff`` stage (53 min 7 s: the top's whole run against slice vt 3's views, then the checks across both levels and the verdict)::

  SIGNOFF PASS aft_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Setup +23.9 ps at SS and hold +9.7 ps at FF, port skew 37.4 ps, clock slew 48.9 ps at TT, IR drop 1.39%, 245.7 mW, DRC 0, 46,870 placed cells and 43,256 synthesized, mutants 93.3% and 95%. The mean clock arrival at the top's registers is 764.3, 571.2 and 462.7 ps after ``core_clk`` at SS, TT and FF, and 314.6, 248.1 and 209.6 ps after ``mesh_clk``. The project's own checks of the top pass: scan shift through the 20 chains with the routed slices, the SLVT listings, pin order, the floorplan check, the flat timing of the pair (setup +8.6 ps at SS and hold +8.1 ps at FF; 8.6 ps on ``scan_in[1]`` into ``u_slice0`` and ``scan_in[14]`` into ``u_slice3``) and the IR sum (1.73% on VDD and 1.76% on VSS).

``aft_top_chain10.png`` is the flow's final image of top vt 2.

Not run or not done
-------------------

* Chain 10 reproduced chain 8's and chain 9's stages, whose top ECO rounds name cells of that layout; they hold only while every stage ahead of them reads the same inputs at the same thread counts.
* The slice's views are still timed without the derates (see the integration notes' open items); the flat timing is the check on the paths across the slice boundary.
* ``runs/signoff.csv`` was not recorded again: slice vt 3 and top vt 2 passed ``record`` against chain 9's rows. ``signoff/pending`` loses its flat-timing row after this run, so a later ``make signoff`` in this ``build/`` runs the ``signoff`` stage again.
