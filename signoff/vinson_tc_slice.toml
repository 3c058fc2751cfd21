include = ["signoff/vinson_tc_slice.limits.toml", "signoff/vinson_tc_slice.power.toml"]
design = "designs/vinson_tc_slice.json"
patience = 4

[files]
synth = "build/vinson_tc_slice/synth.v"
odb = "build/vinson_tc_slice/final.odb"
gds = "build/vinson_tc_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vinson_tc_slice/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/vinson_tc_slice/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vinson_tc_slice/shift.sdc"]

# Port budgets: every slice port meets a spine register, and each group's outside budget is the
# spine's measured delay with a margin (constraints/vinson_tc_slice/port_budgets.tcl). The scan ports'
# entry stands before the default, because their spine paths are longer than the default's 355 ps.
[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.610]

[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "req_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "rsp_*"
modes = ["func", "mbist"]
output_ns = [0.0, 0.505]

[[timing.port]]
name = "miss_*"
modes = ["func", "mbist"]
output_ns = [0.0, 0.505]

[[timing.port]]
name = "fill_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.495]

[[timing.port]]
name = "inval_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "stat_*"
modes = ["func", "mbist"]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "bist_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.475]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[macro]]
name = "fakeram_32x46"
model = ["tb/models/fakeram_fault_pkg.sv", "tb/models/fakeram_32x46.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_fault_pkg.sv", "tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram_fault_pkg.sv", "tb/models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after global placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice takes a registered reset from the spine and has no reset synchronizer to bypass, so test_mode has no load inside the slice; the port is kept so that the slice's test pins match the spine's"
