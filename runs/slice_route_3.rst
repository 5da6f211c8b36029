aft_slice route 3: chains by clock branch, routed
=================================================

Route 3 took the frozen RTL in the frozen outline (117.342 x 190.62 um) from synthesis to detailed routing, eight threads on eight pinned cores. Synthesis gave 63,235 cells. The run started on commit b5a87e3; its clock tree was built again on commit 68f3eeb and its global route on commit 6ed2be4, each from the saved database of the stage before (``make slice-redo-cts``, ``slice-redo-route``).

Scan chains and hold buffers
----------------------------

Route 2's tree took 10,171 hold buffers, and 5,040 of them drove SI pins. The chains were stitched by place alone, so 5,154 of the 7,757 links joined flops on different clock nets, and a link from a free branch to a gated one has more skew than a flop's clock-to-output covers. The stitch now takes the flops of one clock net together (one group behind each of the 341 clock gates, the 1,093 free flops and the 312 behind the pool's data gate in 15 um tiles), threads the groups in columns and each group from the flop nearest the one before::

  [INFO FLW-0937] Clock core_clk: 7753 scan flops in 416 groups by clock branch.
  [INFO FLW-0935] Chain 0 on core_clk: scan_in[0] to scan_out[0], 1943 flops, 85 links between clock nets.

With the flow's 15 ps hold margin the tree still took 4,485 hold buffers. We traced each buffer chain back to the flop that launches it: 1,342 of them sat on links between flops of one leaf net, whose hold slack is the flop's clock-to-output less the library hold time, 18 to 28 ps at the fast corner before the 10 ps uncertainty, just short of the margin. The margin is now 8 ps (flat timing read hold inside a block 4 to 6 ps worse than the block alone), and the tree was built again from the same placement::

  [INFO RSZ-0046] Found 657 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 2142 hold buffers.
  worst slack max -0.15
  worst slack min 7.99

Global route
------------

Two global routes failed before one passed. The first gave the router less of M2 and M3 (adjustments of 0.5 and 0.4, 0.2 above), to leave the detailed router room at the pins after route 1's markers. It overflowed and had not cleared after 60 extra iterations, so we stopped it. The second, with the platform's flat 0.25, overflowed too, in the same places::

  violation type: Vertical congestion
	srcs: net:clknet_0_u_port_records\/gen_record\[7\].config_clk ...
	comment: capacity:12 usage:204 overflow:192

The sources were the roots of the gated branches. The tree builder gives every branch root double spacing, and behind 341 clock gates that made 682 short nets with the rule. The configuration and head registers of all 64 port records lie in two small areas, so 64 such nets met there. A hook before global routing (``flow/scripts/clock_ndr.tcl``) now takes the rule off the gated branches and keeps it on the 11 nets of the main tree. The third global route then took 98 seconds with no overflow::

  M2              506702        251551           49.64%             0 /  0 /  0
  M3              693176        451690           65.16%             0 /  0 /  0
  M4              531239        175758           33.08%             0 /  0 /  0
  M5              536155        232064           43.28%             0 /  0 /  0
  M6              360876         41677           11.55%             0 /  0 /  0

Repair with the global routes' parasitics found 637 failing endpoints (-40 ps, on write-buffer clock-gate enables and the decrement pool) and ended at +0.3 ps, with 119 more hold buffers::

  [INFO FLW-0009] Clock core_clk slack 0.296

Detailed route
--------------

The first pass of the detailed router took 25.5 minutes (route 1: 83) and left 25,909 markers (route 1: 38,162), most of them on M2::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
  EOL                  0   1464      0    595      0    159      0     13      0      0
  Metal Spacing      481    712      0   1951      0    156      0     43      0      4
  Short                0   2545    124   1068     13    268     23    152      0     20
  eolKeepOut           0   7812      0   1925      0    769      0     63      0      0

Unloaded tie cells
------------------

Counting the cells after the tree showed 15,625 TIELO cells with no load. Since commit 6e2e2dc synthesis ties SE and SI low, so that its netlist simulates, and the floorplan's SE join and the stitch took those loads away without removing the ties. They take about 3% of the core's sites and every one has a pin to avoid, but no wire. Commit 2cbdb95 removes each tie with its last load; this run still carries them.

The later passes converged: 5,542 markers after the second, 4,932 after the third, then 158, 16, 2, 2 and none after the eighth. Detailed routing took 1 h 43 min on eight threads and peaked at 25 GB::

  [INFO DRT-0195] Start 7th stubborn tiles iteration.
  [INFO DRT-0199]   Number of violations = 0.

Fill, the final report and the GDS followed (``make slice-redo-finish slice-redo-gds``), and the views for the top were written from the routed database, one corner a session (``make slice-abstract``). The picture ``aft_slice_route.png`` is the flow's final image of this run.

Sign-off
--------

The whole sign-off run on the routed database (``signoff run signoff/aft_slice.toml -D work=build/aft_slice_r3 --record``, 51 minutes on four cores) passed every check except four. Equivalence, LVS (by tracing, as the kit has no deck), DRC on its sampled windows, antenna, IR drop, the crossings, gate-level simulation of the routed netlist, coverage and the mutants (29 of 30) all passed. Those that failed stood only on pending rows written before a routed slice existed. The four open ones:

==========  =================================================================================
check       finding
==========  =================================================================================
slack       setup -50.5 ps at SS (285 endpoints, 5.6 ns in all), the port records' tail selects; hold -3.2 ps, ``scan_in[0]`` into an SI pin
electrical  four pins over 0.32 ns of slew by at most 3.1 ps; ``scan_in[0]`` meets the first flop of chain 0 with no buffer
clocks      clock slew up to 83 ps at TT against 60 ps, at 171 clock pins behind the port records' clock gates
structure   ``test_mode`` is not read inside the slice; it is now listed under ``[[allow]]`` with its reason
==========  =================================================================================

::

  fail setup/func/SS: -0.050493 ns (at least 0), append1_record[0]$_DFF_P_/QN to u_port_records/stage1_tail[7]$_DFF_P_/D; 285 of 16903 endpoints miss, by 5.598 ns in all
  fail slew/func/TT: 83.25 ps (at most 60), u_port_records/gen_record[36].record_last[9]$_DFF_P_/CLK; 171 of 7757 pins over

The flow's own figure at global route was +0.3 ps; extraction moved the slow corner by 50 ps on the record selects, whose nets cross the port-record area that global routing found crowded.

ECO
---

The ECO stage (``make slice-eco ECO_SPEF_DIR=build/signoff/aft_slice/parasitics``) read sign-off's own parasitics and timed the database exactly as sign-off had (-50.5 ps, 5.598 ns). Setup repair with a 5 ps margin resized 151 cells (102 of them to LVT) and ended at +5.0 ps in its own timing; hold repair added 41 buffers. Its detailed route, however, started over on the whole slice rather than on the 483 touched nets, and at 26 GB beside the top's own detailed route it left the machine with 2 GB free, so we stopped it. A second run of the stage, started once the top's detailed route had ended, routed the 483 nets again from scratch over the whole slice and was down to 11 markers after its fifth pass when the kernel's out-of-memory killer ended it at 25 GB, beside the top's sign-off run and a flat timing run of both levels. No repaired database exists yet. The stage needs a detailed route confined to the touched nets, or the machine to itself.

=======================  ===========  ==========  ============  ==============
figure                   clock tree   global      detailed      sign-off
=======================  ===========  ==========  ============  ==============
setup WNS at SS (ps)     -0.15        +0.3        \-            -50.5
hold WNS (ps)            +8.0 [1]     \-          \-            -3.2
hold buffers             2,142        2,261       2,261         \-
cells                    86,453       86,620      86,620 [2]    \-
cell area (um2)          9,604        9,621       9,621         9,516
utilization              54.1%        54.2%       54.2% [3]     \-
router markers           \-           \-          0             DRC passed
=======================  ===========  ==========  ============  ==============

[1] The flow's hold repair works up to its 8 ps margin. [2] 15,625 of them are the unloaded ties. [3] ``scripts/check_floorplan.py`` on the routed database, fill and decaps left out.

Not checked here: the top with these views (see the top's record of the same session).
