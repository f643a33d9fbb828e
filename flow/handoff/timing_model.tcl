source [file join [file dirname [info script]] corners.tcl]
set corner $::env(CORNER)
set top $::env(DESIGN_TOP)

# One corner a session: with several corners loaded the model of a fast corner takes
# the slow delays.
foreach library [corner_libraries $corner] { read_liberty $library }
read_db $::env(BUILD_DIR)/final.odb
read_spef $::env(HANDOFF_DIR)/${top}_$corner.spef

# The boundary is the functional mode's, with the board's 1 ns input edge and 8 pF
# load and no driving cell.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/sdc/func.sdc

# The model writer relates a generated clock's output to that output itself, which
# readers drop. Without the forwarded clocks the pads get arcs from their port clocks.
delete_generated_clock [get_clocks {clk_sw_tx clk_rd_tx}]

write_timing_model -library_name ${top}_$corner -cell_name $top $::env(HANDOFF_DIR)/${top}_$corner.lib
