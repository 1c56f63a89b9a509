# CLK insertion delay at the slow corner

proc fail {message} {
  puts "INSERTION FAIL: $message"
  exit 1
}

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "cannot run: $name is not set"
  }
  return $::env($name)
}

# read the views
foreach lib [need LIBS] {
  if {![file exists $lib]} { fail "cannot run: no Liberty file $lib" }
  read_liberty $lib
}
set database [need DATABASE]
if {![file exists $database]} { fail "cannot run: no database $database" }
read_db $database
foreach sdc [need SDC_FILES] {
  if {![file exists $sdc]} { fail "cannot run: no SDC file $sdc" }
  read_sdc $sdc
}
set clock_name [expr {[info exists ::env(CLOCK)] ? $::env(CLOCK) : "clk"}]
set limit [need LIMIT_NS]
puts "database $database, clock $clock_name, limit $limit ns"

# load the wires
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  if {![file exists $::env(SPEF)]} { fail "cannot run: no SPEF $::env(SPEF)" }
  read_spef $::env(SPEF)
  set wires "extracted ($::env(SPEF))"
} else {
  source [need RC_SCRIPT]
  estimate_parasitics -placement
  set wires "estimated from placement"
}
puts "wires: $wires"

# apply the 5% on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_propagated_clock [all_clocks]

# damage a copy for the failing case
if {[info exists ::env(DAMAGE)] && $::env(DAMAGE) ne ""} {
  puts "applying $::env(DAMAGE)"
  source $::env(DAMAGE)
}

if {[llength [get_clocks -quiet $clock_name]] == 0} { fail "cannot run: no clock $clock_name in the constraints" }
set clock [get_clocks $clock_name]

# collect register and macro clock pins on this clock
set sinks [list]
set candidates [concat [all_registers -clock_pins] \
  [get_pins -quiet -hierarchical */A_CLK] [get_pins -quiet -hierarchical */A_BIST_CLK]]
set seen [dict create]
foreach pin $candidates {
  set name [get_full_name $pin]
  if {[dict exists $seen $name]} { continue }
  dict set seen $name 1
  set clocks [get_property $pin clocks]
  if {[lsearch -exact [get_full_name $clocks] $clock_name] < 0} { continue }
  lappend sinks $pin
}
puts "sinks on $clock_name: [llength $sinks]"
if {[llength $sinks] == 0} { fail "cannot run: no register reached by $clock_name" }

# take the clock pin's own arrival off, which is the board driver's delay
# that the SDC models in front of the pin
set pin_arrival ""
foreach pin [get_pins -of_objects [get_nets -of_objects [get_ports $clock_name]] -filter "direction == input"] {
  if {[llength [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"]]} {
    set pin_arrival [get_property $pin arrival_max_rise]
    set pad_pin [get_full_name $pin]
  }
}
if {![string is double -strict $pin_arrival]} { fail "cannot run: no input pad on $clock_name" }
puts [format "board driver to the pad pin %s: %.3f ns, not counted" $pad_pin $pin_arrival]

# measure the late arrival of the rising edge at each sink
set arrivals [list]
set macro_count 0
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || $arrival > 1e20} {
    fail "cannot run: no arrival at [get_full_name $pin]"
  }
  lappend arrivals [list [expr {$arrival - $pin_arrival}] [get_full_name $pin]]
  if {[regexp {/A_(BIST_)?CLK$} [get_full_name $pin]]} { incr macro_count }
}
set sorted [lsort -real -decreasing -index 0 $arrivals]
set total 0.0
foreach entry $arrivals { set total [expr {$total + [lindex $entry 0]}] }
set maximum [lindex $sorted 0 0]
set minimum [lindex $sorted end 0]
set mean [expr {$total / [llength $arrivals]}]

# count the pins behind the clock pad, which are few once a tree is built
set fanout 0
foreach pin [get_pins -of_objects [get_nets -of_objects [get_ports $clock_name]] -filter "direction == input"] {
  set outputs [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
  foreach output $outputs {
    incr fanout [llength [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]]
  }
}

# write the report
set lines [list]
lappend lines "CLK insertion delay from the $clock_name pad pin, slow corner, 5% OCV, wires $wires"
lappend lines [format "sinks %d (%d macro clock pins), pad cell drives %d pins" [llength $sinks] $macro_count $fanout]
lappend lines [format "max %.3f ns, mean %.3f ns, min %.3f ns, limit %.3f ns" $maximum $mean $minimum $limit]
lappend lines "worst sinks:"
foreach entry [lrange $sorted 0 9] {
  lappend lines [format "  %8.3f  %s" {*}$entry]
}
lappend lines "earliest sinks:"
foreach entry [lrange $sorted end-2 end] {
  lappend lines [format "  %8.3f  %s" {*}$entry]
}
foreach line $lines { puts $line }
if {[info exists ::env(REPORT)] && $::env(REPORT) ne ""} {
  set handle [open $::env(REPORT) w]
  puts $handle [join $lines "\n"]
  close $handle
}

if {$maximum > $limit} {
  fail [format "max insertion %.3f ns over %.3f ns" $maximum $limit]
}
puts [format "INSERTION PASS: max %.3f ns" $maximum]
exit 0
