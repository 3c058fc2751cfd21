include = ["signoff/vinson_tc.limits.toml", "signoff/vinson_tc.power.toml"]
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

[[crossing]]
scheme = "synchroniser"
from = ["config_request", "config_acknowledge", "status_request", "status_acknowledge"]
reason = "request and acknowledge toggles of the configuration and status handshakes, each into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "test_mode holds both resets at their pins through the bypass muxes for the whole test, so the tester drives them directly and no synchronizer is used"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.u_synchronizer.stage", "u_core_reset.u_synchronizer.synced"]
modes = ["func", "mbist"]
reason = "the core reset is asserted asynchronously into its reset synchronizer and released on clk"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_fabric_reset.u_synchronizer.stage", "u_fabric_reset.u_synchronizer.synced", "u_handshake_reset.u_synchronizer.stage", "u_handshake_reset.u_synchronizer.synced"]
modes = ["func", "mbist"]
reason = "the fabric reset is asserted asynchronously into its synchronizers on hclk and, for the handshake's core end, on clk"

[[crossing]]
scheme = "qualified"
from = ["config_enable", "config_invalidate", "config_mbist", "config_generation", "config_sparse_base", "config_sparse_limit", "config_sparse_enable"]
reason = "configuration held stable on hclk while its request toggle crosses, and taken on clk only when the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["status_hit", "status_miss", "status_stray", "status_configured", "status_generation", "status_link_active", "status_invalidate_busy", "status_mbist_busy", "status_mbist_done", "status_mbist_pass", "status_mbist_map", "status_mbist_first"]
reason = "status held stable on clk while its request toggle crosses, and taken on hclk only when the synchronized toggle changes"

[[coverage.exclude]]
module = "vinson_tc_mbist_controller"
text = ["default: begin"]
reason = "the MBIST state register leaves reset as IDLE and is only ever loaded with the seven named states, so its one spare code cannot occur"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]", "ahb_hburst", "ahb_hprot", "ahb_htrans[0]", "ahb_hwdata[29]", "ahb_hwdata[30]"]
reason = "the slave decodes its 4 KB window from haddr[11:0] behind ahb_hsel, takes every transfer alike whatever its burst and protection, tells active transfers by htrans[1] alone, and no writable register field holds bit 29 or 30"
