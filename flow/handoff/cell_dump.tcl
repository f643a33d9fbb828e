read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} { format %.2f [expr {double($value) / $::dbu}] }

# CELLS
# One line a cell with its box and the signal nets it shares with few others, which
# the picture uses to place unnamed cells in the unit of their neighbours. Fill, decap,
# tap and antenna cells are left out.
set handle [open $::env(PICTURE_CELLS) w]
set die [$block getDieArea]
puts $handle "die\t-\t[microns [$die xMin]]\t[microns [$die yMin]]\t[microns [$die xMax]]\t[microns [$die yMax]]"
set core [$block getCoreArea]
puts $handle "core\t-\t[microns [$core xMin]]\t[microns [$core yMin]]\t[microns [$core xMax]]\t[microns [$core yMax]]"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(fill|decap|antennanp|Filler)|^bondpad} $name]} continue
    set kind [expr {[$master isBlock] ? "macro" : ([$master isPad] || [string match sg13g2_Corner $name] ? "pad" : "cell")}]
    set box [$inst getBBox]
    set nets {}
    if {$kind eq "cell"} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
            if {[llength [$net getITerms]] > 64} continue
            lappend nets [$net getId]
        }
    }
    puts $handle "$kind\t[$inst getName]\t[microns [$box xMin]]\t[microns [$box yMin]]\t[microns [$box xMax]]\t[microns [$box yMax]]\t[join $nets ,]"
}
close $handle
