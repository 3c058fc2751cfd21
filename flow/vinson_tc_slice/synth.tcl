source flow/vinson_tc_slice/setup.tcl
source flow/lib/synth.tcl

synthesize $design $rtl_files {} $period $build_dir
