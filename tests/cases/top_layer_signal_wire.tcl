# Top-layer case: a signal wire on TopMetal2

# Append a 100 um TopMetal2 segment to the routing of the first routed
# signal net, at the start of its existing wire.
set layer [[[ord::get_db] getTech] findLayer TopMetal2]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} { continue }
  set box [[$net getWire] getBBox]
  set x [[lindex $box 0] xMin]
  set y [[lindex $box 0] yMin]
  set encoder [odb::dbWireEncoder]
  $encoder append [$net getWire]
  $encoder newPath $layer ROUTED
  $encoder addPoint $x $y
  $encoder addPoint [expr {$x + 100 * $units}] $y
  $encoder end
  puts "TopMetal2 wire added to net [$net getName] at [expr {$x / double($units)}] [expr {$y / double($units)}] um"
  break
}
