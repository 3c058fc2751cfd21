source flow/vinson_tc/setup.tcl
source flow/lib/platform.tcl
source flow/lib/checks.tcl
source flow/lib/floorplan.tcl
source scripts/scan_insert.tcl

read_platform [list $slice_view]
read_db $build_dir/floorplan.odb
read_constraints $constraints_dir/func.sdc

# The collar select is left free, so that placement and repair work on the functional and the MBIST
# macro input paths at once. Its own setup paths are false, since it changes only with every macro idle,
# which the assertion select_while_idle in each SRAM wrapper checks. A slice's view carries the select's
# whole fan-out to the collars as its setup time, 442 ps past the period at a trial top's global route.
# The exception starts at the register, because OpenSTA drops one from its output pin (STA-1554).
set bist_select [get_pins -of_objects [get_cells {*bist_select$*}] -filter "direction == output"]
unset_case_analysis $bist_select
set_false_path -setup -from [get_cells {*bist_select$*}]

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
