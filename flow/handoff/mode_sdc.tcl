source [file join [file dirname [info script]] corners.tcl]
set mode $::env(MODE)

foreach library [corner_libraries slow_1p08V_125C] { read_liberty $library }
read_db $::env(BUILD_DIR)/final.odb

# The sign-off times the routed tree, so the mode files see it built.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/sdc/$mode.sdc
write_sdc -no_timestamp -digits 6 $::env(HANDOFF_DIR)/$::env(DESIGN_TOP)_$mode.sdc
puts "sdc $mode: [llength [all_clocks]] clocks"
