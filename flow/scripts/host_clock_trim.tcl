# Late clock groups of the routed partition, made earlier by faster cells
#
# The clock balancing on the placed partition puts delay buffers ahead of
# groups that are early on estimated wires, and on the routed wires a few of
# them come out late (run 42: eleven stage-5 registers 85 ps after the
# median). Every cell on the clock path that clocks late groups alone takes
# the faster flavour of the same cell, RVT to LVT and LVT to SLVT. The new
# master fits the routed pins (top_swap_fit.tcl), so no wire changes. A round
# of swaps is taken back if it costs hold beyond the margin, or setup below
# zero.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_final.odb 6_eco_final.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_final.spef
}
set block [ord::get_db_block]
set db [ord::get_db]

set ::swap_fit_sourced 1
source [file join [file dirname [info script]] top_swap_fit.tcl]

# Sinks by the cell that drives their clock net, with their late arrival
# (the slow corner's) in ps
proc clock_groups {} {
  set groups {}
  foreach pin [get_pins -of_objects [all_registers -cells] -filter "is_clock"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      continue
    }
    dict lappend groups [get_full_name [get_cells -of_objects $driver]] $arrival
  }
  return $groups
}

proc mean {values} {
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [expr {$total / [llength $values]}]
}

# The driver of a group and the cells above it whose output net has no other
# load, up to the first branch
proc private_path {name} {
  set inst [[ord::get_db_block] findInst $name]
  set path {}
  while {$inst ne "NULL"} {
    lappend path $inst
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set input $iterm
      }
    }
    if {$input eq "" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set output [$net getFirstOutput]
    if {$loads != 1 || $output eq "NULL"} {
      break
    }
    set inst [$output getInst]
  }
  return $path
}

# The next faster flavour of a cell, or "" at SLVT
proc faster_master {inst} {
  set name [[$inst getMaster] getName]
  foreach {slow fast} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$slow $name]} {
      set master [[ord::get_db] findMaster [string range $name 0 end-[string length $slow]]$fast]
      if {$master ne "NULL" && [swap_fit $inst $master] eq ""} {
        return $master
      }
      return ""
    }
  }
  return ""
}

proc slacks {} {
  return [list [sta::worst_slack_cmd max] [sta::worst_slack_cmd min]]
}

# Late groups
# As in the balancing after the tree: later than the quantile target by more
# than half the window
set arrivals {}
dict for {driver times} [clock_groups] {
  lappend arrivals {*}$times
}
set arrivals [lsort -real $arrivals]
set count [llength $arrivals]
set target [lindex $arrivals [expr {int($count * $::env(HOST_CLOCK_TARGET_QUANTILE))}]]
set limit [expr {$target + $::env(HOST_CLOCK_WINDOW) / 2.0}]
puts [format "Clock sinks: %d, %.1f to %.1f ps, target %.1f ps, late beyond %.1f ps" \
  $count [lindex $arrivals 0] [lindex $arrivals end] $target $limit]

set hold_margin [expr {$::env(HOST_CLOCK_TRIM_HOLD_MARGIN) * 1e-12}]
lassign [slacks] setup_start hold_start
puts [format "Worst setup %.1f ps, worst hold %.1f ps" [expr {$setup_start * 1e12}] [expr {$hold_start * 1e12}]]
set swaps [dict create]

# Rounds of one flavour step for every late group
for {set round 1} {$round <= 2} {incr round} {
  set changed {}
  dict for {driver times} [clock_groups] {
    set late [mean $times]
    if {$late <= $limit} {
      continue
    }
    foreach inst [private_path $driver] {
      set master [faster_master $inst]
      if {$master eq ""} {
        continue
      }
      lappend changed [list $inst [$inst getMaster]]
      puts [format "Round %d: %.1f ps late, %s from %s to %s" $round $late [$inst getName] \
        [[$inst getMaster] getName] [$master getName]]
      $inst swapMaster $master
    }
  }
  if {![llength $changed]} {
    break
  }
  lassign [slacks] setup hold
  puts [format "Round %d: worst setup %.1f ps, worst hold %.1f ps" $round [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
  if {$hold < min($hold_start, $hold_margin) || $setup < min($setup_start, 0.0)} {
    puts "Round $round taken back"
    foreach entry $changed {
      lassign $entry inst master
      $inst swapMaster $master
    }
    break
  }
  foreach entry $changed {
    set inst [lindex $entry 0]
    dict set swaps [$inst getName] [[$inst getMaster] getName]
  }
}

set arrivals {}
set late_groups 0
dict for {driver times} [clock_groups] {
  lappend arrivals {*}$times
  if {[mean $times] > $limit} {
    incr late_groups
  }
}
set arrivals [lsort -real $arrivals]
puts [format "Clock sinks after the swaps: %.1f to %.1f ps, %d groups still late" \
  [lindex $arrivals 0] [lindex $arrivals end] $late_groups]
lassign [slacks] setup hold
puts [format "Worst setup %.1f ps, worst hold %.1f ps" [expr {$setup * 1e12}] [expr {$hold * 1e12}]]

set stream [open $::env(RESULTS_DIR)/6_clock_trim.txt w]
dict for {name master} $swaps {
  puts $stream "$name $master"
}
close $stream
utl::info FLW 981 "clock trim: [dict size $swaps] cells swapped"

check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
