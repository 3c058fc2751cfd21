source flow/vinson_tc/setup.tcl
source flow/lib/platform.tcl
source flow/lib/checks.tcl

# the databases come from wherever the hand-off points, and the views go to its own folder
set corner $::env(VIEW_CORNER)
set top_dir $::env(VIEW_TOP)
set slice_dir $::env(VIEW_SLICE)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

# the slice enters as a macro with its own timing view of this corner
set slice_view [dict create lef $slice_dir/$slice.lef lib [dict create $corner $slice_dir/${slice}_$corner.lib]]
read_platform [list $slice_view] $corner
read_db $top_dir/final.odb
read_spef $top_dir/final.spef

# Written without the port drivers, which write_timing_model would count into every arc, and with scan_en
# free, so that the chip can time shift against the same view. Each corner is written in a session of its
# own, because with several loaded every view gets the slow delays.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_constraints $constraints_dir/func.sdc
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell
unset_case_analysis [get_ports scan_en]

# Register latency behind each clock pin, midway between early and late, for the integration notes. The
# slices' clock pins count as registers here and are left out, since they are the macros' inputs.
set report_dir [file dirname $view_dir]/reports
file mkdir $report_dir
set channel [open $report_dir/clock_$corner.txt w]
foreach clock {clk hclk} {
    set latencies {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        if {[get_property [get_cells -of_objects $pin] ref_name] eq $slice} {
            continue
        }
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        lappend latencies [expr {($early + $late) / 2}]
    }
    set latencies [lsort -real $latencies]
    puts $channel [format "%s registers %d mean %.1f earliest %.1f latest %.1f" $clock [llength $latencies] \
        [mean_clock_arrival $clock] [lindex $latencies 0] [lindex $latencies end]]
}
close $channel

# Total clock latency by clock edge, sink edge and min or max, the slices' own trees included
proc clock_tree_latencies {clock} {
    sta::redirect_string_begin
    report_clock_latency -clocks $clock -include_internal_latency -digits 5
    set report [sta::redirect_string_end]
    set latencies [dict create]
    foreach line [split $report "\n"] {
        if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> clock_edge sink_edge]} {
            set edges "$clock_edge $sink_edge"
        } elseif {[regexp {^\s*(\S+)\s+(\S+) source latency$} $line -> source_min source_max]} {
        } elseif {[regexp {^\s*(\S+)\s+(\S+) latency$} $line -> min max]} {
            dict set latencies "$edges min" [expr {$min - $source_min}]
            dict set latencies "$edges max" [expr {$max - $source_max}]
        }
    }
    if {![dict size $latencies]} {
        error "clock_tree_latencies: no latency of $clock in the report"
    }
    return $latencies
}

set view $view_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $view.tmp

# write_timing_model picks the earliest and latest sink by total latency but writes only the network
# delay to it, so the latest, a slice's clock pin, lost the slice's own tree and fell below the earliest
# (219.7 against 299.6 ps at the fast corner). The clock tree path groups get the total latency instead.
set channel [open $view.tmp]
set lines [split [read $channel] "\n"]
close $channel
if {![regexp {time_unit\s*:\s*"1ps"} [join [lrange $lines 0 40] "\n"]]} {
    error "$view: time unit is not 1ps"
}
set latencies [dict create]
foreach clock {clk hclk} {
    dict set latencies $clock [clock_tree_latencies $clock]
}
set rewritten 0
set pin ""
set sense ""
set type ""
set table ""
set edited {}
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set type ""
    } elseif {[regexp {timing_sense : (positive|negative)_unate;} $line -> sense]} {
    } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
    } elseif {[regexp {^\s*(cell_rise|cell_fall)\(scalar\)} $line -> table]} {
    } elseif {[regexp {^(\s*values\(")[^"]*("\);)$} $line -> head tail] && [dict exists $latencies $pin]
        && [regexp {^(min|max)_clock_tree_path$} $type -> min_max]} {
        set sink_edge [expr {$table eq "cell_rise" ? "rise" : "fall"}]
        set clock_edge $sink_edge
        if {$sense eq "negative"} {
            set clock_edge [expr {$sink_edge eq "rise" ? "fall" : "rise"}]
        }
        set line [format {%s%.5f%s} $head [dict get $latencies $pin "$clock_edge $sink_edge $min_max"] $tail]
        incr rewritten
    }
    lappend edited $line
}
if {$rewritten < 4} {
    error "$view: $rewritten clock tree path values rewritten, expected at least 4"
}
set channel [open $view.tmp w]
puts -nonewline $channel [join $edited "\n"]
close $channel

# write_timing_model gives the supplies as signal inputs, which a chip netlist would have to connect like
# any port, so they become power pins of the library's own voltage
set channel [open $view.tmp]
set liberty [read $channel]
close $channel
if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $liberty -> voltage]} {
    error "$view: no nominal voltage"
}
set supply_pin {pin\("(VDD|VSS)"\) \{\s*direction : input;\s*capacitance : [0-9.]+;\s*\}}
set power_pin "pg_pin(\"\\1\") \{\n      voltage_name : \\1;\n      pg_type : @\\1;\n    \}"
if {[regsub -all $supply_pin $liberty $power_pin liberty] != 2} {
    error "$view: VDD and VSS not found as plain pins"
}
set liberty [string map {@VDD primary_power @VSS primary_ground} $liberty]
regsub {voltage_unit[^\n]*\n} $liberty "&  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n" liberty
set channel [open $view.tmp w]
puts -nonewline $channel $liberty
close $channel
file rename -force $view.tmp $view

# the abstract does not depend on the corner
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef.tmp
    file rename -force $view_dir/$design.lef.tmp $view_dir/$design.lef
}
