# Trial 51b: flow/eco.tcl's marker reroute (nets with a wire segment within 15 um of a marker) on run 48's rejected ECO database (runs/15).
# Run: NEAR_PROCS=<file> SRC=<eco_rejected.odb> DRC=<eco_drc.rpt> OUT=<folder> FLOW_DIR=flow BUILD_DIR=<build>/casarca \
#      FLOW_SDC=flow/sdc/flow.sdc NUM_CORES=8 openroad -exit -no_init -threads 8 runs/probes/trial51b_marker_reach.tcl
source $::env(FLOW_DIR)/setup.tcl
read_db $::env(SRC)
set block [ord::get_db_block]
# The marker_reach, marker_boxes and nets_near block of flow/eco.tcl (MARKERS), saved as near_procs.tcl.
source $::env(NEAR_PROCS)
set n 0
foreach name [nets_near [marker_boxes $::env(DRC)]] { odb::dbWire_destroy [[$block findNet $name] getWire]; incr n }
puts "nets rerouted: $n"
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-Metal5
detailed_route -output_drc $::env(OUT)/drc.rpt -verbose 1 -droute_end_iter 30
puts "markers after: [drt::detailed_route_num_drvs]"
puts "antenna nets: [check_antennas]"
