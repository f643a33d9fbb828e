source $::env(FLOW_DIR)/setup.tcl
load_stage route
set ::clock_tree_built 1
source $flow_sdc

# PARASITICS
# A round starts from the sign-off extraction, one SPEF per corner.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF_DIR)/$corner.spef
}

# LAYERS
# Layer limits and adjustments live in the session only, so they are set again
# as at global route.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.45
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.0

# REPAIR
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin 0.03
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build/eco_drc.rpt -verbose 1
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

# RESULT
set violations [drt::detailed_route_num_drvs]
set antenna_nets [check_antennas -report_file $build/eco_antennas.rpt]
puts "eco route: $violations violations, $antenna_nets antenna nets"
if {$violations || $antenna_nets} {
    write_db $build/eco_failed.odb
    error "ECO routing not clean, see eco_drc.rpt and eco_antennas.rpt"
}
write_db $build/eco.odb
