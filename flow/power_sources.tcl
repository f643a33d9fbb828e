# Prints the [power] sources for the sign-off configuration. A supply pad feeds the
# pad ring's own rail, which reaches the core ring through the short straps at the
# pads on either side, so each strap end within 100 um of a core supply pad is a
# feed point.
read_db $::env(BUILD_DIR)/floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {100 * $dbu}]

foreach {net master} {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss} {
    # The solver takes feed points on the grid's top layer only, so the short
    # TopMetal1 straps that run onto the pad rail are left out.
    set top 0
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} { set top [expr {max($top, [[$wire getTechLayer] getRoutingLevel])}] }
        }
    }
    set points {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set pad [$inst getBBox]
        set upright [expr {[$pad getDX] < [$pad getDY]}]
        foreach swire [[$block findNet $net] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || max([$wire getDX], [$wire getDY]) > $reach} continue
                if {[[$wire getTechLayer] getRoutingLevel] != $top} continue
                if {[$wire xMax] <= [$pad xMin] - $reach || [$wire xMin] >= [$pad xMax] + $reach} continue
                if {[$wire yMax] <= [$pad yMin] - $reach || [$wire yMin] >= [$pad yMax] + $reach} continue
                # Straps run across the pad row, and the feed point is their end inside it.
                if {$upright} {
                    if {[$wire yMax] <= [$pad yMin] || [$wire yMin] >= [$pad yMax]} continue
                    set x [expr {([$wire xMin] + [$wire xMax]) / 2.0}]
                    set inward [expr {[$wire yMax] > [$pad yMax]}]
                    set y [expr {$inward ? [$wire yMin] + [$wire getDX] / 2.0 : [$wire yMax] - [$wire getDX] / 2.0}]
                } else {
                    if {[$wire xMax] <= [$pad xMin] || [$wire xMin] >= [$pad xMax]} continue
                    set y [expr {([$wire yMin] + [$wire yMax]) / 2.0}]
                    set inward [expr {[$wire xMax] > [$pad xMax]}]
                    set x [expr {$inward ? [$wire xMin] + [$wire getDY] / 2.0 : [$wire xMax] - [$wire getDY] / 2.0}]
                }
                lappend points [format {["%s", %.2f, %.2f]} [[$wire getTechLayer] getName] [expr {$x / $dbu}] [expr {$y / $dbu}]]
            }
        }
    }
    puts "sources.$net = \[[join [lsort -unique $points] {, }]\]"
}
