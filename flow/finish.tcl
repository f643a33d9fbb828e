source $::env(FLOW_DIR)/setup.tcl
load_stage eco5

# VIEWS
# Layout versus schematic reads the database, so the netlist needs no supply pins.
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
