set design vinson_tc_slice
set build_dir build/vinson_tc_slice
set constraints_dir constraints/vinson_tc_slice
set period 888

set rtl_files [concat rtl/common/vinson_tc_pkg.sv \
    [lsort [lsearch -all -inline -not [glob rtl/common/*.sv] */vinson_tc_pkg.sv]] \
    [lsort [glob rtl/slice/*.sv]]]

# floorplan
# The slice's core area is (macros + cells * (1 + growth)) / utilization, where cells is the synthesized
# area with every flop already counted as its scan twin, and growth covers the repair, tree and hold buffers
# and taps still to come. The slice of release 1.0 grew by 20 %; with hold repaired by delay cells and
# the chains stitched by leaf, a trial slice came to 4,317.6 um2 at global route, 14 % over its
# synthesized 3,796.9 um2. Its width and height then follow from the top, whose die must be 2:1.
set utilization 0.52
set cell_growth 0.14
set core_margin 1.08
set macro_halo 2.0
set pin_channel 12.0

# slice pins along the spine (south) edge, west to east, with the clock at the middle
set pin_layer M5
set pin_length 0.4
set pins_west {req_* rsp_*}
set pins_middle {clk rst_n inval_* stat_* bist_* scan_en test_mode scan_in* scan_out*}
set pins_east {miss_* fill_*}

# power grid
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 2.7
set m5_offset 0.3
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 0.513
set macro_m5_width 0.216
set macro_m5_spacing 0.072
set macro_m5_pitch 2.7
# The core's straps stop this far from a data or side macro. At the placement halo's 2 um they stopped
# below the last two rows under each macro, whose rails were then fed sideways along the rows: a clock
# buffer there drew the first rebuilt slice's VSS drop to 1.56 %.
set macro_grid_halo 0.5

# routing
set min_routing_layer M2
set max_routing_layer M6

# placement
set place_density 0.60
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG* SDFL*}

# scan
set max_chain_length 400

# clock tree
set clock_buffer BUFx12_ASAP7_75t_SL
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_wire_layer M5
# Hold margins by stage. The clock stage repairs only what misses on placement estimates, since
# global route measures every path again on its routes. Global route repairs to 10 ps, because detailed
# routing took 7.2 ps from the worst path (15.0 ps on the global routes, 7.8 ps extracted). The ECO
# repairs to 5 ps on the extracted wires, since sign-off reads the same wires.
set clock_hold_margin 0
set route_hold_margin 10
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# repair aims a little past zero, since extraction and the views move slack by a few ps
set setup_margin 10

# routing
set fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R
    DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}
