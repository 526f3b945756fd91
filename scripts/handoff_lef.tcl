# Read-back of the hand-off abstracts

read_lef $::env(FLOW_PLATFORM)/lef/sg13g2_tech.lef
foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
set db [ord::get_db]
set tech [$db getTech]
set units [expr {double([$tech getDbUnitsPerMicron])}]

# Routing and cut layers from the bottom up
foreach layer [$tech getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        puts "handoff lef layer [$layer getName] [$layer getType]"
    }
}

proc microns {box} {
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.3f [expr {$value / $::units}]}
}

# Size, pin shapes and obstructions of every block read
foreach lef $::env(HANDOFF_LEFS) {
    set lib [$db findLib [file rootname [file tail $lef]]]
    if {$lib eq "NULL"} {
        error "handoff: $lef gave no library"
    }
    foreach master [$lib getMasters] {
        set name [$master getName]
        puts [format "handoff lef macro %s %s %.3f %.3f" $name [$master getType] \
            [expr {[$master getWidth] / $units}] [expr {[$master getHeight] / $units}]]
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    set layer [$box getTechLayer]
                    if {$layer eq "NULL"} {
                        continue
                    }
                    puts "handoff lef pin $name [$mterm getName] [$mterm getSigType] [$mterm getIoType] [$layer getName] [microns $box]"
                }
            }
        }
        foreach box [$master getObstructions] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL"} {
                puts "handoff lef obstruction $name [$layer getName] [microns $box]"
            }
        }
    }
}
puts "handoff lef done"
