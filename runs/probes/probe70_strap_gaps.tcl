# Probe 70 (runs/18): TopMetal1 global-route guides per strap gap over each macro, counted at the
# macro's mid-height, against the gap's tracks that keep TopMetal1 spacing to both straps; before the
# ECO round's repair (the route's guides) and after it (the repair's incremental global route, from
# flow/eco.tcl as it stands, LAYERS to ROUTE). A gap with more guides than tracks is printed as over.
# Run: BUILD_DIR=<folder with route.odb, views, scan_chains.txt, eco_slow.spef, eco_fast.spef>
#      FLOW_DIR=flow FLOW_SDC=flow/sdc/flow.sdc NUM_CORES=4 openroad -exit -no_init -threads 4 \
#      runs/probes/probe70_strap_gaps.tcl
source $::env(FLOW_DIR)/setup.tcl
set eco_pass 1
set eco_from route
set eco_name eco
load_stage route
set ::clock_tree_built 1
source $flow_sdc
set block [ord::get_db_block]
set capacitance_spread $::rc_spread
foreach corner $::corners { read_spef -corner $corner $::build/eco_$corner.spef }
set dbu [$block getDbUnitsPerMicron]
set tech [$block getTech]
set tm1 [$tech findLayer TopMetal1]
# Straps: TopMetal1 supply wires taller than 500 um.
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach sw [$net getSWires] { foreach w [$sw getWires] {
    if {[$w getTechLayer] ne $tm1 || [$w isVia]} continue
    if {[$w getDY] > 500 * $dbu} { lappend straps [list [$w xMin] [$w xMax] [$w yMin] [$w yMax]] }
  } }
}
set straps [lsort -integer -index 0 $straps]
puts "straps: [llength $straps]"
# TopMetal1 track grid.
set grid [$block findTrackGrid $tm1]
set xs [$grid getGridX]
set half [expr {[$tm1 getWidth] / 2}]
set space [$tm1 getSpacing]
set macros {}
foreach inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set b [$inst getBBox]; lappend macros [list [$inst getName] [$b xMin] [$b yMin] [$b xMax] [$b yMax]] } }
proc gap_demand {tag} {
  global straps xs half space macros dbu
  set block [ord::get_db_block]
  foreach m $macros {
    lassign $m name mx0 my0 mx1 my1
    set y [expr {($my0 + $my1) / 2}]
    for {set i 0} {$i < [llength $straps] - 1} {incr i} {
      lassign [lindex $straps $i] ax0 ax1 ay0 ay1
      lassign [lindex $straps [expr {$i+1}]] bx0 bx1 by0 by1
      if {$ax1 < $mx0 || $bx0 > $mx1 || $ay0 > $y || $ay1 < $y} continue
      set tracks 0
      foreach x $xs { if {$x - $half - $ax1 >= $space && $bx0 - $x - $half >= $space} { incr tracks } }
      set gap([list $name $ax1 $bx0]) [list $tracks $y]
    }
  }
  array set dem {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach g [$net getGuides] {
      if {[[$g getLayer] getName] ne "TopMetal1"} continue
      set b [$g getBox]
      foreach key [array names gap] {
        lassign $key name gx0 gx1
        set y [lindex $gap($key) 1]
        if {[$b yMin] <= $y && [$b yMax] >= $y && [$b xMax] > $gx0 && [$b xMin] < $gx1} { lappend dem($key) [$net getName] }
      }
    }
  }
  set over 0
  foreach key [lsort [array names gap]] {
    lassign $key name gx0 gx1
    set tracks [lindex $gap($key) 0]
    set n [expr {[info exists dem($key)] ? [llength [lsort -unique $dem($key)]] : 0}]
    if {$n > $tracks} { incr over; puts [format "%s over: %s gap %.2f-%.2f tracks %d guides %d %s" $tag $name [expr {$gx0/double($dbu)}] [expr {$gx1/double($dbu)}] $tracks $n [lsort -unique $dem($key)]] }
  }
  puts "$tag: [array size gap] gaps, $over over their tracks"
}
gap_demand before
set handle [open $::env(FLOW_DIR)/eco.tcl]
set text [read $handle]
close $handle
set first [string first "# LAYERS" $text]
set last [string first "# ROUTE\n" $text $first]
set section [string range $text $first [expr {$last - 1}]]
set section [string map [list "global_route -end_incremental -allow_congestion" "global_route -end_incremental -allow_congestion -congestion_report_file $::build/eco_congestion.rpt"] $section]
eval $section
gap_demand after
