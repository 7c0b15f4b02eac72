# Timing ECO on a routed database, first half: from 5_route.odb to
# 6_eco_grt.odb, globally routed again where cells changed; eco_route.tcl then
# routes it in detail, in a session of its own.
# Setup is repaired in mode func (scan_en held at 0), hold with scan_en free,
# on the extracted parasitics of the final stage. Only new and resized cells
# move, and only their nets, with those of their neighbours in the row, are
# routed again.

source $::env(SCRIPTS_DIR)/load.tcl
set fresh [expr {[info exists ::env(ECO_FRESH_CONSTRAINTS)] && $::env(ECO_FRESH_CONSTRAINTS)}]
if {$fresh} {
  set channel [open $::env(RESULTS_DIR)/6_eco_none.sdc w]
  close $channel
  load_design 5_route.odb 6_eco_none.sdc
} else {
  load_design 5_route.odb 5_route.sdc
  set_propagated_clock [all_clocks]
}
set block [ord::get_db_block]

# Parasitics of the routed wires, at every corner
# They are read, not extracted here: extract_parasitics drops the router's
# patches.
# 5_route.spef is the final stage's extraction of 5_route.odb, kept by the
# make rule, since the ECO writes 6_final.spef again.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_route.spef
}

# With ECO_FRESH_CONSTRAINTS, the committed constraints are read here, on the
# extracted wires, as sign-off reads them. 5_route.sdc counts the port budgets
# from the register that was nearest the mean on the routed stage's estimated
# wires: on run 35's partition it arrives 8.5 ps after the mean at FF, so the
# repair read the input paths that much better than sign-off, which gave
# +1.5 ps of hold against the ECO's 8 ps margin.
if {$fresh} {
  set ::clock_tree_built 1
  read_sdc $::env(ECO_CONSTRAINTS)
  source_env_var_if_exists ECO_FLOW_CONSTRAINTS_TCL
  set_propagated_clock [all_clocks]
}

# Cells as routed
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Routing layers of the stage's own global route, without its other steps
remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source_env_var_if_exists ECO_GLOBAL_ROUTE_TCL
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)

# A level's own edits ahead of repair (the top balances its clock branches)
source_env_var_if_exists ECO_PRE_REPAIR_TCL

# A port buffer for each output whose driver is no buffer, and each input that
# meets any other cell: the sign-off rule for hardened blocks
proc eco_is_buffer {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$master getType] eq "CORE" && [string match BUF* [$master getName]]}]
}
proc eco_port_buffers {block cell} {
  set master [[ord::get_db] findMaster $cell]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$bterm getSigType] ne "SIGNAL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set unbuffered 0
    foreach iterm [$net getITerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal] && ![eco_is_buffer $iterm]} {
        set unbuffered 1
      }
      if {[$bterm getIoType] eq "INPUT" && ![eco_is_buffer $iterm]} {
        set unbuffered 1
      }
    }
    if {!$unbuffered || [llength [$net getBTerms]] != 1} {
      continue
    }
    set name [string map {[ _ ] _} [$bterm getName]]
    # The net's name differs from the buffer's: a Verilog netlist may not give
    # a wire and an instance one name
    set inst [odb::dbInst_create $block $master eco_port_buf_$name]
    set port_net [odb::dbNet_create $block eco_port_net_$name]
    $bterm disconnect
    $bterm connect $port_net
    if {[$bterm getIoType] eq "OUTPUT"} {
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $port_net
    } else {
      [$inst findITerm A] connect $port_net
      [$inst findITerm Y] connect $net
    }
    # Beside the port, inside the core; legalized with the other new cells
    set core [$block getCoreArea]
    set box [$bterm getBBox]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$box xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$box yMin]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    utl::info FLW 973 "ECO: port buffer [$inst getName] on [$bterm getName]"
    incr count
  }
  return $count
}
if {[info exists ::env(ECO_PORT_BUFFER)]} {
  eco_port_buffers $block $::env(ECO_PORT_BUFFER)
}

# Repair, unless ECO_SKIP_REPAIR is 1 (a round that only carries the level's
# own edits)
report_worst_slack -max
report_worst_slack -min
if {![info exists ::env(ECO_SKIP_REPAIR)] || !$::env(ECO_SKIP_REPAIR)} {
  repair_design
  set_case_analysis 0 [get_ports scan_en]
  # Moves that add cells put new nets on estimated wires, which a routed
  # block's congestion can make far longer: ECO_SETUP_ARGS can keep to sizing
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -verbose \
    {*}[expr {[info exists ::env(ECO_SETUP_ARGS)] ? $::env(ECO_SETUP_ARGS) : ""}]
  unset_case_analysis [get_ports scan_en]
  # Hold with scan_en free covers both modes.
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
}
report_worst_slack -max
report_worst_slack -min
# Margins that the level's own edits set on pins stay out of the written SDC
source_env_var_if_exists ECO_POST_REPAIR_TCL

# New and resized cells
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    lappend locked $inst
  }
}
utl::info FLW 970 "ECO: [llength $changed] cells new or resized"

# Only the changed cells move
foreach inst $locked {
  $inst setPlacementStatus FIRM
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Their nets are routed again, with those of every cell within ECO_HALO um in
# the same row: a new cell can take the access point of a neighbour's pin, and
# the router then stops (DRT-1231) on a net that the repair never touched.
proc eco_destroy_nets {insts {keep_clocks 0}} {
  set nets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && !($keep_clocks && [$net getSigType] eq "CLOCK")} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return [dict size $nets]
}

set halo [ord::microns_to_dbu [expr {[info exists ::env(ECO_HALO)] ? $::env(ECO_HALO) : 0}]]
set near {}
if {$halo > 0} {
  # Cells by row, to find neighbours without a search over the whole block
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    dict lappend rows [[$inst getBBox] yMin] $inst
  }
  set names {}
  foreach inst $changed {
    set box [$inst getBBox]
    if {![dict exists $rows [$box yMin]]} {
      continue
    }
    foreach other [dict get $rows [$box yMin]] {
      set obox [$other getBBox]
      if {[$obox xMax] >= [$box xMin] - $halo && [$obox xMin] <= [$box xMax] + $halo} {
        dict set names [$other getName] $other
      }
    }
  }
  set near [dict values $names]
}

# Nets named by the sign-off's DRC report, routed again
set named 0
if {[info exists ::env(ECO_REROUTE_NETS)]} {
  foreach name $::env(ECO_REROUTE_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "ECO_REROUTE_NETS: no net $name"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr named
    }
  }
}

# The neighbours' clock nets keep their wires, so that the tree stays as built
set count [eco_destroy_nets $changed]
set count_near [eco_destroy_nets $near 1]
utl::info FLW 971 "ECO: $count nets of [llength $changed] changed cells, $count_near more nets of [llength $near] neighbours and $named named nets routed again"
global_route -end_incremental

orfs_write_db $::env(RESULTS_DIR)/6_eco_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_eco_grt.sdc
