Integration notes
=================

``aft_top`` is a hard macro of 508.302 x 254.07 um with its long side north. It talks to the scheduler and the mesh stop across its north edge and takes its core clock, core reset and its own test ports at the middle of its south edge. Each slice's scan inputs and outputs stand on the south edge straight under that slice. These notes give what the chip's top-level team needs to place it, feed it and time it. Its behaviour at the ports is specified in *Interface of the atomic flow tracker*, and its design in *Design of the atomic flow tracker*.

Delivered views
---------------

=========================  ======================================================================  ===========================================
view                       content                                                                 written by
=========================  ======================================================================  ===========================================
GDS                        the routed top with the slices' layout merged in                        the top's flow (``6_final.gds``)
LEF                        the slice's abstract: pins, obstructions, supply pins on its M6 straps  ``make slice-abstract``
Liberty                    the slice, one file per corner (slow, typical, fast), from its routed   ``make slice-abstract``
                           database and extracted parasitics; the clock pin's tree paths give the
                           clock arrival at the slice's port registers, not at all its registers
netlist                    the final Verilog netlists of the top and the slice                     each level's flow (``6_final.v``)
SPEF                       each level's parasitics at SS, TT and FF                                sign-off's extraction
SDC                        one file per level and mode, ``func`` and ``shift``                     committed (``constraints/``)
pin list                   the top's north edge bit by bit, and its south edge                     committed (``flow/aft_top/pins*.txt``)
technology set-up script   builds the RVT and LVT kit from the installed platform                  ``make kit``
=========================  ======================================================================  ===========================================

No abstract or Liberty view of the top itself is written, and no Makefile target gathers the views in one place.

The views of record come from the signed-off databases of the current RTL, slice vt 3 (``build/aft_slice_vt3``) and the top's vt 2 (``build/aft_top_vt2``), which ``make signoff`` builds (run record "make signoff from an empty build: the scan inputs' feed-through mended in a second slice ECO round"): slices of 117.342 x 181.98 um with the 29-entry decrement pool, in the top's outline of 508.302 x 254.07 um with its pins.

The memory macros have typical Liberty views only, derated by 10% at every corner. The Liberty views of the block, and any timing that the chip closes against them, are therefore estimates.

Pins
----

The scheduler and mesh pins sit on the north edge on M5, west to east in the order below. Within a bus the lowest bit is westmost. The pin list in the repository (``flow/aft_top/pins.txt``) gives the order bit by bit, and the chip's routing to the scheduler and the mesh stop must keep it.

=====  ============================================================================  ====
order  pins                                                                          bits
=====  ============================================================================  ====
1      ``sched_req0_valid``, ``sched_req0_data[0:41]``, ``sched_req0_ready``         44
2      ``sched_req1_valid``, ``sched_req1_data[0:41]``, ``sched_req1_ready``         44
3      ``sched_rsp0_valid``, ``sched_rsp0_data[0:15]``                               17
4      ``sched_rsp1_valid``, ``sched_rsp1_data[0:15]``                               17
5      ``sched_cred0_valid``, ``sched_cred0_data[0:23]``                             25
6      ``sched_cred1_valid``, ``sched_cred1_data[0:23]``                             25
7      ``mesh_flit_valid``, ``mesh_flit_data[0:63]``, ``mesh_flit_credit``           66
8      ``mesh_clk``, ``mesh_rst_n``                                                  2
=====  ============================================================================  ====

The request pins take roughly the west third of the edge and the mesh pins the east quarter. ``core_clk``, ``core_rst_n``, ``scan_en``, ``test_mode``, ``scan_in[19:16]`` and ``scan_out[19:16]`` sit at the middle of the south edge, and each slice's four scan inputs and outputs (``scan_in[4k+3:4k]`` and ``scan_out[4k+3:4k]`` for slice k) under that slice, as ``flow/aft_top/pins_south.txt`` gives them. The chip should route no signal across the block, since M1 to M7 belong to the block and M8 and M9 carry its grid.

Clocks and resets
-----------------

===========  =========  ==============================================================
clock        period     requirement
===========  =========  ==============================================================
core_clk     1.25 ns    setup uncertainty 30 ps, hold 10 ps, 10 ns in scan shift
mesh_clk     1.0 ns     asynchronous to ``core_clk``, same uncertainty, 10 ns in scan shift
===========  =========  ==============================================================

The block assumes no phase relation between the clocks. ``mesh_clk`` is used only at the flit channel, whose budgets are on it, so the chip must drive it from the mesh stop's own clock and balance the two.

``core_rst_n`` and ``mesh_rst_n`` are asynchronous and active low, and each may be asserted at any time. Each must be held low for at least 5 ns, which is four core cycles and five mesh cycles. The design derives this length in *Design of the atomic flow tracker*, section "Clocks, resets and the crossing". Both clocks must run while a reset is held, because the block's registers clear synchronously behind its reset synchronizers.

The chip's reset controller must keep these rules, given in full in the interface, section "Resets":

* A core reset alone may be applied only when no events are outstanding at the consumers.
* A mesh reset alone must be followed by a core reset, unless the flit channel was idle.
* After a core reset the request lanes stay not ready for the slot table clear, 128 core cycles.
* After a mesh reset the mesh stop's credit count must start at zero. The block returns 16 credits once both sides are ready.

The crossing FIFO holds 16 flits and carries the full rate of one flit a core cycle for a credit loop of up to 20 mesh cycles. About 10 of them are inside the block, so the mesh stop's part of the loop (its wires and its credit count) must be at most 10 mesh cycles.

Power
-----

The block has one supply net, ``VDD``, and one ground, ``VSS``. Its supply pins are its M9 straps. M8 and M9 carry only power, M7 carries the top's straps and its signals, and the slices' grids end at M6.

The chip feeds the block on M9 at the points of its bump grid. The block's IR figures assume a pitch of 100 um in x and y for each supply, with the two supplies offset by 50 um in x and pads 20 um across. The bumps whose pads overlap the outline are:

======  =======================  ==============
net     x (um)                   y (um)
======  =======================  ==============
VDD     50, 150, 250, 350, 450   50, 150, 250
VSS     0, 100, 200, 300, 400,   50, 150, 250
        500
======  =======================  ==============

A different bump grid needs the block's IR analysis to be run again with those points.

The block's static drop is at most 3% of the supply on each net, measured from the feed points, and it is shared as 2.0% in the top and 1.0% inside each slice. The chip's own drop above the feed points is not part of this budget. The analysis takes the workload's cell power and 1.5 mW for each of the 32 two-port macros and 0.8 mW for each of the two single-port macros at full activity, 49.6 mW of macros in all.

Timing at the boundary
----------------------

The port budgets are those of the interface, section "Electrical environment", with every input driven by ``BUFx4_ASAP7_75t_R`` and every output loaded with 5 fF. Budgets are measured from the mean clock arrival at the block's port registers, and the hold budget is 0 ps on every port. The chip's paths to and from the block must fit what is left of each period.

==============================================  ==========  =================  ==================
ports                                           clock       outside the block  inside the block
==============================================  ==========  =================  ==================
``sched_req*_valid``, ``sched_req*_data``       core_clk    450 ps             800 ps
``sched_req*_ready``, ``sched_rsp*``            core_clk    500 ps             750 ps
``sched_cred*``                                 core_clk    550 ps             700 ps
``mesh_flit_valid``, ``mesh_flit_data``         mesh_clk    500 ps             500 ps
``mesh_flit_credit``                            mesh_clk    500 ps             500 ps
==============================================  ==========  =================  ==================

Every port is registered inside the block at the north edge, and ``sched_req*_ready`` comes from a register. No combinational path runs from an input pin to an output pin.

The whole sign-off run of the top of record (chain 10's top vt 2 against slice vt 3's views) reads the mean clock arrival at the top's registers 764.3 ps after ``core_clk`` at SS, 571.2 ps at TT and 462.7 ps at FF, and 314.6, 248.1 and 209.6 ps after ``mesh_clk``; the spread of arrivals at the port registers is 37.4 ps at most (limits 62.5 ps on ``core_clk`` and 50 ps on ``mesh_clk``), and the clock slew at the registers 48.9 ps at TT. Inside a slice the clock reaches the registers 397 ps after the slice's ``clk`` pin at SS, 292 ps at TT and 233 ps at FF (sign-off's mean arrival in the slice's whole run), and its port registers 291 to 391 ps after it at SS on chain 6's slice vt 2, the range that the slice's Liberty views give as the clock pin's tree paths. The top puts buffers on each slice's clock wire after its tree so that the slice's port registers clock about 30 ps after the top's registers; on chain 8's base top the slices' clock pins see the clock 423 to 448 ps after ``core_clk`` at SS (a probe on sign-off's extraction; not measured again after the top's ECO rounds, which leave the slices' clock wires alone).

Scan
----

The block has full scan in 20 chains on ``scan_in[19:0]`` and ``scan_out[19:0]``. Chains 0 to 15 are the slices', chains 16 to 18 the top's core-clock chains and chain 19 the top's mesh-clock chain, as the interface gives in "Ports of aft_top". Each chain holds the flops of one clock domain, and chain 19 shifts on ``mesh_clk``, so the tester must pulse both clocks. In scan shift ``scan_en`` and ``test_mode`` are 1 and both clocks run at 100 MHz. In functional use both must be tied to 0.

The chains end at the block's pins with no lock-up latch. A chip that joins a mesh-clock chain to a core-clock chain must add its own lock-up latch.

=========  =============  ==========  ==============
chains     level          clock       flops
=========  =============  ==========  ==============
0 to 15    four a slice   core_clk    1,936 to 1,943
16 to 18   top            core_clk    1,469 to 1,664
19         top            mesh_clk    737
=========  =============  ==========  ==============

The chains are stitched after placement, one clock branch after another, so their lengths come from the layout (slice route 3 and top route 3 of the run records). The longest chain shifts in 19.4 us at 100 MHz. The 22 flops of the reset and crossing synchronizers are on no chain.

Technology set-up
-----------------

The block uses RVT and LVT cells only, and no SLVT cell appears in any of its views, clock tree and repair buffers included. ``make kit`` runs ``scripts/kit/make_kit.py``, which copies the installed ASAP7 platform into ``build/kit/asap7`` without its SLVT libraries and SLVT cells and fails if any SLVT view is still reachable. Its flow configuration accepts only RVT and LVT in the list of threshold flavours. The chip should use the same set-up for any cell that it places on the block's nets, so that the chip's cell listing stays free of SLVT around the block too.

Known limits and open items
---------------------------

Both levels of the current RTL are signed off by ``make signoff`` from an empty ``build/`` (chain 10, whose record lists the stages that ran twice: SIGNOFF PASS on slice vt 3 and on top vt 2 against its views, every project script passing, the flat timing of the pair among them). These limits and open items stand:

* The slice's Liberty views are timed without the constraints' derates: OpenSTA's ``write_timing_model`` sets the derating factors aside while it times the model, and its setup and hold arcs are single values, taken at a port with no driving cell. A path across a slice pin therefore reads more slack at the top against the views than in the flat netlist, by about 5% of its delay inside the slice and of the slice's clock latency. On chain 9's slice vt 2 (reproduced by chain 10), ``scan_in[3]`` into its feed-through register reads +40.3 ps of setup at SS with the derates and +97.6 ps without, and into its first chain flop +27.9 ps of hold at FF with them and +61.5 ps without (a probe on sign-off's extraction, not committed). The project's flat timing applies the derates throughout and is the check on these paths; the top's ECO rounds and its sign-off run read the views' figures.
* Databases of record before this one (slice vt 4 and the top's route 4 vt 5) hold the 26-entry decrement pool, which with every waiting decrement on one bank could overflow and lose a completion's credit report; a chip must not integrate their views.
* No abstract or Liberty view of the top is written (see "Delivered views").
