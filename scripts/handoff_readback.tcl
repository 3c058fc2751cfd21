# usage: openroad -exit -no_init scripts/handoff_readback.tcl, from the project's root, with HANDOFF naming
# the hand-off folder. Each level is read back in an openroad session of its own.

set handoff $::env(HANDOFF)
set corners {slow typical fast}

if {![info exists ::env(READBACK_LEVEL)]} {
    set failed 0

    # every view of the manifest present and not empty
    set views 0
    if {[catch {open $handoff/manifest.txt} channel]} {
        puts "readback files: no manifest in $handoff  FAIL"
        exit 1
    }
    foreach line [split [string trim [read $channel]] \n] {
        if {[llength $line] != 3} {
            puts "readback files: unread manifest line '$line'  FAIL"
            set failed 1
            continue
        }
        lassign $line file view stage
        incr views
        if {![file exists $handoff/$file]} {
            puts "readback files: $file ($view, from $stage) is missing  FAIL"
            set failed 1
        } elseif {[file size $handoff/$file] == 0} {
            puts "readback files: $file ($view, from $stage) is empty  FAIL"
            set failed 1
        }
    }
    close $channel
    if {$views == 0} {
        puts "readback files: the manifest lists no views  FAIL"
        set failed 1
    }
    puts "readback files: $views views listed  [expr {$failed ? "FAIL" : "PASS"}]"

    foreach level {vinson_tc vinson_tc_slice} {
        set ::env(READBACK_LEVEL) $level
        if {[catch {exec [info nameofexecutable] -exit -no_init -no_splash -threads 4 [info script] >@ stdout 2>@ stderr}]} {
            set failed 1
        }
    }
    puts "readback: [expr {$failed ? "FAIL" : "PASS"}]"
    exit $failed
}

set level $::env(READBACK_LEVEL)
set dir $handoff/$level
source flow/lib/platform.tcl
source scripts/unannotated.tcl
set failed 0

proc verdict {name problems passed {kind problems}} {
    global level failed
    if {[llength $problems]} {
        set failed 1
        puts "readback $level $name: [llength $problems] $kind, such as [lrange $problems 0 4]  FAIL"
    } else {
        puts "readback $level $name: $passed  PASS"
    }
}

# Signal ports of a Liberty cell, bit by bit, as {name direction}, and its clock pins. The slice's views
# stage writes its supplies as plain input pins, which the top's flow reads as they are, so they are
# left out there.
proc liberty_ports {library cell_name {plain_supplies 0}} {
    set cell [[sta::find_liberty $library] find_liberty_cell $cell_name]
    if {$cell eq "NULL"} {
        error "$library holds no cell $cell_name"
    }
    set ports {}
    set clocks {}
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
        set port [$iterator next]
        if {[$port is_pwr_gnd] || ($plain_supplies && [$port name] in {VDD VSS})} {
            continue
        }
        if {[get_property $port is_clock]} {
            lappend clocks [$port name]
        }
        if {[$port is_bus]} {
            set members [$port member_iterator]
            while {[$members has_next]} {
                set bit [$members next]
                lappend ports [list [$bit name] [get_property $bit direction]]
            }
            $members finish
        } else {
            lappend ports [list [$port name] [get_property $port direction]]
        }
    }
    $iterator finish
    return [list [lsort $ports] [lsort $clocks]]
}

# Ports of the RTL module header, bit by bit, with widths from the package's parameters
proc rtl_ports {file package module} {
    set channel [open $package]
    set text [read $channel]
    close $channel
    set parameters {}
    foreach {match name value} [regexp -all -inline {localparam\s+int\s+(\w+)\s*=\s*([^;]+);} $text] {
        dict set parameters $name $value
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    set start [regexp -indices -inline "module\\s+$module\\M" $text]
    if {![llength $start]} {
        error "$file: no module $module"
    }
    set open [string first "(" $text [lindex $start 0 1]]
    set close [string first ");" $text $open]
    set header [string range $text [expr {$open + 1}] [expr {$close - 1}]]
    set ports {}
    foreach line [split $header \n] {
        regsub {//.*} $line {} line
        if {[string trim $line] eq ""} {
            continue
        }
        if {![regexp {^\s*(input|output)\s+logic\s*(?:\[([^:\]]+):([^\]]+)\])?\s*(\w+)\s*,?\s*$} $line -> direction msb lsb name]} {
            error "$file: unread port line '[string trim $line]'"
        }
        if {$msb eq ""} {
            lappend ports [list $name $direction]
            continue
        }
        set msb [parameter_value $msb $parameters]
        set lsb [parameter_value $lsb $parameters]
        for {set bit $lsb} {$bit <= $msb} {incr bit} {
            lappend ports [list "$name\[$bit\]" $direction]
        }
    }
    return [lsort $ports]
}

proc parameter_value {expression parameters} {
    while {[regexp {[A-Za-z_]\w*} $expression name]} {
        if {![dict exists $parameters $name]} {
            error "unknown parameter $name"
        }
        regsub -all "\\m$name\\M" $expression "([dict get $parameters $name])" expression
    }
    return [expr $expression]
}

proc compare_ports {expected expected_name found found_name} {
    set problems {}
    foreach port $expected {
        if {$port ni $found} {
            lappend problems "[join $port { }] of the $expected_name not in the $found_name"
        }
    }
    foreach port $found {
        if {$port ni $expected} {
            lappend problems "[join $port { }] of the $found_name not in the $expected_name"
        }
    }
    return $problems
}

# Liberty, LEF and netlist, the slice as a macro of the top
set blocks {}
if {$level eq "vinson_tc"} {
    set slice_dir $handoff/vinson_tc_slice
    set blocks [list [dict create lef $slice_dir/vinson_tc_slice.lef lib [dict create slow $slice_dir/vinson_tc_slice_slow.lib]]]
}
read_platform $blocks slow
read_lef $dir/$level.lef
foreach corner $corners {
    read_liberty $dir/${level}_$corner.lib
}
read_verilog $dir/$level.v
link_design $level

set block [ord::get_db_block]
set netlist_ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend netlist_ports [list [$bterm getName] [string tolower [$bterm getIoType]]]
    }
}
set netlist_ports [lsort $netlist_ports]

# the abstract's pins against the netlist's ports
set master [[ord::get_db] findMaster $level]
set problems {}
if {$master eq "NULL"} {
    lappend problems "no macro $level in $level.lef"
} else {
    set abstract_ports {}
    set supplies {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            lappend supplies [$mterm getName]
        } else {
            lappend abstract_ports [list [$mterm getName] [string tolower [$mterm getIoType]]]
        }
    }
    set problems [compare_ports $netlist_ports netlist [lsort $abstract_ports] abstract]
    if {[lsort $supplies] ne {VDD VSS}} {
        lappend problems "supply pins [lsort $supplies]"
    }
}
verdict abstract $problems "[llength $netlist_ports] signal pins and VDD, VSS as in the netlist"

# each corner's timing view against the netlist and the RTL, and the corners in order of delay
set expected_clocks [expr {$level eq "vinson_tc" ? {clk hclk} : {clk}}]
set problems {}
if {$level eq "vinson_tc"} {
    set problems [compare_ports [rtl_ports rtl/top/vinson_tc.sv rtl/common/vinson_tc_pkg.sv vinson_tc] RTL $netlist_ports netlist]
}
set insertion {}
foreach corner $corners {
    lassign [liberty_ports ${level}_$corner $level [expr {$level eq "vinson_tc_slice"}]] liberty_ports clocks
    lappend problems {*}[compare_ports $netlist_ports netlist $liberty_ports "$corner view"]
    if {$clocks ne [lsort $expected_clocks]} {
        lappend problems "clock pins {$clocks} in the $corner view"
    }
    set channel [open $dir/${level}_$corner.lib]
    set text [read $channel]
    close $channel
    if {[regexp {pin\("clk"\) \{.*?min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"} $text -> earliest]
        && [regexp {pin\("clk"\) \{.*?max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"} $text -> latest]} {
        lappend insertion $latest
        if {$earliest > $latest} {
            lappend problems [format "clk insertion in the %s view earliest %.1f ps after latest %.1f ps" $corner $earliest $latest]
        }
    } else {
        lappend problems "no clock insertion on clk in the $corner view"
    }
}
if {[llength $insertion] == 3 && !([lindex $insertion 0] > [lindex $insertion 1] && [lindex $insertion 1] > [lindex $insertion 2])} {
    lappend problems "clk insertion not ordered slow > typical > fast: $insertion ps"
}
verdict timing $problems [format "clock pins %s, ports as in the netlist%s, clk insertion %s ps (slow, typical, fast)" \
    [join $expected_clocks { and }] [expr {$level eq "vinson_tc" ? " and the RTL" : ""}] \
    [join [lmap value $insertion {format %.1f $value}] {, }]]

# parasitics on every driven net
read_spef $dir/$level.spef
set missing [unannotated_drivers]
verdict parasitics $missing "every driven net annotated" "drivers without parasitics"

exit $failed
