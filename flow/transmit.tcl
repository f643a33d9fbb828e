# DELAY CHAINS
# Output data leaves on the port clock's rising edge and the forwarded clock leaves
# inverted, so the receiver's edge falls mid-cycle. The data then misses setup by 1 to
# 2 ns at the slow corner and has over 3 ns of hold to spare at both. A chain of six
# cells in front of each forwarded clock's inverter delays the clock to centre the
# nine pins of its port. The inverter stays next to the pad, because the pad is about
# 0.7 ns slower behind a weak edge.
set delay_slots 6
set delay_masters {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1}
if {![info exists transmit_clocks]} {
    set transmit_clocks {
        sw_tx_clk {sw_txd[0] sw_txd[1] sw_txd[2] sw_txd[3] sw_txd[4] sw_txd[5] sw_txd[6] sw_txd[7] sw_tx_en}
        rd_tx_clk {rd_txd[0] rd_txd[1] rd_txd[2] rd_txd[3] rd_txd[4] rd_txd[5] rd_txd[6] rd_txd[7] rd_tx_en}
    }
}
set transmit_ports [concat {*}[dict values $transmit_clocks]]

proc delay_cell {clock slot} {
    return transmit_delay_${clock}_$slot
}

# A chain is a list of indexes into the master list that never falls along the chain,
# so the slowest cells sit at the clock root and the strongest one drives the inverter.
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

proc apply_chain {clocks chain} {
    foreach clock $clocks {
        for {set slot 0} {$slot < $::delay_slots} {incr slot} {
            replace_cell [delay_cell $clock $slot] [lindex $::delay_masters [lindex $chain $slot]]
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
        apply_chain [dict keys $transmit_clocks] $chain

        # A master swap drops the estimated wires of the cell's nets, which made chains
        # look up to 0.6 ns faster at the slow corner. Those nets are estimated again one
        # by one before the next timing query (a query in between keeps the delays
        # without wires), because a full estimate takes 8 s a chain.
        foreach clock [dict keys $transmit_clocks] {
            for {set slot 0} {$slot < $delay_slots} {incr slot} {
                foreach pin {A X} {
                    est::estimate_parasitic_net [get_nets -of_objects [get_pins [delay_cell $clock $slot]/$pin]]
                }
            }
        }

        # The timer keeps a generated clock's latency through a swapped cell until its
        # arrivals are dropped, so every chain timed like the trial chain without this.
        sta::arrivals_invalid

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
set inverters {}
dict for {clock ports} $transmit_clocks {
    foreach port [list $clock {*}$ports] {
        if {[$block findBTerm $port] eq "NULL"} { error "no transmit port $port" }
    }
    if {[$block findInst [delay_cell $clock 0]] ne "NULL"} { error "$clock already has a delay chain" }
    set pad_input [[pad_instance $clock] findITerm c2p]
    if {[$pad_input getNet] eq "NULL" || [set driver [driver_of [$pad_input getNet]]] eq "NULL"} { error "the $clock pad has no driven input" }
    set inverter [$driver getInst]
    if {![string match sg13g2_inv_* [[$inverter getMaster] getName]]} { error "$clock is driven by [$inverter getName], not an inverter" }
    if {[[$inverter findITerm A] getNet] eq "NULL"} { error "[$inverter getName] has no clock input" }
    dict set inverters $clock $inverter
}

dict for {clock inverter} $inverters {
    lassign [$inverter getLocation] x y
    set load [$inverter findITerm A]
    for {set slot [expr {$delay_slots - 1}]} {$slot >= 0} {incr slot -1} {
        set cell [odb::dbInst_create $block [master_named [lindex $delay_masters 0]] [delay_cell $clock $slot]]
        set net [odb::dbNet_create $block [delay_cell $clock $slot]_out]
        $net setSigType CLOCK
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

# A chain that moves no pin's slack between its longest and shortest form did not reach
# the timer.
set longest [join [lindex $chains 0] ""]
set shortest [join [lindex $chains end] ""]
foreach port $transmit_ports {
    foreach corner {slow fast} {
        if {[lindex [dict get $timing $port $longest $corner] 0] == [lindex [dict get $timing $port $shortest $corner] 0]} {
            error "$port times the same with chains $longest and $shortest at the $corner corner"
        }
    }
}

# CHOICE
# Each forwarded clock takes the chain with the largest worst slack over setup and hold
# at both corners and all nine pins of its port. Hold counts 0.1 ns short, because
# from global to detailed routing an earlier run lost up to 0.24 ns of fast hold on
# these pins.
set hold_allowance 0.1
puts [format "%-10s %-8s %9s %9s %9s %9s" port chain slow_setup slow_hold fast_setup fast_hold]
dict for {clock ports} $transmit_clocks {
    set best_slack -inf
    foreach chain $chains {
        set key [join $chain ""]
        set slack inf
        foreach port $ports {
            foreach corner {slow fast} {
                if {![dict exists $timing $port $key $corner]} { error "no $corner timing for $port with chain $key" }
            }
            lassign [concat [dict get $timing $port $key slow] [dict get $timing $port $key fast]] slow_setup slow_hold fast_setup fast_hold
            set slack [expr {min($slack, $slow_setup, $fast_setup, $slow_hold - $hold_allowance, $fast_hold - $hold_allowance)}]
        }
        if {$slack > $best_slack} {
            set best_chain $chain
            set best_slack $slack
        }
    }
    apply_chain [list $clock] $best_chain
    set key [join $best_chain ""]
    foreach port $ports {
        puts [format "%-10s %-8s %9.3f %9.3f %9.3f %9.3f" $port $key {*}[dict get $timing $port $key slow] {*}[dict get $timing $port $key fast]]
    }
}
puts "chain digits 0 to [expr {[llength $delay_masters] - 1}]: $delay_masters"
detailed_placement
check_placement

# The chains and inverters set the window, so repair must leave them alone. global_connect
# skips don't-touch cells, so their supply pins are tied first.
global_connect
dict for {clock inverter} $inverters {
    $inverter setDoNotTouch 1
    for {set slot 0} {$slot < $delay_slots} {incr slot} {
        [$block findInst [delay_cell $clock $slot]] setDoNotTouch 1
    }
}
