# Paths into the registers that the functional ECO changes, on one layout at
# one corner: the worst slack into each group of registers, and the worst
# path whole.

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set side $::env(SIDE)
set group_list $::env(REGISTER_GROUPS)
set report_file $::env(REPORT)
set report [open $report_file w]
puts $report "# $::env(STAGE) layout, $::env(CORNER) corner, [expr {$side eq "max" ? "setup" : "hold"}] slack in ns"
set groups 0
foreach group $group_list {
  set cells [get_cells -quiet ${group}*]
  if {[llength $cells] == 0} {
    utl::error FLW 991 "changed paths: no register matches $group"
  }
  set pins [get_pins -of_objects $cells -filter "name == D"]
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin [expr {$side eq "max" ? "slack_max" : "slack_min"}]]
    if {$slack eq "" || $slack eq "INF"} {
      utl::error FLW 992 "changed paths: [get_full_name $pin] is not timed"
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  puts $report [format "%-40s %3d registers  worst %8.3f" $group [llength $cells] $worst]
  incr groups
}
close $report
report_checks -path_delay $side -to [get_pins -of_objects [get_cells -quiet [lindex $group_list 0]*] -filter "name == D"] \
  -format full_clock_expanded -fields {slew cap fanout input_pin} -digits 3 > $report_file.path
foreach group [lrange $group_list 1 end] {
  report_checks -path_delay $side -to [get_pins -of_objects [get_cells ${group}*] -filter "name == D"] \
    -fields {slew cap fanout} -digits 3 >> $report_file.path
}
puts "changed paths: $groups groups"
