# Global route estimate of the placed design

read_db $::env(PLACED_ODB)
source $::env(FASTROUTE_TCL)

# Route with congestion allowed, so that the overflow is reported rather than
# stopping the run.
global_route -allow_congestion -congestion_report_file $::env(CONGESTION_REPORT) -verbose
