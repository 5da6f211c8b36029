# babol-aft: atomic flow tracker

The atomic flow tracker sits beside the scheduler of a server processor's hardware queue manager. For every atomic event that the scheduler hands to one of the 256 consumer ports, it decides which port owns the event's flow, appends the event to that port's history list, and returns the queue credit when the port completes it. `aft_top` holds four identical hardened slices (`aft_slice`, `u_slice0` to `u_slice3`) and 34 SRAM macros, and is built on ASAP7 with RVT and LVT cells only (no SLVT) for 800 MHz at SS (0.63 V, 100 C).

![aft_top placed in its frozen outline, with the congestion map](runs/aft_top_place.png)

The design is **not signed off**. The RTL is frozen at commit 7ff08cc (one later change, for a failing gate-level test, is named in its commit), with outlines of 117.342 x 190.62 um a slice and 508.302 x 254.07 um for the top, set from areas measured in the flow. The first full pass reached global routing at both levels: the slice's detailed route was stopped after its first pass with 38,162 router markers at 61.1% utilization, and the top's global route ended with no overflow, 69 ps short on the slices' scan inputs and with hold met. No level has a routed database or GDS yet, so the whole sign-off runs fail every layout check. The picture shows the top placed in its frozen outline (top place 6). The open items stand in `signoff/pending`.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| sustained requests per cycle | at least 2.0 | 2.0000 | bench `test=workload`, commit 1833966 |
| sustained completions per cycle | at least 2.0 | 2.0000 | bench `test=workload`, commit 1833966 |
| single-slice requests per cycle | at least 1.0 | 1.0000 | bench `test=single_slice`, commit 1833966 |
| single-slice completions per cycle | at least 1.0 | 1.0000 | bench `test=single_slice`, commit 1833966 |
| decision latency, no contention | at most 9 cycles | 8 | bench `test=workload`, commit 1833966 |
| mutants caught (all, control) | 85%, 70% | top: both bars met (CI, commit 30dd2c7); slice: 29 of 30 and 19 of 20 | slice: `--only mutants` on the bench of commit 6ed2be4 |
| line and branch coverage | 90% | met | whole sign-off run of the slice, commit fa9c420 |
| gate-level simulation of the synthesized netlists | every bench run passes | 12 of 12 at both levels with the scan pins tied (commits 6e2e2dc, 24fa12c); the routed netlists are still to come | `--only gatesim` on fresh syntheses |
| slice timing at SS | 0 | -1.5 ps at global route (flow's estimate), not routed | runs table, slice routes 1 and 2 |
| top timing at SS | 0 | -44.8 ps after the clock tree, -68.9 ps at global route (slices' scan inputs); -12.2 ps placed in the frozen outline | runs table, top cts 2 and place 6 |
| SLVT instances | none | none, clock trees and repair buffers included | `scripts/check_slvt.py` on slice route 1 (global route) and top cts 2 |
| slice cells (planned 24,000; limit file 48,000) | at most 72,000 synthesized | 63,256 | flow synthesis, commit 9c0423a |
| top cells (planned 15,000; limit file 30,000) | at most 45,000 synthesized | 50,122 (miss) | flow synthesis of the frozen RTL, commit 7ff08cc |
| slice utilization | 54% | 61.1% at global route in the old outline; the frozen outline is sized for 54% | runs table, slice routes 1 and 2 |
| top outline | 2:1, channels at most 12 um | 508.302 x 254.07 um (2.001:1), channels 11.83 um, slices on the site grid | `scripts/check_floorplan.py` on top place 6's floorplan, commit 6e2e2dc |
| uncertainty, port budgets, derates | as in the limits files | met by the constraints | `signoff run --early`, CI |
| setup and hold extracted, IR drop, DRC, LVS | sign-off | not run: no level is routed | none |

## Using it

The tools this project needs are on the machine: the `signoff` command (the project's sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, ImageMagick, and `rumur` from Debian for the models. `build/` holds everything built.

| command | what it does |
|---|---|
| `make ci` | the test command: the testbench with coverage and mutants, early constraint checks at both levels, and the slice flow through global placement with its floorplan check (about 25 minutes) |
| `make model` | the two Murphi models of the protocol and the slot table pipeline (outside CI) |
| `make bench` | the testbench through the sign-off command's function checks |
| `make slice-place`, `make top-place` | the flow of one level through detailed placement; `-cts`, `-grt`, `-route` and `-finish` go further, and `slice-report`, `top-report` write the pictures and excerpts under `runs/` |
| `make slice-redo-STAGE`, `make top-redo-STAGE` | one stage again (for example `cts`, `grt`) from the saved database of the stage before |
| `make signoff` | both levels from a clean checkout to GDS, the slice's views for the top, then `scripts/signoff.sh`: the sign-off command on each level and the project's own checks below |

## Own checks

These scripts cover what the sign-off command does not measure.

| script | checks | status |
|---|---|---|
| `scripts/check_slvt.py` | lists a netlist's or database's cells by threshold flavour and fails on any SLVT instance | seen to fail on a bad input |
| `scripts/check_floorplan.py` | utilization, macro placement and keep-outs, pin sides, outline and channels, routing layers and scan chains of a placed or routed level | seen to fail on a bad input; on top place 5 it fails the site grid of the slices, fixed for the next run |
| `scripts/check_pin_order.py` | the top's north pins against `flow/aft_top/pins.txt` | seen to fail on a bad input |
| `scripts/xcheck/xcheck.py` | a four-state Icarus simulation in which no control output is unknown after reset | passes on commit 1833966 |
| `scripts/scan/scan_shift.py` | traces every chain of a stitched netlist and shifts a pattern through all of them in Verilator, at both levels | passes on the slice's global-route database and the top's placement; seen to fail on cut, swapped and disabled links |
| `scripts/flat_timing/flat_timing.py` | both levels' netlists and SPEF in one `sta` session per mode and corner, with the paths across the slice boundary | tested on stand-in inputs only: no level has a routed netlist and SPEF yet |
| `scripts/ir_sum.py` | the slice's IR drop added to the top's against 3% of the supply | tested on stand-in reports only, for the same reason |
| `scripts/power_sources.py` | writes the top's feed points on its M9 straps at the chip's bump grid into the sign-off settings | the same points come out of the frozen outline's grid (top place 6) and of top place 5's |
| `flow/scripts/check_flow.py` | unconstrained endpoints, constraints that match nothing, illegal macros and unconnected supplies at global placement | in CI |

## Documents

`doc/interface.rst` specifies everything seen at the ports. `doc/plan.rst` is the design with its floorplan, clocking, sizes and margins, `doc/design_review.rst` the review findings and their tests, and `doc/integration.rst` the notes for the chip's top-level team. `runs/` keeps the table of flow runs and a record of each.
