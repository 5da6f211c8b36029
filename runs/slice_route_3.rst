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
