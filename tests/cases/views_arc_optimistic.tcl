# Slow view with one clock-to-output arc 0.005 ns short

# Take 0.005 ns off the late delay tables of line_tx_data[3] from clk.
lassign $argv input output
set in [open $input]
set out [open $output w]
set pin ""
set table 0
set late 0
set moved 0
while {[gets $in line] >= 0} {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set late [expr {$pin eq "line_tx_data\[3\]"}]
    set table 0
  } elseif {[regexp {^\s*sdf_cond } $line]} {
    set late 0
  } elseif {[regexp {^\s*(cell_rise|cell_fall)\(} $line]} {
    set table $late
  } elseif {[regexp {^\s*\}} $line]} {
    set table 0
  } elseif {$table && [regexp {^(\s*(?:values\()?")([^"]*)(".*)$} $line -> head numbers tail]} {
    set line "$head[join [lmap value [split $numbers ,] { format %.5f [expr {$value - 0.005}] }] ,]$tail"
    incr moved
  }
  puts $out $line
}
close $in
close $out
puts "moved $moved table rows of line_tx_data\[3\] by -0.005 ns"
if {$moved == 0} {
  exit 1
}
