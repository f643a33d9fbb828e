set checker [file rootname [file tail [info script]]]
source [file join [file dirname [info script]] target_report.tcl]
set script [file normalize [info script]]
set root [file dirname [file dirname $script]]

# LIMITS
# The specification's limits. A file named by LIMITS may tighten them for a trial run,
# never loosen them.
set limits {
    insertion_ns  3.5
    skew_ns       0.6
    scan_wire_pct 5.0
    hold_area_pct 8.0
    ir_drop_pct   2.0
}
if {[info exists ::env(LIMITS)]} {
    measure "limit file" {
        set handle [open $::env(LIMITS)]
        set text [read $handle]
        close $handle
        foreach line [split $text "\n"] {
            if {[string match "#*" [string trim $line]] || [string trim $line] eq ""} continue
            lassign $line name value
            if {![dict exists $limits $name] || ![string is double -strict $value]} { error "unreadable line: $line" }
            if {$value > [dict get $limits $name]} { error "$name $value is looser than the specification's [dict get $limits $name]" }
            dict set limits $name $value
        }
    }
}

foreach variable {DB CHAINS} {
    if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
        report "input $variable" 0 "cannot measure: set $variable to a readable file"
    }
}
if {$failures} finish
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : [file join $root flow]}]
set work [expr {[info exists ::env(WORK)] ? $::env(WORK) : [file join $root build checks layout]}]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Signal nets that carry routed wires. A database from global routing alone has none.
proc routed_nets {block} {
    set count 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} { incr count }
    }
    return $count
}

# SESSIONS
# Each corner, and each power mode, is timed in an OpenROAD session of its own, which
# runs this script again with LAYOUT_SESSION set.
set session [expr {[info exists ::env(LAYOUT_SESSION)] ? $::env(LAYOUT_SESSION) : "main"}]
set corner_views {
    slow    {stdcell slow_1p08V_125C io slow_1p08V_3p0V_125C sram slow_1p08V_125C}
    fast    {stdcell fast_1p32V_m40C io fast_1p32V_3p6V_m40C sram fast_1p32V_m55C}
    typical {stdcell typ_1p20V_25C io typ_1p2V_3p3V_25C sram typ_1p20V_25C}
}

proc load_corner {corner} {
    set views [dict get $::corner_views $corner]
    read_liberty $::platform/lib/sg13g2_stdcell_[dict get $views stdcell].lib
    read_liberty $::platform/lib/sg13g2_io_[dict get $views io].lib
    read_db $::env(DB)
    set ::macro_masters [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
        expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : [continue]}
    }]]
    foreach master $::macro_masters {
        set name ${master}_[dict get $views sram].lib
        set found [glob -nocomplain $::platform/lib/$name $::sram_kit/lib/$name]
        if {![llength $found]} { error "no Liberty $name" }
        read_liberty [lindex $found 0]
    }
}

# Routed wires are extracted. Without them the clock figures use the placement
# estimate and say so.
proc load_parasitics {block} {
    if {[routed_nets $block]} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
        return "extracted"
    }
    source $::platform/setRC.tcl
    estimate_parasitics -placement
    return "placement estimate"
}

# CLOCKS
# Insertion is counted from the clock port, so it includes the input pad. A flop or an
# SRAM counts at the edge that clocks it. A latch counts at the edge that closes it,
# which for a lockup latch is the edge of the flop that launches into it. Skew is the
# spread among sinks of one port edge. Between the edges the input pad's rise and fall
# delays differ by about a nanosecond, which is duty-cycle distortion of a half-cycle
# path that the timer checks, so that spread is printed but not held to the limit.
# The sinks come back grouped by the port edge that clocks them.
proc clock_sinks {clock} {
    set waveform [lmap time [sta::Clock_waveform [sta::find_clock $clock]] {sta::time_sta_ui $time}]
    set latches [all_registers -clock $clock -level_sensitive -clock_pins]
    set sinks {}
    set macro_edge {}
    foreach {edge other} {rise fall fall rise} {
        foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
            set name [get_full_name $pin]
            if {$pin in $latches} {
                set transition [expr {[string match *_N [get_name $pin]] ? "rise" : "fall"}]
                set time [lindex $waveform [expr {$other eq "rise" ? 0 : 1}]]
            } else {
                set transition rise
                set time [lindex $waveform [expr {$edge eq "rise" ? 0 : 1}]]
            }
            set arrival [get_property $pin arrival_max_$transition]
            if {![string is double -strict $arrival]} { error "no arrival at $name" }
            dict set sinks $time $name [expr {$arrival - $time}]
            set inst [get_cells -of_objects $pin]
            if {[get_property $inst ref_name] in $::macro_masters} { dict set macro_edge [get_full_name $inst] $time }
        }
    }

    # A macro's second clock pin (A_BIST_CLK) is no register clock to the timer, and
    # shares the edge of the first.
    dict for {inst time} $macro_edge {
        foreach mterm [[[ord::get_db] findMaster [get_property [get_cells $inst] ref_name]] getMTerms] {
            if {[$mterm getSigType] ne "CLOCK"} continue
            set name $inst/[$mterm getName]
            if {[dict exists $sinks $time $name]} continue
            set arrival [get_property [get_pins $name] arrival_max_rise]
            if {![string is double -strict $arrival]} { error "no arrival at $name" }
            dict set sinks $time $name [expr {$arrival - $time}]
        }
    }
    if {![dict size $sinks]} { error "no register, latch or SRAM on $clock" }
    return $sinks
}

if {$session in {slow fast}} {
    load_corner $session
    set block [ord::get_db_block]
    set ::clock_tree_built 1
    source $flow_dir/sdc/func.sdc
    set parasitics [load_parasitics $block]
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0

    foreach {clock port} {clk_core clk clk_sw sw_rx_clk clk_rd rd_rx_clk clk_tck tck} {
        measure "$clock insertion[expr {$session eq "fast" ? ", fast corner" : ""}]" {
            set edges [clock_sinks $clock]
            set sinks [dict merge {*}[dict values $edges]]
            set order [lsort -real -stride 2 -index 1 $sinks]
            lassign [lrange $order end-1 end] latest_pin latest
            set skew -1.0
            dict for {edge group} $edges {
                set group_order [lsort -real -stride 2 -index 1 $group]
                lassign [lrange $group_order 0 1] first_pin first
                lassign [lrange $group_order end-1 end] last_pin last
                if {$last - $first > $skew} {
                    set skew [expr {$last - $first}]
                    set skew_figure [format "%.3f ns, %.3f ns at %s to %.3f ns at %s (%d sinks of the %s edge)" \
                        $skew $first $first_pin $last $last_pin [dict size $group] [expr {$edge == 0 ? "rising" : "falling"}]]
                }
            }
            set spread [expr {$latest - [lindex $order 1]}]
            if {$spread > $skew + 0.001} { append skew_figure [format ", %.3f ns across both edges" $spread] }
            set where "[dict size $sinks] sinks, $session corner, $parasitics"
            set insertion_figure [format "%.3f ns from %s at %s (%s)" $latest $port $latest_pin $where]
            if {$session eq "slow"} {
                report "$clock insertion" [expr {$latest <= [dict get $limits insertion_ns]}] \
                    "$insertion_figure, limit [dict get $limits insertion_ns] ns"
                report "$clock skew" [expr {$skew <= [dict get $limits skew_ns]}] \
                    "$skew_figure, limit [dict get $limits skew_ns] ns"
            } else {
                inform "$clock insertion, fast corner" $insertion_figure
                inform "$clock skew, fast corner" $skew_figure
            }
        }
    }
    finish
}

# STATIC IR DROP
# Each mode gets its own session, because its SDC holds the mode pins by case analysis.
# Power is taken at the typical corner, where the supply is the nominal 1.2 V against
# which the limit is set. The activities are set, not simulated: BIST writes every
# macro on every core cycle (a write costs more than a read), and shift toggles every
# register with random scan data.
proc supply_sources {net} {
    set config [expr {[info exists ::env(SIGNOFF_CONFIG)] ? $::env(SIGNOFF_CONFIG) : [file join $::root signoff casarca.toml]}]
    set handle [open $config]
    set text [read $handle]
    close $handle
    if {![regexp -line "^sources\\.$net\\s*=\\s*(\\\[.*\\\])\\s*$" $text -> list]} { error "no sources.$net in [file tail $config]" }
    set points [regexp -all -inline {\["(\w+)",\s*([-0-9.]+),\s*([-0-9.]+)\]} $list]
    if {![llength $points]} { error "sources.$net in [file tail $config] holds no point" }
    return [lmap {- layer x y} $points {list $layer $x $y}]
}

# The solver moves a source that misses the grid onto the nearest node without a word,
# so every point must lie on a wire of its net, on the grid's top layer.
proc source_file {net volts path} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set top ""
    set boxes {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            set layer [$wire getTechLayer]
            if {$top eq "" || [$layer getRoutingLevel] > [$top getRoutingLevel]} { set top $layer }
            lappend boxes [list [$layer getName] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
    }
    set lines {}
    foreach point [supply_sources $net] {
        lassign $point layer x y
        if {$layer ne [$top getName]} { error "source $point is not on [$top getName]" }
        set on_wire 0
        foreach box $boxes {
            lassign $box box_layer xl yl xh yh
            if {$box_layer eq $layer && $x * $dbu >= $xl && $x * $dbu <= $xh && $y * $dbu >= $yl && $y * $dbu <= $yh} { set on_wire 1; break }
        }
        if {!$on_wire} { error "source $point lies on no wire of $net" }
        lappend lines "$x,$y,2,$volts"
    }
    set handle [open $path w]
    puts $handle [join $lines "\n"]
    close $handle
    return [llength $lines]
}

proc set_activity {pins density duty} {
    if {[llength $pins]} { set_power_activity -pins $pins -density $density -duty $duty }
}

if {$session in {bist shift}} {
    load_corner typical
    set block [ord::get_db_block]
    if {![routed_nets $block]} {
        foreach net {VDD VSS} { report "IR drop $session $net" 0 "cannot measure: no routed signal wires in $::env(DB)" }
        finish
    }
    set ::clock_tree_built 1
    source $flow_dir/sdc/$session.sdc
    load_parasitics $block

    # ACTIVITY
    # Activities are set on inputs and register outputs and propagated through the
    # logic. A global activity would override every pin setting.
    set period [get_property [get_clocks clk_core] period]
    set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]
    if {$session eq "bist"} {
        set density [expr {0.1 / $period}]
        set_power_activity -input -density $density
        set_activity [all_registers -output_pins] $density 0.5
        foreach {pattern duty} {A_MEN 0 A_WEN 0 A_REN 0 A_BIST_EN 1 A_BIST_MEN 1 A_BIST_WEN 1 A_BIST_REN 0} {
            set_activity [get_pins [lmap macro $macros {string cat $macro/$pattern}]] 0 $duty
        }
        foreach pattern {A_BIST_ADDR* A_BIST_DIN*} {
            set_activity [get_pins [lmap macro $macros {string cat $macro/$pattern}]] [expr {0.5 / $period}] 0.5
        }
    } else {
        set density [expr {0.5 / $period}]
        set_power_activity -input -density $density
        set_activity [all_registers -output_pins] $density 0.5
    }

    # POWER
    # Every instance draws 1.25 times its power. Pads are left out, because their
    # current comes from the pad ring's own supply.
    set scene [sta::cmd_scene]
    set total 0.0
    foreach inst [$block getInsts] {
        set power 0.0
        if {![[$inst getMaster] isPad]} {
            set power [lindex [sta::instance_power [sta::find_instance [$inst getName]] $scene] 3]
        }
        set total [expr {$total + $power}]
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {1.25 * $power}]
    }

    # supply nets
    file mkdir $work
    foreach {net volts} {VDD 1.2 VSS 0} {
        measure "IR drop $session $net" {
            set sources [source_file $net $volts [file join $work ${session}_$net.vsrc]]
            set_pdnsim_net_voltage -net $net -voltage $volts
            set map [file join $work ${session}_$net.csv]
            file delete $map
            analyze_power_grid -net $net -vsrc [file join $work ${session}_$net.vsrc] -voltage_file $map
            set handle [open $map]
            gets $handle
            set worst -1.0
            set where ""
            while {[gets $handle line] >= 0} {
                lassign [split $line ,] inst terminal layer x y voltage
                set drop [expr {abs($voltage - $volts)}]
                if {$drop > $worst} {
                    set worst $drop
                    set where "$inst at ($x, $y)"
                }
            }
            close $handle
            if {$where eq ""} { error "the solver wrote no voltage into [file tail $map]" }
            set percent [expr {100.0 * $worst / 1.2}]
            report "IR drop $session $net" [expr {$percent <= [dict get $limits ir_drop_pct]}] \
                [format "%.2f%% of 1.2 V, estimated (%.1f mV at %s), 1.25 x %.1f mW at the typical corner, %d sources, limit %.2f%%" \
                    $percent [expr {1000 * $worst}] $where [expr {1000 * $total}] $sources [dict get $limits ir_drop_pct]]
        }
    }
    finish
}

# MAIN SESSION
if {[catch {read_db $::env(DB)} message]} {
    report "database" 0 "cannot measure: $message"
    finish
}
set block [ord::get_db_block]

# HOLD BUFFERS
# repair_timing -hold names each delay cell it inserts hold<number>, in the tree stage
# and in every ECO round alike. Fillers and decaps stay out of the cell area, as in
# the utilization figure.
measure "hold buffer area" {
    set cell_area 0.0
    set hold_area 0.0
    set hold_count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match CORE* [$master getType]] || [$master getType] eq "CORE_SPACER"} continue
        if {[regexp {^sg13g2_(fill|decap)} [$master getName]]} continue
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        set cell_area [expr {$cell_area + $area}]
        if {[regexp {^hold[0-9]+$} [$inst getName]]} {
            set hold_area [expr {$hold_area + $area}]
            incr hold_count
        }
    }
    if {$cell_area == 0} { error "no standard cell in the database" }
    set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
    set percent [expr {100.0 * $hold_area / $cell_area}]
    report "hold buffer area" [expr {$percent <= [dict get $limits hold_area_pct]}] \
        [format "%.2f%% (%d cells, %.0f of %.0f um2 of standard cells), limit %.1f%%" \
            $percent $hold_count [expr {$hold_area / $dbu2}] [expr {$cell_area / $dbu2}] [dict get $limits hold_area_pct]]
}

# SCAN WIRELENGTH
# A scan connection mostly shares the functional net of the flop before it, so only the
# wire that serves scan pins alone counts: the branches that hang free once the scan
# pins are taken off the routed net.
set decoder [odb::dbWireDecoder]

proc net_graph {net} {
    set decoder $::decoder
    $decoder begin [$net getWire]
    set segments {}
    set vias {}
    set points {}
    set layer ""
    set point {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set layer [[$decoder getLayer] getName]
            set point {}
        } elseif {$op == $odb::dbWireDecoder_JUNCTION} {
            set layer [[$decoder getLayer] getName]
            set point [dict get $points [$decoder getJunctionValue]]
        } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set next [lrange [$decoder getPoint] 0 1]
            if {[llength $point]} { lappend segments [list $layer {*}$point {*}$next] }
            set point $next
            dict set points [$decoder getJunctionId] $point
        } elseif {$op in [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]} {
            set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
            set bottom [[$via getBottomLayer] getName]
            set top [[$via getTopLayer] getName]
            lappend vias [list {*}$point $bottom $top]
            set layer [expr {$layer eq $bottom ? $top : $bottom}]
        }
    }
    return [list $segments $vias]
}

proc wire_length {segments} {
    set length 0
    foreach segment $segments {
        lassign $segment layer x1 y1 x2 y2
        incr length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    }
    return $length
}

proc inside {x y box} {
    lassign $box xl yl xh yh
    expr {$x >= $xl && $x <= $xh && $y >= $yl && $y <= $yh}
}

# Wire nodes are "layer x y". A pin is a node of its own, joined to every wire node on
# its shapes, so a pin reached from two sides still joins them. Without the given pins,
# leaves that reach no other pin are cut back, and the length cut is returned.
proc hanging_length {net segments vias removed} {
    set nodes {}
    foreach segment $segments {
        lassign $segment layer x1 y1 x2 y2
        dict set nodes "$layer $x1 $y1" 1
        dict set nodes "$layer $x2 $y2" 1
    }
    foreach via $vias {
        lassign $via x y bottom top
        dict set nodes "$bottom $x $y" 1
        dict set nodes "$top $x $y" 1
    }

    # pins
    set pin_edges {}
    set anchors {}
    foreach term [$net getITerms] {
        set shapes [lmap {layer rect} [join [$term getGeometries]] {list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]}]
        set touched {}
        foreach shape $shapes {
            lassign $shape layer
            foreach key [dict keys $nodes "$layer *"] {
                if {[inside [lindex $key 1] [lindex $key 2] [lrange $shape 1 4]]} { lappend touched $key }
            }
        }

        # A wire that runs onto the pin without a node on it gets one.
        if {![llength $touched]} {
            foreach shape $shapes {
                lassign $shape layer xl yl xh yh
                foreach segment $segments {
                    lassign $segment segment_layer x1 y1 x2 y2
                    if {$segment_layer ne $layer} continue
                    set x [expr {min(max($xl, min($x1, $x2)), max($x1, $x2))}]
                    set y [expr {min(max($yl, min($y1, $y2)), max($y1, $y2))}]
                    if {[inside $x $y [lrange $shape 1 4]]} {
                        dict set nodes "$layer $x $y" 1
                        lappend touched "$layer $x $y"
                        break
                    }
                }
                if {[llength $touched]} break
            }
        }
        if {![llength $touched] && $term ni $removed} { error "pin [[$term getInst] getName]/[[$term getMTerm] getName] of [$net getName] touches no wire" }
        if {$term in $removed} continue
        dict set anchors "pin $term" 1
        foreach key $touched { lappend pin_edges [list "pin $term" $key 0] }
    }
    foreach term [$net getBTerms] {
        foreach bpin [$term getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                foreach key [dict keys $nodes "$layer *"] {
                    if {[inside [lindex $key 1] [lindex $key 2] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} { dict set anchors $key 1 }
                }
            }
        }
    }

    # edges, split wherever another node sits on a segment
    set edges $pin_edges
    foreach segment $segments {
        lassign $segment layer x1 y1 x2 y2
        set stops {}
        foreach key [dict keys $nodes "$layer *"] {
            lassign $key - x y
            if {[inside $x $y [list [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]]} {
                lappend stops [list [expr {abs($x - $x1) + abs($y - $y1)}] $key]
            }
        }
        set stops [lsort -integer -index 0 $stops]
        for {set i 1} {$i < [llength $stops]} {incr i} {
            lassign [lindex $stops [expr {$i - 1}]] from_distance from
            lassign [lindex $stops $i] to_distance to
            lappend edges [list $from $to [expr {$to_distance - $from_distance}]]
        }
    }
    foreach via $vias {
        lassign $via x y bottom top
        lappend edges [list "$bottom $x $y" "$top $x $y" 0]
    }

    # prune
    set degree {}
    set incident {}
    set index 0
    foreach edge $edges {
        lassign $edge from to
        if {$from ne $to} {
            dict incr degree $from
            dict incr degree $to
            dict lappend incident $from $index
            dict lappend incident $to $index
        }
        incr index
    }
    set cut {}
    set length 0
    set queue [lmap {key count} $degree {expr {$count == 1 && ![dict exists $anchors $key] ? $key : [continue]}}]
    while {[llength $queue]} {
        set queue [lassign $queue key]
        if {[dict get $degree $key] != 1} continue
        foreach index [dict get $incident $key] {
            if {[dict exists $cut $index]} continue
            dict set cut $index 1
            lassign [lindex $edges $index] from to edge_length
            incr length $edge_length
            set other [expr {$from eq $key ? $to : $from}]
            dict incr degree $key -1
            dict incr degree $other -1
            if {[dict get $degree $other] == 1 && ![dict exists $anchors $other]} { lappend queue $other }
        }
    }
    return $length
}

# Repair buffers and delay cells on a scan path are looked through.
proc is_buffer {inst} {
    regexp {^sg13g2_(buf|clkbuf|dlygate|inv|clkinv)} [[$inst getMaster] getName]
}

proc source_of {iterm} {
    set net [$iterm getNet]
    for {set step 0} {$net ne "NULL" && $step < 40} {incr step} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        if {![is_buffer [$driver getInst]]} { return $driver }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    error "no driver behind [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

measure "scan wirelength" {
    # pads by port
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

    # chain list
    set chains {}
    set handle [open $::env(CHAINS)]
    while {[gets $handle line] >= 0} {
        if {[string match "#*" $line] || [string trim $line] eq ""} continue
        lassign [split $line "\t"] chain position name kind
        if {![string is integer -strict $chain] || $kind ni {flop lockup}} { error "unreadable line: $line" }
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "$name is not in the database" }
        dict lappend chains $chain $inst
    }
    close $handle
    if {![dict size $chains]} { error "no chain in $::env(CHAINS)" }
    if {![routed_nets $block]} { error "no routed signal wires in $::env(DB)" }

    # Scan pins: every element's scan input, and the test-mode select input that the
    # last element drives, a few gates before the scan output pad.
    set scan_pins {}
    dict for {chain elements} $chains {
        foreach inst $elements {
            set pin [$inst findITerm SCD]
            if {$pin eq "NULL"} { set pin [$inst findITerm D] }
            if {$pin eq "NULL" || [$pin getNet] eq "NULL"} { error "[$inst getName] has no connected scan input" }
            dict set scan_pins $pin 1
        }
        set last [[lindex $elements end] findITerm Q]
        set side [expr {$chain < 4 ? "sw" : "rd"}]
        set port "${side}_txd\[[expr {$chain % 4}]\]"
        if {![dict exists $port_pads $port]} { error "no pad for $port" }
        set frontier [list [[[dict get $port_pads $port] findITerm c2p] getNet]]
        # The transmit pin's six delay cells and the test-mode mux lie between the pad
        # and the chain's last flop.
        set end ""
        for {set depth 0} {$depth < 16 && $end eq "" && [llength $frontier]} {incr depth} {
            set next {}
            foreach net $frontier {
                set driver [driver_of $net]
                if {$driver eq "NULL" || [[[$driver getInst] getMaster] isSequential]} continue
                foreach iterm [[$driver getInst] getITerms] {
                    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
                    if {![catch {source_of $iterm} source] && $source eq $last} { set end $iterm; break }
                    lappend next [$iterm getNet]
                }
                if {$end ne ""} break
            }
            set frontier [lsort -unique $next]
        }
        if {$end eq ""} { error "chain $chain does not reach $port" }
        dict set scan_pins $end 1
    }

    # A buffer whose loads are all scan pins belongs to the scan path too.
    set grown 1
    while {$grown} {
        set grown 0
        foreach pin [dict keys $scan_pins] {
            set net [$pin getNet]
            set driver [driver_of $net]
            if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} continue
            set input [[$driver getInst] findITerm A]
            if {[dict exists $scan_pins $input]} continue
            set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
            if {[llength [lmap iterm $loads {expr {[dict exists $scan_pins $iterm] ? [continue] : $iterm}}]]} continue
            dict set scan_pins $input 1
            set grown 1
        }
    }

    # scan wire
    set scan_nets {}
    foreach pin [dict keys $scan_pins] { dict lappend scan_nets [$pin getNet] $pin }
    set scan_length 0
    set unrouted 0
    dict for {net pins} $scan_nets {
        if {[$net getWire] eq "NULL"} {
            incr unrouted
            continue
        }
        lassign [net_graph $net] segments vias
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] == [llength $pins]} {
            incr scan_length [wire_length $segments]
        } else {
            # Stubs that hang free with every pin in place are no scan wire.
            incr scan_length [expr {[hanging_length $net $segments $vias $pins] - [hanging_length $net $segments $vias {}]}]
        }
    }
    if {$unrouted} { error "$unrouted scan nets have no routed wire" }

    # all signal wire
    set signal_length 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
        incr signal_length [wire_length [lindex [net_graph $net] 0]]
    }
    set dbu [$block getDbUnitsPerMicron]
    set percent [expr {100.0 * $scan_length / $signal_length}]
    report "scan wirelength" [expr {$percent <= [dict get $limits scan_wire_pct]}] \
        [format "%.2f%% (%.0f of %.0f um of routed signal wire, on %d nets joining %d scan pins), limit %.1f%%" \
            $percent [expr {double($scan_length) / $dbu}] [expr {double($signal_length) / $dbu}] \
            [dict size $scan_nets] [dict size $scan_pins] [dict get $limits scan_wire_pct]]
}

# CORNER AND MODE SESSIONS
proc run_session {name targets} {
    set ::env(LAYOUT_SESSION) $name
    file mkdir $::work
    set log [file join $::work $name.log]
    catch {exec openroad -exit -no_init -threads [thread_count] -log $log $::script 2>@1} output
    unset ::env(LAYOUT_SESSION)
    set seen {}
    set reason "see [file tail $log]"
    foreach line [split $output "\n"] {
        if {[string match Error* $line]} { set reason $line }
        if {![regexp {^(PASS|FAIL|INFO)  (.{34}) } $line -> status target]} continue
        puts $line
        if {$status eq "FAIL"} { incr ::failures }
        lappend seen [string trim $target]
    }
    foreach target $targets {
        if {$target ni $seen} { report $target 0 "cannot measure: the $name session gave no figure ($reason)" }
    }
}

set clock_targets {}
foreach clock {clk_core clk_sw clk_rd clk_tck} { lappend clock_targets "$clock insertion" "$clock skew" }
run_session slow $clock_targets
run_session fast [lmap target $clock_targets {string cat $target ", fast corner"}]
puts "layout_targets: the IR drops below are estimates from set activities, not from a simulated workload"
run_session bist {"IR drop bist VDD" "IR drop bist VSS"}
run_session shift {"IR drop shift VDD" "IR drop shift VSS"}
finish
