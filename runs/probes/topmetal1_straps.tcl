# Lists the TopMetal1 supply shapes of a database and its TopMetal1 tracks (runs/15).
# Run: DB=<odb> openroad -exit -no_init -threads 1 runs/probes/topmetal1_straps.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set l [$tech findLayer TopMetal1]
set dbu [$block getDbUnitsPerMicron]
set xs {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach sw [$net getSWires] { foreach b [$sw getWires] {
    if {[$b isVia]} continue
    if {[$b getTechLayer] ne $l} continue
    lappend xs [list [expr {[$b xMin]/double($dbu)}] [expr {[$b xMax]/double($dbu)}] [expr {[$b yMin]/double($dbu)}] [expr {[$b yMax]/double($dbu)}] [$net getName]]
  }}
}
foreach x [lsort -real -index 0 $xs] { puts "TM1 $x" }
set g [$block findTrackGrid $l]
puts "tracks x: [lrange [$g getGridX] 0 5] n=[llength [$g getGridX]]"
puts "die [[$block getDieArea] xMax] core [[$block getCoreArea] xMin]"
