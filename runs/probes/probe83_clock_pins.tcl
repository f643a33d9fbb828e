# Clock pins of the lockup latches and loads of every clock tree net over the fanout
# limit, on one stage's database at the slow corner (the flow reads no typical view) with placement parasitics.
# Run: DB=<odb> FLOW_DIR=flow BUILD_DIR=<build>/casarca FLOW_SDC=flow/sdc/flow.sdc FLOW_CORNERS=slow NUM_CORES=4 \
#      openroad -exit -no_init -threads 4 runs/probes/probe83_clock_pins.tcl
source $::env(FLOW_DIR)/setup.tcl
read_db $::env(DB)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/sdc/func.sdc
source $::platform/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]
foreach inst [lsort [lmap inst [$block getInsts] { expr {[string match scan_lockup_* [$inst getName]] && [$inst findITerm GATE_N] ne "NULL" ? [$inst getName] : [continue]} }]] {
    set pin [sta::find_pin $inst/GATE_N]
    set net [[[$block findInst $inst] findITerm GATE_N] getNet]
    puts [format "lockup %-20s net %-36s slew %.1f ps, arrival %.3f ns" $inst [$net getName] \
        [expr {1000 * [get_property $pin slew_max]}] [get_property $pin arrival_max_rise]]
}
foreach net [$block getNets] {
    set loads 0
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    if {$loads > 8 && ([$net getSigType] eq "CLOCK" || [string match clknet_* [$net getName]])} {
        puts "clock net over the fanout limit: [$net getName] $loads loads"
    }
}
