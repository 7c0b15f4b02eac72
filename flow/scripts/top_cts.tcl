# After the clock tree of ptc_top: branch balance and timing repair

source /opt/signoff/sdc.tcl
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Root of the branch that clocks a net: a clock gate or the buffer of a tap
proc branch_of {net} {
  global branch_root
  set name [$net getName]
  if {[info exists branch_root($name)]} {
    return $branch_root($name)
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
        set root [branch_of [[$inst findITerm A] getNet]]
      }
    }
  }
  set branch_root($name) $root
  return $root
}

# SRAM buffers onto the register tree
# Fed from the distribution, the binding SRAM's buffer needed 330 ps of delay
# cells at the slow corner and got 165 ps at the fast one, and routed it was
# 100 ps later than its registers (run 33). Each SRAM buffer now hangs on the
# net above the leaf of the nearest free-running register, so that it is
# clocked with that register. It then takes the delay of that register's
# branch, so the padding below leaves SRAMs out.
proc leaf_above {driver} {
  while {[string match wire* [$driver getName]]} {
    set driver [[[[$driver findITerm A] getNet] getFirstOutput] getInst]
  }
  return [[$driver findITerm A] getNet]
}

set register_leaves {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [string match ICG* [[$inst getMaster] getName]] || [$clock getNet] eq "NULL"} {
    continue
  }
  set output [[$clock getNet] getFirstOutput]
  if {$output eq "NULL"} {
    continue
  }
  set driver [$output getInst]
  set above $driver
  while {[string match wire* [$above getName]]} {
    set above [[[[$above findITerm A] getNet] getFirstOutput] getInst]
  }
  if {![string match *_flops [$above getName]]} {
    continue
  }
  lappend register_leaves [list {*}[$inst getLocation] $driver]
}
foreach inst [$block getInsts] {
  if {![string match clk_sram_* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set best ""
  foreach leaf $register_leaves {
    lassign $leaf leaf_x leaf_y driver
    set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 974 "no free-running register for [$inst getName]"
  }
  set above [leaf_above $best]
  [$inst findITerm A] disconnect
  [$inst findITerm A] connect $above
  utl::info FLW 975 [format "%s from %s, %.1f um from its nearest register" [$inst getName] \
    [$above getName] [ord::dbu_to_microns $best_distance]]
}
estimate_parasitics -placement

# SRAMs and the buffers that clock them, each a branch of its own
set srams {}
foreach inst [$block getInsts] {
  if {[string match clk_sram_* [$inst getName]]} {
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend srams [list [$inst getName] [[$iterm getInst] getName]]
      }
    }
  }
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Arrival at a pin in ps, at each corner
proc pin_arrival {pin} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  set found {}
  dict for {corner seconds} [dict get $times clk] {
    dict set found $corner [expr {$seconds * 1e12}]
  }
  return $found
}

# Arrivals of each branch's registers in ps: mean, least and most at each
# corner, and the count. An SRAM's buffer is a branch of one.
proc branch_arrivals {srams} {
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set branch [branch_of [[sta::sta_to_db_pin $pin] getNet]]
    dict for {corner seconds} $corners {
      dict lappend times $branch $corner [expr {$seconds * 1e12}]
    }
  }
  foreach sram $srams {
    lassign $sram buffer inst
    dict for {corner time} [pin_arrival $inst/clk] {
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
      dict set found $branch $corner [mean $values]
      dict set found $branch ${corner}_min [tcl::mathfunc::min {*}$values]
      dict set found $branch ${corner}_max [tcl::mathfunc::max {*}$values]
      dict set found $branch count [llength $values]
    }
  }
  return $found
}

# Buffers in front of a pin, stacked next to it
# LVT, like the tree's buffers and the partition's, so that a padded branch
# keeps its place at both corners. RVT cells gave the west strip's branches
# 171 ps at the slow corner for 86 ps at the fast one, which left them 44 ps
# early there.
proc delay_pin {inst pin count} {
  set buffer [[ord::get_db_block] findInst $inst]
  lassign [[$buffer findITerm $pin] getAvgXY] found x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $::env(ECO_CLOCK_DELAY_CELL) -load_pins [get_pins $inst/$pin] \
      -location $location -buffer_name clk_delay -net_name clknet_delay
  }
}

# The pin that delays a branch: a clock gate's clock, or a buffer's input
proc branch_pin {branch} {
  set inst [[ord::get_db_block] findInst $branch]
  expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}
}

# Target
# The top's registers are clocked with the partitions' registers: the mean
# arrival at the partition pins plus the partition's own insertion, which
# the partition's views record once its tree is built.
set hosts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ptc_host"} {
    lappend hosts [$inst getName]
  }
}
set hosts [lsort $hosts]
foreach corner {slow fast} {
  set insertion($corner) 0.0
  set latency_file $::env(HOST_VIEWS)/ptc_host_$corner.latency
  if {[file exists $latency_file]} {
    set channel [open $latency_file]
    set insertion($corner) [string trim [read $channel]]
    close $channel
  }
}

# Arrival at each partition pin, and the target at each corner
proc partition_target {hosts insertion_slow insertion_fast} {
  set found {}
  foreach corner {slow fast} insertion [list $insertion_slow $insertion_fast] {
    set values {}
    foreach host $hosts {
      set time [dict get [pin_arrival $host/clk] $corner]
      dict set found $host,$corner $time
      lappend values $time
    }
    dict set found $corner [expr {[mean $values] + $insertion}]
  }
  return $found
}
set partitions [partition_target $hosts $insertion(slow) $insertion(fast)]
set target(slow) [dict get $partitions slow]
set target(fast) [dict get $partitions fast]

# Partition runs
# The farthest registers of the east strip are reached about 490 ps after
# the clock pin at the slow corner, later than the partitions' registers
# when their pins are clocked at 200 ps. Every run to a partition pin then
# gets the same delay buffers until the partitions' registers come within
# 30 ps of the top's latest branch, so that the partitions move together and
# the top's branches can all be balanced to them.
set natural [branch_arrivals $srams]
set latest [tcl::mathfunc::max {*}[lmap {branch times} $natural {dict get $times slow}]]
set run_buffers 0
set step 0
while {$latest - $target(slow) > 30 && $run_buffers < 12} {
  set count [expr {$step > 0 ? max(1, int(($latest - 30 - $target(slow)) / $step)) : 1}]
  foreach host $hosts {
    delay_pin clk_run_$host A $count
  }
  incr run_buffers $count
  estimate_parasitics -placement
  set before $target(slow)
  set partitions [partition_target $hosts $insertion(slow) $insertion(fast)]
  set target(slow) [dict get $partitions slow]
  set target(fast) [dict get $partitions fast]
  set step [expr {max(5.0, ($target(slow) - $before) / $count)}]
}
utl::info FLW 972 [format "partition pins at %.1f ps at the slow corner after %d delay buffers, registers aimed at %.1f ps" \
  [expr {$target(slow) - $insertion(slow)}] $run_buffers $target(slow)]

# Branches
# A branch that is early gets buffers in front of its gate or tap. One buffer
# first gives each branch its step at both corners, then three quarters of
# the count that leaves the smaller of the two errors go in at once, and two
# more rounds complete it. Cells gain more than wires at the fast corner, so a branch padded
# with many buffers lands early there: the count weighs both corners, but
# never takes a branch past the target at the slow corner. A step is held
# near the median step, since a branch's own reading also carries what its
# neighbours' buffers did to the shared nets. A branch that is late is left,
# and reported.
proc padding {times steps target_slow target_fast} {
  set most [expr {int(($target_slow - [dict get $times slow]) / [dict get $steps slow] + 0.5)}]
  set best 0
  set best_error 1e9
  for {set count 0} {$count <= $most} {incr count} {
    set error 0
    foreach corner {slow fast} {
      set arrival [expr {[dict get $times $corner] + $count * [dict get $steps $corner]}]
      set error [expr {max($error, abs($arrival - [set target_$corner]))}]
    }
    if {$error < $best_error - 0.5} {
      set best $count
      set best_error $error
    }
  }
  return $best
}

proc median {values} {
  lindex [lsort -real $values] [expr {[llength $values] / 2}]
}

set added 0
set steps {}
for {set round 0} {$round < 4} {incr round} {
  set before [branch_arrivals {}]
  set padded {}
  dict for {branch times} $before {
    if {[dict exists $steps $branch]} {
      set count [padding $times [dict get $steps $branch] $target(slow) $target(fast)]
      if {$round == 1} {
        set count [expr {int(0.75 * $count)}]
      }
    } else {
      set count [expr {$target(slow) - [dict get $times slow] >= 6 ? 1 : 0}]
    }
    if {$count > 0} {
      delay_pin $branch [branch_pin $branch] $count
      dict set padded $branch $count
      incr added $count
    }
  }
  if {[dict size $padded] == 0} {
    break
  }
  estimate_parasitics -placement
  set after [branch_arrivals {}]
  foreach corner {slow fast} {
    set rises {}
    dict for {branch count} $padded {
      dict set rise $branch $corner \
        [expr {([dict get $after $branch $corner] - [dict get $before $branch $corner]) / $count}]
      lappend rises [dict get $rise $branch $corner]
    }
    set typical($corner) [median $rises]
  }
  dict for {branch count} $padded {
    foreach corner {slow fast} {
      set step [dict get $rise $branch $corner]
      set step [expr {min(max($step, 0.6 * $typical($corner)), 1.6 * $typical($corner))}]
      dict set steps $branch $corner [expr {max(2.0, $step)}]
    }
  }
}
utl::info FLW 973 "$added delay buffers in front of clock gates, taps and SRAMs"

# Arrivals
set report [open $::env(REPORTS_DIR)/4_clock_arrival.rpt w]
puts $report "Clock arrival after the tree (ps), placement parasitics"
puts $report "partition insertion from its views: slow $insertion(slow), fast $insertion(fast)"
foreach corner {slow fast} {
  foreach host $hosts {
    puts $report [format "%-6s %-10s pin %6.1f" $corner $host [dict get $partitions $host,$corner]]
  }
}
set times [branch_arrivals $srams]
foreach corner {slow fast} {
  set all {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    lappend all [expr {[dict get $corners $corner] * 1e12}]
  }
  puts $report [format "%-6s top registers mean %6.1f least %6.1f most %6.1f (target %6.1f)" \
    $corner [mean $all] [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] $target($corner)]
}
puts $report "branch registers slow: mean least most, fast: mean least most, slow and fast before delay buffers"
dict for {branch corners} $times {
  puts $report [format "%-36s %4d %6.1f %6.1f %6.1f  %6.1f %6.1f %6.1f  %6.1f %6.1f" $branch \
    [dict get $corners count] \
    [dict get $corners slow] [dict get $corners slow_min] [dict get $corners slow_max] \
    [dict get $corners fast] [dict get $corners fast_min] [dict get $corners fast_max] \
    [dict get $natural $branch slow] [dict get $natural $branch fast]]
}
close $report

# Timing repair against the committed constraints
# SDC_FILE is no longer set at this stage, hence our own variable. Port
# budgets now count from the built tree's mean arrival.
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] top_scan_en_paths.tcl]
estimate_parasitics -placement

# Every SI pin on a shift path is a hold endpoint, which takes more
# buffers than the resizer's default share allows.
repair_timing_helper -setup
repair_timing_helper -hold -max_buffer_percent 50
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
