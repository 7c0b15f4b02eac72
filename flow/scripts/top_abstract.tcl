# Abstract of ptc_host for the top: one Liberty view a session, and the LEF

# One corner alone: with several loaded, every view gets the slow corner's
# clock-to-output, which hides hold misses at the top.
foreach lib $::env(HOST_LIBS) {
  read_liberty $lib
}
read_db $::env(HOST_ODB)

# The SDC has no set_driving_cell, which write_timing_model would count into
# every arc.
read_sdc $::env(HOST_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics
if {$::env(HOST_SPEF) ne ""} {
  read_spef $::env(HOST_SPEF)
} else {
  estimate_parasitics -placement
}

# The model starts at the partition's clock pin, since the arrival there
# belongs to the top. The partition's own tree counts once it is built.
if {$::env(HOST_CLOCK_BUILT)} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# The partition's own insertion, the mean arrival at its registers from the
# clock pin, for the top's tree to balance against (ps)
if {$::env(HOST_CLOCK_BUILT)} {
  source /opt/signoff/sdc.tcl
  set insertion [open $::env(HOST_VIEWS)/ptc_host_$::env(HOST_CORNER).latency w]
  set mean [mean_clock_arrival clk]
  puts $insertion [format %.1f $mean]
  close $insertion

  # Earliest and latest sink against that mean, registers and SRAMs alike,
  # for the top's clock ECO
  set early {}
  set late {}
  foreach pin [get_pins -of_objects [all_registers -cells] -filter "is_clock"] {
    set min [get_property $pin arrival_min_rise]
    set max [get_property $pin arrival_max_rise]
    if {[string is double -strict $min] && [string is double -strict $max] && abs($max) < 1e6} {
      lappend early $min
      lappend late $max
    }
  }
  set sinks [open $::env(HOST_VIEWS)/ptc_host_$::env(HOST_CORNER).sinks w]
  puts $sinks [format "%.1f %.1f" [expr {[tcl::mathfunc::min {*}$early] - $mean}] \
    [expr {[tcl::mathfunc::max {*}$late] - $mean}]]
  close $sinks
}

write_timing_model -library_name ptc_host_$::env(HOST_CORNER) \
  $::env(HOST_VIEWS)/ptc_host_$::env(HOST_CORNER).lib

# The top opens the obstructions around the pins (host_lef_cutouts.py)
if {$::env(HOST_WRITE_LEF)} {
  write_abstract_lef -bloat_occupied_layers $::env(HOST_VIEWS)/ptc_host.raw.lef
}
