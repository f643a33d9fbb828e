# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal1 runs vertical and TopMetal2 horizontal. The ring sits in the margin
# outside the core and is joined to the core supply pads. With 2.2 um straps the
# estimated drop at 1.25 times the BIST power was 4.7% on VDD, most of it across the
# mesh, and 8 and 10 um straps still left 2.1% in the middle of the core. The straps
# are 10 um on TopMetal1, which also carries signals, and 16 um on TopMetal2, which
# does not.
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 2.0 -core_offsets 4.5 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring

# The TopMetal1 straps must stay clear of the east and west halo edges of the
# macros, for the reason that the check at the end of this file gives. pdngen puts
# the first strap's centre line at the offset from the core's west edge and
# alternates VDD and VSS at half the pitch, so the offset is searched over half a
# pitch for the one that leaves the most room between any strap and any such edge.
set sram_halo 2.0
set strap_width 10.0
set strap_pitch 75.6
set strap_step [expr {$strap_pitch / 2}]
set block [ord::get_db_block]
set core_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set outlines {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $sram_masters} { lappend outlines [$inst getBBox] }
}
if {![llength $outlines]} { error "no SRAM macro placed before the grid" }
set halo_edges {}
foreach outline $outlines {
    lappend halo_edges [expr {[ord::dbu_to_microns [$outline xMin]] - $sram_halo}]
    lappend halo_edges [expr {[ord::dbu_to_microns [$outline xMax]] + $sram_halo}]
}
set strap_offset 0.0
set best_room -inf
for {set step 0} {$step < round($strap_step * 10)} {incr step} {
    set offset [expr {$step / 10.0}]
    set room inf
    foreach edge $halo_edges {
        set from_centre [expr {fmod($edge - $core_left - $offset, $strap_step)}]
        if {$from_centre < 0} { set from_centre [expr {$from_centre + $strap_step}] }
        set room [expr {min($room, min($from_centre, $strap_step - $from_centre) - $strap_width / 2)}]
    }
    if {$room > $best_room} {
        set best_room $room
        set strap_offset $offset
    }
}
puts [format "TopMetal1 strap offset %.1f um, %.1f um from the nearest macro halo edge" $strap_offset $best_room]
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset -starts_with GROUND -extend_to_core_ring

# EDGE STRAPS
# Rails between the last strap and a macro halo are fed from one end only. With the
# offset above, the strap nearest the column's halo edges is VSS and the VDD one
# lies a step further out, and beside the small macro it is the other way round.
# Those 55 to 64 um rail ends held the worst drop of each net. Where a halo edge
# faces rows, a 4 um strap of the other net goes midway between the edge and the
# nearest strap. This adds a few narrow TopMetal1 straps and none crosses a halo edge.
set edge_width 4.0
set edge_straps {}
foreach outline $outlines {
    set middle_y [expr {([ord::dbu_to_microns [$outline yMin]] + [ord::dbu_to_microns [$outline yMax]]) / 2}]
    foreach side {-1 1} {
        set edge [expr {$side < 0 ? [ord::dbu_to_microns [$outline xMin]] - $sram_halo : [ord::dbu_to_microns [$outline xMax]] + $sram_halo}]
        set probe [expr {$edge + $side * 1.0}]
        set covered [expr {$probe <= $core_left}]
        foreach other $outlines {
            if {$probe > [ord::dbu_to_microns [$other xMin]] - $sram_halo && $probe < [ord::dbu_to_microns [$other xMax]] + $sram_halo
                && $middle_y > [ord::dbu_to_microns [$other yMin]] && $middle_y < [ord::dbu_to_microns [$other yMax]]} { set covered 1 }
        }
        if {$covered} continue

        # The nearest strap is VSS at an even number of steps from the offset, VDD at an
        # odd one, and the edge strap takes the other net.
        set index [expr {($edge - $core_left - $strap_offset) / $strap_step}]
        set index [expr {$side < 0 ? int(floor($index)) : int(ceil($index))}]
        set facing [expr {$core_left + $strap_offset + $index * $strap_step - $side * $strap_width / 2}]
        set strap_net [expr {$index % 2 == 0 ? "VDD" : "VSS"}]
        set centre [expr {round(($facing + $edge) / 2 * 100) / 100.0}]
        if {abs($facing - $edge) / 2 - $edge_width / 2 < 2.0} { error "no room for a $strap_net strap beside the halo edge at $edge um" }
        dict set edge_straps "$strap_net $centre" 1
    }
}
dict for {strap -} $edge_straps {
    lassign $strap strap_net centre
    puts [format "%s edge strap at %.2f um" $strap_net $centre]
    add_pdn_stripe -grid core -layer TopMetal1 -nets $strap_net -width $edge_width -number_of_straps 1 \
        -offset [expr {$centre - $core_left - $edge_width / 2}] -pitch $strap_pitch -extend_to_core_ring
}
add_pdn_stripe -grid core -layer TopMetal2 -width 16.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
# A via stack as wide as a 10 um strap takes a fifth of Metal2 and Metal4 under it,
# and those layers lost 14% of their tracks in global routing. The stacks from the
# rails stay six cuts wide.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 6
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM GRID
# The macros' supply pins (VDD!, VDDARRAY!, VSS!) stand upright on Metal4, which the
# core grid never reaches. Metal5 straps cross them and rise to the TopMetal1 straps.
define_pdn_grid -macro -name sram -cells $sram_masters -orient {R0 MX} -halo [list $sram_halo $sram_halo] -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 12.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# PAD STRAP ENDS
# On the north and south sides pdngen stops the pad straps 2 um short of the ring,
# so the straps of the outer ring's net (VDD) reached the core only through the pad
# ring's rail and the straps on the west and east sides. A TopMetal2 patch across
# the gap joins each such strap to its ring.
set patch_reach [expr {round(2.5 * [$block getDbUnitsPerMicron])}]
set overlap [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
set core_area [$block getCoreArea]
foreach net_name {VDD VSS} {
    set supply [$block findNet $net_name]
    set rings {}
    set straps {}
    foreach swire [$supply getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} continue
            if {[$box getWireShapeType] eq "RING" && [$box getDX] > [$box getDY]} { lappend rings $box }
            if {[$box getWireShapeType] eq "STRIPE" && [$box getDY] > [$box getDX]
                && ([$box yMax] < [$core_area yMin] || [$box yMin] > [$core_area yMax])} { lappend straps $box }
        }
    }
    set patches {}
    foreach strap $straps {
        foreach ring $rings {
            if {[$strap xMin] < [$ring xMin] || [$strap xMax] > [$ring xMax]} continue
            if {[$ring yMin] > [$strap yMax] && [$ring yMin] - [$strap yMax] <= $patch_reach} {
                lappend patches [list [$strap xMin] [expr {[$strap yMax] - $overlap}] [$strap xMax] [expr {[$ring yMin] + $overlap}]]
            } elseif {[$strap yMin] > [$ring yMax] && [$strap yMin] - [$ring yMax] <= $patch_reach} {
                lappend patches [list [$strap xMin] [expr {[$ring yMax] - $overlap}] [$strap xMax] [expr {[$strap yMin] + $overlap}]]
            }
        }
    }
    if {[llength $patches]} {
        set swire [odb::dbSWire_create $supply ROUTED]
        set layer [[ord::get_db_tech] findLayer TopMetal2]
        foreach patch $patches { odb::dbSBox_create $swire $layer {*}$patch STRIPE }
    }
    puts "$net_name: [llength $patches] pad straps joined to the ring"
}

# The pad straps of the inner ring's net (VSS) cannot pass the outer ring on
# TopMetal2. Its TopMetal1 straps are run out from the ring instead onto the pad
# cells' TopMetal1 rail next to the core, where the nearest pad pin beyond the
# strap end is that rail.
set rails {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isPad]} continue
    foreach iterm [$inst getITerms] {
        set pin_net [expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
        foreach shape [$iterm getGeometries] {
            lassign $shape layer rect
            if {[$layer getName] eq "TopMetal1" && [$rect dx] > [$rect dy]} {
                lappend rails [list $pin_net [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
        }
    }
}
set layer [[ord::get_db_tech] findLayer TopMetal1]
set rail_reach [expr {round(15.0 * [$block getDbUnitsPerMicron])}]
foreach net_name {VDD VSS} {
    set supply [$block findNet $net_name]
    set reaches {}
    foreach swire [$supply getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $layer || [$box getWireShapeType] ne "STRIPE" || [$box getDY] < [$box getDX]} continue
            foreach direction {-1 1} {
                set end [expr {$direction < 0 ? [$box yMin] : [$box yMax]}]
                set nearest {}
                set gap inf
                foreach rail $rails {
                    lassign $rail rail_net xl yl xh yh
                    if {$xh <= [$box xMin] || $xl >= [$box xMax]} continue
                    set distance [expr {$direction < 0 ? $end - $yh : $yl - $end}]
                    if {$distance > 0 && $distance < $gap} {
                        set gap $distance
                        set nearest $rail
                    }
                }
                if {$gap > $rail_reach || [lindex $nearest 0] ne $net_name} continue
                set middle [expr {([lindex $nearest 2] + [lindex $nearest 4]) / 2}]
                lappend reaches [list [$box xMin] [expr {min($middle, $end)}] [$box xMax] [expr {max($middle, $end)}]]
            }
        }
    }
    set reaches [lsort -unique $reaches]
    if {[llength $reaches]} {
        set swire [odb::dbSWire_create $supply ROUTED]
        foreach reach_box $reaches { odb::dbSBox_create $swire $layer {*}$reach_box STRIPE }
    }
    puts "$net_name: [llength $reaches] TopMetal1 straps run onto the pad rail"
}

# MACRO STRAP CHECK
# pdngen stretches a macro's Metal5 straps across the full width of every TopMetal1
# strap that overlaps the macro grid. A TopMetal1 strap that crosses a halo edge
# also takes via stacks from the rails outside it, and the stretched Metal5 straps
# then lie on those stacks, giving overlapping TopVia1 cuts and Metal5 gaps of a few
# tens of nanometres. The floorplan stops here if any Metal5 strap leaves its halo,
# which means that the macro places leave no TopMetal1 offset with room.
set reach [expr {round($sram_halo * [$block getDbUnitsPerMicron])}]
foreach net_name {VDD VSS} {
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "Metal5"} continue
            set held 0
            foreach outline $outlines {
                if {[$box xMin] >= [$outline xMin] - $reach && [$box xMax] <= [$outline xMax] + $reach
                    && [$box yMin] >= [$outline yMin] - $reach && [$box yMax] <= [$outline yMax] + $reach} {
                    set held 1
                    break
                }
            }
            if {!$held} {
                set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]
                error "$net_name Metal5 strap ($corners) leaves the macro halo"
            }
        }
    }
}
