# Top timing ECO, after repair (ECO_POST_REPAIR_TCL): the hold margin that
# top_eco_clock.tcl set on pins is taken off, so that the written SDC is the
# committed one. A pin uncertainty left in it stops the ECO.
unset_clock_uncertainty -hold [eco_pins $::eco_margin_pins]
set eco_sdc [file join $::env(OBJECTS_DIR) 6_eco_check.sdc]
write_sdc -no_timestamp $eco_sdc
set channel [open $eco_sdc]
set eco_left 0
foreach line [split [read $channel] "\n"] {
  if {[string match set_clock_uncertainty* $line] && [string match *get_pins* $line]} {
    incr eco_left
  }
}
close $channel
if {$eco_left} {
  error "ECO: $eco_left pin clock uncertainties are still set"
}
utl::info FLW 974 "ECO: hold margin taken off [llength $::eco_margin_pins] pins"
