# Cells in the fan-in of each output pad

read_db $::env(DATABASE)
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Walk back from each output pad's core pin to the registers, ports and
# macros, and count the delay cells, buffers and all gates on the way.
set totals [dict create delay 0 buffer 0 gate 0]
set pads 0
foreach pad [$block getInsts] {
  set core_pin [$pad findITerm c2p]
  if {![[$pad getMaster] isPad] || $core_pin eq "NULL" || [$core_pin getNet] eq "NULL"} {
    continue
  }
  incr pads
  set counts [dict create delay 0 buffer 0 gate 0]
  set seen [dict create]
  set nets [list [$core_pin getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[dict exists $seen [$inst getName]] || [$master isSequential] || [$master isPad] || [$master isBlock]} {
      continue
    }
    dict set seen [$inst getName] 1
    dict incr counts gate
    if {[string match *dlygate* [$master getName]]} {
      dict incr counts delay
    } elseif {[string match *_buf_* [$master getName]]} {
      dict incr counts buffer
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend nets [$iterm getNet]
      }
    }
  }
  puts [format "%-32s delay cells %2d  buffers %2d  gates %3d" [$pad getName] \
    [dict get $counts delay] [dict get $counts buffer] [dict get $counts gate]]
  foreach kind {delay buffer gate} {
    dict incr totals $kind [dict get $counts $kind]
  }
}

if {$pads == 0} {
  utl::error FLW 981 "output cones: no output pad found in $::env(DATABASE)"
}
puts [format "output cones of %d pads: delay cells %d, buffers %d, gates %d" $pads \
  [dict get $totals delay] [dict get $totals buffer] [dict get $totals gate]]
