# Signal routing layers of the final database

proc fail {message} {
  puts "TOP LAYER FAIL: $message"
  exit 1
}

# read the database
if {![info exists ::env(DATABASE)] || $::env(DATABASE) eq ""} { fail "cannot run: DATABASE is not set" }
set database $::env(DATABASE)
if {![file exists $database]} { fail "cannot run: no database $database" }
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "cannot run: no block in $database" }
set units [$block getDbUnitsPerMicron]
set top_level [[[[ord::get_db] getTech] findLayer Metal5] getRoutingLevel]
puts "database $database, signals allowed up to Metal5 (routing level $top_level)"

# damage a copy for the failing cases
if {[info exists ::env(DAMAGE)] && $::env(DAMAGE) ne ""} {
  puts "applying $::env(DAMAGE)"
  source $::env(DAMAGE)
}

proc level {layer} {
  if {$layer eq "NULL"} { return 0 }
  return [$layer getRoutingLevel]
}

proc um {value} {
  return [format %.2f [expr {$value / double($::units)}]]
}

# collect the bond pads' pin shapes
set pads [list]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bondpad_70x70"} { continue }
  set transform [$inst getTransform]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set rect [odb::Rect]
        $rect init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        $transform apply $rect
        lappend pads [list [$shape getTechLayer] $net [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }
}
set pad_count [llength [lsort -unique [lmap pad $pads {lindex $pad 1}]]]
puts "bond pads: $pad_count nets, [llength $pads] pin shapes"
if {[llength $pads] == 0} { fail "cannot run: no bondpad_70x70 pin shapes in $database" }

# Count the routing of every net that is not a supply. A signal net's own
# special wires are counted too, since only the supplies may use them above
# Metal5.
set nets 0
set shapes 0
set high [dict create]
set offenders [list]
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  set found [list]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr nets
    $walker begin $wire
    while {[$walker next $shape]} {
      incr shapes
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set layer [$via getTopLayer]
        set kind "via [$via getName]"
      } else {
        set layer [$shape getTechLayer]
        set kind "wire [$layer getName]"
      }
      if {[level $layer] > $top_level} {
        dict incr high $kind
        lappend found "$kind at [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]"
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      incr shapes
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        set layer [$via getTopLayer]
        set kind "special via [$via getName]"
      } else {
        set layer [$box getTechLayer]
        set kind "special wire [$layer getName]"
      }
      if {[level $layer] > $top_level} {
        dict incr high $kind
        lappend found "$kind at [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
      }
    }
  }
  foreach item $found { lappend offenders "net [$net getName]: $item" }
}
puts "signal and clock nets routed: $nets, wire and via shapes: $shapes"
dict for {kind count} $high { puts "  above Metal5: $count $kind" }
if {$shapes == 0} { fail "cannot run: no signal routing in $database" }

# Check every signal port shape above Metal5 against the bond pads of its
# own net. Supply ports carry the grid's ring and straps, which belong there.
set ports 0
set port_shapes 0
set on_pads 0
set supply_shapes 0
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  if {!$supply} { incr ports }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[level $layer] <= $top_level} { continue }
      if {$supply} {
        incr supply_shapes
        continue
      }
      incr port_shapes
      set placed 0
      foreach pad $pads {
        lassign $pad pad_layer pad_net x0 y0 x1 y1
        if {$pad_layer eq $layer && $pad_net eq [$bterm getNet]
            && [$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1} {
          set placed 1
          break
        }
      }
      if {$placed} {
        incr on_pads
      } else {
        lappend offenders "port [$bterm getName]: [$layer getName] shape at [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] on no bond pad of its net"
      }
    }
  }
}
puts "signal ports: $ports, shapes above Metal5: $port_shapes, on their own bond pads: $on_pads"
puts "supply port shapes above Metal5, not counted: $supply_shapes"
if {$ports == 0 || $port_shapes == 0} { fail "cannot run: no signal port shapes above Metal5 in $database" }

foreach item [lrange $offenders 0 19] { puts "  $item" }
if {[llength $offenders] > 20} { puts "  and [expr {[llength $offenders] - 20}] more" }
if {[llength $offenders]} {
  fail "[llength $offenders] signal wires, vias or port shapes above Metal5 off the bond pads"
}
puts "TOP LAYER PASS: $shapes signal shapes on Metal5 or below, $on_pads port shapes on bond pads"
exit 0
