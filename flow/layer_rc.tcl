# Wire parasitics of the estimates, per corner

# The platform's values read long nets about a fifth lighter than the
# extraction at the slow corner (signal nets over 30 fF at global route
# against the slow extraction of the same layout, run r15), and its cut
# resistances are a tenth of the technology LEF's. Each corner here takes the platform's layer and
# wire values with capacitance scaled like the extraction of that corner,
# and the LEF's cut resistances, so that the repairs before routing see the
# wires that sign-off will time.
set cap_scale [dict create slow 1.20 fast 0.94]
set cut_ohms 20.0

set handle [open $::env(PLATFORM_DIR)/setRC.tcl]
set platform_rc [read $handle]
close $handle

foreach corner [dict keys $cap_scale] {
  set scale [dict get $cap_scale $corner]
  foreach line [split $platform_rc "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer ohms farads]} {
      set_layer_rc -corner $corner -layer $layer -resistance $ohms -capacitance [expr {$farads * $scale}]
    } elseif {[regexp {^\s*set_wire_rc\s+(-signal|-clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> kind ohms farads]} {
      set_wire_rc -corner $corner $kind -resistance $ohms -capacitance [expr {$farads * $scale}]
    } elseif {[regexp {^\s*set_layer_rc\s+-via\s+(Via\d)\s} $line -> via]} {
      set_layer_rc -corner $corner -via $via -resistance [expr {$cut_ohms / 1000.0}]
    } elseif {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via ohms]} {
      set_layer_rc -corner $corner -via $via -resistance $ohms
    }
  }
}
