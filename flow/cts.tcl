source $::env(FLOW_DIR)/setup.tcl
load_stage place
source $::env(FLOW_DIR)/scan.tcl
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder gives macro clock pins a short tree of their own, which clocked the
# SRAMs far ahead of their registers. Their clock pins leave the clock net here and are
# hung on the register tree once it is built.
set core_clock [[pad_net clk p2c] getName]
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {A_CLK A_BIST_CLK} {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $core_clock} { error "[$inst getName]/$pin is not on $core_clock" }
        dict lappend sram_clock_pins [$inst getName] $pin
        $iterm disconnect
    }
}

# CLOCK TREE
# Liberty's fanout limit of 8 binds the tree too, so leaf clusters hold eight sinks.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 100 -apply_ndr none

# The register tree's root buffer sits at the clock pad and drives the 1.8 mm trunk to
# the core centre unbuffered. Clock wires over the resizer's optimum length (about
# 1.5 mm) get a buffer, which took 0.3 ns off the mean insertion. Shorter limits also
# buffer the H-tree's own branches and made the latest register later.
repair_clock_nets

# A group of loads ({iterm x y} each) leaves NET for a new net behind a new buffer
# of MASTER, placed at the group's middle.
proc buffer_group {net group master name} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master clkbuf_$name]
    set branch [odb::dbNet_create $block clknet_$name]
    $branch setSigType CLOCK
    set sum_x 0
    set sum_y 0
    foreach load $group {
        lassign $load iterm x y
        $iterm disconnect
        $iterm connect $branch
        incr sum_x $x
        incr sum_y $y
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
}

# CLOCK FANOUT
# Where a tree's sinks lie closer together than the distance between buffers, the
# tree builder puts no buffer on the upper H-tree levels, and the root drives every
# lower branch itself: the TCK tree's 82 sinks in a 180 um square gave a root with 16
# branch buffers, twice Liberty's fanout limit. The loads of a tree net over 8 are
# cut by place into groups of at most 8, west to east, each behind a new buffer like
# the driver at its group's middle. Every load of that net passes one stage more, so
# the tree stays balanced.
set fanout_index 0
foreach net [$block getNets] {
    if {![string match clknet_* [$net getName]]} continue
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|clkbuf)_} [[[$driver getInst] getMaster] getName]]} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [list $iterm {*}[[$iterm getInst] getLocation]] }
    }
    if {[llength $loads] <= 8} continue
    set groups [expr {([llength $loads] + 7) / 8}]
    if {$groups > 8} { error "[$net getName]: [llength $loads] loads need more than one added level" }
    set loads [lsort -integer -index 1 $loads]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
        set group [lrange $loads $first [expr {$first + $size - 1}]]
        buffer_group $net $group [[$driver getInst] getMaster] fanout_$fanout_index
        incr fanout_index
    }
    puts "clock fanout: [$net getName] had [llength $loads] loads, now $groups buffers of up to $size"
}

# SRAM LEAVES
# Each SRAM gets a leaf buffer of its own, a twin of the leaf that clocks the wrapper's
# read register nearest its clock pin, driven from the same branch and placed beside
# that leaf. The macro then sees about the same insertion delay as its registers.
set dbu [$block getDbUnitsPerMicron]
set read_registers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && [regexp {^(.*)\.read_data} [$inst getName] -> wrapper]} {
        dict lappend read_registers $wrapper $inst
    }
}

proc distance {inst x y} {
    lassign [$inst getLocation] inst_x inst_y
    expr {abs($inst_x - $x) + abs($inst_y - $y)}
}

set index 0
dict for {name pins} $sram_clock_pins {
    set macro [$block findInst $name]
    set wrapper [string range $name 0 [expr {[string last . $name] - 1}]]
    if {![dict exists $read_registers $wrapper]} { error "no read register beside $name" }
    set pin_box [[$macro findITerm A_CLK] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set nearest [lindex [lsort -integer -index 1 [lmap register [dict get $read_registers $wrapper] {
        list $register [distance $register $pin_x $pin_y]
    }]] 0 0]
    set leaf [[driver_of [[$nearest findITerm CLK] getNet]] getInst]
    if {![string match sg13g2_buf_* [[$leaf getMaster] getName]]} { error "$name: read register clock comes from [$leaf getName]" }
    set branch [[$leaf findITerm A] getNet]
    if {[llength [$branch getITerms]] > 8} { error "$name: branch [$branch getName] is already at the fanout limit" }

    set twin [odb::dbInst_create $block [$leaf getMaster] clkbuf_sram_$index]
    set net [odb::dbNet_create $block clknet_sram_$index]
    $net setSigType CLOCK
    [$twin findITerm A] connect $branch
    [$twin findITerm X] connect $net
    foreach pin $pins { [$macro findITerm $pin] connect $net }
    $twin setLocation {*}[$leaf getLocation]
    $twin setPlacementStatus PLACED
    puts "SRAM clock: $name on [$twin getName], twin of [$leaf getName]"
    incr index
}

# CLOCK GATES
# The tree builder also puts the two clock gates on the short tree it keeps for
# non-register sinks, so the counter bank and the BIST engine were clocked about 1 ns
# early at the slow corner. Each gate moves to the register tree net whose arrival,
# plus the delay through the gate and its own subtree, meets the mean arrival at the
# ungated registers.
source $::env(FLOW_DIR)/rc.tcl
set ::clock_tree_built 1
source $flow_sdc
estimate_parasitics -placement

proc arrival {iterm} {
    get_property [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
}

set gates {}
set tree_nets {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_slgcp_1"} { lappend gates $inst }
    if {[string match clkbuf_* [$inst getName]] && [string match *_clk_core_regs [$inst getName]]} { lappend tree_nets [[$inst findITerm X] getNet] }
}

set total 0.0
set count 0
foreach net $tree_nets {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
            set total [expr {$total + [arrival $iterm]}]
            incr count
        }
    }
}
if {!$count} { error "no register on the core clock tree" }
set target [expr {$total / $count}]
puts [format "core clock: mean register arrival %.3f ns over %d registers" $target $count]

set old_nets {}
foreach gate $gates {
    set gate_clock [$gate findITerm CLK]
    set gated {}
    set frontier [list [[$gate findITerm GCLK] getNet]]
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set cell [$iterm getInst]
                if {[[$cell getMaster] isSequential]} {
                    lappend gated [arrival $iterm]
                    continue
                }
                foreach output [$cell getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                }
            }
        }
        set frontier $next
    }
    if {![llength $gated]} { error "clock gate [$gate getName] clocks no register" }
    set below [expr {[tcl::mathop::+ {*}$gated] / [llength $gated] - [arrival $gate_clock]}]
    set wanted [expr {$target - $below}]

    # The nearest net within 50 ps of the wanted arrival wins, else the closest in time.
    lassign [$gate getLocation] gate_x gate_y
    set best {}
    set best_cost inf
    foreach net $tree_nets {
        if {[llength [$net getITerms]] > 8} continue
        set driver [driver_of $net]
        set error [expr {abs([arrival $driver] - $wanted)}]
        set cost [expr {$error <= 0.05 ? [distance [$driver getInst] $gate_x $gate_y] / $dbu : 1e6 + $error}]
        if {$cost < $best_cost} {
            set best $net
            set best_cost $cost
        }
    }
    if {$best eq ""} { error "no tree net for clock gate [$gate getName]" }
    lappend old_nets [$gate_clock getNet]
    $gate_clock disconnect
    $gate_clock connect $best
    puts [format "clock gate: %s on %s, %.3f ns wanted, %.3f ns below the gate" [$gate getName] [$best getName] $wanted $below]
}

# Buffers of the old short tree that now drive nothing go.
set frontier [lsort -unique $old_nets]
while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
        if {[llength [$net getITerms]] != 1} continue
        set buffer [[driver_of $net] getInst]
        if {![string match clkbuf_* [$buffer getName]]} continue
        lappend next [[$buffer findITerm A] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
    }
    set frontier [lsort -unique $next]
}

# FALLING TCK EDGE
# tdo has only the low half of the TCK period for its pad, so its registers take TCK
# straight from the pad through an inverter of their own, ahead of the tree. The other
# falling-edge TAP registers take a second inverter from the same pad net, so that the
# edge keeps one arrival in the TAP while the tdo pair drives a light load.
set tck_root [pad_net tck p2c]
set falling {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [$inst findITerm CLK] eq "NULL"} continue
    if {[clock_domain $inst] eq "tck:1"} { lappend falling $inst }
}
set tdo_pad [pad_instance tdo]
set tdo_registers {}
foreach pin {c2p c2p_en} {
    set register [[driver_of [[$tdo_pad findITerm $pin] getNet]] getInst]
    if {$register ni $falling} { error "[$register getName] is not clocked by the falling TCK edge" }
    lappend tdo_registers $register
}
set other_registers [lmap register $falling { expr {$register in $tdo_registers ? [continue] : $register} }]

if {[llength $other_registers] > 8} { error "[llength $other_registers] falling-edge TCK registers exceed an inverter's fanout of 8" }

set old_nets {}
foreach {name registers} [list tdo_clock $tdo_registers tap_fall_clock $other_registers] {
    if {![llength $registers]} continue
    set inverter [odb::dbInst_create $block [master_named sg13g2_inv_4] ${name}_inv]
    set early [odb::dbNet_create $block $name]
    [$inverter findITerm A] connect $tck_root
    [$inverter findITerm Y] connect $early
    set sum_x 0
    set sum_y 0
    foreach register $registers {
        lappend old_nets [[$register findITerm CLK] getNet]
        connect_pin $register CLK $early
        lassign [$register getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    $inverter setLocation [expr {$sum_x / [llength $registers]}] [expr {$sum_y / [llength $registers]}]
    $inverter setPlacementStatus PLACED
    puts "falling TCK edge: [llength $registers] registers on $name"
}

# Tree cells that now drive nothing go.
set frontier [lsort -unique $old_nets]
while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
        if {[llength [$net getITerms]] != 1} continue
        set cell [[driver_of $net] getInst]
        if {![regexp {^sg13g2_(buf|inv|clkbuf|clkinv)} [[$cell getMaster] getName]]} continue
        lappend next [[$cell findITerm A] getNet]
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $net
    }
    set frontier [lsort -unique $next]
}
# LONG LEAVES
# The BIST registers sit beside the SRAM pins that they drive, along a whole stack.
# The tree builder left the leaf buffers of their gated clock beside the gate, up to
# 420 um from their registers, and one leaf spanned 780 um, so the edges took up to
# 287 ps at the typical corner. A leaf buffer more than 60 um from the middle of its
# registers moves there. A leaf whose registers spread over more than 150 um gets a
# buffer at each group of them within 60 um instead, so every register on it still
# passes the same number of stages.
set leaf_span [expr {150 * $dbu}]
set group_reach [expr {60 * $dbu}]
set leaf_index 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} continue
    set sinks {}
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[[[$iterm getInst] getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend sinks [list $iterm {*}[[$iterm getInst] getLocation]]
        } else {
            set driver ""
            break
        }
    }
    if {$driver eq "" || [llength $sinks] < 2} continue
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    if {$span <= $leaf_span} {
        set middle_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set middle_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        set leaf [$driver getInst]
        if {[distance $leaf $middle_x $middle_y] > $group_reach && [regexp {^sg13g2_buf_} [[$leaf getMaster] getName]]} {
            $leaf setLocation $middle_x $middle_y
            $leaf setPlacementStatus PLACED
            puts [format "leaf buffer: %s moved to its %d registers" [$leaf getName] [llength $sinks]]
        }
        continue
    }

    set groups {}
    foreach sink [lsort -integer -index 2 [lsort -integer -index 1 $sinks]] {
        lassign $sink iterm x y
        set placed 0
        for {set index 0} {$index < [llength $groups]} {incr index} {
            lassign [lindex [lindex $groups $index] 0] -> first_x first_y
            if {abs($x - $first_x) + abs($y - $first_y) <= $group_reach} {
                lset groups $index [list {*}[lindex $groups $index] $sink]
                set placed 1
                break
            }
        }
        if {!$placed} { lappend groups [list $sink] }
    }
    if {[llength $groups] > 8} { error "leaf [$net getName] splits into [llength $groups] groups, over the fanout limit" }

    foreach group $groups {
        buffer_group $net $group [master_named sg13g2_buf_8] leaf_split_$leaf_index
        incr leaf_index
    }
    puts [format "long leaf: %s over %.0f um, %d registers in %d groups" [$net getName] [expr {double($span) / $dbu}] [llength $sinks] [llength $groups]]
}

# LOCKUP LATCHES
# The tree builder does not cluster a lockup latch with the registers, so a latch
# can stay on a branch net above the leaves, up to 880 um from that branch's buffer,
# where one gate took 202 ps of slew at the typical corner. A latch on a net that
# also feeds tree buffers gets a leaf buffer of its own beside it, on the same net,
# so it passes as many stages as the leaves next to it and its gate wire is short.
# A latch already on a leaf stays.
set lockup_index 0
foreach latch [$block getInsts] {
    if {![string match scan_lockup_* [$latch getName]] || [[$latch getMaster] getName] ne "sg13g2_dllrq_1"} continue
    set gate [$latch findITerm GATE_N]
    set net [$gate getNet]
    set branch 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match clkbuf_* [[$iterm getInst] getName]]} { set branch 1 }
    }
    if {!$branch} continue
    set buffer [odb::dbInst_create $block [master_named sg13g2_buf_8] clkbuf_lockup_$lockup_index]
    set leaf [odb::dbNet_create $block clknet_lockup_$lockup_index]
    $leaf setSigType CLOCK
    $gate disconnect
    $gate connect $leaf
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $leaf
    $buffer setLocation {*}[$latch getLocation]
    $buffer setPlacementStatus PLACED
    lassign [$latch getLocation] x y
    set reach [distance [[driver_of $net] getInst] $x $y]
    puts [format "lockup latch: %s on a leaf buffer of its own, %.0f um from the buffer of %s" [$latch getName] [expr {double($reach) / $dbu}] [$net getName]]
    incr lockup_index
}

global_connect
set_placement_padding -global -left 1 -right 1
detailed_placement

# Port budgets follow the built tree, so the SDC is read again with propagated clocks.
set ::clock_tree_built 1
source $flow_sdc
estimate_parasitics -placement
report_clock_skew -digits 3
report_clock_latency -digits 3 > $build/cts_latency.rpt

# MACRO INPUTS
# An SRAM wants about 0.4 ns of hold on its inputs at the fast corner. Where a macro
# input shares its net with logic, such as a template register that feeds both the
# bank's write data and the compare, hold repair delays the whole net and the compare
# with it. Such macro pins get a buffer of their own first, so the delay lands on
# their branch alone. Where that branch reaches several macros, the electrical repair
# below builds its tree. A buffer for each macro instead put 734 buffers and their
# hold chains into the pin channels, which then overflowed in global routing.
set macro_loads {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getNet] getSigType] ne "SIGNAL"} continue
        dict lappend macro_loads [[$iterm getNet] getName] $iterm
    }
}
set isolated 0
dict for {name iterms} $macro_loads {
    set sinks 0
    foreach iterm [[$block findNet $name] getITerms] {
        if {[$iterm isInputSignal]} { incr sinks }
    }
    if {$sinks == [llength $iterms]} continue
    set pins [lmap iterm $iterms { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    lassign [[lindex $iterms 0] getAvgXY] found x y
    set net_option [expr {[llength $pins] > 1 ? [list -net $name] : {}}]
    insert_buffer {*}$net_option -load_pins $pins -buffer_cell sg13g2_buf_2 -buffer_name macro_input_$isolated \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr isolated
}
puts "macro inputs: $isolated nets split"

# ELECTRICAL REPAIR
# The tree and the macro input buffers change loads and wires, so slew, capacitance
# and fanout are repaired again, with test mode free as at placement.
unset_case_analysis $test_mode_pin
repair_design
set_case_analysis 0 $test_mode_pin
join_fences
detailed_placement

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05
shift_hold_round 0.05

# The delay in front of each chain head serves shift alone, and the functional setup
# repair at global route took it out as a buffer it did not need, so it is marked
# don't-touch. global_connect skips such cells, so their supply pins are tied first.
# The chain report keeps the database's escaped names, so its lines are split on tabs
# and not read as lists.
global_connect
set head_cells {}
set handle [open $build/scan_chains.txt]
foreach line [split [read $handle] \n] {
    lassign [split $line \t] chain position inst
    if {$position ne "0"} continue
    lappend head_cells [$block findInst $inst]
}
close $handle
if {[llength $head_cells] != 8 || "NULL" in $head_cells} { error "expected 8 chain heads in the chain report, found [llength $head_cells]" }
foreach head $head_cells {
    set net [[$head findITerm SCD] getNet]
    while {[set driver [driver_of $net]] ne "NULL"} {
        set cell [$driver getInst]
        if {![regexp {^sg13g2_(buf|dlygate)} [[$cell getMaster] getName]]} break
        $cell setDoNotTouch 1
        set net [[$cell findITerm A] getNet]
    }
}
repair_timing -setup -setup_margin 0.05 -repair_tns 100

# TRANSMIT PINS
# The flow's SDC leaves the transmit pins out, and their delay chains are chosen from
# one-corner sessions instead.
source $::env(FLOW_DIR)/transmit.tcl
join_fences
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
write_db $build/cts.odb
