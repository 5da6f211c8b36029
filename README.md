# babol-aft: atomic flow tracker

The atomic flow tracker sits beside the scheduler of a server processor's hardware queue manager. For every atomic event that the scheduler hands to one of the 256 consumer ports, it decides which port owns the event's flow, appends the event to that port's history list, and returns the queue credit when the port completes it. `aft_top` holds four identical hardened slices (`aft_slice`, `u_slice0` to `u_slice3`) and 34 SRAM macros, and is built on ASAP7 with RVT and LVT cells only (no SLVT) for 800 MHz at SS (0.63 V, 100 C).

![aft_top routed, with the four slices along the south and the M8 and M9 grid](runs/aft_top_route.png)

The design is **not signed off**. The RTL is frozen at commit 7ff08cc (one later change, for a failing gate-level test, is named in its commit), with outlines of 117.342 x 190.62 um a slice and 508.302 x 254.07 um for the top, set from areas measured in the flow. Both levels are routed to GDS with no router markers (slice route 3 and top route 3, built from commit b5a87e3 with the stage changes named in their run records), and the sign-off command has run whole on each. The slice passes every check but four: setup misses by 50.5 ps at SS on the port records' tail selects, one scan input misses hold by 3.2 ps, four pins exceed the slew limit by 3 ps, and clock slew behind the record clock gates reaches 83 ps at TT against 60. The top, timed against the routed slice's views, misses hold by 61 ps from the slices' outputs (its tree was balanced to the slice's clock-tree views), setup by 40 ps into a slice scan input, slew at 250 pins, port skew, its size ceiling, and IR drop (25.7% on VSS with route 3's grid). An ECO stage (`make slice-eco`, `make top-eco`) repairs a routed level on sign-off's own parasitics. It also splits long clock leaves and long broadcast nets, removes unloaded tie cells, and at the top builds the power grid again. Its repair now reads sign-off's SPEF for the nets that it leaves alone and placement estimates for those that it changes, and a plain global route after the repair gives the new nets their guides. Slice ECO 4, built that way, had a whole sign-off run: setup -33.7 ps (from -50.5), hold -5.0 ps at FF, clock slew 71.8 ps at 7 pins (from 83 at 171), no slew or port-buffer miss; but its database was written after the stage's own extraction, which drops the wires' patches, and sign-off's DRC, routing and LVS checks failed on it (17,986 minimum-area markers, 13 open nets). Top ECO 2 read -0.4 ps setup and +4.8 ps hold at FF in the flow's own extraction, with the same fault, and was not run through sign-off. The stage now writes the database before its extraction; no run of it has been made since, so both levels' sign-off records stay at route 3 for DRC and LVS (run records "aft_slice ECO 3 and 4", "aft_top ECO 2"). The top's grid now has M8 and M9 straps 1 um apart, and the IR analysis takes each bump's 20 um pad over every strap under it. Built into top route 3's database, that grid passes the IR check alone at 1.33% on VDD and 1.35% on VSS, but no routed top with it has had a whole sign-off run. The picture shows the routed top (top route 3). The open items stand in `signoff/pending`.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| sustained requests per cycle | at least 2.0 | 2.0000 | bench `test=workload`, commit 1833966 |
| sustained completions per cycle | at least 2.0 | 2.0000 | bench `test=workload`, commit 1833966 |
| single-slice requests per cycle | at least 1.0 | 1.0000 | bench `test=single_slice`, commit 1833966 |
| single-slice completions per cycle | at least 1.0 | 1.0000 | bench `test=single_slice`, commit 1833966 |
| decision latency, no contention | at most 9 cycles | 8 | bench `test=workload`, commit 1833966 |
| mutants caught (all, control) | 85%, 70% | top: both bars met (CI, commit 30dd2c7); slice: 29 of 30 and 19 of 20 | slice: `--only mutants` on the bench of commit 6ed2be4 |
| line and branch coverage | 90% | met at both levels | whole sign-off runs of slice route 3 and top route 3 |
| gate-level simulation | every bench run passes | slice: every run of the synthesized and routed netlists passes (24 of 25 items, the 25th a stale pending row) | whole sign-off run of slice route 3 |
| slice timing at SS | 0 | route 3: setup -50.5 ps (285 endpoints), hold -3.2 ps; ECO 4: setup -33.7 ps (92 endpoints), hold -5.0 ps at FF, on a database that fails DRC and LVS | whole sign-off runs of slice route 3 and slice ECO 4 (commit 6055589) |
| top timing at SS | 0 | route 3: setup -40.2 ps, hold -60.8 ps (-37.6 ps at FF) against the routed slice views; ECO 2: -0.4 ps setup, +4.8 ps hold at FF in the flow's OpenRCX (not signed off); flat timing of both levels -61.1 ps setup and -62.7 ps hold | whole sign-off run of top route 3, `scripts/flat_timing/flat_timing.py` |
| SLVT instances | none | none in either level's synthesized netlist or routed database | `scripts/check_slvt.py` on slice route 3 and top route 3 |
| slice cells (planned 24,000; limit file 48,000) | at most 72,000 synthesized | 63,235 | flow synthesis of slice route 3 |
| top cells (planned 15,000; limit file 30,000) | at most 45,000 synthesized | 50,128 at synthesis, 47,041 by sign-off's count (miss) | flow synthesis and sign-off of top route 3 |
| slice utilization | 54% | 54.2% routed, fill and decaps aside (with 15,625 unloaded tie cells that later commits remove) | `scripts/check_floorplan.py` on slice route 3 |
| top outline | 2:1, channels at most 12 um | 508.302 x 254.07 um (2.001:1), channels 11.83 um, slices on the site grid | `scripts/check_floorplan.py` on top route 3 |
| uncertainty, port budgets, derates | as in the limits files | met by the constraints | `signoff run --early`, CI |
| DRC, LVS, antenna, equivalence | sign-off | all pass at slice route 3 (slice ECO 4 fails DRC and LVS: wires without patches); LVS, antenna and equivalence pass at the top, whose DRC was still running at the end of the session (not judged) | whole sign-off runs of slice route 3 and top route 3 |

## Using it

The tools this project needs are on the machine: the `signoff` command (the project's sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, ImageMagick, and `rumur` from Debian for the models. `build/` holds everything built.

| command | what it does |
|---|---|
| `make ci` | the test command: the testbench with coverage and mutants, early constraint checks at both levels, and the slice flow through global placement with its floorplan check (about 25 minutes) |
| `make model` | the two Murphi models of the protocol and the slot table pipeline (outside CI) |
| `make bench` | the testbench through the sign-off command's function checks |
| `make slice-place`, `make top-place` | the flow of one level through detailed placement; `-cts`, `-grt`, `-route` and `-finish` go further, and `slice-report`, `top-report` write the pictures and excerpts under `runs/` |
| `make slice-redo-STAGE`, `make top-redo-STAGE` | one stage again (for example `cts`, `grt`) from the saved database of the stage before |
| `make slice-eco`, `make top-eco` | a timing ECO on a routed level in a folder of its own (`build/aft_slice_eco`), on sign-off's parasitics when `ECO_SPEF_DIR` names them: tie removal, clock-leaf and broadcast splits, the top's grid again, repair, routing of the changed nets, then its final report and GDS |
| `make signoff` | both levels from a clean checkout to GDS, the slice's views for the top, then `scripts/signoff.sh`: the sign-off command on each level and the project's own checks below |

## Own checks

These scripts cover what the sign-off command does not measure.

| script | checks | status |
|---|---|---|
| `scripts/check_slvt.py` | lists a netlist's or database's cells by threshold flavour and fails on any SLVT instance | passes both levels' synthesized netlists and routed databases (routes 3); seen to fail on a bad input |
| `scripts/check_floorplan.py` | utilization, macro placement and keep-outs, pin sides (each slice's scan ports under that slice), outline and channels, routing layers and scan chains of a placed or routed level | passes slice route 3 and top route 3; seen to fail on a bad input (top place 6's scan ports at the middle of the edge) |
| `scripts/check_pin_order.py` | the top's north pins against `flow/aft_top/pins.txt` | passes top route 3 (240 bits); seen to fail on a bad input |
| `scripts/xcheck/xcheck.py` | a four-state Icarus simulation in which no control output is unknown after reset | passes on commit 5c885a4 |
| `scripts/scan/scan_shift.py` | traces every chain of a stitched netlist and shifts a pattern through all of them in Verilator, at both levels | passes the routed databases of slice route 3 (4 chains) and top route 3 (20 chains through the routed slices); seen to fail on cut, swapped and disabled links |
| `scripts/flat_timing/flat_timing.py` | both levels' netlists and SPEF in one `sta` session per mode and corner, with the paths across the slice boundary | fails on routes 3: -61.1 ps setup and -62.7 ps hold at SS in the functional mode, -51.1 ps hold at FF (run record "aft_top route 3") |
| `scripts/ir_sum.py` | the slice's IR drop added to the top's against 3% of the supply | passes with the top's new grid: 1.73% on VDD and 1.72% on VSS (slice route 3's whole run, and the IR check alone on top route 3's database with the new grid built in); failed at 3.03% on VSS with the earlier bump list (run record "aft_top grid and ECO 1") |
| `scripts/power_sources.py` | writes the top's feed points on its M9 straps at the chip's bump grid into the sign-off settings | the same points come out of the frozen outline's grid (top place 6) and of top place 5's |
| `flow/scripts/check_flow.py` | unconstrained endpoints, constraints that match nothing, illegal macros and unconnected supplies at global placement | in CI |

## Documents

`doc/interface.rst` specifies everything seen at the ports. `doc/plan.rst` is the design with its floorplan, clocking, sizes and margins, `doc/design_review.rst` the review findings and their tests, and `doc/integration.rst` the notes for the chip's top-level team. `runs/` keeps the table of flow runs and a record of each.
