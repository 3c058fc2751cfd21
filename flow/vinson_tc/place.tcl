source flow/vinson_tc/setup.tcl
source flow/lib/platform.tcl
source flow/lib/checks.tcl
source flow/lib/floorplan.tcl
source flow/lib/report.tcl

read_platform [list $slice_view]
read_db $build_dir/global_place.odb

# the port column fenced global placement only; repair and legalization place its cells and buffers freely
foreach group [[ord::get_db_block] getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [[ord::get_db_block] getRegions] {
    odb::dbRegion_destroy $region
}

read_constraints $constraints_dir/func.sdc

set_platform_rc
set_routing $min_routing_layer $max_routing_layer
set_dont_use $dont_use

# scan_en and test_mode are held in the functional SDC, yet their nets need buffering like any other:
# the port buffers and the design repair see them free, and setup repair sees them held again
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -repair_tns 100

# repair puts buffers on long wires over the slices, up to half a slice wide from the nearest row
detailed_placement -max_displacement {150 100}
optimize_mirroring
check_placement -verbose
check_constraints

estimate_parasitics -placement
report_cells [report_file place_cells.txt]
puts [format "place: worst setup slack %.1f ps over both collar paths" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
save_stage place
write_def $build_dir/place.def
