# Probe 58 (runs/16): TopMetal1 wire on clock-tree nets.
# Run: DB=<odb> openroad -exit -no_init -threads 1 runs/probes/probe58_clock_topmetal1.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set decoder [odb::dbWireDecoder]
set tm1 0; set n 0; set types [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  set isclk [expr {[$net getSigType] eq "CLOCK" || [string match clknet* $name] || [string match clock_slew_net* $name] || [string match skew_net* $name]}]
  if {!$isclk} continue
  dict incr types [$net getSigType]
  set wire [$net getWire]; if {$wire eq "NULL"} continue
  $decoder begin $wire
  set point {}; set layer ""; set len 0
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} { set layer [[$decoder getLayer] getName]; set point {}; continue }
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set p [$decoder getPoint]
      if {[llength $point] && $layer eq "TopMetal1"} { incr len [expr {abs([lindex $p 0]-[lindex $point 0]) + abs([lindex $p 1]-[lindex $point 1])}] }
      set point [lrange $p 0 1]; continue
    }
    if {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
      set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      set b [[$via getBottomLayer] getName]; set t [[$via getTopLayer] getName]
      set layer [expr {$layer eq $b ? $t : $b}]
    }
  }
  if {$len} { incr n; incr tm1 $len; puts "TM1 $name [$net getSigType] [expr {$len/1000}] um" }
}
puts "clock nets by type: $types; with TopMetal1: $n, [expr {$tm1/1000}] um"
