# Figures of the routed ptc_host, from the extracted parasitics at each corner

# The flow reads the SPEF once for all corners, which left fast-corner hold a few
# ps off sign-off's
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

sta::redirect_file_begin $::env(REPORTS_DIR)/6_host_timing.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
report_clock_latency -scenes slow
report_clock_latency -scenes fast
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_checks -path_delay max -scenes slow
report_checks -path_delay min -scenes fast
sta::redirect_file_end

# Cell mix
set cells 0
set area 0.0
set slvt 0
set hold_count 0
set hold_area 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    continue
  }
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cells
  set area [expr {$area + $cell_area}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[string match hold* [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $cell_area}]
  }
}
set figures [open $::env(REPORTS_DIR)/6_host_cells.rpt w]
puts $figures [format "cells %d, area %.1f um2" $cells $area]
puts $figures [format "SLVT %d cells, %.1f%%" $slvt [expr {100.0 * $slvt / $cells}]]
puts $figures [format "hold buffers %d, %.1f um2, %.1f%% of cell area" $hold_count $hold_area \
  [expr {100.0 * $hold_area / $area}]]
close $figures
