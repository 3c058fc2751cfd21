source flow/vinson_tc_slice/setup.tcl
source flow/lib/platform.tcl
source flow/lib/checks.tcl

set corner $::env(VIEW_CORNER)
read_platform {} $corner
read_db $build_dir/final.odb
read_spef $build_dir/final.spef

# Written without the port drivers, which write_timing_model would count into every arc, and with scan_en
# not held, so that the top can time every mode against one view. Each corner is written in a session of
# its own, because with several loaded every view gets the slow delays.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_constraints $constraints_dir/func.sdc
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell
unset_case_analysis [get_ports scan_en]

# the registers' mean clock latency from the slice pin, which the top balances its own tree to
set channel [open $build_dir/reports/clock_mean_$corner.txt w]
puts $channel [format %.1f [mean_clock_arrival clk]]
close $channel

set view $build_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $view.tmp
file rename -force $view.tmp $view

# the abstract does not depend on the corner, and the southern slices are placed mirrored
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef.tmp
    set channel [open $build_dir/$design.lef.tmp]
    set lef [read $channel]
    close $channel
    set channel [open $build_dir/$design.lef w]
    puts -nonewline $channel [regsub {CLASS BLOCK ;} $lef "CLASS BLOCK ;\n  SYMMETRY X Y ;"]
    close $channel
    file delete $build_dir/$design.lef.tmp
}
