# Supply pad straps

# The ring's pad connections run only across the left and right sides, since
# the core straps on TopMetal1 reach through both ring wires and leave no room
# for vertical ones. The supply pads of the top and bottom rows are joined
# here: a pad on the outer ring's net gets TopMetal2 strips straight onto the
# ring, and one on the inner ring's net a TopMetal1 bar under the outer ring,
# fed by widened ends of its own core straps, with vias onto the inner ring.
#
# On the left and right sides the grid's bars join the ring to the pad row's
# supply rails every 96 um. They miss the VDD pads, where the core straps of
# the other net end over the outer ring, and give each VSS pad one 13 um bar.
# Each of these pads gets a bar of its own, as wide as the gap between the
# other net's straps allows, with the grid's bar vias repeated along it.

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

# the grid's bars of a net on the left or right side, with their vias
proc side_bars {net side} {
  set core $::pad_core
  set metal2 [[[ord::get_db] getTech] findLayer TopMetal2]
  set bars {}
  foreach shape [net_shapes $net $metal2] {
    lassign $shape x0 y0 x1 y1
    if {$x1 - $x0 > 150 * $::pad_dbu} continue
    if {($side eq "left" && $x1 <= [$core xMin]) || ($side eq "right" && $x0 >= [$core xMax])} {
      lappend bars $shape
    }
  }
  if {$bars eq ""} {
    utl::error FLW 965 "pad straps: no $side bar of [$net getName]"
  }
  return $bars
}

# vias of one bar onto TopMetal1, as offsets from the bar's lower edge
proc bar_vias {net bar} {
  lassign $bar x0 y0 x1 y1
  set vias {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] || [$wire getBlockVia] eq "NULL"} continue
      if {[$wire xMin] < $x0 || [$wire xMax] > $x1 || [$wire yMin] < $y0 || [$wire yMax] > $y1} continue
      set via [$wire getBlockVia]
      if {[[$via getTopLayer] getName] ne "TopMetal2"} continue

      # repeat the via at a whole number of cut rows, so its cuts keep their pitch
      set rows {}
      foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getType] eq "CUT"} {
          lappend rows [$box yMin]
        }
      }
      set rows [lsort -integer -unique $rows]
      if {[llength $rows] < 2} {
        utl::error FLW 968 "pad straps: via [$via getName] has [llength $rows] cut rows"
      }
      set step [expr {[llength $rows] * ([lindex $rows 1] - [lindex $rows 0])}]
      lassign [$wire getViaXY] vx vy
      lappend vias [list $via [expr {$vx - $x0}] [expr {$vy - $y0}] [expr {$y1 - $y0}] $step]
    }
  }
  if {[llength $vias] < 2} {
    utl::error FLW 966 "pad straps: a bar of [$net getName] has [llength $vias] vias onto TopMetal1"
  }
  return $vias
}

# pin shape of a pad on one layer that lies nearest the core
proc pad_pin_shape {inst pin_name layer} {
  set core $::pad_core
  set best ""
  set best_distance Inf
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getName] ne $pin_name} continue
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne $layer} continue
        set rect [odb::Rect]
        $rect init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        [$inst getTransform] apply $rect
        set distance [expr {min(abs([$rect xMax] - [$core xMin]), abs([$rect xMin] - [$core xMax]))}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
      }
    }
  }
  return $best
}

# origins in y of a net's vias of one kind at one x, within a span
proc same_vias {net via x y0 y1} {
  set found {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] || [$wire getBlockVia] ne $via} continue
      lassign [$wire getViaXY] vx vy
      if {$vx == $x && $vy >= $y0 && $vy <= $y1} {
        lappend found $vy
      }
    }
  }
  return [lsort -integer $found]
}

# widest span of the pad's height that keeps clear of the other net's
# TopMetal2 across the bar's width
proc free_span {other bar_x0 bar_x1 pad_y0 pad_y1 spacing} {
  set metal2 [[[ord::get_db] getTech] findLayer TopMetal2]
  set blocked {}
  foreach shape [net_shapes $other $metal2] {
    lassign $shape ox0 oy0 ox1 oy1
    if {$ox1 + $spacing <= $bar_x0 || $ox0 - $spacing >= $bar_x1} continue
    if {$oy1 + $spacing <= $pad_y0 || $oy0 - $spacing >= $pad_y1} continue
    lappend blocked [list [expr {$oy0 - $spacing}] [expr {$oy1 + $spacing}]]
  }
  set best {}
  set low $pad_y0
  foreach span [concat [lsort -integer -index 0 $blocked] [list [list $pad_y1 $pad_y1]]] {
    lassign $span b0 b1
    if {$b0 > $low && ($best eq "" || $b0 - $low > [lindex $best 1] - [lindex $best 0])} {
      set best [list $low [expr {min($b0, $pad_y1)}]]
    }
    set low [expr {max($low, $b1)}]
  }
  return $best
}

# Split a span of TopMetal2 into strips of at most 28 um, 3 um apart: the
# kit asks for slits in TopMetal2 wider than 30 um (rule Slt.c.TM2).
proc strips {lo hi} {
  set dbu $::pad_dbu
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set widest [expr {round(28.0 * $dbu)}]
  set gap [expr {round(3.0 * $dbu)}]
  set count [expr {int(ceil(double($hi - $lo + $gap) / ($widest + $gap)))}]
  set width [expr {(($hi - $lo - ($count - 1) * $gap) / $count / $grid) * $grid}]
  set found {}
  for {set index 0} {$index < $count} {incr index} {
    set start [expr {$lo + $index * ($width + $gap)}]
    lappend found [list $start [expr {$index == $count - 1 ? $hi : $start + $width}]]
  }
  return $found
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
    set side [expr {[$box xMax] <= [$core xMin] ? "left" : "right"}]

    # bar across the pad, as wide as the gap allows, vias repeated along it
    set bar [lindex [side_bars $net $side] 0]
    lassign $bar bx0 by0 bx1 by1
    set vias [bar_vias $net $bar]

    # A pad with its own pin on TopMetal2 takes the bar on that pin, with no
    # vias at the pad's end: the rest of the pad is blocked on TopMetal2.
    set pin [pad_pin_shape $inst $pin_name $metal2]
    if {$pin ne ""} {
      lassign $pin px0 py0 px1 py1
      if {$side eq "left"} {
        set bx0 [expr {max($bx0, $px0)}]
      } else {
        set bx1 [expr {min($bx1, $px1)}]
      }
    }
    set span [free_span $other $bx0 $bx1 [$box yMin] [$box yMax] $spacing]
    set height [lindex $vias 0 3]
    if {$span eq "" || [lindex $span 1] - [lindex $span 0] < $height} {
      utl::error FLW 967 "pad straps: no room for a bar at [$inst getName]"
    }
    lassign $span sy0 sy1

    # Keep the bar within 28 um, for the same slit rule, around the grid's
    # own bar on the pad where there is one.
    set widest [expr {round(28.0 * $dbu)}]
    if {$sy1 - $sy0 > $widest} {
      set centre [expr {($sy0 + $sy1) / 2}]
      foreach shape [net_shapes $net $metal2] {
        lassign $shape ex0 ey0 ex1 ey1
        if {$ex1 > $bx0 && $ex0 < $bx1 && $ey0 >= $sy0 && $ey1 <= $sy1 && $ey1 - $ey0 < $widest} {
          set centre [expr {($ey0 + $ey1) / 2}]
        }
      }
      set sy0 [expr {max($sy0, min($centre - $widest / 2, $sy1 - $widest))}]
      set sy1 [expr {$sy0 + $widest}]
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set rect [list $bx0 $sy0 $bx1 $sy1]
    odb::dbSBox_create $swire $metal2 {*}$rect STRIPE
    lappend added [list [$inst getName] TopMetal2 $rect]
    foreach entry $vias {
      lassign $entry via dx dy via_height step
      set via_box [$via getBBox]
      if {[lindex $bar 0] + $dx + [$via_box xMin] < $bx0 || [lindex $bar 0] + $dx + [$via_box xMax] > $bx1} continue

      # keep the pitch of a bar that the grid already put on the pad
      set via_x [expr {[lindex $bar 0] + $dx}]
      set existing [same_vias $net $via $via_x [$box yMin] [$box yMax]]
      set anchor [expr {$existing eq "" ? $sy0 : [lindex $existing 0] - $dy}]
      set first [expr {$anchor - (($anchor - $sy0) / $step) * $step}]
      for {set y $first} {$y + $via_height <= $sy1} {incr y $step} {
        if {[expr {$y + $dy}] in $existing} continue
        odb::dbSBox_create $swire $via $via_x [expr {$y + $dy}] STRIPE
      }
    }
    continue
  }
  set own [ring_wire $net $side]
  set outer [ring_wire $other $side]
  set own_outer [expr {$side eq "top" ? [lindex $own 1] > [lindex $outer 1] : [lindex $own 1] < [lindex $outer 1]}]
  set swire [odb::dbSWire_create $net ROUTED]

  if {$own_outer} {
    # outer net: TopMetal2 strips from the ring into the middle of the pad's pin
    lassign [pad_pin $inst $pin_name $metal2 $side] px0 py0 px1 py1
    set middle [expr {($py0 + $py1) / 2}]
    foreach strip [strips $px0 $px1] {
      lassign $strip sx0 sx1
      if {$side eq "top"} {
        set rect [list $sx0 [lindex $own 1] $sx1 $middle]
      } else {
        set rect [list $sx0 $middle $sx1 [lindex $own 3]]
      }
      odb::dbSBox_create $swire $metal2 {*}$rect STRIPE
      lappend added [list [$inst getName] TopMetal2 $rect]
    }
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
puts "pad straps: [llength $added] shapes at the core supply pads"
