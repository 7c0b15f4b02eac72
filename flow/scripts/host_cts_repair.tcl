# Timing repair of ptc_host once the clock tree is built

set block [ord::get_db_block]

# SRAM clock pins onto the register tree
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each SRAM gets a buffer of its own beside its clock pin, fed from the net
# above the leaf of the nearest flop, so that it is clocked with the flops
# rather than a buffer later. Hung on the leaf itself, three SRAMs slowed one
# leaf by 190 ps.
set sram_index 0
foreach entry $::host_sram_clocks {
  lassign $entry pin flops
  lassign [pin_centre $pin] x y
  set best ""
  foreach flop $flops {
    lassign [pin_centre $flop] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  # The flop's driver may be a repeater that repair_clock_nets put below a
  # leaf (wire*); the SRAM's buffer then goes above the leaf buffer itself.
  # Hung below such a repeater, way 0's two SRAMs were clocked one stage late,
  # 75 ps after the mean register arrival at SS (run 34).
  set leaf_buffer [[[$best getNet] getFirstOutput] getInst]
  while {[string match wire* [$leaf_buffer getName]]} {
    set leaf_buffer [[[[$leaf_buffer findITerm A] getNet] getFirstOutput] getInst]
  }
  set branch [[$leaf_buffer findITerm A] getNet]

  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_sram_$sram_index]
  set net [odb::dbNet_create $block clknet_sram_$sram_index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $branch
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "[[$pin getInst] getName]/clk by [$buffer getName] from [$branch getName]"
  incr sram_index
}

# Constraints with the built tree
# Port delays now count from the mean clock arrival at the registers.
set ::clock_tree_built 1
source $::env(HOST_CONSTRAINTS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock gate sizes
# Each gate takes the smallest size that keeps its output slew within 45 ps at
# the slow corner, so that the flops' clock slew stays inside the limit at the
# typical one. ICGx6p67DC is left out, because the router twice put a V1 onto
# its clock pin 23 nm from a V1 inside the cell (V1.S.2, runs 21 and 32).
set gate_sizes [lmap size {ICGx4 ICGx5 ICGx8DC} {[ord::get_db] findMaster ${size}_ASAP7_75t_L}]
set sized {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set output [sta::find_pin "[$inst getName]/GCLK"]
  foreach master $gate_sizes {
    $inst swapMaster $master
    if {[get_property $output slew_max] <= 45} {
      break
    }
  }
  dict incr sized [$master getName]
}
puts "Clock gate sizes: $sized"

global_connect
detailed_placement
estimate_parasitics -placement

source $::env(HOST_CLOCK_BALANCE_TCL)

# Input buffers
# Scan chains are stitched after the flow buffers the ports, so some scan_in
# ports reached their first flop with no buffer between.
set buffer_cell BUFx2_ASAP7_75t_L
set port_index 0
foreach port [get_ports -filter "direction == input"] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  if {[get_full_name $port] eq "clk" || $net eq "NULL"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  insert_buffer -buffer_cell $buffer_cell -net [get_full_name $port] \
    -buffer_name port_buffer_$port_index -net_name port_net_$port_index
  incr port_index
}
puts "Input buffers added: $port_index"

global_connect
detailed_placement
estimate_parasitics -placement

report_clock_skew -setup
report_clock_skew -hold
report_clock_min_period
report_worst_slack -max
report_worst_slack -min

# Setup at the slow corner, then hold at the fast one
repair_timing_helper -setup
repair_timing_helper -hold

detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
