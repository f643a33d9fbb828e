set checker [file rootname [file tail [info script]]]
source [file join [file dirname [info script]] target_report.tcl]

foreach variable {DB CHAINS} {
    if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
        report "input $variable" 0 "cannot measure: set $variable to a readable file"
    }
}
if {$failures} finish
if {[catch {read_db $::env(DB)} message]} {
    report "database" 0 "cannot measure: $message"
    finish
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : [file join [file dirname [info script]] .. flow]}]

proc microns {value} { expr {double($value) / $::dbu} }

set core [$block getCoreArea]
set core_left [$core xMin]
set core_right [$core xMax]
set core_bottom [$core yMin]
set core_top [$core yMax]
set core_middle_y [expr {($core_bottom + $core_top) / 2.0}]
set die [$block getDieArea]
set die_middle_y [expr {([$die yMin] + [$die yMax]) / 2.0}]

# CORE
# Utilization is a target of the routed database: every cell but fill and decap, with
# the tree, the repair buffers and the antenna diodes. Those added 4.3 points in the
# first routed pass (51.9% placed, 56.2% routed), so a placed database is held to a
# band that much lower.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
measure "core utilization" {
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set type [$master getType]
        if {$type ne "BLOCK" && ![string match CORE* $type]} continue
        if {$type eq "CORE_SPACER" || [regexp {^sg13g2_(fill|decap)} [$master getName]]} continue
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
    set core_area [expr {double($core_right - $core_left) * ($core_top - $core_bottom)}]
    set utilization [expr {100.0 * $cell_area / $core_area}]
    lassign [expr {$routed ? {50.0 54.0 routed} : {45.5 49.5 placed}}] low high stage
    report "core utilization" [expr {$utilization >= $low && $utilization <= $high}] \
        [format "%.2f%% %s (%.3f mm2 of cells and macros in %.3f mm2), band %.1f to %.1f%%" \
            $utilization $stage [expr {$cell_area / $dbu / $dbu / 1e6}] [expr {$core_area / $dbu / $dbu / 1e6}] $low $high]
}

measure "core aspect ratio" {
    set width [microns [expr {$core_right - $core_left}]]
    set height [microns [expr {$core_top - $core_bottom}]]
    set ratio [expr {$height / $width}]
    report "core aspect ratio" [expr {$ratio >= 1.25 && $ratio <= 1.35}] \
        [format "%.3f high to wide (%.2f x %.2f um), band 1.25 to 1.35" $ratio $width $height]
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

measure "macro count" {
    report "macro count" [expr {[llength $macros] == 10}] "[llength $macros] macros, ten expected"
}

measure "macro orientation" {
    set turned {}
    foreach inst $macros {
        if {[$inst getOrient] ni {R0 MX}} { lappend turned "[$inst getName] [$inst getOrient]" }
    }
    report "macro orientation" [expr {![llength $turned]}] \
        [expr {[llength $turned] ? "turned: [join $turned {, }]" : "all R0 or MX"}]
}

measure "macro grid" {
    set grid [expr {round(0.005 * $dbu)}]
    set off {}
    foreach inst $macros {
        set box [$inst getBBox]
        foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
            if {$value % $grid} { lappend off [$inst getName]; break }
        }
    }
    report "macro grid" [expr {![llength $off]}] \
        [expr {[llength $off] ? "off the 0.005 um grid: [join $off {, }]" : "every macro corner on the 0.005 um grid"}]
}

# A stack counts as flush when its outer macro stands less than half a horizontal
# track pitch (0.21 um) inside the core edge. The floorplan moves each macro's pin
# edge onto a track, and the macro height leaves a flush pin edge half a pitch off.
measure "macro stacks" {
    set problems {}
    foreach {pattern half} {*u_cmp_* north *u_rst_* south} {
        set stack [lsearch -all -inline -glob [lmap inst $macros {$inst getName}] $pattern]
        if {[llength $stack] != 5} { lappend problems "[llength $stack] macros match $pattern" }
        set outer {}
        foreach name $stack {
            set box [[$block findInst $name] getBBox]
            if {$half eq "north" && [$box yMin] < $core_middle_y} { lappend problems "$name reaches into the south half" }
            if {$half eq "south" && [$box yMax] > $core_middle_y} { lappend problems "$name reaches into the north half" }
            lappend outer [expr {$half eq "north" ? [$box yMax] : [$box yMin]}]
        }
        if {![llength $outer]} continue
        if {$half eq "north"} {
            set gap [microns [expr {$core_top - [tcl::mathfunc::max {*}$outer]}]]
        } else {
            set gap [microns [expr {[tcl::mathfunc::min {*}$outer] - $core_bottom}]]
        }
        if {$gap > 0.21 + 1e-6} { lappend problems "$half stack stands $gap um inside the $half core edge" }
        if {$gap < 0} { lappend problems "$half stack reaches [expr {-$gap}] um past the $half core edge" }
    }
    report "macro stacks" [expr {![llength $problems]}] \
        [expr {[llength $problems] ? [join $problems {; }] : "u_cmp_* in the north half, u_rst_* in the south half, both flush with their core edge within 0.21 um"}]
}

# A keep-out is a halo, or rows cut back from the macro. The clearance is the smallest
# distance from any macro to a row of sites.
measure "macro keep-outs" {
    set rows [lmap row [$block getRows] {$row getBBox}]
    set clearance {}
    set bare {}
    foreach inst $macros {
        set box [$inst getBBox]
        set halo [$inst getHalo]
        set nearest inf
        foreach row $rows {
            set dx [expr {max([$row xMin] - [$box xMax], [$box xMin] - [$row xMax], 0)}]
            set dy [expr {max([$row yMin] - [$box yMax], [$box yMin] - [$row yMax], 0)}]
            set nearest [expr {min($nearest, max($dx, $dy))}]
        }
        if {$halo ne "NULL"} {
            set nearest [expr {max($nearest, min([$halo xMin], [$halo yMin]))}]
        }
        lappend clearance [microns $nearest]
        if {$nearest < $dbu} { lappend bare [$inst getName] }
    }
    set blockages 0
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        foreach inst $macros {
            set box [$inst getBBox]
            if {[$area xMin] <= [$box xMax] && [$box xMin] <= [$area xMax] && [$area yMin] <= [$box yMax] && [$box yMin] <= [$area yMax]} {
                incr blockages
                break
            }
        }
    }
    set smallest [tcl::mathfunc::min {*}$clearance]
    report "macro keep-outs" [expr {![llength $bare] && [llength $macros]}] \
        [format "rows kept at least %.2f um from every macro (1 um required)%s, %d placement blockages against macros" \
            $smallest [expr {[llength $bare] ? ", none at [join $bare {, }]" : ""}] $blockages]
}

# PADS
proc pad_side {inst} {
    set box [$inst getBBox]
    set die [$::block getDieArea]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set distances [list \
        west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
    set side west
    foreach {name distance} $distances {
        if {$distance < [dict get $distances $side]} { set side $name }
    }
    return $side
}

proc pad_half {inst} {
    set box [$inst getBBox]
    return [expr {([$box yMin] + [$box yMax]) / 2.0 > $::die_middle_y ? "upper" : "lower"}]
}

set port_pads {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "pad" && [[[$iterm getInst] getMaster] isPad]} {
            dict set port_pads [$bterm getName] [$iterm getInst]
        }
    }
}

set pad_rules {
    "sw_rx* pads"    {sw_rx_clk sw_rx_dv sw_rxd*}   west  upper
    "sw_tx* pads"    {sw_tx_clk sw_tx_en sw_txd*}   west  lower
    "rd_tx* pads"    {rd_tx_clk rd_tx_en rd_txd*}   east  upper
    "rd_rx* pads"    {rd_rx_clk rd_rx_dv rd_rxd*}   east  lower
    "SPI, TAP and reset pads" {spi_* tck tms tdi tdo trst_n rst_n} north any
    "clk pad"        {clk}                          south any
}
set placed_ports {}
foreach {target patterns side half} $pad_rules {
    measure $target {
        set members {}
        set wrong {}
        foreach port [dict keys $port_pads] {
            set match 0
            foreach pattern $patterns {
                if {[string match $pattern $port]} { set match 1 }
            }
            if {!$match} continue
            lappend members $port
            lappend placed_ports $port
            set inst [dict get $port_pads $port]
            set where [pad_side $inst]
            if {$where ne $side || ($half ne "any" && [pad_half $inst] ne $half)} {
                lappend wrong "$port on the [expr {$where in {west east} ? "[pad_half $inst] " : ""}]$where side"
            }
        }
        if {![llength $members]} { error "no port matches $patterns" }
        set place [expr {$half eq "any" ? "$side side" : "$half $side side"}]
        report $target [expr {![llength $wrong]}] \
            [expr {[llength $wrong] ? [join $wrong {, }] : "[llength $members] of [llength $members] on the $place"}]
    }
}

measure "every port padded and ruled" {
    set loose [lmap port [dict keys $port_pads] {expr {$port in $placed_ports ? [continue] : $port}}]
    set unpadded [lmap bterm [$block getBTerms] {expr {[dict exists $port_pads [$bterm getName]] || [[$bterm getNet] getSigType] in {POWER GROUND} ? [continue] : [$bterm getName]}}]
    report "every port padded and ruled" [expr {![llength $loose] && ![llength $unpadded]}] \
        "[dict size $port_pads] signal pads, [llength $loose] without a side rule, [llength $unpadded] ports without a pad"
}

# The clock pad must be the first pad on the south side from the south-west corner.
measure "clk at the south-west corner" {
    set clock [dict get $port_pads clk]
    set clock_x [[$clock getBBox] xMin]
    set before {}
    foreach inst [$block getInsts] {
        if {![string match sg13g2_IOPad* [[$inst getMaster] getName]] || [pad_side $inst] ne "south"} continue
        if {[[$inst getBBox] xMin] < $clock_x} { lappend before [$inst getName] }
    }
    report "clk at the south-west corner" [expr {[pad_side $clock] eq "south" && ![llength $before]}] \
        [format "%.1f um from the west die edge%s" [microns [expr {$clock_x - [$die xMin]}]] \
            [expr {[llength $before] ? ", behind [join $before {, }]" : ", first pad of the south side"}]]
}

measure "tdo next to tck" {
    set order {}
    foreach inst [$block getInsts] {
        if {[string match sg13g2_IOPad* [[$inst getMaster] getName]] && [pad_side $inst] eq "north"} {
            lappend order [list [[$inst getBBox] xMin] [$inst getName]]
        }
    }
    set names [lmap entry [lsort -integer -index 0 $order] {lindex $entry 1}]
    set distance [expr {abs([lsearch $names [[dict get $port_pads tdo] getName]] - [lsearch $names [[dict get $port_pads tck] getName]])}]
    report "tdo next to tck" [expr {$distance == 1}] "$distance pad positions apart on the north side"
}

proc supply_count {counts master side} {
    expr {[dict exists $counts "$master $side"] ? [dict get $counts "$master $side"] : 0}
}

measure "core supply pads" {
    set counts {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master in {sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss}} {
            dict incr counts "$master [pad_side $inst]"
        }
    }
    set core_figure {}
    set core_passed 1
    foreach {side pairs} {west 1 east 1 north 1 south 2} {
        set vdd [supply_count $counts sg13g2_IOPadVdd $side]
        set vss [supply_count $counts sg13g2_IOPadVss $side]
        lappend core_figure "$side $vdd/$vss"
        if {$vdd != $pairs || $vss != $pairs} { set core_passed 0 }
    }
    report "core supply pads" $core_passed "VDD/VSS [join $core_figure {, }], one pair a side and two south expected"

    set io_figure {}
    set io_passed 1
    foreach side {west east north south} {
        set vdd [supply_count $counts sg13g2_IOPadIOVdd $side]
        set vss [supply_count $counts sg13g2_IOPadIOVss $side]
        lappend io_figure "$side $vdd/$vss"
        if {$vdd < 1 || $vss < 1} { set io_passed 0 }
    }
    report "IO supply pads" $io_passed "IOVDD/IOVSS [join $io_figure {, }], at least one pair a side"
}

# SCAN
# Buffers and inverter pairs that repair puts on a chain or clock net are looked through.
proc source_of {iterm} {
    set inverted 0
    set net [$iterm getNet]
    for {set step 0} {$net ne "NULL" && $step < 40} {incr step} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set master [[[$driver getInst] getMaster] getName]
        if {![regexp {^sg13g2_(buf|clkbuf|dlygate|inv|clkinv)} $master -> kind]} {
            return [list $driver $inverted]
        }
        if {[string match *inv $kind]} { set inverted [expr {1 - $inverted}] }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    error "no driver behind [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# A clock domain is the pad its clock enters by, and the parity of inversions on the way.
proc clock_domain {iterm} {
    set net [$iterm getNet]
    if {![info exists ::domain_of($net)]} { set ::domain_of($net) [trace_clock $iterm] }
    return $::domain_of($net)
}

proc trace_clock {iterm} {
    set inverted 0
    for {set step 0} {$step < 20} {incr step} {
        lassign [source_of $iterm] driver parity
        set inverted [expr {$inverted ^ $parity}]
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isPad]} {
            foreach port [dict keys $::port_pads] {
                if {[dict get $::port_pads $port] eq $inst} { return "$port:$inverted" }
            }
        }
        if {[string match sg13g2_*lgcp* [$master getName]]} {
            set iterm [$inst findITerm CLK]
            continue
        }
        error "clock of [[$iterm getInst] getName] comes from [$inst getName] ([$master getName])"
    }
    error "clock of [[$iterm getInst] getName] is too deep"
}

proc scan_input {inst} {
    foreach pin {SCD D} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} { return $iterm }
    }
    error "[$inst getName] has no scan input"
}

set chains {}
measure "scan chain list" {
    set handle [open $::env(CHAINS)]
    set listed {}
    set lines 0
    while {[gets $handle line] >= 0} {
        if {[string match "#*" $line] || [string trim $line] eq ""} continue
        lassign [split $line "\t"] chain position name kind
        if {![string is integer -strict $chain] || $kind ni {flop lockup}} { error "unreadable line: $line" }
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "$name is not in the database" }
        dict lappend listed $chain [list $inst $kind]
        incr lines
    }
    close $handle
    set chains $listed
    report "scan chain list" 1 "$lines elements read"
}

measure "scan chain count" {
    if {![dict size $chains]} { error "no chain list read" }
    set numbers [lsort -integer [dict keys $chains]]
    report "scan chain count" [expr {$numbers eq {0 1 2 3 4 5 6 7}}] "[llength $numbers] chains ([join $numbers { }]), 0 to 7 expected"
}

measure "scan chain balance" {
    if {![dict size $chains]} { error "no chain list read" }
    set lengths [lmap {chain elements} $chains {llength [lsearch -all -index 1 $elements flop]}]
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set spread [expr {100.0 * ($longest - $shortest) / $shortest}]
    report "scan chain balance" [expr {$shortest > 0 && $spread <= 2.0}] \
        [format "%d to %d flops, %.2f%% apart (2%% allowed)" $shortest $longest $spread]
}

# Each chain must start on its own scan_in pin, pass every element's Q to the next one's
# scan input, and end in the test-mode select of its scan_out pad.
measure "scan chain stitching" {
    if {![dict size $chains]} { error "no chain list read" }
    set breaks {}
    dict for {chain elements} $chains {
        set side [expr {$chain < 4 ? "sw" : "rd"}]
        set bit [expr {$chain % 4}]
        set previous [[dict get $port_pads "${side}_rxd\[$bit\]"] findITerm p2c]
        foreach element $elements {
            lassign $element inst kind
            lassign [source_of [scan_input $inst]] driver inverted
            if {$driver ne $previous || $inverted} {
                lappend breaks "chain $chain at [$inst getName]"
                break
            }
            set previous [$inst findITerm Q]
        }

        # The select sits within a few gates of the output pad. Repair buffers on the
        # long net from the chain end count as gates too.
        set frontier [list [[[dict get $port_pads "${side}_txd\[$bit\]"] findITerm c2p] getNet]]
        set reached 0
        for {set depth 0} {$depth < 16 && !$reached && [llength $frontier]} {incr depth} {
            set next {}
            foreach net $frontier {
                set driver [driver_of $net]
                if {$driver eq "NULL"} continue
                if {$driver eq $previous} { set reached 1; break }
                set inst [$driver getInst]
                if {[[$inst getMaster] isSequential]} continue
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend next [$iterm getNet] }
                }
            }
            set frontier [lsort -unique $next]
        }
        if {!$reached} { lappend breaks "chain $chain does not reach ${side}_txd\[$bit\]" }
    }
    report "scan chain stitching" [expr {![llength $breaks]}] \
        [expr {[llength $breaks] ? "broken: [join $breaks {, }]" : "eight chains from scan_in\[i\] (sw_rxd\[3:0\], rd_rxd\[3:0\]) to scan_out\[i\] (sw_txd\[3:0\], rd_txd\[3:0\])"}]
}

measure "scan flops in one chain each" {
    if {![dict size $chains]} { error "no chain list read" }
    set seen {}
    dict for {chain elements} $chains {
        foreach element $elements {
            lassign $element inst kind
            if {$kind eq "flop"} { dict incr seen [$inst getName] }
        }
    }
    set missing 0
    set unscanned 0
    set scan_flops 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_sdf* $master]} {
            incr scan_flops
            if {![dict exists $seen [$inst getName]]} { incr missing }
        } elseif {[string match sg13g2_df* $master] && ![string match u_core.u_tap.* [$inst getName]]} {
            incr unscanned
        }
    }
    set repeated [llength [lmap {name count} $seen {expr {$count > 1 ? $name : [continue]}}]]
    set foreign [llength [lmap name [dict keys $seen] {expr {[string match sg13g2_sdf* [[[$block findInst $name] getMaster] getName]] ? [continue] : $name}}]]
    report "scan flops in one chain each" [expr {!$missing && !$repeated && !$foreign && !$unscanned}] \
        "$scan_flops scan flops, $missing in no chain, $repeated in more than one, $foreign chain flops without scan, $unscanned flops outside the TAP not scanned"
}

measure "no TAP flop in a chain" {
    if {![dict size $chains]} { error "no chain list read" }
    set tap 0
    dict for {chain elements} $chains {
        foreach element $elements {
            if {[string match u_core.u_tap.* [[lindex $element 0] getName]]} { incr tap }
        }
    }
    report "no TAP flop in a chain" [expr {!$tap}] "$tap u_core.u_tap flops in chains"
}

# A latch closes the gap at a change of domain when it is open while the launching
# flop's clock is low.
measure "lockup latches" {
    if {![dict size $chains]} { error "no chain list read" }
    set crossings 0
    set latches 0
    set problems {}
    dict for {chain elements} $chains {
        set last_domain ""
        set pending ""
        foreach element $elements {
            lassign $element inst kind
            if {$kind eq "lockup"} {
                incr latches
                set pending $inst
                continue
            }
            set domain [clock_domain [$inst findITerm CLK]]
            if {$last_domain ne "" && $domain ne $last_domain} {
                incr crossings
                if {$pending eq ""} {
                    lappend problems "chain $chain: $last_domain to $domain at [$inst getName] without a latch"
                } else {
                    set gate [$pending findITerm GATE_N]
                    set low_open 1
                    if {$gate eq "NULL"} {
                        set gate [$pending findITerm GATE]
                        set low_open 0
                    }
                    lassign [split [clock_domain $gate] :] port parity
                    lassign [split $last_domain :] source source_parity
                    if {$port ne $source || ($parity == $source_parity) != $low_open} {
                        lappend problems "chain $chain: [$pending getName] is not open in the low phase of $source"
                    }
                }
            } elseif {$pending ne ""} {
                lappend problems "chain $chain: [$pending getName] sits inside one domain"
            }
            set last_domain $domain
            set pending ""
        }
    }
    report "lockup latches" [expr {![llength $problems]}] \
        [expr {[llength $problems] ? [join $problems {; }] : "$crossings domain changes, $latches lockup latches, each on its launching clock"}]
}

measure "no chain ends on a synchronizer" {
    if {![dict size $chains]} { error "no chain list read" }
    set tails {}
    dict for {chain elements} $chains {
        set tail [[lindex $elements end 0] getName]
        if {[string match *sync_reg_stage1* $tail]} { lappend tails "chain $chain on $tail" }
    }
    report "no chain ends on a synchronizer" [expr {![llength $tails]}] \
        [expr {[llength $tails] ? [join $tails {, }] : "no chain ends on a *sync_reg_stage1* flop"}]
}

# ROUTING LAYERS
# Signals and clocks route no higher than TopMetal1, in every flow script that sets the
# layers and in the database itself.
measure "routing layers" {
    set limit [[$tech findLayer TopMetal1] getRoutingLevel]
    set settings {}
    set high {}
    foreach script [lsort [glob -nocomplain [file join $flow_dir *.tcl]]] {
        set handle [open $script]
        set text [read $handle]
        close $handle
        foreach {line kind range} [regexp -all -inline -line {set_routing_layers.*-(signal|clock)\s+(\S+)} $text] {
            foreach {- kind range} [regexp -all -inline {\-(signal|clock)\s+(\S+)} $line] {
                set top [lindex [split $range -] end]
                set layer [$tech findLayer $top]
                if {$layer eq "NULL"} { error "[file tail $script] names an unknown layer $top" }
                lappend settings "$kind to $top ([file tail $script])"
                if {[$layer getRoutingLevel] > $limit} { lappend high "$kind to $top in [file tail $script]" }
            }
        }
    }
    if {![llength $settings]} { error "no set_routing_layers in [file join $flow_dir *.tcl]" }
    set database_top [$block getMaxRoutingLayer]
    if {$database_top > $limit} { lappend high "database top layer $database_top" }
    # The bond pad opening on TopMetal2 is the chip's own contact, not a route.
    set bond_pads [lmap inst [$block getInsts] {expr {[string match bondpad* [[$inst getMaster] getName]] ? [$inst getBBox] : [continue]}}]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] <= $limit} continue
                set on_bond_pad 0
                foreach pad $bond_pads {
                    if {[$box xMin] >= [$pad xMin] && [$box xMax] <= [$pad xMax] && [$box yMin] >= [$pad yMin] && [$box yMax] <= [$pad yMax]} { set on_bond_pad 1 }
                }
                if {!$on_bond_pad} { lappend high "pin [$bterm getName] on [[$box getTechLayer] getName]" }
            }
        }
    }
    report "routing layers" [expr {![llength $high]}] \
        [expr {[llength $high] ? "above TopMetal1: [join [lrange $high 0 5] {, }]" : "[join [lsort -unique $settings] {, }], port pins on TopMetal1 or below except on bond pads"}]
}

finish
