source $::env(FLOW_DIR)/setup.tcl

# NETLIST
read_physical
read_verilog $build/synth.v
link_design $::env(DESIGN_TOP)
set block [ord::get_db_block]
source $flow_sdc
set_dont_use $dont_use

# ABC buffers are removed here and rebuilt by repair, which sizes them for the real wires.
# Buffers that RTL instantiates by name (the forwarded clocks) stay. The command strips
# every buffer when its list is empty, so it only runs with one.
set abc_buffers {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [string match _* [$inst getName]]} {
        lappend abc_buffers [$inst getName]
    }
}
if {[llength $abc_buffers]} { remove_buffers {*}$abc_buffers }

# OUTLINE
# The core sits inside the pad ring: 140 um of bond pad and seal ring, 180 um of
# pad cell, then a margin that takes the core supply ring and the pad escapes.
set site_width 0.48
set row_height 3.78
set core_width [expr {round($::env(CORE_WIDTH) / $site_width) * $site_width}]
set core_height [expr {round($::env(CORE_HEIGHT) / $row_height) * $row_height}]
set ring_offset [expr {140 + 180 + $::env(CORE_MARGIN)}]
set core_x [expr {ceil($ring_offset / $site_width) * $site_width}]
set core_y [expr {ceil($ring_offset / $row_height) * $row_height}]
set die_width [expr {round((2 * $core_x + $core_width) * 200) / 200.0}]
set die_height [expr {round((2 * $core_y + $core_height) * 200) / 200.0}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
puts "die $die_width x $die_height um, core $core_width x $core_height um at ($core_x, $core_y)"

# TRACKS
# Metal1 to Metal5 get the cells' own grid (0.48 across, 0.42 along the rows) so
# that pins fall on tracks.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
# TopMetal1 tracks lie at the layer's width plus spacing (1.64 + 1.64 um). At the
# kit's 2.28 um pitch, wires on neighbouring tracks break the spacing rule, and the
# global router was held to half the tracks; the nets that cross a macro stack then
# lost their TopMetal1 crossings from one route to the next and went round the
# stack ends (trial 42). On 3.28 um tracks with the whole layer open to the global
# router, the first route's netlist routed to 0 markers with 79,857 um of TopMetal1
# instead of 48,644 um, and read -1.353 ns of setup instead of -1.569 ns (trial 45).
# With the strap spacing blockages of the global routes (flow/setup.tcl), the flow's
# own first route reached 0 markers with 63,583 um of TopMetal1 (run 48).
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

source $::env(FLOW_DIR)/pads.tcl

# MACROS
# Each stack is centred across the core and flush with its own core edge. Pins lie
# on one long edge (the south edge in R0), so MX turns them north. Face-to-face
# pairs share one pin channel, back-to-back neighbours keep a narrow gap.
set macro_height 118.78
set gap 20.0

# The pin channels are 120 um, one excepted. The compressor's carry the compare slices, every
# bank's read data to the BIST engine and, in the second, the lookup's decide logic,
# and at 80 um their west mouths overflowed in global routing on Metal3 and Metal5.
# The restorer's first channel overflowed at 80 um once it held the read registers,
# the write-data hold buffers and the antenna diodes of two banks.
set channel 120.0

# The compressor's second channel also carries the state bank's pins, with their
# hold chains and ties, and the decision logic. At 120 um the detailed router took
# its nets round the stack ends and ran 53 minutes (runs/24), so it is 140 um.
set decide_channel 140.0
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set core_middle [expr {($core_left + $core_right) / 2}]

proc find_macro {name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "*$name.*" [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "expected one macro under $name, found [llength $found]" }
    return [lindex $found 0]
}

proc snap {value} { expr {round($value * 200) / 200.0} }

# Macro pins are 0.26 um squares of Metal2 on the pin edge, and the router reaches
# them from the horizontal tracks at a 0.42 um pitch. An origin that leaves no track
# across the pins put 155 pins of each such macro off the grid, so each macro's pin
# edge is moved to the next track away from the stack's own core edge.
proc on_track {bottom orient direction} {
    set pin_centre [expr {$orient eq "MX" ? $::macro_height - 0.13 : 0.13}]
    set track [expr {($bottom + $pin_centre) / 0.42}]
    set track [expr {$direction eq "down" ? floor($track + 1e-6) : ceil($track - 1e-6)}]
    snap [expr {$track * 0.42 - $pin_centre}]
}

# Compressor stack from the north edge down, restorer stack from the south edge up.
set north_stack {u_cmp_tmpl0 R0 0 u_cmp_tmpl1 MX channel u_cmp_state R0 gap u_cmp_tmpl2 MX decide_channel u_cmp_tmpl3 R0 gap}
set south_stack {u_rst_tmpl0 MX 0 u_rst_tmpl1 R0 channel u_rst_state MX gap u_rst_tmpl2 R0 channel u_rst_tmpl3 MX gap}

set edge $core_top
foreach {name orient space} $north_stack {
    set inst [find_macro $name]
    set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    set edge [expr {$edge - ($space eq "0" ? 0 : [set $space])}]
    set bottom [on_track [expr {$edge - $macro_height}] $orient down]
    place_macro -macro_name [$inst getName] -location [list [snap [expr {$core_middle - $width / 2}]] $bottom] -orientation $orient
    set place($name) [list [snap [expr {$core_middle - $width / 2}]] $bottom $width]
    set edge $bottom
}
set edge $core_bottom
foreach {name orient space} $south_stack {
    set inst [find_macro $name]
    set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    set edge [on_track [expr {$edge + ($space eq "0" ? 0 : [set $space])}] $orient up]
    place_macro -macro_name [$inst getName] -location [list [snap [expr {$core_middle - $width / 2}]] $edge] -orientation $orient
    set place($name) [list [snap [expr {$core_middle - $width / 2}]] $edge $width]
    set edge [expr {$edge + $macro_height}]
}

# ROWS
# The rail of a row that ends within a few microns of a macro's top or bottom edge gets
# no via to the TopMetal straps beside the macro grid, and fed only from the ends of
# the stack it dropped over 60 mV in BIST. The row next to each such edge is cut.
cut_rows -halo_width_x 2 -halo_width_y 6

# BLOCKAGES
# The back-to-back gaps are only reachable from their ends, so nothing is placed
# there. The mouths of the pin channels get soft blockages, because the placer
# otherwise packs them and global routing overflows where the channel opens.
proc blockage {x0 y0 x1 y1 soft} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set box [odb::dbBlockage_create $::block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    if {$soft} { $box setSoft }
}

set mouth 25.0
foreach {upper lower kind} {
    u_cmp_tmpl0 u_cmp_tmpl1 channel  u_cmp_tmpl1 u_cmp_state gap  u_cmp_state u_cmp_tmpl2 channel  u_cmp_tmpl2 u_cmp_tmpl3 gap
    u_rst_tmpl1 u_rst_tmpl0 channel  u_rst_state u_rst_tmpl1 gap  u_rst_tmpl2 u_rst_state channel  u_rst_tmpl3 u_rst_tmpl2 gap
} {
    lassign $place($upper) upper_x upper_y upper_width
    lassign $place($lower) lower_x lower_y lower_width
    set left [expr {min($upper_x, $lower_x)}]
    set right [expr {max($upper_x + $upper_width, $lower_x + $lower_width)}]
    set top $upper_y
    set bottom [expr {$lower_y + $macro_height}]
    if {$kind eq "gap"} {
        blockage $left $bottom $right $top 0
    } else {
        blockage [expr {$left - $mouth}] $bottom [expr {$left + $mouth}] $top 1
        blockage [expr {$right - $mouth}] $bottom [expr {$right + $mouth}] $top 1
    }
}

# COMPARE SLICES
# Each template bank's compare slice (its request register, the bank's read register
# and the equality tree between them) is fenced into the channel that the bank's pins
# face. Gates join a fence when every input comes from the fence already.
proc fence {name x0 y0 x1 y1 patterns} {
    set members {}
    foreach inst [$::block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} { dict set members [$inst getName] $inst }
        }
    }
    if {![dict size $members]} { error "fence $name has no register" }
    set grown 1
    while {$grown} {
        set grown 0
        set nets {}
        foreach inst [dict values $members] {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
            }
        }
        foreach net [lsort -unique $nets] {
            foreach sink [$net getITerms] {
                set inst [$sink getInst]
                if {[dict exists $members [$inst getName]] || [[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} continue
                set inside 1
                foreach iterm [$inst getITerms] {
                    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
                    set driver [driver_cell [$iterm getNet]]
                    if {$driver eq "NULL" || ![dict exists $members [$driver getName]]} { set inside 0; break }
                }
                if {$inside} {
                    dict set members [$inst getName] $inst
                    set grown 1
                }
            }
        }
    }
    set dbu [$::block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $::block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    foreach inst [dict values $members] { $region addInst $inst }
    puts "fence $name: [dict size $members] cells"
}

proc driver_cell {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

set inset 4.0
foreach {name banks upper lower} {
    cmp_slice01 {0 u_cmp_tmpl0 1 u_cmp_tmpl1} u_cmp_tmpl0 u_cmp_tmpl1
    cmp_slice2  {2 u_cmp_tmpl2}               u_cmp_state u_cmp_tmpl2
    cmp_slice3  {3 u_cmp_tmpl3}               u_cmp_tmpl3 band
} {
    lassign $place($upper) x y width
    set top [expr {$y - $inset}]
    set bottom [expr {$lower eq "band" ? $y - $channel + $inset : [lindex $place($lower) 1] + $macro_height + $inset}]
    set patterns {}
    foreach {slice bank} $banks {
        lappend patterns "*u_cmp_slice$slice.*" "*$bank.read_data*"
    }

    # The two slices of the first channel share its whole width. Each in a half of
    # it, every bit of the far half crossed the channel, which overflowed.
    fence $name [expr {$x + $inset}] $bottom [expr {$x + $width - $inset}] $top $patterns
}

# PAD REGISTERS
# tdo leaves on the falling TCK edge with half a period for the pad's 4 ns into the
# board load, so its registers sit on the first row inside its pad, fixed. Gates that
# also load a register's output (its hold feedback) sit beside it.
set dbu [$block getDbUnitsPerMicron]
set top_row [lindex [lsort -integer -index 0 [lmap row [$block getRows] {list [[$row getBBox] yMin] $row}]] end 1]
foreach port {tdo} {
    set pad [$block findInst [pad_of_port $port]]
    set x [expr {ceil(([[$pad getBBox] xMin] + [[$pad getBBox] xMax]) / 2.0 / $dbu / $site_width) * $site_width}]
    foreach pin {c2p c2p_en} {
        set driver [driver_cell [[$pad findITerm $pin] getNet]]
        if {$driver eq "NULL" || ![[$driver getMaster] isSequential]} { error "$port $pin is not driven by a register" }
        set cells [list $driver]
        foreach load [[[$driver findITerm Q] getNet] getITerms] {
            set cell [$load getInst]
            if {[$load isInputSignal] && $cell ne $pad && ![[$cell getMaster] isSequential]} { lappend cells $cell }
        }
        foreach cell $cells {
            # setOrient turns a cell about its origin, which drops a mirrored cell into
            # the row below; setLocationOrient keeps it in the row.
            $cell setLocation [expr {round($x * $dbu)}] [[$top_row getBBox] yMin]
            $cell setLocationOrient [$top_row getOrient]
            $cell setPlacementStatus FIRM
            set x [expr {$x + ceil([ord::dbu_to_microns [[$cell getMaster] getWidth]] / $site_width + 2) * $site_width}]
        }
    }
}

# SCAN FLOPS
# Flops become scan flops before placement, so that the placer sees their size. The
# chains are stitched once the flops have places.
source $::env(FLOW_DIR)/scan.tcl
replace_scan_flops

source $::env(FLOW_DIR)/pdn.tcl

# CHECKS
check_setup
report_design_area
write_db $build/floorplan.odb
