# Lists the macros' outlines and, for each net in NETS, its pins and their cells' places (runs/15).
# Run: DB=<odb> NETS="net1 net2" openroad -exit -no_init -threads 1 runs/probes/net_pins.tcl
read_db $::env(DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { set b [$inst getBBox]; puts "MACRO [$inst getName] [expr [$b xMin]/1000.] [expr [$b yMin]/1000.] [expr [$b xMax]/1000.] [expr [$b yMax]/1000.]" }
}
foreach n $::env(NETS) {
  set net [$block findNet $n]
  puts "NET $n"
  foreach it [$net getITerms] { set i [$it getInst]; set b [$i getBBox]; puts "   [$i getName] [[$i getMaster] getName] [$it getMTerm] io=[$it getIoType] [[$it getMTerm] getName] at [expr [$b xMin]/1000.] [expr [$b yMin]/1000.]" }
  foreach bt [$net getBTerms] { puts "   port [$bt getName]" }
}
