add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# spine straps on M7, the M8 and M9 mesh, and M7 over the slices
set m7_width 0.544
set m7_spacing 0.128
set m7_pitch 10.8
set m7_offset 6.84
set m8_width 0.8
set m8_spacing 0.5
set m8_pitch 2.7
set m9_width 1.6
set m9_spacing 1.0
set m9_pitch 5.4
set bump_column_pitch 21.6
set slice_m7_pitch 5.4

# slice geometry from the north-west slice (R0) and the south-west one (MX)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set north [$block findInst u_slice_nw]
set south [$block findInst u_slice_sw]
set pin_low 1e9
set pin_high -1e9
set pin_ys {}
foreach mpin [[[$north getMaster] findMTerm VDD] getMPins] {
    foreach box [$mpin getGeometry] {
        set pin_low [expr {min($pin_low, [$box xMin] / double($dbu))}]
        set pin_high [expr {max($pin_high, [$box xMax] / double($dbu))}]
        lappend pin_ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
}
set pin_centre [expr {($pin_low + $pin_high) / 2}]
set slice_setup [interp create]
$slice_setup eval {source flow/vinson_tc_slice/setup.tcl}
set tag_centre [expr {[$slice_setup eval {set core_margin}] + [master_width_um [[ord::get_db] findMaster fakeram_32x46]] / 2}]
interp delete $slice_setup

# Sign-off's drop analysis takes a slice's whole current in at the middle of each M6 pin, so one M7
# pair straddles that point, with the rest at the slice's M6 pitch either side. The slices' own drop
# analysis is fed where these straps cross its pins, so a further pair stands over the tag macro column,
# which is west of the regular straps and draws 5 mA a macro. All offsets are from the slice's west edge.
set pair [expr {$m7_width + $m7_spacing}]
set tag_offset [expr {$tag_centre - $pair / 2}]
set first [expr {$pin_centre - $pair / 2}]
set first [expr {$first - $slice_m7_pitch * floor(($first - $tag_offset - 2 * $pair) / $slice_m7_pitch)}]
set count [expr {int(floor(($pin_high - $m7_width / 2 - $first - $pair) / $slice_m7_pitch)) + 1}]

# Every fourth M9 pair carries a bump column, alternately VSS and VDD. The pairs over the slices' centre
# lines carry none, so that the nearest VDD and VSS columns stand 10.8 um either side of them.
set centre_x [expr {[[$north getBBox] xMin] / double($dbu) + $pin_centre}]
set columns [expr {round($bump_column_pitch / $m9_pitch)}]
set m9_offset [expr {fmod($centre_x - ($m9_width + $m9_spacing) / 2 - $core_x - $m9_pitch * $columns / 2, \
    $m9_pitch * $columns)}]

# M8 VDD straps over the VDD pins of both slice rows, halfway between the north and the mirrored south
# phase. The VSS pins lie 0.38 um from them, so the VSS straps miss them by at most half an M8 pitch.
set north_phase [expr {fmod([[$north getBBox] yMin] / double($dbu) + [lindex $pin_ys 0] - $core_y, $m8_pitch)}]
set south_phase [expr {fmod([[$south getBBox] yMax] / double($dbu) - [lindex $pin_ys 0] - $core_y, $m8_pitch)}]
if {abs($north_phase - $south_phase) > $m8_pitch / 2} {
    set south_phase [expr {$south_phase + ($north_phase > $south_phase ? $m8_pitch : -$m8_pitch)}]
}
set m8_offset [expr {fmod(($north_phase + $south_phase) / 2 - $m8_width - $m8_spacing + 2 * $m8_pitch, $m8_pitch)}]
puts [format "power grid: slice M7 from %.3f um (%d pairs), tag pair at %.3f um, M8 offset %.3f um, M9 offset %.3f um" \
    $first $count $tag_offset $m8_offset $m9_offset]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the deck wants wider V6 and V8 spacing than pdngen's default arrays
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# The slices' grid keeps the core's straps 1 um from a slice, inside the rows' halo of 2 um. With the
# same halo the straps ended short of the rail that the last row under each north slice shares with the
# row below it, and the cells on that rail were fed along 200 um of M1 (315 mV of drop).
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $slice -halo [lrepeat 4 [expr {$macro_halo / 2}]]
add_pdn_stripe -grid slices -layer M7 -width $m7_width -spacing $m7_spacing -pitch $slice_m7_pitch \
    -offset $tag_offset -number_of_straps 1
add_pdn_stripe -grid slices -layer M7 -width $m7_width -spacing $m7_spacing -pitch $slice_m7_pitch \
    -offset $first -number_of_straps $count
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid slices -layers {M7 M8}

pdngen

# Where an M8 strap only grazes the end of a spine M7 strap below a slice, the generator draws a V7 array
# on the overlap, whose cuts then stand partly outside one of the two metals: the 63.5 um spine left one on
# a 30 nm overlap at every such strap end, its cuts 2 nm below the M8, 287 markers of V7.AUX.1. An array
# that no M7 shape and no M8 shape of its net holds whole is taken out, and each strap keeps its other
# crossings.
set removed 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    set straps {M7 {} M8 {}}
    set arrays {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                if {[$box getBlockVia] ne "NULL" && [string match via7_8_* [[$box getBlockVia] getName]]} {
                    lappend arrays $box
                }
            } elseif {[[$box getTechLayer] getName] in {M7 M8}} {
                dict lappend straps [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach box $arrays {
        set held 0
        foreach layer {M7 M8} {
            foreach strap [dict get $straps $layer] {
                lassign $strap x0 y0 x1 y1
                if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
                    incr held
                    break
                }
            }
        }
        if {$held < 2} {
            odb::dbSBox_destroy $box
            incr removed
        }
    }
}
puts "power grid: $removed V7 arrays outside their M7 or M8 removed"
check_supply
