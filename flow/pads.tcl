set block [ord::get_db_block]

# PAD LOOKUP
# A signal pad is found from the port on its pad pin, a supply pad by its master.
proc pad_of_port {port} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL"} { error "no port $port" }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "pad" && [string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
            return [[$iterm getInst] getName]
        }
    }
    error "port $port has no pad cell"
}

# Supply pads whose names carry a side go to that side, in the order west, east,
# north, south, south.
proc supply_pads {master} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set name [$inst getName]
        set side [lsearch -exact {west east north south} [lindex [regexp -inline {west|east|north|south} $name] 0]]
        lappend found [list [expr {$side < 0 ? 4 : $side}] $name]
    }
    return [lmap entry [lsort -index 0 -integer [lsort -index 1 -dictionary $found]] {lindex $entry 1}]
}

proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} { lappend bits "$name\[$i\]" }
    return $bits
}

set vdd [supply_pads sg13g2_IOPadVdd]
set vss [supply_pads sg13g2_IOPadVss]
set iovdd [supply_pads sg13g2_IOPadIOVdd]
set iovss [supply_pads sg13g2_IOPadIOVss]
if {[llength $vdd] != 5 || [llength $vss] != 5 || [llength $iovdd] < 4 || [llength $iovss] < 4} {
    error "expected five core supply pairs and four IO supply pairs"
}

# SIDE ORDER
# West and east run bottom to top, north and south west to east. Supply pads are
# spread among the signals, so none abuts another and every gap takes an IO filler.
set west [concat \
    [lrange [bus sw_txd 8] 0 3] IOVSS:0 IOVDD:0 [lrange [bus sw_txd 8] 4 7] sw_tx_en sw_tx_clk \
    VSS:0 sw_rx_clk VDD:0 \
    sw_rx_dv [bus sw_rxd 8]]
set east [concat \
    [bus rd_rxd 8] rd_rx_dv \
    VSS:1 rd_rx_clk VDD:1 \
    rd_tx_clk rd_tx_en [lrange [bus rd_txd 8] 0 3] IOVSS:1 IOVDD:1 [lrange [bus rd_txd 8] 4 7]]
set north [list spi_sclk spi_cs_n spi_mosi spi_miso rst_n IOVDD:2 VDD:2 VSS:2 IOVSS:2 trst_n tms tdi tck tdo]
set south [list clk VDD:3 VSS:3 IOVDD:3 IOVSS:3 VDD:4 VSS:4]

proc pad_names {order} {
    set names {}
    foreach entry $order {
        if {[regexp {^(\w+):(\d+)$} $entry -> kind index]} {
            lappend names [lindex [set ::[string tolower $kind]] $index]
        } else {
            lappend names [pad_of_port $entry]
        }
    }
    return $names
}

# IO ROWS
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

make_fake_io_site -name IOLibSite -width 1 -height 180
make_fake_io_site -name IOLibCSite -width 180 -height 180
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset 140

place_pads -row IO_WEST {*}[pad_names $west]
place_pads -row IO_EAST {*}[pad_names $east]
place_pads -row IO_NORTH {*}[pad_names $north]
place_pads -row IO_SOUTH {*}[pad_names $south]

# Pads in RTL beyond the planned set would be left unplaced.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isPad] && ![$inst isPlaced]} { error "pad [$inst getName] has no place" }
}

place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment

# BOND PADS
# The bond pads go on through the command's own worker, because place_bondpad takes
# name patterns and bus bits in instance names are escaped.
set pad_cells {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} { lappend pad_cells $inst }
}
pad::place_bondpads [pad::find_master bondpad_70x70] $pad_cells R0 [ord::microns_to_dbu 5.0] [ord::microns_to_dbu -70.0]
remove_io_rows

set pads 0
set bondpads 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_IOPad* $master]} { incr pads }
    if {$master eq "bondpad_70x70"} { incr bondpads }
}
if {$bondpads != $pads} { error "$bondpads bond pads for $pads pads" }

# PORT PINS
# Each port gets its pin on TopMetal1 over its pad's own pad pin, so the router finds
# it connected, and no port pin lies above the signal layers. The port nets are left
# untouched, because repair would otherwise buffer the 8 pF board load from the core.
foreach inst [$block getInsts] {
    if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm pad]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    $net setDoNotTouch 1
    # The router takes one pin a port, so the largest TopMetal1 shape serves.
    set largest {}
    set most 0
    foreach shape [$iterm getGeometries] {
        lassign $shape layer rect
        set area [expr {double([$rect dx]) * [$rect dy]}]
        if {[$layer getName] eq "TopMetal1" && $area > $most} {
            set largest [list $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            set most $area
        }
    }
    foreach bterm [$net getBTerms] {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin {*}$largest
        $bpin setPlacementStatus FIRM
    }
}
