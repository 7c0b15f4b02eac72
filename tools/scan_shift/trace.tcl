# Scan chains of a netlist, traced from scan_in to scan_out
# Usage: tclsh trace.tcl TOP OUT_DIR NETLIST...
#
# Each step of a chain goes from a net to the one scan input that it reaches,
# directly or through buffers and inverters, and on from that flop's QN. At a
# partition instance the trace goes through the partition's own netlist, from
# its scan_in pin to the scan_out pin that the chain leaves by. A net that
# reaches no scan input, or more than one, breaks the chain.
#
# Writes OUT_DIR/chains.txt (chain, length, inverting, ok or broken), one file of
# flop names a chain, and scan_dut.sv, which holds TOP with every input other
# than the clock, reset and scan pins tied low.

lassign $argv top out_dir
set netlists [lrange $argv 2 end]
file mkdir $out_dir

proc slurp {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# Bits of a connection, most significant first, with escaped names kept whole
proc bits {module expression} {
  global vectors
  set expression [string trim $expression]
  if {$expression eq ""} {
    return {}
  }
  if {[string index $expression 0] eq "\{"} {
    set result {}
    foreach part [split [string range $expression 1 end-1] ,] {
      lappend result {*}[bits $module $part]
    }
    return $result
  }
  if {[regexp {^\d+'[bh]} $expression]} {
    return [list const]
  }
  if {[regexp {^(\\\S+)$} $expression -> name]} {
    return [list $name]
  }
  if {[regexp {^([A-Za-z_][A-Za-z0-9_$]*)\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]$} $expression -> name msb lsb]} {
    set result {}
    set step [expr {$msb >= $lsb ? -1 : 1}]
    for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
      lappend result "$name\[$bit\]"
    }
    return $result
  }
  if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*\s*\[\s*\d+\s*\]$} $expression]} {
    return [list [string map {" " ""} $expression]]
  }
  if {[dict exists $vectors $module $expression]} {
    lassign [dict get $vectors $module $expression] msb lsb
    return [bits $module "$expression\[$msb:$lsb\]"]
  }
  return [list $expression]
}

# Netlists
set modules {}
set vectors {}
set aliases {}
foreach netlist $netlists {
  set text [slurp $netlist]
  regsub -all {//[^\n]*} $text {} text
  regsub -all {/\*.*?\*/} $text {} text
  regsub -all {\(\*[^*]*\*\)} $text {} text
  set module ""
  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {[regexp {^endmodule\s*(.*)$} $statement -> statement]} {
      set module ""
    }
    if {$statement eq ""} {
      continue
    }
    if {[regexp {^module\s+(\S+)\s*\(} $statement -> module]} {
      dict set modules $module ports {}
      dict set modules $module buses {}
      dict set modules $module instances {}
      dict set aliases $module {}
      continue
    }
    if {$module eq ""} {
      continue
    }
    if {[regexp {^(input|output|inout|wire)\s+(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.*)$} $statement -> kind msb lsb names]} {
      foreach name [split $names ,] {
        set name [string trim $name]
        if {$msb ne ""} {
          dict set vectors $module $name [list $msb $lsb]
        }
        if {$kind ne "wire"} {
          dict set modules $module buses $name [bits $module $name]
          foreach bit [bits $module $name] {
            dict set modules $module ports $bit $kind
          }
        }
      }
      continue
    }
    if {[regexp {^assign\s+(.*?)\s*=\s*(.*)$} $statement -> left right]} {
      foreach bit_left [bits $module $left] bit_right [bits $module $right] {
        dict lappend aliases $module [list $bit_left $bit_right]
      }
      continue
    }
    if {![regexp {^([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\((.*)\)$} $statement -> master instance body]} {
      puts stderr "$netlist: cannot read statement: [string range $statement 0 120]"
      exit 1
    }
    set connections {}
    foreach {match pin expression} [regexp -all -inline {\.([A-Za-z0-9_]+)\s*\(([^()]*)\)} $body] {
      dict set connections $pin $expression
    }
    dict set modules $module instances $instance [list $master $connections]
  }
}
if {![dict exists $modules $top]} {
  puts stderr "module $top not found in [join $netlists {, }]"
  exit 1
}

proc find {rootVar net} {
  upvar $rootVar root
  while {[dict exists $root $net]} {
    set net [dict get $root $net]
  }
  return $net
}

# Connectivity of a module, expanded to bits
proc load {module} {
  global modules graph aliases
  if {[dict exists $graph $module]} {
    return
  }

  # Nets joined by assign statements share one name
  set root {}
  foreach pair [dict get $aliases $module] {
    lassign $pair left right
    set left [find root $left]
    set right [find root $right]
    if {$left ne $right} {
      dict set root $left $right
    }
  }

  set sinks {}
  set outputs {}
  dict for {instance record} [dict get $modules $module instances] {
    lassign $record master connections
    dict for {pin expression} $connections {
      set pin_bits [bits $module $expression]
      if {[dict exists $modules $master]} {
        foreach name [dict get $modules $master buses $pin] net $pin_bits {
          if {$net eq "" || $net eq "const"} {
            continue
          }
          set net [find root $net]
          if {[dict get $modules $master ports $name] eq "input"} {
            dict lappend sinks $net [list $instance $name]
          } else {
            dict set outputs $instance $name $net
          }
        }
      } else {
        foreach net $pin_bits {
          if {$net eq "const"} {
            continue
          }
          set net [find root $net]
          if {$pin in {A SI}} {
            dict lappend sinks $net [list $instance $pin]
          } elseif {$pin in {Y QN}} {
            dict set outputs $instance $pin $net
          }
        }
      }
    }
  }
  set ports {}
  set ends {}
  dict for {port direction} [dict get $modules $module ports] {
    set net [find root $port]
    dict set ports $port $net
    if {$direction eq "output" && [regexp {^scan_out\[\d+\]$} $port]} {
      dict lappend ends $net $port
    }
  }
  dict set graph $module [dict create sinks $sinks outputs $outputs ports $ports ends $ends]
}
set graph {}

# Chain steps reached from a net: scan inputs, partition scan_in pins and
# scan_out ports, with the inversions of the buffers and inverters on the way
proc reach {module net} {
  global modules graph
  set sinks [dict get $graph $module sinks]
  set found {}
  set queue [list [list $net 0]]
  set seen [dict create $net 1]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inversions
    if {[dict exists $graph $module ends $net]} {
      foreach port [dict get $graph $module ends $net] {
        lappend found [list port $port $inversions]
      }
    }
    if {![dict exists $sinks $net]} {
      continue
    }
    foreach sink [dict get $sinks $net] {
      lassign $sink instance pin
      set master [lindex [dict get $modules $module instances $instance] 0]
      if {[dict exists $modules $master]} {
        if {[regexp {^scan_in\[\d+\]$} $pin]} {
          lappend found [list block $instance $pin $inversions]
        }
      } elseif {$pin eq "SI"} {
        lappend found [list flop $instance $inversions]
      } elseif {[regexp {^(BUF|HB|CKBUF)} $master] || [regexp {^(INV|CKINV)} $master]} {
        set output [dict get $graph $module outputs $instance Y]
        if {![dict exists $seen $output]} {
          dict set seen $output 1
          set step [expr {[regexp {^(INV|CKINV)} $master] ? 1 : 0}]
          lappend queue [list $output [expr {$inversions + $step}]]
        }
      }
    }
  }
  return $found
}

# Trace from an input port of a module to the scan_out port it reaches
# Returns {status out_port flops inversions segments}, where segments counts
# the flops of the module itself and of each block, in chain order
proc trace {module port} {
  global graph cache
  if {[dict exists $cache $module $port]} {
    return [dict get $cache $module $port]
  }
  load $module
  set net [dict get $graph $module ports $port]
  set flops {}
  set inversions 0
  set visited {}
  set segments {}
  while 1 {
    set found [reach $module $net]
    if {[llength $found] != 1} {
      set where [expr {[llength $flops] ? "after [lindex $flops end]" : "at $port"}]
      set names [lmap item $found {lindex $item 1}]
      set status [expr {[llength $found] ? "forks $where to [join $names {, }]" : "broken $where"}]
      set result [list $status "" $flops $inversions $segments]
      break
    }
    set item [lindex $found 0]
    set kind [lindex $item 0]
    incr inversions [lindex $item end]
    if {$kind eq "port"} {
      set result [list ok [lindex $item 1] $flops $inversions $segments]
      break
    }
    if {$kind eq "flop"} {
      set instance [lindex $item 1]
      if {[dict exists $visited $instance]} {
        set result [list "loops at $instance" "" $flops $inversions $segments]
        break
      }
      dict set visited $instance 1
      lappend flops $instance
      incr inversions
      if {[lindex $segments end 0] eq $module} {
        lset segments end 1 [expr {[lindex $segments end 1] + 1}]
      } else {
        lappend segments [list $module 1]
      }
      set net [dict get $graph $module outputs $instance QN]
      continue
    }
    lassign $item kind instance pin
    set master [lindex [dict get $::modules $module instances $instance] 0]
    lassign [trace $master $pin] status out_port inner inner_inversions
    foreach flop $inner {
      lappend flops "$instance/$flop"
    }
    incr inversions $inner_inversions
    lappend segments [list $instance [llength $inner]]
    if {$status ne "ok"} {
      set result [list "$status in $instance" "" $flops $inversions $segments]
      break
    }
    set net [dict get $graph $module outputs $instance $out_port]
  }
  dict set cache $module $port $result
  return $result
}
set cache {}

# Chains of the top
load $top
set table [open $out_dir/chains.txt w]
set failed 0
set chain 0
while {[dict exists $modules $top ports "scan_in\[$chain\]"]} {
  lassign [trace $top "scan_in\[$chain\]"] status out_port flops inversions segments
  set length [llength $flops]
  set parity [expr {$inversions % 2}]
  if {$status eq "ok" && $out_port ne "scan_out\[$chain\]"} {
    set status "leaves by $out_port"
  }
  if {$status eq "ok" && $length == 0} {
    set status "holds no flop"
  }
  if {$status ne "ok"} {
    incr failed
  }
  puts $table [list $chain $length $parity [expr {$status eq "ok" ? "ok" : "broken"}]]
  set list [open $out_dir/chain_$chain.txt w]
  puts $list [join $flops \n]
  close $list
  set parts [join [lmap segment $segments {join $segment " "}] ", "]
  puts [format "chain %d: %d flops (%s), %s, %s" $chain $length $parts \
    [expr {$parity ? "inverting" : "non-inverting"}] $status]
  incr chain
}
close $table
if {$chain == 0} {
  puts stderr "$top has no scan_in port"
  exit 1
}

# Scan flops left off every chain
proc scan_flops {module} {
  global modules
  set count 0
  dict for {instance record} [dict get $modules $module instances] {
    set master [lindex $record 0]
    if {[dict exists $modules $master]} {
      incr count [scan_flops $master]
    } elseif {[dict exists [lindex $record 1] SI]} {
      incr count
    }
  }
  return $count
}
set on_chains 0
foreach line [split [string trim [slurp $out_dir/chains.txt]] \n] {
  incr on_chains [lindex $line 1]
}
set total [scan_flops $top]
puts "$total scan flops, $on_chains on chains"
if {$on_chains != $total} {
  incr failed
}

# Wrapper with the quiet inputs tied low
set ports [dict get $modules $top ports]
set wrapper [open $out_dir/scan_dut.sv w]
puts $wrapper "// Written by tools/scan_shift/trace.tcl"
puts $wrapper "module scan_dut ("
puts $wrapper "  input  logic clk,"
puts $wrapper "  input  logic rst_n,"
puts $wrapper "  input  logic scan_en,"
puts $wrapper "  input  logic \[[expr {$chain - 1}]:0\] scan_in,"
puts $wrapper "  output logic \[[expr {$chain - 1}]:0\] scan_out"
puts $wrapper ");"
puts $wrapper ""
set connections {}
dict for {name port_bits} [dict get $modules $top buses] {
  set direction [dict get $ports [lindex $port_bits 0]]
  if {$name in {clk rst_n scan_en scan_in scan_out}} {
    lappend connections "    .$name\($name\)"
  } elseif {$direction eq "input"} {
    lappend connections "    .$name\('0\)"
  } else {
    lappend connections "    .$name\(\)"
  }
}
puts $wrapper "  $top dut ("
puts $wrapper [join $connections ",\n"]
puts $wrapper "  );"
puts $wrapper ""
puts $wrapper "endmodule"
close $wrapper

exit [expr {$failed ? 2 : 0}]
