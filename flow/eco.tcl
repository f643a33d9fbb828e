source $::env(FLOW_DIR)/setup.tcl
load_stage route
set ::clock_tree_built 1
source $flow_sdc

# PARASITICS
# A round starts from the sign-off extraction, one SPEF per corner.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF_DIR)/$corner.spef
}

# REPAIR
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin 0.03
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build/eco_drc.rpt
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
write_db $build/eco.odb
