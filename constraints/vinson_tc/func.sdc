# clocks
create_clock -name clk -period 888 [get_ports clk]
create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 27 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 10 [get_clocks {clk hclk}]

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

# test_mode only switches the reset bypass for scan
set_case_analysis 0 [get_ports test_mode]

# clock crossings
# Configuration goes from hclk to clk and status back as held data behind a request toggle that a two-flop
# synchronizer takes. The clocks are asynchronous, so each crossing path is bounded to one core period.
set_max_delay 888 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# no hold check between the asynchronous clocks
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# status back to the fabric, bounded to one core period like the configuration
set_max_delay 888 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# no hold check between the asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# resets
# rst_n and hresetn are asserted asynchronously into their reset synchronizers, bounded to one core period
set_max_delay 888 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
# an asynchronous assertion has no hold check
set_false_path -hold -from [get_ports {rst_n hresetn}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# texture unit, 355 ps
set inputs [get_ports {tu_req_valid* tu_req_addr* tu_req_mask*}]
set outputs [get_ports {tu_req_ready* tu_rsp_*}]
set_input_delay {*}$core -max 355 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 355 $outputs
set_output_delay {*}$core -min 0 $outputs

# L2 link, 490 ps
set inputs [get_ports {l2_req_credit l2_link_clear l2_fill_valid l2_fill_id* l2_fill_sector* l2_fill_last l2_fill_meta* l2_fill_data*}]
set outputs [get_ports {l2_req_valid l2_req_addr* l2_req_mask* l2_req_id* l2_link_active l2_fill_credit}]
set_input_delay {*}$core -max 490 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 490 $outputs
set_output_delay {*}$core -min 0 $outputs

# AHB-Lite, 1000 ps
set inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_input_delay {*}$fabric -max 1000 $inputs
set_input_delay {*}$fabric -min 0 $inputs
set_output_delay {*}$fabric -max 1000 $outputs
set_output_delay {*}$fabric -min 0 $outputs

# scan ports, 30 % of the clock of the chain behind each port
source constraints/vinson_tc/chain_clock.tcl
set fabric_registers [fabric_registers]
set_input_delay {*}$core -max 266 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
foreach port [get_ports {scan_in* scan_out*}] {
    if {[chain_clock $port $fabric_registers] eq "hclk"} {
        set reference $fabric
        set budget 600
    } else {
        set reference $core
        set budget 266
    }
    if {[get_property $port direction] eq "input"} {
        set_input_delay {*}$reference -max $budget $port
        set_input_delay {*}$reference -min 0 $port
    } else {
        set_output_delay {*}$reference -max $budget $port
        set_output_delay {*}$reference -min 0 $port
    }
}
