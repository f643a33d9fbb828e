# Placement repairs setup alone, so only the slow corner is loaded.
set ::env(FLOW_CORNERS) slow
source $::env(FLOW_DIR)/setup.tcl
load_stage global_place

# LEGALIZATION
join_fences
set_placement_padding -global -left 1 -right 1
detailed_placement

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
join_fences
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
write_db $build/place.odb
