source flow/vinson_tc/setup.tcl
source flow/lib/platform.tcl
source flow/lib/checks.tcl
source flow/lib/floorplan.tcl
source flow/lib/report.tcl
source flow/lib/eco.tcl

read_platform [list $slice_view] {slow fast}
read_db $build_dir/eco_repair.odb
set ::clock_tree_built 1
# parasitics before the constraints, as in the repair stage
set_platform_rc
read_route_parasitics $build_dir/eco_repair.spef
read_constraints $constraints_dir/func.sdc
report_stage eco_repair func

set fillers [fill_masters $fill_cells]
# Slew is read again on the ECO's own wires, and a driver of a pin over 304 ps takes its SLVT flavour.
set_max_transition 304 [current_design]
swap_slew_drivers
# the swaps aim past zero, because sign-off's own extraction put the slice 6 to 8 ps below the flow's
swap_for_setup $setup_margin $fillers

report_checks -path_delay min -group_path_count 5 -digits 1 > [report_file eco_hold.txt]
report_stage eco func
save_stage eco
