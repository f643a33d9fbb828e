# Wire model data for scripts/rc_fit.py: extracts a routed database with the kit's
# rules (nominal, as the sign-off before its corner spread) into WORK/extracted.spef,
# and writes WORK/layers.txt with each routed net's length on every routing layer
# (um) and its via count on every cut layer.
# Run: DB=<routed odb> WORK=<folder> FLOW_DIR=flow BUILD_DIR=<build>/casarca FLOW_SDC=flow/sdc/flow.sdc \
#      NUM_CORES=4 openroad -exit -no_init -threads 4 scripts/rc_layers.tcl
source $::env(FLOW_DIR)/setup.tcl
read_db $::env(DB)
set work $::env(WORK)
file mkdir $work
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

define_process_corner -ext_model_index 0 routed
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $work/extracted.spef

set decoder [odb::dbWireDecoder]
set out [open $work/layers.txt w]
set nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set lengths [dict create]
    set point {}
    set layer ""
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set layer [[$decoder getLayer] getName]
            set point {}
        } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set next [lrange [$decoder getPoint] 0 1]
            if {[llength $point]} {
                dict incr lengths $layer [expr {abs([lindex $next 0] - [lindex $point 0]) + abs([lindex $next 1] - [lindex $point 1])}]
            }
            set point $next
        } elseif {$op in [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]} {
            set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
            set bottom [[$via getBottomLayer] getName]
            set top [[$via getTopLayer] getName]
            dict incr lengths "via:$bottom"
            set layer [expr {$layer eq $bottom ? $top : $bottom}]
        }
    }
    set fields {}
    dict for {key value} $lengths {
        lappend fields $key [expr {[string match via:* $key] ? $value : double($value) / $dbu}]
    }
    puts $out "[$net getName] [$net getSigType] $fields"
    incr nets
}
close $out
if {!$nets} { error "no routed net in $::env(DB)" }
puts "rc_layers: $nets routed nets"
