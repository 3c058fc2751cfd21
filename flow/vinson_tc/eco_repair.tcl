source flow/vinson_tc/setup.tcl
source flow/lib/platform.tcl
source flow/lib/checks.tcl
source flow/lib/floorplan.tcl
source flow/lib/report.tcl
source flow/lib/hold.tcl
source flow/lib/eco.tcl
# the rising clock arrival at a register's clock pin, in ps, the latest over the loaded corners
proc clock_pin_arrival {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
        error "clock_pin_arrival: no clock reaches [get_full_name $pin]"
    }
    return [sta::time_sta_ui [$path arrival]]
}

# whether a net reaches a port through buffers and inverters alone, towards its driver (up) or its loads
proc reaches_port {net up {depth 8}} {
    if {$net eq "NULL" || $depth == 0} {
        return 0
    }
    if {[$net getBTermCount] > 0} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] != $up} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
            continue
        }
        foreach other [[$iterm getInst] getITerms] {
            if {[$other isOutputSignal] != $up && [$other getSigType] eq "SIGNAL"
                && [reaches_port [$other getNet] $up [expr {$depth - 1}]]} {
                return 1
            }
        }
    }
    return 0
}

# The clock pins of the registers at the block's ports: a register whose data comes from an input port,
# or whose output goes to an output port, through buffers alone.
proc port_register_clock_pins {clock} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
            continue
        }
        set data [$inst findITerm D]
        set output [$inst findITerm QN]
        if {$output eq "NULL"} {
            set output [$inst findITerm Q]
        }
        if {($data ne "NULL" && [reaches_port [$data getNet] 1]) || ($output ne "NULL" && [reaches_port [$output getNet] 0])} {
            set pin [sta::find_pin "[$inst getName]/CLK"]
            if {$pin ne "NULL" && [llength [get_property $pin clocks]]
                && [get_name [lindex [get_property $pin clocks] 0]] eq $clock} {
                lappend pins $pin
            }
        }
    }
    return $pins
}

# A port register clocked more than limit ps after the mean of every register of the clock moves its
# clock pin to the nearest leaf within reach (um) whose registers' mean lies within window ps of that
# mean. Returns the nets whose pins changed.
proc rehang_late_port_registers {clock limit {window 15} {reach 60}} {
    set block [ord::get_db_block]
    set pins [port_register_clock_pins $clock]
    set arrivals [dict create]
    foreach pin $pins {
        dict set arrivals [get_full_name $pin] [clock_pin_arrival $pin]
    }
    # the mean of every register of the clock, which came within 0.2 ps of sign-off's port register mean
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set total [expr {$total + [clock_pin_arrival $pin]}]
        incr count
    }
    set mean [expr {$total / $count}]
    puts [format "rehang_late_port_registers: %d port registers of %s, %d registers at a mean of %.1f ps" \
        [dict size $arrivals] $clock $count $mean]

    # leaves with their registers' mean arrival
    set leaves {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set sinks {}
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
                set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                if {$pin ne "NULL"} {
                    lappend sinks $pin
                }
            }
        }
        if {$driver eq "" || ![llength $sinks] || ![string match BUF* [[$driver getMaster] getName]]} {
            continue
        }
        set total 0.0
        foreach sink $sinks {
            set total [expr {$total + [clock_pin_arrival $sink]}]
        }
        set leaf_mean [expr {$total / [llength $sinks]}]
        if {abs($leaf_mean - $mean) <= $window} {
            lassign [$driver getLocation] x y
            lappend leaves [list $net $x $y $leaf_mean]
        }
    }

    set changed {}
    dict for {name arrival} $arrivals {
        if {$arrival <= $mean + $limit} {
            continue
        }
        set iterm [sta::sta_to_db_pin [get_pins $name]]
        lassign [[$iterm getInst] getLocation] x y
        set best ""
        set best_distance [expr {$reach * [dbu]}]
        foreach leaf $leaves {
            lassign $leaf net leaf_x leaf_y leaf_mean
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            puts [format "rehang_late_port_registers: %s at %.1f ps, no leaf within %d um" $name $arrival $reach]
            continue
        }
        set old [$iterm getNet]
        lassign $best net - - leaf_mean
        $iterm disconnect
        $iterm connect $net
        lappend changed $old $net
        puts [format "rehang_late_port_registers: %s from %s at %.1f ps to %s (mean %.1f ps), %.1f um away" \
            $name [$old getName] $arrival [$net getName] $leaf_mean [expr {$best_distance / double([dbu])}]]
    }
    return $changed
}

read_platform [list $slice_view] {slow fast}
read_db $build_dir/route.odb
set ::clock_tree_built 1
# The parasitics come before the constraints, because the ports' reference register is chosen when
# they are read. Read before them, it was picked on unloaded clock wires and stood 16 ps late at FF,
# so the ECO repaired hold to +4.5 ps where sign-off found -10.5 ps on 73 port paths.
set_platform_rc
read_route_parasitics $build_dir/route.spef
read_constraints $constraints_dir/func.sdc
set_wire_rc -clock -layer $clock_wire_layer
set_routing $min_routing_layer $max_routing_layer
# clock nets above the leaves on the trunk's layers, as in global route
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock [join $trunk_layers -]
set_dont_use $dont_use
report_stage route func

# Slew is repaired to 290 ps, 9 % inside the kit's 320 ps. The ECO's own wires add coupling to the nets
# beside them: a 125 um spine net went from 26.9 to 29.9 fF and read 321 ps at sign-off, where the repair
# to 304 ps had passed it.
set_max_transition 290 [current_design]

# Port registers late on the clock. The spine's late tap gathers leaves from far apart, and its farthest
# leaf put the register of fill_valid[3] 53.8 ps after the port registers' mean at SS, against the
# 44.4 ps that sign-off allows. A port register more than 40 ps after the mean of all registers (463.1 ps
# on the routed top, against 434.2 ps for the port registers at sign-off) takes the nearest leaf near that
# mean, and the two nets lose their wires for the ECO's router.
global_route -start_incremental
foreach net [rehang_late_port_registers clk 40] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

set fillers [fill_masters $fill_cells]
# Slew and hold on the extracted wires. Hold is repaired to 8 ps: repaired to 5 ps, an input path of the
# port column read 0.3 ps once the repaired nets were extracted again and -0.8 ps at sign-off (FF), since
# the wires of the buffers and the reference register's clock move after the repair.
repair_routed 8 $fillers
check_placement -verbose
save_stage eco_unrouted
