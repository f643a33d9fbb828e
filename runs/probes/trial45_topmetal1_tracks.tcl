# Trial 45 (runs/14): TopMetal1 tracks at width plus spacing on the first route's netlist,
# every signal wire taken out, routed again from pin access.
# Run: TM1_PITCH=3.28 TM1_ADJ=0.0 TM1_GRT_ONLY=0 OUT=<folder> FLOW_DIR=flow BUILD_DIR=<build>/casarca \
#      FLOW_SDC=flow/sdc/flow.sdc NUM_CORES=8 openroad -exit -no_init -threads 8 runs/probes/trial45_topmetal1_tracks.tcl
source $::env(FLOW_DIR)/setup.tcl
load_stage route
set ::clock_tree_built 1
source $flow_sdc
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set layer [$tech findLayer TopMetal1]
odb::dbTrackGrid_destroy [$block findTrackGrid $layer]
make_tracks TopMetal1 -x_offset 1.64 -x_pitch $::env(TM1_PITCH) -y_offset 1.64 -y_pitch $::env(TM1_PITCH)
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.45
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.0
set_global_routing_layer_adjustment TopMetal1 $::env(TM1_ADJ)
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
pin_access
global_route -allow_congestion -congestion_iterations 10 -verbose
set nets {u_core.u_lookup.template_match\[3\] net1087 _09272_ net13153 net13514}
foreach n $nets { report_wire_length -net [get_nets $n] -global_route }
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3
if {$::env(TM1_GRT_ONLY)} { exit }
detailed_route -output_drc $::env(OUT)/drc.rpt -verbose 1 -droute_end_iter 30
foreach n $nets { report_wire_length -net [get_nets $n] -detailed_route }
puts "markers [drt::detailed_route_num_drvs]"
write_db $::env(OUT)/tm1.odb
