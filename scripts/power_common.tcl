# Shared steps of the power and IR checks

proc fail {message} {
  puts "$::check_name FAIL: $message"
  exit 1
}

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "cannot run: $name is not set"
  }
  return $::env($name)
}

proc need_file {path what} {
  if {![file exists $path]} { fail "cannot run: no $what $path" }
  return $path
}

# Read the slow corner's views, the database, the constraints and the wires.
proc load_design {} {
  foreach lib [need LIBS] {
    read_liberty [need_file $lib "Liberty file"]
  }
  read_db [need_file [need DATABASE] database]
  foreach sdc [need SDC_FILES] {
    read_sdc [need_file $sdc "SDC file"]
  }
  if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef [need_file $::env(SPEF) SPEF]
    set ::wires "extracted parasitics"
  } else {
    source [need_file [need RC_SCRIPT] "RC settings"]
    estimate_parasitics -placement
    set ::wires "placed wire estimates"
  }
  set_propagated_clock [all_clocks]
  puts "database [need DATABASE], wires: $::wires"
}

# Give every pin of each net in the SAIF its toggle density and duty. The
# simulator writes the activity of nets, which read_saif does not spread to
# the pins of a flat netlist, so the file is read here.
proc apply_activity {path scope} {
  set handle [open [need_file $path SAIF] r]
  set text [read $handle]
  close $handle
  if {![regexp {\(DURATION\s+(\d+)\)} $text -> duration] || $duration == 0} {
    fail "cannot run: $path has no duration"
  }
  if {![regexp {\(TIMESCALE\s+1\s+ps\)} $text]} {
    fail "cannot run: $path is not in picoseconds"
  }
  set duration_ns [expr {$duration / 1000.0}]

  # find the scope's NET section
  set position 0
  foreach level [split $scope /] {
    set position [string first "(INSTANCE $level\n" $text $position]
    if {$position < 0} { fail "cannot run: no instance $level in $path" }
  }
  set start [string first "(NET" $text $position]
  if {$start < 0} { fail "cannot run: no nets under $scope in $path" }

  set nets 0
  set pins 0
  set missing 0
  foreach line [split [string range $text $start end] "\n"] {
    if {[regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$} $line -> name t0 t1 tx tc]} {
      set name [string map {\\ {}} $name]
      set pattern [string map {[ \\[ ] \\] * \\* ? \\?} $name]
      set net [get_nets -quiet $pattern]
      if {[llength $net] == 0} {
        incr missing
        continue
      }
      set net_pins [get_pins -quiet -of_objects $net]
      set known [expr {$t0 + $t1}]
      set duty [expr {$known > 0 ? double($t1) / $known : 0.5}]
      if {[llength $net_pins] > 0} {
        set_power_activity -pins $net_pins -density [expr {$tc / $duration_ns}] -duty $duty
        incr pins [llength $net_pins]
      }
      set port [get_ports -quiet $pattern]
      if {[llength $port] && [get_property $port direction] eq "input"} {
        set_power_activity -input_ports $port -density [expr {$tc / $duration_ns}] -duty $duty
      }
      incr nets
    } elseif {[regexp {^\(INSTANCE} $line]} {
      fail "cannot run: nested instance under $scope in $path: $line"
    } elseif {[regexp {^\)+$} $line] || $line eq "(NET" || $line eq ""} {
      continue
    } else {
      fail "cannot run: unread line in $path: $line"
    }
  }
  if {$nets == 0} { fail "cannot run: no net of $path matches the design" }

  # count the signal pins left without activity
  set all 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [lsearch -exact {POWER GROUND} [$net getSigType]] < 0} { incr all }
    }
  }
  set share [expr {$all > 0 ? 100.0 * $pins / $all : 0.0}]
  puts [format "activity of %d nets over %.0f ns, %d pins of %d (%.1f%%), %d nets not in the design" \
    $nets $duration_ns $pins $all $share $missing]
  return [list $duration_ns $share]
}
