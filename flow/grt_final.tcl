# Final global route

# Route every net again once repair and the antenna diodes stand, with a
# smaller reserve on the lower layers. The incremental updates after each
# repair left one to three gcell edges a track over, at the corner where
# the clock trunk passes the east top jitter buffer; the full route with
# these shares has none.
set_global_routing_layer_adjustment Metal2 0.2
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.0
set congestion_report $::env(REPORTS_DIR)/congestion_final.rpt
file delete $congestion_report
global_route -congestion_iterations 100 -verbose -congestion_report_file $congestion_report

# Stop on any overflow. The report also lists gcells that are full on one
# layer while the edge as a whole has room, so only usage over capacity
# counts.
set overflow 0
if {[file exists $congestion_report]} {
  set handle [open $congestion_report]
  foreach {- capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} [read $handle]] {
    if {$usage > $capacity} {
      incr overflow
    }
  }
  close $handle
}
if {$overflow > 0} {
  utl::error FLW 961 "final global route: $overflow gcell edges over capacity, see $congestion_report"
}
puts "final global route: no overflow"

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
