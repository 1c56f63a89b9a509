# Worst paths of one mode and corner

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# Report the worst paths with input pins, so that wire delay stands on its
# own lines, then sum each path by kind of step.
set side $::env(SIDE)
set count $::env(COUNT)
set paths_file $::env(REPORT).paths
report_checks -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack \
  -fields {input_pin} -digits 4 > $paths_file
set handle [open $paths_file]
set text [read $handle]
close $handle
if {![regexp {Startpoint} $text]} {
  utl::error FLW 981 "worst paths: no path reported"
}

set rows {}
foreach block [lrange [split [string map {"Startpoint: " "\x01"} $text] "\x01"] 1 end] {
  regexp {^(\S+)} $block -> start
  regexp {Endpoint: (\S+)} $block -> end
  regexp {Path Group: (\S+)} $block -> group
  regexp {(-?[0-9.]+)\s+slack} $block -> slack
  if {![info exists slack]} {
    utl::error FLW 982 "worst paths: cannot read the path from $start"
  }

  # clock latency at both ends, where a clock takes part
  set clocks [regexp -all -inline {([0-9.-]+)\s+[0-9.-]+\s+clock network delay} $block]
  set launch [expr {[llength $clocks] >= 2 ? [lindex $clocks 1] : 0.0}]
  set capture [expr {[llength $clocks] >= 4 ? [lindex $clocks 3] : 0.0}]

  # data path: from the launch clock pin to the data arrival line
  set in_data 0
  set levels 0
  set macro 0.0
  set wire 0.0
  set cell 0.0
  set port 0.0
  foreach line [split $block "\n"] {
    if {!$in_data && ([string match "*clock network delay*" $line] || [string match "*input external delay*" $line])} {
      set in_data 1
      continue
    }
    if {!$in_data} continue
    if {[string match "*data arrival time*" $line]} break
    if {![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)} $line -> delay time pin master]} continue
    if {$master in {in out}} {
      set port [expr {$port + $delay}]
    } elseif {[get_property [get_pins $pin] direction] eq "input"} {
      set wire [expr {$wire + $delay}]
    } elseif {[string match RM_IHPSG13* $master]} {
      set macro [expr {$macro + $delay}]
      incr levels
    } else {
      set cell [expr {$cell + $delay}]
      incr levels
    }
  }
  if {[regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+input external delay} $block -> external]} {
    set port [expr {$port + $external}]
  }
  if {[regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+output external delay} $block -> external]} {
    set port [expr {$port - $external}]
  }
  lappend rows [list $slack $group $start $end $levels $cell $macro $wire $port [expr {$capture - $launch}]]
}

set out [open $::env(REPORT) w]
puts $out [format "# %s, %s corner, %s paths, ns" $::env(MODE) $::env(CORNER) [expr {$side eq "max" ? "setup" : "hold"}]]
puts $out "slack\tgroup\tstart\tend\tlevels\tcells\tmacro\twires\tport\tskew"
foreach row [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]] {
  lassign $row slack group start end levels cell macro wire port skew
  puts $out [format "%.3f\t%s\t%s\t%s\t%d\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f" $slack $group $start $end $levels $cell $macro $wire $port $skew]
}
close $out
puts "worst paths: [llength $rows] read, [expr {min($count, [llength $rows])}] written to $::env(REPORT)"

# worst slack of each class of path that sets the period
if {$side eq "max"} {
  set classes [list \
    "macro read" [list -from [get_pins {*u_macro/A_CLK}]] \
    "recovery multiply-accumulate" [list -to [get_cells {u_core.u_clock_recovery.u_mac.*}]] \
    "register read-back" [list -to [get_cells {u_core.u_spi_regs.shifter*}]] \
    "clock-gate enable" [list -to [get_pins {clockgate*/GATE}]] \
    "output ports" [list -to [all_outputs]] \
    "input ports" [list -from [all_inputs]]]
} else {
  set classes [list \
    "macro inputs" [list -to [get_cells {*u_macro}]] \
    "scan inputs of flops" [list -to [get_pins {*/SCD}]] \
    "clock-gate enable" [list -to [get_pins {clockgate*/GATE}]] \
    "output ports" [list -to [all_outputs]] \
    "input ports" [list -from [all_inputs]]]
}
set out [open $::env(REPORT) a]
puts $out "\nclass\tslack\tend"
foreach {class arguments} $classes {
  set ends [find_timing_paths -path_delay $side {*}$arguments -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    utl::error FLW 983 "worst paths: no path in the class $class"
  }
  set end [lindex $ends 0]
  puts $out [format "%s\t%.3f\t%s" $class [expr {[$end slack] * 1e9}] [get_full_name [$end pin]]]
}
close $out
