# Placement repairs setup alone, so only the slow corner is loaded.
set ::env(FLOW_CORNERS) slow
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan.tcl
load_stage floorplan

# GLOBAL PLACEMENT
set_placement_padding -global -left 1 -right 1
global_placement -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1 -skip_io -timing_driven -routability_driven

# SCAN CHAINS
stitch_scan_chains $build/scan_chains.txt

# ELECTRICAL REPAIR
# Test mode is freed here, because repair leaves a net that case analysis holds
# constant unbuffered, and scan_en then reached 7,417 pins from one gate.
estimate_parasitics -placement
unset_case_analysis $test_mode_pin
repair_design
set_case_analysis 0 $test_mode_pin
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
global_connect
write_db $build/global_place.odb

# TIMING AT GLOBAL PLACEMENT
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $build/global_place_timing.rpt
