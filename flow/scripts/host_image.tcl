# Picture of the placed partition: cells and SRAMs, without wires
# Cells are drawn only when they span a few pixels, so the image is made 1600
# pixels wide and scaled down afterwards by host_image_scale.py.

read_db $::env(HOST_ODB)

set options {}
# Routed layers are shown on request (HOST_IMAGE_WIRES=1)
set wires [expr {[info exists ::env(HOST_IMAGE_WIRES)] && $::env(HOST_IMAGE_WIRES)}]
foreach {control value} {
  Layers/* false
  Nets/* false
  Instances/Physical/* false
  Misc/Instances/Names false
  Misc/Instances/Pins false
  {Misc/Detailed view} false
  {Misc/Scale bar} true
} {
  lappend options -display_option [list $control $value]
}
if {$wires} {
  foreach {control value} {Layers/* true Nets/* true Nets/Power false Nets/Ground false} {
    lappend options -display_option [list $control $value]
  }
}

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
save_image -area $area -width 1600 {*}$options $::env(HOST_IMAGE)
