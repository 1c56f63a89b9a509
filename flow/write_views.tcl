# Hand-off views of the final layout

source scripts/compare_views.tcl

# The writer's timing model leaves out the derates, and it keeps the clock
# latency inside the asynchronous inputs' arcs, which their maximum delay
# ignores. Each arc of the first model is therefore moved by the difference
# between the port's worst slack in the model and its target, both timed
# under the mode's own constraints with the board drivers, as the
# comparison and the integrator time the view. Aligned at ideal input edges
# instead, the views came out optimistic at the drivers, because the model
# follows the clock pin's slew less than the layout does.
if {$::env(VIEW) eq "align"} {
  time_view $::env(DRIVER_LIBS) $::env(MODEL) $::env(WRAPPER) $::env(SDC_FILES)

  # read the layout's slacks
  set layout {}
  set in [open $::env(LAYOUT_PORTS)]
  while {[gets $in line] >= 0} {
    lassign [split $line "\t"] - limit check - slack end start clock
    if {[string match "output *" $check]} {
      dict set layout [list $end $limit output $clock] $slack
    } else {
      dict set layout [list $start $limit input $clock] $slack
    }
  }
  close $in

  # The layout's timer and sign-off's differ a little in delay calculation,
  # either way. A port's worst figure therefore goes to sign-off's wherever
  # sign-off's is worse.
  lassign [reference_slacks $::env(SIGNOFF_TIMING)] clocked signoff
  if {$clocked} {
    error "$::env(SIGNOFF_TIMING) names clocks, so it is not sign-off's"
  }
  set worst {}
  dict for {key slack} $layout {
    lassign $key name limit
    if {![dict exists $worst $name $limit] || $slack < [dict get $worst $name $limit]} {
      dict set worst $name $limit $slack
    }
  }

  # Aim one step of the tables' resolution below the target, since the
  # timer sums in single precision, and round every moved value away from
  # optimism below.
  set step 0.00001
  set targets {}
  dict for {key slack} $layout {
    lassign $key name limit
    set target [list $slack layout]
    if {$slack == [dict get $worst $name $limit] && [dict exists $signoff [list $name $limit]]} {
      set other [dict get $signoff [list $name $limit]]
      if {$other < $slack} {
        set target [list $other sign-off]
      }
    }
    dict set targets $key [list [expr {[lindex $target 0] - $step}] [lindex $target 1]]
  }

  # shift of each port, side and clock
  set shifts {}
  set bounds {}
  set model [port_slacks]
  foreach key [lsort -unique [concat [dict keys $model] [dict keys $targets]]] {
    if {![dict exists $model $key] || ![dict exists $targets $key]} {
      puts "FAIL: $key is timed in only one of the model and the layout"
      exit 1
    }
    lassign $key name limit direction clock
    lassign [dict get $targets $key] target source
    set shift [expr {[lindex [dict get $model $key] 0] - $target}]
    if {$direction eq "output" && $limit eq "min"} {
      set shift [expr {-$shift}]
    }
    if {$clock eq "-"} {
      dict set shifts [list [bound_pin $name] $name $limit] $shift
      dict set bounds [bound_pin $name] $name
    } else {
      dict set shifts [list $name $clock $limit] $shift
    }
    puts [format "shift %-16s %-10s %s %7.3f ns to slack %8.5f ns (%s)" $name $clock $limit $shift $target $source]
  }

  # round a moved value away from optimism, to the tables' five decimals
  proc pessimistic {value upward} {
    set scaled [expr {$value * 100000}]
    set rounded [expr {$upward ? ceil($scaled - 1e-6) : floor($scaled + 1e-6)}]
    return [string map {-0.00000 0.00000} [format %.5f [expr {$rounded / 100000.0}]]]
  }

  # Move the delay and constraint tables of each arc. An output's early arc
  # is the group with an sdf_cond, and an unclocked end's arc is the
  # combinational one on its internal pin.
  set in [open $::env(MODEL)]
  set out [open $::env(OUTPUT).new w]
  set pin ""
  set shift ""
  set moved 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set related ""
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set related ""
      set type ""
      set early 0
    } elseif {[regexp {^\s*related_pin : "([^"]+)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type : (\w+)} $line -> type]} {
    } elseif {[regexp {^\s*sdf_cond } $line]} {
      set early 1
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\(} $line]} {
      switch $type {
        setup_rising { set limit max }
        hold_rising { set limit min }
        rising_edge { set limit [expr {$early ? "min" : "max"}] }
        combinational { set limit [expr {[dict exists $bounds $pin] ? "max" : ""}] }
        default { set limit "" }
      }
      set shift ""
      set upward [expr {!($type eq "rising_edge" && $early)}]
      if {$limit ne ""} {
        if {![dict exists $shifts [list $pin $related $limit]]} {
          puts "FAIL: $pin has a $type arc from $related that the layout does not time"
          exit 1
        }
        set shift [dict get $shifts [list $pin $related $limit]]
        incr moved
      }
    } elseif {[regexp {^\s*\}} $line]} {
      set shift ""
    } elseif {$shift ne "" && [regexp {^(\s*(?:values\()?")([^"]*)(".*)$} $line -> head numbers tail]} {
      set line "$head[join [lmap value [split $numbers ,] { pessimistic [expr {$value + $shift}] $upward }] ,]$tail"
    }
    puts $out $line
  }
  close $in
  close $out
  file rename -force $::env(OUTPUT).new $::env(OUTPUT)
  puts "moved $moved tables of $::env(MODEL) into $::env(OUTPUT)"
  exit
}

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)

# abstract of the layout
if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUTPUT)
  exit
}

# timing model of one corner, from the extracted wires and the built tree
read_mode $::env(SDC_FILES) 1 $::env(OUTPUT).sdc
read_spef $::env(SPEF)
set_clock_latency -source 0 [all_clocks]
write_timing_model $::env(OUTPUT)

# The writer leaves out every end of a maximum delay that has no clock, and
# rst_n's bound at the reset synchronizers' bypass multiplexers ends there.
# Each input with such ends therefore gets an internal pin, whose arc from
# the input holds the latest delay and slew to any of those ends at each
# input slew of the model's setup tables.
set in [open $::env(OUTPUT)]
set model [read $in]
close $in
if {![regexp {variable_(\d) : constrained_pin_transition;[^\}]*?index_\1\("([^"]+)"\)} $model -> - axis]} {
  error "no constrained pin transition axis in $::env(OUTPUT)"
}
set slews [split $axis ,]

# measure the arcs to the unclocked ends
set bounds {}
foreach port [all_inputs] {
  set targets [lmap end [unclocked_ends $port] { $end pin }]
  if {$targets eq ""} continue
  set name [get_full_name $port]
  set arcs {}
  set senses {}
  foreach slew $slews {
    set_input_transition $slew $port
    foreach from {rise fall} {
      foreach to {rise fall} {
        foreach end [find_timing_paths -${from}_from $port -${to}_to $targets -path_delay max -group_path_count [llength $targets] -endpoint_path_count 1] {
          set path [$end path]
          set delay [expr {[sta::time_sta_ui [$path arrival]] - [sta::time_sta_ui [[$path start_path] arrival]]}]
          set transition [get_property [$end pin] slew_max_$to]
          if {![dict exists $arcs $to $slew] || $delay > [lindex [dict get $arcs $to $slew] 0]} {
            dict set arcs $to $slew [list $delay $transition]
          }
          dict set senses [expr {$from eq $to ? "positive_unate" : "negative_unate"}] 1
        }
      }
    }
  }

  # Give the input an ideal edge again, as the port slacks below are timed.
  set_input_transition 0 $port

  foreach to [dict keys $arcs] {
    if {[dict size [dict get $arcs $to]] != [llength $slews]} {
      error "$name reaches its unclocked ends on a $to edge at some input slews only"
    }
  }
  set sense [expr {[dict size $senses] == 1 ? [lindex [dict keys $senses] 0] : "non_unate"}]
  dict set bounds $name [list $sense $arcs]
  puts "unclocked ends of $name: [llength $targets], $sense"
}

# add the template and the internal pins
set out [open $::env(OUTPUT).new w]
set depth 0
set cell 0
foreach line [split [string trimright $model "\n"] "\n"] {
  if {$depth == 1 && [regexp {^\s*cell\s*\(} $line]} {
    puts $out "  lu_table_template(unclocked_end_template) {"
    puts $out "    variable_1 : input_net_transition;"
    puts $out "    index_1(\"[join $slews ,]\");"
    puts $out "  }"
    set cell 1
  }
  set after [expr {$depth + [regexp -all {\{} $line] - [regexp -all {\}} $line]}]
  if {$cell && $depth == 2 && $after == 1} {
    dict for {name bound} $bounds {
      lassign $bound sense arcs
      puts $out "    pin(\"[bound_pin $name]\") {"
      puts $out "      direction : internal;"
      puts $out "      timing() {"
      puts $out "        related_pin : \"$name\";"
      puts $out "        timing_sense : $sense;"
      puts $out "        timing_type : combinational;"
      dict for {to values} $arcs {
        foreach {group index} [list cell_$to 0 ${to}_transition 1] {
          set numbers [lmap slew $slews { string map {-0.00000 0.00000} [format %.5f [lindex [dict get $values $slew] $index]] }]
          puts $out "        $group\(unclocked_end_template) {"
          puts $out " values(\"[join $numbers ,]\");"
          puts $out "        }"
        }
      }
      puts $out "      }"
      puts $out "    }"
    }
    set cell 0
  }
  puts $out $line
  set depth $after
}
close $out
file rename -force $::env(OUTPUT).new $::env(OUTPUT)

# Write the layout's port slacks as sign-off writes its slack rows, with the
# clock added, under the board drivers that the alignment and the
# comparison time the view with. The parasitics are read again, since the
# timer keeps each net's reduced model from before the drivers.
read_sdc $::env(DRIVER_SDC)
read_spef $::env(SPEF)
set out [open $::env(LAYOUT_PORTS) w]
dict for {key value} [port_slacks] {
  lassign $key name limit direction clock
  set slack [format %.6f [lindex $value 0]]
  if {$direction eq "input"} {
    set row [list slack $limit [expr {$limit eq "max" ? "setup" : "hold"}] 0 $slack - $name $clock]
  } else {
    set row [list slack $limit [expr {$limit eq "max" ? "output setup" : "output hold"}] 1 $slack $name - $clock]
  }
  puts $out [join $row "\t"]
}
close $out
