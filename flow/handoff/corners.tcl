set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# CORNERS
# The sign-off corners with the pad and SRAM views of each. The SRAM views stop at
# -55 C, which the fast corner takes.
set corner_views {
    slow_1p08V_125C {io slow_1p08V_3p0V_125C sram slow_1p08V_125C}
    typ_1p20V_25C   {io typ_1p2V_3p3V_25C sram typ_1p20V_25C}
    fast_1p32V_m40C {io fast_1p32V_3p6V_m40C sram fast_1p32V_m55C}
}

# Macro views come from the platform where it ships them, else from the kit.
proc corner_libraries {corner} {
    if {![dict exists $::corner_views $corner]} { error "unknown corner $corner" }
    set views [dict get $::corner_views $corner]
    set files [list $::platform/lib/sg13g2_stdcell_$corner.lib $::platform/lib/sg13g2_io_[dict get $views io].lib]
    foreach master {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
        set name ${master}_[dict get $views sram].lib
        set found [glob -nocomplain $::platform/lib/$name $::sram_kit/lib/$name]
        if {![llength $found]} { error "no Liberty $name" }
        lappend files [lindex $found 0]
    }
    return $files
}
