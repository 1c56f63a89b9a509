# Power of one testbench run at the slow corner

set check_name POWER
source [file join [file dirname [info script]] power_common.tcl]

load_design
set run [need RUN]
lassign [apply_activity [need SAIF] [need SCOPE]] duration_ns share
if {$share < 95.0} {
  fail [format "activity reaches only %.1f%% of the pins" $share]
}

# split the power by group, in milliwatts
set values [sta::design_power [sta::cmd_corner]]
if {[llength $values] != 24} { fail "cannot run: unexpected power groups: $values" }
set groups {total sequential combinational clock macro pad}
set report [open [need REPORT] w]
puts $report "run $run"
puts $report "wires $::wires"
puts $report [format "window_ns %.0f" $duration_ns]
puts $report [format "annotated_pct %.1f" $share]
foreach group $groups index {0 1 2 3 4 5} {
  set total [lindex $values [expr {$index * 4 + 3}]]
  set power($group) [expr {$total * 1000.0}]
  puts $report [format "%s_mw %.4f" $group $power($group)]
}
set cells [expr {$power(sequential) + $power(combinational) + $power(clock)}]
puts $report [format "standard_cell_mw %.4f" $cells]

# add up the standard cells of each unit
set block [ord::get_db_block]
set units [dict create]
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set type [[[$block findInst $name] getMaster] getType]
  if {$type ne "CORE" && ![string match CORE_* $type]} { continue }
  set parts [lrange [split $name .] 0 end-1]
  set depth [expr {[string match {port\[*} [lindex $parts 1]] ? 3 : 2}]
  set unit [regsub -all {\[[0-9]+\]} [join [lrange $parts 0 [expr {$depth - 1}]] .] {[*]}]
  if {$unit ne ""} {
  } elseif {[string match {clockgate$*} $name]} {
    set unit "(inferred clock gates)"
  } elseif {[string match clkbuf_* $name] || [string match clkload* $name]} {
    set unit "(clock tree)"
  } else {
    set unit "(logic without a unit name)"
  }
  set total [lindex [sta::instance_power $inst [sta::cmd_corner]] 3]
  if {[dict exists $units $unit]} { set total [expr {$total + [dict get $units $unit]}] }
  dict set units $unit $total
}
foreach {unit total} [lsort -stride 2 -index 1 -real -decreasing $units] {
  puts $report [format "unit %s %.4f" $unit [expr {$total * 1000.0}]]
}
close $report
puts [format "%s: standard cells %.3f mW (sequential %.3f, combinational %.3f, clock %.3f), macros %.3f mW, pads %.3f mW" \
  $run $cells $power(sequential) $power(combinational) $power(clock) $power(macro) $power(pad)]
exit 0
