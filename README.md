# babol-aft: atomic flow tracker

The atomic flow tracker sits beside the scheduler of a server processor's hardware queue manager. For every atomic event that the scheduler hands to one of the 256 consumer ports, it decides which port owns the event's flow, appends the event to that port's history list, and returns the queue credit when the port completes it. `aft_top` holds four identical hardened slices (`aft_slice`, `u_slice0` to `u_slice3`) and 34 SRAM macros, and is built on ASAP7 with RVT and LVT cells only (no SLVT) for 800 MHz at SS (0.63 V, 100 C).

![aft_top of record (top route 4, ECO 3), with the four slices along the south and the M8 and M9 grid](runs/aft_top_r4_eco3.png)

**The current RTL is not signed off.** Each slice's decrement pool holds 29 entries since commit b1bcbef, so that one bank's queue can hold all 30 decrements that the completion stop allows for; with 26 it could overflow when every waiting decrement was on one bank, and a completion lost its credit report. The same commit sizes the slice at 117.342 x 181.98 um for 54% utilization. The top keeps its outline of 508.302 x 254.07 um and its pins. Both levels are laid out again by `make signoff`, and no layout of the current RTL has passed sign-off yet. `signoff/pending` lists what stays open.

**Layout of the current RTL.** `make signoff`'s chain 8 (run record "make signoff from a clean machine: the slices' clock 30 ps late at the top, one top ECO round") built both levels from an empty `build/`. The slice (base flow, threshold-voltage stage, one ECO round for hold and slews, second threshold-voltage stage) gave the same database as chain 7, and its whole sign-off run (slice vt 2, 54.7% utilization) passes 27 checks: slack (setup +10.8 ps at SS, hold +8.0 ps at FF), clocks (59.5 ps of clock slew at TT against 60), electrical, DRC, LVS, IR (0.37%), power (56.7 mW), equivalence, bench, coverage, gate-level simulation, mutants and the rest; it fails only `record`, which holds slice vt 4 and is renewed with both levels (a run with `--record`, not committed, read SIGNOFF PASS). At the top, the hook after the tree now aims the slices' port registers 30 ps after the top's registers, which gives the scan inputs' feed-through to the slices a share of the period: sign-off's timing checks on the routed base top pass setup (+4.9 ps at SS, chain 7: -27.7 ps) and hold (+2.9 ps at FF). The top's one ECO round (slew split, port-register moves and lifts, a named clock lift for `scan_out[16:18]` and two clock buffers resized) and its threshold-voltage stage end at setup +2.1 ps at SS and hold -2.6 ps at FF on three paths from the slices' `room_out` into the crossbar, by the stage's own reading of sign-off's extraction. Its whole sign-off run (the chain's final stage, against slice vt 2) had not ended when this was written; of the checks that had, hold at FF (-2.6 ps, 3 endpoints), slew (3 pins at SS, worst 424.8 ps behind two long split trunks) and clock slew at TT (74.0 ps on 1 pin) fail, `levels` fails on the slice's record, and every other passes, port skew of both clocks, DRC, LVS, routing, IR, power, gate-level simulation, coverage and mutants among them; record, flat timing, the IR sum and the top's own checks are not known. The top of the current RTL is therefore not signed off, and its misses stand in `signoff/pending`.

**Databases of record.** Slice vt 4 (`build/aft_slice_r3_eco8_vt`) and the top's route 4 vt 5 (`build/aft_top_r4_eco3_vt`) read SIGNOFF PASS at both levels (29 checks at the top, 27 at the slice, recorded in `runs/signoff.csv`), and the project's flat timing of the pair passes with +14.4 ps of setup at SS and +8.0 ps of hold at FF. They are of the RTL before the decrement pool's repair and of the slice outline of 117.342 x 190.62 um, where the slice is at 51.4% utilization. They are built by the recorded sequence of stages at commit 97c9687 (`make slice-eco`, `make slice-vt`, `make top-eco` and `make top-vt` with the named settings that the run records "aft_top route 4: the cheaper queue-count update through the flow" and "aft_slice ECO 5 and 6, and the threshold-voltage stage" give). That sequence is not part of the build or CI. The chain's second ECO rounds at that commit named cells of that layout (run records "make signoff from a clean clone: the slice's second ECO round" and "make signoff from a clean clone: the top's ECO and threshold-voltage stage"), which the new layout does not have.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| sustained requests per cycle | at least 2.0 | 2.0000 | bench `test=workload`, commit d4a3b50 (sign-off's bench at both levels) |
| sustained completions per cycle | at least 2.0 | 2.0000 | bench `test=workload`, commit d4a3b50 |
| single-slice requests per cycle | at least 1.0 | 1.0000 | bench `test=single_slice`, commit d4a3b50 |
| single-slice completions per cycle | at least 1.0 | 1.0000 | bench `test=single_slice`, commit d4a3b50 |
| decision latency, no contention | at most 9 cycles | 8 | bench `test=workload`, commit d4a3b50 |
| mutants caught (all, control) | 85%, 70% | top: 93.3% (28 of 30) and 95% (19 of 20, two proved equivalent); slice: 29 of 30 with one equivalent, and 20 of 20 with one equivalent; the survivors are argued below | sign-off's function checks on the top (commit 98eb5f5) and the slice (commit dc99150), RTL and bench |
| line and branch coverage | 90% | top: 97.8% of lines, 95.7% of branches; slice: 100% of lines, 99.4% of branches | sign-off's function checks on the top, commit 98eb5f5 and again at commit 8ce7994 (same figures); whole sign-off runs of chain 7's and chain 8's slice vt 2 |
| gate-level simulation | every bench run passes | slice: every run passes on chain 7's and chain 8's synthesized and routed netlists (slice vt 2, 24 of 24); top: every run passes on chain 8's top after its threshold-voltage stage (24 of 24); the databases of record passed 24 of 24 at each level on the bench before the one-bank case | whole sign-off runs of chain 7's and chain 8's slice vt 2, of chain 8's top vt, slice vt 4 and route 4 vt 5 |
| slice timing at SS | 0 | slice of record (vt 4): setup +8.1 ps, hold +8.0 ps at FF; current RTL: chain 8's slice vt 2 passes, setup +10.8 ps at SS, hold +8.0 ps at FF (as chain 7's) | whole sign-off run of slice vt 4 (commit 0919f71); whole sign-off run of chain 8's slice vt 2 |
| top timing at SS | 0 | top of record (route 4 vt 5) against slice vt 4's views: setup +16.1 ps, hold +10.9 ps at SS and +14.0 ps at FF, port skew 52.7 ps on core_clk (at most 62.5) and 47.1 ps on mesh_clk (at most 50); flat timing of the pair: setup +14.4 ps at SS, hold +8.0 ps at FF; current RTL: chain 8's base top against the final slice's views passes, setup +4.9 ps at SS and hold +2.9 ps at FF (chain 7, without the slices' 30 ps clock lag: setup -27.7 ps); after its ECO round and threshold-voltage stage, setup +2.1 ps at SS and hold -2.6 ps at FF on 3 endpoints by the stage's own reading of sign-off's extraction, a miss | whole sign-off run of route 4 vt 5 (commit 5c66854); `scripts/flat_timing/flat_timing.py` on that pair; sign-off's timing checks alone on chain 8's base top; chain 8's `top-vt` stage |
| SLVT instances | none | none in either level's synthesized netlist or routed database | `scripts/check_slvt.py` on the databases of record (slice vt 4, route 4 vt 5) and, for the current RTL, on chain 6's synthesized netlists, routed base slice and the top after its clock tree |
| slice cells (planned 24,000; limit file 48,000) | at most 72,000 synthesized | 63,793 by sign-off's count | whole sign-off run of chain 8's slice vt 2 |
| top cells (planned 15,000; limit file 30,000) | at most 45,000 synthesized | 39,730 by sign-off's count from commit 445dbf7 (top route 4 and its ECOs); 47,041 before it (route 3 and its ECOs, a miss) | whole sign-off runs of route 4 ECO 3, route 4's threshold-voltage stage on ECO 2 and top route 3's databases |
| slice utilization | 54% | current outline: 54.7% routed (chain 7's and chain 8's slice vt 2; 54.5% at the base flow); slice of record (vt 4): 51.4%, a miss (`signoff/pending`) | `scripts/check_floorplan.py` on chain 7's and chain 8's databases (band 53% to 55% when routed); sign-off's record of slice vt 4 |
| top outline | 2:1, channels at most 12 um | 508.302 x 254.07 um (2.001:1), channels 11.83 um, slices on the site grid | `scripts/check_floorplan.py` on top route 3 and on chain 6's top after its clock tree |
| uncertainty, port budgets, derates | as in the limits files | met by the constraints | `signoff run --early`, CI |
| DRC, LVS, antenna, equivalence | sign-off | all pass at chain 8's and chain 7's slice vt 2 and chain 6's slice vt 2 (DRC on 46 of 228 windows), slice vt 4, slice ECO 8, slice vt 2 and slice route 3; DRC (266 of 1,326 windows), LVS and equivalence pass at route 4 vt 5, route 4 ECO 3, at route 4's threshold-voltage stage on ECO 2 and at top vt 1, top ECO 5 and top ECO 6's and ECO 7's threshold-voltage stages; the kit has no antenna rules | whole sign-off runs of chain 8's, chain 7's and chain 6's slice vt 2, slice vt 4, slice ECO 8 and of the top databases named |

Four mutants of sign-off's sets survive the bench, and none of them changes what the ports of `aft_top` see:

* `app1_rec` of the crossbar without its reset: it differs from the RTL's only while `app1_valid` is low, and every use of the record in the slice is gated by that valid or by a registered copy of it.
* `lane1_first` of the queue counts stuck at 0: a request never waits in E0 or the skid buffer (ready allows one item while the wait queue holds one), so two requests meet at E1 only when accepted at the same edge, where lane 0 counts first and `lane1_first` is 0 anyway.
* One slice's clear counter with bit 3 of `clear_word` inverted: it visits the 128 words in another order and ends on the same edge, and nothing reads the banks during the clear.
* The slot table's `parity_error` stuck at 0 in the slice under test: every entry that a request or decrement reads has odd parity (the clear writes empty entries with it, and every later write is a fresh entry or one forwarded copy), so it only changes the slice's response data in cycles without a response, which `aft_top` does not pass on. Only a bench of the slice alone could catch it, and the project has none.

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
| `make signoff` | both levels from a clean checkout as the chain of stages in `flow/chain.toml` (`scripts/chain/chain.py`): each level's base flow and sign-off's extraction; for the slice a threshold-voltage stage on its base, one ECO round (hold and slew repair, no splits) and a second threshold-voltage stage; for the top one ECO round and a threshold-voltage stage; the slice's views, then `scripts/signoff.sh` (the sign-off command on each level and the project's own checks below; `scripts/signoff.sh slice` and `top` run one part, and the top's part gives the verdict on both). Two branches run side by side on cores of their own: the slice's stages after its base flow, its views and sign-off, and the top's base flow on the base slice's views (the slice's LEF stays the same through its ECOs, which the top's extraction stage compares), then its ECO rounds on the final slice's views. The top's global route with its repair and its detailed route are separate stages, so that a stopped detailed route keeps the repair. A stage runs again only when the content of its inputs changed, and so does every stage that needs it; `CHAIN_ARGS=--dry-run` says which would run and why. An ECO whose detailed route stops with DRT-1231 (a pin without access point) routes again from its saved global route without the wires on the cells of every failing pin (`flow/eco_retry.mk`, up to three times). Each stage runs under a lock of its own, so a second chain in the same checkout waits for a stage that another runs. The state of its runs is given above. |

## Own checks

These scripts cover what the sign-off command does not measure.

| script | checks | status |
|---|---|---|
| `scripts/check_slvt.py` | lists a netlist's or database's cells by threshold flavour and fails on any SLVT instance | passes both levels' synthesized netlists and routed databases (routes 3, slice vt 2, slice ECO 8, top vt 1, top ECO 5, top ECO 6's and ECO 7's threshold-voltage stages, route 4 ECO 2, its threshold-voltage stage and ECO 3); seen to fail on a bad input; passes slice vt 4 and route 4 vt 5; passes chain 6's netlists and databases and chain 7's and chain 8's slice netlists and slice vt 2 |
| `scripts/check_floorplan.py` | utilization (a routed slice within 53% to 55%, a placed one within 44% to 60%, the top's reported), macro placement and keep-outs, pin sides (each slice's scan ports under that slice), outline and channels, routing layers and scan chains of a placed or routed level | passes chain 6's routed base slice (53.5%) and its placed top, chain 7's routed base slice (54.5%) and slice vt 2 (54.7%), and chain 8's slice vt 2 (54.7%); seen to fail on a routed slice with 366 um2 of buffers taken out (51.8%); the slice of record (vt 4) is at 51.4%, under the band (`signoff/pending`); seen to fail on a bad input before (top place 6's scan ports at the middle of the edge) |
| `scripts/check_pin_order.py` | the top's north pins against `flow/aft_top/pins.txt` | passes top route 3, top vt 1, top ECO 5, top ECO 6's and ECO 7's threshold-voltage stages, route 4 ECO 2, its threshold-voltage stage and ECO 3 (240 bits); seen to fail on a bad input; passes route 4 vt 5 |
| `scripts/xcheck/xcheck.py` | a four-state Icarus simulation in which no control output is unknown after reset | passes on commit 5c885a4; passes on the current RTL (chain 6's, chain 7's and chain 8's slice runs) |
| `scripts/scan/scan_shift.py` | traces every chain of a stitched netlist and shifts a pattern through all of them in Verilator, at both levels | passes the routed databases of slice ECO 8 (4 chains) and of top vt 1, top ECO 5, top ECO 6's and ECO 7's threshold-voltage stages, route 4 ECO 2, its threshold-voltage stage and ECO 3 with slice ECO 8 (20 chains through the routed slices), as it did routes 3; takes the kit's hold buffers (HBnxp67) as buffers since slice ECO 8 put them on the chains; seen to fail on cut, swapped and disabled links; passes slice vt 4 (4 chains) and route 4 vt 5 with slice vt 4 (20 chains); passes chain 6's, chain 7's and chain 8's slice vt 2 (4 chains) |
| `scripts/flat_timing/flat_timing.py` | both levels' netlists and SPEF in one `sta` session per mode and corner, with the paths across the slice boundary; port budgets count from the top's own registers, as in the top's sign-off run | fails on the runs of slice ECO 8 with top ECO 5 and with top ECO 6's threshold-voltage stage: -21.8 ps setup at SS and -9.7 ps hold at FF in both modes, from the slew at the slices' clock pins (run record "aft_top ECO 5's whole run, flat timing, ECOs 6 and 7"); before the budgets were narrowed to the top's registers, -32.2 ps setup and -64.1 ps hold at SS on slice ECO 8 and top vt 1; on top ECO 7's threshold-voltage stage (clock pins of the outer slices buffered), before and after its whole run, one setup miss of -17.4 ps at SS (scan_in[14] into u_slice3's scan_out[2] register) and hold passes (+6.8 ps at FF); on route 4 ECO 3, 11 setup misses at SS in the functional mode (-15.3 ps worst, TNS -102.4 ps, as on its threshold-voltage stage on ECO 2 with -15.2 ps: nine scan inputs into the slices' first scan registers, the core reset into u_slice3's and u_slice0's reset registers) and hold passes (+8.0 ps at FF; run record "aft_top route 4"); passes on slice vt 4 with route 4 vt 5: setup +14.4 ps at SS (+25.1 ps across the boundary), hold +8.0 ps at FF, in both modes (run record "aft_top route 4") |
| `scripts/ir_sum.py` | the slice's IR drop added to the top's against 3% of the supply | passes: 1.68% on VDD and 1.83% on VSS from the whole runs of slice ECO 8 and route 4 ECO 3 (the same with its threshold-voltage stage on ECO 2); 1.68% and 1.73% with top ECO 7's threshold-voltage stage (1.68% and 1.73% with top vt 1, top ECO 5 and ECO 6's threshold-voltage stage too) (1.31% and 1.10% from slice vt 2 and top vt 1 without DRC); failed at 3.03% on VSS with an earlier bump list (run record "aft_top grid and ECO 1"); 1.68% on VDD and 1.83% on VSS from the whole runs of slice vt 4 and route 4 vt 5 |
| `scripts/power_sources.py` | writes the top's feed points on its M9 straps at the chip's bump grid into the sign-off settings | the same points come out of the frozen outline's grid (top place 6) and of top place 5's |
| `flow/scripts/check_flow.py` | unconstrained endpoints, constraints that match nothing, illegal macros and unconnected supplies at global placement | in CI |

## Documents

`doc/interface.rst` specifies everything seen at the ports. `doc/plan.rst` is the design with its floorplan, clocking, sizes and margins, `doc/design_review.rst` the review findings and their tests, and `doc/integration.rst` the notes for the chip's top-level team. `runs/` keeps the table of flow runs and a record of each.
