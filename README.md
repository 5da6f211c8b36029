# babol-aft: atomic flow tracker

The atomic flow tracker sits beside the scheduler of a server processor's hardware queue manager. For every atomic event that the scheduler hands to one of the 256 consumer ports, it decides which port owns the event's flow, appends the event to that port's history list, and returns the queue credit when the port completes it. `aft_top` holds four identical hardened slices (`aft_slice`, `u_slice0` to `u_slice3`) and 34 SRAM macros, and is built on ASAP7 with RVT and LVT cells only (no SLVT) for 800 MHz at SS (0.63 V, 100 C).

![aft_top of record (chain 10, top vt 2), with the four slices along the south and the M8 and M9 grid](runs/aft_top_chain10.png)

**Both levels of the current RTL are signed off by `make signoff` from an empty `build/`.** Chain 10 (run record "make signoff from an empty build: the scan inputs' feed-through mended in a second slice ECO round") built both levels from an empty `build/`, in calls of the chain in one checkout during which the second slice ECO round and the top's last stage were changed and run again (the record lists them), and ends with SIGNOFF PASS on slice vt 3 (28 checks: setup +11.2 ps at SS, hold +8.1 ps at FF, clock slew 59.5 ps at TT, 54.7% utilization) and on top vt 2 against slice vt 3's views (30 checks: setup +23.9 ps at SS, hold +9.7 ps at FF, port skew 37.4 ps, clock slew 48.9 ps at TT), and every project script passes, the flat timing of the pair among them (setup +8.6 ps at SS, hold +8.1 ps at FF). Its second slice ECO round takes each scan input's feed-through register out of the hold buffers that it shared with the chain's first flop, which had left chain 9's pair (flow at commit 586ceb3) 32.2 ps short of setup in the flat timing. Each slice's decrement pool holds 29 entries since commit b1bcbef, so that one bank's queue can hold all 30 decrements that the completion stop allows for; the same commit sizes the slice at 117.342 x 181.98 um for 54% utilization, and the top keeps its outline of 508.302 x 254.07 um and its pins.

**Layout of the current RTL.** Chain 10 runs the slice's base flow, a threshold-voltage stage, one ECO round for hold and slews and a second threshold-voltage stage (slice vt 2), then a second ECO round for the paths from the scan inputs (`flow/scripts/scan_feed.tcl`, `flow/scripts/eco_input_margins.tcl`) and a third threshold-voltage stage (slice vt 3); the top's base flow on the base slice's views, with the slices' port registers clocked 30 ps after the top's registers, then two ECO rounds, each followed by a threshold-voltage stage (top vt 2); the rounds time against slice vt 2's views and the last stage against slice vt 3's, whose GDS it merges. The top's ECO rounds name cells of the layout that its base flow gives at seven threads (chain 8's, which chain 10 built again and read the same figures from); they run at this commit, and a change ahead of them needs the names found again.

**Databases of record.** Slice vt 3 (`build/aft_slice_vt3`) and top vt 2 (`build/aft_top_vt2`), both built by chain 10's `make signoff`. The earlier databases of record, slice vt 4 and the top's route 4 vt 5, of the RTL before the decrement pool's repair and of the slice outline of 117.342 x 190.62 um (51.4% utilization), were built by the recorded sequence of stages at commit 97c9687 (`make slice-eco`, `make slice-vt`, `make top-eco` and `make top-vt` with the named settings that the run records "aft_top route 4: the cheaper queue-count update through the flow" and "aft_slice ECO 5 and 6, and the threshold-voltage stage" give). That sequence is not part of the build or CI. The chain's second ECO rounds at that commit named cells of that layout (run records "make signoff from a clean clone: the slice's second ECO round" and "make signoff from a clean clone: the top's ECO and threshold-voltage stage"), which the new layout does not have.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| sustained requests per cycle | at least 2.0 | 2.0000 | bench `test=workload`, commit d4a3b50 (sign-off's bench at both levels) |
| sustained completions per cycle | at least 2.0 | 2.0000 | bench `test=workload`, commit d4a3b50 |
| single-slice requests per cycle | at least 1.0 | 1.0000 | bench `test=single_slice`, commit d4a3b50 |
| single-slice completions per cycle | at least 1.0 | 1.0000 | bench `test=single_slice`, commit d4a3b50 |
| decision latency, no contention | at most 9 cycles | 8 | bench `test=workload`, commit d4a3b50 |
| mutants caught (all, control) | 85%, 70% | top: 93.3% (28 of 30) and 95% (19 of 20, two proved equivalent); slice: 96.7% (29 of 30, one equivalent) and 100% (20 of 20, one equivalent); the survivors are argued below | whole sign-off runs of chain 10's slice vt 3 and top vt 2 |
| line and branch coverage | 90% | top: 97.8% of lines, 95.7% of branches; slice: 100% of lines, 99.4% of branches | sign-off's function checks on the top, commit 98eb5f5 and again at commit 8ce7994 (same figures); whole sign-off runs of chain 7's and chain 8's slice vt 2 |
| gate-level simulation | every bench run passes | every run passes on both levels' synthesized and routed netlists (24 of 24 at each level) | whole sign-off runs of chain 10's slice vt 3 and top vt 2 |
| slice timing at SS | 0 | setup +11.2 ps at SS, hold +8.1 ps at FF, clock slew 59.5 ps at TT (at most 60) | whole sign-off run of chain 10's slice vt 3 |
| top timing at SS | 0 | against slice vt 3's views: setup +23.9 ps at SS, hold +9.7 ps at FF, port skew 37.4 ps (core_clk at most 62.5, mesh_clk at most 50), clock slew 48.9 ps at TT; flat timing of the pair: setup +8.6 ps at SS, hold +8.1 ps at FF | whole sign-off run of chain 10's top vt 2; `scripts/flat_timing/flat_timing.py` on chain 10's pair |
| SLVT instances | none | none in either level's synthesized netlist or routed database | `scripts/check_slvt.py` on chain 10's slice vt 3 and top vt 2 |
| slice cells (planned 24,000; limit file 48,000) | at most 72,000 synthesized | 63,793 by sign-off's count | whole sign-off run of chain 10's slice vt 3 |
| top cells (planned 15,000; limit file 30,000) | at most 45,000 synthesized | 43,256 by sign-off's count | whole sign-off run of chain 10's top vt 2 |
| slice utilization | 54% | 54.7% routed | `scripts/check_floorplan.py` on chain 10's slice vt 3 (band 53% to 55% when routed); sign-off's figure of the same run |
| top outline | 2:1, channels at most 12 um | 508.302 x 254.07 um (2.001:1), channels 11.83 um, slices on the site grid | `scripts/check_floorplan.py` on chain 10's top vt 2 |
| uncertainty, port budgets, derates | as in the limits files | met by the constraints | `signoff run --early`, CI |
| DRC, LVS, antenna, equivalence | sign-off | DRC, LVS and equivalence pass at both levels; the kit has no antenna rules | whole sign-off runs of chain 10's slice vt 3 and top vt 2 |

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
| `make signoff` | both levels from a clean checkout as the chain of stages in `flow/chain.toml` (`scripts/chain/chain.py`): each level's base flow and sign-off's extraction; for the slice a threshold-voltage stage on its base, one ECO round (hold and slew repair, no splits), a second threshold-voltage stage, a second ECO round for the scan inputs' paths and a third threshold-voltage stage; for the top two ECO rounds, each followed by a threshold-voltage stage (the second round's edits name cells of chain 8's layout); the slice's views (the top's ECO rounds time against slice vt 2's, its last stage and sign-off against slice vt 3's), then `scripts/signoff.sh` (the sign-off command on each level and the project's own checks below; `scripts/signoff.sh slice` and `top` run one part, and the top's part gives the verdict on both). Two branches run side by side on cores of their own: the slice's stages after its base flow, its views and sign-off, and the top's base flow on the base slice's views (the slice's LEF stays the same through its ECOs, which the top's extraction stage compares), then its ECO rounds on the final slice's views. The whole sign-off runs take `SIGNOFF_ARGS` (for example `--record`, after a change that moves the recorded figures). The top's global route with its repair and its detailed route are separate stages, so that a stopped detailed route keeps the repair. A stage runs again only when the content of its inputs changed, and so does every stage that needs it; `CHAIN_ARGS=--dry-run` says which would run and why. An ECO whose detailed route stops with DRT-1231 (a pin without access point) routes again from its saved global route without the wires on the cells of every failing pin (`flow/eco_retry.mk`, up to three times). Each stage runs under a lock of its own, so a second chain in the same checkout waits for a stage that another runs. The state of its runs is given above. |

## Own checks

These scripts cover what the sign-off command does not measure.

| script | checks | status |
|---|---|---|
| `scripts/check_slvt.py` | lists a netlist's or database's cells by threshold flavour and fails on any SLVT instance | passes both levels' synthesized netlists and routed databases of chain 10 (slice vt 3, top vt 2), as it did the earlier databases of record; seen to fail on a bad input |
| `scripts/check_floorplan.py` | utilization (a routed slice within 53% to 55%, a placed one within 44% to 60%, the top's reported), macro placement and keep-outs, pin sides (each slice's scan ports under that slice), outline and channels, routing layers and scan chains of a placed or routed level | passes chain 10's slice vt 3 (54.7%) and top vt 2; seen to fail on a routed slice with 366 um2 of buffers taken out (51.8%), on the earlier slice of record (vt 4, 51.4%) and on a bad input before (top place 6's scan ports at the middle of the edge) |
| `scripts/check_pin_order.py` | the top's north pins against `flow/aft_top/pins.txt` | passes chain 10's top vt 2 (240 bits); seen to fail on a bad input |
| `scripts/xcheck/xcheck.py` | a four-state Icarus simulation in which no control output is unknown after reset | passes on the current RTL (chain 10's slice part) |
| `scripts/scan/scan_shift.py` | traces every chain of a stitched netlist and shifts a pattern through all of them in Verilator, at both levels | passes chain 10's slice vt 3 (4 chains) and top vt 2 with slice vt 3 (20 chains through the routed slices); takes the kit's hold buffers (HBnxp67) as buffers; seen to fail on cut, swapped and disabled links |
| `scripts/flat_timing/flat_timing.py` | both levels' netlists and SPEF in one `sta` session per mode and corner, with the paths across the slice boundary; port budgets count from the top's own registers, as in the top's sign-off run | passes chain 10's slice vt 3 with top vt 2 (setup +8.6 ps at SS, hold +8.1 ps at FF); failed on chain 9's slice vt 2 with top vt 2 (setup -32.2 ps at SS on the scan inputs' feed-through, hold -0.8 ps at FF; run record "make signoff: the top's second ECO round, both levels recorded") and on earlier pairs, so it is seen to fail |
| `scripts/ir_sum.py` | the slice's IR drop added to the top's against 3% of the supply | passes: 1.73% on VDD and 1.76% on VSS from the whole runs of chain 10's slice vt 3 and top vt 2; failed at 3.03% on VSS with an earlier bump list (run record "aft_top grid and ECO 1") |
| `scripts/power_sources.py` | writes the top's feed points on its M9 straps at the chip's bump grid into the sign-off settings | the same points come out of the frozen outline's grid (top place 6) and of top place 5's |
| `flow/scripts/check_flow.py` | unconstrained endpoints, constraints that match nothing, illegal macros and unconnected supplies at global placement | in CI |

## Documents

`doc/interface.rst` specifies everything seen at the ports. `doc/plan.rst` is the design with its floorplan, clocking, sizes and margins, `doc/design_review.rst` the review findings and their tests, and `doc/integration.rst` the notes for the chip's top-level team. `runs/` keeps the table of flow runs and a record of each.
