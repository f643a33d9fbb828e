# Minimum-area patches (RECT entries of the wires) on the first 20,001 routed nets of
# a routed database, before and after the kit's extraction.
# Run: DB=<odb> FLOW_DIR=flow BUILD_DIR=<build>/casarca FLOW_SDC=flow/sdc/flow.sdc NUM_CORES=2 \
#      openroad -exit -no_init -threads 2 runs/probes/probe92_patches.tcl
source $::env(FLOW_DIR)/setup.tcl
read_db $::env(DB)

proc count_rects {} {
    set decoder [odb::dbWireDecoder]
    set rects 0
    set nets 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] eq "NULL"} continue
        incr nets
        $decoder begin [$net getWire]
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$op == $odb::dbWireDecoder_RECT} { incr rects }
        }
        if {$nets > 20000} break
    }
    return $rects
}

puts "rects before extraction: [count_rects]"
define_process_corner -ext_model_index 0 routed
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
puts "rects after extraction: [count_rects]"
