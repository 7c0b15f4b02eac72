# Threshold-voltage ECO of the routed top, second half: the swaps that
# top_swap.py chose (SWAP_FILE, "instance cell" lines) applied to the timing
# ECO's final database (6_eco_final.odb), written as 6_1_fill.odb for the
# final stage. Each new master has the old one's outline, and its pins meet the
# routed vias as the old one's did (top_swap_fit.tcl), so the wires stay as
# they are; the script stops on a swap that does not fit, or on a missing
# instance.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_final.odb 6_eco_final.sdc
set block [ord::get_db_block]
set db [ord::get_db]

# The top's flow loads LVT and RVT alone, and setup swaps may name SLVT
# masters, whose LEF is read on first use
set slvt_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

set ::swap_fit_sourced 1
source [file join [file dirname [info script]] top_swap_fit.tcl]

set stream [open $::env(SWAP_FILE)]
set count 0
foreach line [split [read $stream] "\n"] {
  if {[llength $line] != 2 || [string match "#*" $line]} {
    continue
  }
  lassign $line name cell
  # The netlist's name, or the database's, with its brackets escaped
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {"\[" "\\\[" "\]" "\\\]"} $name]]
  }
  set master [$db findMaster $cell]
  if {$master eq "NULL" && [string match *_ASAP7_75t_SL $cell]} {
    read_lef -library $slvt_lef
    set master [$db findMaster $cell]
  }
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "swap $name to $cell: no such instance or master"
  }
  set old [$inst getMaster]
  set why [swap_fit $inst $master]
  if {$why ne ""} {
    error "swap $name from [$old getName] to $cell does not fit: $why"
  }
  if {![$inst swapMaster $master]} {
    error "swap $name from [$old getName] to $cell refused"
  }
  incr count
}
close $stream
utl::info FLW 980 "threshold-voltage ECO: $count cells swapped"

check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
