# Scan test hold ECO on the routed database

# The tree, repair and router time the layout with test_mode held low, so
# the test modes keep hold misses where the tester's inputs meet registers
# on the late clock: scan inputs, scan_en at the scan enables and bank gates
# of the MII domains, the line and SPI inputs into the first synchronizer
# stages, and rst_n into the reset synchronizers. This round pads those
# paths in capture mode, which times every shift path as well, at both
# corners, and routes the change.

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ROUTED_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# time scan capture
foreach sdc $::env(ECO_SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Time the layout with the routed parasitics of each corner, extracted as
# sign-off extracts them. Nets that the ECO adds or changes have none until
# the final extraction.
estimate_parasitics -placement
read_spef -corner slow $::env(SLOW_SPEF)
read_spef -corner fast $::env(FAST_SPEF)
puts "before the ECO"
report_worst_slack -min
report_tns -min
report_checks -path_delay min -group_path_count 5 -format end

# Leave rst_n out of the hold repair. It reaches every register's reset,
# and padding its tree cost func recovery 0.77 ns, which this session does
# not see. Its removal misses lie only on the reset synchronizers, whose
# reset pins take the pin without logic; those are padded one by one below.
set_false_path -hold -from [get_ports rst_n]

# Make room for the delay cells, pad hold, then mend the loads that the
# padding left over a driver's capacitance limit, and pad again where that
# took hold away.
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
repair_design -cap_margin 15 -slew_margin 15
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# Pad the reset pins that miss removal, one by one, at most four delay
# cells a pin. Those that rst_n reaches through buffers alone (the reset
# synchronizers) take the longer cell; the others, behind the synchronizer's
# mux, miss by some tens of picoseconds and take the shortest, to keep their
# func recovery.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc from_reset_pin {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isPad]} {
      return [expr {[$inst getName] eq "u_pad_rst_n.u_cell"}]
    }
    if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}
unset_path_exceptions -hold -from [get_ports rst_n]
set block [ord::get_db_block]
set padded 0
proc pad_reset_pins {} {
  upvar #0 block block padded padded
  foreach inst [$block getInsts] {
    set pin [$inst findITerm RESET_B]
    if {$pin eq "NULL"} continue
    set name "[$inst getName]/RESET_B"
    if {[get_property [get_pins $name] slack_min] >= $::env(ECO_HOLD_MARGIN)} continue
    set cell [expr {[from_reset_pin $pin] ? "sg13g2_dlygate4sd3_1" : "sg13g2_dlygate4sd1_1"}]
    for {set round 0} {$round < 4} {incr round} {
      if {[get_property [get_pins $name] slack_min] >= $::env(ECO_HOLD_MARGIN)} break
      incr padded
      insert_buffer -load_pins [get_pins $name] -buffer_cell $cell \
        -buffer_name eco_reset_delay_$padded -net_name eco_reset_net_$padded
    }
    puts [format "reset pin %s: removal slack %.3f ns" $name [get_property [get_pins $name] slack_min]]
  }
}

# Pad twice: legalizing the first cells moves them and their neighbours,
# which took up to 0.15 ns of removal slack from pins padded just to the
# margin.
pad_reset_pins
detailed_placement
pad_reset_pins
puts "reset pins padded: $padded delay cells"
detailed_placement
check_placement -verbose
global_route -end_incremental

# route the new and moved cells, then fill again
detailed_route -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
check_antennas

puts "after the ECO"
report_worst_slack -min
report_tns -min
report_checks -path_delay min -group_path_count 5 -format end

write_db $::env(ECO_ODB)
