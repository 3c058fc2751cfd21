source flow/vinson_tc_slice/setup.tcl
source flow/lib/platform.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl

set mode $::env(FLOW_MODE)
read_platform
read_db $build_dir/place.odb
read_constraints $constraints_dir/$mode.sdc

# OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, which would leave the
# gated registers untimed in shift, so the shift report takes scan_en free
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
}

set_platform_rc
check_constraints check_setup_$mode

estimate_parasitics -placement
report_stage place $mode
