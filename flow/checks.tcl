source $::env(FLOW_DIR)/setup.tcl
load_stage global_place
set block [ord::get_db_block]
set failures {}

# CONSTRAINTS
# The flow's own SDC, with every mode pin free, must time every endpoint. Then each
# mode's SDC is read once more, and any name that matches nothing is an error. The
# forwarded clock ports are clock sources, which take no output delay.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set said [sta::redirect_string_end]
set listing 0
foreach line [split $said "\n"] {
    if {[regexp {unconstrained endpoints?\.} $line]} { set listing 1; continue }
    if {![regexp {^\s+(\S+)} $line -> name]} { set listing 0; continue }
    if {$listing && $name ni $clock_ports} { lappend failures "unconstrained endpoint $name" }
}

foreach mode {func shift capture bist tap} {
    sta::redirect_string_begin
    set status [catch {source $::env(FLOW_DIR)/sdc/$mode.sdc} message]
    set said [sta::redirect_string_end]
    if {$status} { lappend failures "sdc $mode: $message" }
    foreach line [split $said "\n"] {
        if {[regexp -nocase {not found|warning|error} $line]} { lappend failures "sdc $mode: $line" }
    }
}

# MACROS
set dbu [$block getDbUnitsPerMicron]
set grid [expr {round(0.005 * $dbu)}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { lappend failures "macro $name is not fixed" }
    if {[$inst getOrient] ni {R0 MX}} { lappend failures "macro $name is turned to [$inst getOrient]" }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} { lappend failures "macro $name is off the manufacturing grid" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name leaves the core"
    }
}
foreach first $macros {
    foreach second $macros {
        lassign $first a ax0 ay0 ax1 ay1
        lassign $second b bx0 by0 bx1 by1
        if {$a < $b && $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} { lappend failures "macros $a and $b overlap" }
    }
}
if {[llength $macros] != 10} { lappend failures "[llength $macros] macros placed, ten expected" }

# SUPPLIES
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}
# Cells are not on rows yet, so the grid is judged alone, down to every SRAM supply pin.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} { lappend failures "grid $net: $message" }
}

# The grid check counts a macro pin as reached through the macro itself, so each SRAM
# supply pin must also carry a grid via from Metal4 up.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        set vias {}
        foreach swire [[$iterm getNet] getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia]} continue
                set via [expr {[$wire getTechVia] ne "NULL" ? [$wire getTechVia] : [$wire getBlockVia]}]
                if {[[$via getBottomLayer] getName] ne "Metal4"} continue
                if {[$wire xMax] < [$box xMin] || [$wire xMin] > [$box xMax] || [$wire yMax] < [$box yMin] || [$wire yMin] > [$box yMax]} continue
                lappend vias [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
            }
        }
        set reached 0
        foreach shape [$iterm getGeometries] {
            lassign $shape layer rect
            foreach via $vias {
                lassign $via x0 y0 x1 y1
                if {$x0 < [$rect xMax] && [$rect xMin] < $x1 && $y0 < [$rect yMax] && [$rect yMin] < $y1} { set reached 1; break }
            }
            if {$reached} break
        }
        if {!$reached} { lappend failures "grid misses [$inst getName]/[[$iterm getMTerm] getName]" }
    }
}

# VERDICT
foreach failure [lrange $failures 0 50] { puts "FAIL $failure" }
if {[llength $failures]} {
    puts "ci-flow: [llength $failures] failures"
    exit 1
}
puts "ci-flow: constraints, macros and supplies pass"
