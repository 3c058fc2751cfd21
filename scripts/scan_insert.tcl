# ASAP7's SDFH has only QN, so every chain inverts at each flop. Both steps need the functional SDC loaded.

proc scan_port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    return [$bterm getNet]
}

proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# registers by clock, from the timer
proc scan_domains {} {
    set domains {}
    foreach clock [all_clocks] {
        set name [get_name $clock]
        foreach reg [all_registers -clock $name -edge_triggered] {
            dict set domains [[sta::sta_to_db_inst $reg] getName] $name
        }
    }
    return $domains
}

# the register cone behind a pin, through combinational cells, a few levels deep
proc scan_cone {iterm depth} {
    set found {}
    set net [$iterm getNet]
    if {$net eq "NULL" || $depth == 0} {
        return $found
    }
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
        return $found
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
        return [list [$inst getName]]
    }
    foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
            lappend found {*}[scan_cone $input [expr {$depth - 1}]]
        }
    }
    return $found
}

# the registers that an output pin reaches through combinational cells, a few levels deep
proc scan_fanout {iterm depth} {
    set found {}
    set net [$iterm getNet]
    if {$net eq "NULL" || $depth == 0} {
        return $found
    }
    foreach load [$net getITerms] {
        if {[$load isOutputSignal]} {
            continue
        }
        set inst [$load getInst]
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
            lappend found [$inst getName]
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
                lappend found {*}[scan_fanout $output [expr {$depth - 1}]]
            }
        }
    }
    return [lsort -unique $found]
}

# A first synchronizer stage samples a register of another clock, does not hold its own value, and feeds
# one register of its own clock alone. It stays out of the chains, so that its output feeds the second
# stage and nothing else.
proc scan_first_stages {domains} {
    set stages {}
    dict for {name clock} $domains {
        set inst [[ord::get_db_block] findInst $name]
        set d [$inst findITerm D]
        set q [$inst findITerm QN]
        if {$d eq "NULL" || $q eq "NULL"} {
            continue
        }
        set cone [scan_cone $d 4]
        if {$name in $cone} {
            continue
        }
        set foreign 0
        foreach source $cone {
            if {[dict exists $domains $source] && [dict get $domains $source] ne $clock} {
                set foreign 1
            }
        }
        set next [scan_fanout $q 3]
        set second [lindex $next 0]
        if {$foreign && [llength $next] == 1 && [dict exists $domains $second] && [dict get $domains $second] eq $clock} {
            lappend stages $name
        }
    }
    return $stages
}

# before global placement
proc scan_swap {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set scan_en [scan_port_net scan_en]
    set domains [scan_domains]
    set first_stages [scan_first_stages $domains]
    set swapped 0
    set kept {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size flavour]} {
            continue
        }
        set name [$inst getName]
        if {$name in $first_stages} {
            lappend kept $name
            continue
        }
        set scan [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavour] ${name}_scan_swap]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                [$scan findITerm [[$iterm getMTerm] getName]] connect $net
            }
        }
        [$scan findITerm SE] connect $scan_en
        set group [$inst getGroup]
        if {$group ne "NULL"} {
            $group addInst $scan
        }
        if {[$inst isPlaced]} {
            $scan setOrient [$inst getOrient]
            $scan setLocation {*}[$inst getLocation]
            $scan setPlacementStatus PLACED
        }
        odb::dbInst_destroy $inst
        $scan rename $name
        incr swapped
    }

    # clock gates take scan_en on their test enable
    set gates 0
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set se [$inst findITerm SE]
            if {[$se getNet] ne $scan_en} {
                $se disconnect
                $se connect $scan_en
                incr gates
            }
        }
    }
    puts "scan_swap: $swapped flops swapped, [llength $kept] first synchronizer stages kept out: $kept"
    puts "scan_swap: $gates clock gates moved onto scan_en"
    return $swapped
}

# scan ports that the netlist leaves free: inputs that drive nothing and outputs held at a constant
proc scan_free_ports {} {
    set block [ord::get_db_block]
    set free {}
    foreach bterm [$block getBTerms] {
        if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
            continue
        }
        set out [$block findBTerm "scan_out\[$index\]"]
        if {[llength [[$bterm getNet] getITerms]] == 0 && [scan_constant [$out getNet]]} {
            lappend free $index
        }
    }
    return [lsort -integer $free]
}

# a tie cell, possibly behind buffers
proc scan_constant {net} {
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
        return 1
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
        return 1
    }
    if {[string match BUF* $master] || [string match INV* $master]} {
        return [scan_constant [[$inst findITerm A] getNet]]
    }
    return 0
}

# remove a driver chain left without loads
proc scan_drop_dangling {net} {
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
        return
    }
    set driver [scan_driver $net]
    odb::dbNet_destroy $net
    if {$driver eq "NULL"} {
        return
    }
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
        scan_drop_dangling $input
    }
}

proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

proc scan_net_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set block [ord::get_db_block]
        set net [odb::dbNet_create $block [$block makeNewNetName]]
        $iterm connect $net
    }
    return $net
}

proc scan_pin_location {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the die edge nearest to the scan ports
proc scan_port_edge {ports} {
    set die [[ord::get_db_block] getDieArea]
    set x 0.0
    set y 0.0
    foreach index $ports {
        lassign [scan_pin_location "scan_in\[$index\]"] px py
        set x [expr {$x + double($px) / [llength $ports]}]
        set y [expr {$y + double($py) / [llength $ports]}]
    }
    set distances [list [list south [expr {$y - [$die yMin]}]] [list north [expr {[$die yMax] - $y}]] \
        [list west [expr {$x - [$die xMin]}]] [list east [expr {[$die xMax] - $x}]]]
    return [lindex [lsort -real -index 1 $distances] 0 0]
}

# Each chain takes a strip of flops that runs away from the scan port edge, goes out along one half of the
# strip and comes back along the other, so that both of its ends lie near the scan ports.
proc scan_order {flops count edge} {
    set across [expr {$edge in {south north} ? 0 : 1}]
    set along [expr {1 - $across}]
    set outward [expr {$edge in {south west} ? "-increasing" : "-decreasing"}]
    set back [expr {$outward eq "-increasing" ? "-decreasing" : "-increasing"}]
    set placed {}
    foreach inst $flops {
        lappend placed [list {*}[$inst getLocation] $inst]
    }
    set placed [lsort -integer -index $across $placed]
    set total [llength $placed]
    set chains {}
    for {set k 0} {$k < $count} {incr k} {
        set strip [lrange $placed [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
        set half [expr {[llength $strip] / 2}]
        set out [lsort -integer $outward -index $along [lrange $strip 0 [expr {$half - 1}]]]
        set in [lsort -integer $back -index $along [lrange $strip $half end]]
        set chain {}
        foreach entry [concat $out $in] {
            lappend chain [lindex $entry 2]
        }
        lappend chains $chain
    }
    return $chains
}

# the free port nearest to a chain's first flop
proc scan_nearest_port {chain ports} {
    lassign [[lindex $chain 0] getLocation] x y
    set ranked {}
    foreach index $ports {
        lassign [scan_pin_location "scan_in\[$index\]"] px py
        lappend ranked [list [expr {abs($px - $x) + abs($py - $y)}] $index]
    }
    return [lindex [lsort -integer -index 0 $ranked] 0 1]
}

proc scan_connect {chain index} {
    set block [ord::get_db_block]
    set previous [scan_port_net "scan_in\[$index\]"]
    foreach inst $chain {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [scan_net_of [$inst findITerm QN]]
    }

    # the port leaves its tie cell for the last flop
    set out [$block findBTerm "scan_out\[$index\]"]
    set tie [$out getNet]
    $out disconnect
    $out connect $previous
    scan_drop_dangling $tie
}

# After global placement. Chains never mix clocks. Each clock gets a share of the free ports in proportion
# to its flops, with the smaller domains first.
proc scan_stitch {max_length report} {
    set domains [scan_domains]
    set by_clock {}
    foreach inst [scan_flops] {
        set name [$inst getName]
        if {![dict exists $domains $name]} {
            error "scan: $name has no clock"
        }
        dict lappend by_clock [dict get $domains $name] $inst
    }
    set ports [scan_free_ports]
    set total [llength [scan_flops]]
    if {$total == 0 || [llength $ports] == 0} {
        error "scan: $total scan flops and [llength $ports] free scan ports"
    }

    set sizes {}
    dict for {clock flops} $by_clock {
        lappend sizes [list [llength $flops] $clock]
    }
    set clocks {}
    foreach entry [lsort -integer -index 0 $sizes] {
        lappend clocks [lindex $entry 1]
    }
    set shares {}
    set left [llength $ports]
    foreach clock $clocks {
        set flops [llength [dict get $by_clock $clock]]
        set share [expr {max(1, int(round(double($flops) * [llength $ports] / $total)))}]
        if {$clock eq [lindex $clocks end]} {
            set share $left
        }
        set left [expr {$left - $share}]
        dict set shares $clock $share
    }

    set edge [scan_port_edge $ports]
    set channel [open $report w]
    puts $channel [format "%-6s %-6s %6s  %s" chain clock flops "first ... last"]
    foreach clock $clocks {
        set share [dict get $shares $clock]
        set chains [scan_order [dict get $by_clock $clock] $share $edge]
        foreach chain $chains {
            set index [scan_nearest_port $chain $ports]
            set ports [lsearch -all -inline -not -exact $ports $index]
            if {[llength $chain] > $max_length} {
                close $channel
                error "scan: chain $index of $clock holds [llength $chain] flops, over $max_length"
            }
            scan_connect $chain $index
            puts $channel [format "%-6d %-6s %6d  %s ... %s" $index $clock [llength $chain] \
                [[lindex $chain 0] getName] [[lindex $chain end] getName]]
        }
        puts "scan_stitch: $clock [llength [dict get $by_clock $clock]] flops in $share chains"
    }
    close $channel
}

# the flop whose scan input a net feeds, or NULL
proc scan_next_flop {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# The next flop of a chain from a net, through up to depth buffers that repair put on a long hop,
# as {flop buffers}, or {NULL {}}
proc scan_hop {net depth} {
    set flop [scan_next_flop $net]
    if {$flop ne "NULL" || $depth == 0} {
        return [list $flop {}]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            continue
        }
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output eq "NULL"} {
            continue
        }
        lassign [scan_hop $output [expr {$depth - 1}]] flop buffers
        if {$flop ne "NULL"} {
            return [list $flop [concat [list [$iterm getInst]] $buffers]]
        }
    }
    return [list NULL {}]
}

# The load on a net that leads to an output port: the port itself, or the first of up to depth buffers
# in front of it, or ""
proc scan_port_load {net out depth} {
    if {$out in [$net getBTerms]} {
        return $out
    }
    if {$depth == 0} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            continue
        }
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL" && [scan_port_load $output $out [expr {$depth - 1}]] ne ""} {
            return $iterm
        }
    }
    return ""
}

# The chains as stitched: for each scan port, its clock, the net that feeds the first flop and the
# terminal that takes the last flop's output (the port's buffer or the port itself).
proc scan_chains_found {domains} {
    set block [ord::get_db_block]
    set chains {}
    foreach bterm [$block getBTerms] {
        if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
            continue
        }
        set head [$bterm getNet]
        set first [scan_next_flop $head]
        set hardened 0
        while {$first eq "NULL"} {
            set buffer ""
            foreach iterm [$head getITerms] {
                set master [[$iterm getInst] getMaster]
                if {[$iterm isInputSignal] && [$master isBlock]} {
                    set hardened 1
                } elseif {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
                    set buffer [$iterm getInst]
                }
            }
            if {$hardened || $buffer eq ""} {
                break
            }
            set head [[$buffer findITerm Y] getNet]
            set first [scan_next_flop $head]
        }
        # a port that feeds a hardened block's chain is that block's
        if {$hardened} {
            continue
        }
        if {$first eq "NULL"} {
            error "scan: scan_in\[$index\] feeds no chain"
        }

        set out [$block findBTerm "scan_out\[$index\]"]
        set flop $first
        set count 1
        set hop_buffers {}
        while 1 {
            set net [[$flop findITerm QN] getNet]
            lassign [scan_hop $net 16] next buffers
            if {$next eq "NULL"} {
                break
            }
            lappend hop_buffers {*}$buffers
            set flop $next
            incr count
        }
        set tail [scan_port_load $net $out 16]
        if {$tail eq ""} {
            error "scan: chain $index ends at [$flop getName] without reaching scan_out\[$index\]"
        }
        dict set chains $index [dict create clock [dict get $domains [$first getName]] head $head tail $tail \
            length $count buffers $hop_buffers]
    }
    return $chains
}

# After the clock tree. Each clock's chains are stitched again leaf by leaf, so that most hops join two
# flops on one clock net: a hop between leaves met hold at the fast corner only behind a buffer or two,
# and 2,800 of a slice's 4,326 hold buffers stood on scan inputs. The leaves are taken in strips away
# from the scan ports and back as before, and each leaf's flops in nearest-neighbour order.
proc scan_restitch {max_length report} {
    set block [ord::get_db_block]
    set domains [scan_domains]
    set chains [scan_chains_found $domains]

    set leaves {}
    foreach inst [scan_flops] {
        set clock [dict get $domains [$inst getName]]
        dict lappend leaves $clock [[$inst findITerm CLK] getNet] $inst
    }

    set channel [open $report w]
    puts $channel [format "%-6s %-6s %6s %6s  %s" chain clock flops leaves "first ... last"]
    set total_hops 0
    set leaf_hops 0
    foreach clock [lsort -unique [lmap {index chain} $chains {dict get $chain clock}]] {
        set ports {}
        dict for {index chain} $chains {
            if {[dict get $chain clock] eq $clock} {
                lappend ports $index
            }
        }
        # each leaf as one unit at its flops' centroid
        set groups {}
        foreach {net inst} [dict get $leaves $clock] {
            dict lappend groups [$net getName] $inst
        }
        set units {}
        dict for {name flops} $groups {
            set sum_x 0
            set sum_y 0
            foreach inst $flops {
                lassign [$inst getLocation] x y
                incr sum_x $x
                incr sum_y $y
            }
            lappend units [list [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}] $flops]
        }
        set ordered [scan_order_units $units [llength $ports] [scan_port_edge $ports]]

        foreach strip $ordered {
            set chain {}
            set x ""
            set y ""
            foreach flops $strip {
                foreach inst [scan_nearest_order $flops $x $y] {
                    lappend chain $inst
                    lassign [$inst getLocation] x y
                }
            }
            if {[llength $chain] > $max_length} {
                close $channel
                error "scan: chain of $clock holds [llength $chain] flops, over $max_length"
            }
            set index [scan_nearest_port $chain $ports]
            set ports [lsearch -all -inline -not -exact $ports $index]
            set found [dict get $chains $index]

            foreach inst $chain {
                [$inst findITerm SI] disconnect
            }
            [dict get $found tail] disconnect
            set previous [dict get $found head]
            set previous_leaf ""
            foreach inst $chain {
                [$inst findITerm SI] connect $previous
                set leaf [[$inst findITerm CLK] getNet]
                if {$previous_leaf ne ""} {
                    incr total_hops
                    if {$leaf eq $previous_leaf} {
                        incr leaf_hops
                    }
                }
                set previous_leaf $leaf
                set previous [scan_net_of [$inst findITerm QN]]
            }
            [dict get $found tail] connect $previous
            set count [llength [lsort -unique [lmap inst $chain {[[$inst findITerm CLK] getNet] getName}]]]
            puts $channel [format "%-6d %-6s %6d %6d  %s ... %s" $index $clock [llength $chain] $count \
                [[lindex $chain 0] getName] [[lindex $chain end] getName]]
        }
        if {[llength $ports]} {
            close $channel
            error "scan: ports $ports of $clock left without a chain"
        }
    }
    close $channel

    # buffers of the old hops that now drive nothing
    set removed 0
    dict for {index chain} $chains {
        foreach buffer [dict get $chain buffers] {
            set output [[$buffer findITerm Y] getNet]
            if {$output ne "NULL" && [llength [$output getITerms]] == 1 && ![llength [$output getBTerms]]} {
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $output
                incr removed
            }
        }
    }
    puts "scan_restitch: $leaf_hops of $total_hops hops within one clock net, $removed hop buffers removed"
}

# Units {x y flops} in strips away from the port edge, out along one half of each strip and back along
# the other. Strips are cut by flop count, a unit split where a cut falls in it, so that the chains
# come out equal.
proc scan_order_units {units count edge} {
    set across [expr {$edge in {south north} ? 0 : 1}]
    set along [expr {1 - $across}]
    set outward [expr {$edge in {south west} ? "-increasing" : "-decreasing"}]
    set back [expr {$outward eq "-increasing" ? "-decreasing" : "-increasing"}]
    set flops {}
    set unit_index 0
    foreach unit [lsort -integer -index $across $units] {
        foreach inst [lindex $unit 2] {
            lappend flops [list $unit_index $inst]
        }
        incr unit_index
    }
    set total [llength $flops]

    set ordered {}
    for {set k 0} {$k < $count} {incr k} {
        set members [lrange $flops [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
        # the strip's part of each unit, at that part's centroid
        set parts {}
        foreach member $members {
            dict lappend parts [lindex $member 0] [lindex $member 1]
        }
        set strip {}
        dict for {index insts} $parts {
            set sum_x 0
            set sum_y 0
            foreach inst $insts {
                lassign [$inst getLocation] x y
                incr sum_x $x
                incr sum_y $y
            }
            lappend strip [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}] $insts]
        }
        # the half nearer the strip's low side goes out, the rest comes back
        set low {}
        set high {}
        set half 0
        foreach unit [lsort -integer -index $across $strip] {
            if {$half < [llength $members] / 2} {
                lappend low $unit
                incr half [llength [lindex $unit 2]]
            } else {
                lappend high $unit
            }
        }
        set out [lsort -integer $outward -index $along $low]
        set in [lsort -integer $back -index $along $high]
        lappend ordered [lmap unit [concat $out $in] {lindex $unit 2}]
    }
    return $ordered
}

# flops in nearest-neighbour order from a point, or from the first flop when no point is given
proc scan_nearest_order {flops x y} {
    set left $flops
    set order {}
    if {$x eq ""} {
        lassign [[lindex $left 0] getLocation] x y
    }
    while {[llength $left]} {
        set best 0
        set best_distance ""
        set position 0
        foreach inst $left {
            lassign [$inst getLocation] fx fy
            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $position
                set best_distance $distance
            }
            incr position
        }
        set inst [lindex $left $best]
        lappend order $inst
        lassign [$inst getLocation] x y
        set left [lreplace $left $best $best]
    }
    return $order
}
