source flow/vinson_tc/setup.tcl
source flow/lib/platform.tcl
source flow/lib/checks.tcl
source flow/lib/floorplan.tcl
source flow/lib/clock.tcl
source flow/lib/report.tcl
source flow/lib/hold.tcl
source scripts/scan_insert.tcl

read_platform [list $slice_view] {slow fast}
read_db $build_dir/place.odb
read_constraints $constraints_dir/func.sdc

set_platform_rc
set_wire_rc -clock -layer $clock_wire_layer
set_routing $min_routing_layer $max_routing_layer
set_dont_use $dont_use

# the spine's sinks, the port column's and the slices' clock pins leave the port net
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set column_edge [[[$block findInst u_slice_nw] getBBox] xMin]
set slice_pins {}
set spine_pins {}
set column_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        dict set slice_pins [[$iterm getInst] getName] $iterm
    } elseif {[lindex [iterm_location $iterm] 0] < $column_edge} {
        lappend column_pins $iterm
    } else {
        lappend spine_pins $iterm
    }
    $iterm disconnect
}

# geometry
set box [[$block findBTerm clk] getBBox]
set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / [dbu]}]
set pin_y [expr {[$box yMax] / double([dbu])}]
set spine_y [expr {([[[$block findInst u_slice_nw] getBBox] yMin] + [[[$block findInst u_slice_sw] getBBox] yMax]) / 2.0 / [dbu]}]
lassign [iterm_location [dict get $slice_pins u_slice_nw]] west_x
lassign [iterm_location [dict get $slice_pins u_slice_ne]] east_x
set west_x [expr {$west_x / double([dbu])}]
set east_x [expr {$east_x / double([dbu])}]
set root_x [expr {($west_x + $east_x) / 2}]

# trunk
set points {}
for {set y [expr {$pin_y + 2.0}]} {$y < $spine_y} {set y [expr {$y + $trunk_step}]} {
    lappend points [list $pin_x $y]
}
for {set x [expr {$pin_x + $trunk_step}]} {$x < $root_x - $trunk_step / 2} {set x [expr {$x + $trunk_step}]} {
    lappend points [list $x $spine_y]
}
set net $clock_net
set trunk_nets {}
set index 0
foreach point $points {
    set net [place_clock_buffer clk_trunk_$index $trunk_buffer {*}$point $net]
    lappend trunk_nets $net
    if {[lindex $point 0] == $pin_x} {
        set trunk_corner $net
    }
    incr index
}
set trunk_end $net

# H-tree
set root [place_clock_buffer clk_root $trunk_buffer $root_x $spine_y $trunk_end]
lappend trunk_nets $root
foreach side {w e} x [list $west_x $east_x] {
    set branch [place_clock_buffer clk_branch_$side $trunk_buffer $x $spine_y $root]
    lappend trunk_nets $branch
    foreach row {n s} {
        [dict get $slice_pins u_slice_$row$side] connect $branch
    }
}

# The spine's own tree hangs from the trunk's end and the port column's from the trunk's corner, each
# behind a delay chain that is sized below. Clocked from the root, the column's registers 230 um west of
# it came about 200 ps after the rest of the spine.
set tap [place_clock_buffer clk_spine_tap $clock_buffer $root_x $spine_y $trunk_end]
foreach iterm $spine_pins {
    $iterm connect $tap
}
set column_x [expr {($core_margin + $column_edge / double([dbu])) / 2}]
set column_tap [place_clock_buffer clk_column_tap $clock_buffer $column_x $spine_y $trunk_corner]
foreach iterm $column_pins {
    $iterm connect $column_tap
}
# The fabric registers by the east mouth (the AHB-Lite port registers) stand 350 um from the rest of
# their domain, and the tree from the domain's centroid reached them up to 160 ps after its mean. Those
# in the die's east half get a tap of their own by the hclk pin, delayed to the domain's mean below.
set hclk_net [[$block findBTerm hclk] getNet]
set die_middle [expr {[[$block getDieArea] xMax] / 2}]
set east_pins {}
foreach iterm [$hclk_net getITerms] {
    if {[lindex [iterm_location $iterm] 0] > $die_middle} {
        lappend east_pins $iterm
    }
}
set hclk_box [[$block findBTerm hclk] getBBox]
set fabric_x [expr {[$hclk_box xMin] / double([dbu]) - 20}]
set fabric_y [expr {[$hclk_box yMin] / double([dbu])}]
set fabric_tap [place_clock_buffer hclk_east_tap $clock_buffer $fabric_x $fabric_y $hclk_net]
foreach iterm $east_pins {
    $iterm disconnect
    $iterm connect $fabric_tap
}
puts "clock: [llength $east_pins] fabric sinks in the east half on their own tap"

puts [format "clock: trunk of %d buffers from %.1f %.1f to the root at %.1f %.1f, branches at %.1f and %.1f" \
    [llength $points] $pin_x $pin_y $root_x $spine_y $west_x $east_x]
puts [format "clock: %d spine sinks at the root, %d port column sinks at %.1f %.1f" \
    [llength $spine_pins] [llength $column_pins] $column_x $spine_y]

# Twice the spacing on the trunk's upper layers, at the minimum width. The second pass's double width
# broke M6.W.3 (a width may not be an even multiple of the minimum on M4 to M7), and three times the
# width on the slice's clock branches left Rect Only violations that detailed routing never cleared,
# where a wide wire met a via stack or a pin. The trunk's 60 um segments need no extra width for slew.
set spacings {}
foreach layer $trunk_layers {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    lappend spacings $layer [expr {2 * [$tech_layer getSpacing] / double([dbu])}]
}
create_ndr -name clock_trunk -spacing $spacings
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
detailed_placement
foreach net $trunk_nets {
    [net_driver $net] setPlacementStatus FIRM
}

# Trees of the spine, of the clock gates behind it and of hclk. The spine's registers spread over the
# whole die width, and with the builder's own cluster size a leaf took registers 300 um apart, whose
# wire repeaters put one end of a leaf 190 ps behind the other.
set cluster_diameter 50
# (the tree builder looks nets up by a pattern, so the gated nets, whose names hold brackets, are renamed)
set tree_nets [list [$tap getName] [$column_tap getName] [$hclk_net getName] [$fabric_tap getName]]
set gated_nets {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set gated [[$inst findITerm GCLK] getNet]
        $gated rename clk_gated_[llength $gated_nets]
        lappend tree_nets [$gated getName]
        lappend gated_nets $gated
    }
}
clock_tree_synthesis -clk_nets $tree_nets -root_buf $clock_buffer -buf_list $clock_buffer -sink_clustering_enable \
    -sink_clustering_max_diameter $cluster_diameter

# the centroid in um of loads given as {x y iterm} in database units
proc load_centroid {loads} {
    set sum_x 0
    set sum_y 0
    foreach load $loads {
        set sum_x [expr {$sum_x + [lindex $load 0]}]
        set sum_y [expr {$sum_y + [lindex $load 1]}]
    }
    set count [llength $loads]
    return [list [expr {$sum_x / double($count) / [dbu]}] [expr {$sum_y / double($count) / [dbu]}]]
}

# The builder's clusters left one leaf with 31 non-scan flops (reset synchronizers and MBIST status
# among them) 100 um apart, whose far end came 100 ps after the spine's mean. A leaf whose loads span more
# than max_span um is split along its longer side, the half farther from its buffer gets a buffer of its
# own, and the old buffer moves to the centroid of the half that it keeps. (The closure run gave the new
# buffer the upper half by coordinate, which left a leaf with one register 118 um west of its buffer and
# 115 ps of slew.)
proc split_wide_leaves {max_span} {
    set block [ord::get_db_block]
    set splits 0
    set pending {}
    foreach inst [$block getInsts] {
        if {[string match clkbuf_leaf_* [$inst getName]]} {
            lappend pending [[$inst findITerm Y] getNet]
        }
    }
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [list {*}[iterm_location $iterm] $iterm]
            }
        }
        set xs [lsort -integer [lmap load $loads {lindex $load 0}]]
        set ys [lsort -integer [lmap load $loads {lindex $load 1}]]
        set width [expr {([lindex $xs end] - [lindex $xs 0]) / double([dbu])}]
        set height [expr {([lindex $ys end] - [lindex $ys 0]) / double([dbu])}]
        if {[llength $loads] < 2 || $width + $height <= $max_span} {
            continue
        }
        set axis [expr {$width >= $height ? 0 : 1}]
        set sorted [lsort -integer -index $axis $loads]
        set middle [expr {[llength $sorted] / 2}]
        set leaf [net_driver $net]
        set leaf_position [lindex [$leaf getLocation] $axis]
        set low [lrange $sorted 0 [expr {$middle - 1}]]
        set high [lrange $sorted $middle end]
        set low_distance [expr {abs([lindex $low 0 $axis] - $leaf_position)}]
        set high_distance [expr {abs([lindex $high end $axis] - $leaf_position)}]
        if {$high_distance >= $low_distance} {
            set far $high
            set near $low
        } else {
            set far $low
            set near $high
        }
        lassign [load_centroid $far] x y
        set new_net [place_clock_buffer [$leaf getName]_split_$splits [[$leaf getMaster] getName] $x $y \
            [[$leaf findITerm A] getNet]]
        foreach load $far {
            set iterm [lindex $load 2]
            $iterm disconnect
            $iterm connect $new_net
        }
        # Left where the builder put it, the old buffer stood 32 to 51 um west of the 16 return station
        # registers that it kept, and they saw 87 ps of slew at global route.
        lassign [load_centroid $near] x y
        $leaf setLocation [expr {round($x * [dbu])}] [expr {round($y * [dbu])}]
        lappend pending $net $new_net
        incr splits
    }
    puts "split_wide_leaves: $splits leaves split to keep every leaf within $max_span um"
}
split_wide_leaves 60
repair_clock_nets
detailed_placement

# a delay buffer in front of the clock input of a tap or clock gate
proc delay_tap {tap_net name x y} {
    set tap_inst [net_driver $tap_net]
    set pin [expr {[string match ICG* [[$tap_inst getMaster] getName]] ? "CLK" : "A"}]
    set input [[$tap_inst findITerm $pin] getNet]
    [$tap_inst findITerm $pin] disconnect
    [$tap_inst findITerm $pin] connect [place_clock_buffer $name $::delay_buffer $x $y $input]
}

# Balance: the spine's registers should see the clock when the slices' registers do, which is the
# arrival at a slice's clock pin plus the slice's own mean latency. Delay buffers go in ahead of each tap
# until the mean of its registers comes within half a buffer of that. The clock wires are estimated on the
# trunk's lower layer, where the nets above the leaves run: estimated on M5, the slice clock pins came 58 ps
# later than routed, and the port column's registers, delayed mostly by their tap's chain, ended 13 ps after
# the slices' latest registers.
set_wire_rc -clock -layer [lindex $trunk_layers 0]
set channel [open build/vinson_tc_slice/reports/clock_mean_slow.txt]
set slice_latency [string trim [read $channel]]
close $channel
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set slice_pin [pin_latency u_slice_nw/clk slow]
set target [expr {$slice_pin + $slice_latency}]
puts [format "clock: %.1f ps at the slice clock pins, %.1f ps to the slice registers" $slice_pin $target]
# The reset synchronizers and the MBIST status registers along the spine's south edge sat on a branch that
# the builder drew from 150 um west of them, and came 90 ps after the spine's mean. Leaves more than 30 ps
# after their tap's mean move to a tap of their own, driven from the trunk's end and balanced below. With
# 40 ps, a leaf of one MBIST status register at 37 ps stayed, and at sign-off it was the latest sink of
# both levels, 10 ps after the next.
estimate_parasitics -placement
set spine_mean [mean_tap_arrival $tap slow]
set late_leaves {}
foreach net [clock_tree_nets $tap] {
    if {[drives_registers $net] && [mean_tap_arrival $net slow] > $spine_mean + 30} {
        lappend late_leaves [net_driver $net]
    }
}
set balanced [list spine $tap $root_x $spine_y column $column_tap $column_x $spine_y]
if {[llength $late_leaves]} {
    set sum_x 0
    set sum_y 0
    foreach leaf $late_leaves {
        lassign [$leaf getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set late_x [expr {$sum_x / double([llength $late_leaves]) / [dbu]}]
    set late_y [expr {$sum_y / double([llength $late_leaves]) / [dbu]}]
    set late_tap [place_clock_buffer clk_late_tap $trunk_buffer $late_x $late_y $trunk_end]
    foreach leaf $late_leaves {
        [$leaf findITerm A] disconnect
        [$leaf findITerm A] connect $late_tap
    }
    lappend balanced late $late_tap $late_x $late_y
    # the late leaves lie far apart, and unrepeated the tap's net reached one of them with 230 ps of slew
    estimate_parasitics -placement
    repair_clock_nets
    puts [format "clock: %d late leaves on a tap of their own at %.1f %.1f" [llength $late_leaves] $late_x $late_y]
}
# The two fill buffer entries are gated, and the builder hangs a clock gate near the top of its tree, so
# their registers came about 40 ps ahead of the spine's mean. They get delay buffers of their own, after
# the spine's tap has found its chain.
foreach net $gated_nets {
    lassign [[net_driver $net] getLocation] gate_x gate_y
    lappend balanced [$net getName] $net [expr {$gate_x / double([dbu])}] [expr {$gate_y / double([dbu])}]
}
foreach {name tap_net x y} $balanced {
    set chain 0
    set step 15.0
    while 1 {
        estimate_parasitics -placement
        set mean [mean_tap_arrival $tap_net slow]
        puts [format "clock: %s mean %.1f ps, slice registers %.1f ps, %d delay buffers" $name $mean $target $chain]
        if {$mean + $step / 2 >= $target} {
            break
        }
        if {$chain >= 40} {
            error "clock: the $name stays [expr {$target - $mean}] ps ahead after $chain delay buffers"
        }
        delay_tap $tap_net clk_${name}_delay_$chain $x $y
        estimate_parasitics -placement
        set step [expr {max([mean_tap_arrival $tap_net slow] - $mean, 1.0)}]
        incr chain
    }
}

# the east fabric tap, to the mean of the domain's other registers
proc fabric_mean {nets corner} {
    sta::worst_slack_cmd max
    set total 0.0
    set count 0
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![is_flop [[$iterm getInst] getMaster]]} {
                continue
            }
            set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
            set total [expr {$total + [dict get $times hclk $corner]}]
            incr count
        }
    }
    return [sta::time_sta_ui [expr {$total / $count}]]
}

set chain 0
set step 15.0
while 1 {
    estimate_parasitics -placement
    set east_nets [clock_tree_nets $fabric_tap]
    set west_nets {}
    foreach net [clock_tree_nets $hclk_net] {
        if {$net ni $east_nets} {
            lappend west_nets $net
        }
    }
    set east [fabric_mean $east_nets slow]
    set west [fabric_mean $west_nets slow]
    puts [format "clock: fabric east mean %.1f ps, the rest %.1f ps, %d delay buffers" $east $west $chain]
    if {$east + $step / 2 >= $west} {
        break
    }
    if {$chain >= 40} {
        error "clock: the east fabric tap stays [expr {$west - $east}] ps ahead after $chain delay buffers"
    }
    delay_tap $fabric_tap hclk_east_delay_$chain $fabric_x $fabric_y
    estimate_parasitics -placement
    set step [expr {max([fabric_mean [clock_tree_nets $fabric_tap] slow] - $east, 1.0)}]
    incr chain
}

# the delay chains stand on their taps' spots until here
detailed_placement
scan_restitch $max_chain_length [report_file scan_chains_clock.txt]

report_clock_latency -digits 1 > [report_file clock_latency.txt]

# Port budgets against the built tree. The parasitics come first, because the SDC picks the ports'
# reference register when it is read.
estimate_parasitics -placement
read_constraints $constraints_dir/func.sdc

# repair
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
# Hold on the pins' paths first, so that repair_timing finds them met, to the clock stage's margin.
# A round's buffers stand stacked at their pins until legalized, and then each gives 17 to 21 ps at the
# fast corner instead of 11: measured stacked, the fill data pins took seven buffers where three met
# the margin, and their setup missed by 73 ps. Each round is legalized before it is measured.
proc legalized_placement_estimate {} {
    detailed_placement -max_displacement {150 100}
    estimate_parasitics -placement
}
repair_hold_with_delay_cells {
    repair_input_hold $clock_hold_margin $hold_buffer [expr {45 * $hold_scale}] legalized_placement_estimate
    unset_case_analysis [get_ports scan_en]
    repair_timing -hold -hold_margin $clock_hold_margin
    repair_input_hold $clock_hold_margin $hold_buffer [expr {40 * $hold_scale}] legalized_placement_estimate 10 [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_en]
}
detailed_placement -max_displacement {150 100}
check_placement -verbose
check_constraints

estimate_parasitics -placement
report_stage clock func
save_stage clock
