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

# Feed each rail at the supply pads' own straps. A strap is a grid wire of
# the pad's net that overlaps the pad's own supply pin inside the pad, on the
# pin's layer or on the layer above with a via of the net between the two.
# The pad ring's rails are not solved, so a pad without a strap of its own
# feeds nothing, and a strap of the grid that lands on a neighbouring pad
# does not count for it.
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set box [list [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}]]
  lassign $box x0 y0 x1 y1
  if {$x0 >= $x1 || $y0 >= $y1} { return {} }
  return $box
}

proc pad_sources {block net_name master pin_name units} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { fail "cannot run: no net $net_name" }
  set wires [list]
  set vias [list]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set box [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      if {![$wire isVia]} {
        lappend wires [list [[$wire getTechLayer] getRoutingLevel] $box]
        continue
      }
      set via [$wire getBlockVia]
      if {$via eq "NULL"} { set via [$wire getTechVia] }
      lappend vias [list [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel] $box]
    }
  }

  # joints of the grid's wires with each supply pad's own pin
  set sources [list]
  set unfed [list]
  set pads 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} { continue }
    incr pads
    set bbox [$inst getBBox]
    set pad_box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    set transform [$inst getTransform]
    set joints [list]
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
          set pin [overlap [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] $pad_box]
          if {$pin eq ""} { continue }
          foreach wire $wires {
            lassign $wire wire_level wire_box
            if {$wire_level != $level && $wire_level != $level + 1} { continue }
            set joint [overlap $wire_box $pin]
            if {$joint eq ""} { continue }
            set joined [expr {$wire_level == $level}]
            foreach via $vias {
              lassign $via bottom top via_box
              if {$bottom == $level && $top == $wire_level && [overlap $via_box $joint] ne ""} {
                set joined 1
                break
              }
            }
            if {$joined} { lappend joints [list $wire_level {*}$joint] }
          }
        }
      }
    }

    # largest joint on the highest layer
    set best {}
    foreach joint $joints {
      lassign $joint level left bottom right top
      set area [expr {double($right - $left) * ($top - $bottom)}]
      if {$best eq "" || $level > [lindex $best 0] || ($level == [lindex $best 0] && $area > [lindex $best 5])} {
        set best [list {*}$joint $area]
      }
    }
    if {$best eq ""} {
      lappend unfed [$inst getName]
      continue
    }
    lassign $best level left bottom right top
    set x [expr {($left + $right) / 2.0 / $units}]
    set y [expr {($bottom + $top) / 2.0 / $units}]
    puts [format "%s: pad %s feeds at its own strap, %.1f, %.1f um, routing level %d, %d joints" \
      $net_name [$inst getName] $x $y $level [llength $joints]]
    lappend sources [list [$inst getName] $x $y [expr {max($right - $left, $top - $bottom) / double($units)}]]
  }
  if {$pads == 0} { fail "cannot run: no $master pad in the database" }
  return [list $sources $unfed]
}

set failures [list]
set lines [list]
foreach {net_name master pin_name volts} [list VDD sg13g2_IOPadVdd vdd $supply VSS sg13g2_IOPadVss vss 0.0] {
  lassign [pad_sources $block $net_name $master $pin_name $units] sources unfed
  puts "$net_name: [llength $sources] pads feed the grid"
  foreach name $unfed {
    puts "$net_name: pad $name has no strap of its own onto the grid"
    lappend failures "$net_name pad $name without a strap"
    lappend lines "$run $net_name: pad $name has no strap of its own and feeds nothing"
  }
  if {[llength $sources] == 0} {
    puts "$net_name: no pad feeds the rail, so it is not solved"
    lappend failures "$net_name not fed"
    lappend lines "$run $net_name: not solved, no supply pad has a strap of its own"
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
puts $handle "IR drop of $run at $scale times its power, slow corner, $::wires, fed at the supply pads' own straps"
puts $handle [join $lines "\n"]
close $handle
if {[llength $failures]} { fail "$run: [join $failures {, }]" }
puts "IR PASS: $run"
exit 0
