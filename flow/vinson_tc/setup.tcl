set design vinson_tc
set build_dir build/vinson_tc
set constraints_dir constraints/vinson_tc
set period 888

# the slice is hardened on its own and enters the top as a macro
set slice vinson_tc_slice
set slice_view [dict create lef build/$slice/$slice.lef lib [dict create \
    slow build/$slice/${slice}_slow.lib fast build/$slice/${slice}_fast.lib typical build/$slice/${slice}_typical.lib]]

set rtl_files [concat rtl/common/vinson_tc_pkg.sv \
    [lsort [lsearch -all -inline -not [glob rtl/common/*.sv] */vinson_tc_pkg.sv]] \
    [lsort [glob rtl/slice/*.sv]] \
    [lsort [glob rtl/top/*.sv]]]

# the resets enter their synchronizers asynchronously, bounded by a maximum delay
set asynchronous_inputs {rst_n hresetn}

# floorplan
# West to east: the 25 um port column with the texture unit registers, a slice, a 10 um channel and a
# slice; north to south: two slices, the spine and two mirrored slices. The spine's height is set by the
# wires through its west mouth, its busiest cut: 1,201 nets crossed it on M4 and M6 in the routed top
# of release 1.0 (1,686 with M2). At 55 % of the tracks that M4 (20.8 an um) and M6 (15.6 an um, less
# 12 % under its straps) leave, they need 63.5 um.
set core_margin 2.16
set port_column 25.0
set slice_channel 10.0
set spine_height 63.5
set macro_halo 2.0
set port_register_depth 3

# pins: texture unit on the west edge (north slices' returns, requests, south slices' returns),
# L2, AHB-Lite, fabric clock and test on the east edge at the spine's mouth, core clock at the south-west
set edge_layers {M4 M6}
set corner_layer M5
set pin_length 0.4
set pins_west_north {tu_rsp_*:0 tu_rsp_*:1}
set pins_west_middle {tu_req_valid* tu_req_ready* tu_req_addr* tu_req_mask*}
set pins_west_south {tu_rsp_*:2 tu_rsp_*:3}
set pins_east {l2_req_* l2_link_* l2_fill_* ahb_* hclk hresetn scan_en test_mode scan_in* scan_out*}
set pins_corner {clk rst_n}

# power grid: the spine's own M1 to M6 grid, M7 straps over everything dropping onto the slices' M6
# pins, and an M8 and M9 mesh
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 0.3
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 0.513

# routing
set min_routing_layer M2
set max_routing_layer M7

# placement
set place_density 0.60
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG* SDFL*}

# scan
set max_chain_length 400

# clock tree
# The trunk runs from the south-west pin north through the port column to the spine's centre line, then
# east to the root between the four slices, with a buffer every trunk_step um. The root feeds two branch
# buffers of equal distance, each of which drives one slice north and one south of the spine.
set trunk_buffer BUFx24_ASAP7_75t_SL
set trunk_step 60.0
set clock_buffer BUFx12_ASAP7_75t_SL
set delay_buffer BUFx4_ASAP7_75t_SL
set clock_wire_layer M5
set trunk_layers {M6 M7}
# Hold margins by stage. The clock stage repairs only what misses on placement estimates, since
# global route measures every path again on its routes. Global route and the ECO repair to 8 ps: each
# hold buffer on a pin path costs about 35 ps of setup at the slow corner and the fill data pins had room
# for no more than their hold needs, and the ECO's reason stands beside its repair.
set clock_hold_margin 0
set route_hold_margin 8
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# repair aims a little past zero, since extraction and the views move slack by a few ps
set setup_margin 10

# routing
set fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R
    DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}
