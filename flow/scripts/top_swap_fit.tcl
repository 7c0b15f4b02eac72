# Whether a routed cell can take another master in place: the same outline,
# and at every via of its nets whose Metal1 enclosure lies on the cell, the new
# master's pin overlaps the enclosure at least as much as the old one's did, and
# no Metal1 shape that only the new master has, of another pin or an
# obstruction, comes within the Metal1 spacing (18 nm) of the enclosure.
# Sourced by top_swap_apply.tcl; run alone (SWAP_FIT_ODB, SWAP_FIT_IN,
# SWAP_FIT_OUT), it reads "instance cell" lines and writes those that fit.

# A master's Metal1 rectangles, in the cell's own coordinates: those of one pin,
# or with other = 1, those of its other pins and its obstructions
proc swap_fit_rects {master pin {other 0}} {
  set rects {}
  foreach mterm [$master getMTerms] {
    if {([$mterm getName] eq $pin) == $other} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M1"} {
          lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  if {$other} {
    foreach box [$master getObstructions] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M1"} {
        lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $rects
}

# A point of the die in the cell's own coordinates (rows use R0, MX, R180, MY)
proc swap_fit_local {inst x y} {
  set box [$inst getBBox]
  set w [expr {[$box xMax] - [$box xMin]}]
  set h [expr {[$box yMax] - [$box yMin]}]
  set dx [expr {$x - [$box xMin]}]
  set dy [expr {$y - [$box yMin]}]
  switch [$inst getOrient] {
    R0 { return [list $dx $dy] }
    MX { return [list $dx [expr {$h - $dy}]] }
    R180 { return [list [expr {$w - $dx}] [expr {$h - $dy}]] }
    MY { return [list [expr {$w - $dx}] $dy] }
    default { error "cell [$inst getName] has orientation [$inst getOrient]" }
  }
}

# The Metal1 boxes of a tech via, relative to its centre
proc swap_fit_via_m1 {via} {
  set boxes {}
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M1"} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc swap_fit_covered {x y rects} {
  foreach r $rects {
    lassign $r a0 b0 a1 b1
    if {$x > $a0 && $x < $a1 && $y > $b0 && $y < $b1} {
      return 1
    }
  }
  return 0
}

# Empty when the enclosure (cell coordinates) keeps its contact and its
# distance on the new master, else the reason. Unit squares of the database
# are sampled at their centres.
proc swap_fit_enclosure {box old new pin} {
  lassign $box x0 y0 x1 y1
  set old_pin [swap_fit_rects $old $pin]
  set new_pin [swap_fit_rects $new $pin]
  set old_area 0
  set new_area 0
  for {set x $x0} {$x < $x1} {incr x} {
    for {set y $y0} {$y < $y1} {incr y} {
      incr old_area [swap_fit_covered [expr {$x + 0.5}] [expr {$y + 0.5}] $old_pin]
      incr new_area [swap_fit_covered [expr {$x + 0.5}] [expr {$y + 0.5}] $new_pin]
    }
  }
  if {$new_area < $old_area} {
    return "the new pin $pin covers $new_area of $old_area units under the via"
  }
  set old_other [swap_fit_rects $old $pin 1]
  set new_other [swap_fit_rects $new $pin 1]
  set space 18
  for {set x [expr {$x0 - $space}]} {$x < $x1 + $space} {incr x} {
    for {set y [expr {$y0 - $space}]} {$y < $y1 + $space} {incr y} {
      set cx [expr {$x + 0.5}]
      set cy [expr {$y + 0.5}]
      if {[swap_fit_covered $cx $cy $new_other] && ![swap_fit_covered $cx $cy $old_other]} {
        return "a Metal1 shape that only the new master has lies at ($x, $y) of the cell, beside the via on pin $pin"
      }
    }
  }
  return ""
}

# Empty when the swap fits, else the reason
proc swap_fit {inst master} {
  set old [$inst getMaster]
  if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
    return "outline differs"
  }
  set cell [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {1} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$op != $odb::dbWireDecoder_TECH_VIA} {
        continue
      }
      lassign [$decoder getPoint] x y
      set via [$decoder getTechVia]
      foreach box [swap_fit_via_m1 $via] {
        lassign $box x0 y0 x1 y1
        set gx0 [expr {$x + $x0}]
        set gy0 [expr {$y + $y0}]
        set gx1 [expr {$x + $x1}]
        set gy1 [expr {$y + $y1}]
        # Only vias whose Metal1 lies on this cell
        if {$gx1 <= [$cell xMin] || $gx0 >= [$cell xMax] || $gy1 <= [$cell yMin] || $gy0 >= [$cell yMax]} {
          continue
        }
        lassign [swap_fit_local $inst $gx0 $gy0] lx0 ly0
        lassign [swap_fit_local $inst $gx1 $gy1] lx1 ly1
        set local [list [expr {min($lx0, $lx1)}] [expr {min($ly0, $ly1)}] \
                     [expr {max($lx0, $lx1)}] [expr {max($ly0, $ly1)}]]
        set why [swap_fit_enclosure $local $old $master $pin]
        if {$why ne ""} {
          return "via [$via getName] at ($x, $y): $why"
        }
      }
    }
  }
  return ""
}

if {[info exists ::env(SWAP_FIT_IN)] && ![info exists ::swap_fit_sourced]} {
  read_db $::env(SWAP_FIT_ODB)
  set block [ord::get_db_block]
  set db [ord::get_db]
  set in [open $::env(SWAP_FIT_IN)]
  set out [open $::env(SWAP_FIT_OUT) w]
  set fit 0
  set total 0
  foreach line [split [read $in] "\n"] {
    if {[llength $line] != 2} {
      continue
    }
    lassign $line name cell
    incr total
    # The netlist's name, or the database's, with its brackets escaped
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {"\[" "\\\[" "\]" "\\\]"} $name]]
  }
    set master [$db findMaster $cell]
    if {$inst eq "NULL" || $master eq "NULL"} {
      puts "no such instance or master: $line"
      continue
    }
    set why [swap_fit $inst $master]
    if {$why eq ""} {
      puts $out "$name $cell"
      incr fit
    } else {
      puts "$name to $cell: $why"
    }
  }
  close $in
  close $out
  puts "top_swap_fit: $fit of $total swaps fit"
}
