# DELAY CHAINS
# The transmit pins miss hold at the fast corner, where a data pad falls about 0.5 ns
# ahead of the forwarded clock pad's rise, and have 2 to 3 ns of setup to spare at the
# slow corner. A chain of six cells in front of each data pad trades one for the other.
set delay_slots 6
set delay_masters {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1}
if {![info exists transmit_ports]} {
    set transmit_ports {
        sw_txd[0] sw_txd[1] sw_txd[2] sw_txd[3] sw_txd[4] sw_txd[5] sw_txd[6] sw_txd[7] sw_tx_en
        rd_txd[0] rd_txd[1] rd_txd[2] rd_txd[3] rd_txd[4] rd_txd[5] rd_txd[6] rd_txd[7] rd_tx_en
    }
}

proc delay_cell {port slot} {
    return transmit_delay_[string map {[ "" ] ""} $port]_$slot
}

# A chain is a list of indexes into the master list that never falls along the chain,
# so the slowest cells sit at the driver and the strongest one drives the pad.
set chains {{}}
for {set slot 0} {$slot < $delay_slots} {incr slot} {
    set longer {}
    foreach chain $chains {
        set first [expr {[llength $chain] ? [lindex $chain end] : 0}]
        for {set index $first} {$index < [llength $delay_masters]} {incr index} {
            lappend longer [list {*}$chain $index]
        }
    }
    set chains $longer
}

proc apply_chain {ports chain} {
    foreach port $ports {
        for {set slot 0} {$slot < $::delay_slots} {incr slot} {
            replace_cell [delay_cell $port $slot] [lindex $::delay_masters [lindex $chain $slot]]
        }
    }
}

# ONE-CORNER TIMING
# A session with both corners mixes them in the forwarded clocks' latencies, so the
# chains are judged in two sessions of one corner each. Each runs this file with
# TRANSMIT_CORNER set, times every pin in the functional mode for every chain, and
# writes a table that the flow session reads back.
if {[info exists ::env(TRANSMIT_CORNER)]} {
    source $::env(FLOW_DIR)/setup.tcl
    if {$corners ne $::env(TRANSMIT_CORNER)} { error "transmit timing wants the $::env(TRANSMIT_CORNER) corner alone, the session has $corners" }
    set ::clock_tree_built 1
    load_stage transmit_trial
    estimate_parasitics -placement

    set table [open $build/transmit_$corners.txt w]
    foreach chain $chains {
        apply_chain $transmit_ports $chain

        # A master swap drops the estimated wires of the cell's nets, which made chains
        # look up to 0.6 ns faster at the slow corner. Those nets are estimated again one
        # by one before the next timing query (a query in between keeps the delays
        # without wires), because a full estimate takes 8 s a chain.
        foreach port $transmit_ports {
            for {set slot 0} {$slot < $delay_slots} {incr slot} {
                foreach pin {A X} {
                    est::estimate_parasitic_net [get_nets -of_objects [get_pins [delay_cell $port $slot]/$pin]]
                }
            }
        }

        foreach port $transmit_ports {
            set setup [get_property [get_ports $port] slack_max]
            set hold [get_property [get_ports $port] slack_min]
            if {![string is double -strict $setup] || ![string is double -strict $hold]} { error "$port is not timed at $corners" }
            puts $table [list [join $chain ""] $port $setup $hold]
        }
    }
    close $table
    exit
}

# TRIAL CHAINS
# Every slot starts on a delay cell, the widest master, so the later swaps never need
# more room and the placement the corner sessions time is the one that stays.
set block [ord::get_db_block]
set pads {}
foreach port $transmit_ports {
    if {[$block findBTerm $port] eq "NULL"} { error "no transmit port $port" }
    if {[$block findInst [delay_cell $port 0]] ne "NULL"} { error "$port already has a delay chain" }
    set pad [pad_instance $port]
    set pad_input [$pad findITerm c2p]
    if {[$pad_input getNet] eq "NULL" || [driver_of [$pad_input getNet]] eq "NULL"} { error "pad [$pad getName] has no driven input" }
    dict set pads $port $pad_input
}

set core [$block getCoreArea]
set inset [expr {10 * [$block getDbUnitsPerMicron]}]
dict for {port pad_input} $pads {
    # The chain goes just inside the core edge facing the pad.
    lassign [$pad_input getAvgXY] found x y
    set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset)}]
    set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset)}]

    set load $pad_input
    for {set slot [expr {$delay_slots - 1}]} {$slot >= 0} {incr slot -1} {
        set cell [odb::dbInst_create $block [master_named [lindex $delay_masters 0]] [delay_cell $port $slot]]
        set net [odb::dbNet_create $block [delay_cell $port $slot]_out]
        set driven [$load getNet]
        $load disconnect
        $load connect $net
        [$cell findITerm X] connect $net
        [$cell findITerm A] connect $driven
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        set load [$cell findITerm A]
    }
}
global_connect
detailed_placement
check_placement
write_db $build/transmit_trial.odb

# CORNER TABLES
set func_sdc [file join [file dirname $flow_sdc] func.sdc]
set timing {}
foreach corner {slow fast} {
    set log $build/transmit_$corner.log
    file delete $build/transmit_$corner.txt
    if {[catch {
        exec env FLOW_CORNERS=$corner TRANSMIT_CORNER=$corner FLOW_SDC=$func_sdc \
            [info nameofexecutable] -exit -no_init [info script] >& $log
    }]} {
        error "transmit timing at the $corner corner failed, see $log"
    }
    set handle [open $build/transmit_$corner.txt]
    foreach line [split [string trim [read $handle]] \n] {
        lassign $line key port setup hold
        dict set timing $port $key $corner [list $setup $hold]
    }
    close $handle
}

# CHOICE
# Each pin takes the chain with the largest worst slack over setup and hold at both
# corners, which balances hold at the fast corner against setup at the slow one.
# Hold counts 0.1 ns short, because from global to detailed routing the last run lost
# up to 0.24 ns of fast hold on these pins while it gained setup.
set hold_allowance 0.1
puts [format "%-10s %-8s %9s %9s %9s %9s" port chain slow_setup slow_hold fast_setup fast_hold]
foreach port $transmit_ports {
    set best_slack -inf
    foreach chain $chains {
        set key [join $chain ""]
        foreach corner {slow fast} {
            if {![dict exists $timing $port $key $corner]} { error "no $corner timing for $port with chain $key" }
        }
        set slacks [concat [dict get $timing $port $key slow] [dict get $timing $port $key fast]]
        lassign $slacks slow_setup slow_hold fast_setup fast_hold
        set slack [expr {min($slow_setup, $fast_setup, $slow_hold - $hold_allowance, $fast_hold - $hold_allowance)}]
        if {$slack > $best_slack} {
            set best_chain $chain
            set best_slack $slack
            set best_slacks $slacks
        }
    }
    apply_chain [list $port] $best_chain
    puts [format "%-10s %-8s %9.3f %9.3f %9.3f %9.3f" $port [join $best_chain ""] {*}$best_slacks]
}
puts "chain digits 0 to [expr {[llength $delay_masters] - 1}]: $delay_masters"
detailed_placement
check_placement
