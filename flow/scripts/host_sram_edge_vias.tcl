# Supply vias off the SRAMs' pin edges, on the routed partition
#
# The SRAM grid cuts an M4-M5 via wherever an M5 strap crosses an SRAM's
# supply bar, and at way 3's tag SRAM a VDD strap covers the bars' ends at the
# pin edge. The via's M4 pad then stands 38 nm from the signal wires that end
# on the pins beside it (rule 40 nm). Inside the partition the SRAM's own bar
# and pin hide the gap, but the top reads the SRAM as a black box and found it
# as M4.S.2 (run 33). Vias within 0.1 um of a pin edge are removed. Every
# SRAM keeps its other supply vias, and the script stops if one would be left
# without any on a supply net.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

set block [ord::get_db_block]
set reach [ord::microns_to_dbu 0.1]

# M4 to M5 via shapes of a supply net inside a box
proc supply_vias {net box} {
  set found {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getBlockVia]
      }
      if {[[$via getBottomLayer] getName] ne "M4" || [[$via getTopLayer] getName] ne "M5"} {
        continue
      }
      if {[$shape xMin] < [$box xMin] || [$shape xMax] > [$box xMax]
          || [$shape yMin] < [$box yMin] || [$shape yMax] > [$box yMax]} {
        continue
      }
      lappend found $shape
    }
  }
  return $found
}

set removed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]

  # Pin edge: the side nearest the signal pins
  set xs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
    }
  }
  set pins_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set edge [expr {abs($pins_x - [$box xMin]) < abs($pins_x - [$box xMax]) ? [$box xMin] : [$box xMax]}]

  foreach name {VDD VSS} {
    set net [$block findNet $name]
    set vias [supply_vias $net $box]
    set near {}
    foreach shape $vias {
      if {abs(([$shape xMin] + [$shape xMax]) / 2 - $edge) < $reach} {
        lappend near $shape
      }
    }
    if {[llength $near] && [llength $near] == [llength $vias]} {
      utl::error FLW 980 "[$inst getName]: every $name via lies at its pin edge"
    }
    foreach shape $near {
      odb::dbSBox_destroy $shape
    }
    if {[llength $near]} {
      utl::info FLW 981 "[$inst getName]: $name vias at the pin edge removed: [llength $near] of [llength $vias]"
    }
    incr removed [llength $near]
  }
}
utl::info FLW 982 "supply vias removed at SRAM pin edges: $removed"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
