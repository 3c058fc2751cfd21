# The clock of the scan chain behind a scan port, found through the buffers on its net. Chains of the
# fabric clock end on hclk registers; every other chain, and a port not yet stitched, belongs to clk.
proc chain_clock {port fabric_registers} {
    set input [expr {[get_property $port direction] eq "input"}]
    set pins [list [sta::find_pin [get_full_name $port]]]
    while {[llength $pins]} {
        set next {}
        foreach pin $pins {
            set connected [$pin connected_pin_iterator]
            while {[$connected has_next]} {
                set other [$connected next]
                if {[$other is_top_level_port] || ($input ? ![$other is_load] : ![$other is_driver])} {
                    continue
                }
                set cell [$other instance]
                if {[get_full_name $cell] in $fabric_registers} {
                    $connected finish
                    return hclk
                }
                if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
                    lappend next {*}[get_pins -of_objects $cell -filter "direction == [expr {$input ? "output" : "input"}]"]
                }
            }
            $connected finish
        }
        set pins $next
    }
    return clk
}

proc fabric_registers {} {
    set names {}
    foreach register [all_registers -clock hclk] {
        lappend names [get_full_name $register]
    }
    return $names
}
