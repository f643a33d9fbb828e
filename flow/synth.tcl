yosys -import

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set top $::env(DESIGN_TOP)
set out $::env(BUILD_DIR)
set cell_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set dont_use {}
foreach cell {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2} {
    lappend dont_use -dont_use $cell
}

# BLACK BOXES
read_liberty -lib $cell_lib
read_liberty -lib $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach master {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
    read_liberty -lib $sram_kit/lib/${master}_slow_1p08V_125C.lib
}

# ELABORATION
# Each compare slice stays a module of its own through mapping, so that its equality
# tree ends in its single match bit. Flattened with the rest, ABC merged the four
# trees with the decision logic, and the fence could not hold the shared gates in
# the slice's channel.
read_slang --keep-hierarchy --top $top {*}$::env(RTL_FILES)
hierarchy -check -top $top
setattr -mod -set keep_hierarchy 1 hce_compare_slice$*
flatten

# The scan outputs are tied low in RTL. Their ties are kept as cells so that the
# test-mode muxes survive synthesis, and the flow later drives those mux inputs from
# the chain ends. Every other constant is put back before optimization.
set revert $out/revert_ties.v
set handle [open $revert w]
puts $handle "(* techmap_celltype = \"sg13g2_tielo\" *)"
puts $handle "module revert_tie (output L_LO);"
puts $handle "  assign L_LO = 1'b0;"
puts $handle "endmodule"
close $handle
hilomap -locell sg13g2_tielo L_LO
setattr -set keep 1 w:*u_core.scan_out %ci* t:sg13g2_tielo %i
techmap -map $revert t:sg13g2_tielo a:keep %d

# GENERIC SYNTHESIS
synth -top $top -flatten
chformal -remove
delete t:\$print
renames -wire
opt -purge

# MAPPING
techmap -map $platform/cells_latch.v
dfflibmap -liberty $cell_lib {*}$dont_use
opt
setundef -zero

set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 6.0"
close $handle
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $cell_lib {*}$dont_use -constr $constraints -D 7500

setattr -mod -unset keep_hierarchy hce_compare_slice$*
flatten
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

# REPORTS
tee -o $out/synth_check.txt check
tee -o $out/synth_stat.txt stat -liberty $cell_lib
check -assert -mapped

write_verilog -noattr -nohex -nodec $out/synth.v
