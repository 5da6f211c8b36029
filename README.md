# babol-aft: atomic flow tracker

The atomic flow tracker sits beside the scheduler of a server processor's hardware queue manager. For every atomic event that the scheduler hands to one of the 256 consumer ports, it decides which port owns the event's flow, appends the event to that port's history list, and returns the queue credit when the port completes it. `aft_top` holds four identical hardened slices (`aft_slice`, `u_slice0` to `u_slice3`) and 34 SRAM macros, and is built on ASAP7 with RVT and LVT cells only (no SLVT) for 800 MHz at SS (0.63 V, 100 C).

![aft_top routed, with the four slices along the south and the M8 and M9 grid](runs/aft_top_route.png)

**Both levels are signed off, and flat timing across them passes.** The sign-off command reads SIGNOFF PASS on the slice's database and on the top's, and the project's own flat timing of the two levels passes with +14.4 ps of setup at SS and +8.0 ps of hold at FF. The RTL is frozen at commit 7ff08cc (two later changes, for a failing gate-level test and for the size ceiling that sign-off's size check failed, are named in their commits), with outlines of 117.342 x 190.62 um a slice and 508.302 x 254.07 um for the top, set from areas measured in the flow. Both levels are routed to GDS with no router markers.

**aft_slice** is slice vt 4 (`build/aft_slice_r3_eco8_vt`): slice route 3, four timing ECOs on sign-off's own parasitics (`make slice-eco`) and threshold-voltage stages (`make slice-vt`) that swap RVT and LVT cells of one footprint without touching a wire. Its last stage took the 15 hold buffers on three scan-input paths to LVT by name, because flat timing missed them while the slice's own budgets passed them. Its whole sign-off run (recorded in `runs/signoff.csv`, commit 0919f71) reads SIGNOFF PASS with 27 checks passed, setup +8.1 ps at SS and hold +8.0 ps at FF.

**aft_top** is top route 4's vt 5 (`build/aft_top_r4_eco3_vt`): top route 4 from synthesis to GDS, then ECO 1 (a buffer of its own for each configuration SRAM's clock pin, a clock buffer moved to its leaves, long nets split, setup and hold repaired), ECO 2 (lane 0's late clock leaf fed from a nearer buffer, five hold buffers off scan inputs), the threshold-voltage stage vt 4, ECO 3 (three LVT drivers resized for slew) and vt 5, which took nine of the core reset's repair buffers to LVT for flat timing. Each ran on sign-off's parasitics of the database before it (`make top-eco`, `make top-vt`; settings in the run record "aft_top route 4"). Its whole sign-off run against slice vt 4's views (commit 5c66854, recorded) reads SIGNOFF PASS with 29 checks passed: size (39,730 cells), DRC (on the deck's 266 of the die's 1,326 windows), LVS, IR (1.33% on VDD, 1.46% on VSS), setup (+16.1 ps at SS), hold (+10.9 ps at SS, +14.0 ps at FF), slew, port skew (52.7 ps on core_clk, 47.1 ps on mesh_clk, at SS), power (245.1 mW on the workload at TT), coverage, mutants and gate-level simulation among them. `runs/aft_top_r4_eco3.png` and `runs/aft_slice_eco8.png` show the final layouts (the threshold-voltage stages move no wire). `signoff/pending` is empty.

`make signoff` now builds both levels from a clean checkout as a chain of stages with generic settings (below): two ECO rounds, each with a threshold-voltage stage, on each level. It has not yet run whole. Its first run from a clean clone (chain 1, run record "make signoff from a clean clone") took the slice's base flow to GDS with no router marker, where sign-off's timing checks read -65.6 ps of setup at SS and passing hold. Chain 2 (run record "make signoff from a clean clone: the slice's ECO and threshold-voltage stage") ran the slice's first ECO round, whose detailed route stopped twice with DRT-1231 on flops it had not touched and routed on the second retry, and its threshold-voltage stage; the whole sign-off run on that database failed on hold (-38.6 ps at FF, -20.9 ps at TT, on the port records' scan inputs), on 28 pins over the slew limit at SS and on the record of the signed-off slice, and passed the other 24 checks, setup (+10.6 ps at SS) among them. Chain 3 (run record "make signoff from a clean clone: the slice's second ECO round") ran the second slice ECO round and its threshold-voltage stage: its first try left 3 pins over the slew limit at SS behind a weak driver that the round's slew split kept, and with that inverter resized by name (commit feee297) the slice's whole sign-off run in the chain fails only `record` (wire length 2.3% below the recorded slice vt 4's), with 26 checks passing, setup +14.1 ps at SS and hold +6.2 ps at FF among them. The record is to be renewed from the chain once its top passes as well. The top's branch routed its base flow with no router marker (`top-route`, 5 h 41 min on four threads, 1 h 50 min of it the repair after global routing). Chain 4 (run record "make signoff from a clean clone: the top's ECO and threshold-voltage stage") ran the top's first ECO round (routed with no marker after two DRT-1231 retries) and its threshold-voltage stage: sign-off's timing checks on the ECO pass setup (+9.8 ps at SS) and hold (+10.5 ps at FF) and fail on 16 pins over the slew limit at SS (565 ps worst, on the scan enable's and test_mode's trunks along the south edge and on crossbar inverters that drive the slices' pins) and on the mesh clock's port skew (76.6 ps at `scan_out[19]`, at most 50). The chain's final sign-off stage on the first round's threshold-voltage database read SIGNOFF FAIL with 26 checks passed (DRC, LVS, IR, slack with setup +16.0 ps at SS and hold +10.5 ps, power 245.3 mW, record among them) and three failed: electrical (7 slew pins at SS after the swap to LVT), clocks (the same port skew) and levels (the chain's slice run fails its record); the project's scan shift, SLVT, pin-order and floorplan checks passed, flat timing of the chain's two levels passes (setup +11.2 ps at SS, hold +6.9 ps at FF, no LVT named by hand) and so does the IR sum (1.82% worst). A second top ECO round with those fixes by name (commit b869889) was routing; it has no result yet. The signed-off databases above came from the recorded sequence of stages, whose named settings are in the run records.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| sustained requests per cycle | at least 2.0 | 2.0000 | bench `test=workload`, commit 1833966 |
| sustained completions per cycle | at least 2.0 | 2.0000 | bench `test=workload`, commit 1833966 |
| single-slice requests per cycle | at least 1.0 | 1.0000 | bench `test=single_slice`, commit 1833966 |
| single-slice completions per cycle | at least 1.0 | 1.0000 | bench `test=single_slice`, commit 1833966 |
| decision latency, no contention | at most 9 cycles | 8 | bench `test=workload`, commit 1833966 |
| mutants caught (all, control) | 85%, 70% | top: 86.7% (26 of 30) and 85% (17 of 20, two proved equivalent); slice: 29 of 30 (96.7%) and 19 of 20 (95%), one equivalent each | whole sign-off runs of route 4 vt 5 (commit 5c66854), route 4 ECO 3 (commit 70ab17f) and its threshold-voltage stage on ECO 2 (commit 12c0222), and slice vt 4 and ECO 8 (commit fa15107) |
| line and branch coverage | 90% | slice: 100% of lines, 99.4% of branches (one else branch listed by the run); top: 97.8% of lines, 95.7% of branches | whole sign-off runs of slice vt 4, slice ECO 8, route 4 vt 5 and route 4 ECO 3 |
| gate-level simulation | every bench run passes | slice: every run of the synthesized and routed netlists passes (24 of 24); top: 24 of 24 | whole sign-off runs of slice vt 4, slice ECO 8, route 4 vt 5 and route 4 ECO 3 |
| slice timing at SS | 0 | vt 4: setup +8.1 ps, hold +8.0 ps at FF; ECO 8: setup +8.1 ps, hold +8.0 ps at FF (+25.3 ps at SS); vt 2: setup +13.9 ps, hold -1.3 ps at FF; route 3: setup -50.5 ps, hold -3.2 ps | whole sign-off runs of slice vt 4 (commit 0919f71), slice ECO 8 (commit fa15107), slice vt 2 (commit 2fe0e21) and slice route 3 |
| top timing at SS | 0 | route 4 vt 5 against slice vt 4's views: setup +16.1 ps, hold +10.9 ps at SS and +14.0 ps at FF, port skew 52.7 and 47.1 ps; flat timing of the two: setup +14.4 ps at SS, hold +8.0 ps at FF; route 4 ECO 3 against slice ECO 8's views: setup +9.9 ps, hold +10.9 ps at SS (+14.0 ps at FF), port skew 52.7 ps on core_clk (at most 62.5) and 47.1 ps on mesh_clk (at most 50); route 4's threshold-voltage stage on ECO 2: setup +10.1 ps, hold +10.9 ps, the worst corner's; route 4 ECO 2: setup +9.7 ps, hold +3.5 ps at SS, timing checks alone; route 4: setup -35.9 ps, hold -28.2 ps, timing checks alone; ECO 7's threshold-voltage stage (route 3): setup +11.5 ps, hold +10.6 ps at FF, port skew 57.9 and 22.7 ps; route 3: setup -40.2 ps, hold -60.8 ps; flat timing of slice ECO 8 with route 4 ECO 3: -15.3 ps setup at SS (11 paths into the slices), hold +8.0 ps at FF (vt 4: -15.2 ps, +8.0 ps); with ECO 7's threshold-voltage stage -17.4 ps setup (one path), hold +6.8 ps | whole sign-off runs of route 4 vt 5 (commit 5c66854), route 4 ECO 3 (commit 70ab17f), route 4's threshold-voltage stage on ECO 2 (commit 12c0222), top ECO 7's threshold-voltage stage (commit e6b2658) and top route 3; timing checks alone on route 4 and its ECOs; `scripts/flat_timing/flat_timing.py` on the runs of slice ECO 8 with both |
| SLVT instances | none | none in either level's synthesized netlist or routed database | `scripts/check_slvt.py` on slice route 3, top route 3, slice vt 2, slice ECO 8, top vt 1, top ECO 5, top ECO 6's and ECO 7's threshold-voltage stages, route 4 ECO 2, its threshold-voltage stage (with its synthesized netlist) and route 4 ECO 3 |
| slice cells (planned 24,000; limit file 48,000) | at most 72,000 synthesized | 63,235 | flow synthesis of slice route 3 |
| top cells (planned 15,000; limit file 30,000) | at most 45,000 synthesized | 39,730 by sign-off's count from commit 445dbf7 (top route 4 and its ECOs); 47,041 before it (route 3 and its ECOs, a miss) | whole sign-off runs of route 4 ECO 3, route 4's threshold-voltage stage on ECO 2 and top route 3's databases |
| slice utilization | 54% | 54.2% routed, fill and decaps aside (with 15,625 unloaded tie cells that later commits remove) | `scripts/check_floorplan.py` on slice route 3 |
| top outline | 2:1, channels at most 12 um | 508.302 x 254.07 um (2.001:1), channels 11.83 um, slices on the site grid | `scripts/check_floorplan.py` on top route 3 |
| uncertainty, port budgets, derates | as in the limits files | met by the constraints | `signoff run --early`, CI |
| DRC, LVS, antenna, equivalence | sign-off | all pass at slice vt 4, slice ECO 8, slice vt 2 and slice route 3; DRC (266 of 1,326 windows), LVS and equivalence pass at route 4 vt 5, route 4 ECO 3, at route 4's threshold-voltage stage on ECO 2 and at top vt 1, top ECO 5 and top ECO 6's and ECO 7's threshold-voltage stages; the kit has no antenna rules | whole sign-off runs of slice vt 4, slice ECO 8 and of the top databases named |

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
| `make signoff` | both levels from a clean checkout as the chain of stages in `flow/chain.toml` (`scripts/chain/chain.py`): each level's base flow, sign-off's extraction, ECO rounds and threshold-voltage stages with generic settings (two rounds on the slice, one on the top), the slice's views, then `scripts/signoff.sh` (the sign-off command on each level and the project's own checks below; `scripts/signoff.sh slice` and `top` run one part, and the top's part gives the verdict on both). Two branches run side by side on cores of their own: the slice's ECO, threshold-voltage stage, views and sign-off, and the top's base flow on the base slice's views (the slice's LEF stays the same through its ECO and threshold-voltage stage, which the top's extraction stage compares), its ECO and threshold-voltage stage on the final slice's views. A stage runs again only when the content of its inputs changed, and so does every stage that needs it; `CHAIN_ARGS=--dry-run` says which would run and why. Named settings that the recorded databases needed (clock buffers, removed hold buffers, resized drivers, cells named to LVT) are not in the chain; they are in the run records. An ECO whose detailed route stops with DRT-1231 (a pin without access point) routes again from its saved global route without the wires on the failing pin's cell (`flow/eco_retry.mk`, up to three times). Each stage runs under a lock of its own, so a second chain in the same checkout waits for a stage that another runs. The chain has not run whole: chain 1 (commit cc09cb3) took the slice's base flow to GDS and sign-off's extraction, and a second call skipped every finished stage by its stamp; chain 2 (commit 6d17d52) ran the slice's first ECO round, threshold-voltage stage, views and sign-off (SIGNOFF FAIL: hold, slew, record) |

## Own checks

These scripts cover what the sign-off command does not measure.

| script | checks | status |
|---|---|---|
| `scripts/check_slvt.py` | lists a netlist's or database's cells by threshold flavour and fails on any SLVT instance | passes both levels' synthesized netlists and routed databases (routes 3, slice vt 2, slice ECO 8, top vt 1, top ECO 5, top ECO 6's and ECO 7's threshold-voltage stages, route 4 ECO 2, its threshold-voltage stage and ECO 3); seen to fail on a bad input; passes slice vt 4 and route 4 vt 5 |
| `scripts/check_floorplan.py` | utilization, macro placement and keep-outs, pin sides (each slice's scan ports under that slice), outline and channels, routing layers and scan chains of a placed or routed level | passes slice route 3, slice ECO 8, top route 3, top vt 1, top ECO 5, top ECO 6's and ECO 7's threshold-voltage stages, route 4 ECO 2, its threshold-voltage stage and ECO 3; seen to fail on a bad input (top place 6's scan ports at the middle of the edge); passes slice vt 4 and route 4 vt 5 |
| `scripts/check_pin_order.py` | the top's north pins against `flow/aft_top/pins.txt` | passes top route 3, top vt 1, top ECO 5, top ECO 6's and ECO 7's threshold-voltage stages, route 4 ECO 2, its threshold-voltage stage and ECO 3 (240 bits); seen to fail on a bad input; passes route 4 vt 5 |
| `scripts/xcheck/xcheck.py` | a four-state Icarus simulation in which no control output is unknown after reset | passes on commit 5c885a4 |
| `scripts/scan/scan_shift.py` | traces every chain of a stitched netlist and shifts a pattern through all of them in Verilator, at both levels | passes the routed databases of slice ECO 8 (4 chains) and of top vt 1, top ECO 5, top ECO 6's and ECO 7's threshold-voltage stages, route 4 ECO 2, its threshold-voltage stage and ECO 3 with slice ECO 8 (20 chains through the routed slices), as it did routes 3; takes the kit's hold buffers (HBnxp67) as buffers since slice ECO 8 put them on the chains; seen to fail on cut, swapped and disabled links; passes slice vt 4 (4 chains) and route 4 vt 5 with slice vt 4 (20 chains) |
| `scripts/flat_timing/flat_timing.py` | both levels' netlists and SPEF in one `sta` session per mode and corner, with the paths across the slice boundary; port budgets count from the top's own registers, as in the top's sign-off run | fails on the runs of slice ECO 8 with top ECO 5 and with top ECO 6's threshold-voltage stage: -21.8 ps setup at SS and -9.7 ps hold at FF in both modes, from the slew at the slices' clock pins (run record "aft_top ECO 5's whole run, flat timing, ECOs 6 and 7"); before the budgets were narrowed to the top's registers, -32.2 ps setup and -64.1 ps hold at SS on slice ECO 8 and top vt 1; on top ECO 7's threshold-voltage stage (clock pins of the outer slices buffered), before and after its whole run, one setup miss of -17.4 ps at SS (scan_in[14] into u_slice3's scan_out[2] register) and hold passes (+6.8 ps at FF); on route 4 ECO 3, 11 setup misses at SS in the functional mode (-15.3 ps worst, TNS -102.4 ps, as on its threshold-voltage stage on ECO 2 with -15.2 ps: nine scan inputs into the slices' first scan registers, the core reset into u_slice3's and u_slice0's reset registers) and hold passes (+8.0 ps at FF; run record "aft_top route 4"); passes on slice vt 4 with route 4 vt 5: setup +14.4 ps at SS (+25.1 ps across the boundary), hold +8.0 ps at FF, in both modes (run record "aft_top route 4") |
| `scripts/ir_sum.py` | the slice's IR drop added to the top's against 3% of the supply | passes: 1.68% on VDD and 1.83% on VSS from the whole runs of slice ECO 8 and route 4 ECO 3 (the same with its threshold-voltage stage on ECO 2); 1.68% and 1.73% with top ECO 7's threshold-voltage stage (1.68% and 1.73% with top vt 1, top ECO 5 and ECO 6's threshold-voltage stage too) (1.31% and 1.10% from slice vt 2 and top vt 1 without DRC); failed at 3.03% on VSS with an earlier bump list (run record "aft_top grid and ECO 1"); 1.68% on VDD and 1.83% on VSS from the whole runs of slice vt 4 and route 4 vt 5 |
| `scripts/power_sources.py` | writes the top's feed points on its M9 straps at the chip's bump grid into the sign-off settings | the same points come out of the frozen outline's grid (top place 6) and of top place 5's |
| `flow/scripts/check_flow.py` | unconstrained endpoints, constraints that match nothing, illegal macros and unconnected supplies at global placement | in CI |

## Documents

`doc/interface.rst` specifies everything seen at the ports. `doc/plan.rst` is the design with its floorplan, clocking, sizes and margins, `doc/design_review.rst` the review findings and their tests, and `doc/integration.rst` the notes for the chip's top-level team. `runs/` keeps the table of flow runs and a record of each.
