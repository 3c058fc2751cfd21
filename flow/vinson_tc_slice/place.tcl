source flow/vinson_tc_slice/setup.tcl
source flow/lib/platform.tcl
source flow/lib/checks.tcl
source flow/lib/floorplan.tcl
source flow/lib/report.tcl

read_platform
read_db $build_dir/global_place.odb
read_constraints $constraints_dir/func.sdc

set_platform_rc
set_routing $min_routing_layer $max_routing_layer
set_dont_use $dont_use

# scan_en is held low in the functional SDC, yet its net needs buffering like any other: the port buffers
# and the design repair see it free, and setup repair sees it held again
unset_case_analysis [get_ports scan_en]
buffer_ports
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose
check_constraints

estimate_parasitics -placement
report_cells [report_file place_cells.txt]
puts [format "place: worst setup slack %.1f ps over both collar paths" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
save_stage place
write_def $build_dir/place.def
