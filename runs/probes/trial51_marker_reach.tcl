# Trial 51: markers the ECO round's marker reroute keeps (run 48): every signal net whose
# wire segment (joined across paths) reaches within WINDOW um of a marker loses its wires,
# then the router runs again (runs/15).
# Run: SRC=<eco_rejected.odb> DRC=<eco_drc.rpt> WINDOW=15 OUT=<folder> FLOW_DIR=flow BUILD_DIR=<build>/casarca \
#      FLOW_SDC=flow/sdc/flow.sdc NUM_CORES=8 openroad -exit -no_init -threads 8 runs/probes/trial51_marker_reach.tcl
source $::env(FLOW_DIR)/setup.tcl
read_db $::env(SRC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set window [expr {round($::env(WINDOW) * $dbu)}]
set boxes {}
set handle [open $::env(DRC)]
foreach line [split [read $handle] \n] {
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
        lappend boxes [list [expr {round($x0*$dbu) - $window}] [expr {round($y0*$dbu) - $window}] [expr {round($x1*$dbu) + $window}] [expr {round($y1*$dbu) + $window}]]
    }
}
close $handle
puts "markers: [llength $boxes]"
set destroyed 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set hit 0
    $decoder begin $wire
    set last {}
    while {!$hit && [set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op != $odb::dbWireDecoder_POINT && $op != $odb::dbWireDecoder_POINT_EXT} continue
        lassign [$decoder getPoint] x y
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            # a segment from the last point counts by its box
            if {[llength $last]} { lassign $last lx ly } else { set lx $x; set ly $y }
            if {max($x,$lx) >= $x0 && min($x,$lx) <= $x1 && max($y,$ly) >= $y0 && min($y,$ly) <= $y1} { set hit 1; break }
        }
        set last [list $x $y]
    }
    if {$hit} { odb::dbWire_destroy $wire; incr destroyed }
}
puts "nets rerouted: $destroyed"
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-Metal5
detailed_route -output_drc $::env(OUT)/drc.rpt -verbose 1 -droute_end_iter 30
puts "markers after: [drt::detailed_route_num_drvs]"
puts "antenna nets: [check_antennas]"
write_db $::env(OUT)/marker51.odb
