source $::env(FLOW_DIR)/setup.tcl
load_stage cts
set ::clock_tree_built 1
source $flow_sdc

# LAYERS
# Signals and clocks use Metal2 to TopMetal1. The lower layers are derated most,
# because crowding Metal2 slows detailed routing far more than it helps.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15

# GLOBAL ROUTE
global_route -congestion_iterations 50 -congestion_report_file $build/congestion.rpt
repair_antennas -iterations 5 -ratio_margin 20
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# DETAILED ROUTE
# Fill goes in ahead of the router, which then keeps Metal1 clean around it. The
# kit's decap cells stay out of the fill list.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
detailed_route -output_drc $build/route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas
write_db $build/route.odb
