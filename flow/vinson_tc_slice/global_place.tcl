source flow/vinson_tc_slice/setup.tcl
source flow/lib/platform.tcl
source flow/lib/checks.tcl
source flow/lib/floorplan.tcl
source scripts/scan_insert.tcl

read_platform
read_db $build_dir/floorplan.odb
read_constraints $constraints_dir/func.sdc

# The collar select is left free, so that placement and repair work on the functional and the MBIST
# macro input paths at once. Its own paths are not timed for setup: it changes only while every macro is
# idle, which the assertion select_while_idle in each SRAM wrapper checks. Hold is repaired on them,
# because sign-off's shift mode leaves the select free and checks it.
unset_case_analysis [get_ports bist_select]
set_false_path -setup -from [get_ports bist_select]

set_platform_rc
set_routing $min_routing_layer $max_routing_layer
set_dont_use $dont_use

scan_swap
global_placement -timing_driven -routability_driven -density $place_density
scan_stitch $max_chain_length $build_dir/reports/scan_chains.txt
check_constraints

# legal before repair, so that the CI gate holds a placement it can check
detailed_placement

save_stage global_place
