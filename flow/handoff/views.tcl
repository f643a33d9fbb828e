set build $::env(BUILD_DIR)
set out $::env(HANDOFF_DIR)
set top $::env(DESIGN_TOP)

read_db $build/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} { format %.3f [expr {double($value) / $::dbu}] }

# NETLIST WITH SUPPLIES
write_verilog -include_pwr_gnd $out/${top}_pg.v

# ABSTRACT
# Every port ends on a bond pad. Its pin takes the bond pad's own pin shapes on each layer,
# and a supply net gets one port for each of its bond pads. The obstruction covers the
# die on every routing layer but TopMetal2, where the bond pads are cut out of it so
# that the openings stay reachable from above.
proc bond_pads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "bondpad_70x70"} { lappend found $iterm }
    }
    return $found
}

set die [$block getDieArea]
set lef [open $out/$top.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO $top\n  CLASS BLOCK ;\n  FOREIGN $top 0 0 ;\n  ORIGIN 0 0 ;"
puts $lef "  SIZE [microns [$die dx]] BY [microns [$die dy]] ;\n  SYMMETRY X Y ;"

set openings [odb::newSetFromRect 0 0 0 0]
set pins 0
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    set net [$bterm getNet]
    set pads [bond_pads $net]
    if {![llength $pads]} { error "port [$bterm getName] reaches no bond pad" }
    set direction [dict get {INPUT INPUT OUTPUT OUTPUT INOUT INOUT} [$bterm getIoType]]
    set use [dict get {SIGNAL SIGNAL POWER POWER GROUND GROUND CLOCK SIGNAL} [$net getSigType]]
    if {$use ne "SIGNAL"} { set direction INOUT }
    puts $lef "  PIN [$bterm getName]\n    DIRECTION $direction ;\n    USE $use ;"
    foreach iterm $pads {
        puts $lef "    PORT"
        foreach shape [$iterm getGeometries] {
            lassign $shape layer rect
            puts $lef "      LAYER [$layer getName] ;\n        RECT [microns [$rect xMin]] [microns [$rect yMin]] [microns [$rect xMax]] [microns [$rect yMax]] ;"
            if {[$layer getName] eq "TopMetal2"} {
                set openings [odb::orSet $openings [odb::newSetFromRect [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]]
            }
        }
        puts $lef "    END"
    }
    puts $lef "  END [$bterm getName]"
    incr pins
}

puts $lef "  OBS"
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    puts $lef "    LAYER [$layer getName] ;"
    set blocked [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    if {[$layer getName] eq "TopMetal2"} { set blocked [odb::subtractSet $blocked $openings] }
    foreach rect [odb::getRectangles $blocked] {
        puts $lef "      RECT [microns [$rect xMin]] [microns [$rect yMin]] [microns [$rect xMax]] [microns [$rect yMax]] ;"
    }
}
puts $lef "  END\nEND $top\n\nEND LIBRARY"
close $lef
puts "abstract: $pins pins, die [microns [$die dx]] x [microns [$die dy]] um"

# PINOUT
# Pads by side in the order of the ring: west and east from south to north, north and
# south from west to east. A supply pad has no pad pin of its own, so every pad is named
# by the port on its bond pad.
proc bond_port {bond} {
    set iterm [$bond findITerm pad]
    if {[$iterm getNet] eq "NULL" || ![llength [[$iterm getNet] getBTerms]]} { error "bond pad [$bond getName] reaches no port" }
    return [[lindex [[$iterm getNet] getBTerms] 0] getName]
}

set rows {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_IOPad* $master]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set gaps [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
    set side west
    foreach {name gap} $gaps { if {$gap < [dict get $gaps $side]} { set side $name } }
    set along [expr {$side in {west east} ? $y : $x}]
    set bond [$block findInst IO_BOND_[$inst getName]]
    if {$bond eq "NULL"} { error "pad [$inst getName] has no bond pad" }
    set box [$bond getBBox]
    lappend rows [list $side $along [$inst getName] $master [bond_port $bond] \
        [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
set handle [open $out/pinout.tsv w]
puts $handle "side\torder\tpad\tcell\tport\tbond_x_um\tbond_y_um"
foreach side {west east north south} {
    set order 0
    foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $side]] {
        lassign $row - - name master port x y
        incr order
        puts $handle "$side\t$order\t$name\t$master\t$port\t$x\t$y"
    }
}
close $handle
puts "pinout: [llength $rows] pads"
