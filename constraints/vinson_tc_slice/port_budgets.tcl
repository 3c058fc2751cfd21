# Slice port budgets of the func and mbist modes, by port group. Every slice port meets a spine
# register on the other side of the boundary, and each group's outside figure is the spine's side of
# its paths (clock to output, the wire across the spine and its buffers), counted from the slice's mean
# clock arrival. Each is the largest spine delay of the group over the four slice instances, measured
# by make port-budgets on the top of release 1.0 at SS, with 25 ps of margin and rounded up to 5 ps.
# The MBIST and scan groups are measured again on the first top of release 1.1, whose 63.5 um spine
# took the MBIST broadcast to the east slices in 449.9 ps and the NW slice's scan_out[4] to its top pin
# in 606.2 ps. The slice keeps the rest of the 888 ps cycle between its pin and its own register. The
# scan ports meet the top's scan pins, so their figure holds the top's own 266 ps scan budget, and it
# is rounded up to 10 ps without the margin: with 25 ps more, the path from a chain's last register to
# its scan_out pin (about 100 um) missed by 9.5 ps in func.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# group: inputs, outputs, outside budget (ps); the 1.0 spine delay is in the comment
set port_groups {
    request {req_valid req_line* req_port* req_mask* req_sparse} {req_ready} 375
    return {} {rsp_*} 505
    miss {} {miss_*} 505
    fill {fill_*} {} 495
    control {rst_n test_mode inval_start} {inval_busy stat_*} 420
    mbist {bist_drain bist_select bist_clear bist_ce bist_we bist_addr* bist_invert bist_checker} {bist_idle bist_fail*} 475
    scan {scan_en scan_in*} {scan_out*} 610
}
# request 348.4 ps, return 476.7, miss 478.5, fill 467.9, control 390.6 (1.0); mbist 449.9, scan 606.2 (1.1)

foreach {group inputs outputs budget} $port_groups {
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max $budget [get_ports $inputs]
        set_input_delay {*}$outside -min 0 [get_ports $inputs]
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $budget [get_ports $outputs]
        set_output_delay {*}$outside -min 0 [get_ports $outputs]
    }
}
