set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}
set build $::env(BUILD_DIR)
set flow_sdc $::env(FLOW_SDC)

set_thread_count $::env(NUM_CORES)

# Macro views come from the platform where it ships them, else from the kit,
# which is the order the sign-off reads them in.
proc macro_view {master pattern} {
    foreach folder [list $::platform $::sram_kit] {
        set found [glob -nocomplain $folder/$pattern]
        if {[llength $found]} { return [lindex $found 0] }
    }
    error "no view $pattern for $master"
}

proc read_physical {} {
    read_lef $::platform/lef/sg13g2_tech.lef
    read_lef $::platform/lef/sg13g2_stdcell.lef
    read_lef $::platform/lef/sg13g2_io.lef
    read_lef $::platform/lef/bondpad_70x70.lef
    foreach master $::sram_masters {
        read_lef [macro_view $master lef/$master.lef]
    }
}

# CORNERS
# Reports on the forwarded clocks load one corner at a time, because a session with
# both mixes the corners in a generated clock's latency.
set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : {slow fast}}]
set corner_views {
    slow {stdcell slow_1p08V_125C io slow_1p08V_3p0V_125C sram slow_1p08V_125C}
    fast {stdcell fast_1p32V_m40C io fast_1p32V_3p6V_m40C sram fast_1p32V_m55C}
}
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $platform/lib/sg13g2_stdcell_[dict get $corner_views $corner stdcell].lib
    read_liberty -corner $corner $platform/lib/sg13g2_io_[dict get $corner_views $corner io].lib
}

# The 256x64 Liberty gives A_DOUT a max_capacitance of 6.4e-14 in pF, which the
# resizer takes as zero and stops on. The flow reads a copy holding the 0.064 pF at
# which the macro's delay tables end.
proc macro_liberty {master corner} {
    set source [macro_view $master lib/${master}_${corner}.lib]
    set handle [open $source]
    set text [read $handle]
    close $handle
    file mkdir $::build/views
    set copy $::build/views/[file tail $source]
    set handle [open $copy w]
    puts -nonewline $handle [regsub -all {max_capacitance\s*:\s*"6.4e-14"} $text {max_capacitance : 0.064}]
    close $handle
    return $copy
}
foreach master $sram_masters {
    foreach corner $corners {
        read_liberty -corner $corner [macro_liberty $master [dict get $corner_views $corner sram]]
    }
}

# Pads are placed by hand, and the latch gates only where RTL instantiates them.
set dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# The SDC is read at the top level, so that the mode pins it names stay visible to
# the stage scripts.
proc load_stage {name} {
    read_db $::build/$name.odb
    uplevel #0 [list source $::flow_sdc]
    source $::env(FLOW_DIR)/rc.tcl
    set_dont_use $::dont_use
}

proc master_named {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "no master $name" }
    return $master
}

proc timed {step body} {
    set start [clock milliseconds]
    uplevel 1 $body
    puts [format "step time %s: %.1f min" $step [expr {([clock milliseconds] - $start) / 60000.0}]]
}

# FENCE MEMBERS
# Buffers that the tree and repair add join no fence, so the legalizer pushed those
# that serve a compare slice out of its channel and across a macro. A buffer or
# inverter whose every load lies in one fence joins it, repeated until chains of
# them have joined.
proc join_fences {} {
    set joined 0
    set grown 1
    while {$grown} {
        set grown 0
        foreach inst [[ord::get_db_block] getInsts] {
            if {[$inst getRegion] ne "NULL" || ![regexp {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)} [[$inst getMaster] getName]]} continue
            set regions {}
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                foreach load [[$iterm getNet] getITerms] {
                    if {[$load isInputSignal]} { lappend regions [[$load getInst] getRegion] }
                }
            }
            set regions [lsort -unique $regions]
            if {[llength $regions] != 1 || $regions eq "NULL"} continue
            $regions addInst $inst
            incr joined
            set grown 1
        }
    }
    puts "fence members added: $joined"
}

# TOPMETAL1 STRAP SPACING
# The global router takes from a layer's capacity only the tracks that a supply
# wire covers. On TopMetal1 a signal wire also needs the layer's spacing to the
# 10 um straps and the ring, so a track whose centre lies within spacing plus half
# a width (2.46 um) of a strap edge cannot be used either, and the router counted
# about 8.5 usable tracks between two straps where the detailed router finds 7. In
# the first route with 3.28 um tracks (trial 46), the BIST and control nets that
# cross the compare stacks near x = 1,160 um were packed into one strap gap and left
# 133 markers, most of them signal wires on the same TopMetal1 track. For the global
# route only, each TopMetal1 supply shape in the core gets a blockage that widens it
# by that distance; the blockages are removed before detailed routing, which keeps
# the spacing by itself.
# The TopMetal1 wires of the supply nets (straps, ring and stripes), in the order
# of the nets and their special wires.
proc topmetal1_supply_boxes {} {
    set layer [[ord::get_db_tech] findLayer TopMetal1]
    set boxes {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [$box getTechLayer] eq $layer} { lappend boxes $box }
            }
        }
    }
    return $boxes
}

proc strap_spacing_blockages {} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer TopMetal1]
    set reach [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
    set core [$block getCoreArea]
    set blockages {}
    foreach box [topmetal1_supply_boxes] {
        if {[$box getDX] >= [$box getDY]} {
            set rect [list [$box xMin] [expr {[$box yMin] - $reach}] [$box xMax] [expr {[$box yMax] + $reach}]]
        } else {
            set rect [list [expr {[$box xMin] - $reach}] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]]
        }
        lassign $rect x0 y0 x1 y1
        set x0 [expr {max($x0, [$core xMin])}]
        set y0 [expr {max($y0, [$core yMin])}]
        set x1 [expr {min($x1, [$core xMax])}]
        set y1 [expr {min($y1, [$core yMax])}]
        if {$x0 >= $x1 || $y0 >= $y1} continue
        lappend blockages [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
    }
    puts "TopMetal1 strap spacing blockages: [llength $blockages]"
    if {![llength $blockages]} { error "no TopMetal1 supply shape in the core" }
    return $blockages
}

proc remove_blockages {blockages} {
    foreach blockage $blockages { odb::dbObstruction_destroy $blockage }
    puts "blockages removed: [llength $blockages]"
}

# SHIFT HOLD
# A second hold round frees test mode, so that the scan shift paths get their delay.
# The tester holds rst_n high in test mode, which keeps its bypass to every register's
# reset out of that round. The flow's SDC gives the port inputs their functional
# minimum of 1 ns against their port clock, and the crossing exceptions leave the
# scan-in pins untimed for hold into the other domains. Shift holds every port input
# at 0 ns from its own clock and the scan-in pins at 0 ns from the core clock too.
proc shift_hold_constraints {} {
    unset_case_analysis $::test_mode_pin
    set_case_analysis 1 [get_ports rst_n]
    set_input_delay -clock clk_sw -min 0.0 [get_ports {sw_rxd[*] sw_rx_dv}]
    set_input_delay -clock clk_rd -min 0.0 [get_ports {rd_rxd[*] rd_rx_dv}]
    set_input_delay -clock clk_core -min 0.0 -add_delay [shift_scan_inputs]
}

proc functional_hold_constraints {} {
    unset_input_delay -clock clk_core -min [shift_scan_inputs]
    set_input_delay -clock clk_sw -min 1.0 [get_ports {sw_rxd[*] sw_rx_dv}]
    set_input_delay -clock clk_rd -min 1.0 [get_ports {rd_rxd[*] rd_rx_dv}]
    unset_case_analysis [get_ports rst_n]
    set_case_analysis 0 $::test_mode_pin
}

proc shift_scan_inputs {} {
    return [get_ports {sw_rxd[0] sw_rxd[1] sw_rxd[2] sw_rxd[3] rd_rxd[0] rd_rxd[1] rd_rxd[2] rd_rxd[3]}]
}

# Where the repair stops, FALLBACK (if given) runs with the shift constraints still
# in place; without one the error goes on to the caller. The functional constraints
# are set back either way.
proc shift_hold_round {margin {fallback {}}} {
    shift_hold_constraints
    if {[catch {repair_timing -hold -hold_margin $margin} message]} {
        if {$fallback eq ""} {
            functional_hold_constraints
            error $message
        }
        puts "shift hold round stopped: $message"
        uplevel 1 $fallback
    }
    functional_hold_constraints
}
