source $::env(FLOW_DIR)/setup.tcl
load_stage route
set ::clock_tree_built 1
source $flow_sdc
set block [ord::get_db_block]

# PARASITICS
# Global route estimates the wires, and setup slack read 0.9 ns worse once the routed
# chip was extracted. The round repairs on parasitics extracted from the routed wires
# with the kit's rules, read for both corners.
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

# REPAIR
# A net that the resizer creates or joins has no extracted wires, and the resizer
# then sees it without any (EST-0027; estimating first and reading the extraction
# over it stops on EST-0104). Design repair so drove a 600 um SRAM address net from a
# single buf_1 and left a 3.2 ns edge. Setup is therefore repaired by sizing and pin
# swaps alone, which keep every net's extracted wires, and hold by buffers beside
# their loads. Hold keeps a margin of 50 ps for the difference between this
# extraction and the sign-off's own.
timed "repair" {
    remove_fillers
    global_route -start_incremental
    repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffering -skip_gate_cloning -skip_buffer_removal
    repair_timing -hold -hold_margin 0.05

    # On the routed chip the resizer can find no place for a buffer at a scan-in
    # pad, whose loads sit behind the don't-touch chain-head delay (RSZ-3009). The
    # shift round then ends there, and its constraints are set back here.
    if {[catch {shift_hold_round 0.05} message]} {
        puts "eco: shift hold round stopped: $message"
        unset_input_delay -clock clk_core -min [get_ports {sw_rxd[0] sw_rxd[1] sw_rxd[2] sw_rxd[3] rd_rxd[0] rd_rxd[1] rd_rxd[2] rd_rxd[3]}]
        set_input_delay -clock clk_sw -min 1.0 [get_ports {sw_rxd[*] sw_rx_dv}]
        set_input_delay -clock clk_rd -min 1.0 [get_ports {rd_rxd[*] rd_rx_dv}]
        unset_case_analysis [get_ports rst_n]
        set_case_analysis 0 $test_mode_pin
    }
    join_fences
    detailed_placement
    check_placement
    global_route -end_incremental -allow_congestion
}

# ROUTE
# Routing only the changed nets, with every other wire read back, left the router
# about 200,000 markers after a repair of this size, and it stops on the off-grid
# jogs that it wrote at the SRAM and pad pins (DRT-1010). An incremental global route
# of the changed nets followed by a detailed route of the whole chip still left 286
# markers after ten rounds, most of them on TopMetal1. Every signal wire is therefore
# taken out, and the chip is routed again from pin access and global routing, as the
# first route was.
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-Metal5
set route_args [list -output_drc $build/eco_drc.rpt -verbose 1 -droute_end_iter 10]
timed "route" {
    pin_access
    global_route -allow_congestion -congestion_iterations 10 -congestion_report_file $build/eco_congestion.rpt
    detailed_route {*}$route_args
}

# ANTENNAS
timed "antenna check" {
    set antenna_nets [check_antennas -report_file $build/eco_antennas.rpt]
}
if {$antenna_nets} {
    timed "antenna repair and reroute" {
        remove_fillers
        repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
        filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
        global_connect
        detailed_route {*}$route_args
        set antenna_nets [check_antennas -report_file $build/eco_antennas.rpt]
    }
}

# RESULT
# A round that leaves more router markers than the first route is not taken. The
# routed database from before the round goes on to the GDS instead, and this one is
# kept for a look.
set handle [open $build/route_drc.rpt]
set route_violations [regexp -all {violation type} [read $handle]]
close $handle
set violations [drt::detailed_route_num_drvs]
set routed [design_is_routed]
puts "eco route: $violations violations (first route $route_violations), $antenna_nets antenna nets, [expr {$routed ? "every net routed" : "nets left open"}]"
if {$violations <= $route_violations && $routed} {
    write_db $build/eco.odb
} else {
    write_db $build/eco_rejected.odb
    file copy -force $build/route.odb $build/eco.odb
    puts "eco: round not taken, the routed database goes on unchanged"
}
