# Both levels in one OpenSTA session: libraries, netlists, parasitics and the top's constraints for one mode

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

set root [file normalize [file join [file dirname [info script]] ..]]
set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set out [file normalize [setting CHECKS_OUT]]
set development [expr {[setting CHECK_DEV 0] eq "1"}]
set corner_role [dict get {SS slow TT typical FF fast} $corner]
set copies {u_host0 u_host1 u_host2 u_host3}

# Inputs
foreach name {FLAT_HOST_NETLIST FLAT_TOP_NETLIST FLAT_SDC} {
  if {![file readable [setting $name]]} {
    puts "FAIL: $name [setting $name] is missing"
    exit 1
  }
}
set spef_files {}
foreach name {FLAT_TOP_SPEF FLAT_HOST_SPEF} {
  set path [setting $name]
  if {[file readable $path]} {
    lappend spef_files $path
  } elseif {$development} {
    fail "$name $path is missing; timing without parasitics for development only"
  } else {
    puts "FAIL: $name $path is missing"
    exit 1
  }
}

# Libraries
# The clock gate's falling arc has a condition that a gate held open by scan_en
# never meets, and OpenSTA then also drops its default arc, which stops the clock
# in shift. The copy under CHECKS_OUT leaves that condition out.
suppress_msg 1212
file mkdir $out/liberty/$corner
foreach library [setting FLAT_LIBS] {
  if {![file readable $library]} {
    puts "FAIL: library $library is missing"
    exit 1
  }
  if {[file extension $library] eq ".lib"} {
    set stream [open $library]
    set text [read $stream]
    close $stream
    set pattern {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
    if {[regsub -all $pattern $text {\1} text]} {
      set library $out/liberty/$corner/[file tail $library]
      set stream [open $library.[pid] w]
      puts -nonewline $stream $text
      close $stream
      file rename -force $library.[pid] $library
    }
  }
  read_liberty $library
}
progress "libraries read"

# Netlists
read_verilog [setting FLAT_HOST_NETLIST]
read_verilog [setting FLAT_TOP_NETLIST]
link_design ptc_top
progress "netlists linked"
foreach copy $copies {
  set instance [get_cells -quiet $copy]
  if {$instance eq "" || [get_property $instance ref_name] ne "ptc_host"
      || ![get_property $instance is_hierarchical]} {
    fail "$copy is not an instance of the partition's netlist"
  }
}
set unbound {}
foreach instance [get_cells -hierarchical *] {
  if {![get_property $instance is_hierarchical] && [get_property $instance liberty_cell] eq "NULL"} {
    lappend unbound "[get_full_name $instance] ([get_property $instance ref_name])"
  }
}
if {[llength $unbound]} {
  fail "[llength $unbound] instances have no Liberty cell, such as [lrange $unbound 0 2]"
}

# Cell swaps of the top's threshold-voltage ECO (flow/scripts/top_swap.py), one
# "instance cell" line each, applied before the constraints, whose port budgets
# follow the mean clock arrival. Unset for the own checks.
if {[info exists ::env(FLAT_SWAPS)] && $::env(FLAT_SWAPS) ne ""} {
  set stream [open $::env(FLAT_SWAPS)]
  set swapped 0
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
    incr swapped
  }
  close $stream
  progress "$swapped cells swapped"
}

# Parasitics
# The top's SPEF must be read first. Read after the partitions', it replaces their
# part of every net that crosses a partition pin, and those nets lose the wire
# inside the partition with no more than a note in the annotation report.
if {[llength $spef_files] == 2} {
  sta::redirect_string_begin
  read_spef [setting FLAT_TOP_SPEF]
  foreach copy $copies {
    read_spef -path $copy [setting FLAT_HOST_SPEF]
  }
  set messages [sta::redirect_string_end]
  progress "parasitics read"
  file mkdir $out/parasitics
  set stream [open $out/parasitics/${mode}_$corner.log w]
  puts -nonewline $stream $messages
  close $stream
  set unknown [regexp -all -line {^Warning.* not found\.$} $messages]
  if {$unknown} {
    fail "the SPEF files name $unknown nets or pins that the netlists lack\
      (see $out/parasitics/${mode}_$corner.log), such as\
      [lindex [regexp -all -inline -line {^Warning.* not found\.$} $messages] 0]"
  }
}

# Constraints, as sign-off reads them in a session of its own
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) $corner_role
set ::clock_tree_built 1
set here [pwd]
cd $root
read_sdc [file normalize [file join $here [setting FLAT_SDC]]]
cd $here
progress "constraints read"
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The partition's tag SRAM has a typical view only, like the top's SRAMs. The
# top's SDC derates only the macros of its own level, so the partition's
# derate is repeated here.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]

# Every loaded net annotated
if {[llength $spef_files] == 2} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set stream [open $out/parasitics/${mode}_$corner.log a]
  puts -nonewline $stream $annotation
  close $stream
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "report_parasitic_annotation printed no counts"
  } else {
    set lines [split $annotation "\n"]
    set first [expr {[lsearch -regexp $lines {Found \d+ unannotated}] + 1}]
    set loaded {}
    foreach line [lrange $lines $first end] {
      if {[string match "Found *" $line]} {
        break
      }
      set name [string trim $line]
      set driver [get_pins -quiet $name]
      set own 1
      if {$driver eq ""} {
        set driver [get_ports -quiet $name]
        set own 0
      }
      if {$driver eq ""} {
        fail "unannotated driver $name is not in the netlist"
        continue
      }
      if {$own} {
        set net [get_nets -quiet -of_objects $driver]
      } else {
        set net [get_nets -quiet [get_full_name $driver]]
      }
      if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > $own} {
        lappend loaded $name
      }
    }
    progress "annotation checked"
    puts "parasitics: $count unannotated drivers, [llength $loaded] of them with loads; $partial partially annotated"
    if {[llength $loaded]} {
      fail "[llength $loaded] loaded nets have no parasitics, such as [lrange $loaded 0 2]"
    }
    if {$partial} {
      fail "$partial nets are annotated only in part (see $out/parasitics/${mode}_$corner.log)"
    }
  }
}
