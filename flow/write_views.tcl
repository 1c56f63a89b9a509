# Hand-off views of the final layout

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)

# abstract of the layout
if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUTPUT)
  exit
}

# timing model of one corner, from the extracted wires and the built tree
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
set_clock_latency -source 0 [all_clocks]
write_timing_model $::env(OUTPUT)
