# Insertion case: a slow clock input pad

# Give the clk pad's arc 4 ns, as a weaker pad or a wrong corner would, so
# that every sink arrives over the limit however good the tree is. The bond
# pad on the same net has no output and is skipped.
foreach pin [get_pins -of_objects [get_nets -of_objects [get_ports clk]] -filter "direction == input"] {
  set cell [get_cells -of_objects $pin]
  set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
  if {[llength $outputs] > 0} {
    set_assigned_delay -cell -from $pin -to $outputs 4.0
    puts "clk pad [get_full_name $cell] delayed to 4 ns"
  }
}
