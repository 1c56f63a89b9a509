# Scan case: tie the scan input of the first scan flop in the netlist low,
# which cuts its chain whatever the stitching order.
0,/\.SCD(/s/\.SCD([^)]*)/.SCD(1'b0)/
