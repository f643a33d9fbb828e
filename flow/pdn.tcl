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
add_pdn_stripe -grid core -layer TopMetal1 -width 10.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 16.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
# A via stack as wide as a 10 um strap takes a fifth of Metal2 and Metal4 under it,
# and those layers lost 14% of their tracks in global routing. The stacks from the
# rails stay six cuts wide.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 6
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM GRID
# The macros' supply pins (VDD!, VDDARRAY!, VSS!) stand upright on Metal4, which the
# core grid never reaches. Metal5 straps cross them and rise to the TopMetal1 straps.
define_pdn_grid -macro -name sram -cells $sram_masters -orient {R0 MX} -halo {2 2} -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 12.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
