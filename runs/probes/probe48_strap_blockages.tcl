# Probe 48 (runs/15): the global route of a tree database with the TopMetal1 strap
# spacing blockages of flow/setup.tcl, for the layer's resources in the router's table.
# Run: FLOW_DIR=flow BUILD_DIR=<build>/casarca FLOW_SDC=flow/sdc/flow.sdc NUM_CORES=4 \
#      openroad -exit -no_init -threads 4 runs/probes/probe48_strap_blockages.tcl
source $::env(FLOW_DIR)/setup.tcl
load_stage cts
set block [ord::get_db_block]
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.45
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.0
set_global_routing_layer_adjustment TopMetal1 0.0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [lmap bpin [$bterm getBPins] { list $bpin [tcl::mathfunc::min {*}[lmap box [$bpin getBoxes] {[$box getTechLayer] getRoutingLevel}]] }]
    foreach entry [lrange [lsort -integer -index 1 $pins] 1 end] { odb::dbBPin_destroy [lindex $entry 0] }
}
pin_access
set b [strap_spacing_blockages]
global_route -allow_congestion -congestion_iterations 10 -verbose
remove_blockages $b
puts "obstructions left on TopMetal1: [llength [lsearch -all [lmap o [$block getObstructions] {[[$o getBBox] getTechLayer] getName}] TopMetal1]]"
