# Layout picture

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The floorplan view leaves out the supply grid and the wires, so that the
# pads, macros, placed cells and channels can be read.
set options {}
if {[info exists ::env(PICTURE_VIEW)] && $::env(PICTURE_VIEW) eq "floorplan"} {
  foreach control {Nets/Power Nets/Ground Nets/Signal Nets/Clock {Instances/Physical/Fill cell}} {
    lappend options -display_option [list $control false]
  }
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_PNG)
