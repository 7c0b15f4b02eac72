# Port budgets of the partition and its clock-pin latency against flat timing in
# its four placed contexts
#
# Run by make budget-contexts (mk/checks.mk) in OpenSTA, one session per mode and
# corner: setup at SS, hold at FF. It ends in one line, "budget_contexts MODE
# CORNER: PASS" or FAIL, with a nonzero exit on FAIL. It fails on a negative flat
# slack across a partition's edge and on any figure that it cannot find.
#
# The partition's own margins are read from its sign-off run, whose
# timing/MODE/CORNER/sta.tsv lists the worst path of every endpoint: the rows that
# start at an input port or end at an output port. Only an endpoint's worst path
# is listed, so rst_n, whose registers are mostly set by the partition's own
# logic, may have no row. That is shown and not failed. Every other group must
# have one.
#
# Seen to fail, with the development switch set and no parasitics, on the netlists
# written from the partition's placed or routed database and the top's
# synthesized or placed one (no clock tree at the top):
# - with no sign-off run of the partition, and no insertion beside its views:
#     FAIL: the partition's sign-off margins are missing: .../timing/func/SS/sta.tsv is not there
#     FAIL: the view's insertion is missing: .../ptc_host_slow.latency is not there
# - on every group of every copy, such as
#     FAIL: setup: west in pins of u_host1 have -638.5 ps of flat slack
# - with a stand-in for the sign-off rows that has no scan port path in shift:
#     FAIL: setup: the partition's sign-off lists no scan in port path in .../timing/shift/SS/sta.tsv
# - with a sta.tsv cut before its last line and one slack made unreadable:
#     FAIL: unparsed line in .../sta.tsv: slack max setup 0 n/a u_walker/_7271_/ENA ...
#     FAIL: .../sta.tsv ends before its end line

# Top alone on the partition's view
# The session started below for the comparison with the Liberty view. It reads
# the top as sign-off does and writes the slack at every partition pin.
if {[info exists ::env(BUDGET_VIEW)] && $::env(BUDGET_VIEW) eq "top"} {
  set root [file normalize [file join [file dirname [info script]] ..]]
  set mode $::env(FLAT_MODE)
  set corner $::env(FLAT_CORNER)
  set delay [dict get {SS max FF min} $corner]

  suppress_msg 1212
  foreach library $::env(BUDGET_VIEW_LIBS) {
    read_liberty $library
  }
  read_verilog $::env(FLAT_TOP_NETLIST)
  link_design ptc_top
  if {$::env(BUDGET_VIEW_SPEF) ne ""} {
    read_spef $::env(BUDGET_VIEW_SPEF)
  }

  set ::env(SIGNOFF_MODE) $mode
  set ::env(SIGNOFF_CORNER) $corner
  set ::env(SIGNOFF_ROLE) [dict get {SS slow FF fast} $corner]
  set ::clock_tree_built 1
  set here [pwd]
  cd $root
  read_sdc [file normalize [file join $here $::env(FLAT_SDC)]]
  cd $here
  foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  set_operating_conditions -analysis_type on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  sta::worst_slack_cmd $delay

  set stream [open $::env(BUDGET_VIEW_OUT) w]
  foreach copy {u_host0 u_host1 u_host2 u_host3} {
    set instance [get_cells -quiet $copy]
    if {$instance eq "" || [get_property $instance is_hierarchical]
        || [get_property $instance liberty_cell] eq "NULL"} {
      puts "FAIL: $copy is not an instance of the partition's Liberty view"
      exit 1
    }
    foreach pin [get_pins $copy/*] {
      puts $stream "[get_full_name $pin]\t[get_property $pin slack_$delay]"
    }
  }
  puts $stream end
  close $stream
  puts "budget_contexts view $mode $corner: DONE"
  exit 0
}

set script [file normalize [info script]]
source [file join [file dirname $script] flat_session.tcl]

if {![dict exists {SS setup FF hold} $corner]} {
  puts "FAIL: corner $corner; setup is judged at SS and hold at FF"
  exit 1
}
set check [dict get {SS setup FF hold} $corner]
set delay [dict get {setup max hold min} $check]

file mkdir $out/budget_contexts
set report_file $out/budget_contexts/${mode}_$corner.rpt
set report [open $report_file w]
proc say {text} {
  global report
  puts $text
  puts $report $text
}

# A slack or arrival in ps, or {} where nothing is timed
proc time_value {value} {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return {}
  }
  return $value
}

proc show {value} {
  if {$value eq ""} {
    return [format %9s -]
  }
  return [format %9.1f $value]
}

# Interface groups
# Walk, invalidation, scan and reset ports are known by their names, and the
# others by the edge that the pin order puts them on.
set pin_order_file [setting BUDGET_PIN_ORDER $root/flow/ptc_host/pin_order.txt]
if {![file readable $pin_order_file]} {
  puts "FAIL: the pin order $pin_order_file is missing"
  exit 1
}
set stream [open $pin_order_file]
set side ""
set port_group {}
foreach line [split [read $stream] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match #* $line]} {
    continue
  }
  if {[lindex $line 0] eq "edge"} {
    set side [lindex $line 1]
    continue
  }
  if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $line -> bus first last]} {
    set names {}
    for {set bit [expr {min($first, $last)}]} {$bit <= max($first, $last)} {incr bit} {
      lappend names "$bus\[$bit\]"
    }
  } elseif {[regexp {^\w+$} $line]} {
    set names [list $line]
  } else {
    puts "FAIL: unparsed line in $pin_order_file: $line"
    exit 1
  }
  foreach name $names {
    switch -glob -- $name {
      clk { continue }
      walk_* { set group walk }
      inv_* { set group invalidation }
      scan_* { set group scan }
      rst_n { set group reset }
      default {
        if {$side ni {west east}} {
          puts "FAIL: $name stands on the $side edge and belongs to no group"
          exit 1
        }
        set group $side
      }
    }
    dict set port_group $name $group
  }
}
close $stream

# Directions from the netlist, which must have exactly the ports of the pin order
set netlist_ports {}
foreach pin [get_pins -quiet u_host0/*] {
  set name [string range [get_full_name $pin] [string length u_host0/] end]
  if {$name ne "clk"} {
    dict set netlist_ports $name [dict get {input in output out} [get_property $pin direction]]
  }
}
foreach name [dict keys $netlist_ports] {
  if {![dict exists $port_group $name]} {
    fail "partition port $name is not in $pin_order_file"
  }
}
set rows {}
set port_row {}
dict for {name group} $port_group {
  if {![dict exists $netlist_ports $name]} {
    fail "$pin_order_file names $name, which the partition's netlist lacks"
    continue
  }
  set row [list $group [dict get $netlist_ports $name]]
  dict set port_row $name $row
  dict lappend rows $row $name
}
set row_order {}
foreach group {west east walk invalidation scan reset} {
  foreach direction {in out} {
    if {[dict exists $rows [list $group $direction]]} {
      lappend row_order [list $group $direction]
    }
  }
}

# Flat slack at each partition pin
# A pin's slack is read where its net reaches the other side of the edge: at the
# loads inside the copy for an input, and outside it for an output. Every path
# through such a load crosses the edge at that pin.
proc far_loads {copy port direction} {
  set loads {}
  set hierarchical [get_pins -quiet $copy/$port]
  if {$hierarchical eq ""} {
    return {}
  }
  set connected [$hierarchical connected_pin_iterator]
  while {[$connected has_next]} {
    set pin [$connected next]
    if {[get_property $pin is_hierarchical]} {
      continue
    }
    set inside [string match $copy/* [get_full_name $pin]]
    if {$inside != ($direction eq "in")} {
      continue
    }
    set load_direction [expr {[$pin is_top_level_port] ? "output" : "input"}]
    if {[get_property $pin direction] eq $load_direction} {
      lappend loads $pin
    }
  }
  $connected finish
  return $loads
}

sta::worst_slack_cmd $delay
set pin_slack {}
set pin_load {}
set flat {}
foreach copy $copies {
  foreach row $row_order {
    set worst {}
    set worst_load {}
    foreach port [dict get $rows $row] {
      set best {}
      foreach load [far_loads $copy $port [lindex $row 1]] {
        set slack [time_value [get_property $load slack_$delay]]
        if {$slack ne "" && ($best eq "" || $slack < $best)} {
          set best $slack
          dict set pin_load $copy/$port $load
        }
      }
      if {$best eq ""} {
        continue
      }
      dict set pin_slack $copy/$port $best
      if {$worst eq "" || $best < $worst} {
        set worst $best
        set worst_load [dict get $pin_load $copy/$port]
      }
    }
    dict set flat $copy $row [list $worst $worst_load]
  }
}
progress "pin slacks read"

# The worst path of each group and copy, found from its pin, for the report and
# for the clock pessimism that a pin's slack leaves in
set paths {}
foreach copy $copies {
  foreach row $row_order {
    lassign [dict get $flat $copy $row] worst load
    if {$load eq ""} {
      continue
    }
    set path_end [lindex [find_timing_paths -path_delay $delay -through $load \
                            -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path_end eq ""} {
      fail "$check: no path through [get_full_name $load], whose slack is $worst ps"
      continue
    }
    set slack [get_property $path_end slack]
    set startpoint [get_full_name [get_property $path_end startpoint]]
    set endpoint [get_full_name [get_property $path_end endpoint]]
    dict set paths $copy $row [list $slack $startpoint $endpoint]
    if {abs($slack - $worst) > 0.1} {
      puts $report [format "note: %s %s: path slack %.1f ps, pin slack %.1f ps at %s" \
                      $copy $row $slack $worst [get_full_name $load]]
      dict set flat $copy $row [list [expr {min($slack, $worst)}] $load]
    }
  }
}
progress "worst paths found"

# Margins of the partition's own sign-off
set host_run [setting BUDGET_HOST_RUN $root/build/signoff/ptc_host]
set facts_file $host_run/timing/$mode/$corner/sta.tsv
set margins {}
if {![file readable $facts_file]} {
  fail "the partition's sign-off margins are missing: $facts_file is not there"
} else {
  set stream [open $facts_file]
  set complete 0
  set counted 0
  foreach line [split [read $stream] "\n"] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "end"} {
      set complete 1
    }
    if {[lindex $fields 0] ne "slack"} {
      continue
    }
    if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 4]]} {
      fail "unparsed line in $facts_file: $line"
      continue
    }
    lassign $fields kind side role is_port slack endpoint startpoint
    if {$side ne $delay} {
      continue
    }
    incr counted
    set slack [expr {$slack * 1000.0}]
    set port ""
    if {$is_port && [dict exists $port_row $endpoint] && [lindex [dict get $port_row $endpoint] 1] eq "out"} {
      set port $endpoint
    } elseif {[dict exists $port_row $startpoint] && [lindex [dict get $port_row $startpoint] 1] eq "in"} {
      set port $startpoint
    }
    if {$port eq ""} {
      continue
    }
    set row [dict get $port_row $port]
    if {![dict exists $margins $row] || $slack < [lindex [dict get $margins $row] 0]} {
      dict set margins $row [list $slack $port $endpoint]
    }
  }
  close $stream
  if {!$complete} {
    fail "$facts_file ends before its end line"
  }
  if {!$counted} {
    fail "$facts_file has no $check slack rows"
  }
}

# Slack table
# Failures are listed after the table, so that it stays in one piece.
set host_role [dict get {SS slow FF fast} $corner]
set problems {}
say ""
say "$check, mode $mode, corner $corner (ps): worst slack across the partition's edges, flat, and the partition's own sign-off"
say [format "%-14s %-4s %5s %9s %9s %9s %9s %9s %9s" group dir ports {*}$copies sign-off "least-own"]
foreach row $row_order {
  lassign $row group direction
  set values {}
  set least {}
  foreach copy $copies {
    set worst [lindex [dict get $flat $copy $row] 0]
    lappend values [show $worst]
    if {$worst eq ""} {
      lappend problems "$check: no flat path crosses the $group $direction pins of $copy"
      continue
    }
    if {$worst < 0} {
      lappend problems [format "%s: %s %s pins of %s have %.1f ps of flat slack" $check $group $direction $copy $worst]
    }
    if {$least eq "" || $worst < $least} {
      set least $worst
    }
  }
  set margin {}
  if {[dict exists $margins $row]} {
    set margin [lindex [dict get $margins $row] 0]
    set margin_text [show $margin]
  } elseif {$group eq "reset"} {
    set margin_text [format %9s "not listed"]
  } else {
    set margin_text [format %9s missing]
    lappend problems "$check: the partition's sign-off lists no $group $direction port path in $facts_file"
  }
  set left [expr {$least ne "" && $margin ne "" ? $least - $margin : ""}]
  say [format "%-14s %-4s %5d %s %s %s" $group $direction [llength [dict get $rows $row]] \
         [join $values " "] $margin_text [show $left]]
}
say "least-own: the least flat slack of the four copies less the sign-off's, which is what the top leaves of the budget"
foreach problem $problems {
  fail $problem
}

puts $report "\nWorst flat path of each group"
foreach copy $copies {
  foreach row $row_order {
    if {[dict exists $paths $copy $row]} {
      lassign [dict get $paths $copy $row] slack startpoint endpoint
      puts $report [format "%-8s %-18s %9.1f  %s to %s" $copy $row $slack $startpoint $endpoint]
    }
  }
}
puts $report "\nWorst sign-off path of each group"
dict for {row entry} $margins {
  lassign $entry slack port endpoint
  puts $report [format "%-18s %9.1f  %s, endpoint %s" $row $slack $port $endpoint]
}

# Clock pins
# The partition's constraints count its port budgets from the mean arrival at
# its own registers, so an arrival at the clock pin only moves the budgets with
# the top's tree. The 200 ps that the partition is built for holds unless its
# constraints set a latency.
set assumed 200.0
set assumed_from "the plan"
set host_sdc [setting BUDGET_HOST_SDC $root/constraints/ptc_host.sdc]
if {![file readable $host_sdc]} {
  fail "the partition's constraints $host_sdc are missing"
} else {
  set stream [open $host_sdc]
  set text [read $stream]
  close $stream
  if {[regexp -line {^\s*set_clock_latency\s.*?(-?[\d.]+)\s+\[} $text -> latency]} {
    set assumed $latency
    set assumed_from [file tail $host_sdc]
  }
}

proc arrival {pin} {
  set early [time_value [get_property $pin arrival_min_rise]]
  set late [time_value [get_property $pin arrival_max_rise]]
  if {$early eq "" || $late eq ""} {
    return {}
  }
  return [list $early $late [expr {($early + $late) / 2.0}]]
}

set view_insertion {}
set latency_file [setting BUDGET_HOST_VIEWS $root/build/ptc_top/host_final]/ptc_host_$host_role.latency
if {![file readable $latency_file]} {
  fail "the view's insertion is missing: $latency_file is not there"
} else {
  set stream [open $latency_file]
  set view_insertion [time_value [string trim [read $stream]]]
  close $stream
  if {$view_insertion eq ""} {
    fail "$latency_file holds no insertion"
  }
}

set register_means {}
foreach pin [all_registers -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $cell] || [string match fakeram* $cell]
      || ![regexp {^(u_host\d)/} [get_full_name $pin] -> copy]} {
    continue
  }
  set times [arrival $pin]
  if {[llength $times]} {
    dict lappend register_means $copy [lindex $times 2]
  }
}

say ""
say "Clock, mode $mode, corner $corner (ps): the partition is built for $assumed ps at its clock pin ($assumed_from)"
say [format "%-8s %9s %9s %9s %9s %9s %9s %9s %9s" copy early late mean "- assumed" registers insertion view "- view"]
set pin_means {}
set problems {}
foreach copy $copies {
  set best {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $copy/clk]] {
    if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} {
      continue
    }
    set times [arrival $pin]
    if {[llength $times] && ($best eq "" || [lindex $times 1] < [lindex $best 1])} {
      set best $times
    }
  }
  if {$best eq ""} {
    lappend problems "no clock arrives at $copy/clk"
    say [format "%-8s %9s" $copy missing]
    continue
  }
  lassign $best early late mean
  lappend pin_means $mean
  set registers {}
  set insertion {}
  if {[dict exists $register_means $copy]} {
    set values [dict get $register_means $copy]
    set registers [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set insertion [expr {$registers - $mean}]
  } else {
    lappend problems "no register of $copy has a clock arrival"
  }
  set against_view [expr {$insertion ne "" && $view_insertion ne "" ? $insertion - $view_insertion : ""}]
  say [format "%-8s %s %s %s %s %s %s %s %s" $copy [show $early] [show $late] [show $mean] \
         [show [expr {$mean - $assumed}]] [show $registers] [show $insertion] [show $view_insertion] \
         [show $against_view]]
}
if {[llength $pin_means] == [llength $copies]} {
  say [format "spread of the four clock pins %.1f ps (the plan's share 20 ps)" \
         [expr {[tcl::mathfunc::max {*}$pin_means] - [tcl::mathfunc::min {*}$pin_means]}]]
}
say "insertion: mean arrival at the copy's registers from its clock pin; view: the same, as the view records it"
foreach problem $problems {
  fail $problem
}
progress "clock pins read"

# Liberty view against flat timing
set view_library [setting BUDGET_HOST_VIEWS $root/build/ptc_top/host_final]/ptc_host_$host_role.lib
set view_file $out/budget_contexts/view_${mode}_$corner.tsv
set view_log $out/budget_contexts/view_${mode}_$corner.log
set view_slack {}
file delete -force $view_file
if {![file readable $view_library]} {
  fail "the partition's Liberty view $view_library is missing"
} else {
  set libraries {}
  foreach library [setting FLAT_LIBS] {
    set copy $out/liberty/$corner/[file tail $library]
    lappend libraries [expr {[file readable $copy] ? $copy : $library}]
  }
  lappend libraries $view_library
  set ::env(BUDGET_VIEW) top
  set ::env(BUDGET_VIEW_LIBS) $libraries
  set ::env(BUDGET_VIEW_SPEF) [expr {[llength $spef_files] == 2 ? [setting FLAT_TOP_SPEF] : ""}]
  set ::env(BUDGET_VIEW_OUT) $view_file
  set status [catch {exec [info nameofexecutable] -no_splash -exit $script > $view_log 2>@1} message]
  unset ::env(BUDGET_VIEW)
  set stream [open $view_log]
  set last [lindex [split [string trim [read $stream]] "\n"] end]
  close $stream
  if {$status || $last ne "budget_contexts view $mode $corner: DONE"} {
    fail "the session of the top on the view failed: $last (see $view_log)"
  } else {
    set stream [open $view_file]
    set lines [split [string trim [read $stream]] "\n"]
    close $stream
    if {[lindex $lines end] ne "end"} {
      fail "$view_file ends before its end line"
    }
    foreach line [lrange $lines 0 end-1] {
      lassign [split $line \t] name slack
      dict set view_slack $name [time_value $slack]
    }
  }
}
progress "view timed"

say ""
say "Liberty view against flat timing, $check at $corner (ps): the worst pin of each copy, and the spread over every pin"
say [format "%-34s %9s %9s %9s" pin flat view "view-flat"]
set problems {}
foreach copy $copies {
  foreach direction {in out} {
    set worst {}
    dict for {name slack} $pin_slack {
      if {![string match $copy/* $name]} {
        continue
      }
      set port [string range $name [string length $copy/] end]
      if {[lindex [dict get $port_row $port] 1] eq $direction && ($worst eq "" || $slack < [lindex $worst 1])} {
        set worst [list $name $slack]
      }
    }
    if {$worst eq ""} {
      lappend problems "$check: no $direction pin of $copy is timed flat"
      continue
    }
    lassign $worst name slack
    set model [expr {[dict exists $view_slack $name] ? [dict get $view_slack $name] : ""}]
    if {$model eq ""} {
      lappend problems "$check: the view gives no slack at $name"
      say [format "%-34s %s %9s" $name [show $slack] missing]
    } else {
      say [format "%-34s %s %s %s" $name [show $slack] [show $model] [show [expr {$model - $slack}]]]
    }
  }
}
set differences {}
dict for {name slack} $pin_slack {
  if {[dict exists $view_slack $name] && [dict get $view_slack $name] ne ""} {
    lappend differences [list [expr {[dict get $view_slack $name] - $slack}] $name]
  }
}
if {[llength $differences]} {
  set differences [lsort -real -index 0 $differences]
  say [format "view-flat over %d pins timed in both: %.1f ps at %s to %.1f ps at %s" [llength $differences] \
         {*}[lindex $differences 0] {*}[lindex $differences end]]
} else {
  lappend problems "$check: no partition pin is timed both flat and on the view"
}
say "view-flat above 0: the view is that much more optimistic than flat timing"
foreach problem $problems {
  fail $problem
}
close $report

if {$development} {
  fail "development run on inputs that are not the final ones"
}
if {[llength $failures]} {
  puts "budget_contexts $mode $corner: FAIL ([llength $failures] failures; report $report_file)"
  exit 1
}
puts "budget_contexts $mode $corner: PASS"
