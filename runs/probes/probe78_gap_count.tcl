# Probe 78 (runs/19): probe 70's count of TopMetal1 guides per strap gap against the
# gap's tracks, on the guides of any database (DB), with no repair. The count is
# probe 70's own code, read from that file.
# Run: DB=<odb> FLOW_DIR=flow openroad -exit -no_init -threads 4 runs/probes/probe78_gap_count.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set handle [open [file join [file dirname [info script]] probe70_strap_gaps.tcl]]
set text [read $handle]
close $handle
set first [string first "set dbu \[\$block getDbUnitsPerMicron\]" $text]
set last [string first "gap_demand before" $text $first]
if {$first < 0 || $last < 0} { error "probe 70's count was not found" }
eval [string range $text $first [expr {$last - 1}]]
gap_demand [file tail $::env(DB)]
