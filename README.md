# babol-aft: atomic flow tracker

The atomic flow tracker sits beside the scheduler of a server processor's hardware queue manager. For every atomic event that the scheduler hands to one of the 256 consumer ports, it decides which port owns the event's flow, appends the event to that port's history list, and returns the queue credit when the port completes it. `aft_top` holds four identical hardened slices (`aft_slice`, `u_slice0` to `u_slice3`) and 34 SRAM macros, and is built on ASAP7 with RVT and LVT cells only (no SLVT) for 800 MHz at SS (0.63 V, 100 C).

![aft_top routed, with the four slices along the south and the M8 and M9 grid](runs/aft_top_route.png)

The design is **not signed off**: the slice is; the top passes every sign-off check but its size ceiling. The RTL is frozen at commit 7ff08cc (two later changes, for a failing gate-level test and for the size ceiling that sign-off's size check failed, are named in their commits), with outlines of 117.342 x 190.62 um a slice and 508.302 x 254.07 um for the top, set from areas measured in the flow. Both levels are routed to GDS with no router markers. **aft_slice is signed off**: its database is slice ECO 8, made from route 3 by timing ECOs on sign-off's own parasitics (`make slice-eco`) and a threshold-voltage stage (`make slice-vt`) that swaps RVT and LVT cells of one footprint without touching a wire; its whole sign-off run (commit fa15107, recorded in `runs/signoff.csv`) reads SIGNOFF PASS with 27 checks passed, setup +8.1 ps at SS and hold +8.0 ps at FF, and so does a second whole run on commit 183f737, whose bench holds the top's new queue-count update (the same figures; coverage and mutants as before). The top's database is top ECO 7's threshold-voltage stage (`build/aft_top_r3_eco7_vt`): top route 3, then ECO 3, the threshold-voltage stage (vt 1), ECO 5 and ECO 7, each on sign-off's parasitics of the database before it, and the threshold-voltage stage again (`make top-eco`, `make top-vt`). ECO 7 feeds the clock repeaters above the die's south-edge port registers from one level higher, takes hold buffers off scan-input paths short of setup, and drives the clock pins of the two outer slices, which the top's tree reaches over 160 um of wire, through two repeaters and three buffers beside the pin, so that the slices keep the latency that the top was closed with; its GDS is merged with slice ECO 8's. Its whole sign-off run against slice ECO 8's views (commit e6b2658, recorded) reads SIGNOFF OPEN with 28 checks passed, DRC (on the deck's 266 of the die's 1,326 windows), LVS, IR, levels, setup (+11.5 ps at SS), hold (+10.6 ps at FF), slew and port skew (57.9 ps on core_clk, 22.7 ps on mesh_clk, at SS) among them, and one open: the size ceiling, 47,041 cells against 45,000. Flat timing of the two levels on it fails by one setup path at SS, -17.4 ps from scan_in[14] into u_slice3's scan_out[2] register through the slice's own hold buffers, which the top's run reads through the slice's view with slack to spare; hold passes (+6.8 ps at FF). The top's databases above come from the RTL before commit 445dbf7, which makes the queue counts' update cheaper (next state proven equal to the old update's, bench passes; merged as 183f737). Top route 4 (`build/aft_top_r4`) took it from synthesis to GDS on route 3's settings: sign-off's size check passes on it with 39,730 cells, and its timing checks alone read setup -35.9 ps and hold -28.2 ps at SS, 287 pins over the slew limit and port skew of 90.5 ps on core_clk and 95.2 ps on mesh_clk, the last from a clock buffer that the tree left 100 um from its leaves and from the SRAMs' clock pins on a register leaf (run record "aft_top route 4"). Its first ECO, with two new steps for those clocks, stopped twice in detailed routing on pins of untouched flops with no access point, and routed clean the third time with a free site kept beside each new or resized cell (`build/aft_top_r4_eco1`): sign-off's timing checks alone read setup -16.5 ps (two scan-input paths into u_slice3), hold passing, 21 pins over the slew limit and port skew of 76.4 ps on core_clk (seven of lane 0's registers), the mesh clock's passing; route 4 has no whole sign-off run yet, so the size row stays pending. The picture shows the routed top (top route 3); `runs/aft_top_eco7_vt.png` and `runs/aft_slice_eco8.png` show the final databases. The open items stand in `signoff/pending`.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| sustained requests per cycle | at least 2.0 | 2.0000 | bench `test=workload`, commit 1833966 |
| sustained completions per cycle | at least 2.0 | 2.0000 | bench `test=workload`, commit 1833966 |
| single-slice requests per cycle | at least 1.0 | 1.0000 | bench `test=single_slice`, commit 1833966 |
| single-slice completions per cycle | at least 1.0 | 1.0000 | bench `test=single_slice`, commit 1833966 |
| decision latency, no contention | at most 9 cycles | 8 | bench `test=workload`, commit 1833966 |
| mutants caught (all, control) | 85%, 70% | top: 86.7% and 90%; slice: 29 of 30 (96.7%) and 19 of 20 (95%), one equivalent each | whole sign-off runs of top ECO 7's threshold-voltage stage (commit e6b2658) and slice ECO 8 (commit fa15107) |
| line and branch coverage | 90% | slice: 100% of lines, 99.4% of branches (one else branch listed by the run); top: 97.8% of lines, 95.7% of branches | whole sign-off runs of slice ECO 8 and top ECO 7's threshold-voltage stage |
| gate-level simulation | every bench run passes | slice: every run of the synthesized and routed netlists passes (24 of 24); top: 24 of 24 | whole sign-off runs of slice ECO 8 and top ECO 7's threshold-voltage stage |
| slice timing at SS | 0 | ECO 8: setup +8.1 ps, hold +8.0 ps at FF (+25.3 ps at SS); vt 2: setup +13.9 ps, hold -1.3 ps at FF; route 3: setup -50.5 ps, hold -3.2 ps | whole sign-off runs of slice ECO 8 (commit fa15107), slice vt 2 (commit 2fe0e21) and slice route 3 |
| top timing at SS | 0 | ECO 7's threshold-voltage stage against slice ECO 8's views: setup +11.5 ps, hold +13.6 ps (+10.6 ps at FF), port skew 57.9 ps on core_clk (at most 62.5) and 22.7 ps on mesh_clk (at most 50); ECO 6's threshold-voltage stage: setup +4.6 ps, hold +10.2 ps at FF; vt 1: setup -1.9 ps, port skew 68.6 and 63.9 ps; route 3: setup -40.2 ps, hold -60.8 ps; route 4 (the new queue-count update): setup -35.9 ps, hold -28.2 ps, timing checks alone; flat timing of slice ECO 8 and the top's final database: -17.4 ps setup at SS (one path), hold +6.8 ps at FF; with ECO 6's threshold-voltage stage -21.8 ps setup, -9.7 ps hold | whole sign-off runs of top ECO 7's threshold-voltage stage (commit e6b2658), top ECO 6's threshold-voltage stage (commit 82b099c), top vt 1 (commit 073616a) and top route 3; `scripts/flat_timing/flat_timing.py` on the runs of slice ECO 8 with top ECO 7's and top ECO 6's threshold-voltage stages |
| SLVT instances | none | none in either level's synthesized netlist or routed database | `scripts/check_slvt.py` on slice route 3, top route 3, slice vt 2, slice ECO 8, top vt 1, top ECO 5 and top ECO 6's and ECO 7's threshold-voltage stages |
| slice cells (planned 24,000; limit file 48,000) | at most 72,000 synthesized | 63,235 | flow synthesis of slice route 3 |
| top cells (planned 15,000; limit file 30,000) | at most 45,000 synthesized | 50,128 at synthesis, 47,041 by sign-off's count (miss); 39,730 by the same count from commit 445dbf7 (top route 4, in the flow) | flow synthesis and sign-off of top route 3 and every later top database; synthesis of commit 445dbf7 |
| slice utilization | 54% | 54.2% routed, fill and decaps aside (with 15,625 unloaded tie cells that later commits remove) | `scripts/check_floorplan.py` on slice route 3 |
| top outline | 2:1, channels at most 12 um | 508.302 x 254.07 um (2.001:1), channels 11.83 um, slices on the site grid | `scripts/check_floorplan.py` on top route 3 |
| uncertainty, port budgets, derates | as in the limits files | met by the constraints | `signoff run --early`, CI |
| DRC, LVS, antenna, equivalence | sign-off | all pass at slice ECO 8, slice vt 2 and slice route 3; DRC (266 of 1,326 windows), LVS and equivalence pass at top vt 1, top ECO 5 and top ECO 6's and ECO 7's threshold-voltage stages; the kit has no antenna rules | whole sign-off runs of slice ECO 8 and of the top databases named |

## Using it

The tools this project needs are on the machine: the `signoff` command (the project's sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, ImageMagick, and `rumur` from Debian for the models. `build/` holds everything built.

| command | what it does |
|---|---|
| `make ci` | the test command: the testbench with coverage and mutants, early constraint checks at both levels, and the slice flow through global placement with its floorplan check (about 25 minutes) |
| `make model` | the two Murphi models of the protocol and the slot table pipeline (outside CI) |
| `make bench` | the testbench through the sign-off command's function checks |
| `make slice-place`, `make top-place` | the flow of one level through detailed placement; `-cts`, `-grt`, `-route` and `-finish` go further, and `slice-report`, `top-report` write the pictures and excerpts under `runs/` |
| `make slice-redo-STAGE`, `make top-redo-STAGE` | one stage again (for example `cts`, `grt`) from the saved database of the stage before |
| `make slice-eco`, `make top-eco` | a timing ECO on a routed level in a folder of its own (`build/aft_slice_eco`), on sign-off's parasitics when `ECO_SPEF_DIR` names them: tie removal, clock-leaf splits, long-net splits judged on every pin, the top's port-register moves, named clock buffers fed one level higher (`ECO_CLOCK_LIFT`), buffers at named pins (`ECO_PIN_BUFFERS`), hold buffers off paths short of setup, the top's grid again, repair, routing of the changed nets, then its final report and GDS |
| `make slice-vt`, `make top-vt` | on a routed level's ECO result and sign-off's parasitics of it (`VT_SPEF_DIR`): drivers of pins over a slew limit and cells of setup paths under 15 ps go to LVT, a cell of each hold path under the margin to RVT where its setup slack allows, no wire touched; then its final report and GDS |
| `make signoff` | both levels through the base flow (route 3's settings) from a clean checkout to GDS, the slice's views for the top, then `scripts/signoff.sh`: the sign-off command on each level and the project's own checks below. It does not chain the ECO and threshold-voltage stages that made slice ECO 8 and top ECO 7's threshold-voltage stage from routes 3 (their order and settings are in the run records under `runs/`), and it has not been run whole from a clean checkout |

## Own checks

These scripts cover what the sign-off command does not measure.

| script | checks | status |
|---|---|---|
| `scripts/check_slvt.py` | lists a netlist's or database's cells by threshold flavour and fails on any SLVT instance | passes both levels' synthesized netlists and routed databases (routes 3, slice vt 2, slice ECO 8, top vt 1, top ECO 5, top ECO 6's and ECO 7's threshold-voltage stages); seen to fail on a bad input |
| `scripts/check_floorplan.py` | utilization, macro placement and keep-outs, pin sides (each slice's scan ports under that slice), outline and channels, routing layers and scan chains of a placed or routed level | passes slice route 3, slice ECO 8, top route 3, top vt 1, top ECO 5 and top ECO 6's and ECO 7's threshold-voltage stages; seen to fail on a bad input (top place 6's scan ports at the middle of the edge) |
| `scripts/check_pin_order.py` | the top's north pins against `flow/aft_top/pins.txt` | passes top route 3, top vt 1, top ECO 5 and top ECO 6's and ECO 7's threshold-voltage stages (240 bits); seen to fail on a bad input |
| `scripts/xcheck/xcheck.py` | a four-state Icarus simulation in which no control output is unknown after reset | passes on commit 5c885a4 |
| `scripts/scan/scan_shift.py` | traces every chain of a stitched netlist and shifts a pattern through all of them in Verilator, at both levels | passes the routed databases of slice ECO 8 (4 chains) and of top vt 1, top ECO 5 and top ECO 6's and ECO 7's threshold-voltage stages with slice ECO 8 (20 chains through the routed slices), as it did routes 3; takes the kit's hold buffers (HBnxp67) as buffers since slice ECO 8 put them on the chains; seen to fail on cut, swapped and disabled links |
| `scripts/flat_timing/flat_timing.py` | both levels' netlists and SPEF in one `sta` session per mode and corner, with the paths across the slice boundary; port budgets count from the top's own registers, as in the top's sign-off run | fails on the runs of slice ECO 8 with top ECO 5 and with top ECO 6's threshold-voltage stage: -21.8 ps setup at SS and -9.7 ps hold at FF in both modes, from the slew at the slices' clock pins (run record "aft_top ECO 5's whole run, flat timing, ECOs 6 and 7"); before the budgets were narrowed to the top's registers, -32.2 ps setup and -64.1 ps hold at SS on slice ECO 8 and top vt 1; on top ECO 7's threshold-voltage stage (clock pins of the outer slices buffered), before and after its whole run, one setup miss of -17.4 ps at SS (scan_in[14] into u_slice3's scan_out[2] register) and hold passes (+6.8 ps at FF) |
| `scripts/ir_sum.py` | the slice's IR drop added to the top's against 3% of the supply | passes: 1.68% on VDD and 1.73% on VSS from the whole runs of slice ECO 8 and top ECO 7's threshold-voltage stage (1.68% and 1.73% with top vt 1, top ECO 5 and ECO 6's threshold-voltage stage too) (1.31% and 1.10% from slice vt 2 and top vt 1 without DRC); failed at 3.03% on VSS with an earlier bump list (run record "aft_top grid and ECO 1") |
| `scripts/power_sources.py` | writes the top's feed points on its M9 straps at the chip's bump grid into the sign-off settings | the same points come out of the frozen outline's grid (top place 6) and of top place 5's |
| `flow/scripts/check_flow.py` | unconstrained endpoints, constraints that match nothing, illegal macros and unconnected supplies at global placement | in CI |

## Documents

`doc/interface.rst` specifies everything seen at the ports. `doc/plan.rst` is the design with its floorplan, clocking, sizes and margins, `doc/design_review.rst` the review findings and their tests, and `doc/integration.rst` the notes for the chip's top-level team. `runs/` keeps the table of flow runs and a record of each.
