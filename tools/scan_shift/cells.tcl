# Simulation library of the ASAP7 cells that a set of netlists instantiates
# Usage: tclsh cells.tcl LIBRARY NETLIST...
#
# The kit ships Verilog models for the RVT cells only. LVT and SLVT cells have
# the same function, so each is written as a copy of its RVT model under its
# own name. The library is written at run time under build/ and never kept.
#
# Flops and clock gates get models of their own. The kit's update their output
# from a UDP in the active region, so a flop a few clock buffers down the tree
# can take its neighbour's new value on the same edge, and a chain looks
# shorter than it is. These update with a non-blocking assignment.

lassign $argv library
set netlists [lrange $argv 1 end]
if {![info exists ::env(FLOW_HOME)]} {
  puts stderr "FLOW_HOME is not set"
  exit 1
}
set kit $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell

proc slurp {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# Cells used
set used {}
foreach netlist $netlists {
  foreach {line master} [regexp -all -inline -line {^\s*([A-Za-z0-9_]+_ASAP7_75t_(?:R|L|SL))\s} [slurp $netlist]] {
    dict set used $master 1
  }
}

# Sequential models, by family
set sequential {
  DFFHQN {(QN, D, CLK);
  output reg QN;
  input D, CLK;
  always @(posedge CLK) QN <= ~D;}
  SDFH {(QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(posedge CLK) QN <= SE ? ~SI : ~D;}
  DFFASRHQN {(QN, D, RESETN, SETN, CLK);
  output reg QN;
  input D, RESETN, SETN, CLK;
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN) QN <= 1'b0;
    else if (!RESETN) QN <= 1'b1;
    else QN <= ~D;}
  ICG {(GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK) enable <= ENA | SE;
  assign GCLK = CLK & enable;}
}

# Kit models, by RVT name
set models {}
foreach path [lsort [glob $kit/asap7sc7p5t_*.v $kit/empty.v]] {
  set block {}
  foreach line [split [slurp $path] \n] {
    if {[regexp {^module\s+([A-Za-z0-9_]+)} $line -> name]} {
      set block {}
    }
    lappend block $line
    if {[regexp {^endmodule} $line]} {
      dict set models $name [join $block \n]
    }
  }
}

# Library
set channel [open $library w]
puts $channel "// Written by tools/scan_shift/cells.tcl"
puts $channel "`timescale 1ns/10ps"
set missing {}
foreach master [lsort [dict keys $used]] {
  regexp {^(([A-Z]+).*_ASAP7_75t)_(R|L|SL)$} $master -> base family vt
  if {[dict exists $sequential $family]} {
    puts $channel "\nmodule $master [dict get $sequential $family]\nendmodule"
  } elseif {[dict exists $models ${base}_R] && ![string match *altos_* [dict get $models ${base}_R]]} {
    set block [dict get $models ${base}_R]
    regsub {^module\s+[A-Za-z0-9_]+} $block "module $master" block
    puts $channel "\n`celldefine\n$block\n`endcelldefine"
  } else {
    lappend missing $master
  }
}
close $channel

if {[llength $missing]} {
  puts stderr "no simulation model for: [join $missing {, }]"
  exit 1
}
puts "[dict size $used] cells written to $library"
