# clock
create_clock -name clk -period 888 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# the SRAM views are typical only, so their delays take 10 %
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# scan_en stays low outside scan shift
set_case_analysis 0 [get_ports scan_en]

# the collar select is static in functional operation, so only the functional macro input paths are timed
set_case_analysis 0 [get_ports bist_select]

# crossbar, fill, miss and return ports
# Every slice port meets a spine register on the other side of the boundary. Of the 888 ps cycle the spine
# side (its clock to output, its wire across the spine and the buffers on it) takes 40 %, 355 ps, in
# each direction, and the slice keeps 533 ps between its pin and its own register.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [get_ports {rst_n test_mode req_valid req_line* req_port* req_mask* req_sparse fill_* inval_start
    bist_drain bist_select bist_clear bist_ce bist_we bist_addr* bist_invert bist_checker}]
set outputs [get_ports {req_ready rsp_* miss_* inval_busy stat_* bist_idle bist_fail*}]
set_input_delay {*}$outside -max 355 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 355 $outputs
set_output_delay {*}$outside -min 0 $outputs

# scan ports, 30 % of the cycle
set_input_delay {*}$outside -max 266 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 266 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
