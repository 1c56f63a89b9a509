# Pad ring

# Each edge lists its pads in placement order: south and north from west to
# east, west and east from south to north. A name is a port, whose pad is
# found by its net; VDD, VSS, IOVDD and IOVSS take the next supply pad of
# that kind.
proc line_port_pads {port} {
  set bit [expr {$port - 1}]
  set pads {}
  foreach signal {line_rx_clk line_rx_sync line_rx_data line_tx_clk line_tx_sync line_tx_data} {
    lappend pads "$signal\[$bit\]"
  }
  return $pads
}

set edge_pads [dict create]
dict set edge_pads IO_WEST [concat \
  [line_port_pads 3] VDD IOVDD [line_port_pads 2] IOVSS VSS [line_port_pads 1]]
dict set edge_pads IO_EAST [concat \
  [line_port_pads 6] VDD IOVDD [line_port_pads 5] IOVSS VSS [line_port_pads 4]]
dict set edge_pads IO_NORTH {
  VDD mii_tx_en {mii_txd[3]} {mii_txd[2]} {mii_txd[1]} {mii_txd[0]} mii_tx_clk VSS
  IOVDD IOVSS
  VDD mii_rx_clk {mii_rxd[0]} {mii_rxd[1]} {mii_rxd[2]} {mii_rxd[3]} mii_rx_dv mii_rx_er VSS
}
dict set edge_pads IO_SOUTH [concat \
  [line_port_pads 7] VDD spi_sclk spi_cs_n spi_mosi spi_miso rst_n clk \
  test_mode scan_en bist_start bist_done bist_fail VSS [line_port_pads 8]]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# supply pads by kind
set supply_masters {
  VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss
}
set supply_pads [dict create]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  dict for {kind master} $supply_masters {
    if {[[$inst getMaster] getName] eq $master} {
      dict lappend supply_pads $kind $inst
    }
  }
}

# Find the pad cell on the net of a port.
proc port_pad {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 911 "pad ring: no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 912 "pad ring: no pad on port $port"
}

# pad rows: bond pad and seal ring outside them
set io_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]
make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset $io_offset

# Spread the pads of each edge evenly, whole microns apart, so that no two pads
# abut: every gap gets an I/O filler, which the kit's rules need beside the
# supply pads.
set die [$block getDieArea]
set placed {}
dict for {row names} $edge_pads {
  if {$row in {IO_NORTH IO_SOUTH}} {
    set edge_length [expr {[$die dx] / double($dbu)}]
  } else {
    set edge_length [expr {[$die dy] / double($dbu)}]
  }
  set row_start [expr {$io_offset + $::env(IO_LENGTH)}]
  set row_length [expr {$edge_length - 2 * $row_start}]
  set count [llength $names]
  set gap [expr {floor(($row_length - $count * $::env(IO_WIDTH)) / ($count + 1))}]
  if {$gap < 1} {
    utl::error FLW 913 "pad ring: $count pads do not fit on $row"
  }
  set margin [expr {floor(($row_length - $count * $::env(IO_WIDTH) - ($count - 1) * $gap) / 2)}]
  set location [expr {$row_start + $margin}]
  foreach name $names {
    if {[dict exists $supply_masters $name]} {
      set pads [dict get $supply_pads $name]
      set inst [lindex $pads 0]
      dict set supply_pads $name [lrange $pads 1 end]
    } else {
      set inst [port_pad $block $name]
    }
    place_pad -row $row -location $location [$inst getName]
    lappend placed $inst
    set location [expr {$location + $::env(IO_WIDTH) + $gap}]
  }
}

# every pad must have found a place
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isPad] && [$inst getName] ni [lmap p $placed {$p getName}]} {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
      utl::error FLW 914 "pad ring: [$inst getName] has no place on any edge"
    }
  }
}

# corners, fillers and the ring's own supplies, joined by abutment onto the
# chip's supply nets
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
    sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment

# bond pads, outside each pad cell
place_bondpad -bond $::env(IO_BONDPAD_NAME) -offset [list 5.0 [expr {-$::env(IO_BONDPAD_SIZE)}]] \
  [lmap inst $placed {$inst getName}]
remove_io_rows
