name,figure,value
pwe_chip,bench_partial_rx_payload_bytes_per_ms,496
pwe_chip,bench_partial_tx_payload_bytes_per_ms,496
pwe_chip,bench_power_from_ns,25350
pwe_chip,bench_power_to_ns,70020
pwe_chip,bench_rx_payload_bytes_per_ms,1984
pwe_chip,bench_shared_departure_range_ns,5772
pwe_chip,bench_shared_frame_ns,6737
pwe_chip,bench_shared_phase_excursion_ns,6274
pwe_chip,bench_tx_payload_bytes_per_ms,1984
pwe_chip,cell_area_um2,1.18866e+06
pwe_chip,core_area_um2,4.74689e+06
pwe_chip,die_area_um2,8.53182e+06
pwe_chip,excepted_endpoints,952
pwe_chip,exceptions,17
pwe_chip,hold_slack_ns,0.045547
pwe_chip,max_delays_ns,8.695
pwe_chip,period_ns,8.695
pwe_chip,power_mw,73.4338
pwe_chip,setup_slack_ns,1.15563
pwe_chip,synth_cells,40324
pwe_chip,timed_endpoints,154237
pwe_chip,wire_length_um,4.34916e+06
pwe_chip_eco,bench_partial_rx_payload_bytes_per_ms,496
pwe_chip_eco,bench_partial_tx_payload_bytes_per_ms,496
pwe_chip_eco,bench_power_from_ns,25350
pwe_chip_eco,bench_power_to_ns,70020
pwe_chip_eco,bench_rx_payload_bytes_per_ms,1984
pwe_chip_eco,bench_shared_departure_range_ns,5772
pwe_chip_eco,bench_shared_frame_ns,6737
pwe_chip_eco,bench_shared_phase_excursion_ns,6274
pwe_chip_eco,bench_tx_payload_bytes_per_ms,1984
pwe_chip_eco,cell_area_um2,1.17308e+06
pwe_chip_eco,core_area_um2,4.74689e+06
pwe_chip_eco,die_area_um2,8.53182e+06
pwe_chip_eco,excepted_endpoints,964
pwe_chip_eco,exceptions,17
pwe_chip_eco,hold_slack_ns,0.052069
pwe_chip_eco,max_delays_ns,8.695
pwe_chip_eco,period_ns,8.695
pwe_chip_eco,power_mw,73.7516
pwe_chip_eco,setup_slack_ns,0.979845
pwe_chip_eco,synth_cells,39998
pwe_chip_eco,timed_endpoints,152099
pwe_chip_eco,wire_length_um,4.37066e+06
