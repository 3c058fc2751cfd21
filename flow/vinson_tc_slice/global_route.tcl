source flow/vinson_tc_slice/setup.tcl
source flow/lib/platform.tcl
source flow/lib/checks.tcl
source flow/lib/floorplan.tcl
source flow/lib/report.tcl
source flow/lib/hold.tcl

read_platform {} {slow fast}
read_db $build_dir/clock.odb
set ::clock_tree_built 1
read_constraints $constraints_dir/func.sdc

set_platform_rc
set_wire_rc -clock -layer $clock_wire_layer
set_routing $min_routing_layer $max_routing_layer
set_dont_use $dont_use

# global route
global_route -congestion_iterations 50 -congestion_report_file [report_file congestion.rpt] -verbose
estimate_parasitics -global_routing
# the constraints again after the parasitics, since the SDC picks the ports' reference register when read
read_constraints $constraints_dir/func.sdc
report_stage global_route func

# repair against the routed wires
global_route -start_incremental

# Routed nets came out up to 35 % over their global route estimate (a placement buffer with 147 loads
# went from 288 to 388 ps at the fast corner), so repair aims 30 % inside the 320 ps limit. scan_en is
# held low in the functional SDC, and its tree is repaired free, as at placement.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 30
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
# pin paths first, with their hold buffers in front of each register rather than at the pin's buffer
repair_hold_with_delay_cells {
    repair_input_hold $route_hold_margin $hold_buffer [expr {45 * $hold_scale}] {estimate_parasitics -global_routing}
    unset_case_analysis [get_ports scan_en]
    repair_timing -hold -hold_margin $route_hold_margin
    set_case_analysis 0 [get_ports scan_en]
}
# Delay cells are made smaller here and not at the clock stage: paths left just over the margin there
# needed 370 more cells at the top's global route (1,698 against 1,328).
unset_case_analysis [get_ports scan_en]
shrink_hold_cells $route_hold_margin {estimate_parasitics -global_routing}
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -end_incremental -congestion_report_file [report_file congestion_repaired.rpt]
check_placement -verbose

estimate_parasitics -global_routing
report_stage repaired func
save_stage global_route
