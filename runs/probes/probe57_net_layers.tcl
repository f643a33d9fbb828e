# Probe 57 (runs/16): routed length per layer (um), via counts, guide boxes per layer and pin locations
# of the nets that named instances drive.
# Run: DB=<odb> INSTS="inst ..." openroad -exit -no_init -threads 1 runs/probes/probe57_net_layers.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set decoder [odb::dbWireDecoder]
foreach iname $::env(INSTS) {
  set inst [$block findInst $iname]
  if {$inst eq "NULL"} { puts "$iname: none"; continue }
  foreach it [$inst getITerms] {
    if {![$it isOutputSignal]} continue
    set net [$it getNet]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    set len [dict create]
    if {$wire ne "NULL"} {
      $decoder begin $wire
      set point {}; set layer ""
      while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} { set layer [[$decoder getLayer] getName]; set point {} ; continue }
        if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
          set p [$decoder getPoint]
          if {[llength $point]} { dict incr len $layer [expr {(abs([lindex $p 0]-[lindex $point 0]) + abs([lindex $p 1]-[lindex $point 1]))/1000}] }
          set point [lrange $p 0 1]; continue
        }
        if {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
          set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
          set b [[$via getBottomLayer] getName]; set t [[$via getTopLayer] getName]
          dict incr len "via_$b"; set layer [expr {$layer eq $b ? $t : $b}]
        }
      }
    }
    set g [dict create]
    foreach guide [$net getGuides] { dict incr g [[$guide getLayer] getName] }
    set pins {}
    foreach s [$net getITerms] { lappend pins "[[$s getInst] getName]@[lmap v [[$s getInst] getLocation] {expr {$v/1000}}]" }
    puts "$iname -> [$net getName]: wire {$len} guides {$g} pins {$pins}"
  }
}
