# babol-aft: atomic flow tracker

The atomic flow tracker sits beside the scheduler of a server processor's hardware queue manager. For every atomic event that the scheduler hands to one of the 256 consumer ports, it decides which port owns the event's flow, appends the event to that port's history list, and returns the queue credit when the port completes it. `aft_top` holds four identical hardened slices (`aft_slice`, `u_slice0` to `u_slice3`) and 34 SRAM macros, and is built on ASAP7 with RVT and LVT cells only (no SLVT) for 800 MHz at SS (0.63 V, 100 C).

![aft_top routed, with the four slices along the south and the M8 and M9 grid](runs/aft_top_route.png)

**Both levels are signed off**: the sign-off command reads SIGNOFF PASS on the slice's database and on the top's, top route 4 after three ECOs and a threshold-voltage stage. The project's own flat timing across the two levels still fails by 11 setup paths at SS (below). The RTL is frozen at commit 7ff08cc (two later changes, for a failing gate-level test and for the size ceiling that sign-off's size check failed, are named in their commits), with outlines of 117.342 x 190.62 um a slice and 508.302 x 254.07 um for the top, set from areas measured in the flow. Both levels are routed to GDS with no router markers. **aft_slice is signed off**: its database is slice ECO 8, made from route 3 by timing ECOs on sign-off's own parasitics (`make slice-eco`) and a threshold-voltage stage (`make slice-vt`) that swaps RVT and LVT cells of one footprint without touching a wire; its whole sign-off run (commit fa15107, recorded in `runs/signoff.csv`) reads SIGNOFF PASS with 27 checks passed, setup +8.1 ps at SS and hold +8.0 ps at FF, and so does a second whole run on commit 183f737, whose bench holds the top's new queue-count update (the same figures; coverage and mutants as before). The top's database is route 4's ECO 3 (`build/aft_top_r4_eco3`): top route 4 took the cheaper queue-count update (commit 445dbf7, merged as 183f737) from synthesis to GDS on route 3's settings; ECO 1 gave each configuration SRAM's clock pin a buffer of its own, moved a clock buffer that the tree had left 100 um from its leaves, split long nets and repaired setup and hold; ECO 2 fed lane 0's late clock leaf from a buffer 22 um away instead of 112 um, and took five hold buffers off scan-input paths with 90 ps of hold slack; the threshold-voltage stage (vt 4) swapped drivers of slow pins and cells of short setup paths to LVT; ECO 3 resized three LVT drivers whose nets stayed over the slew limit. Each ran on sign-off's parasitics of the database before it (`make top-eco`, `make top-vt`; settings in the run record "aft_top route 4"). **aft_top is signed off**: its whole sign-off run against slice ECO 8's views (commit 70ab17f, recorded) reads SIGNOFF PASS with 29 checks passed: size (39,730 cells), DRC (on the deck's 266 of the die's 1,326 windows), LVS, IR (1.33% on VDD, 1.46% on VSS), setup (+9.9 ps at SS), hold (+10.9 ps at FF), slew, port skew (52.7 ps on core_clk, 47.1 ps on mesh_clk, at SS), power (245.1 mW on the workload at TT), coverage, mutants and gate-level simulation among them. The whole run of vt 4 before it (commit 12c0222, recorded) failed only electrical, on four pins over the slew limit. Flat timing of the two levels on it fails by 11 setup paths at SS in the functional mode (-15.3 ps worst, TNS -102.4 ps), nine from scan inputs into the slices' first scan registers (through a BUFx2 port buffer inside each slice that drives 23 fF with 193 ps of slew) and two from the core reset into the slices' reset registers, paths that the top's run reads through the slices' views with slack; hold passes (+8.0 ps at FF). The top's database before route 4, top ECO 7's threshold-voltage stage (`build/aft_top_r3_eco7_vt`, the RTL before commit 445dbf7), passed every check but size (47,041 cells against 45,000) in its whole run (commit e6b2658). The picture shows the routed top (top route 3); `runs/aft_top_r4_eco3.png` and `runs/aft_slice_eco8.png` show the final databases. `signoff/pending` holds one row, the project's own flat timing miss (a key that the sign-off command leaves to the project).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| sustained requests per cycle | at least 2.0 | 2.0000 | bench `test=workload`, commit 1833966 |
| sustained completions per cycle | at least 2.0 | 2.0000 | bench `test=workload`, commit 1833966 |
| single-slice requests per cycle | at least 1.0 | 1.0000 | bench `test=single_slice`, commit 1833966 |
| single-slice completions per cycle | at least 1.0 | 1.0000 | bench `test=single_slice`, commit 1833966 |
| decision latency, no contention | at most 9 cycles | 8 | bench `test=workload`, commit 1833966 |
| mutants caught (all, control) | 85%, 70% | top: 86.7% (26 of 30) and 85% (17 of 20, two proved equivalent); slice: 29 of 30 (96.7%) and 19 of 20 (95%), one equivalent each | whole sign-off runs of route 4 ECO 3 (commit 70ab17f) and its threshold-voltage stage on ECO 2 (commit 12c0222), and slice ECO 8 (commit fa15107) |
| line and branch coverage | 90% | slice: 100% of lines, 99.4% of branches (one else branch listed by the run); top: 97.8% of lines, 95.7% of branches | whole sign-off runs of slice ECO 8 and route 4 ECO 3 |
| gate-level simulation | every bench run passes | slice: every run of the synthesized and routed netlists passes (24 of 24); top: 24 of 24 | whole sign-off runs of slice ECO 8 and route 4 ECO 3 |
| slice timing at SS | 0 | ECO 8: setup +8.1 ps, hold +8.0 ps at FF (+25.3 ps at SS); vt 2: setup +13.9 ps, hold -1.3 ps at FF; route 3: setup -50.5 ps, hold -3.2 ps | whole sign-off runs of slice ECO 8 (commit fa15107), slice vt 2 (commit 2fe0e21) and slice route 3 |
| top timing at SS | 0 | route 4 ECO 3 against slice ECO 8's views: setup +9.9 ps, hold +10.9 ps at FF, port skew 52.7 ps on core_clk (at most 62.5) and 47.1 ps on mesh_clk (at most 50); route 4's threshold-voltage stage on ECO 2: setup +10.1 ps, hold +10.9 ps at FF; route 4 ECO 2: setup +9.7 ps, hold +3.5 ps at SS, timing checks alone; route 4: setup -35.9 ps, hold -28.2 ps, timing checks alone; ECO 7's threshold-voltage stage (route 3): setup +11.5 ps, hold +10.6 ps at FF, port skew 57.9 and 22.7 ps; route 3: setup -40.2 ps, hold -60.8 ps; flat timing of slice ECO 8 with route 4 ECO 3: -15.3 ps setup at SS (11 paths into the slices), hold +8.0 ps at FF (vt 4: -15.2 ps, +8.0 ps); with ECO 7's threshold-voltage stage -17.4 ps setup (one path), hold +6.8 ps | whole sign-off runs of route 4 ECO 3 (commit 70ab17f), route 4's threshold-voltage stage on ECO 2 (commit 12c0222), top ECO 7's threshold-voltage stage (commit e6b2658) and top route 3; timing checks alone on route 4 and its ECOs; `scripts/flat_timing/flat_timing.py` on the runs of slice ECO 8 with both |
| SLVT instances | none | none in either level's synthesized netlist or routed database | `scripts/check_slvt.py` on slice route 3, top route 3, slice vt 2, slice ECO 8, top vt 1, top ECO 5, top ECO 6's and ECO 7's threshold-voltage stages, route 4 ECO 2, its threshold-voltage stage (with its synthesized netlist) and route 4 ECO 3 |
| slice cells (planned 24,000; limit file 48,000) | at most 72,000 synthesized | 63,235 | flow synthesis of slice route 3 |
| top cells (planned 15,000; limit file 30,000) | at most 45,000 synthesized | 39,730 by sign-off's count from commit 445dbf7 (top route 4 and its ECOs); 47,041 before it (route 3 and its ECOs, a miss) | whole sign-off runs of route 4 ECO 3, route 4's threshold-voltage stage on ECO 2 and top route 3's databases |
| slice utilization | 54% | 54.2% routed, fill and decaps aside (with 15,625 unloaded tie cells that later commits remove) | `scripts/check_floorplan.py` on slice route 3 |
| top outline | 2:1, channels at most 12 um | 508.302 x 254.07 um (2.001:1), channels 11.83 um, slices on the site grid | `scripts/check_floorplan.py` on top route 3 |
| uncertainty, port budgets, derates | as in the limits files | met by the constraints | `signoff run --early`, CI |
| DRC, LVS, antenna, equivalence | sign-off | all pass at slice ECO 8, slice vt 2 and slice route 3; DRC (266 of 1,326 windows), LVS and equivalence pass at route 4 ECO 3, at route 4's threshold-voltage stage on ECO 2 and at top vt 1, top ECO 5 and top ECO 6's and ECO 7's threshold-voltage stages; the kit has no antenna rules | whole sign-off runs of slice ECO 8 and of the top databases named |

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
| `make signoff` | both levels through the base flow (route 3's settings) from a clean checkout to GDS, the slice's views for the top, then `scripts/signoff.sh`: the sign-off command on each level and the project's own checks below. It does not chain the ECO and threshold-voltage stages that made slice ECO 8 from slice route 3 and the top's database from top route 4 (their order and settings are in the run records under `runs/`), and it has not been run whole from a clean checkout |

## Own checks

These scripts cover what the sign-off command does not measure.

| script | checks | status |
|---|---|---|
| `scripts/check_slvt.py` | lists a netlist's or database's cells by threshold flavour and fails on any SLVT instance | passes both levels' synthesized netlists and routed databases (routes 3, slice vt 2, slice ECO 8, top vt 1, top ECO 5, top ECO 6's and ECO 7's threshold-voltage stages, route 4 ECO 2, its threshold-voltage stage and ECO 3); seen to fail on a bad input |
| `scripts/check_floorplan.py` | utilization, macro placement and keep-outs, pin sides (each slice's scan ports under that slice), outline and channels, routing layers and scan chains of a placed or routed level | passes slice route 3, slice ECO 8, top route 3, top vt 1, top ECO 5, top ECO 6's and ECO 7's threshold-voltage stages, route 4 ECO 2, its threshold-voltage stage and ECO 3; seen to fail on a bad input (top place 6's scan ports at the middle of the edge) |
| `scripts/check_pin_order.py` | the top's north pins against `flow/aft_top/pins.txt` | passes top route 3, top vt 1, top ECO 5, top ECO 6's and ECO 7's threshold-voltage stages, route 4 ECO 2, its threshold-voltage stage and ECO 3 (240 bits); seen to fail on a bad input |
| `scripts/xcheck/xcheck.py` | a four-state Icarus simulation in which no control output is unknown after reset | passes on commit 5c885a4 |
| `scripts/scan/scan_shift.py` | traces every chain of a stitched netlist and shifts a pattern through all of them in Verilator, at both levels | passes the routed databases of slice ECO 8 (4 chains) and of top vt 1, top ECO 5, top ECO 6's and ECO 7's threshold-voltage stages, route 4 ECO 2, its threshold-voltage stage and ECO 3 with slice ECO 8 (20 chains through the routed slices), as it did routes 3; takes the kit's hold buffers (HBnxp67) as buffers since slice ECO 8 put them on the chains; seen to fail on cut, swapped and disabled links |
| `scripts/flat_timing/flat_timing.py` | both levels' netlists and SPEF in one `sta` session per mode and corner, with the paths across the slice boundary; port budgets count from the top's own registers, as in the top's sign-off run | fails on the runs of slice ECO 8 with top ECO 5 and with top ECO 6's threshold-voltage stage: -21.8 ps setup at SS and -9.7 ps hold at FF in both modes, from the slew at the slices' clock pins (run record "aft_top ECO 5's whole run, flat timing, ECOs 6 and 7"); before the budgets were narrowed to the top's registers, -32.2 ps setup and -64.1 ps hold at SS on slice ECO 8 and top vt 1; on top ECO 7's threshold-voltage stage (clock pins of the outer slices buffered), before and after its whole run, one setup miss of -17.4 ps at SS (scan_in[14] into u_slice3's scan_out[2] register) and hold passes (+6.8 ps at FF); on route 4 ECO 3, 11 setup misses at SS in the functional mode (-15.3 ps worst, TNS -102.4 ps, as on its threshold-voltage stage on ECO 2 with -15.2 ps: nine scan inputs into the slices' first scan registers, the core reset into u_slice3's and u_slice0's reset registers) and hold passes (+8.0 ps at FF; run record "aft_top route 4") |
| `scripts/ir_sum.py` | the slice's IR drop added to the top's against 3% of the supply | passes: 1.68% on VDD and 1.83% on VSS from the whole runs of slice ECO 8 and route 4 ECO 3 (the same with its threshold-voltage stage on ECO 2); 1.68% and 1.73% with top ECO 7's threshold-voltage stage (1.68% and 1.73% with top vt 1, top ECO 5 and ECO 6's threshold-voltage stage too) (1.31% and 1.10% from slice vt 2 and top vt 1 without DRC); failed at 3.03% on VSS with an earlier bump list (run record "aft_top grid and ECO 1") |
| `scripts/power_sources.py` | writes the top's feed points on its M9 straps at the chip's bump grid into the sign-off settings | the same points come out of the frozen outline's grid (top place 6) and of top place 5's |
| `flow/scripts/check_flow.py` | unconstrained endpoints, constraints that match nothing, illegal macros and unconnected supplies at global placement | in CI |

## Documents

`doc/interface.rst` specifies everything seen at the ports. `doc/plan.rst` is the design with its floorplan, clocking, sizes and margins, `doc/design_review.rst` the review findings and their tests, and `doc/integration.rst` the notes for the chip's top-level team. `runs/` keeps the table of flow runs and a record of each.
