# Functional ECO on the routed database: the loop reference change

# The netlist change comes from flow/patch_cones.py, which takes the changed
# registers' D cones from the patched synthesis and reuses every net that
# the layout already computes. This session makes the change, puts the new
# cells into free sites next to what they connect to without moving a
# placed cell, repairs timing where the change broke it, and routes the
# touched nets. Cells that fed only the old cones are removed.

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ROUTED_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach sdc $::env(PATCH_SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set registers [get_cells -quiet $::env(PATCH_REGISTERS)]
if {[llength $registers] == 0} {
  utl::error FLW 981 "patch: no register matches $::env(PATCH_REGISTERS)"
}
set d_pins [get_pins -of_objects $registers -filter "name == D"]

proc changed_paths {title} {
  upvar #0 d_pins d_pins
  puts "changed paths $title"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_checks -path_delay max -corner slow -to $d_pins -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3
  report_checks -path_delay min -corner fast -to $d_pins -group_path_count 1 -format end -digits 3
}

# the routed parasitics of each corner; nets that the change adds or alters
# take the placement estimate until the final extraction
estimate_parasitics -placement
read_spef -corner slow $::env(SLOW_SPEF)
read_spef -corner fast $::env(FAST_SPEF)
changed_paths "before the change"

# every placed cell's location, which no step may change
set start_places {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    dict set start_places [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
  }
}
proc check_unmoved {step} {
  upvar #0 start_places start_places block block
  set moved {}
  dict for {name place} $start_places {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    if {[concat [$inst getLocation] [$inst getOrient]] ne $place} {
      lappend moved "$name ($place -> [$inst getLocation] [$inst getOrient])"
    }
  }
  if {[llength $moved] > 0} {
    utl::error FLW 983 "patch: $step moved [llength $moved] placed cells: [lrange $moved 0 4]"
  }
  puts "patch: no placed cell moved ($step)"
}
set before_insts [llength [$block getInsts]]
set before_nets [llength [$block getNets]]
remove_fillers
global_route -start_incremental

source $::env(PATCH_EDIT)
set added [llength $patch_new_insts]
set touched_names {}
foreach net [concat $patch_touched_nets $patch_old_d_nets] {
  dict set touched_names [$net getName] 1
}
puts "patch: $added cells added, [llength $patch_registers] registers rewired"

# Cells left driving nothing, what fed only the old cones, go: they would
# load the nets that the new cones share. The sweep starts at the old D
# nets and follows each removed cell's inputs; registers, clock gates,
# macros, pads and tie cells stay.
set removed {}
set candidates $patch_old_d_nets
while {[llength $candidates] > 0} {
  set next {}
  foreach net $candidates {
    if {[llength [$net getBTerms]] > 0} continue
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} continue
    set master [$driver getMaster]
    if {[$master isSequential] || [$master isBlock] || [$master isPad]
        || ![regexp {^sg13g2_(?!tie|slgcp|lgcp|sdf|dfr|dll|dlh|antenna|fill|decap)} [$master getName]]} continue
    set outputs 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        incr outputs
      }
    }
    if {$outputs > 0} continue
    foreach iterm [$driver getITerms] {
      set input [$iterm getNet]
      if {$input ne "NULL" && [$input getSigType] eq "SIGNAL" && ![$iterm isOutputSignal]} {
        lappend next $input
        dict set touched_names [$input getName] 1
      }
    }
    lappend removed [$driver getName]
    dict unset touched_names [$net getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
  set candidates [lsort -unique $next]
}
set removed [lsort $removed]
set handle [open $::env(PATCH_REPORTS)/removed_cells.txt w]
puts $handle [join $removed "\n"]
close $handle
puts "patch: [llength $removed] cells removed that drove only the old cones"

# Legalize the new cells into free sites; every placed cell is locked, so
# only the new ones move.
set new_names {}
foreach inst $patch_new_insts {
  $inst setPlacementStatus PLACED
  dict set new_names [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $new_names [$inst getName]]} continue
  set status [$inst getPlacementStatus]
  if {$status eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
check_placement -verbose
check_unmoved "legalizing the new cells"
global_connect

# Timing of the change. The routed parasitics of a net that got new loads
# would leave out its new branches, so every net takes the placement
# estimate here, and only the changed registers' D pins are timed: the
# estimate of an untouched path is no reason to change it.
estimate_parasitics -placement
changed_paths "after placement, before repair"
set changed_names {}
foreach pin $d_pins {
  dict set changed_names [get_full_name $pin] 1
}
set others {}
foreach pin [all_registers -data_pins] {
  if {![dict exists $changed_names [get_full_name $pin]]} {
    lappend others $pin
  }
}
set_false_path -to $others
set_false_path -to [all_outputs]
puts "patch: [llength $others] other register data pins left out of the repair"
report_checks -path_delay max -group_path_count 1 -format end -digits 3

# Repair only what broke: the frozen layout met every bar, so the repair
# finds its violations on the changed cones alone.
# Only the new cells and the nets that the change touched may change: every
# other cell and net is held, and the placed cells stay locked until the
# repair's cells are legalized.
set insts_before_repair [llength [$block getInsts]]
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {![dict exists $touched_names [$net getName]]} {
    $net setDoNotTouch 1
  }
}
repair_design -cap_margin 10 -slew_margin 10
repair_timing -setup -setup_margin $::env(PATCH_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(PATCH_HOLD_MARGIN) -verbose
detailed_placement
check_unmoved "repair"
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
set repaired [expr {[llength [$block getInsts]] - $insts_before_repair}]
puts "patch: repair added $repaired cells"
changed_paths "after repair, placement estimates"

# Route: the wires of every net whose pins changed go, and the router
# routes them again from the incremental global route.
foreach name [dict keys $touched_names] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr rerouted
  }
}
puts "patch: $rerouted nets to route"
detailed_route -output_drc $::env(PATCH_REPORTS)/patch_route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
check_placement
check_unmoved "routing and fill"
global_connect
check_antennas

puts "patch: [expr {[llength [$block getInsts]] - $before_insts}] instances more (fill included), [expr {[llength [$block getNets]] - $before_nets}] nets more"
write_db $::env(PATCH_ODB)
