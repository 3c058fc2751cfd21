# Hold at the registers behind the input pins, repaired at the register.
#
# An input's minimum delay counts from the clock at a register near the mean arrival, early, and the
# register that takes the pin is clocked late, so every pin path needs some 55 ps of delay at the slow
# corner. repair_timing -hold puts that delay at the first driver on the path, the pin's own buffer,
# whose loads are the plain pin register and the sparse-range compare alike, and so added 60 ps to the
# compare's setup path (a trial top went from +10.4 ps to -48.0 ps so). Here each endpoint that misses
# hold from an input gets its delay in front of its own pin instead, a buffer a round, as long as its
# setup slack has room for the buffer at the slow corner. repair_timing -hold then sees to the rest.
# With ports given, only paths from them are repaired: repair_timing leaves a few scan enable pins of
# late-clocked registers (-57 ps on fill_valid[3], a trial top's late leaf), which get theirs here.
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
        # the endpoints first, since a slack query updates timing and frees the path ends
        set ends {}
        foreach path_end [find_timing_paths -from $inputs -path_delay min -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max $margin] {
            lappend ends [$path_end pin]
        }
        set pins {}
        set skipped 0
        foreach pin $ends {
            # an output port has no register to put the delay in front of
            if {[$pin instance] eq "NULL"} {
                incr skipped
                continue
            }
            if {[get_property $pin slack_max] < $setup_reserve} {
                incr skipped
                continue
            }
            lappend pins $pin
        }
        puts [format "repair_input_hold: round %d, %d endpoints under %.1f ps from an input, %d without setup room or register" \
            $round [expr {[llength $pins] + $skipped}] $margin $skipped]
        if {![llength $pins]} {
            break
        }
        # Each buffer stands at its pin. At the instance's origin, one in front of the side macro's write
        # data pin stood 18 um below it, and its wire took 111 ps.
        foreach pin $pins {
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
    puts "repair_input_hold: $total buffers in front of the input registers"
}
