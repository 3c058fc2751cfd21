# fill in every threshold flavour, because the filler beside a cell must match its implant
proc fill_masters {cells} {
    set masters {}
    foreach cell $cells {
        foreach tag {L R SL} {
            lappend masters [regsub {_R$} $cell _$tag]
        }
    }
    return $masters
}

proc read_route_parasitics {spef} {
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

# Setup repair by threshold swaps, which move no pin or wire, since the kit's flavours of a cell share one
# outline and pin shapes. repair_timing's own swap stops with a segmentation fault on a routed database,
# so the cells of the failing paths are swapped to SLVT directly, a round at a time, the registers and
# clock cells aside. A cell with less than hold_guard of hold slack through it keeps its flavour, since
# the ECO's hold repair came before the swaps. The fill is placed again afterwards, since the filler
# beside a swapped cell must match its new implant.
proc swap_for_setup {margin fillers {hold_guard 10} {rounds 8} {paths 500}} {
    for {set round 0} {$round < $rounds} {incr round} {
        # the cells first, since a swap frees the path ends that timing holds
        set cells [dict create]
        foreach path_end [find_timing_paths -path_delay max -group_path_count $paths -endpoint_path_count 1 \
            -slack_max $margin] {
            foreach pin [[$path_end path] pins] {
                set inst [$pin instance]
                if {$inst ne "NULL"} {
                    dict set cells [get_full_name $inst] $inst
                }
            }
        }
        # hold is read for every cell before any swap, since a timing query between swaps left the
        # worst slack at -895 ps with no path under -100 ps
        set swaps {}
        set kept 0
        dict for {name inst} $cells {
            set cell [get_property $inst ref_name]
            if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $cell -> base flavour] || [regexp {^(DFF|SDF|ICG|ASYNC)} $base]} {
                continue
            }
            set hold [expr {1e30}]
            foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
                set hold [expr {min($hold, [get_property $pin slack_min])}]
            }
            if {$hold < $hold_guard} {
                incr kept
                continue
            }
            lappend swaps $inst ${base}_ASAP7_75t_SL
        }
        foreach {inst master} $swaps {
            replace_cell $inst $master
        }
        set swapped [expr {[llength $swaps] / 2}]
        puts [format "eco round %d: %d cells to SLVT, %d kept for hold, worst setup slack %.1f ps, worst hold slack %.1f ps" \
            $round $swapped $kept [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
        if {$swapped == 0} {
            break
        }
    }
    remove_fillers
    filler_placement $fillers
    global_connect
}

# Pins over the slew limit at any corner, from the extracted wires. repair_design is no use on a routed
# level: it judged the nets by wire load models, found 3 of the 39 pins that sign-off reported, and left
# every net without its extracted parasitics for the repairs after it.
proc slew_violators {} {
    set report [file join $::build_dir reports eco_slew.txt]
    report_check_types -max_slew -violators -digits 3 > $report
    set channel [open $report]
    set pins {}
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    close $channel
    return [lsort -unique $pins]
}

# The far loads of a net over the slew limit move to a buffer of their own, and a driver pin over the
# limit is sized up. The buffer stands halfway from the driver to the loads' centroid: at the centroid,
# a single far load left the whole 128 um wire in front of the new buffer, whose input then missed the
# limit instead. A net loses its extracted wires once its pins change, so one round is all that can be
# judged here; the next extraction judges the result.
proc repair_routed_slew {{rounds 1}} {
    set block [ord::get_db_block]
    set count 0
    for {set round 0} {$round < $rounds} {incr round} {
        set pins [slew_violators]
        puts "repair_routed_slew: round $round, [llength $pins] pins over the slew limit"
        if {![llength $pins]} {
            return
        }
        # a net whose driver is resized keeps its loads, since the stronger driver serves them all
        set resized {}
        set loads {}
        foreach name $pins {
            set pin [sta::find_pin $name]
            if {$pin eq "NULL"} {
                puts "repair_routed_slew: $name is a port, left to its port buffer"
                continue
            }
            set inst [sta::sta_to_db_inst [$pin instance]]
            set iterm [$inst findITerm [get_property $pin lib_pin_name]]
            if {[$iterm isOutputSignal]} {
                set master [[$inst getMaster] getName]
                if {[regexp {^BUFx(\d+)f?_(.*)$} $master -> size flavour] && $size < 12} {
                    replace_cell [$pin instance] BUFx12f_$flavour
                    lappend resized [[$iterm getNet] getName]
                } elseif {[regexp {^INVx(\d+)_(.*)$} $master -> size flavour] && $size < 8} {
                    replace_cell [$pin instance] INVx8_$flavour
                    lappend resized [[$iterm getNet] getName]
                }
                continue
            }
            if {[[$iterm getNet] getSigType] ne "CLOCK"} {
                dict lappend loads [[$iterm getNet] getName] $iterm
            }
        }
        foreach net_name $resized {
            dict unset loads $net_name
        }
        dict for {net_name iterms} $loads {
            set net [$block findNet $net_name]
            set sum_x 0
            set sum_y 0
            foreach iterm $iterms {
                lassign [$iterm getAvgXY] ok x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
            set x [expr {$sum_x / [llength $iterms]}]
            set y [expr {$sum_y / [llength $iterms]}]
            # a net from a port keeps the centroid
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    lassign [$iterm getAvgXY] ok driver_x driver_y
                    set x [expr {($x + $driver_x) / 2}]
                    set y [expr {($y + $driver_y) / 2}]
                }
            }
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R] slew_buffer_$count]
            set output [odb::dbNet_create $block slew_net_$count]
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $output
            foreach iterm $iterms {
                $iterm disconnect
                $iterm connect $output
            }
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            incr count
        }
        global_connect
    }
}

# a change of threshold flavour keeps outline and pins, so it is no change here
# A driver over the slew limit, or the driver of a load over it, takes its SLVT flavour, which drives
# harder in the same outline. This runs before global route's incremental mode, which would take the
# wires off every net of a swapped cell.
proc swap_slew_drivers {} {
    set count 0
    set drivers {}
    foreach name [slew_violators] {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            continue
        }
        if {[get_property $pin direction] ne "output"} {
            set pin [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
            if {$pin eq ""} {
                continue
            }
        }
        dict set drivers [get_full_name $pin] $pin
    }
    foreach pin [dict values $drivers] {
        set cell [get_property [$pin instance] ref_name]
        if {[regexp {^(.*)_ASAP7_75t_(R|L)$} $cell -> base flavour] && ![regexp {^(DFF|SDF|ICG)} $base]} {
            replace_cell [$pin instance] ${base}_ASAP7_75t_SL
            incr count
        }
    }
    puts "swap_slew_drivers: $count drivers to SLVT"
}

proc placement_signature {inst} {
    set master [regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {}]
    return [list $master {*}[$inst getLocation] [$inst getOrient]]
}

# Slew, capacitance and hold repair on the routed level, read with its extracted parasitics. Buffers go in
# where repair puts them, and only they and the resized cells are legalized, with every other cell locked.
# The nets whose pins were added, moved or resized lose their wires and get global routes; every other
# wire stays as it is. The caller saves the level with those nets unrouted, and eco_route.tcl routes them in
# sessions of its own, because the router keeps its state after DRT-1231: a second attempt in the top's
# session started from the first's partial routes and stayed at 379 violations for 60 iterations.
proc repair_routed {hold_margin fillers {repair_slew 1}} {
    set block [ord::get_db_block]
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [placement_signature $inst]
    }

    remove_fillers
    if {$repair_slew} {
        swap_slew_drivers
    }
    global_route -start_incremental
    if {$repair_slew} {
        repair_routed_slew
    } else {
        puts "repair_routed: slew left as routed, [llength [slew_violators]] pins over the limit"
    }
    unset_case_analysis [get_ports scan_en]
    puts [format "repair_routed: worst hold slack %.1f ps before repair" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    repair_hold_with_delay_cells {
        repair_timing -hold -hold_margin $hold_margin
    }
    puts [format "repair_routed: worst hold slack %.1f ps after repair" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    set_case_analysis 0 [get_ports scan_en]

    # New and resized cells keep a site free on each side: abutting a routed neighbour, the slice's first
    # ECO took the access points of two scan enable pins beside them (DRT-1231). Every other placed cell
    # is locked whatever its state, since the top's first ECO moved 452 cells it had not changed and
    # routed their 900 nets again.
    set locked {}
    set moved {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [placement_signature $inst]} {
            set status [$inst getPlacementStatus]
            if {$status ni {LOCKED FIRM COVER NONE UNPLACED}} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst $status
            }
        } else {
            lappend moved $name
        }
    }
    if {[llength $moved]} {
        set_placement_padding -instances [get_cells $moved] -left 1 -right 1
    }
    detailed_placement
    if {[llength $moved]} {
        set_placement_padding -instances [get_cells $moved] -left 0 -right 0
    }
    foreach {inst status} $locked {
        $inst setPlacementStatus $status
    }

    set nets {}
    set changed 0
    set shifted {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [placement_signature $inst]} {
            continue
        }
        incr changed
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
            lappend shifted "$name ([$inst getPlacementStatus])"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] $net
            }
        }
    }
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts [format "repair_routed: %d cells added or changed, %d nets routed again" $changed [dict size $nets]]
    if {[llength $shifted]} {
        puts "repair_routed: [llength $shifted] cells moved by legalization alone, first [lrange $shifted 0 4]"
    }
    global_route -end_incremental
    filler_placement $fillers
    global_connect
    set unrouted 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK} && [$net getITermCount] + [$net getBTermCount] > 1
            && [$net getWire] eq "NULL"} {
            incr unrouted
        }
    }
    puts "repair_routed: $unrouted nets without wires"
}
