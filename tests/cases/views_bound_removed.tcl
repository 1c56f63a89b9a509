# Slow view without the bound of rst_n

# Drop the internal pin that carries rst_n's unclocked ends.
lassign $argv input output
set in [open $input]
set out [open $output w]
set depth 0
set removed 0
while {[gets $in line] >= 0} {
  if {$depth == 0 && [regexp {^\s*pin\("rst_n_unclocked_end"\)} $line]} {
    set depth 1
    incr removed
    continue
  }
  if {$depth > 0} {
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    continue
  }
  puts $out $line
}
close $in
close $out
if {$removed == 0} {
  puts "no internal pin of rst_n in $input"
  exit 1
}
puts "removed the internal pin of rst_n"
