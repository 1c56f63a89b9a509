# Static IR drop of each rail at a multiple of one run's power

set check_name IR
source [file join [file dirname [info script]] power_common.tcl]

load_design
set run [need RUN]
set scale [need POWER_SCALE]
set limit_pct [need LIMIT_PCT]
set supply [need SUPPLY_V]
set out [need OUT_DIR]
if {[info exists ::env(DAMAGE)] && $::env(DAMAGE) ne ""} {
  puts "applying $::env(DAMAGE)"
  source $::env(DAMAGE)
}
lassign [apply_activity [need SAIF] [need SCOPE]] duration_ns share
if {$share < 95.0} { fail [format "activity reaches only %.1f%% of the pins" $share] }
set block [ord::get_db_block]
set units [$block getDefUnits]

# scale each instance's power
# Pads sit at the sources, so their own current is left out.
set cell_power 0.0
set count 0
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set db_inst [$block findInst $name]
  if {$db_inst eq "NULL"} { fail "cannot run: no instance $name in the database" }
  if {[[$db_inst getMaster] getType] in {PAD PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER PAD_SPACER}} {
    set power 0.0
  } else {
    set power [expr {$scale * [lindex [sta::instance_power $inst [sta::cmd_corner]] 3]}]
  }
  set_pdnsim_inst_power -inst $name -power $power
  set cell_power [expr {$cell_power + $power}]
  incr count
}
puts [format "%s: %d instances at %.2f times their power, %.3f mW in all" $run $count $scale [expr {$cell_power * 1000}]]

# Feed each rail where the grid joins the pad ring next to each supply pad.
# The ring's supply rails run through every pad, so the grid's ring wires
# meet the core pins of whichever pads stand in front of them, on the pin's
# layer or from the layer above through vias. Each supply
# pad feeds at the nearest such joint, and one farther than REACH_UM along
# the ring's rails counts as unconnected, since the rails are not solved.
set reach_um 200.0
proc pad_sources {block net_name master pin_name units} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { fail "cannot run: no net $net_name" }
  set wires [list]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        lappend wires [list [[$wire getTechLayer] getRoutingLevel] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }

  # joints of the grid's wires with the pads' core supply pins
  set joints [list]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isPad]} { continue }
    set transform [$inst getTransform]
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getName] ne $pin_name} { continue }
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          set layer [$shape getTechLayer]
          if {$layer eq "NULL"} { continue }
          set level [$layer getRoutingLevel]
          set rect [odb::Rect]
          $rect init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
          $transform apply $rect
          foreach wire $wires {
            lassign $wire wire_level x0 y0 x1 y1
            if {$wire_level != $level && $wire_level != $level + 1} { continue }
            set left [expr {max($x0, [$rect xMin])}]
            set bottom [expr {max($y0, [$rect yMin])}]
            set right [expr {min($x1, [$rect xMax])}]
            set top [expr {min($y1, [$rect yMax])}]
            if {$left >= $right || $bottom >= $top} { continue }
            lappend joints [list $wire_level $left $bottom $right $top]
          }
        }
      }
    }
  }

  # nearest joint to each supply pad, on the highest layer at that distance
  set sources [list]
  set unfed [list]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} { continue }
    set box [$inst getBBox]
    set pad_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set pad_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set best {}
    set best_distance Inf
    foreach joint $joints {
      lassign $joint level left bottom right top
      set distance [expr {hypot(($left + $right) / 2.0 - $pad_x, ($bottom + $top) / 2.0 - $pad_y)}]
      if {$distance < $best_distance - 1 || ($distance < $best_distance + 1 && $level > [lindex $best 0])} {
        set best $joint
        set best_distance $distance
      }
    }
    if {$best eq "" || $best_distance / $units > $::reach_um} {
      lappend unfed [$inst getName]
      continue
    }
    lassign $best level left bottom right top
    puts [format "%s: pad %s feeds at %.1f, %.1f um, %.1f um from its centre" $net_name [$inst getName] \
      [expr {($left + $right) / 2.0 / $units}] [expr {($bottom + $top) / 2.0 / $units}] [expr {$best_distance / $units}]]
    lappend sources [list [$inst getName] [expr {($left + $right) / 2.0 / $units}] \
      [expr {($bottom + $top) / 2.0 / $units}] [expr {max($right - $left, $top - $bottom) / double($units)}]]
  }
  return [list $sources $unfed]
}

set failures [list]
set lines [list]
foreach {net_name master pin_name volts} [list VDD sg13g2_IOPadVdd vdd $supply VSS sg13g2_IOPadVss vss 0.0] {
  lassign [pad_sources $block $net_name $master $pin_name $units] sources unfed
  puts "$net_name: [llength $sources] pads feed the grid"
  foreach name $unfed {
    puts "$net_name: pad $name meets the grid nowhere within $::reach_um um"
    lappend failures "$net_name pad $name unconnected"
  }
  if {[llength $sources] == 0} {
    puts "$net_name: no pad feeds the rail, so it is not solved"
    lappend failures "$net_name not fed"
    lappend lines "$run $net_name: not solved, no supply pad meets the grid"
    continue
  }
  set source_file [file join $out ${run}_${net_name}.vsrc]
  set handle [open $source_file w]
  foreach source $sources {
    lassign $source name x y size
    puts $handle [format "%.3f, %.3f, %.3f, %.3f" $x $y $size $volts]
  }
  close $handle

  # solve the rail
  set voltage_file [file join $out ${run}_${net_name}.csv]
  file delete $voltage_file
  set_pdnsim_net_voltage -net $net_name -voltage $volts
  if {[catch {analyze_power_grid -net $net_name -vsrc $source_file -voltage_file $voltage_file} message]} {
    puts "$net_name: the solver stopped: $message"
    lappend failures "$net_name not solved"
    lappend lines "$run $net_name: not solved, $message"
    continue
  }
  if {![file exists $voltage_file]} { fail "cannot run: no voltages written for $net_name" }

  # take the worst pin
  set handle [open $voltage_file r]
  set header [gets $handle]
  set worst 0.0
  set worst_place ""
  set pins 0
  while {[gets $handle line] >= 0} {
    set fields [split $line ,]
    set voltage [string trim [lindex $fields end]]
    if {![string is double -strict $voltage]} { fail "cannot run: unread voltage line: $line" }
    set drop [expr {$net_name eq "VDD" ? $volts - $voltage : $voltage - $volts}]
    if {$drop > $worst} {
      set worst $drop
      set worst_place [join [lrange $fields 0 end-1] ,]
    }
    incr pins
  }
  close $handle
  if {$pins == 0} { fail "cannot run: no pins in $voltage_file" }
  set pct [expr {100.0 * $worst / $supply}]
  set line [format "%s %s: worst drop %.2f mV (%.3f%% of %.2f V) at %s over %d pins, limit %.1f%%" \
    $run $net_name [expr {$worst * 1000}] $pct $supply $worst_place $pins $limit_pct]
  puts $line
  lappend lines $line
  if {$pct > $limit_pct} { lappend failures [format "%s %.3f%%" $net_name $pct] }
}

set handle [open [file join $out ${run}_ir.txt] w]
puts $handle "IR drop of $run at $scale times its power, slow corner, $::wires, fed from the supply pads"
puts $handle [join $lines "\n"]
close $handle
if {[llength $failures]} { fail "$run: [join $failures {, }]" }
puts "IR PASS: $run"
exit 0
