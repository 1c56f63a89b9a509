# Slow view with one clock-to-output arc 5% longer

# Scale the late delay tables of line_tx_data[0] from clk by 1.05.
lassign $argv input output
set in [open $input]
set out [open $output w]
set pin ""
set table 0
set late 0
set scaled 0
while {[gets $in line] >= 0} {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set late [expr {$pin eq "line_tx_data\[0\]"}]
    set table 0
  } elseif {[regexp {^\s*sdf_cond } $line]} {
    set late 0
  } elseif {[regexp {^\s*(cell_rise|cell_fall)\(} $line]} {
    set table $late
  } elseif {[regexp {^\s*\}} $line]} {
    set table 0
  } elseif {$table && [regexp {^(\s*(?:values\()?")([^"]*)(".*)$} $line -> head numbers tail]} {
    set line "$head[join [lmap value [split $numbers ,] { format %.5f [expr {$value * 1.05}] }] ,]$tail"
    incr scaled
  }
  puts $out $line
}
close $in
close $out
puts "scaled $scaled table rows of line_tx_data\[0\]"
if {$scaled == 0} {
  exit 1
}
