source flow/vinson_tc/setup.tcl
source flow/lib/synth.tcl

synthesize $design $rtl_files [list $slice] $period $build_dir
