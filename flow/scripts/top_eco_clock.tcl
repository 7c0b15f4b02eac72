# Top timing ECO, ahead of repair (ECO_PRE_REPAIR_TCL, sourced by
# eco_timing.tcl once the routed parasitics are read):
# 1. the clock branches balanced again to the partitions' registers, now on
#    extracted wires: the tree step balanced them on placement estimates,
#    which put the top's registers 39 ps (SS) and 28 ps (FF) before the
#    partitions' registers once routed;
# 2. clock gates whose register clock pins are too slow to rise, sized up;
# 3. hold margin where a path crosses a partition's edge: the partition's
#    timing view carries no on-chip variation of its own clock tree, so flat
#    timing reads such paths 15 to 17 ps worse than the views do.
# Step 1 runs only with ECO_CLOCK_BALANCE = 1; otherwise the branches are
# measured and reported. Ahead of it, with ECO_CLOCK_PIN_BALANCE = 1, the
# four partition clock pins are balanced to the latest of them. With
# ECO_CLOCK_DRY = 1 the script reports what it would do, and the session
# stops.

source /opt/signoff/sdc.tcl
set block [ord::get_db_block]
set eco_dry [expr {[info exists ::env(ECO_CLOCK_DRY)] && $::env(ECO_CLOCK_DRY)}]
# This file is sourced inside a procedure: what procedures share is global
set ::eco_report [open $::env(REPORTS_DIR)/6_eco_clock.rpt w]
proc eco_say {text} {
  puts $::eco_report $text
  puts $text
}

# Root of the branch that clocks a net: a clock gate or the buffer of a tap
proc eco_branch_of {net} {
  set name [$net getName]
  if {[info exists ::eco_branch_root($name)]} {
    return $::eco_branch_root($name)
  }
  set root $name
  if {[string match clknet_tap_* $name]} {
    set root [[[$net getFirstOutput] getInst] getName]
  } else {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set root [$inst getName]
      } else {
        set root [eco_branch_of [[$inst findITerm A] getNet]]
      }
    }
  }
  set ::eco_branch_root($name) $root
  return $root
}

proc eco_mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Arrival at a pin in ps at each corner, midway between early and late
proc eco_pin_arrival {pin} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  set found {}
  dict for {corner seconds} [dict get $times clk] {
    dict set found $corner [expr {$seconds * 1e12}]
  }
  return $found
}

# SRAMs and the buffers that clock them, each a branch of its own
set eco_srams {}
foreach inst [$block getInsts] {
  if {[string match clk_sram_* [$inst getName]]} {
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend eco_srams [list [$inst getName] [[$iterm getInst] getName]]
      }
    }
  }
}

# Each branch's registers: mean, least and most arrival at each corner
proc eco_branch_arrivals {srams} {
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set branch [eco_branch_of [[sta::sta_to_db_pin $pin] getNet]]
    dict for {corner seconds} $corners {
      dict lappend times $branch $corner [expr {$seconds * 1e12}]
    }
  }
  foreach sram $srams {
    lassign $sram buffer inst
    dict for {corner time} [eco_pin_arrival $inst/clk] {
      dict lappend times $buffer $corner $time
    }
  }
  set found {}
  dict for {branch corners} $times {
    foreach corner {slow fast} {
      set values {}
      foreach {name time} $corners {
        if {$name eq $corner} {
          lappend values $time
        }
      }
      dict set found $branch $corner [eco_mean $values]
      dict set found $branch ${corner}_min [tcl::mathfunc::min {*}$values]
      dict set found $branch ${corner}_max [tcl::mathfunc::max {*}$values]
      dict set found $branch count [llength $values]
    }
  }
  return $found
}

# The pin that delays a branch: a clock gate's clock, or a buffer's input
proc eco_branch_pin {branch} {
  set inst [[ord::get_db_block] findInst $branch]
  expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}
}

# The wire arc of the timing graph from a driver pin to a load pin
proc eco_wire_edge {driver load} {
  set iterator [[lindex [[get_pins $driver] vertices] 0] out_edge_iterator]
  while {[$iterator has_next]} {
    set edge [$iterator next]
    if {[get_full_name [[$edge to] pin]] eq $load} {
      $iterator finish
      return $edge
    }
  }
  $iterator finish
  error "ECO: no wire from $driver to $load"
}

# Buffers in front of a pin, stacked next to it
# The session times the routed wires from their extraction, in which a new
# buffer's input is no node: the wire from the net's driver to the first new
# buffer would time as none, though routed it keeps the old pin's place and
# length (run 36's run nets to the partition clock pins: 22 to 42 ps). That
# wire's delays are carried over from the pin's, at each corner, so that the
# balancing and the hold repair after it see the delay the routing will give.
# The slew at the buffer's input stays the driver's, which leaves the first
# buffer a few ps faster here than once routed.
proc eco_wire_delays {driver load} {
  sta::worst_slack_cmd max
  set edge [eco_wire_edge $driver $load]
  set delays {}
  foreach arc [$edge timing_arcs] {
    foreach scene [sta::scenes] {
      foreach min_max {min max} {
        lappend delays [$edge arc_delay $arc $scene $min_max]
      }
    }
  }
  return $delays
}
proc eco_annotate_wire {driver load delays} {
  set edge [eco_wire_edge $driver $load]
  foreach arc [$edge timing_arcs] {
    foreach scene [sta::scenes] {
      foreach min_max {min max} {
        set delays [lassign $delays delay]
        sta::set_arc_delay $edge $arc $scene $min_max $delay
      }
    }
  }
}
# The pin's driver, as instance/terminal
proc eco_driver_pin {inst pin} {
  set driver [[[[[ord::get_db_block] findInst $inst] findITerm $pin] getNet] getFirstOutput]
  return [[$driver getInst] getName]/[[$driver getMTerm] getName]
}
# Returns the first buffer, which the wire from the old driver reaches
proc eco_delay_pin {inst pin count} {
  set block [ord::get_db_block]
  set target [[$block findInst $inst] findITerm $pin]
  set driver_name [eco_driver_pin $inst $pin]
  set delays [eco_wire_delays $driver_name $inst/$pin]
  lassign [$target getAvgXY] found x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $::env(ECO_CLOCK_DELAY_CELL) -load_pins [get_pins $inst/$pin] \
      -location $location -buffer_name eco_clk_delay -net_name eco_clknet_delay
    if {$index == 0} {
      set first [[[$target getNet] getFirstOutput] getInst]
    }
  }
  eco_annotate_wire $driver_name [$first getName]/A $delays
  return $first
}

# The window that the top's registers must keep at each corner so that the
# skew over both levels stays within ECO_CLOCK_SKEW ps: every top sink within
# that of the latest partition sink and of the earliest. Each partition's
# sinks lie at its clock pin as this session reads it, plus its insertion,
# plus their earliest and latest against it (ECO_HOST_SINKS_<corner>, written
# by flow/scripts/host_sinks.tcl from the partition's database, each sink
# midway between its early and late arrival as the clock report reads it).
# The views' own .sinks file, the earliest early and the latest late arrival,
# had made the window 36 ps narrower at SS (run 37). Set by eco_set_windows
# once the pins are balanced.
proc eco_host_sinks {corner} {
  set channel [open $::env(ECO_HOST_SINKS_[string toupper $corner])]
  set values [read $channel]
  close $channel
  if {[llength $values] != 3 || ![string is double -strict [lindex $values 2]]} {
    error "ECO: ECO_HOST_SINKS_[string toupper $corner] holds no insertion, earliest and latest"
  }
  return $values
}
proc eco_set_windows {hosts} {
  set skew $::env(ECO_CLOCK_SKEW)
  foreach corner {slow fast} {
    lassign [eco_host_sinks $corner] insertion early late
    set earliest {}
    set latest {}
    foreach host $hosts {
      set pin [dict get [eco_pin_arrival $host/clk] $corner]
      lappend earliest [expr {$pin + $insertion + $early}]
      lappend latest [expr {$pin + $insertion + $late}]
    }
    set low [expr {[tcl::mathfunc::max {*}$latest] - $skew}]
    set high [expr {[tcl::mathfunc::min {*}$earliest] + $skew}]
    eco_say [format "%-6s partition sinks %6.1f to %6.1f ps" $corner \
      [tcl::mathfunc::min {*}$earliest] [tcl::mathfunc::max {*}$latest]]
    # Port registers must stay within 5% of the period of the top's mean
    # arrival (sign-off's port skew, 58.8 ps). The top's registers are kept
    # within ECO_CLOCK_PORT_SPAN of the partitions' registers' mean, so that
    # the top's mean lands near it: the skew window alone reached 551.5 ps at
    # SS on run 36's top, and padding the west tap took the west port's
    # registers to 59.3 ps after a top mean of 480.4 ps (trial).
    if {[info exists ::env(ECO_CLOCK_PORT_SPAN)]} {
      set low [expr {max($low, $::eco_target($corner) - $::env(ECO_CLOCK_PORT_SPAN))}]
      set high [expr {min($high, $::eco_target($corner) + $::env(ECO_CLOCK_PORT_SPAN))}]
    }
    set ::eco_window_bounds($corner) [list $low $high]
  }
}
proc eco_window {corner} {
  return $::eco_window_bounds($corner)
}

# How far a unit with count more buffers lies outside the windows
proc eco_outside {times steps count} {
  set worst 0
  foreach corner {slow fast} {
    lassign [eco_window $corner] low high
    set shift [expr {$count * [dict get $steps $corner]}]
    set worst [expr {max($worst, $low - [dict get $times ${corner}_min] - $shift, \
      [dict get $times ${corner}_max] + $shift - $high)}]
  }
  return $worst
}

# The fewest buffers that bring a unit nearest its windows
proc eco_padding {times steps} {
  set best 0
  set best_error [eco_outside $times $steps 0]
  for {set count 1} {$count <= 8} {incr count} {
    set error [eco_outside $times $steps $count]
    if {$error < $best_error - 0.5 && $best_error > 0} {
      set best $count
      set best_error $error
    }
  }
  return $best
}

# Target: the partitions' registers, the mean arrival at their clock pins
# plus the partition's own insertion from its views
set eco_hosts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ptc_host"} {
    lappend eco_hosts [$inst getName]
  }
}
set eco_hosts [lsort $eco_hosts]

# A delay buffer taken out again, its loads back on its input net. The input
# net's wire is destroyed, so that it is routed again to the loads, unless
# keep_wire says that it still reaches them (a buffer that this session put
# right at them).
proc eco_remove_buffer {buffer {keep_wire 0}} {
  set in [[$buffer findITerm A] getNet]
  set out [[$buffer findITerm Y] getNet]
  set loads {}
  foreach iterm [$out getITerms] {
    if {[$iterm getInst] ne $buffer} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $in
  }
  odb::dbInst_destroy $buffer
  if {[$out getWire] ne "NULL"} {
    odb::dbWire_destroy [$out getWire]
  }
  odb::dbNet_destroy $out
  if {!$keep_wire && [$in getWire] ne "NULL"} {
    odb::dbWire_destroy [$in getWire]
  }
}

# The partitions' clock pins balanced to the latest of them, with
# ECO_CLOCK_PIN_BALANCE = 1: a pin that arrives early takes a delay buffer
# right in front of it. The trunk's runs are of equal length as placed, yet
# routed they reached the four pins 33.2 ps apart at SS and 30.3 ps at FF
# (run 36), against 20 ps between partition clock pins in the specification,
# and that spread adds to the partition's own in the skew over both levels.
# The spread is the run nets' wires, alike at both corners, while a buffer
# gives about twice as much at SS as at FF, so the size is chosen on both.
proc eco_pin_times {hosts} {
  set found {}
  foreach host $hosts {
    dict set found $host [eco_pin_arrival $host/clk]
  }
  return $found
}
if {!$eco_dry && [info exists ::env(ECO_CLOCK_PIN_BALANCE)] && $::env(ECO_CLOCK_PIN_BALANCE)} {
  set eco_pin_before [eco_pin_times $eco_hosts]
  foreach corner {slow fast} {
    set values {}
    dict for {host times} $eco_pin_before {
      lappend values [dict get $times $corner]
    }
    set eco_pin_latest($corner) [tcl::mathfunc::max {*}$values]
  }
  set deficits {}
  dict for {host times} $eco_pin_before {
    foreach corner {slow fast} {
      dict set deficits $host $corner [expr {$eco_pin_latest($corner) - [dict get $times $corner]}]
    }
  }
  # Each early pin takes one buffer, or two alike, in front of the repeater
  # that drives its run net (clk_run_<partition>), of the size
  # (ECO_CLOCK_PIN_CELLS) that brings the pin nearest the latest pin at both
  # corners, or none. The run net keeps its driver and its wire, so the edge
  # at the partition's pin keeps its slew: run 37's buffer right at
  # u_host0/clk sharpened that edge, which sped up the partition's own first
  # stages by 23 ps at SS, where its timing view, ending at the pin, read the
  # pin 26.8 ps later. The buffer's input wire keeps the delays of the wire
  # that reached the repeater (eco_delay_pin), through each size.
  set eco_pin_added {}
  foreach host $eco_hosts {
    # A pin within ECO_CLOCK_PIN_TOLERANCE of the latest at both corners is
    # left as routed: a buffer tried and taken out again leaves the trunk net
    # without its extraction in this session, which then reads the pin
    # several ps early (7.7 ps at SS for u_host3 in a trial)
    set error_none [expr {max([dict get $deficits $host slow], [dict get $deficits $host fast])}]
    if {$error_none <= $::env(ECO_CLOCK_PIN_TOLERANCE)} {
      continue
    }
    set run [[[[$block findInst $host] findITerm clk] getNet] getFirstOutput]
    set run [[$run getInst] getName]
    if {![string match BUF* [[[$block findInst $run] getMaster] getName]]} {
      error "ECO: $host/clk is driven by $run, no buffer"
    }
    set driver_name [eco_driver_pin $run A]
    set delays [eco_wire_delays $driver_name $run/A]
    set chain [list [eco_delay_pin $run A 1]]
    set best ""
    set best_count 0
    set best_error $error_none
    foreach count {1 2} {
      if {$count == 2} {
        # The second between the first and the repeater
        lappend chain [eco_delay_pin $run A 1]
      }
      foreach cell $::env(ECO_CLOCK_PIN_CELLS) {
        foreach buffer $chain {
          replace_cell [$buffer getName] $cell
        }
        eco_annotate_wire $driver_name [[lindex $chain 0] getName]/A $delays
        set times [eco_pin_arrival $host/clk]
        set error 0
        foreach corner {slow fast} {
          set error [expr {max($error, abs($eco_pin_latest($corner) - [dict get $times $corner]))}]
        }
        eco_say [format "clock pin %s/clk with %d %s before %s: slow %6.1f, fast %6.1f ps" $host $count $cell \
          $run [dict get $times slow] [dict get $times fast]]
        # No pin ends later than the latest at SS, which sets the insertion
        # over both levels (run 36: 592.9 ps against 600)
        if {[dict get $times slow] > $eco_pin_latest(slow) + 1.0} {
          continue
        }
        if {$error < $best_error - 0.5} {
          set best $cell
          set best_count $count
          set best_error $error
        }
      }
    }
    # Reconnected, a net loses its extraction in this session; the trunk
    # net's wire still reaches the repeater
    while {[llength $chain] > $best_count} {
      eco_remove_buffer [lindex $chain end] 1
      set chain [lrange $chain 0 end-1]
    }
    if {$best_count == 0} {
      eco_annotate_wire $driver_name $run/A $delays
    } else {
      foreach buffer $chain {
        replace_cell [$buffer getName] $best
      }
      eco_annotate_wire $driver_name [[lindex $chain 0] getName]/A $delays
      dict set eco_pin_added $host "$best_count $best before $run"
    }
  }
  set eco_pin_after [eco_pin_times $eco_hosts]
  foreach host $eco_hosts {
    eco_say [format "clock pin %s/clk: slow %6.1f -> %6.1f, fast %6.1f -> %6.1f ps, %s" $host \
      [dict get $eco_pin_before $host slow] [dict get $eco_pin_after $host slow] \
      [dict get $eco_pin_before $host fast] [dict get $eco_pin_after $host fast] \
      [expr {[dict exists $eco_pin_added $host] ? [dict get $eco_pin_added $host] : "no delay buffer"}]]
  }
}
foreach corner {slow fast} {
  set channel [open $::env(HOST_VIEWS)/ptc_host_$corner.latency]
  set insertion($corner) [string trim [read $channel]]
  close $channel
  set values {}
  foreach host $eco_hosts {
    lappend values [dict get [eco_pin_arrival $host/clk] $corner]
  }
  set ::eco_target($corner) [expr {[eco_mean $values] + $insertion($corner)}]
  eco_say [format "%-6s partition pins mean %6.1f, insertion %6.1f, registers aimed at %6.1f ps" \
    $corner [eco_mean $values] $insertion($corner) $::eco_target($corner)]
}
eco_set_windows $eco_hosts

proc eco_summary {title srams} {
  set times [eco_branch_arrivals $srams]
  foreach corner {slow fast} {
    set all {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
      lappend all [expr {[dict get $corners $corner] * 1e12}]
    }
    eco_say [format "%s: %-6s top registers mean %6.1f least %6.1f most %6.1f" $title \
      $corner [eco_mean $all] [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
  }
  return $times
}

# Clock slew at the registers: sign-off judges it at the typical corner,
# which this session does not load. A clock gate whose register clock pins
# rise slower than ECO_CLOCK_SLEW_SLOW ps at the slow corner takes the next
# larger gate until they don't (the typical corner read 0.75 of the slow one
# on the routed top). The nets keep their wires' parasitics.
proc eco_clock_pin_slews {} {
  set found {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[[sta::sta_to_db_inst [$pin instance]] getMaster] eq [[ord::get_db] findMaster ptc_host]} {
      continue
    }
    # The worst over the loaded corners, which is the slow one
    set slew [expr {[[lindex [$pin vertices] 0] slew rise max] * 1e12}]
    lappend found [list [sta::get_full_name $pin] $slew]
  }
  return [lsort -real -decreasing -index 1 $found]
}
proc eco_driver_of {pin_name} {
  set net [[sta::sta_to_db_pin [get_pins $pin_name]] getNet]
  return [[$net getFirstOutput] getInst]
}
# Run ahead of the balancing, and again after it, since a delay buffer in
# front of a gate drives the gate's clock input more slowly than the tree did
# (run 37: 8 register clock pins at 68.4 ps of slew at TT, behind gates that
# the balancing had given delay buffers after this step had sized them).
set ::eco_gate_sizes {ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}
proc eco_slew_rounds {title} {
  set limit $::env(ECO_CLOCK_SLEW_SLOW)
  set resized 0
  for {set round 0} {$round < 4} {incr round} {
    set over {}
    foreach entry [eco_clock_pin_slews] {
      lassign $entry name slew
      if {$slew <= $limit} {
        break
      }
      set driver [eco_driver_of $name]
      dict set over [$driver getName] $driver
    }
    if {![dict size $over]} {
      break
    }
    set changed 0
    dict for {name driver} $over {
      set master [[$driver getMaster] getName]
      set index [lsearch $::eco_gate_sizes $master]
      if {$index < 0 || $index == [llength $::eco_gate_sizes] - 1} {
        eco_say "clock slew, $title: $name ($master) drives pins over $limit ps, and is left"
        continue
      }
      set bigger [lindex $::eco_gate_sizes [expr {$index + 1}]]
      if {!$::eco_dry} {
        replace_cell $name $bigger
        incr changed
      }
      incr resized
      eco_say "clock slew, $title: $name $master -> $bigger"
    }
    if {$::eco_dry || !$changed} {
      break
    }
  }
  eco_say "slowest register clock pins at the slow corner, $title (ps):"
  foreach entry [lrange [eco_clock_pin_slews] 0 9] {
    lassign $entry name slew
    set driver [eco_driver_of $name]
    eco_say [format "  %-48s %6.1f  %s %s" $name $slew [$driver getName] [[$driver getMaster] getName]]
  }
  return $resized
}
set ::eco_dry $eco_dry
eco_slew_rounds "before balancing"

# The tap above a branch: up through buffers to a clk_tap_* buffer, or ""
# for a branch fed from the trunk (the SRAMs' buffers)
proc eco_tap_of {branch} {
  if {[info exists ::eco_tap($branch)]} {
    return $::eco_tap($branch)
  }
  set block [ord::get_db_block]
  set inst [$block findInst $branch]
  set tap ""
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[string match clk_tap_* [$inst getName]]} {
      set tap [$inst getName]
      break
    }
    set pin [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      break
    }
    set driver [[$pin getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
  }
  set ::eco_tap($branch) $tap
  return $tap
}

# Units that take delay buffers, with their registers' mean, least and most
# arrival at both corners: a branch, or a tap with all the branches below it
proc eco_units {level srams} {
  set branches [eco_branch_arrivals $srams]
  if {$level eq "branch"} {
    return $branches
  }
  set units {}
  dict for {branch times} $branches {
    set tap [eco_tap_of $branch]
    if {$tap eq ""} {
      continue
    }
    foreach corner {slow fast} {
      dict lappend means $tap $corner [dict get $times $corner]
      dict lappend means $tap ${corner}_min [dict get $times ${corner}_min]
      dict lappend means $tap ${corner}_max [dict get $times ${corner}_max]
    }
  }
  # Each tap's entry is a flat list of key and value pairs, one set for each
  # branch below it ('dict get' on it would read the last branch alone)
  dict for {tap pairs} $means {
    set lists {}
    foreach {key value} $pairs {
      dict lappend lists $key $value
    }
    foreach corner {slow fast} {
      dict set units $tap $corner [eco_mean [dict get $lists $corner]]
      dict set units $tap ${corner}_min [tcl::mathfunc::min {*}[dict get $lists ${corner}_min]]
      dict set units $tap ${corner}_max [tcl::mathfunc::max {*}[dict get $lists ${corner}_max]]
    }
  }
  return $units
}

# The unit that starts furthest before its window takes one buffer
# first, which gives the step at both corners for the others. Each unit then
# takes the count that brings it nearest its windows at both corners (a
# buffer gives about twice as much at SS as at FF), and two more rounds
# complete it with its own measured step. A unit that is only late is left.
# (Run 37's first try gave every early unit one buffer before any count, and
# the west strip's gates, early only at FF, ended 35 ps after the window at SS.)
proc eco_pad_rounds {level srams} {
  set added 0
  set steps {}
  set before [eco_units $level $srams]
  set first ""
  set first_early 0.5
  dict for {unit times} $before {
    set early [expr {max([lindex [eco_window slow] 0] - [dict get $times slow_min], \
      [lindex [eco_window fast] 0] - [dict get $times fast_min])}]
    if {$early > $first_early} {
      set first $unit
      set first_early $early
    }
  }
  if {$first eq ""} {
    return 0
  }
  eco_delay_pin $first [eco_branch_pin $first] 1
  incr added
  set after [eco_units $level $srams]
  set default {}
  foreach corner {slow fast} {
    dict set default $corner [expr {max(2.0, [dict get $after $first $corner] - [dict get $before $first $corner])}]
  }
  dict set steps $first $default
  eco_say [format "%s: one delay buffer in front of %s gives %.1f ps at SS and %.1f ps at FF" $level $first \
    [dict get $default slow] [dict get $default fast]]
  for {set round 0} {$round < 3} {incr round} {
    set before [eco_units $level $srams]
    set padded {}
    dict for {unit times} $before {
      set step [expr {[dict exists $steps $unit] ? [dict get $steps $unit] : $default}]
      set count [eco_padding $times $step]
      if {$count > 0} {
        eco_delay_pin $unit [eco_branch_pin $unit] $count
        dict set padded $unit $count
        incr added $count
      }
    }
    if {[dict size $padded] == 0} {
      break
    }
    set after [eco_units $level $srams]
    dict for {unit count} $padded {
      foreach corner {slow fast} {
        dict set steps $unit $corner \
          [expr {max(2.0, ([dict get $after $unit $corner] - [dict get $before $unit $corner]) / $count)}]
      }
    }
    eco_say "$level round $round: [dict size $padded] units, buffers so far $added"
  }
  return $added
}

# A unit that lies after its window at a corner loses the delay buffer in
# front of it, one a round, where that brings it nearer its windows at both
# corners: a buffer of an earlier round of this script (eco_clk_delay*), or
# one of the clock tree step's own delay chains (clk_delay*), which stand
# in front of each clock gate alone (9 to 13 BUFx2 in front of each west port
# gate on run 36's top, which put the west port's registers 59.3 ps after the
# top's mean once the rest were padded, in a trial). A buffer goes only where
# it drives that unit's pin alone. Its step is taken as a delay buffer's (the
# trials: 16.9 ps at SS and 9.5 ps at FF), until a removal is measured.
proc eco_front_buffer {unit} {
  set inst [[ord::get_db_block] findInst $unit]
  set net [[$inst findITerm [eco_branch_pin $unit]] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set name [[$driver getInst] getName]
  if {![string match eco_clk_delay* $name] && ![string match clk_delay* [lindex [split $name /] end]]} {
    return ""
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads != 1} {
    return ""
  }
  return [$driver getInst]
}
proc eco_trim_rounds {level srams} {
  set removed 0
  set steps {slow 16.9 fast 9.5}
  for {set round 0} {$round < 3} {incr round} {
    set count 0
    set before [eco_units $level $srams]
    set trimmed {}
    dict for {unit times} $before {
      set late 0
      foreach corner {slow fast} {
        if {[dict get $times ${corner}_max] > [lindex [eco_window $corner] 1] + 0.5} {
          set late 1
        }
      }
      if {!$late || [eco_outside $times $steps -1] > [eco_outside $times $steps 0] - 0.5} {
        continue
      }
      set buffer [eco_front_buffer $unit]
      if {$buffer ne ""} {
        eco_say "late: $unit loses [$buffer getName]"
        # Its wire reached the buffer: the net is routed again to the unit
        eco_remove_buffer $buffer
        dict set trimmed $unit 1
        incr count
      }
    }
    incr removed $count
    if {!$count} {
      break
    }
    set after [eco_units $level $srams]
    foreach unit [dict keys $trimmed] {
      foreach corner {slow fast} {
        dict set steps $corner [expr {max(2.0, [dict get $before $unit $corner] - [dict get $after $unit $corner])}]
      }
    }
    eco_say [format "%s trim round %d: %d buffers taken out, the last a step of %.1f ps at SS and %.1f ps at FF" \
      $level $round $count [dict get $steps slow] [dict get $steps fast]]
  }
  return $removed
}

# Taps first, then what each branch still lacks
set eco_before [eco_summary "routed" $eco_srams]
foreach corner {slow fast} {
  eco_say [format "%-6s window for the top's registers %6.1f to %6.1f ps" $corner {*}[eco_window $corner]]
}
set eco_plan [eco_units tap $eco_srams]
eco_say "taps: least and most arrival at slow, then at fast"
dict for {tap times} $eco_plan {
  eco_say [format "  %-28s %6.1f %6.1f  %6.1f %6.1f" $tap [dict get $times slow_min] [dict get $times slow_max] \
    [dict get $times fast_min] [dict get $times fast_max]]
}
set eco_added 0
set eco_removed 0
if {!$eco_dry && $::env(ECO_CLOCK_BALANCE)} {
  incr eco_removed [eco_trim_rounds branch $eco_srams]
  incr eco_removed [eco_trim_rounds tap $eco_srams]
  # Taps first, then what each branch still lacks. (In the trial of run 37
  # the tap level read each tap by its last branch alone, and two buffers in
  # front of clk_tap_west_0_gates took u_ingress/_7016_ below it from 520 to
  # 557 ps at SS; fixed in eco_units.)
  incr eco_added [eco_pad_rounds tap $eco_srams]
  # Branches that the taps' padding left late, then what each still lacks
  incr eco_removed [eco_trim_rounds branch $eco_srams]
  incr eco_added [eco_pad_rounds branch $eco_srams]
}
eco_slew_rounds "after balancing"
eco_say "$eco_removed delay buffers taken out of late branches"
eco_say "$eco_added delay buffers in front of clock gates, taps and SRAMs"
set eco_after [eco_summary "balanced" $eco_srams]
eco_say "branch  count  slow: mean least most  fast: mean least most  routed slow fast"
dict for {branch corners} $eco_after {
  eco_say [format "%-36s %4d %6.1f %6.1f %6.1f  %6.1f %6.1f %6.1f  %6.1f %6.1f" $branch \
    [dict get $corners count] \
    [dict get $corners slow] [dict get $corners slow_min] [dict get $corners slow_max] \
    [dict get $corners fast] [dict get $corners fast_min] [dict get $corners fast_max] \
    [dict get $eco_before $branch slow] [dict get $eco_before $branch fast]]
}

# Port budgets stay against the reference register that the routed stage's
# SDC names; its move against the registers' mean is reported.
set channel [open $::env(RESULTS_DIR)/5_route.sdc]
regexp -- {-reference_pin \[get_pins \{([^\}]+)\}\]} [read $channel] -> eco_reference
close $channel
foreach corner {slow fast} {
  eco_say [format "%-6s mean register clock arrival %6.1f ps, reference register %s %6.1f ps" $corner \
    [mean_clock_arrival clk $corner] $eco_reference [dict get [eco_pin_arrival $eco_reference] $corner]]
}

# Hold margin where a path crosses a partition's edge: the partitions' clock
# pins, for paths into them, and the top registers that partition outputs
# reach, for paths out of them, get ECO_EDGE_HOLD_MARGIN ps more hold
# uncertainty than the clock's. ECO_POST_REPAIR_TCL takes it off again.
# The clock's own hold uncertainty is 8 ps (constraints/ptc_top_common.sdc).
set eco_hold_uncertainty [expr {8.0 + $::env(ECO_EDGE_HOLD_MARGIN)}]
set ::eco_margin_pins {}
foreach host $eco_hosts {
  lappend ::eco_margin_pins $host/clk
}
set eco_outputs {}
foreach host $eco_hosts {
  foreach iterm [[$block findInst $host] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend eco_outputs $host/[[$iterm getMTerm] getName]
    }
  }
}
# Registers (and clock gates, and SRAMs) that the partitions' outputs reach
# through the top's logic
set eco_registers {}
set eco_seen {}
set eco_front {}
foreach name $eco_outputs {
  lassign [split $name /] host pin
  set net [[[$block findInst $host] findITerm $pin] getNet]
  lappend eco_front $net
  dict set eco_seen [$net getName] 1
}
for {set depth 0} {$depth < 16 && [llength $eco_front]} {incr depth} {
  set next {}
  foreach net $eco_front {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master getName] eq "ptc_host"} {
        continue
      }
      set clock_pin [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : ([$inst findITerm clk] ne "NULL" ? "clk" : "")}]
      if {$clock_pin ne ""} {
        dict set eco_registers [$inst getName]/$clock_pin 1
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL" && ![dict exists $eco_seen [[$out getNet] getName]]} {
          dict set eco_seen [[$out getNet] getName] 1
          lappend next [$out getNet]
        }
      }
    }
  }
  set eco_front $next
}
lappend ::eco_margin_pins {*}[dict keys $eco_registers]
# Pin objects by name: the names hold brackets, which get_pins reads as
# patterns
proc eco_pins {names} {
  set pins {}
  foreach name $names {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "ECO: no pin $name"
    }
    lappend pins $pin
  }
  return $pins
}
set eco_violations [sta::endpoint_violation_count min]
set_clock_uncertainty -hold $eco_hold_uncertainty [eco_pins $::eco_margin_pins]
eco_say "hold endpoints that miss: $eco_violations, with the margin [sta::endpoint_violation_count min]"
eco_say [format "hold uncertainty %.1f ps on %d partition clock pins and %d top register clock pins" \
  $eco_hold_uncertainty [llength $eco_hosts] [dict size $eco_registers]]
close $::eco_report
if {$eco_dry} {
  source $::env(ECO_POST_REPAIR_TCL)
  exit 0
}
