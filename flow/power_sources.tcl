# Supply feed points at the pads

# Print, for each core supply pad, the point on its own net's grid where the
# current enters: the point of the pad's own strap nearest the pad's centre.
# A strap is a grid wire of the pad's net on TopMetal1 or TopMetal2 that
# reaches into the pad. Sign-off reads these points as power.sources.

read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

set lines {}
foreach {master net_name} {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS} {
  set net [$block findNet $net_name]
  set points {}
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[[$inst getMaster] getName] ne $master} continue
    lassign [centre [$inst getBBox]] pad_x pad_y

    # nearest point of the pad's own strap
    set pad [$inst getBBox]
    set best Inf
    set best_point ""
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} continue
        set layer [[$wire getTechLayer] getName]
        if {$layer ni {TopMetal1 TopMetal2}} continue
        if {[$wire xMax] <= [$pad xMin] || [$wire xMin] >= [$pad xMax]
            || [$wire yMax] <= [$pad yMin] || [$wire yMin] >= [$pad yMax]} continue
        set x [expr {min(max($pad_x, [$wire xMin]), [$wire xMax])}]
        set y [expr {min(max($pad_y, [$wire yMin]), [$wire yMax])}]
        set distance [expr {hypot($x - $pad_x, $y - $pad_y)}]
        if {$distance < $best} {
          set best $distance
          set best_point [list $layer [expr {$x / $dbu}] [expr {$y / $dbu}]]
        }
      }
    }
    if {$best_point eq ""} {
      utl::error FLW 951 "power sources: [$inst getName] has no strap of $net_name"
    }
    puts [format "power source %s at %s, %.1f um from the pad centre" $net_name [$inst getName] [expr {$best / $dbu}]]
    lassign $best_point layer x y
    lappend points [format {["%s", %.2f, %.2f]} $layer $x $y]
  }
  if {[llength $points] != 5} {
    utl::error FLW 952 "power sources: [llength $points] pads of $master, expected 5"
  }
  lappend lines "sources.$net_name = \[[join $points {, }]\]"
}

set out [open $::env(SOURCES) w]
puts $out [join $lines "\n"]
close $out
puts [join $lines "\n"]
