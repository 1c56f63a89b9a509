# Floorplan and scan targets

# Reads the placed database and the layout settings, and holds them to the
# floorplan of the specification: die and core, utilization, keep-outs, pad
# edges, macro orientation and channels, scan chains and routing layers.
# A check that cannot be made fails.

set die_width 3058.0
set die_height 2790.0
set core_inset 370.0
set utilization_range {0.45 0.62}
set keep_out 10.0
set least_channel 60.0
set chain_count 8
set signal_layers {Metal2 Metal5}
set grid_layers {Metal1 Metal5 TopMetal1 TopMetal2}

set failures 0
set checks 0
proc report {name passed detail} {
  upvar #0 failures failures checks checks
  incr checks
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    incr failures
    puts "FAIL $name: $detail"
  }
}

# layout settings
set settings [dict create]
set config [open $::env(LAYOUT_CONFIG)]
foreach line [split [read $config] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
proc setting {name} {
  upvar #0 settings settings
  if {![dict exists $settings $name]} {
    report "settings" 0 "$name is not set in $::env(LAYOUT_CONFIG)"
    return ""
  }
  return [dict get $settings $name]
}

read_db $::env(PLACED_ODB)
if {[info exists ::env(DAMAGE)]} {
  puts "applying $::env(DAMAGE)"
  source $::env(DAMAGE)
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} {
  upvar #0 dbu dbu
  expr {$value / $dbu}
}

# die, core and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
report "die" [expr {abs([um [$die dx]] - $die_width) < 0.01 && abs([um [$die dy]] - $die_height) < 0.01}] \
  [format "%.2f x %.2f um" [um [$die dx]] [um [$die dy]]]
set insets [list [um [expr {[$core xMin] - [$die xMin]}]] [um [expr {[$core yMin] - [$die yMin]}]] \
  [um [expr {[$die xMax] - [$core xMax]}]] [um [expr {[$die yMax] - [$core yMax]}]]]
set insets_ok 1
foreach inset $insets {
  if {abs($inset - $core_inset) > 2.0} {
    set insets_ok 0
  }
}
report "core" $insets_ok [format "insets %s um (west, south, east, north), core %.2f x %.2f um" \
  [lmap inset $insets {format %.2f $inset}] [um [$core dx]] [um [$core dy]]]

set cell_area 0.0
set macros {}
set std_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    lappend macros $inst
  } elseif {[$master isCore]} {
    lappend std_cells $inst
  } else {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {$cell_area / $core_area}]
lassign $utilization_range low high
report "utilization" [expr {$utilization >= $low && $utilization <= $high}] \
  [format "%.1f%% of the core (cells and macros), target %.0f%% to %.0f%%" \
    [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]

# Pad edges: port k of the line ports is bit k-1.
proc pad_edge {inst} {
  upvar #0 die die
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [$die xMin]}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 - [$die yMin]}]
  set distances [dict create west $x south $y east [expr {[$die dx] - $x}] north [expr {[$die dy] - $y}]]
  set edge ""
  set least Inf
  dict for {name distance} $distances {
    if {$distance < $least} {
      set least $distance
      set edge $name
    }
  }
  return $edge
}
proc port_pad {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    return ""
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      return [$iterm getInst]
    }
  }
  return ""
}
set planned_edges [dict create]
foreach {bit edge} {0 west 1 west 2 west 3 east 4 east 5 east 6 south 7 south} {
  foreach signal {line_rx_clk line_rx_sync line_rx_data line_tx_clk line_tx_sync line_tx_data} {
    dict set planned_edges "$signal\[$bit\]" $edge
  }
}
foreach port {mii_tx_clk mii_tx_en mii_rx_clk mii_rx_dv mii_rx_er} {
  dict set planned_edges $port north
}
for {set bit 0} {$bit < 4} {incr bit} {
  dict set planned_edges "mii_txd\[$bit\]" north
  dict set planned_edges "mii_rxd\[$bit\]" north
}
foreach port {clk rst_n spi_sclk spi_cs_n spi_mosi spi_miso test_mode scan_en bist_start bist_done bist_fail} {
  dict set planned_edges $port south
}
set misplaced {}
dict for {port edge} $planned_edges {
  set pad [port_pad $block $port]
  if {$pad eq ""} {
    lappend misplaced "$port (no pad)"
  } elseif {[pad_edge $pad] ne $edge} {
    lappend misplaced "$port ([pad_edge $pad], planned $edge)"
  }
}
report "pad edges" [expr {[llength $misplaced] == 0}] \
  [expr {[llength $misplaced] ? "misplaced: [join $misplaced {, }]" : "[dict size $planned_edges] signal pads on their planned edges"}]

# Supply pads: five core pairs and three I/O pairs on the planned edges, and
# none abutting another pad.
set supply_plan {
  sg13g2_IOPadVdd {west 1 east 1 north 2 south 1}
  sg13g2_IOPadVss {west 1 east 1 north 2 south 1}
  sg13g2_IOPadIOVdd {west 1 east 1 north 1}
  sg13g2_IOPadIOVss {west 1 east 1 north 1}
}
set supply_counts [dict create]
set pads {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match sg13g2_IOPad* $name]} {
    lappend pads $inst
  }
  if {[dict exists $supply_plan $name]} {
    dict incr supply_counts "$name [pad_edge $inst]"
  }
}
set supply_ok 1
set supply_text {}
dict for {master plan} $supply_plan {
  foreach edge {west east north south} {
    set want [expr {[dict exists $plan $edge] ? [dict get $plan $edge] : 0}]
    set have [expr {[dict exists $supply_counts "$master $edge"] ? [dict get $supply_counts "$master $edge"] : 0}]
    if {$want != $have} {
      set supply_ok 0
      lappend supply_text "$master on $edge: $have, planned $want"
    }
  }
}
report "supply pads" $supply_ok [expr {$supply_ok ? "five core pairs and three I/O pairs on their planned edges" : [join $supply_text {; }]}]

set abutting {}
for {set i 0} {$i < [llength $pads]} {incr i} {
  set a [[lindex $pads $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $pads]} {incr j} {
    set b [[lindex $pads $j] getBBox]
    if {[$a xMin] <= [$b xMax] && [$b xMin] <= [$a xMax] && [$a yMin] <= [$b yMax] && [$b yMin] <= [$a yMax]} {
      lappend abutting "[[lindex $pads $i] getName] and [[lindex $pads $j] getName]"
    }
  }
}
report "pad spacing" [expr {[llength $abutting] == 0}] \
  [expr {[llength $abutting] ? "abutting: [join [lrange $abutting 0 4] {, }]" : "[llength $pads] pads, no two abutting"}]

# Macros: mirrored at most, with the pin edge facing a channel of its own.
# The memories' pins lie on their bottom edge, so R0 faces down and MX up.
set orientation_ok 1
set orientation_text {}
set channel_text {}
set channel_ok 1
foreach inst $macros {
  set name [$inst getName]
  set orientation [$inst getOrient]
  if {$orientation ni {R0 MX}} {
    set orientation_ok 0
    lappend orientation_text "$name is $orientation"
    continue
  }
  set box [$inst getBBox]
  if {$orientation eq "R0"} {
    set free [expr {[$box yMin] - [$core yMin]}]
  } else {
    set free [expr {[$core yMax] - [$box yMax]}]
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set near [$other getBBox]
    if {[$near xMin] >= [$box xMax] || [$near xMax] <= [$box xMin]} continue
    if {$orientation eq "R0" && [$near yMax] <= [$box yMin]} {
      set free [expr {min($free, [$box yMin] - [$near yMax])}]
    } elseif {$orientation eq "MX" && [$near yMin] >= [$box yMax]} {
      set free [expr {min($free, [$near yMin] - [$box yMax])}]
    }
  }
  if {[um $free] < $least_channel} {
    set channel_ok 0
    lappend channel_text [format "%s faces %.1f um" $name [um $free]]
  }
  if {[regexp {u_jitter_buffer} $name] && [regexp {port\\?\[([67])\\?\]} $name] && $orientation ne "MX"} {
    set orientation_ok 0
    lappend orientation_text "$name near the south edge faces down"
  }
  if {[regexp {u_asm_buffer} $name] && $orientation ne "R0"} {
    set orientation_ok 0
    lappend orientation_text "$name near the north edge faces up"
  }
}
report "macro orientation" [expr {$orientation_ok && [llength $macros] == 10}] \
  [expr {$orientation_ok ? "[llength $macros] macros, none rotated, pins toward the logic" : [join $orientation_text {; }]}]
report "macro channels" $channel_ok \
  [expr {$channel_ok ? "every pin edge faces at least $least_channel um" : [join $channel_text {; }]}]

# keep-outs: no cell within the halo of a macro
set intruders {}
set halo [expr {round($keep_out * $dbu) - 1}]
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach cell $std_cells {
    set c [$cell getBBox]
    if {[$c xMin] < $x1 && [$c xMax] > $x0 && [$c yMin] < $y1 && [$c yMax] > $y0} {
      lappend intruders "[$cell getName] at [$inst getName]"
    }
  }
}
report "keep-outs" [expr {[llength $intruders] == 0}] \
  [expr {[llength $intruders] ? "[llength $intruders] cells inside a halo, such as [lindex $intruders 0]" : "no cell within $keep_out um of a macro"}]

# Scan chains: from the core side of line_rx_data[k] through scan inputs to
# the test mux in front of line_tx_data[k], through buffers and inverters
# only. Repair may split a net with inverter pairs, so the parity of each load
# is followed.
proc is_buffer {inst} {
  regexp {^sg13g2_(buf_|dlygate|inv_)} [[$inst getMaster] getName]
}
proc inverts {inst} {
  string match sg13g2_inv_* [[$inst getMaster] getName]
}
proc is_scan_flop {inst} {
  string match sg13g2_sdf* [[$inst getMaster] getName]
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
# Loads of a net, looking through buffers and inverters, each with its parity.
proc loads_of {net {parity 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[loads_of [$output getNet] [expr {$parity ^ [inverts $inst]}]]
        }
      }
    } else {
      lappend found [list $iterm $parity]
    }
  }
  return $found
}
# Cells in front of a pad input, a few levels deep.
proc front_cells {net depth} {
  set cells {}
  set driver [net_driver $net]
  if {$driver eq "" || $depth == 0} {
    return $cells
  }
  set inst [$driver getInst]
  lappend cells [$inst getName]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend cells {*}[front_cells [$iterm getNet] [expr {$depth - 1}]]
    }
  }
  return $cells
}

# A synchronizer's first stage takes its data, through buffers at most, from
# a pad, a constant or a flop on another clock branch. A branch is named by
# the pad or clock mux at its root.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return [$net getName]
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[[$cell getMaster] isPad] || [string match sg13g2_mux* $master]} {
      return [$cell getName]
    }
    set pin [expr {[string match *gcp* $master] ? "CLK" : "A"}]
    if {[$cell findITerm $pin] eq "NULL"} {
      return [$cell getName]
    }
    set net [[$cell findITerm $pin] getNet]
  }
  return [$net getName]
}
proc is_first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return 1
    }
    set cell [$driver getInst]
    set master [$cell getMaster]
    if {![is_buffer $cell]} {
      if {[$master isPad] || [string match sg13g2_tie* [$master getName]]} {
        return 1
      }
      return [expr {[$master isSequential] && [$cell findITerm CLK] ne "NULL"
                    && [clock_root $cell] ne [clock_root $inst]}]
    }
    set net [[$cell findITerm A] getNet]
  }
  return 1
}

set all_flops [dict create]
foreach inst $std_cells {
  if {[is_scan_flop $inst]} {
    dict set all_flops [$inst getName] 0
  }
}
set lengths {}
set chain_ok 1
set chain_text {}
for {set k 0} {$k < $chain_count} {incr k} {
  set in_pad [port_pad $block "line_rx_data\[$k\]"]
  set out_pad [port_pad $block "line_tx_data\[$k\]"]
  if {$in_pad eq "" || $out_pad eq ""} {
    set chain_ok 0
    lappend chain_text "chain $k has no pads"
    continue
  }
  set out_front [front_cells [[$out_pad findITerm c2p] getNet] 4]
  set net [[$in_pad findITerm p2c] getNet]
  set length 0
  set last ""
  set ended 0
  while {$net ne "NULL" && $length <= [dict size $all_flops]} {
    set next {}
    set ends {}
    foreach entry [loads_of $net] {
      set load [lindex $entry 0]
      set inst [$load getInst]
      if {[is_scan_flop $inst] && [[$load getMTerm] getName] eq "SCD"} {
        lappend next $inst
      } elseif {[$inst getName] in $out_front} {
        lappend ends $inst
      }
    }
    if {[llength $next] == 1} {
      set last [lindex $next 0]
      if {[dict get $all_flops [$last getName]]} {
        lappend chain_text "chain $k meets [$last getName] twice"
        set chain_ok 0
        break
      }
      dict set all_flops [$last getName] 1
      incr length
      set net [[$last findITerm Q] getNet]
    } elseif {[llength $next] == 0 && [llength $ends] >= 1 && $length > 0} {
      set ended 1
      break
    } else {
      lappend chain_text "chain $k forks or stops after $length flops"
      set chain_ok 0
      break
    }
  }
  if {$ended} {
    lappend lengths $length
    if {[is_first_stage $last]} {
      set chain_ok 0
      lappend chain_text "chain $k ends on a synchronizer's first stage, [$last getName]"
    }
  } elseif {$chain_ok} {
    set chain_ok 0
    lappend chain_text "chain $k does not reach line_tx_data\[$k\]"
  }
}
set unchained [llength [lsearch -all -exact [dict values $all_flops] 0]]
if {$unchained > 0} {
  set chain_ok 0
  lappend chain_text "$unchained flops on no chain"
}
if {[llength $lengths] == $chain_count} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  if {$spread > 1} {
    set chain_ok 0
    lappend chain_text "lengths $lengths differ by $spread"
  }
}
report "scan chains" $chain_ok [expr {$chain_ok ? "$chain_count chains of $lengths flops, [dict size $all_flops] in all" : [join $chain_text {; }]}]

# scan_en: a buffer tree from its pad to every scan enable, none inverted
set scan_en_pad [port_pad $block scan_en]
set tree_ok 0
set tree_text "no pad on scan_en"
if {$scan_en_pad ne ""} {
  set enables 0
  set inverted 0
  foreach entry [loads_of [[$scan_en_pad findITerm p2c] getNet]] {
    lassign $entry load parity
    if {[is_scan_flop [$load getInst]] && [[$load getMTerm] getName] eq "SCE"} {
      incr enables
      incr inverted $parity
    }
  }
  set widest 0
  set buffers 0
  set frontier [list [[$scan_en_pad findITerm p2c] getNet]]
  while {[llength $frontier] > 0} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    set widest [expr {max($widest, [llength [$net getITerms]] - 1)}]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
        incr buffers
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend frontier [$output getNet]
          }
        }
      }
    }
  }
  set tree_ok [expr {$enables == [dict size $all_flops] && $inverted == 0 && $widest <= 32}]
  set tree_text "$enables of [dict size $all_flops] scan enables, $inverted inverted, through $buffers buffers and inverters, widest fanout $widest"
}
report "scan enable" $tree_ok $tree_text

# routing layers: settings, signal wires and the grid
set low [setting MIN_ROUTING_LAYER]
set high [setting MAX_ROUTING_LAYER]
report "routing layers" [expr {[list $low $high] eq $signal_layers}] "signals on $low to $high, planned [join $signal_layers { to }]"

set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel]
set high_wires 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {[$shape isVia]} continue
    if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
      incr high_wires
      break
    }
  }
}
report "signal wires" [expr {$high_wires == 0}] "$high_wires signal nets with wires above [lindex $signal_layers 1]"

set grid_used [dict create]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict set grid_used [[$box getTechLayer] getName] 1
      }
    }
  }
}
set grid_layers_used [lsort [dict keys $grid_used]]
set grid_ok [expr {[lsort $grid_layers] eq $grid_layers_used}]
report "grid layers" $grid_ok "supply wires on $grid_layers_used, planned $grid_layers"

set memory_straps 0
foreach inst $macros {
  set box [$inst getBBox]
  set crossing 0
  foreach swire [[$block findNet VDD] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "Metal5"} continue
      if {[$wire xMin] < [$box xMax] && [$wire xMax] > [$box xMin] && [$wire yMin] >= [$box yMin] && [$wire yMax] <= [$box yMax]} {
        incr crossing
      }
    }
  }
  if {$crossing > 0} {
    incr memory_straps
  }
}
report "memory grid" [expr {$memory_straps == [llength $macros]}] "$memory_straps of [llength $macros] macros crossed by Metal5 VDD straps"

puts "floorplan check: $checks checks, $failures failed"
if {$failures > 0} {
  exit 1
}
