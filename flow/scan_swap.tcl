# Scan flop swap

# This runs before the power grid: swapping masters on IHP crashes once the
# grid is built.

set block [ord::get_db_block]
set db [ord::get_db]

# scan twin of each flop
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Find the core side of the scan_en pad.
set scan_en_net ""
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
  set pad [$iterm getInst]
  if {[[$pad getMaster] isPad]} {
    foreach pin [$pad getITerms] {
      if {[[$pin getMTerm] getName] eq "p2c"} {
        set scan_en_net [$pin getNet]
        if {$scan_en_net eq "NULL"} {
          set scan_en_net [odb::dbNet_create $block scan_en_core]
          $pin connect $scan_en_net
        }
      }
    }
  }
}
if {$scan_en_net eq ""} {
  utl::error FLW 921 "scan swap: no pad on scan_en"
}

# Swap every flop for its twin under the same name and on the same nets; the
# twins have two pins more, which a master swap cannot take. Each scan input
# starts on the flop's own output, so that the flop holds in shift until the
# chains are stitched after placement.
set swapped 0
set kept_plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $scan_twins $master]} {
    set name [$inst getName]
    set nets [dict create]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] $name]
    dict for {pin net} $nets {
      [$twin findITerm $pin] connect $net
    }
    if {![dict exists $nets Q]} {
      dict set nets Q [odb::dbNet_create $block "$name.scan_q"]
      [$twin findITerm Q] connect [dict get $nets Q]
    }
    [$twin findITerm SCE] connect $scan_en_net
    [$twin findITerm SCD] connect [dict get $nets Q]
    incr swapped
  } elseif {[$inst isCore] && [[$inst getMaster] isSequential] && ![string match sg13g2_sdf* $master]
            && ![string match *gcp* $master]} {
    lappend kept_plain [$inst getName]
  }
}

puts "scan swap: $swapped flops take scan inputs, scan_en on [$scan_en_net getName]"
if {[llength $kept_plain] > 0} {
  utl::error FLW 922 "scan swap: [llength $kept_plain] sequential cells have no scan twin, such as [lindex $kept_plain 0]"
}

# Open the inferred clock gates in scan shift. Synthesis ties their test
# enable low, which would stop the flops behind them from shifting. They take
# scan_en, not test_mode: each stands for its registers' enable, so in capture
# and in the other test-mode runs it must keep gating as in functional mode.
set test_mode_net ""
foreach iterm [[[$block findBTerm test_mode] getNet] getITerms] {
  set pad [$iterm getInst]
  if {[[$pad getMaster] isPad]} {
    set test_mode_net [[$pad findITerm p2c] getNet]
  }
}
if {$test_mode_net eq "" || $test_mode_net eq "NULL"} {
  utl::error FLW 923 "scan swap: no pad on test_mode"
}

set opened 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set test_enable [$inst findITerm SCE]
  set net [$test_enable getNet]
  # the root gates of the RTL keep their own test enable, test_mode
  if {$net eq $test_mode_net} continue
  if {$net ne "NULL"} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [[[$pin getInst] getMaster] getName]
      }
    }
    if {![string match sg13g2_tielo* $driver]} {
      utl::error FLW 924 "scan swap: clock gate [$inst getName] has a test enable driven by $driver"
    }
    $test_enable disconnect
  }
  $test_enable connect $scan_en_net
  incr opened
}
puts "scan swap: $opened inferred clock gates open on [$scan_en_net getName]"
