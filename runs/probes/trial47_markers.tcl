# Trial 47 (runs/15): detailed route of a global-routed database for ITERS + 1 rounds,
# with the marker report, to read where the markers of a route that does not converge sit.
# Run: ITERS=5 OUT=<folder> FLOW_DIR=flow BUILD_DIR=<build>/casarca FLOW_SDC=flow/sdc/flow.sdc NUM_CORES=8 \
#      openroad -exit -no_init -threads 8 runs/probes/trial47_markers.tcl
source $::env(FLOW_DIR)/setup.tcl
load_stage grt
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-Metal5
detailed_route -output_drc $::env(OUT)/drc.rpt -verbose 1 -droute_end_iter $::env(ITERS)
puts "markers [drt::detailed_route_num_drvs]"
write_db $::env(OUT)/drt.odb
