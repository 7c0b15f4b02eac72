# Probe for the top's threshold-voltage ECO (top_swap.py): one flat OpenSTA
# session of both levels, mode func, one corner, with the swaps so far applied
# (FLAT_SWAPS). It writes, under CHECKS_OUT/swap, for that corner:
#   sinks_CORNER.tsv  each register and SRAM clock pin: level, kind, mean of the
#                     early and late arrival (ps), slew (ps), and for the top's
#                     own sinks the clock cells from the sink up to the port
#   pins_CORNER.tsv   the clock cells ahead of each partition's clock pin
#   hold_CORNER.tsv   the worst path to each endpoint under SWAP_HOLD_LIMIT ps:
#                     slack, endpoint, startpoint, and the data path's top cells
#   setup_CORNER.tsv  the same for setup under SWAP_SETUP_LIMIT ps
#   drv_CORNER.tsv    pins over their slew or capacitance limit
# It ends in "top_swap_probe CORNER: DONE", which the driver requires.
#
# With SWAP_VIEW = top, the session is the top alone, as sign-off times it:
# the partitions by their Liberty views (in FLAT_LIBS), the top's netlist and
# parasitics, the swaps, then the constraints, whose port budgets follow the
# mean clock arrival of the top's own registers. Its clock sinks are only
# written for the record; the skew over both levels is judged flat.

if {[info exists ::env(SWAP_VIEW)] && $::env(SWAP_VIEW) eq "top"} {
  set failures {}
  proc fail {message} {
    global failures
    puts "FAIL: $message"
    lappend failures $message
  }
  set started [clock seconds]
  proc progress {step} {
    puts [format "%5d s  %s" [expr {[clock seconds] - $::started}] $step]
  }
  proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
      return $::env($name)
    }
    if {$default eq ""} {
      puts "FAIL: $name is not set"
      exit 1
    }
    return $default
  }
  set root [file normalize [file join [file dirname [info script]] .. ..]]
  set mode [setting FLAT_MODE]
  set corner [setting FLAT_CORNER]
  set out [file normalize [setting CHECKS_OUT]]
  set copies {u_host0 u_host1 u_host2 u_host3}
  suppress_msg 1212
  foreach library [setting FLAT_LIBS] {
    read_liberty $library
  }
  read_verilog [setting FLAT_TOP_NETLIST]
  link_design ptc_top
  if {[info exists ::env(FLAT_SWAPS)] && $::env(FLAT_SWAPS) ne ""} {
    set stream [open $::env(FLAT_SWAPS)]
    foreach line [split [read $stream] "\n"] {
      if {[llength $line] != 2} {
        continue
      }
      lassign $line name cell
      set instance [get_cells -quiet $name]
      set target [get_lib_cells -quiet */$cell]
      if {$instance eq "" || $target eq ""} {
        puts "FAIL: swap $name to $cell: no such instance or cell"
        exit 1
      }
      replace_cell $instance [lindex $target 0]
    }
    close $stream
  }
  read_spef [setting FLAT_TOP_SPEF]
  set ::env(SIGNOFF_MODE) $mode
  set ::env(SIGNOFF_CORNER) $corner
  set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
  set ::clock_tree_built 1
  set here [pwd]
  cd $root
  read_sdc [file normalize [file join $here [setting FLAT_SDC]]]
  cd $here
  foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  set_operating_conditions -analysis_type on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  progress "top alone read"
} else {
  source [file join [file dirname [info script]] .. .. tools flat_session.tcl]
}

if {[llength $failures]} {
  puts "top_swap_probe: the session failed: [join $failures {; }]"
  exit 1
}

set dir $out/swap
file mkdir $dir
set hold_limit [setting SWAP_HOLD_LIMIT 10]
set setup_limit [setting SWAP_SETUP_LIMIT 20]

proc level {name} {
  if {[regexp {^(u_host\d)/} $name -> copy]} {
    return $copy
  }
  return top
}

proc ps {value} {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return NA
  }
  return [format %.2f $value]
}

# The clock cells ahead of a pin, nearest first, as instance:cell
set driver_chain {}
proc clock_chain {pin} {
  global driver_chain
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return {}
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$driver eq ""} {
    return {}
  }
  set instance [get_cells -of_objects $driver]
  set name [get_full_name $instance]
  if {[dict exists $driver_chain $name]} {
    return [dict get $driver_chain $name]
  }
  set chain [list $name:[get_property $instance ref_name]]
  set next {}
  foreach input [get_pins -quiet -of_objects $instance -filter "direction == input"] {
    if {[regexp {/(A|CLK)$} [get_full_name $input]]} {
      set next $input
    }
  }
  if {$next ne ""} {
    set chain [concat $chain [clock_chain $next]]
  }
  dict set driver_chain $name $chain
  return $chain
}

sta::worst_slack_cmd max

# Clock sinks
set stream [open $dir/sinks_$corner.tsv w]
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $cell]} {
    continue
  }
  set kind [expr {[string match fakeram* $cell] ? "sram" : "register"}]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {[ps $early] eq "NA" || [ps $late] eq "NA"} {
    set mean NA
  } else {
    set mean [ps [expr {($early + $late) / 2.0}]]
  }
  set slew [ps [get_property $pin slew_max_rise]]
  set level [level $name]
  set chain [expr {$level eq "top" ? [clock_chain $pin] : {}}]
  puts $stream [join [list $name $level $kind $mean $slew [join $chain " "]] \t]
}
close $stream
progress "clock sinks written"

# Cells ahead of each partition's clock pin, from the top's net on the pin
set stream [open $dir/pins_$corner.tsv w]
foreach copy $copies {
  set pin [get_pins $copy/clk]
  puts $stream [join [list $copy [get_full_name $pin] [join [clock_chain $pin] " "]] \t]
}
close $stream

# The top's cells on a path's data part, launch flop first
proc data_cells {path_end} {
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set instance [get_cells -of_objects $pin]
    set name [get_full_name $instance]
    if {[level $name] ne "top" || [get_property $pin direction] ne "output"} {
      continue
    }
    lappend cells $name:[get_property $instance ref_name]
  }
  return $cells
}

proc write_paths {file delay limit} {
  set stream [open $file w]
  set ends [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
              -slack_max [expr {$limit}]]
  foreach path_end $ends {
    set slack [ps [get_property $path_end slack]]
    set endpoint [get_full_name [get_property $path_end endpoint]]
    set startpoint [get_full_name [get_property $path_end startpoint]]
    puts $stream [join [list $slack $endpoint $startpoint [join [data_cells $path_end] " "]] \t]
  }
  close $stream
  return [llength $ends]
}
set holds [write_paths $dir/hold_$corner.tsv min $hold_limit]
progress "$holds hold endpoints under $hold_limit ps"
set setups [write_paths $dir/setup_$corner.tsv max $setup_limit]
progress "$setups setup endpoints under $setup_limit ps"

# Slew and capacitance limits: the report's violating lines, whose first word
# is the pin
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set text [sta::redirect_string_end]
set stream [open $dir/drv_$corner.tsv w]
foreach line [split $text "\n"] {
  if {[string match "*(VIOLATED)*" $line]} {
    puts $stream [lindex $line 0]
  }
}
close $stream

puts "top_swap_probe $corner: DONE"
