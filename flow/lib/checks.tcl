# reading an SDC stops the flow on any object it names that does not exist
proc read_constraints {sdc} {
    set ::unmatched_constraints {}
    rename ::sta::sta_warn ::sta::sta_warn_plain
    proc ::sta::sta_warn {id msg} {
        if {[string match "*not found*" $msg]} {
            lappend ::unmatched_constraints $msg
        }
        ::sta::sta_warn_plain $id $msg
    }
    set failed [catch {read_sdc $sdc} result]
    rename ::sta::sta_warn {}
    rename ::sta::sta_warn_plain ::sta::sta_warn
    if {$failed} {
        error "$sdc: $result"
    }
    if {[llength $::unmatched_constraints]} {
        error "$sdc names [llength $::unmatched_constraints] objects that do not exist"
    }
}

# Inputs named in asynchronous_inputs carry a maximum delay in place of an input delay.
proc check_constraints {{name check_setup}} {
    set report [file join $::build_dir reports $name.txt]
    file mkdir [file dirname $report]
    check_setup -verbose -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints \
        -loops -generated_clocks > $report
    check_setup -verbose -no_input_delay >> $report

    set asynchronous [expr {[info exists ::asynchronous_inputs] ? $::asynchronous_inputs : {}}]
    set channel [open $report]
    set problems {}
    foreach line [split [string trim [read $channel]] \n] {
        if {$line eq "" || [string match "*input ports missing set_input_delay*" $line]} {
            continue
        }
        if {[string trim $line] in $asynchronous} {
            continue
        }
        lappend problems $line
    }
    close $channel
    if {[llength $problems]} {
        puts [join [lrange $problems 0 20] \n]
        error "check_setup found [llength $problems] problems, see $report"
    }
}

proc block_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

# every macro lies placed, fixed and on the grid inside the core, clear of every other macro
proc check_macros {{allowed {R0 MY MX R180}}} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set problems {}
    set macros [block_instances]
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend problems "$name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend problems "$name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            lappend problems "$name is off the manufacturing grid"
        }
        if {[$inst getOrient] ni $allowed} {
            lappend problems "$name has orientation [$inst getOrient]"
        }
    }
    for {set i 0} {$i < [llength $macros]} {incr i} {
        set a [[lindex $macros $i] getBBox]
        for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
            set b [[lindex $macros $j] getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                lappend problems "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
            }
        }
    }
    if {[llength $problems]} {
        error "illegal macros: [join $problems {; }]"
    }
    puts "check_macros: [llength $macros] macros legal"
}

# every supply pin sits on its net, and each supply net passes the grid check
proc check_supply {} {
    set problems {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
                lappend problems "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $problems]} {
        error "[llength $problems] unconnected supply pins, first [lrange $problems 0 9]"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
    puts "check_supply: every supply pin connected"
}
