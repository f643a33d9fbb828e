source $::env(FLOW_DIR)/setup.tcl
load_stage place

# CLOCK TREE
# Liberty's fanout limit of 8 binds the tree too, so leaf clusters hold eight sinks.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 100 -apply_ndr none

# TDO CLOCK
# tdo has only the low half of the TCK period for its pad, so its registers take TCK
# straight from the pad through one inverter of their own, ahead of the tree.
source $::env(FLOW_DIR)/scan.tcl
set block [ord::get_db_block]
set tdo_pad [pad_instance tdo]
set tck_root [pad_net tck p2c]
set inverter [odb::dbInst_create $block [master_named sg13g2_inv_4] tdo_clock_inv]
set early [odb::dbNet_create $block tdo_clock]
[$inverter findITerm A] connect $tck_root
[$inverter findITerm Y] connect $early
foreach pin {c2p c2p_en} {
    set register [[driver_of [[$tdo_pad findITerm $pin] getNet]] getInst]
    if {[clock_domain $register] ne "tck:1"} { error "[$register getName] is not clocked by the falling TCK edge" }
    connect_pin $register CLK $early
    $inverter setLocation {*}[$register getLocation]
}
$inverter setPlacementStatus PLACED
global_connect
set_placement_padding -global -left 1 -right 1
detailed_placement

# Port budgets follow the built tree, so the SDC is read again with propagated clocks.
set ::clock_tree_built 1
source $flow_sdc
estimate_parasitics -placement
report_clock_skew -digits 3
report_clock_latency -digits 3 > $build/cts_latency.rpt

# TIMING REPAIR
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05 -allow_setup_violations
detailed_placement
check_placement
global_connect

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
write_db $build/cts.odb
