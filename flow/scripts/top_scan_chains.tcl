# Scan chains of ptc_top, stitched by location after global placement
#
# Chain i runs from scan_in[i] through its top segment, then into
# u_host0/scan_in[i] and on through the same chain of u_host1 to u_host3, and
# leaves at scan_out[i]. The top segments take the top's flops in one path,
# north through the west strip and the channels' western halves, then south
# through the east strip, cut into eight pieces of equal length. Each piece is
# entered from whichever end lies nearer to scan_in.
#
# To flush a chain, hold scan_en high and clock in a pattern at scan_in[i]: the
# first bit lands in the first flop of the segment, and after as many edges as
# the chain has flops it appears at scan_out[i]. Every SDFH inverts SI into
# QN, so a bit is inverted once for each flop it passed, partition flops
# included. The segments are written to the file named by TOP_SCAN_CHAINS, one
# flop a line as "chain position instance", position 0 being the flop nearest
# scan_in[chain]. Lines starting with # are comments.

set block [ord::get_db_block]
set chains 8
set band [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Snake through flops one row band at a time, north or south
proc snake {flops direction band} {
  set keyed {}
  foreach flop $flops {
    lassign [centre $flop] x y
    set row [expr {$y / $band}]
    if {$direction eq "south"} {
      set row [expr {-$row}]
    }
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
  return $order
}

proc distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# Flops of the top, west and east of the partitions' middle
set host0 [$block findInst u_host0]
set split [expr {([[$host0 getBBox] xMin] + [[$host0 getBBox] xMax]) / 2}]
set west {}
set east {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[lindex [centre $inst] 0] < $split} {
    lappend west $inst
  } else {
    lappend east $inst
  }
}
set path [concat [snake $west north $band] [snake $east south $band]]
set count [llength $path]

set listing [open $::env(TOP_SCAN_CHAINS) w]
puts $listing "# chain position instance; each chain continues through u_host0 to u_host3"

for {set chain 0} {$chain < $chains} {incr chain} {
  set piece [lrange $path [expr {$chain * $count / $chains}] \
    [expr {($chain + 1) * $count / $chains - 1}]]

  # Break the hop from scan_in to the first partition
  # The port's buffers were placed on the way to the partition, in the middle
  # of the die. They move back beside the port, where the chain starts.
  set host_input [$host0 findITerm "scan_in\[$chain\]"]
  set net [$host_input getNet]
  set pin [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
  set source [list [$pin xMin] [[$block getCoreArea] yMin]]
  set driver [$net getFirstOutput]
  while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    [$driver getInst] setLocation {*}$source
    set driver [[[$driver getInst] findITerm A] getNet]
    set driver [$driver getFirstOutput]
  }
  set sink [lrange [$host_input getAvgXY] 1 2]
  $host_input disconnect

  # Enter the piece from its nearer end
  set forward [expr {[distance $source [centre [lindex $piece 0]]] \
    + [distance [centre [lindex $piece end]] $sink]}]
  set backward [expr {[distance $source [centre [lindex $piece end]]] \
    + [distance [centre [lindex $piece 0]] $sink]}]
  if {$backward < $forward} {
    set piece [lreverse $piece]
  }

  set position 0
  foreach flop $piece {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$flop findITerm QN] getNet]
    puts $listing "$chain $position [$flop getName]"
    incr position
  }
  $host_input connect $net
  utl::info FLW 951 "scan chain $chain: [llength $piece] top flops"
}
close $listing
