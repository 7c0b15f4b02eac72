# Pin list of a placed level: port, direction, layer, edge and centre in um
# Run as: PINS_ODB=... PINS_OUT=... openroad -no_init -no_splash -exit tools/write_pins.tcl

read_db $::env(PINS_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set out [open $::env(PINS_OUT) w]
puts $out "# [$block getName] die [ord::dbu_to_microns [$die xMax]] x [ord::dbu_to_microns [$die yMax]] um"
puts $out "# port direction layer edge x_um y_um"

set missing 0
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes $box
    }
  }

  # Supply ports are straps, not pins on an edge
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength $boxes] == 0} {
    puts stderr "[$bterm getName] has no pin shape"
    incr missing
    continue
  }

  set box [lindex $boxes 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set edge [expr {$x <= [$die xMin] + 1000 ? "west" : \
                  $x >= [$die xMax] - 1000 ? "east" : \
                  $y <= [$die yMin] + 1000 ? "south" : "north"}]
  puts $out [format "%s %s %s %s %.3f %.3f" [$bterm getName] [string tolower [$bterm getIoType]] \
    [[$box getTechLayer] getName] $edge [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
close $out

if {$missing > 0} {
  error "$missing ports without a pin shape"
}
