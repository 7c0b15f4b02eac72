# Supply bumps of ptc_top, written as the [power] sources of its sign-off
#
# Bumps of each rail stand on every other pair of M9 straps, 50 um apart
# along the strap, and the two rails are staggered by half that pitch. A bump
# pad is 16 um across, so it feeds its strap over 16 um: each bump is given
# as five points 4 um apart along the strap under it.

read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set pitch 50.0
set pad 16.0

# M9 straps of a net, west to east, as {x_centre y_min y_max} in um
proc straps {name} {
  set found {}
  foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        lappend found [list [ord::dbu_to_microns [expr {([$wire xMin] + [$wire xMax]) / 2}]] \
          [ord::dbu_to_microns [$wire yMin]] [ord::dbu_to_microns [$wire yMax]]]
      }
    }
  }
  lsort -real -index 0 $found
}

set output [open $::env(BUMPS_FILE) w]
puts $output "\[power\]"
foreach net {VDD VSS} first {0 1} offset {0.5 1.0} {
  set points {}
  set all [straps $net]
  for {set index $first} {$index < [llength $all]} {incr index 2} {
    lassign [lindex $all $index] x bottom top
    for {set y [expr {$bottom + $offset * $pitch}]} {$y + $pad / 2 <= $top} {set y [expr {$y + $pitch}]} {
      set bump {}
      for {set along -8} {$along <= 8} {incr along 4} {
        lappend bump [format {["M9", %.3f, %.3f]} $x [expr {$y + $along}]]
      }
      lappend points "  [join $bump {, }],"
    }
  }
  puts $output "sources.$net = \["
  puts $output [string trimright [join $points "\n"] ,]
  puts $output "\]"
}
close $output
