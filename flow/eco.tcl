source $::env(FLOW_DIR)/setup.tcl
load_stage route
set ::clock_tree_built 1
source $flow_sdc
set block [ord::get_db_block]

# PARASITICS
# Nets that cross a macro stack must go round its end, since the macros block Metal1
# to Metal4 and Metal5 runs across them. Their routed wires came out up to twice the
# global-route estimate, and the lookup's match bits missed setup by 2.1 ns that
# global route had shown met. The round repairs on parasitics extracted from the
# routed wires with the kit's rules, read for both corners.
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
timed "extraction" {
    define_process_corner -ext_model_index 0 routed
    extract_parasitics -ext_model_file $rules
    write_spef $build/eco.spef
    foreach corner $corners {
        read_spef -corner $corner $build/eco.spef
    }
    report_worst_slack -max -digits 3
    report_tns -digits 3
    report_worst_slack -min -digits 3
}

# LAYERS
# Layer limits and adjustments live in the session only, so they are set again
# as at global route.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.45
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.0
set_global_routing_layer_adjustment TopMetal1 0.5

# The pins that each net reaches and the place of each cell, so that the nets which
# the repair touches can be found and routed again.
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}

proc cell_state {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

set pins_before {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set pins_before [$net getName] [net_pins $net]
}
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_state $inst]
}

# REPAIR
# Slew and capacitance keep a margin of 10%, and hold one of 50 ps, for the
# difference between this extraction and the sign-off's own.
timed "repair" {
    remove_fillers
    global_route -start_incremental
    unset_case_analysis $test_mode_pin
    repair_design -slew_margin 10 -cap_margin 10
    set_case_analysis 0 $test_mode_pin
    repair_timing -setup -setup_margin 0.05 -repair_tns 100
    repair_timing -hold -hold_margin 0.05
    shift_hold_round 0.05
    join_fences
    detailed_placement
    check_placement
}

# TOUCHED NETS
# A net is routed again when its pins changed or when a cell on it was added,
# resized or moved.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} { dict set touched $name $net }
}
# Pad and macro nets are routed again too. The router meets the pins of the pads and
# of the SRAMs off the track grid, since the SRAM's pin pitch is no multiple of the
# 0.48 um Metal2 pitch, and writes a non-orthogonal jog there, on which it stops when
# it reads the wire back (DRT-1010).
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match sg13g2_IOPad* [$master getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [dict size $touched] nets to route again"

# ROUTE
# Should the router still stop on a wire that it cannot read, every signal wire is
# taken out and the whole chip is routed again along the global routes.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-Metal5
set route_args [list -output_drc $build/eco_drc.rpt -verbose 1 -droute_end_iter 10]
timed "incremental route" {
    global_route -end_incremental -allow_congestion
    if {[catch {detailed_route {*}$route_args} message]} {
        puts "eco: incremental route stopped ($message), routing every net again"
        foreach net [$block getNets] {
            if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        detailed_route {*}$route_args
    }
}
timed "antenna check" {
    set antenna_nets [check_antennas -report_file $build/eco_antennas.rpt]
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

# RESULT
# As after the first route, a round that is not clean still goes on to the GDS, so
# that sign-off reports what is left.
set violations [drt::detailed_route_num_drvs]
puts "eco route: $violations violations, $antenna_nets antenna nets, [expr {[design_is_routed] ? "every net routed" : "nets left open"}]"
write_db $build/eco.odb
