# Placed design checks

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set failures 0

proc fail {text} {
  upvar #0 failures failures
  incr failures
  puts "FAIL: $text"
}

# A query in the constraints that matches nothing is an error here, where the
# timer would only warn.
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename ::$command ::unchecked_$command
  proc ::$command {args} [format {
    set found [unchecked_%1$s {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      error "%1$s $args matches nothing"
    }
    return $found
  } $command]
}
foreach sdc $::env(SDC_FILES) {
  puts "reading $sdc"
  if {[catch {read_sdc $sdc} message]} {
    fail "constraints: $message"
  }
}

# Time the design once first, so that the timer's warnings on the
# constraints, such as the outputs' minimum delay above their maximum,
# print here and not in the report below.
report_worst_slack -max

# every endpoint constrained, every register clocked
with_output_to_variable report {
  check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks -verbose
}
if {[string trim $report] ne ""} {
  fail "timing setup:\n$report"
} else {
  puts "timing setup: every endpoint constrained and clocked"
}

# macros: placed, fixed, inside the core, on the grid, apart
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    fail "macro $name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
puts "macros: [llength $macros] checked"

# cells legally placed
if {[catch {check_placement -verbose} message]} {
  fail "placement: $message"
}

# every supply pin on a supply net of its kind, and each core net a grid
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    } elseif {[$net getSigType] ne $kind} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
    }
  }
}
puts "supplies: $supply_pins supply pins checked"
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "power grid of $net: $message"
  }
}

# views for the checks that follow
write_def $::env(PLACED_DEF)
write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler*} $::env(PLACED_NETLIST)

if {$failures > 0} {
  puts "placed design: $failures checks failed"
  exit 1
}
puts "placed design: all checks passed"
