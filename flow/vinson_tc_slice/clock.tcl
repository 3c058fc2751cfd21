source flow/vinson_tc_slice/setup.tcl
source flow/lib/platform.tcl
source flow/lib/checks.tcl
source flow/lib/floorplan.tcl
source flow/lib/clock.tcl
source flow/lib/report.tcl
source flow/lib/hold.tcl
source scripts/scan_insert.tcl

read_platform {} {slow fast}
read_db $build_dir/place.odb
read_constraints $constraints_dir/func.sdc

set_platform_rc
set_wire_rc -clock -layer $clock_wire_layer
set_routing $min_routing_layer $max_routing_layer
set_dont_use $dont_use

# tree
set macro_clocks [detach_macro_clocks]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffer -sink_clustering_enable
# The tag macros are clocked one level further up, about 20 ps ahead of the other macros, because their
# read data runs through the compare into the data and side addresses in the same cycle, while their own
# inputs come from registers with about 180 ps to spare. Two levels up, they came 107 ps before the
# latest register of both levels at SS, over the 100 ps of skew allowed, with 17.7 ps of setup left on
# their read paths.
attach_macro_clocks $macro_clocks $clock_root_buffer {fakeram_32x46 3}
repair_clock_nets
detailed_placement
scan_restitch $max_chain_length [report_file scan_chains_clock.txt]

# The clock nets keep the default rule. Three times the minimum width on M4 to M6 for the nets above the
# leaves left six Rect Only markers that 15 router iterations did not clear, where the wide M4 and M5
# met a via stack and the clk pin.

# Port budgets against the built tree. The parasitics come first, because the SDC picks the ports'
# reference register when it is read.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints $constraints_dir/func.sdc
report_clock_skew -digits 1 > [report_file clock_skew.txt]
report_clock_latency -digits 1 > [report_file clock_latency.txt]

# repair
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
# pin paths first, with their hold buffers in front of each register rather than at the pin's buffer
repair_hold_with_delay_cells {
    repair_input_hold $clock_hold_margin $hold_buffer [expr {45 * $hold_scale}] {estimate_parasitics -placement}
    unset_case_analysis [get_ports scan_en]
    repair_timing -hold -hold_margin $clock_hold_margin
    set_case_analysis 0 [get_ports scan_en]
}
detailed_placement
check_placement -verbose
check_constraints

estimate_parasitics -placement
report_stage clock func
save_stage clock
