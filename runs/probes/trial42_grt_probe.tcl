# Trial 42 (runs/14): global-route probe on the first route's database with its wires
# taken out and the ECO round's layer settings, for the TopMetal1 use of single nets.
# Run: PROBE_EXTRACT=0 PROBE_TM1=0.5 PROBE_FILL=1 PROBE_ARGS="" \
#      FLOW_DIR=flow BUILD_DIR=<build>/casarca FLOW_SDC=flow/sdc/flow.sdc NUM_CORES=4 \
#      openroad -exit -no_init -threads 4 runs/probes/trial42_grt_probe.tcl
source $::env(FLOW_DIR)/setup.tcl
load_stage route
set ::clock_tree_built 1
source $flow_sdc
set block [ord::get_db_block]
if {$::env(PROBE_EXTRACT)} {
    define_process_corner -ext_model_index 0 routed
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
}
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.45
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.0
set_global_routing_layer_adjustment TopMetal1 $::env(PROBE_TM1)
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
if {$::env(PROBE_FILL)} { remove_fillers }
pin_access
global_route -allow_congestion -congestion_iterations 10 -verbose {*}$::env(PROBE_ARGS)
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3
foreach pin {_81982_/Y wire1087/X _44152_/X macro_input_15213154/X macro_input_51313515/X} {
    set net [get_nets -of_objects [get_pins $pin]]
    puts "net at $pin: [get_full_name $net] cap [format %.4f [sta::net_capacitance $net [sta::cmd_corner] max]]"
}
