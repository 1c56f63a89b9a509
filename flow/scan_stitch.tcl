# Scan chain stitching

# Chain k enters on the core side of the line_rx_data[k] pad and leaves on the
# line_tx_data[k] pad, which a test mux hands to the chain while test_mode is
# high. The RTL's own mux there selects a constant until the chains exist, so
# synthesis folds it into the data path; the mux is put back here. The flops are
# shared out by placement: eight sectors around the core centre, in the order
# of the chains' pads around the ring, and each sector is toured from its
# scan input to its scan output.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc center_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pad_of_port {block port} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 931 "scan stitch: no pad on $port"
}

# Find the core side of an input pad.
proc pad_output_net {block port} {
  set pin [[pad_of_port $block $port] findITerm p2c]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${port}_core"]
    $pin connect $net
  }
  return $net
}

# Name the clock source of a flop: the pad or clock mux its clock comes from.
# Flops of one source stay together in a chain, so that shift crosses from one
# clock branch to another as seldom as possible.
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return [$net getName]
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[[$cell getMaster] isPad] || [string match sg13g2_mux* $master]} {
      return [$cell getName]
    }
    if {[string match *gcp* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } else {
      set inputs {}
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend inputs $iterm
        }
      }
      if {[llength $inputs] != 1} {
        return [$cell getName]
      }
      set net [[lindex $inputs 0] getNet]
    }
  }
  return [$net getName]
}

# A chain must not end on a synchronizer's first stage: a flop whose data
# come, through buffers at most, from a pad, a constant (a reset synchronizer)
# or a flop on another clock branch.
proc data_source {inst} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    if {![regexp {^sg13g2_(buf_|inv_|dlygate)} [[$cell getMaster] getName]]} {
      return $cell
    }
    set net [[$cell findITerm A] getNet]
  }
  return ""
}
proc may_end_chain {inst} {
  set source [data_source $inst]
  if {$source eq ""} {
    return 0
  }
  set master [$source getMaster]
  if {[$master isPad] || [string match sg13g2_tie* [$master getName]]} {
    return 0
  }
  if {[$master isSequential] && [$source findITerm CLK] ne "NULL"
      && [clock_source $source] ne [clock_source $inst]} {
    return 0
  }
  return 1
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Order a set of flops from a start point: nearest neighbour first, then
# 2-opt passes with both ends held.
proc tour {flops points start finish} {
  set order {}
  set here $start
  set left $flops
  while {[llength $left] > 0} {
    set best 0
    set best_distance Inf
    set index 0
    foreach flop $left {
      set d [distance $here [dict get $points $flop]]
      if {$d < $best_distance} {
        set best_distance $d
        set best $index
      }
      incr index
    }
    set flop [lindex $left $best]
    lappend order $flop
    set here [dict get $points $flop]
    set left [lreplace $left $best $best]
  }
  set path [concat [list $start] [lmap flop $order {dict get $points $flop}] [list $finish]]
  set count [llength $path]
  for {set pass 0} {$pass < 3} {incr pass} {
    set improved 0
    for {set i 0} {$i < $count - 3} {incr i} {
      set a [lindex $path $i]
      set b [lindex $path $i+1]
      for {set j [expr {$i + 2}]} {$j < $count - 1} {incr j} {
        set c [lindex $path $j]
        set d [lindex $path $j+1]
        if {[distance $a $c] + [distance $b $d] < [distance $a $b] + [distance $c $d]} {
          set path [concat [lrange $path 0 $i] [lreverse [lrange $path $i+1 $j]] [lrange $path $j+1 end]]
          set order [concat [lrange $order 0 $i-1] [lreverse [lrange $order $i $j-1]] [lrange $order $j end]]
          set b [lindex $path $i+1]
          set improved 1
        }
      }
    }
    if {!$improved} break
  }
  return $order
}

# collect the scan flops and where they stand
set points [dict create]
set sources [dict create]
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    dict set points $inst [center_of $inst]
    dict set sources $inst [clock_source $inst]
  }
}
set flop_count [dict size $points]
puts "scan stitch: $flop_count scan flops in [llength [lsort -unique [dict values $sources]]] clock branches"

# chain ends
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
set pi [expr {acos(-1)}]
proc angle_of {point} {
  upvar 1 centre_x centre_x centre_y centre_y pi pi
  set a [expr {atan2([lindex $point 1] - $centre_y, [lindex $point 0] - $centre_x)}]
  expr {$a < 0 ? $a + 2 * $pi : $a}
}

set test_mode [pad_output_net $block test_mode]
set mux_master [[ord::get_db] findMaster sg13g2_mux2_1]
set chains {}
for {set k 0} {$k < $chain_count} {incr k} {
  set in_pad [pad_of_port $block "line_rx_data\[$k\]"]
  set out_pad [pad_of_port $block "line_tx_data\[$k\]"]
  set scan_in [pad_output_net $block "line_rx_data\[$k\]"]

  # Put the test mux between the data and the pad, at the core edge nearest
  # the pad.
  set pad_pin [$out_pad findITerm c2p]
  set data [$pad_pin getNet]
  set to_pad [odb::dbNet_create $block "scan_mux_$k.to_pad"]
  set mux [odb::dbInst_create $block $mux_master "scan_mux_$k"]
  $pad_pin disconnect
  $pad_pin connect $to_pad
  [$mux findITerm X] connect $to_pad
  [$mux findITerm A0] connect $data
  [$mux findITerm S] connect $test_mode
  lassign [center_of $out_pad] pad_x pad_y
  set mux_x [expr {max([$core xMin], min($pad_x, [$core xMax] - [$mux_master getWidth]))}]
  set mux_y [expr {max([$core yMin], min($pad_y, [$core yMax] - [$mux_master getHeight]))}]
  $mux setLocation $mux_x $mux_y
  $mux setPlacementStatus PLACED

  set start [center_of $in_pad]
  set finish [list $mux_x $mux_y]
  lappend chains [dict create index $k scan_in $scan_in out_pin [$mux findITerm A1] start $start \
    finish $finish angle [angle_of $start]]
}

# Share the flops out by angle: sort chains and flops around the centre, and
# give each chain an equal run of flops, starting at the gap between the
# chains that lie furthest apart (the north edge, which has no line port).
set chains [lmap entry [lsort -real -index 0 [lmap chain $chains {list [dict get $chain angle] $chain}]] {lindex $entry 1}]
set widest 0
set widest_gap -1
for {set i 0} {$i < $chain_count} {incr i} {
  set here [dict get [lindex $chains $i] angle]
  set there [dict get [lindex $chains [expr {($i + 1) % $chain_count}]] angle]
  set gap [expr {fmod($there - $here + 2 * $pi, 2 * $pi)}]
  if {$gap > $widest_gap} {
    set widest_gap $gap
    set widest $i
  }
}
set chains [concat [lrange $chains $widest+1 end] [lrange $chains 0 $widest]]
set cut [expr {[dict get [lindex $chains 0] angle] - $widest_gap / 2.0}]

set ranked {}
dict for {inst point} $points {
  lappend ranked [list [expr {fmod([angle_of $point] - $cut + 4 * $pi, 2 * $pi)}] $inst]
}
set ranked [lmap entry [lsort -real -index 0 $ranked] {lindex $entry 1}]

set first 0
set stitched 0
for {set position 0} {$position < $chain_count} {incr position} {
  set chain [lindex $chains $position]
  set length [expr {($flop_count - $first) / ($chain_count - $position)}]
  set members [lrange $ranked $first [expr {$first + $length - 1}]]
  incr first $length

  # Tour each clock branch in turn, nearest the scan input first.
  set groups [dict create]
  foreach inst $members {
    dict lappend groups [dict get $sources $inst] $inst
  }
  set order {}
  set here [dict get $chain start]
  set sizes [lmap name [dict keys $groups] {list [llength [dict get $groups $name]] $name}]
  foreach name [lmap entry [lsort -integer -decreasing -index 0 $sizes] {lindex $entry 1}] {
    set part [tour [dict get $groups $name] $points $here [dict get $chain finish]]
    set order [concat $order $part]
    set here [dict get $points [lindex $order end]]
  }

  # Move a flop that may end a chain to the end, if the last one may not.
  if {![may_end_chain [lindex $order end]]} {
    for {set i [expr {[llength $order] - 2}]} {$i >= 0} {incr i -1} {
      if {[may_end_chain [lindex $order $i]]} {
        set order [concat [lreplace $order $i $i] [list [lindex $order $i]]]
        break
      }
    }
  }

  # wire the chain
  set previous [dict get $chain scan_in]
  foreach inst $order {
    [$inst findITerm SCD] disconnect
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
  }
  [dict get $chain out_pin] connect $previous

  set wire 0
  set here [dict get $chain start]
  foreach inst $order {
    set wire [expr {$wire + [distance $here [dict get $points $inst]]}]
    set here [dict get $points $inst]
  }
  set wire [expr {$wire + [distance $here [dict get $chain finish]]}]
  puts [format "scan stitch: chain %d, %d flops, %d clock branches, %.0f um, ends on %s" \
    [dict get $chain index] [llength $order] [dict size $groups] [expr {$wire / double($dbu)}] \
    [[lindex $order end] getName]]
  incr stitched [llength $order]
}

if {$stitched != $flop_count} {
  utl::error FLW 934 "scan stitch: $stitched of $flop_count flops are on chains"
}

# Join the new muxes to the supply nets.
global_connect
