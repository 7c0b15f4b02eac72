# Partitions and SRAMs of ptc_top

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_west [ord::dbu_to_microns [$core xMin]]
set core_east [ord::dbu_to_microns [$core xMax]]
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]

# Origins snap to 0.192 um, a common multiple of the M4 to M7 track pitches,
# so that pins of a macro lie on the top's tracks wherever it stands.
proc on_grid {position} {
  expr {floor($position / 0.192 + 0.5) * 0.192}
}

# Instances of a master, in the order of their names
proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName] $inst
    }
  }
  set ordered {}
  foreach name [lsort -dictionary [dict keys $found]] {
    lappend ordered [dict get $found $name]
  }
  return $ordered
}

# Partitions
# One column, u_host0 at the north, all at R0 so that the pin order is the
# same in every position
set hosts [instances_of ptc_host]
set host_height [ord::dbu_to_microns [[[lindex $hosts 0] getMaster] getHeight]]
set host_pitch [expr {$host_height + $::env(TOP_CHANNEL)}]
set host_x [on_grid $::env(TOP_WEST_STRIP)]
set row [expr {[llength $hosts] - 1}]
foreach inst $hosts {
  set host_y [on_grid [expr {$::env(TOP_SOUTH_STRIP) + $row * $host_pitch}]]
  place_macro -macro_name [$inst getName] -location [list $host_x $host_y] \
    -orientation R0 -exact
  incr row -1
}

# Binding SRAM
# West strip, level with the middle of the column, with its pins facing east
# to the west stations. A gap to the west edge lets the header pins behind it
# escape.
set binding [lindex [instances_of fakeram7_256x34] 0]
set binding_height [ord::dbu_to_microns [[$binding getMaster] getHeight]]
place_macro -macro_name [$binding getName] \
  -location [list [on_grid [expr {$core_west + 4.32}]] \
    [on_grid [expr {($die_height - $binding_height) / 2}]]] \
  -orientation MY -exact

# Directory-entry cache SRAMs
# East strip, flush with the core's east edge beside u_host0, near the walk
# pins, with their pins facing west. Way 0 stands above way 1.
set host0_top [expr {[ord::dbu_to_microns [[[lindex $hosts 0] getBBox] yMax]]}]
set way_top $host0_top
foreach way [instances_of fakeram_256x64] {
  set master [$way getMaster]
  set way_width [ord::dbu_to_microns [$master getWidth]]
  set way_height [ord::dbu_to_microns [$master getHeight]]
  set way_x [expr {floor(($core_east - $way_width) / 0.192) * 0.192}]
  set way_y [on_grid [expr {$way_top - $way_height}]]
  place_macro -macro_name [$way getName] -location [list $way_x $way_y] \
    -orientation R0 -exact
  set way_top [expr {$way_y - 4.32}]
}

# Stations
# Every register that takes a partition's output or drives its input on the
# west or east edge, directly or through buffers and inverters, is held in a
# band beside that edge during global placement. Paths across the boundary
# then stay short, and alike for all four partitions. The registers of the
# south edge's reset pin are held in the channel below the partition, so that
# the reset net never has to cross a partition.
proc registers_on {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(DFF|SDF)} $master]} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV)} $master]} {
        foreach pin [$inst getITerms] {
          if {[$pin isInputSignal] || [$pin isOutputSignal]} {
            lappend pending [$pin getNet]
          }
        }
      }
    }
  }
  return $found
}

set band [ord::microns_to_dbu $::env(TOP_STATION_BAND)]
set edge_margin [ord::microns_to_dbu 1]
foreach host $hosts {
  set bbox [$host getBBox]
  foreach side {west east south} {
    set name [$host getName]_$side
    set stations [odb::dbRegion_create $block $name]
    $stations setRegionType INCLUSIVE
    switch $side {
      west {
        odb::dbBox_create $stations [expr {[$bbox xMin] - $band}] [$bbox yMin] [$bbox xMin] [$bbox yMax]
      }
      east {
        odb::dbBox_create $stations [$bbox xMax] [$bbox yMin] [expr {[$bbox xMax] + $band}] [$bbox yMax]
      }
      south {
        odb::dbBox_create $stations [$bbox xMin] [expr {max([$bbox yMin] - $band, [[$block getCoreArea] yMin])}] \
          [$bbox xMax] [$bbox yMin]
      }
    }
    set group [odb::dbGroup_create $stations $name]
    foreach iterm [$host getITerms] {
      set net [$iterm getNet]
      lassign [$iterm getAvgXY] found pin_x pin_y
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {($side eq "west" && $pin_x > [$bbox xMin] + $edge_margin)
          || ($side eq "east" && $pin_x < [$bbox xMax] - $edge_margin)
          || ($side eq "south" && ($pin_y > [$bbox yMin] + $edge_margin
                                   || [llength [$net getBTerms]] > 0))} {
        continue
      }
      foreach inst [registers_on $net] {
        if {[$inst getGroup] eq "NULL"} {
          $group addInst $inst
        }
      }
    }
    puts "Stations beside $name: [llength [$group getInsts]]"
  }
}

# Binding read data fence, under the east strip along the south edge
set ahb_read [odb::dbRegion_create $block ahb_read]
$ahb_read setRegionType INCLUSIVE
odb::dbBox_create $ahb_read [ord::microns_to_dbu [expr {$core_east - $::env(TOP_EAST_STRIP)}]] \
  [$core yMin] [$core xMax] [ord::microns_to_dbu [expr {[ord::dbu_to_microns [$core yMin]] + $::env(TOP_SOUTH_STRIP) + 10.8}]]
set ahb_group [odb::dbGroup_create $ahb_read ahb_read]
# With the registers go the inverters behind them (the scan flops have only
# an inverted output), which would otherwise stay in the west strip's fence.
set followers 0
foreach inst [$block getInsts] {
  if {![string match {u_ingress/bind_rdata*} [$inst getName]]} {
    continue
  }
  $ahb_group addInst $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      set cell [$load getInst]
      if {[$load isInputSignal] && [regexp {^u_ingress[./]} [$cell getName]]
          && [[$cell getMaster] getType] eq "CORE" && ![[$cell getMaster] isSequential]
          && [$cell getGroup] eq "NULL"} {
        $ahb_group addInst $cell
        incr followers
      }
    }
  }
}
puts "Binding read data under the east strip: [llength [$ahb_group getInsts]] cells, $followers of them behind the registers"

# West strip fence
# The credit and grant logic of the west port has most of its inputs on the
# east side, and the placer would take it across the die, out of reach of the
# dev_req_valid budget. The rest of the ingress is held in the west strip
# during global placement. Other cells may enter. The binding read data
# registers stay out: they drive ahb_hrdata on the south edge under the east
# strip, and left free the placer kept them beside the binding SRAM in the west
# strip, from where that output missed its budget by 61 ps (runs 18 and 22).
# They are held under the east strip, by the AHB-Lite pins, instead (above):
# the SRAM's read data then crosses the die inside a whole cycle.
set west_strip [odb::dbRegion_create $block west_strip]
$west_strip setRegionType INCLUSIVE
odb::dbBox_create $west_strip [$core xMin] [$core yMin] \
  [ord::microns_to_dbu $host_x] [$core yMax]
set west_group [odb::dbGroup_create $west_strip west_strip]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getGroup] eq "NULL"
      && [regexp {^u_ingress[./]} [$inst getName]]
      && ![string match {u_ingress/bind_rdata*} [$inst getName]]} {
    $west_group addInst $inst
  }
}

