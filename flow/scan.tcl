set scan_twin {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_chains 8
# TAP registers hold the test mode itself, so they stay out of the chains.
set scan_exclude {*u_tap.*}

proc connect_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}

# SCAN REPLACEMENT
# A flop is rebuilt under its own name on its scan twin, pin for pin, and keeps its
# fence.
proc replace_scan_flops {} {
    set block [ord::get_db_block]
    set count 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $::scan_twin $master]} continue
        set name [$inst getName]
        if {[string match $::scan_exclude $name]} continue
        set twin [odb::dbInst_create $block [master_named [dict get $::scan_twin $master]] "${name}_scan_twin"]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                [$twin findITerm [[$iterm getMTerm] getName]] connect $net
            }
        }
        set region [$inst getRegion]
        odb::dbInst_destroy $inst
        if {$region ne "NULL"} { $region addInst $twin }
        $twin rename $name
        incr count
    }
    puts "scan replacement: $count flops"
}

# NET QUERIES
proc pad_net {port side} {
    set bterm [[ord::get_db_block] findBTerm $port]
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "pad" && [string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
            return [[[$iterm getInst] findITerm $side] getNet]
        }
    }
    error "port $port has no pad cell"
}

proc pad_instance {port} {
    foreach iterm [[pad_net $port pad] getITerms] {
        if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} { return [$iterm getInst] }
    }
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# The clock gates' test enable is the scan enable.
proc scan_enable_net {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} { lappend found [[$inst findITerm SCE] getNet] }
    }
    set found [lsort -unique $found]
    if {[llength $found] == 0} {
        foreach net [[ord::get_db_block] getNets] {
            if {[string match *scan_en [$net getName]]} { lappend found $net }
        }
    }
    if {[llength $found] != 1} { error "expected one scan enable net, found [llength $found]" }
    return [lindex $found 0]
}

# A register's clock is traced back through buffers, inverters and clock gates to
# the pad it enters by. The count of inversions gives the active edge.
proc clock_domain {inst} {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} { set clock [$inst findITerm GATE_N] }
    set net [$clock getNet]
    set inverted 0
    for {set step 0} {$step < 40} {incr step} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[[$source getMaster] isPad]} {
            foreach iterm [$source getITerms] {
                if {[[$iterm getMTerm] getName] eq "pad"} { return "[[$iterm getNet] getName]:$inverted" }
            }
        }
        if {[string match sg13g2_slgcp* $master] || [string match sg13g2_lgcp* $master]} {
            set net [[$source findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)} $master -> kind]} {
            if {[string match *inv $kind]} { set inverted [expr {1 - $inverted}] }
            set net [[$source findITerm A] getNet]
        } else {
            break
        }
    }
    return "[$net getName]:$inverted"
}

# The test-mode mux input that the RTL tied low for chain end i, found from the
# output pad backwards.
proc scan_out_pin {port} {
    set frontier [list [pad_net $port c2p]]
    for {set depth 0} {$depth < 4} {incr depth} {
        set next {}
        foreach net $frontier {
            set driver [driver_of $net]
            if {$driver eq "NULL"} continue
            foreach iterm [[$driver getInst] getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
                set source [driver_of [$iterm getNet]]
                if {$source ne "NULL" && [[[$source getInst] getMaster] getName] eq "sg13g2_tielo"} { return $iterm }
                lappend next [$iterm getNet]
            }
        }
        set frontier $next
    }
    error "no tied scan output behind $port"
}

proc location {inst} {
    lassign [$inst getLocation] x y
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# STITCHING
# Flops are split into eight chains of equal length by place: chains 0 to 3 in the
# west half (in and out on the switch pads), 4 to 7 in the east half (radio pads),
# each half cut into four bands from south to north. Inside a chain the flops are
# grouped by clock, and each group is walked in a serpentine, so a chain changes
# clock as seldom as its band allows.
proc stitch_scan_chains {report} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match sg13g2_sdfrb* [[$inst getMaster] getName]]} {
            lappend flops [list $inst {*}[location $inst] [clock_domain $inst]]
        }
    }
    set total [llength $flops]
    set length [expr {$total / $::scan_chains}]
    set extra [expr {$total % $::scan_chains}]
    set sizes {}
    for {set chain 0} {$chain < $::scan_chains} {incr chain} { lappend sizes [expr {$length + ($chain < $extra)}] }

    set west_count [tcl::mathop::+ {*}[lrange $sizes 0 3]]
    set by_x [lsort -real -index 1 $flops]
    set halves [list [lrange $by_x 0 [expr {$west_count - 1}]] [lrange $by_x $west_count end]]
    set members {}
    foreach half $halves first {0 4} {
        set rest [lsort -real -index 2 $half]
        for {set chain $first} {$chain < $first + 4} {incr chain} {
            set size [lindex $sizes $chain]
            lappend members [lrange $rest 0 [expr {$size - 1}]]
            set rest [lrange $rest $size end]
        }
    }

    set scan_enable [scan_enable_net]
    set tie_high [master_named sg13g2_tiehi]
    set lockup [master_named sg13g2_dllrq_1]
    set handle [open $report w]
    puts $handle "# chain\tposition\tinstance\tkind\tclock"
    set lockups 0
    for {set chain 0} {$chain < $::scan_chains} {incr chain} {
        set side [expr {$chain < 4 ? "sw" : "rd"}]
        set bit [expr {$chain % 4}]
        set scan_in "${side}_rxd\[$bit\]"
        set scan_out "${side}_txd\[$bit\]"

        set ordered {}
        foreach domain [lsort -unique [lmap flop [lindex $members $chain] {lindex $flop 3}]] {
            set group [lsearch -all -inline -index 3 [lindex $members $chain] $domain]
            set rows {}
            foreach flop $group { dict lappend rows [expr {int([lindex $flop 2] / 30)}] $flop }
            set flip 0
            foreach row [lsort -integer [dict keys $rows]] {
                set line [lsort -real -index 1 [dict get $rows $row]]
                if {$flip} { set line [lreverse $line] }
                lappend ordered {*}$line
                set flip [expr {1 - $flip}]
            }
        }
        # The chain starts at its end nearer the scan input pad.
        lassign [location [pad_instance $scan_in]] pad_x pad_y
        set head [lindex $ordered 0]
        set tail [lindex $ordered end]
        if {hypot([lindex $tail 1] - $pad_x, [lindex $tail 2] - $pad_y) < hypot([lindex $head 1] - $pad_x, [lindex $head 2] - $pad_y)} {
            set ordered [lreverse $ordered]
        }
        # A synchronizer's first stage must feed its second stage alone, so it never ends
        # a chain or a clock group (where a lockup latch follows). The nearest earlier
        # flop of its group that is no first stage moves in behind it.
        for {set i 0} {$i < [llength $ordered]} {incr i} {
            set flop [lindex $ordered $i]
            if {![string match *sync_reg_stage1* [[lindex $flop 0] getName]]} continue
            set next [lindex $ordered [expr {$i + 1}]]
            if {$next ne "" && [lindex $next 3] eq [lindex $flop 3]} continue
            set j [expr {$i - 1}]
            while {$j >= 0 && [lindex $ordered $j 3] eq [lindex $flop 3] && [string match *sync_reg_stage1* [[lindex $ordered $j 0] getName]]} { incr j -1 }
            if {$j < 0 || [lindex $ordered $j 3] ne [lindex $flop 3]} { error "chain $chain: no flop to follow [[lindex $flop 0] getName]" }
            set mover [lindex $ordered $j]
            set ordered [linsert [lreplace $ordered $j $j] $i $mover]
        }

        set previous [pad_net $scan_in p2c]
        set previous_domain ""
        set previous_clock ""
        set position 0
        foreach flop $ordered {
            lassign $flop inst x y domain
            if {$previous_domain ne "" && $domain ne $previous_domain} {
                set name "scan_lockup_${chain}_$position"
                set latch [odb::dbInst_create $block $lockup $name]
                set tie [odb::dbInst_create $block $tie_high "${name}_tie"]
                set high [odb::dbNet_create $block "${name}_high"]
                set out [odb::dbNet_create $block "${name}_q"]
                [$tie findITerm L_HI] connect $high
                [$latch findITerm RESET_B] connect $high
                [$latch findITerm GATE_N] connect $previous_clock
                [$latch findITerm D] connect $previous
                [$latch findITerm Q] connect $out
                set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
                foreach cell [list $latch $tie] {
                    $cell setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
                    $cell setPlacementStatus PLACED
                }
                puts $handle "$chain\t$position\t$name\tlockup\t$previous_domain"
                set previous $out
                incr lockups
            }
            connect_pin $inst SCD $previous
            connect_pin $inst SCE $scan_enable
            puts $handle "$chain\t$position\t[$inst getName]\tflop\t$domain"
            set previous [[$inst findITerm Q] getNet]
            set previous_domain $domain
            set previous_clock [[$inst findITerm CLK] getNet]
            incr position
        }

        set tied [scan_out_pin $scan_out]
        set tie [[driver_of [$tied getNet]] getInst]
        $tied disconnect
        $tied connect $previous
        if {[llength [[[$tie findITerm L_LO] getNet] getITerms]] == 1} {
            set net [[$tie findITerm L_LO] getNet]
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $net
        }
        puts "scan chain $chain: $scan_in to $scan_out, $position flops"
    }
    close $handle
    puts "scan: $total flops in $::scan_chains chains, $lockups lockup latches"
}
