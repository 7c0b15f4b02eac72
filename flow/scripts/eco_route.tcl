# Timing ECO, second half: detailed routing of 6_eco_grt.odb to 6_1_fill.odb,
# in a session of its own. When the router stops because a pin has no access
# point (DRT-1231), the cells named are written to 6_eco_route.pins and the
# make rule starts this script again from the same database, with their nets'
# wires removed too (6_eco_extra_insts.txt): a second call of the router in
# one session routed the whole block afresh.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_grt.odb 6_eco_grt.sdc
set block [ord::get_db_block]

set extra_file $::env(RESULTS_DIR)/6_eco_extra_insts.txt
set pins_file $::env(RESULTS_DIR)/6_eco_route.pins
file delete -force $pins_file
# Cells named in the configuration (ECO_ROUTE_INSTS, names as the router's
# log prints them), and those of earlier tries of this ECO
set names {}
if {[info exists ::env(ECO_ROUTE_INSTS)]} {
  set names [regexp -all -inline {\S+} $::env(ECO_ROUTE_INSTS)]
}
if {[file exists $extra_file]} {
  set channel [open $extra_file]
  lappend names {*}[split [string trim [read $channel]] "\n"]
  close $channel
}
set extra {}
foreach name [lsort -unique $names] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {"\\\[" "\[" "\\\]" "\]"} $name]]
  }
  if {$inst eq "NULL"} {
    error "ECO: no instance $name"
  }
  lappend extra $inst
}
set count 0
set nets {}
foreach inst $extra {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $nets [$net getName]]} {
      dict set nets [$net getName] 1
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr count
      }
    }
  }
}
utl::info FLW 972 "ECO: $count more nets of [llength $extra] cells routed again"

# Cut keep-outs (ECO_CUT_KEEPOUTS: layer and box in um, four numbers), for
# the routing session only. Some cells hold cuts of their own that the LEF
# does not show, and the router can put a via at a corner of one.
set keepouts {}
if {[info exists ::env(ECO_CUT_KEEPOUTS)]} {
  foreach {layer x1 y1 x2 y2} $::env(ECO_CUT_KEEPOUTS) {
    lappend keepouts [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]]
  }
}

# Vias kept out of each hardened partition's outline but for a strip along
# its edges (ECO_BLOCK_CUT_LAYERS on instances of ECO_BLOCK_CUT_MASTER, the
# strip ECO_BLOCK_CUT_EDGE um wide), for the routing session only. The
# partition's abstract covers each of its layers but for windows around its
# pins, and the router put vias 0.29 to 0.39 um inside u_host0's east edge
# whose M6 pads reached into the obstruction beside a window: run 36's four
# M6 shorts. A pin on the edge is still reached from outside, or through a
# via within the strip.
if {[info exists ::env(ECO_BLOCK_CUT_LAYERS)]} {
  set edge [ord::microns_to_dbu $::env(ECO_BLOCK_CUT_EDGE)]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(ECO_BLOCK_CUT_MASTER)} {
      continue
    }
    set box [$inst getBBox]
    foreach layer $::env(ECO_BLOCK_CUT_LAYERS) {
      set found [[ord::get_db_tech] findLayer $layer]
      if {$found eq "NULL" || [$found getType] ne "CUT"} {
        error "ECO_BLOCK_CUT_LAYERS: $layer is no cut layer"
      }
      lappend keepouts [odb::dbObstruction_create $block $found \
        [expr {[$box xMin] + $edge}] [expr {[$box yMin] + $edge}] \
        [expr {[$box xMax] - $edge}] [expr {[$box yMax] - $edge}]]
      incr count
    }
  }
  if {!$count} {
    error "ECO_BLOCK_CUT_MASTER: no instance of $::env(ECO_BLOCK_CUT_MASTER)"
  }
  utl::info FLW 976 "ECO: $count via keep-outs inside [expr {$count / [llength $::env(ECO_BLOCK_CUT_LAYERS)]}] partitions"
}

source_step_tcl PRE DETAIL_ROUTE
set route_log $::env(LOG_DIR)/6_eco_route.drt.log
utl::teeFileBegin $route_log
set failed [catch {
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter 64 -verbose 1
} message]
utl::teeFileEnd
if {$failed} {
  # The error that the router throws holds only its code; its log names the
  # pin as instance/terminal
  set channel [open $route_log]
  set errors [lsearch -all -inline -glob [split [read $channel] "\n"] {*ERROR DRT-1231*}]
  close $channel
  set names {}
  foreach pin [regexp -all -inline {[^\s()]+/[^\s()/.]+} [join $errors " "]] {
    # As the log prints it, or without the escapes of its brackets
    foreach name [list [file dirname $pin] [string map {"\\\[" "\[" "\\\]" "\]"} [file dirname $pin]]] {
      if {[$block findInst $name] ne "NULL"} {
        lappend names $name
        break
      }
    }
  }
  if {[llength $names] > 0} {
    set channel [open $pins_file w]
    puts $channel [join [lsort -unique $names] "\n"]
    close $channel
  }
  error "ECO routing stopped: $message [join $errors {; }]"
}
if {![design_is_routed]} {
  error "ECO left unrouted nets"
}

# Violations left after the router's last pass
# Run 36's ECO ended with four M6 shorts against u_host0's obstruction, and
# the stage went on. The cells on the violating nets are named for the next
# try, whose session routes their nets again from scratch.
set channel [open $::env(REPORTS_DIR)/6_eco_drc.rpt]
set report [read $channel]
close $channel
set violations [regexp -all {violation type:} $report]
if {$violations > 0} {
  set names {}
  foreach {match net} [regexp -all -inline {net:(\S+)} $report] {
    set found [$block findNet $net]
    if {$found eq "NULL"} {
      set found [$block findNet [string map {"\\" ""} $net]]
    }
    if {$found eq "NULL"} {
      continue
    }
    foreach iterm [$found getITerms] {
      if {![[[$iterm getInst] getMaster] isBlock]} {
        lappend names [[$iterm getInst] getName]
      }
    }
  }
  if {[llength $names] > 0} {
    set channel [open $pins_file w]
    puts $channel [join [lsort -unique $names] "\n"]
    close $channel
  }
  error "ECO routing left $violations violations (reports/6_eco_drc.rpt)"
}
foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
