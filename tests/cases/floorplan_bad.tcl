# Damaged copy of a placed design

set block [ord::get_db_block]

# Turn the assembly buffer pins up.
foreach inst [$block getInsts] {
  if {[string match *u_asm_buffer*u_macro [$inst getName]]} {
    set corner [list [[$inst getBBox] xMin] [[$inst getBBox] yMin]]
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    $inst setLocation {*}$corner
  }
}

# Move one cell into a macro's keep-out.
foreach inst [$block getInsts] {
  if {[string match *u_macro [$inst getName]]} {
    set box [$inst getBBox]
    break
  }
}
foreach cell [$block getInsts] {
  if {[[$cell getMaster] isCore]} {
    $cell setLocation [expr {[$box xMin] + 2000}] [expr {[$box yMax] + 2000}]
    break
  }
}

# Cut the third scan chain after its first flop.
set pad ""
foreach iterm [[[$block findBTerm {line_rx_data[2]}] getNet] getITerms] {
  if {[[[$iterm getInst] getMaster] isPad]} {
    set pad [$iterm getInst]
  }
}
foreach iterm [[[$pad findITerm p2c] getNet] getITerms] {
  if {[string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
    set q [[[$iterm getInst] findITerm Q] getNet]
    foreach load [$q getITerms] {
      if {[[$load getMTerm] getName] eq "SCD"} {
        $load disconnect
      }
    }
  }
}
