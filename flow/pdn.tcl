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
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset -extend_to_core_ring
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
