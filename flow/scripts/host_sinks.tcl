# The partition's clock sinks against its insertion, for the top's timing ECO:
# one corner a session, from the same database, constraints and parasitics as
# its timing views (mk/top.mk). Each sink is read midway between its early and
# late arrival, as the clock report and the port budgets read a register, so
# that the window which the ECO keeps the top's registers in counts the
# partition's sinks as the skew over both levels does. (The views' own .sinks
# file gives the earliest early and the latest late arrival, which spread
# 104.6 ps at SS where the sinks' midway arrivals spread 68.5 ps.)
#
# Writes HOST_SINKS_OUT: "insertion earliest latest" in ps, the last two
# against the insertion, registers and SRAM clock pins alike.

foreach lib $::env(HOST_LIBS) {
  read_liberty $lib
}
read_db $::env(HOST_ODB)
read_sdc $::env(HOST_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(HOST_SPEF) ne ""} {
  read_spef $::env(HOST_SPEF)
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

source /opt/signoff/sdc.tcl
set insertion [expr {[mean_clock_arrival clk] * 1.0}]
set times {}
foreach pin [get_pins -of_objects [all_registers -cells] -filter "is_clock"] {
  set min [get_property $pin arrival_min_rise]
  set max [get_property $pin arrival_max_rise]
  if {[string is double -strict $min] && [string is double -strict $max] && abs($max) < 1e6} {
    lappend times [expr {($min + $max) / 2.0}]
  }
}
if {[llength $times] < 1000} {
  error "host_sinks: only [llength $times] clock sinks read"
}
set channel [open $::env(HOST_SINKS_OUT) w]
puts $channel [format "%.1f %.1f %.1f" $insertion \
  [expr {[tcl::mathfunc::min {*}$times] - $insertion}] [expr {[tcl::mathfunc::max {*}$times] - $insertion}]]
close $channel
puts "host_sinks: [llength $times] sinks, [exec cat $::env(HOST_SINKS_OUT)]"
