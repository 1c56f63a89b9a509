# Top-layer case: a port shape off the bond pads

# Give the port bist_done a second TopMetal2 pin shape, 70 um square, at the
# centre of the core, far from its bond pad.
set layer [[[ord::get_db] getTech] findLayer TopMetal2]
set bterm [$block findBTerm bist_done]
set core [$block getCoreArea]
set x [expr {([$core xMin] + [$core xMax]) / 2}]
set y [expr {([$core yMin] + [$core yMax]) / 2}]
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer $x $y [expr {$x + 70 * $units}] [expr {$y + 70 * $units}]
$bpin setPlacementStatus PLACED
puts "TopMetal2 shape added to port bist_done at [expr {$x / double($units)}] [expr {$y / double($units)}] um"
