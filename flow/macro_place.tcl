# Macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_width [expr {[[$block getCoreArea] dx] / double($dbu)}]
set core_height [expr {[[$block getCoreArea] dy] / double($dbu)}]
set row_height 3.78

# Port logic runs in a band between the pads and the macros, and the MII
# logic in a band above the assembly buffer.
set band 120.0
set north_band 120.0
set minima_gap 60.0

# find the memories by master and role
set jitter_buffers [dict create]
set assembly_buffer ""
set minima ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
    if {[regexp {port\\?\[(\d+)\\?\].*u_jitter_buffer} $name -> index]} {
      dict set jitter_buffers [expr {$index + 1}] $inst
    } elseif {[string match "*u_asm_buffer*" $name]} {
      set assembly_buffer $inst
    }
  } elseif {$master eq "RM_IHPSG13_1P_256x32_c2_bm_bist"} {
    set minima $inst
  }
}
if {[dict size $jitter_buffers] != 8 || $assembly_buffer eq "" || $minima eq ""} {
  utl::error FLW 901 "expected 8 jitter buffers, the assembly buffer and the minima macro;\
    found [dict size $jitter_buffers] jitter buffers, assembly '$assembly_buffer', minima '$minima'"
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# Place an instance by its lower-left corner in core coordinates, on the site
# and row grid.
proc place_in_core {inst x y orientation} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set x [expr {[$core xMin] / double($dbu) + [snap $x 0.48]}]
  set y [expr {[$core yMin] / double($dbu) + [snap $y 3.78]}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "macro %-60s %-3s at (%.2f, %.2f)" [$inst getName] $orientation $x $y]
}

set jb_master [[dict get $jitter_buffers 1] getMaster]
set jb_width [expr {[$jb_master getWidth] / double($dbu)}]
set jb_height [expr {[$jb_master getHeight] / double($dbu)}]
set west_x $band
set east_x [expr {$core_width - $band - $jb_width}]

# Each pin edge faces a channel of its own, except the one that the assembly
# buffer and the minima macro share with the top jitter buffers, which is
# twice as high. The channels share the height that the macros and bands
# leave.
set free [expr {$core_height - 5 * $jb_height - $band - $north_band}]
set channel [expr {floor($free / 5.0)}]
set shared_channel [expr {2.0 * $channel}]
puts [format "macro channels %.0f um, shared channel %.0f um" $channel $shared_channel]

# Stand jitter buffers 7 and 8 above the south band with their pins up (MX),
# then stack 3, 2, 1 in the west and 6, 5, 4 in the east, pins up as well,
# each above its own channel.
set y [snap $band $row_height]
place_in_core [dict get $jitter_buffers 7] $west_x $y MX
place_in_core [dict get $jitter_buffers 8] $east_x $y MX
foreach {west east} {3 6 2 5 1 4} {
  set y [snap [expr {$y + $jb_height + $channel}] $row_height]
  place_in_core [dict get $jitter_buffers $west] $west_x $y MX
  place_in_core [dict get $jitter_buffers $east] $east_x $y MX
}

# Centre the assembly buffer near the north edge with its pins down (R0),
# facing the packet engines, and put the minima macro east of it, top edges
# level.
set asm_y [snap [expr {$y + $jb_height + $shared_channel}] $row_height]
set asm_x [expr {($core_width - $jb_width) / 2.0}]
place_in_core $assembly_buffer $asm_x $asm_y R0

set minima_master [$minima getMaster]
set minima_height [expr {[$minima_master getHeight] / double($dbu)}]
set minima_x [expr {$asm_x + $jb_width + $minima_gap}]
set minima_y [expr {$asm_y + $jb_height - $minima_height}]
place_in_core $minima $minima_x [expr {floor($minima_y / $row_height) * $row_height}] R0
