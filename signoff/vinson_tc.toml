include = "signoff/vinson_tc.limits.toml"
design = "design.json"
patience = 8

[files]
synth = "build/vinson_tc/synth.v"
odb = "build/vinson_tc/final.odb"
gds = "build/vinson_tc/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vinson_tc/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/vinson_tc/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vinson_tc/shift.sdc"]

[[macro]]
name = "vinson_tc_slice"
lef = "build/vinson_tc_slice/vinson_tc_slice.lef"
gds = "build/vinson_tc_slice/final.gds"
lib = { slow = "build/vinson_tc_slice/vinson_tc_slice_slow.lib", fast = "build/vinson_tc_slice/vinson_tc_slice_fast.lib", typical = "build/vinson_tc_slice/vinson_tc_slice_typical.lib" }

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
