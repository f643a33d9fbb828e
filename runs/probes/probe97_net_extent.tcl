# Probe 97 (runs/24): the routed extent and the points per layer of named nets on a routed database.
# Run: DB=<odb> NETS="<net> ..." openroad -exit -no_init -threads 2 runs/probes/probe97_net_extent.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach name $::env(NETS) {
    set net [$block findNet $name]
    set wire [$net getWire]
    set dec [odb::dbWireDecoder]
    $dec begin $wire
    set xs {}; set ys {}; set layers {}
    while {1} {
        set op [$dec next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            set p [$dec getPoint]
            lappend xs [expr {[lindex $p 0]/$dbu}]; lappend ys [expr {[lindex $p 1]/$dbu}]
            dict incr layers [[$dec getLayer] getName]
        }
    }
    puts "$name: x [tcl::mathfunc::min {*}$xs]..[tcl::mathfunc::max {*}$xs] y [tcl::mathfunc::min {*}$ys]..[tcl::mathfunc::max {*}$ys] points by layer $layers"
}
