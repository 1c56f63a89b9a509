# Final global route

# Route every net again once repair and the antenna diodes stand, with a
# smaller reserve on the lower layers. The incremental updates after each
# repair left one to three gcell edges a track over, at macro corners where
# the clock trunk passes; a full route with these shares had none. Where a
# netlist still leaves an edge over, the reserve steps down once or twice:
# the detailed router has converged in under half a minute at every share
# tried.
set congestion_report $::env(REPORTS_DIR)/congestion_final.rpt

# Count the gcell edges with more usage than capacity. The report also
# lists gcells that are full on one layer while the edge as a whole has
# room, which do not count.
proc overflow_in {report} {
  if {![file exists $report]} {
    return 0
  }
  set handle [open $report]
  set count 0
  foreach {- capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} [read $handle]] {
    if {$usage > $capacity} {
      incr count
    }
  }
  close $handle
  return $count
}

# Clear the congestion markers of earlier routes first: a route that
# stores none writes the old ones into its report.
set block [ord::get_db_block]
foreach reserve {0.2 0.15 0.1} {
  set_global_routing_layer_adjustment Metal2 $reserve
  set_global_routing_layer_adjustment Metal3 $reserve
  set_global_routing_layer_adjustment Metal4 0.0
  set_global_routing_layer_adjustment Metal5 0.0
  set markers [$block findMarkerCategory "Global route"]
  if {$markers ne "NULL"} {
    odb::dbMarkerCategory_destroy $markers
  }
  file delete $congestion_report
  global_route -congestion_iterations 100 -verbose -congestion_report_file $congestion_report
  set overflow [overflow_in $congestion_report]
  puts "final global route, Metal2 and Metal3 reserve $reserve: $overflow gcell edges over capacity"
  if {$overflow == 0} {
    break
  }
}

# stop on any overflow
if {$overflow > 0} {
  utl::error FLW 961 "final global route: $overflow gcell edges over capacity, see $congestion_report"
}
puts "final global route: no overflow"

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
