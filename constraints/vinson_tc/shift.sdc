# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]

# clock crossings
# The tester drives both clocks at one rate, but no chain mixes the two domains, and with scan_en high
# every scan flop takes its scan input, so no path between the clocks is shifted. The crossings keep the
# functional modes' bound of one core period and have no hold check, because the two trees are balanced
# for the functional modes only.
set_max_delay 888 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# no hold check between the clocks in shift
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# status back to the fabric, bounded like the configuration
set_max_delay 888 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# no hold check between the clocks in shift
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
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

# shift holds every scan flop on its scan input and every clock gate open
set_case_analysis 1 [get_ports scan_en]

# test_mode takes the resets from their pins for the whole test
set_case_analysis 1 [get_ports test_mode]

# resets
# rst_n and hresetn take the bypass to their flops in shift, and are bounded to one core period as when
# they are asserted asynchronously in the functional modes
set_max_delay 888 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
# an asynchronous assertion has no hold check
set_false_path -hold -from [get_ports {rst_n hresetn}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# every port, 3 ns of the shift cycle
set inputs [get_ports {tu_req_valid* tu_req_addr* tu_req_mask* l2_req_credit l2_link_clear l2_fill_valid l2_fill_id* l2_fill_sector* l2_fill_last l2_fill_meta* l2_fill_data* scan_en test_mode}]
set outputs [get_ports {tu_req_ready* tu_rsp_* l2_req_valid l2_req_addr* l2_req_mask* l2_req_id* l2_link_active l2_fill_credit}]
set_input_delay {*}$core -max 3000 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 3000 $outputs
set_output_delay {*}$core -min 0 $outputs
set inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_input_delay {*}$fabric -max 3000 $inputs
set_input_delay {*}$fabric -min 0 $inputs
set_output_delay {*}$fabric -max 3000 $outputs
set_output_delay {*}$fabric -min 0 $outputs

# scan ports take the clock of the chain behind each port
source constraints/vinson_tc/chain_clock.tcl
set fabric_registers [fabric_registers]
foreach port [get_ports {scan_in* scan_out*}] {
    if {[chain_clock $port $fabric_registers] eq "hclk"} {
        set reference $fabric
    } else {
        set reference $core
    }
    if {[get_property $port direction] eq "input"} {
        set_input_delay {*}$reference -max 3000 $port
        set_input_delay {*}$reference -min 0 $port
    } else {
        set_output_delay {*}$reference -max 3000 $port
        set_output_delay {*}$reference -min 0 $port
    }
}
