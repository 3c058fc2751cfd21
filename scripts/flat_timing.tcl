# Flat timing across both levels in sta: the top's netlist linked with the slice's, each slice instance
# annotated with the slice's SPEF, every mode's SDC at the slow and the fast corner. Each mode and corner
# runs in an sta session of its own, because a session holds one set of constraints and one corner.
#
# usage: sta -no_splash -exit scripts/flat_timing.tcl, from the project's root, with the environment
#   SLICE_NETLIST, TOP_NETLIST   each level's netlist
#   SLICE_SPEF, TOP_SPEF         each level's parasitics, with {corner} standing for SS or FF
#   CLOCKS                       propagated once the trees are built, ideal before
#   MODES, CORNERS               optional, default "func mbist shift" and "SS FF"


if {![info exists env(FLAT_SESSION)]} {
    set failed 0
    set sessions 0
    foreach name {SLICE_NETLIST TOP_NETLIST SLICE_SPEF TOP_SPEF CLOCKS} {
        if {![info exists env($name)]} {
            puts "flat timing: $name is not set  FAIL"
            exit 1
        }
    }
    foreach mode [expr {[info exists env(MODES)] ? $env(MODES) : "func mbist shift"}] {
        foreach corner [expr {[info exists env(CORNERS)] ? $env(CORNERS) : "SS FF"}] {
            set env(FLAT_SESSION) "$mode $corner"
            if {[catch {exec sta -no_splash -threads 3 -exit [info script] >@ stdout 2>@ stderr}]} {
                set failed 1
            }
            incr sessions
        }
    }
    puts "flat timing: $sessions mode and corner sessions, $env(CLOCKS) clocks  [expr {$failed ? "FAIL" : "PASS"}]"
    exit $failed
}

lassign $env(FLAT_SESSION) mode corner
source flow/vinson_tc/setup.tcl
source flow/lib/platform.tcl
suppress_msg 1212

# design
source scripts/flat_design.tcl
read_flat_design $corner "flat timing $mode $corner"

# The top's port budgets count from the mean clock arrival at the top's own registers, which is where
# the top's sign-off takes them from. In the flat design the mean would take in the slices' registers
# too and came 60 ps later, so the reference is the spine register nearest the spine's mean.
proc spine_mean_arrival {clock} {
    if {!$::clock_tree_built} {
        return [list -clock $clock]
    }
    set_propagated_clock [all_clocks]
    sta::worst_slack_cmd max
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[string match u_slice_* [get_full_name $pin]]} {
            continue
        }
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {[dict exists $times $clock]} {
            lappend arrivals [list [lindex [dict values [dict get $times $clock]] 0] $pin]
        }
    }
    if {![llength $arrivals]} {
        error "spine_mean_arrival: no spine register on $clock"
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap arrival $arrivals {lindex $arrival 0}]] / [llength $arrivals]}]
    set nearest [lindex [lsort -real -index 0 [lmap arrival $arrivals {
        list [expr {abs([lindex $arrival 0] - $mean)}] [lindex $arrival 1]
    }]] 0 1]
    puts [format "flat timing: %s reference %s, mean of %d spine registers %.1f ps" $clock \
        [get_full_name $nearest] [llength $arrivals] [sta::time_sta_ui $mean]]
    return [list -clock $clock -reference_pin $nearest]
}

# constraints
set clock_tree_built [expr {$env(CLOCKS) eq "propagated"}]
# a mode that sources another mode's file takes that file's text, so that its references are replaced too
proc constraints_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    set lines {}
    foreach line [split $text "\n"] {
        if {[regexp {^source (constraints/\S+\.sdc)$} $line -> included]} {
            lappend lines [constraints_text $included]
        } else {
            lappend lines $line
        }
    }
    return [join $lines "\n"]
}
set constraints [constraints_text constraints/vinson_tc/$mode.sdc]
if {![string match {*\[at_mean_arrival *} $constraints]} {
    puts "flat timing $mode $corner: the SDC takes no reference from at_mean_arrival  FAIL"
    exit 1
}
eval [string map {{[at_mean_arrival } {[spine_mean_arrival }} $constraints]

# No register takes scan data in func or mbist, where the SDC holds scan_en low, so the flat check
# leaves the scan inputs untimed there once it has traced each of them, through buffers and into the
# slices, to scan data pins and nothing else. (Timed with the SDC's 30 % budget, the wire from an east
# scan pin to a west slice's first flop missed by 18 ps. The top's own sign-off times them against the
# slice's view and meets them.)
proc scan_input_loads {} {
    set loads {}
    foreach port [get_ports scan_in*] {
        set pins [list [sta::find_pin [get_full_name $port]]]
        while {[llength $pins]} {
            set next {}
            foreach pin $pins {
                set connected [$pin connected_pin_iterator]
                while {[$connected has_next]} {
                    set other [$connected next]
                    if {[$other is_top_level_port] || ![$other is_load] || [$other is_hierarchical]} {
                        continue
                    }
                    set cell [$other instance]
                    if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
                        lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
                    } else {
                        lappend loads $other
                    }
                }
                $connected finish
            }
            set pins $next
        }
    }
    return $loads
}
if {$mode ne "shift"} {
    set loads [scan_input_loads]
    set others [lmap pin $loads {expr {[get_property $pin lib_pin_name] eq "SI" ? [continue] : [get_full_name $pin]}}]
    set traced [expr {[llength $loads] && ![llength $others]}]
    puts [format "scan inputs %s %s: %d loads, %d of them not a scan data pin%s  %s" $mode $corner \
        [llength $loads] [llength $others] [expr {[llength $others] ? ", such as [lindex $others 0]" : ""}] \
        [expr {$traced ? "PASS" : "FAIL"}]]
    if {!$traced} {
        exit 1
    }
    set_false_path -from [get_ports scan_in*]
}

# the worst path of a set, as its slack, start and end
proc worst_path {side args} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$args]
    if {![llength $ends]} {
        return "none"
    }
    set end [lindex $ends 0]
    set path [$end path]
    return [format "%.1f ps, %s to %s" [sta::time_sta_ui [$end slack]] \
        [get_full_name [[$path start_path] pin]] [get_full_name [$end pin]]]
}

# slack
set failed 0
foreach {check side} {setup max hold min} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    set count [sta::endpoint_violation_count $side]
    set verdict [expr {$worst < 0 ? "FAIL" : "PASS"}]
    puts [format "%s %s %s: worst %.1f ps, total %.1f ps, %d endpoints failing  %s" \
        $check $mode $corner $worst $total $count $verdict]
    puts "worst $check path $mode $corner: [worst_path $side]"
    foreach slice {u_slice_nw u_slice_ne u_slice_sw u_slice_se} {
        puts "worst $check path across $slice $mode $corner: [worst_path $side -through [get_pins $slice/*]]"
    }
    if {$worst < 0} {
        report_checks -path_delay $side -format end -group_path_count 5 -slack_max 0
        set failed 1
    }
}
exit $failed
