# Timing of one mode and corner on a saved layout

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Wires come from the extracted parasitics once the layout is routed, and
# from placement before that. The clocks are propagated once a tree exists.
set stage $::env(STAGE)
if {$stage eq "placed"} {
  estimate_parasitics -placement
  set clocks "ideal clocks"
} else {
  set_propagated_clock [all_clocks]
  set clocks "propagated clocks"
  if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
  } else {
    estimate_parasitics -placement
  }
}
set wires [expr {[info exists ::env(SPEF)] && $::env(SPEF) ne "" ? "extracted wires" : "estimated wires"}]

set mode $::env(MODE)
set corner $::env(CORNER)
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]

set report [open $::env(REPORT) w]
puts $report [format "mode %s, corner %s, %s, %s, %s" $mode $corner $stage $wires $clocks]
puts $report [format "setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns\n" $setup_wns $setup_tns $hold_wns $hold_tns]
close $report
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 >> $::env(REPORT)
report_checks -path_delay min -group_path_count 3 -digits 3 >> $::env(REPORT)

set summary [open $::env(SUMMARY) a]
puts $summary [format "%-6s %-16s setup WNS %7.3f ns  TNS %9.3f ns  hold WNS %7.3f ns  TNS %9.3f ns" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
close $summary
