# Power case: hold the enables of the eight port root gates high, so that
# every port branch is clocked at idle as it is at full load. Provisioned
# ports run with their gates open anyway, so the function is unchanged.
/^ *sg13g2_slgcp_1 \\u_core\.u_clock_control\.port_gate/s/\.GATE([^)]*)/.GATE(1'b1)/
