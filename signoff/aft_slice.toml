include = "signoff/aft_slice.limits.toml"
design = "designs/aft_slice.json"
patience = 3

# The routed database of the flow's own folder by default; -D stage=5_1_grt
# judges an earlier database, and -D work=FOLDER another run of the flow
[vars]
stage = "6_final"
work = "build/aft_slice"

[files]
synth = "$work/results/asap7/aft_slice/base/1_2_yosys.v"
odb = "$work/results/asap7/aft_slice/base/$stage.odb"
gds = "$work/results/asap7/aft_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/aft_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aft_slice_shift.sdc"]

# Slice budgets: 60% of the period outside for inputs, 65% for outputs
[[timing.port]]
name = "*"
input_pct = [0, 60]
output_pct = [0, 65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# The slice is tested where it stands, in the top's bench, which also holds
# the configuration SRAMs.
[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"

# The slice keeps the top's test_mode port so that every level has the same
# test interface; its clock gates and scan flops need scan_en alone.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode is part of the slice's test interface but has no use inside the slice, whose clock gates and scan flops take scan_en alone"
