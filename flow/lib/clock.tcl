# The tree builder would give the macros a tree of their own, clocked well ahead of the registers. Their
# clock pins are taken off the clock before the tree is built and hung on the register tree afterwards.
proc detach_macro_clocks {} {
    set detached {}
    foreach inst [block_instances] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] ne "clk"} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            lappend detached [list $iterm $net]
            $iterm disconnect
        }
    }
    puts "detach_macro_clocks: [llength $detached] macro clock pins"
    return $detached
}

# nets that the tree grew from a root net, through its own buffers and inverters
proc clock_tree_nets {root} {
    set nets [list $root]
    set found {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        lappend found $net
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {![string match BUF* [$master getName]] && ![string match INV* [$master getName]] \
                && ![string match CKINV* [$master getName]]} {
                continue
            }
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $found
}

# odb marks only some flop masters sequential, so flops are known by name
proc is_flop {master} {
    return [regexp {^(DFF|SDF|ASYNC_DFF)} [$master getName]]
}

proc drives_registers {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_flop [[$iterm getInst] getMaster]]} {
            return 1
        }
    }
    return 0
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "net_driver: [$net getName] has no driver"
}

proc iterm_location {iterm} {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}

# Each macro clock pin gets a buffer of its own, placed at the pin and driven from the register tree a
# number of levels above the nearest leaf buffer (two unless the master is named in levels). The macro's
# clock pin is a load of 25 fF, about three times a leaf's, so its buffer is a stronger one. Driven from
# the leaf's own input, the macros were clocked about 70 ps after the registers, which the tag read paths,
# the slice's longest, lost in full.
proc attach_macro_clocks {detached master {levels {}}} {
    set block [ord::get_db_block]
    set count 0
    foreach entry $detached {
        lassign $entry iterm root
        lassign [iterm_location $iterm] x y
        set best ""
        set best_distance 0
        foreach net [clock_tree_nets $root] {
            if {![drives_registers $net]} {
                continue
            }
            lassign [[net_driver $net] getLocation] lx ly
            set distance [expr {abs($lx - $x) + abs($ly - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "attach_macro_clocks: no leaf net below [$root getName]"
        }

        set macro_master [[[$iterm getInst] getMaster] getName]
        set wanted [expr {[dict exists $levels $macro_master] ? [dict get $levels $macro_master] : 2}]
        set leaf [net_driver $best]
        set source [[$leaf findITerm A] getNet]
        set climbed 1
        while {$climbed < $wanted && $source ne $root} {
            set parent [net_driver $source]
            if {![string match BUF* [[$parent getMaster] getName]]} {
                break
            }
            set source [[$parent findITerm A] getNet]
            incr climbed
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_macro_$count]
        set net [odb::dbNet_create $block clknet_macro_$count]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $source
        [$buffer findITerm Y] connect $net
        $iterm connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr count
        puts [format "attach_macro_clocks: %s/%s from %s, %d levels above %s, %.1f um away" \
            [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$source getName] $climbed \
            [$leaf getName] [expr {$best_distance / double([dbu])}]]
    }
}

# a clock buffer placed at x y (um), driven by the input net; returns its new output net
proc place_clock_buffer {name master x y input} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {round($x * [dbu])}] [expr {round($y * [dbu])}]
    $buffer setPlacementStatus PLACED
    return $output
}

# the rising-edge clock latency at a pin at one corner, in ps
proc pin_latency {pin corner} {
    sta::worst_slack_cmd max
    set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
    if {![dict exists $times clk $corner]} {
        error "pin_latency: no clock reaches $pin at $corner ($times)"
    }
    return [sta::time_sta_ui [dict get $times clk $corner]]
}

# the mean rising-edge latency at one corner, in ps, of the registers on the tree below a net
proc mean_tap_arrival {root corner} {
    sta::worst_slack_cmd max
    set total 0.0
    set count 0
    foreach net [clock_tree_nets $root] {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![is_flop [[$iterm getInst] getMaster]]} {
                continue
            }
            set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
            if {![dict exists $times clk $corner]} {
                error "mean_tap_arrival: no clock reaches [$iterm getName] at $corner"
            }
            set total [expr {$total + [dict get $times clk $corner]}]
            incr count
        }
    }
    if {$count == 0} {
        error "mean_tap_arrival: no register below [$root getName]"
    }
    return [sta::time_sta_ui [expr {$total / $count}]]
}
