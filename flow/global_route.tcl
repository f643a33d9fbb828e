source $::env(FLOW_DIR)/setup.tcl
load_stage cts
set ::clock_tree_built 1
source $flow_sdc
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# TRACKS
# Metal1 to Metal5 are laid again on the cells' grid (0.48 across, 0.42 along the
# rows), whatever an older floorplan wrote, because the router takes far longer
# with tracks that miss the pins.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    if {$grid ne "NULL"} { odb::dbTrackGrid_destroy $grid }
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}

# PORT PINS
# Bond pad placement leaves a second pin on TopMetal2 for each signal port, and
# the detailed router stops on a port with two pins (DRT-0302). The TopMetal1
# pin over the pad cell's own pad pin is kept.
set removed_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [lmap bpin [$bterm getBPins] {
        list $bpin [tcl::mathfunc::min {*}[lmap box [$bpin getBoxes] {[$box getTechLayer] getRoutingLevel}]]
    }]
    foreach entry [lrange [lsort -integer -index 1 $pins] 1 end] {
        odb::dbBPin_destroy [lindex $entry 0]
        incr removed_pins
    }
}
puts "port pins removed: $removed_pins"

# LAYERS
# Signals use Metal2 to TopMetal1, so that a net can cross a macro stack on
# TopMetal1 instead of going round its end. The lower layers are derated most,
# because crowding Metal2 slows detailed routing far more than it helps. Metal5 keeps
# its full capacity, since it is the only horizontal layer across the stacks.
# TopMetal1 loses the tracks beside its straps to blockages during the global route
# (strap_spacing_blockages in flow/setup.tcl), not to an adjustment. The clock
# range ends at Metal5, but the router does not hold every clock net to it: trial
# 50's route carried 8 clock-tree nets across macro stacks on TopMetal1 (2,804 um,
# runs/16), and the ECO round lets the clock nets that it reroutes do the same.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.45
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.0
# TopMetal1's tracks lie at its width plus spacing (flow/floorplan.tcl), and the
# tracks beside its straps are blocked for the global route, so it needs no
# adjustment.
set_global_routing_layer_adjustment TopMetal1 0.0

# MACRO BLOCKAGES
# The SRAM abstract leaves gaps on Metal4 between its supply pins, and a net that
# came down from TopMetal1 at a stack end was routed into them, shorting a supply
# pin. Every macro is blocked on Metal4 over its whole outline. Its signal pins are
# on Metal2 and are reached from outside the outline.
set metal4 [$tech findLayer Metal4]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    odb::dbObstruction_create $block $metal4 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# SRAM ANTENNA CELLS
# The router's antenna check trusts the macro abstract, while the strict deck
# counts a gate whose only driver joins it on a higher metal. Every SRAM input
# gets a diode just outside the macro edge nearest its pin, and every gate that
# an SRAM output drives gets one beside it.
set antenna_master [master_named sg13g2_antennanp]
set antenna_count 0
set halo [expr {round(2.5 * $dbu)}]
set row_height [expr {round(3.78 * $dbu)}]
set antenna_width [$antenna_master getWidth]

proc add_antenna {net x y} {
    set inst [odb::dbInst_create $::block $::antenna_master antenna_sram_$::antenna_count]
    [$inst findITerm A] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr ::antenna_count
}

timed "SRAM antenna cells" {
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        set box [$macro getBBox]
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[$iterm isInputSignal]} {
                set pin [$iterm getBBox]
                set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
                set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
                set edges [list \
                    [list [expr {$y - [$box yMin]}] [expr {$x - $antenna_width / 2}] [expr {[$box yMin] - $halo - $row_height}]] \
                    [list [expr {[$box yMax] - $y}] [expr {$x - $antenna_width / 2}] [expr {[$box yMax] + $halo}]] \
                    [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $halo - $antenna_width}] [expr {$y - $row_height / 2}]] \
                    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $halo}] [expr {$y - $row_height / 2}]]]
                lassign [lindex [lsort -integer -index 0 $edges] 0] -> place_x place_y
                add_antenna $net $place_x $place_y
            } elseif {[$iterm isOutputSignal]} {
                foreach sink [$net getITerms] {
                    if {![$sink isInputSignal] || [$sink getInst] eq $macro} continue
                    add_antenna $net {*}[[$sink getInst] getLocation]
                }
            }
        }
    }
    puts "SRAM antenna cells: $antenna_count"
    if {!$antenna_count} { error "no SRAM pin found for antenna cells" }

    global_connect
    set_placement_padding -global -left 1 -right 1
    detailed_placement
    check_placement
}

# GLOBAL ROUTE
# Overflow that ten rounds leave is written to the congestion report and carried
# into detailed routing, which usually clears a few dozen gcells. More rounds took
# a minute each and left as much.
timed "pin access" {
    pin_access
}
set strap_blockages [strap_spacing_blockages]
timed "global route" {
    global_route -allow_congestion -congestion_iterations 10 -congestion_report_file $build/congestion.rpt -verbose
}

# TIMING REPAIR AT GLOBAL ROUTE
# Placement parasitics miss the detours around the macro stacks, and long nets that
# looked short at the tree stage are repaired again on the routed estimate. Each
# repair is followed by legalization and by routing only the nets that it moved.
proc reroute_changed {} {
    global_route -start_incremental
    join_fences
    detailed_placement
    global_route -end_incremental -allow_congestion -congestion_report_file $::build/congestion.rpt
}

timed "repair at global route" {
    estimate_parasitics -global_routing
    unset_case_analysis $test_mode_pin
    repair_design
    set_case_analysis 0 $test_mode_pin
    reroute_changed
    estimate_parasitics -global_routing
    repair_timing -setup -setup_margin 0.05 -repair_tns 100
    repair_timing -hold -hold_margin 0.05
    reroute_changed
}

# ANTENNA REPAIR
timed "antenna repair" {
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20 -allow_congestion
    check_placement
    check_antennas -report_file $build/grt_antennas.rpt
}

# TIMING AT GLOBAL ROUTE
timed "parasitics and timing" {
    estimate_parasitics -global_routing
    puts [format "global route setup (slow): WNS %.3f ns, TNS %.3f ns" \
        [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow]]
    puts [format "global route hold (fast): WNS %.3f ns, TNS %.3f ns" \
        [sta::worst_slack -min -corner fast] [sta::total_negative_slack -min -corner fast]]
}

remove_blockages $strap_blockages

# FILL
# Fill goes in ahead of the router, which then keeps Metal1 clean around it. The
# kit's decap cells stay out of the list, because they break M1.b.
timed "filler placement" {
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement
}

write_db $build/grt.odb
