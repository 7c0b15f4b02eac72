# Clock trunk of ptc_top, built ahead of the tool's own trees
#
# A binary tree of buffers stands in the west strip. Its four leaves sit in the
# channel below each partition (the south strip for u_host3), and each drives
# a run of equal length east to the partition's clock pin, through one
# repeater halfway. A second branch from the root feeds the taps of the top's
# own trees, in the west strip and, along the middle channel, in the east
# strip. Clock gates have taps of their own and drive their flops directly,
# so that each gate can later be balanced alone. The tool then builds trees
# below the taps only.

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $::env(TOP_CLOCK_BUFFER)]

# Clock wires as the routed top extracts them
# With M5's values (19.3 ohm and 0.172 fF a um) the tree step read the east
# strip's branches 100 ps later at the slow corner than the extracted wires
# gave once routed, and the balanced branches came apart by as much (run 33).
# The trunk, feed and run nets of run 33 extract at 21.6 ohm and 0.126 fF a um.
set_wire_rc -clock -resistance 0.0216 -capacitance 0.126

# A trunk buffer at a place in um, driving a new net
# A net never takes the name of an instance (clk_X drives clknet_X), since
# the SPEF reader would take NAME:0 for a pin of it.
proc trunk_buffer {name x y input} {
  upvar block block buffer_master buffer_master
  set inst [odb::dbInst_create $block $buffer_master $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block [regsub {^clk_} $name clknet_]]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# Partitions and their clock pins, north to south
set hosts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ptc_host"} {
    lappend hosts [list [[$inst getBBox] yMin] $inst]
  }
}
set hosts [lsort -integer -decreasing -index 0 $hosts]
set host_box [[lindex $hosts 0 1] getBBox]
set pin_x [ord::dbu_to_microns [expr {([$host_box xMin] + [$host_box xMax]) / 2}]]
set trunk_x [expr {[ord::dbu_to_microns [$host_box xMin]] - 6}]

# Clock gates
# A gate drives its flops directly, with no tree below it: one with more
# than 24 flops, or with flops more than 40 um apart (half perimeter), is
# split into copies on the same enable, each taking a group of flops that lie
# together. Wider groups gave up to 133 ps of clock slew. Every gate is an ICGx4.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]

proc centre_of {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# Groups of at most limit pins within span dbu (half perimeter), halving the
# set across its longer side
proc split_pins {iterms limit span} {
  if {[llength $iterms] <= 1} {
    return [list $iterms]
  }
  set keyed {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend keyed [list $x $y $iterm]
  }
  set xs [lmap item $keyed {lindex $item 0}]
  set ys [lmap item $keyed {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $iterms] <= $limit && $width + $height <= $span} {
    return [list $iterms]
  }
  set axis [expr {$width > $height ? 0 : 1}]
  set sorted [lmap item [lsort -integer -index $axis $keyed] {lindex $item 2}]
  set groups [expr {max(2, ([llength $sorted] + $limit - 1) / $limit)}]
  set half [expr {($groups / 2) * [llength $sorted] / $groups}]
  concat [split_pins [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [split_pins [lrange $sorted $half end] $limit $span]
}

set copies 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  $gate swapMaster $gate_master
  set gated_net [[$gate findITerm GCLK] getNet]
  set loads [lsearch -all -inline -not -exact [$gated_net getITerms] [$gate findITerm GCLK]]
  set groups [split_pins $loads 24 [ord::microns_to_dbu 40]]
  if {[llength $groups] > 1} {
    lassign [centre_of [lindex $groups 0]] x y
    $gate setLocation $x $y
  }
  foreach group [lrange $groups 1 end] {
    set copy [odb::dbInst_create $block $gate_master [$gate getName]_copy$copies]
    lassign [centre_of $group] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set output [odb::dbNet_create $block clknet_gate_copy$copies]
    $output setSigType CLOCK
    [$copy findITerm GCLK] connect $output
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $output
    }
    incr copies
  }
}
utl::info FLW 962 "$copies copies of clock gates"

# Root, beside the clock port
set clk [[$block findBTerm clk] getNet]
set clk_pin [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set sinks [$clk getITerms]
set root [trunk_buffer clk_trunk_root [ord::dbu_to_microns [$clk_pin xMin]] 2.16 $clk]

# Binary tree to the channels
# Leaves stand 2 um below each partition's south edge, so they lie one
# partition pitch apart and every level of the tree spans equal lengths.
set leaves {}
foreach item $hosts {
  lappend leaves [expr {[ord::dbu_to_microns [lindex $item 0]] - 2.16}]
}
lassign $leaves leaf0 leaf1 leaf2 leaf3
set north [expr {($leaf0 + $leaf1) / 2}]
set south [expr {($leaf2 + $leaf3) / 2}]
set middle [expr {($north + $south) / 2}]

set centre [trunk_buffer clk_trunk_centre $trunk_x $middle $root]
set branch(north) [trunk_buffer clk_trunk_north $trunk_x $north $centre]
set branch(south) [trunk_buffer clk_trunk_south $trunk_x $south $centre]

# Equal runs to the partition clock pins
set index 0
foreach item $hosts leaf $leaves {
  set host [lindex $item 1]
  set name [$host getName]
  set parent [expr {$index < 2 ? $branch(north) : $branch(south)}]
  set channel [trunk_buffer clk_trunk_$name $trunk_x $leaf $parent]
  set run [trunk_buffer clk_run_$name [expr {($trunk_x + $pin_x) / 2}] $leaf $channel]
  set pin [$host findITerm clk]
  $pin disconnect
  $pin connect $run
  incr index
}

# Feed of the top's own trees
# The feed splits at once into the west distribution and a line along the
# middle channel, repeated every 110 um, to the middle of the east strip.
set feed [trunk_buffer clk_feed $trunk_x [expr {$middle + 2.16}] $root]
set distribution(west) [trunk_buffer clk_feed_west $trunk_x [expr {$middle + 4.32}] $feed]

set channel_south [[[lindex $hosts 2 1] getBBox] yMax]
set channel_north [[[lindex $hosts 1 1] getBBox] yMin]
set channel_y [ord::dbu_to_microns [expr {($channel_south + $channel_north) / 2}]]
set core [$block getCoreArea]
set core_south [ord::dbu_to_microns [$core yMin]]
set core_height [expr {[ord::dbu_to_microns [$core yMax]] - $core_south}]
set core_east [ord::dbu_to_microns [$core xMax]]
set east_x [expr {([ord::dbu_to_microns [$host_box xMax]] + $core_east) / 2}]
set net $feed
set step 0
for {set x [expr {$trunk_x + 110}]} {$x < $east_x - 55} {set x [expr {$x + 110}]} {
  set net [trunk_buffer clk_feed_east_$step $x $channel_y $net]
  incr step
}
set distribution(east) [trunk_buffer clk_feed_east $east_x $channel_y $net]

# Sinks by region
# A sink in a strip, or in a channel within 60 um of it, belongs to that
# strip, and each strip is cut into bands of equal height. The few sinks in
# the middle of the channels form a band for each channel, so that no tap
# reaches across a partition. A band has one tap for its free flops and one
# for its clock gates.
set host_west [ord::dbu_to_microns [$host_box xMin]]
set host_east [ord::dbu_to_microns [$host_box xMax]]
set bands(west) 2
set bands(east) 4
set host_tops {}
foreach item $hosts {
  lappend host_tops [ord::dbu_to_microns [[[lindex $item 1] getBBox] yMax]]
}
set gated {}
set srams 0
set sink_count 0
foreach iterm $sinks {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master getName] eq "ptc_host"} {
    continue
  }
  $iterm disconnect
  lassign [$iterm getAvgXY] found x y
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  set region [expr {$x < $host_west + 60 ? "west" : ($x > $host_east - 60 ? "east" : "middle")}]
  if {$region eq "middle"} {
    set band 0
    foreach top $host_tops {
      if {$top < $y} {
        incr band
      }
    }
  } else {
    set band [expr {min(int(($y - $core_south) / ($core_height / $bands($region))), $bands($region) - 1)}]
  }

  # Each SRAM gets a buffer of its own beside its clock pin, since the tool
  # would give SRAMs a macro tree apart from the registers.
  if {[$master isBlock]} {
    set source [expr {$region eq "east" ? $distribution(east) : $distribution(west)}]
    $iterm connect [trunk_buffer clk_sram_$srams $x $y $source]
    incr srams
    continue
  }
  set kind [expr {[string match ICG* [$master getName]] ? "gates" : "flops"}]
  if {$kind eq "gates"} {
    lappend gated $inst
  }
  dict lappend members $region,$band,$kind $iterm
  dict lappend centres $region,$band,$kind [list $x $y]
  incr sink_count
}

# Taps at the middle of their sinks
set tap_nets {}
dict for {key iterms} $members {
  lassign [split $key ,] region band kind
  set xs {}
  set ys {}
  foreach point [dict get $centres $key] {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set source [expr {$region eq "east" ? $distribution(east) : $distribution(west)}]
  set tap [trunk_buffer clk_tap_${region}_${band}_$kind $x $y $source]
  foreach iterm $iterms {
    $iterm connect $tap
  }
  lappend tap_nets [$tap getName]
}
utl::info FLW 961 "clock trunk: [llength $gated] clock gates, $srams SRAMs, [expr {$sink_count - [llength $gated]}] registers"

# Trees below the taps only
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -clk_nets $tap_nets]
