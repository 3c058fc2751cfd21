proc dbu {} {
    return [[ord::get_db_block] getDbUnitsPerMicron]
}

proc master_width_um {master} {
    return [expr {[$master getWidth] / double([dbu])}]
}

proc master_height_um {master} {
    return [expr {[$master getHeight] / double([dbu])}]
}

proc master_area_um2 {master} {
    return [expr {[master_width_um $master] * [master_height_um $master]}]
}

# standard cell area; with scan_twins, every flop counts as the scan flop that will replace it
proc cell_area_um2 {{scan_twins 0}} {
    set db [ord::get_db]
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        if {$scan_twins && [regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size flavour]} {
            set master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
        }
        set area [expr {$area + [master_area_um2 $master]}]
    }
    return $area
}

proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    set insts {}
    foreach pair [lsort -dictionary -index 0 $found] {
        lappend insts [lindex $pair 1]
    }
    return $insts
}

# hard placement blockages over the halo ring of each macro
proc add_halos {halo} {
    set block [ord::get_db_block]
    set margin [expr {round($halo * [dbu])}]
    foreach inst [block_instances] {
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - $margin}]
        set y0 [expr {[$box yMin] - $margin}]
        set x1 [expr {[$box xMax] + $margin}]
        set y1 [expr {[$box yMax] + $margin}]
        odb::dbBlockage_create $block $x0 $y0 [$box xMin] $y1
        odb::dbBlockage_create $block [$box xMax] $y0 $x1 $y1
        odb::dbBlockage_create $block [$box xMin] $y0 [$box xMax] [$box yMin]
        odb::dbBlockage_create $block [$box xMin] [$box yMax] [$box xMax] $y1
    }
}

proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

# x on the placement site grid and y on the M4 track grid by default, so that the macro pins fall on tracks
proc place_block {inst x y orient {x_grid 0.054} {y_grid 0.048}} {
    set dbu [dbu]
    set x [expr {int(round($x * $dbu / round($x_grid * $dbu))) * round($x_grid * $dbu)}]
    set y [expr {int(floor($y * $dbu / round($y_grid * $dbu) + 1e-6)) * round($y_grid * $dbu)}]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macro %s %s at %.3f %.3f" [$inst getName] $orient [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    return [expr {[$box yMin] / double($dbu)}]
}

# Pin positions on a layer's tracks between lo and hi, as {coordinate layer} pairs, out of the shadow of
# the supply straps on that layer (strap start, pitch and width; an empty start means none).
proc edge_tracks {layer_name lo hi {strap_start {}} {strap_pitch 0} {strap_width 0}} {
    set dbu [dbu]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    if {[$layer getDirection] eq "VERTICAL"} {
        set coordinates [$grid getGridX]
    } else {
        set coordinates [$grid getGridY]
    }
    set margin 0.1
    set tracks {}
    foreach c $coordinates {
        set c [expr {$c / double($dbu)}]
        if {$c < $lo || $c > $hi} {
            continue
        }
        if {$strap_start ne ""} {
            set phase [expr {fmod($c - $strap_start + $margin, $strap_pitch)}]
            if {$phase < 0} {
                set phase [expr {$phase + $strap_pitch}]
            }
            if {$phase < $strap_width + 2 * $margin} {
                continue
            }
        }
        lappend tracks [list $c $layer_name]
    }
    return $tracks
}

proc tracks_between {tracks lo hi} {
    set found {}
    foreach track $tracks {
        set c [lindex $track 0]
        if {$c >= $lo && $c <= $hi} {
            lappend found $track
        }
    }
    return $found
}

# Port names in the order of the patterns, bits ascending within each. A pattern may end in :N to take
# only the bits of a bus that belong to slice N of four.
proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            lappend names [$bterm getName]
        }
    }
    set names [lsort -dictionary $names]
    set widths {}
    foreach name $names {
        if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
            dict incr widths $bus
        }
    }
    set ordered {}
    foreach pattern $patterns {
        set slice ""
        regexp {^(.*):(\d)$} $pattern -> pattern slice
        foreach name $names {
            if {![string match $pattern $name] || $name in $ordered} {
                continue
            }
            if {$slice ne ""} {
                if {![regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
                    continue
                }
                if {$bit * 4 / [dict get $widths $bus] != $slice} {
                    continue
                }
            }
            lappend ordered $name
        }
    }
    return $ordered
}

# spread the pins evenly over the tracks, in order, along one die edge
proc place_pin_row {names tracks edge length} {
    set count [llength $names]
    if {$count > [llength $tracks]} {
        error "$count pins do not fit on [llength $tracks] tracks"
    }
    set die [[ord::get_db_block] getDieArea]
    set dbu [dbu]
    set step [expr {[llength $tracks] / double($count)}]
    set i 0
    foreach name $names {
        lassign [lindex $tracks [expr {int($i * $step)}]] c layer
        set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu)}]
        switch $edge {
            south {set location [list $c [expr {[$die yMin] / double($dbu)}]]; set size [list $width $length]}
            west {set location [list [expr {[$die xMin] / double($dbu)}] $c]; set size [list $length $width]}
            east {set location [list [expr {[$die xMax] / double($dbu)}] $c]; set size [list $length $width]}
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
        incr i
    }
}

# registers within a few cells of the ports named by the patterns: those an input reaches and those that
# drive an output
proc port_registers {patterns depth} {
    set found {}
    foreach name [ports_matching $patterns] {
        set net [[[ord::get_db_block] findBTerm $name] getNet]
        lappend found {*}[cone_registers $net $depth [expr {[[[ord::get_db_block] findBTerm $name] getIoType] eq "INPUT"}]]
    }
    return [lsort -unique $found]
}

proc cone_registers {net depth forward} {
    set found {}
    if {$net eq "NULL" || $depth == 0} {
        return $found
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] == $forward} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        if {[$master isSequential]} {
            lappend found $inst
            continue
        }
        foreach next [$inst getITerms] {
            if {[$next getSigType] ni {POWER GROUND} && [$next isOutputSignal] == $forward && [$next getNet] ne "NULL"} {
                lappend found {*}[cone_registers [$next getNet] [expr {$depth - 1}] $forward]
            }
        }
    }
    return $found
}

proc save_stage {name} {
    set file [file join $::build_dir $name.odb]
    write_db $file.tmp
    file rename -force $file.tmp $file
    puts "saved $file"
}
