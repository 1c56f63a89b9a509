# Placed timing of one mode at the slow corner

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(PLACED_ODB)
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

set mode $::env(MODE)
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]

set report [open $::env(REPORT) w]
puts $report [format "mode %s, slow corner, placed, estimated wires, ideal clocks" $mode]
puts $report [format "setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns\n" $setup_wns $setup_tns $hold_wns]
close $report
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 >> $::env(REPORT)
report_checks -path_delay min -group_path_count 3 -digits 3 >> $::env(REPORT)

set summary [open $::env(SUMMARY) a]
puts $summary [format "%-6s setup WNS %7.3f ns  TNS %9.3f ns  hold WNS %7.3f ns" $mode $setup_wns $setup_tns $hold_wns]
close $summary
