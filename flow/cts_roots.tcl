# Root clock gates

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]

# find the instantiated gates of the clock control
set roots {}
foreach inst [$block getInsts] {
  if {[string match {u_core.u_clock_control.*} [$inst getName]]
      && [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend roots $inst
  }
}
set roots [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $roots]
if {[llength $roots] != 16} {
  utl::error FLW 941 "root gates: found [llength $roots] gates under u_core.u_clock_control, expected 16"
}

# Find the cells that drive a gate's enable, from the gate back to the flop.
# Synthesis keeps a flop that resets high as its complement, with an
# inverter behind it, and repair may add buffers.
proc enable_cells {gate} {
  set cells {}
  set net [[$gate findITerm GATE] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    lappend cells $driver
    if {[[$driver getMaster] isSequential]} {
      return $cells
    }
    if {![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
      return {}
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

# Stand the gates in two rows of eight around the core centre, each with
# the flop that drives its enable in the next row out. The legalizer then
# moves them by a few sites at most.
set column_pitch [expr {round(12.0 * $dbu)}]
set row_pitch [expr {round(3.78 * $dbu)}]
set index 0
foreach gate $roots {
  set column [expr {$index % 8}]
  set upper [expr {$index / 8}]
  set x [expr {$centre_x + ($column - 4) * $column_pitch}]
  set y [expr {$upper ? $centre_y + $row_pitch : $centre_y - 2 * $row_pitch}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  set cells [enable_cells $gate]
  if {[llength $cells] == 0} {
    utl::warn FLW 942 "root gates: no flop found behind the enable of [$gate getName]"
  }
  set cell_y [expr {$upper ? $y + $row_pitch : $y - $row_pitch}]
  set offset 0
  foreach cell $cells {
    $cell setLocation [expr {$x + $offset}] $cell_y
    $cell setPlacementStatus PLACED
    incr offset [[$cell getMaster] getWidth]
  }
  incr index
}

detailed_placement
foreach gate $roots {
  lassign [$gate getLocation] x y
  puts [format "root gate %-56s at (%.2f, %.2f)" [$gate getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
