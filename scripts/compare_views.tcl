# Port timing of the Liberty views

# worst slack and figure from or to each port, for each clock
proc port_slacks {} {
  set found {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction ni {input output}} continue
    foreach clock [all_clocks] {
      foreach limit {max min} {
        if {$direction eq "input"} {
          set ends [find_timing_paths -from $port -to $clock -path_delay $limit -group_path_count 100 -endpoint_path_count 1]
        } else {
          set ends [find_timing_paths -from $clock -to $port -path_delay $limit -group_path_count 100 -endpoint_path_count 1]
        }
        foreach end $ends {
          if {[$end is_unconstrained]} continue
          set slack [sta::time_sta_ui [$end slack]]
          if {$direction eq "input"} {
            set figure [sta::time_sta_ui [$end margin]]
          } else {
            set figure [sta::time_sta_ui [$end data_arrival_time]]
          }
          set key [list $name $limit $direction [get_name $clock]]
          if {![dict exists $found $key] || $slack < [lindex [dict get $found $key] 0]} {
            dict set found $key [list $slack $figure]
          }
        }
      }
    }

    # An input's ends without a clock stand under the clock "-", with the
    # latest arrival as the figure.
    if {$direction eq "input"} {
      foreach end [unclocked_ends $port] {
        set slack [sta::time_sta_ui [$end slack]]
        set key [list $name max input -]
        if {![dict exists $found $key] || $slack < [lindex [dict get $found $key] 0]} {
          dict set found $key [list $slack [sta::time_sta_ui [$end data_arrival_time]]]
        }
      }
    }
  }
  return $found
}

# Ends of an input's maximum delay that have no clock. Such an end is a pin
# without timing arcs onward: a bond pad, an antenna diode, or a data pin
# whose arc case analysis has turned off, like rst_n's at the reset
# synchronizers' bypass multiplexers.
proc unclocked_ends {port} {
  set count 100000
  set found [find_timing_paths -from $port -path_delay max -group_path_count $count -endpoint_path_count 1]
  if {[llength $found] >= $count} {
    error "[get_full_name $port] has $count ends or more"
  }
  set ends {}
  foreach end $found {
    if {![$end is_unconstrained] && [$end target_clk] eq "NULL"} {
      lappend ends $end
    }
  }
  return $ends
}

# internal pin of a view that stands for an input's unclocked ends
proc bound_pin {port} {
  return "[string map {[ _ ] {}} $port]_unclocked_end"
}

# read a mode's constraints, with or without the derates
proc read_mode {files keep_derates copy} {
  set out [open $copy w]
  foreach sdc $files {
    set in [open $sdc]
    foreach line [split [read $in] "\n"] {
      if {$keep_derates || ![string match "set_timing_derate *" $line]} {
        puts $out $line
      }
    }
    close $in
  }
  close $out
  read_sdc $copy
  set_propagated_clock [all_clocks]

  # An output's figure is its arrival time, which counts from the launching
  # edge only while every clock rises at 0.
  foreach clock [all_clocks] {
    if {[lindex [$clock waveform] 0] != 0} {
      error "clock [get_name $clock] does not rise at 0"
    }
  }
}

# link a wrapper whose one instance is the view's cell
proc link_view {wrapper} {
  set cell [lindex [get_lib_cells */pwe_chip] 0]
  if {$cell eq ""} {
    error "no cell pwe_chip in the view"
  }
  set names {}
  set declarations {}
  set connections {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    set direction [sta::liberty_port_direction $port]
    if {$direction ni {input output}} continue
    set name [$port name]
    set range ""
    regexp {(\[[0-9]+:[0-9]+\])$} [$port bus_name] -> range
    lappend names $name
    lappend declarations "  $direction $range $name;"
    lappend connections "    .$name\($name\)"
  }
  $ports finish
  set out [open $wrapper w]
  puts $out "module pwe_chip_board ([join $names {, }]);"
  puts $out [join $declarations "\n"]
  puts $out "  pwe_chip u_chip (\n[join $connections ",\n"]\n  );"
  puts $out "endmodule"
  close $out
  read_verilog $wrapper
  link_design pwe_chip_board
}

# Time a view as the one instance of a wrapper, under a mode's own
# constraints. Its arcs carry the derates already, so they are taken off its
# instance and stay on the board drivers only.
proc time_view {driver_libs view_lib wrapper sdc_files} {
  foreach lib $driver_libs {
    read_liberty $lib
  }
  read_liberty $view_lib
  link_view $wrapper
  read_mode $sdc_files 1 [file rootname $wrapper].sdc
  set_timing_derate -early -cell_delay 1.0 [get_cells u_chip]
  set_timing_derate -late -cell_delay 1.0 [get_cells u_chip]
}

# Worst slack per port and side in a file of slack rows, as sign-off writes
# them, and per clock too where every row names one. Returns whether the
# rows name their clock, and the slacks.
proc reference_slacks {file} {
  set slacks {}
  set in [open $file]
  set rows 0
  set clocked 0
  while {[gets $in line] >= 0} {
    set fields [split $line "\t"]
    if {[lindex $fields 0] ne "slack"} continue
    lassign $fields - limit check - slack end start clock
    incr rows
    if {$clock ne ""} {
      incr clocked
    }
    set port [expr {[string match "output *" $check] ? $end : $start}]
    if {[string first / $port] >= 0} continue
    set key [list $port $limit]
    if {$clock ne ""} {
      lappend key $clock
    }
    if {![dict exists $slacks $key] || $slack < [dict get $slacks $key]} {
      dict set slacks $key $slack
    }
  }
  close $in
  if {$rows == 0} {
    error "no slack rows in $file"
  }
  if {$clocked != 0 && $clocked != $rows} {
    error "$file names a clock in some rows only"
  }
  return [list [expr {$clocked != 0}] $slacks]
}

# the view writer takes the procedures only
if {![info exists ::env(VIEW_LIB)]} {
  return
}

set tolerance $::env(TOLERANCE)
set corner $::env(CORNER)
puts "compare $::env(VIEW_LIB) with $::env(REFERENCE)"

time_view $::env(DRIVER_LIBS) $::env(VIEW_LIB) $::env(WRAPPER) $::env(SDC_FILES)

# Read the reference's worst slack per port. The layout's own figures name
# the clock of each, unclocked ends under "-", and are then compared clock
# by clock; sign-off's are compared per port.
if {[catch {reference_slacks $::env(REFERENCE)} result]} {
  puts "FAIL: $result"
  exit 1
}
lassign $result clocked reference

set model {}
dict for {key value} [port_slacks] {
  lassign $key name limit direction clock
  set short [list $name $limit]
  if {$clocked} {
    lappend short $clock
  }
  if {![dict exists $model $short] || [lindex $value 0] < [lindex [dict get $model $short] 0]} {
    dict set model $short [concat $value $direction]
  }
}

# compare the figures
set failures 0
set compared 0
set optimistic 0
set worst_optimism 0.0
set worst_pessimism 0.0
puts [format "%-16s %-4s %-10s %10s %10s %11s %9s" port side clock view reference pessimism pct]
foreach key [lsort -unique [concat [dict keys $model] [dict keys $reference]]] {
  lassign $key name limit clock
  if {![dict exists $model $key]} {
    puts [format "%-16s %-4s %-10s reference slack %.3f ns, no arc in the view  FAIL" $name $limit $clock [dict get $reference $key]]
    incr failures
    continue
  }
  lassign [dict get $model $key] slack figure direction
  if {![dict exists $reference $key]} {
    puts [format "%-16s %-4s %-10s view slack %.3f ns, no path in the reference  FAIL" $name $limit $clock $slack]
    incr failures
    continue
  }

  # Both sides face the same budget, so the view is more pessimistic than
  # the reference by the slack it lacks. The reference's figure lies that
  # far beyond the view's: above it for a setup or hold time and an
  # output's latest arrival, below it for an output's earliest arrival.
  set pessimism [expr {[dict get $reference $key] - $slack}]
  set other [expr {$direction eq "output" && $limit eq "min" ? $figure + $pessimism : $figure - $pessimism}]
  set share [expr {$figure != 0 ? $pessimism / abs($figure) : ($pessimism == 0 ? 0.0 : 1.0)}]
  incr compared

  # An optimistic figure fails by any amount, a pessimistic one beyond the
  # tolerance.
  set verdict ""
  if {$pessimism < 0} {
    incr optimistic
    set worst_optimism [expr {max($worst_optimism, -$pessimism)}]
    set verdict "  optimistic  FAIL"
    incr failures
  } elseif {$share > $tolerance} {
    set verdict "  FAIL"
    incr failures
  }
  set worst_pessimism [expr {max($worst_pessimism, $share)}]
  puts [format "%-16s %-4s %-10s %10.3f %10.3f %11.5f %8.2f%%%s" $name $limit $clock $figure $other $pessimism [expr {100 * $share}] $verdict]
}

if {$compared == 0} {
  puts "FAIL: no port compared"
  exit 1
}
puts [format "views-compare %s: %d port figures, %d optimistic (worst %.5f ns), most pessimistic %.2f%%, %d failed (limits: none optimistic, %.0f%% pessimistic)" \
  $corner $compared $optimistic $worst_optimism [expr {100 * $worst_pessimism}] $failures [expr {100 * $tolerance}]]
if {$failures > 0} {
  exit 1
}
