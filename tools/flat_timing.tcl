# Flat setup and hold across both levels for one mode and corner
#
# Run by make flat-timing (mk/checks.mk) in OpenSTA, one session per mode and corner.
# It ends in one line, "flat_timing MODE CORNER: PASS" or FAIL, with a nonzero exit on FAIL.
#
# Seen to fail on the netlists written from the placed databases:
# - without parasitics and without the development switch, it stopped at once with
#     FAIL: FLAT_TOP_SPEF build/signoff/ptc_top/parasitics/SS.spef is missing
# - with 100 HB4xp67 cells spliced in front of u_walker/state[9] in a copy of the
#   partition's netlist, the worst setup path inside the partitions in shift at SS
#   ran through them, and the check printed
#     FAIL: setup: 720 endpoints violate inside partitions, WNS -9382.3 ps, TNS -1589703.0 ps
#   against 716 endpoints and -4680.9 ps without them (no clock tree yet, so both fail).
# - with SPEF estimated from the placement, and the partition's one given for the top too:
#     FAIL: the SPEF files name 160491 nets or pins that the netlists lack, such as
#       Warning 1650: ... line 468, net _0000_ not found.

source [file join [file dirname [info script]] flat_session.tcl]

file mkdir $out/flat_timing
set report_file $out/flat_timing/${mode}_$corner.rpt
set report [open $report_file w]
proc say {text} {
  global report
  puts $text
  puts $report $text
}

proc level {pin} {
  if {[regexp {^(u_host\d)/} [get_full_name $pin] -> copy]} {
    return $copy
  }
  return top
}

# Every endpoint is clocked and constrained
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set unchecked [string trim [sta::redirect_string_end]]
if {$unchecked ne ""} {
  puts $report $unchecked
  fail "check_setup: [lindex [split $unchecked "\n"] 0]"
}

foreach check {setup hold} {
  set delay [dict get {setup max hold min} $check]

  # Endpoints by the levels of their worst path
  # The path ends are freed by the next search, so only their pins are kept.
  set rows {}
  set worst {}
  set shown {}
  set per_copy {}
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 10000000 \
                      -endpoint_path_count 1 -sort_by_slack] {
    set startpoint [get_property $path_end startpoint]
    set endpoint [get_property $path_end endpoint]
    set from [level $startpoint]
    set to [level $endpoint]
    if {$from ne $to} {
      set class "between levels"
      set detail "$from to $to"
    } elseif {$from eq "top"} {
      set class "inside the top"
      set detail all
    } else {
      set class "inside partitions"
      set detail $from
    }
    dict incr per_copy $to
    set slack [get_property $path_end slack]
    foreach key [lsort -unique [list [list $class $detail] [list $class all] {all all}]] {
      if {![dict exists $rows $key]} {
        dict set rows $key [list 0 0 0.0 $slack]
      }
      lassign [dict get $rows $key] endpoints violations total_negative worst_slack
      incr endpoints
      if {$slack < 0} {
        incr violations
        set total_negative [expr {$total_negative + $slack}]
      }
      dict set rows $key [list $endpoints $violations $total_negative [expr {min($worst_slack, $slack)}]]
    }
    # The copies repeat each other's paths, so a path is shown for one copy only.
    set shape [regsub -all {u_host\d/} "[get_full_name $startpoint] [get_full_name $endpoint]" {u_host*/}]
    if {![dict exists $shown $shape]
        && (![dict exists $worst $class] || [llength [dict get $worst $class]] < 3)} {
      dict set shown $shape 1
      dict lappend worst $class [list $startpoint $endpoint [$path_end is_path_delay]]
    }
  }

  say ""
  say "$check, mode $mode, corner $corner (ps)"
  say [format "%-24s %9s %10s %10s %12s" paths endpoints violating WNS TNS]
  foreach class {"inside partitions" "between levels" "inside the top" all} {
    if {$class ni {all "inside the top"}} {
      say $class
    }
    foreach key [lsort [dict keys $rows]] {
      lassign $key key_class detail
      if {$key_class ne $class} {
        continue
      }
      lassign [dict get $rows $key] endpoints violations total_negative worst_slack
      if {$class in {all "inside the top"}} {
        set label [expr {$class eq "all" ? "all paths" : $class}]
      } else {
        set label "  $detail"
      }
      say [format "%-24s %9d %10d %10.1f %12.1f" $label $endpoints $violations $worst_slack $total_negative]
    }
  }
  foreach class {"inside partitions" "between levels" "inside the top"} {
    if {![dict exists $rows [list $class all]]} {
      fail "$check: no path $class was timed"
      continue
    }
    lassign [dict get $rows [list $class all]] endpoints violations total_negative worst_slack
    if {$violations} {
      fail [format "%s: %d endpoints violate %s, WNS %.1f ps, TNS %.1f ps" \
              $check $violations $class $worst_slack $total_negative]
    }
  }

  # Every copy of the partition is timed alike
  set counts {}
  foreach copy $copies {
    lappend counts [expr {[dict exists $per_copy $copy] ? [dict get $per_copy $copy] : 0}]
    foreach detail [list "top to $copy" "$copy to top"] {
      if {![dict exists $rows [list "between levels" $detail]]} {
        fail "$check: no path from $detail was timed"
      }
    }
  }
  if {[llength [lsort -unique $counts]] != 1 || [lindex $counts 0] == 0} {
    fail "$check: the copies have different endpoint counts ($counts)"
  }

  # Worst paths of each class, with the constraints' uncertainty where a clock
  # check ends them (set_max_delay on the reset takes none)
  set uncertain 0
  dict for {class paths} $worst {
    puts $report "\nWorst $check paths $class"
    foreach path $paths {
      lassign $path startpoint endpoint path_delay
      sta::redirect_string_begin
      report_checks -path_delay $delay -from $startpoint -to $endpoint \
        -format full_clock_expanded -fields {slew cap input_pin} -digits 1
      set text [sta::redirect_string_end]
      puts $report $text
      if {$path_delay} {
        continue
      }
      incr uncertain
      if {![regexp -line {^\s*(-?[\d.]+)\s+-?[\d.]+\s+clock uncertainty} $text -> uncertainty]} {
        fail "$check: no clock uncertainty in the path to [get_full_name $endpoint]"
      } elseif {abs(abs($uncertainty) - [dict get {setup 35 hold 8} $check]) > 0.05} {
        fail "$check: clock uncertainty is $uncertainty ps in the path to [get_full_name $endpoint]"
      }
    }
  }
  if {!$uncertain} {
    fail "$check: no path shown ends at a clock check, so the uncertainty is unseen"
  }
  progress "$check timed"
}
close $report

if {$development} {
  fail "development run on inputs that are not the final ones"
}
if {[llength $failures]} {
  puts "flat_timing $mode $corner: FAIL ([llength $failures] failures; report $report_file)"
  exit 1
}
puts "flat_timing $mode $corner: PASS"
