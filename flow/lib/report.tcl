proc report_file {name} {
    set dir [file join $::build_dir reports]
    file mkdir $dir
    return [file join $dir $name]
}

# cells by threshold flavour, leaving out taps and fill
proc report_cells {file} {
    set counts {L 0 R 0 SL 0}
    set flops 0
    set area 0.0
    set macros 0
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            incr macros
            continue
        }
        if {[$master getType] ne "CORE"} {
            continue
        }
        set name [$master getName]
        if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
            continue
        }
        dict incr counts $flavour
        if {[$master isSequential]} {
            incr flops
        }
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    }
    set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
    set channel [open $file w]
    puts $channel [format "cells %d  flops %d  area %.1f um2  macros %d" $total $flops $area $macros]
    dict for {flavour count} $counts {
        puts $channel [format "%-3s %6d  %5.1f %%" $flavour $count [expr {100.0 * $count / max($total, 1)}]]
    }
    close $channel
}

# worst setup paths with their start, end, slack and depth
proc report_paths {file count} {
    set channel [open $file w]
    puts $channel [format "worst slack %.1f ps, total negative slack %.1f ps" \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
    puts $channel [format "%8s %6s  %-60s %s" slack levels startpoint endpoint]
    foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
        set path [$path_end path]
        set start [[$path start_path] pin]
        set cells {}
        foreach pin [$path pins] {
            set inst [$pin instance]
            if {$inst ne "NULL" && $inst ni $cells} {
                lappend cells $inst
            }
            if {$pin eq $start} {
                break
            }
        }
        puts $channel [format "%8.1f %6d  %-60s %s" [sta::time_sta_ui [$path_end slack]] \
            [expr {max([llength $cells] - 2, 0)}] [get_full_name $start] [get_full_name [$path_end pin]]]
    }
    close $channel
}

proc report_stage {stage mode} {
    report_cells [report_file ${stage}_cells.txt]
    report_paths [report_file ${stage}_${mode}_paths.txt] 20
    report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 \
        > [report_file ${stage}_${mode}_checks.txt]
    puts [format "%s %s: worst setup slack %.1f ps" $stage $mode [sta::time_sta_ui [sta::worst_slack_cmd max]]]
}
