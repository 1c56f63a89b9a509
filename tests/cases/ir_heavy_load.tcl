# IR case: twenty times the power

# A load this heavy stands for a grid twenty times too weak, which must
# break the 2% limit on every rail that is solved.
set scale [expr {$scale * 20}]
puts "power scaled to $scale times"
