# Supply pad straps on the top and bottom rows

# The ring's pad connections run only across the left and right sides, since
# the core straps on TopMetal1 reach through both ring wires and leave no room
# for vertical ones. The supply pads of the top and bottom rows are joined
# here: a pad on the outer ring's net gets a TopMetal2 strap straight onto the
# ring, and one on the inner ring's net a TopMetal1 bar under the outer ring,
# fed by widened ends of its own core straps, with vias onto the inner ring.

# The flow sources this inside a procedure, so what the procedures below
# share is global.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set ::pad_dbu [$block getDbUnitsPerMicron]
set ::pad_core [$block getCoreArea]
set dbu $::pad_dbu
set core $::pad_core
set metal1 [$tech findLayer TopMetal1]
set metal2 [$tech findLayer TopMetal2]
set spacing [expr {round(3.0 * $dbu)}]
set widen_max [expr {round(10.0 * $dbu)}]

proc net_shapes {net layer} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $layer} {
        lappend shapes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  return $shapes
}

# ring wire of a net on one side: the long TopMetal2 wire beyond the core
proc ring_wire {net side} {
  set core $::pad_core
  set dbu $::pad_dbu
  set metal2 [[[ord::get_db] getTech] findLayer TopMetal2]
  foreach shape [net_shapes $net $metal2] {
    lassign $shape x0 y0 x1 y1
    if {$x1 - $x0 < 1000 * $dbu} continue
    if {($side eq "top" && $y0 >= [$core yMax]) || ($side eq "bottom" && $y1 <= [$core yMin])} {
      return $shape
    }
  }
  utl::error FLW 961 "pad straps: no $side ring wire of [$net getName]"
}

# core-facing pin shape of a pad on one layer
proc pad_pin {inst pin_name layer side} {
  set transform [$inst getTransform]
  set best {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getName] ne $pin_name} continue
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne $layer} continue
        set rect [odb::Rect]
        $rect init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        $transform apply $rect
        set box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        if {$best eq "" || ($side eq "top" && [lindex $box 1] < [lindex $best 1])
            || ($side eq "bottom" && [lindex $box 3] > [lindex $best 3])} {
          set best $box
        }
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 962 "pad straps: [$inst getName] has no $pin_name pin on [$layer getName]"
  }
  return $best
}

# the via between a core strap and the ring, reused along the widened ends
# (not a corner via, which is as wide as the ring)
proc ring_via {net ring} {
  lassign $ring x0 y0 x1 y1
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] && [$wire getBlockVia] ne "NULL" && [$wire yMin] == $y0 && [$wire yMax] == $y1
          && [$wire xMax] - [$wire xMin] < 5 * $::pad_dbu} {
        return [list [$wire getBlockVia] [expr {[$wire xMax] - [$wire xMin]}] \
          [expr {[lindex [$wire getViaXY] 0] - [$wire xMin]}] [expr {[lindex [$wire getViaXY] 1] - [$wire yMin]}]]
      }
    }
  }
  utl::error FLW 963 "pad straps: no via onto the ring of [$net getName]"
}

set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set added {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_IOPadVdd"} {
    set net $vdd; set other $vss; set pin_name vdd
  } elseif {$master eq "sg13g2_IOPadVss"} {
    set net $vss; set other $vdd; set pin_name vss
  } else {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] >= [$core yMax]} {
    set side top
  } elseif {[$box yMax] <= [$core yMin]} {
    set side bottom
  } else {
    continue
  }
  set own [ring_wire $net $side]
  set outer [ring_wire $other $side]
  set own_outer [expr {$side eq "top" ? [lindex $own 1] > [lindex $outer 1] : [lindex $own 1] < [lindex $outer 1]}]
  set swire [odb::dbSWire_create $net ROUTED]

  if {$own_outer} {
    # outer net: TopMetal2 from the ring into the middle of the pad's pin
    lassign [pad_pin $inst $pin_name $metal2 $side] px0 py0 px1 py1
    set middle [expr {($py0 + $py1) / 2}]
    if {$side eq "top"} {
      set rect [list $px0 [lindex $own 1] $px1 $middle]
    } else {
      set rect [list $px0 $middle $px1 [lindex $own 3]]
    }
    odb::dbSBox_create $swire $metal2 {*}$rect STRIPE
    lappend added [list [$inst getName] TopMetal2 $rect]
    continue
  }

  # inner net: TopMetal1 bar from the pad's pin to just short of the outer ring
  lassign [pad_pin $inst $pin_name $metal1 $side] px0 py0 px1 py1
  if {$side eq "top"} {
    set bar_edge [expr {[lindex $outer 3] + $spacing}]
    set bar [list $px0 $bar_edge $px1 $py1]
  } else {
    set bar_edge [expr {[lindex $outer 1] - $spacing}]
    set bar [list $px0 $py0 $px1 $bar_edge]
  }
  odb::dbSBox_create $swire $metal1 {*}$bar STRIPE
  lappend added [list [$inst getName] TopMetal1 $bar]

  # widen the ends of the net's own core straps under the pad up to the bar
  lassign [ring_via $net $own] via via_width via_dx via_dy
  set others [net_shapes $other $metal1]
  foreach strap [net_shapes $net $metal1] {
    lassign $strap sx0 sy0 sx1 sy1
    if {$sx1 - $sx0 > 5 * $dbu || $sx1 <= $px0 || $sx0 >= $px1} continue
    if {($side eq "top" && $sy1 < [lindex $outer 1]) || ($side eq "bottom" && $sy0 > [lindex $outer 3])} continue
    set left [expr {max($px0, $sx0 - $widen_max)}]
    set right [expr {min($px1, $sx1 + $widen_max)}]
    foreach shape $others {
      lassign $shape ox0 oy0 ox1 oy1
      if {$ox1 - $ox0 > 5 * $dbu} continue
      if {$ox1 <= $sx0 && $ox1 + $spacing > $left} { set left [expr {$ox1 + $spacing}] }
      if {$ox0 >= $sx1 && $ox0 - $spacing < $right} { set right [expr {$ox0 - $spacing}] }
    }
    if {$side eq "top"} {
      set column [list $left [lindex $own 1] $right $bar_edge]
    } else {
      set column [list $left $bar_edge $right [lindex $own 3]]
    }
    odb::dbSBox_create $swire $metal1 {*}$column STRIPE
    lappend added [list [$inst getName] TopMetal1 $column]

    # vias onto the ring across the widened end, clear of the strap's own
    set pitch [expr {$via_width + $spacing}]
    for {set x [expr {$left + $spacing / 2}]} {$x + $via_width <= $right - $spacing / 2} {incr x $pitch} {
      if {$x + $via_width + $spacing > $sx0 && $x < $sx1 + $spacing} continue
      odb::dbSBox_create $swire $via [expr {$x + $via_dx}] [expr {[lindex $own 1] + $via_dy}] STRIPE
    }
  }
}

# Check the new shapes against the other net's wires on the same layer.
foreach entry $added {
  lassign $entry name layer_name rect
  lassign $rect x0 y0 x1 y1
  set net [expr {[string match *u_vdd* $name] ? $vdd : $vss}]
  set other [expr {$net eq $vdd ? $vss : $vdd}]
  foreach shape [net_shapes $other [$tech findLayer $layer_name]] {
    lassign $shape ox0 oy0 ox1 oy1
    if {$ox0 < $x1 + $spacing - 1 && $ox1 > $x0 - $spacing + 1 && $oy0 < $y1 + $spacing - 1 && $oy1 > $y0 - $spacing + 1} {
      utl::error FLW 964 "pad straps: $layer_name strap at $name comes within [expr {$spacing / $dbu}] um of [$other getName]"
    }
  }
  puts [format "pad straps: %s %s %.2f %.2f %.2f %.2f" $name $layer_name {*}[lmap value $rect {expr {$value / double($dbu)}}]]
}
puts "pad straps: [llength $added] shapes at the top and bottom supply pads"
