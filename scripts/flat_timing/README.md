# Flat timing across the slice boundary

The sign-off command times aft_top with each slice as its Liberty view, so the paths inside a slice and the exact load of a slice pin are seen only at the slice's own level. This script links the routed slice netlist into the four instances and times the whole block in OpenSTA, once for each mode and corner, from the sign-off output folders of both levels.

    taskset -c 12-14 scripts/flat_timing/flat_timing.py build/signoff/aft_slice build/signoff/aft_top

Each session reads the kit's RVT and LVT Liberty files of its corner (SS or FF), the typical views of fakeram7_256x32 and fakeregfile_128x64, both `layout/final.v` netlists and the `parasitics/CORNER.spef` files. The top's SPEF is read first and then the slice's once for each instance with `-path`, because a slice's port nets are joined to the top's networks and a later read of the top would replace them. The mode's SDC is sourced from the project root with `::clock_tree_built` set, as in sign-off.

Reports go to `build/flat/timing/MODE_CORNER/`:

| file | contents |
|---|---|
| `setup.rpt`, `hold.rpt` | the 20 worst endpoints of each path group |
| `crossing_setup.rpt`, `crossing_hold.rpt` | the 20 loads across a slice pin with the worst slack (clock pins aside), and for the worst five the path to an endpoint of the same slack |
| `annotation.rpt` | OpenSTA's parasitic annotation report |
| `results.txt` | the figures that the table on the console is made from |
| `session.log` | the OpenSTA log |

The run fails on any negative setup, hold or pulse-width slack, on a missing file, on a warning while the netlists or parasitics are read (a module other than a tap, filler or decap is missing, a slice port is not found, a SPEF name matches nothing), on an unannotated driver with a load, and on a session that ends early or takes longer than `--timeout`. A session whose inputs failed is stopped before the timing unless `--keep-going` is given.

## Differences from sign-off

- Only the top's SDC is read. The slices' register files get the 10% derate of the slice's SDC in the script.
- The port budgets count from the mean clock arrival at the top's own registers, as in the top's sign-off run: once the SDC has sourced the sign-off command's clock-arrival helper, its register list is narrowed to registers outside `u_slice*` in this session only. Without that, the mean took in the slices' registers and the reference register lay inside a slice, about 60 ps early at SS. The log names the register chosen, which can still differ from the sign-off run's, since the flat session times the slice pins' real loads.
- The sign-off command mends the ICG cells' falling-only arc in its copy of the SEQ Liberty file. The script takes that copy from `liberty/` in either output folder, and fails when a netlist has clock gates and no copy is there.
- OpenSTA is run instead of OpenROAD, with the default path divider. The flat layout names keep their slashes as escaped characters, and the SPEF names still match them.

A session of about 320,000 cells needs roughly 9 GB. `--jobs 2` runs two sessions at once with one thread each, which helps because the SDC's mean-arrival search is single-threaded.
