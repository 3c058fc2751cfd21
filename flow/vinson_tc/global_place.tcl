source flow/vinson_tc/setup.tcl
source flow/lib/platform.tcl
source flow/lib/checks.tcl
source flow/lib/floorplan.tcl
source scripts/scan_insert.tcl

read_platform [list $slice_view]
read_db $build_dir/floorplan.odb
read_constraints $constraints_dir/func.sdc

set_platform_rc
set_routing $min_routing_layer $max_routing_layer
set_dont_use $dont_use

scan_swap
# The spine is about an eighth full, and the routability mode's cell inflation made global placement
# diverge here, so the top is placed for timing and wire length alone.
global_placement -timing_driven -density $place_density
scan_stitch $max_chain_length $build_dir/reports/scan_chains.txt
check_constraints

# legal before repair, so that the CI gate holds a placement it can check
detailed_placement

save_stage global_place
