add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, straps, and M6 straps as the slice's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The tag macros are stacked 0.03 um apart, and a macro grid of their own loses its straps inside each
# neighbour's halo. They keep the core's M5 straps, whose pitch and offset put a pair over their centre line.
define_pdn_grid -name tags -voltage_domains CORE -macro -cells fakeram_32x46 -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid tags -layers {M4 M5}

# The drop analysis feeds each M4 supply stripe of a macro at its middle, so every data and side macro
# gets one strap pair on its centre line and more at the same pitch either side.
foreach master {fakeram_256x64 fakeram7_256x32} {
    set width [master_width_um [[ord::get_db] findMaster $master]]
    set offset [expr {fmod($width / 2 - ($macro_m5_width + $macro_m5_spacing) / 2, $macro_m5_pitch)}]
    define_pdn_grid -name $master -voltage_domains CORE -macro -cells $master -halo [lrepeat 4 $macro_grid_halo]
    add_pdn_stripe -grid $master -layer M5 -width $macro_m5_width -spacing $macro_m5_spacing \
        -pitch $macro_m5_pitch -offset $offset
    add_pdn_connect -grid $master -layers {M4 M5}
    add_pdn_connect -grid $master -layers {M5 M6}
}

pdngen

# The macros' M4 supply pins are 96 nm high, an even multiple of M4's minimum width, which the deck's
# M4.W.3 forbids. The vias onto them get one row of cuts and 72 nm of M4, which lies inside the pin,
# and 11 nm of M4 beyond the cuts along the pin, so that a signal wire ending at a macro's edge keeps
# its 40 nm (M4.S.2). The pins themselves are the kit's and have no layout here.
set nm [expr {[[ord::get_db_block] getDbUnitsPerMicron] / 1000}]
foreach via [[ord::get_db_block] getVias] {
    if {![$via hasParams]} {
        continue
    }
    set params [$via getViaParams]
    set rows [$params getNumCutRows]
    set height [expr {$rows * [$params getYCutSize] + ($rows - 1) * [$params getYCutSpacing] \
        + 2 * [$params getYBottomEnclosure]}]
    if {[[$params getBottomLayer] getName] ne "M4" || $height % (48 * $nm) != 0} {
        continue
    }
    $params setNumCutRows 1
    $params setYBottomEnclosure [expr {(72 * $nm - [$params getYCutSize]) / 2}]
    $params setXBottomEnclosure [expr {min([$params getXBottomEnclosure], 11 * $nm)}]
    $via setViaParams $params
    puts "power grid: via [$via getName] onto the macro pins now has one row of cuts and 72 nm of M4"
}
check_supply
