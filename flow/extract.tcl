# Parasitics of a routed layout

# The flow's final report extracts with the libraries loaded, and then counts
# the pin shapes of every pad cell and bond pad as wire (1.6 pF on each pad
# net, which the pads' own timing already holds). It also keeps the via
# resistances of the platform's estimate, a tenth of those that the
# technology LEF gives. With both mended, the router's own extraction still
# read wire capacitance 2 to 3% below OpenROAD's with the same rules. This
# session therefore runs in OpenROAD on the final DEF, without libraries,
# with each cut layer's resistance taken from the technology LEF.
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# cut resistances from the technology LEF
set tech [ord::get_db_tech]
set lef [open $::env(TECH_LEF)]
set layer ""
set type ""
set count 0
while {[gets $lef line] >= 0} {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
    set type ""
  } elseif {[regexp {^\s*TYPE\s+(\S+)\s*;} $line -> value]} {
    set type $value
  } elseif {$type eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    [$tech findLayer $layer] setResistance $ohms
    puts [format "cut layer %s: %.2f ohm" $layer $ohms]
    incr count
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
    set type ""
  }
}
close $lef
if {$count == 0} {
  utl::error FLW 971 "extraction: no cut resistance in $::env(TECH_LEF)"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_PREFIX)_typ.spef

# The kit's rules are nominal. The slow corner takes maximum RC and the fast
# one minimum RC, as capacitance 12% above and below nominal, the spread that
# sign-off gives these rules; only the file's capacitance unit changes.
set nominal [open $::env(SPEF_PREFIX)_typ.spef]
set text [read $nominal]
close $nominal
foreach {corner scale} {slow 1.12 fast 0.88} {
  set count [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]
  if {$count != 1} {
    utl::error FLW 972 "extraction: no capacitance unit line in the SPEF"
  }
  set out [open $::env(SPEF_PREFIX)_$corner.spef w]
  puts -nonewline $out $scaled
  close $out
  puts "parasitics: $corner corner at $scale times nominal capacitance"
}
