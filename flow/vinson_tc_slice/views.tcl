source flow/vinson_tc_slice/setup.tcl
source flow/lib/platform.tcl
source flow/lib/checks.tcl

read_platform
read_db $build_dir/place.odb

# Written without the port drivers, which write_timing_model would count into every arc, and with neither
# the collar select nor scan_en held, so that the top can time every mode against one view.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_constraints $constraints_dir/func.sdc
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell
unset_case_analysis [get_ports {bist_select scan_en}]
set_platform_rc
estimate_parasitics -placement

write_timing_model -library_name $design -cell_name $design $build_dir/$design.lib.tmp
write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef.tmp

# the southern slices are placed mirrored, which the abstract must allow
set channel [open $build_dir/$design.lef.tmp]
set lef [read $channel]
close $channel
set channel [open $build_dir/$design.lef w]
puts -nonewline $channel [regsub {CLASS BLOCK ;} $lef "CLASS BLOCK ;\n  SYMMETRY X Y ;"]
close $channel
file delete $build_dir/$design.lef.tmp
file rename -force $build_dir/$design.lib.tmp $build_dir/$design.lib
