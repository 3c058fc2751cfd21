# Hold behind the input pins, repaired on the path rather than at the pin's buffer.
#
# An input's minimum delay counts from the clock at a register near the mean arrival, early, and the
# register that takes the pin is clocked late, so every pin path needs some 55 ps of delay at the slow
# corner. repair_timing -hold puts that delay at the first driver on the path, the pin's own buffer,
# whose loads are the plain pin register and the sparse-range compare alike, and so added 60 ps to the
# compare's setup path (a trial top went from +10.4 ps to -48.0 ps so). Here each path that misses hold
# from an input gets its delay in front of the input pin on that path with the most setup slack, a
# buffer a round, as long as that slack has room for the buffer at the slow corner. In front of the
# register's own data pin, the delay also fell on the enable path of the register's mux, which then
# missed setup (valid pins of the slice with four buffers in front of the register). repair_timing
# -hold then sees to the rest. With ports given, only paths from them are repaired: repair_timing
# leaves a few scan enable pins of late-clocked registers (-57 ps on fill_valid[3], a trial top's
# late leaf), which get theirs here.
proc repair_input_hold {margin buffer_cell setup_reserve estimate {rounds 10} {ports {}}} {
    set clocks {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clocks [get_full_name $source]
        }
    }
    set inputs {}
    foreach port [all_inputs] {
        # scan and test ports are left to repair_timing, which buffers a fan-out near its root
        if {[get_full_name $port] ni $clocks && ![string match scan_* [get_full_name $port]] \
            && [get_full_name $port] ni {test_mode rst_n hresetn}} {
            lappend inputs $port
        }
    }
    if {[llength $ports]} {
        set inputs $ports
    }
    set block [ord::get_db_block]
    set total 0
    for {set round 0} {$round < $rounds} {incr round} {
        # the paths first, since a slack query updates timing and frees the path ends
        set paths {}
        foreach path_end [find_timing_paths -from $inputs -path_delay min -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max $margin] {
            lappend paths [[$path_end path] pins]
        }
        set pins {}
        set skipped 0
        foreach path $paths {
            set best ""
            set best_slack $setup_reserve
            foreach pin $path {
                if {[$pin is_top_level_port] || [get_property $pin direction] ne "input"} {
                    continue
                }
                set slack [get_property $pin slack_max]
                if {$slack >= $best_slack} {
                    set best $pin
                    set best_slack $slack
                }
            }
            if {$best eq ""} {
                incr skipped
                continue
            }
            dict set pins [get_full_name $best] $best
        }
        puts [format "repair_input_hold: round %d, %d pins to buffer for paths under %.1f ps from an input, %d paths without setup room" \
            $round [dict size $pins] $margin $skipped]
        if {![dict size $pins]} {
            break
        }
        # Each buffer stands at its pin. At the instance's origin, one in front of the side macro's write
        # data pin stood 18 um below it, and its wire took 111 ps.
        dict for {name pin} $pins {
            set iterm [sta::sta_to_db_pin $pin]
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                lassign [[$iterm getInst] getLocation] x y
            }
            insert_buffer -buffer_cell $buffer_cell -load_pins [list $pin] -location \
                [list [expr {$x / double([dbu])}] [expr {$y / double([dbu])}]] \
                -buffer_name input_hold_$total -net_name input_hold_net_$total
            incr total
        }
        {*}$estimate
    }
    puts "repair_input_hold: $total buffers in front of input pins on pin paths"
}

# Hold repair may use the kit's delay cells, which the stock dont_use pattern *xp* bars along with the
# small logic cells, and which stay barred for logic and slew repair. HB4xp67 gives about 45 ps at the
# fast corner for 1.4 times the area of a BUFx2, which gives 23 ps, so a path needs half the cells.
# A delay cell costs as much setup per ps of hold as a buffer, yet comes only in large steps, so a
# second pass with buffers alone takes the paths that had no setup room for a whole delay cell. The
# script names its cell hold_buffer and scales its setup reserve by hold_scale, the cell's delay at the
# slow corner against a BUFx2's.
proc repair_hold_with_delay_cells {script} {
    unset_dont_use $::hold_cells
    set ::hold_buffer HB4xp67_ASAP7_75t_R
    set ::hold_scale 2.2
    uplevel 1 $script
    set_dont_use $::hold_cells
    set ::hold_buffer BUFx2_ASAP7_75t_R
    set ::hold_scale 1.0
    uplevel 1 $script
}

# Hold repair gives every fix its largest delay cell, about 42 ps at the fast corner, where many paths
# need less. Each delay cell whose path keeps step ps over the margin takes the next smaller cell of the
# kit, which gives 7 to 9 ps less at the fast corner, a step a round. A swapped cell's nets are estimated
# again only at the round's end, and that took up to 6 ps more from a path than the swap had shown, so
# the cells of every path that then misses the margin take their size back.
proc shrink_hold_cells {margin estimate {step 12} {rounds 3}} {
    set smaller {HB4 HB3 HB3 HB2 HB2 HB1}
    set total 0
    for {set round 0} {$round < $rounds} {incr round} {
        set swapped {}
        foreach inst [get_cells -filter "ref_name =~ HB*xp67_ASAP7_75t_*"] {
            set master [get_property $inst ref_name]
            if {![regexp {^(HB\d)xp67_ASAP7_75t_(\w+)$} $master -> size flavour] || ![dict exists $smaller $size]} {
                continue
            }
            set output [get_pins -of_objects $inst -filter "direction == output"]
            if {[get_property $output slack_min] < $margin + $step} {
                continue
            }
            replace_cell $inst [dict get $smaller $size]xp67_ASAP7_75t_$flavour
            lappend swapped $inst $master
        }
        {*}$estimate
        set restored 0
        foreach {inst master} $swapped {
            if {[get_property [get_pins -of_objects $inst -filter "direction == output"] slack_min] < $margin} {
                replace_cell $inst $master
                incr restored
            }
        }
        if {$restored} {
            {*}$estimate
        }
        set count [expr {[llength $swapped] / 2 - $restored}]
        puts [format "shrink_hold_cells: round %d, %d delay cells one size smaller, %d of them restored, worst hold slack %.1f ps" \
            $round [expr {[llength $swapped] / 2}] $restored [sta::time_sta_ui [sta::worst_slack_cmd min]]]
        incr total $count
        if {$count == 0} {
            break
        }
    }
    puts "shrink_hold_cells: $total steps down"
}
