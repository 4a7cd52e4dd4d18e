# SECTOR ANTENNAS
# Nets that cross a sector's edge are judged in the merged GDS with the
# sector's own gates, which the abstract may state only in part. A diode goes
# beside each sector input, on the spine side of its pin, and beside each gate
# that a sector output drives, so such nets are safe whatever the abstract
# says.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode eq "NULL"} {
    error "antenna: no sg13g2_antennanp in the libraries"
}
set gap [expr {2 * [$block getDbUnitsPerMicron]}]

proc add_diode {block diode net x y} {
    set name "sector_antenna_[incr ::sector_antenna_count]"
    set inst [odb::dbInst_create $block $diode $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
}

set ::sector_antenna_count 0
foreach sector [$block getInsts] {
    if {[[$sector getMaster] getName] ne "abe_sector"} {
        continue
    }
    set outline [$sector getBBox]
    foreach iterm [$sector getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isInputSignal]} {
            set pin [$iterm getBBox]
            set x [$pin xMin]
            if {[$pin yMin] - [$outline yMin] < [$outline yMax] - [$pin yMax]} {
                set y [expr {[$outline yMin] - $gap - [$diode getHeight]}]
            } else {
                set y [expr {[$outline yMax] + $gap}]
            }
            add_diode $block $diode $net $x $y
        } else {
            foreach sink [$net getITerms] {
                set gate [$sink getInst]
                if {$gate eq $sector || ![$sink isInputSignal]} {
                    continue
                }
                lassign [$gate getLocation] x y
                add_diode $block $diode $net [expr {$x + [[$gate getMaster] getWidth]}] $y
            }
        }
    }
}
puts "antenna: $::sector_antenna_count diodes beside the sectors' pins and loads"

global_connect
detailed_placement
check_placement -verbose
