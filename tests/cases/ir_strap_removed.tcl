# IR case: a supply pad without its strap

# Delete every VDD grid shape that overlaps the north-west VDD pad, which
# takes away the TopMetal2 strap from its pin to the core ring.
set block [ord::get_db_block]
set pad [$block findInst {core_supply\[2\].u_vdd.u_cell}]
if {$pad eq "NULL"} { error "no pad core_supply\[2\].u_vdd.u_cell" }
set box [$pad getBBox]
set removed 0
foreach swire [[$block findNet VDD] getSWires] {
  foreach wire [$swire getWires] {
    if {[$wire xMax] <= [$box xMin] || [$wire xMin] >= [$box xMax]
        || [$wire yMax] <= [$box yMin] || [$wire yMin] >= [$box yMax]} { continue }
    odb::dbSBox_destroy $wire
    incr removed
  }
}
if {$removed == 0} { error "no VDD grid shape on [$pad getName]" }
puts "removed $removed VDD grid shapes on [$pad getName]"
