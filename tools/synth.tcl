# Synthesis of pwe_chip

# read cells, pads and memories
read_lef -tech $::env(TECH_LEF)
read_lef -library {*}$::env(SYNTH_LEFS)
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_thread_count $::env(NUM_CORES)

# keep pads, scan flops and hold cells for the layout steps
set_dont_use $::env(SYNTH_DONT_USE)

# read the design
read_rtl -top $::env(DESIGN_NAME) -parameter NUM_PW=$::env(NUM_PW) {*}$::env(SYNTH_FILES)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# turn register enables into gates of the kit's scan-ready clock gate, which
# its Liberty bars from use by default
unset_dont_use sg13g2_slgcp_1
set_clock_gating -cells sg13g2_slgcp_1

read_sdc $::env(SDC_FILE)
synthesize -stages $::env(SYNTH_STAGES)

# write the netlist and its counts
write_netlist -flat $::env(SYNTH_NETLIST)
report_results > $::env(SYNTH_REPORTS)/synth_results.txt
report_cell_usage -flat > $::env(SYNTH_REPORTS)/synth_stat.txt
report_estimate > $::env(SYNTH_REPORTS)/synth_estimate.txt
report_checks -path_count 20 > $::env(SYNTH_REPORTS)/synth_paths.txt
